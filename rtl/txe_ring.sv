// Register ring node with event counters kept in the core clock domain.
module txe_ring #(
  parameter logic [5:0] NODE_ID = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rng_in_valid,
  input  logic [31:0] rng_in_data,
  output logic        rng_out_valid,
  output logic [31:0] rng_out_data,
  input  logic        ev_fetch,
  input  logic        ev_recall,
  input  logic        ev_snoop_hit,
  input  logic        ev_share,
  input  logic [3:0]  ev_frame,
  input  logic [3:0]  ev_abort
);

  localparam int          COUNTERS    = 12;
  localparam logic [15:0] ID_VALUE    = 16'h7E01;
  localparam logic [7:0]  ID_REG      = 8'h00;
  localparam logic [7:0]  SCRATCH_REG = 8'h01;
  localparam logic [7:0]  CONTROL_REG = 8'h02;
  localparam logic [7:0]  COUNTER_REG = 8'h10;

  // CORE EVENT COUNTERS
  logic [COUNTERS-1:0]       events;   // in register address order from 0x10
  logic [COUNTERS-1:0][15:0] counters;
  logic                      clear_toggle_sync;
  logic                      clear_seen;
  logic                      clear_pulse;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      events <= '0;
    end else begin
      events <= {ev_abort, ev_frame, ev_share, ev_snoop_hit, ev_recall, ev_fetch};
    end
  end

  // The seen copy follows the toggle through a core reset too, so the reset leaves the two equal
  // whatever the toggle holds, and only a CONTROL write executed later can raise a clear.
  assign clear_pulse = core_rst_n && (clear_toggle_sync != clear_seen);

  always_ff @(posedge core_clk) begin
    clear_seen <= clear_toggle_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_pulse) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (events[index]) begin
          counters[index] <= counters[index] + 16'd1;
        end
      end
    end
  end

  // SNAPSHOT SOURCE
  // The held copy changes only together with a request toggle, and the ring
  // side captures it two synchronizer stages after that toggle.
  logic                      snapshot_request;
  logic                      snapshot_ack_sync;
  logic [COUNTERS-1:0][15:0] snapshot_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_ack_sync == snapshot_request) begin
      snapshot_request <= !snapshot_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && (snapshot_ack_sync == snapshot_request)) begin
      snapshot_held <= counters;
    end
  end

  // CORE SIDE SYNCHRONIZER
  logic snapshot_seen;
  logic clear_toggle;

  txe_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk (core_clk),
    .d   ({snapshot_seen, clear_toggle}),
    .q   ({snapshot_ack_sync, clear_toggle_sync})
  );

  // RING SIDE SYNCHRONIZER
  logic snapshot_request_sync;
  logic core_running_sync;

  txe_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   ({snapshot_request, core_rst_n}),
    .q   ({snapshot_request_sync, core_running_sync})
  );

  // SNAPSHOT CAPTURE
  // The ring copy reads zero while the core is seen in reset and is left alone
  // by a ring reset, so counter reads stay valid across a ring reset alone.
  logic [COUNTERS-1:0][15:0] snapshot;

  always_ff @(posedge ring_clk) begin
    snapshot_seen <= snapshot_request_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (!core_running_sync) begin
      snapshot <= '0;
    end else if (snapshot_request_sync != snapshot_seen) begin
      snapshot <= snapshot_held;
    end
  end

  // RING PIN REGISTER
  logic        word_valid;
  logic [31:0] word;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rng_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= rng_in_data;
  end

  // WORD DECODE
  logic [5:0]  word_node;
  logic        word_write;
  logic        word_done;
  logic [7:0]  word_register;
  logic [15:0] word_value;
  logic        execute;
  logic [7:0]  counter_index;
  logic [15:0] read_value;

  assign word_node     = word[31:26];
  assign word_write    = word[25];
  assign word_done     = word[24];
  assign word_register = word[23:16];
  assign word_value    = word[15:0];
  assign execute       = word_valid && (word_node == NODE_ID) && !word_done;
  assign counter_index = word_register - COUNTER_REG;

  // REGISTER READ
  logic [15:0] scratch;

  always_comb begin
    read_value = '0;
    if (word_register == ID_REG) begin
      read_value = ID_VALUE;
    end else if (word_register == SCRATCH_REG) begin
      read_value = scratch;
    end else if ((word_register >= COUNTER_REG) && (counter_index < 8'(COUNTERS))) begin
      read_value = snapshot[counter_index[3:0]];
    end
  end

  // REGISTER WRITE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (execute && word_write && (word_register == SCRATCH_REG)) begin
      scratch <= word_value;
    end
  end

  // The clear toggle has no reset and changes only when a CONTROL write executes, so a ring reset
  // can neither raise a clear nor cancel one already on its way to the core side.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && execute && word_write && (word_register == CONTROL_REG) && word_value[0]) begin
      clear_toggle <= !clear_toggle;
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rng_out_valid <= 1'b0;
      rng_out_data  <= '0;
    end else begin
      rng_out_valid <= word_valid;
      if (word_valid) begin
        if (execute) begin
          rng_out_data <= {word[31:25], 1'b1, word_register, word_write ? word_value : read_value};
        end else begin
          rng_out_data <= word;
        end
      end
    end
  end

endmodule
