// Descriptor record intake and per-port record distribution.
module txe_desc_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_done,
  input  logic             dsc_valid,
  output logic             dsc_ready,
  input  logic [127:0]     dsc_data,
  output logic [3:0]       dsc_credit,
  output logic [3:0]       dq_valid,
  output logic [3:0][1:0]  dq_kind,
  output logic [3:0][39:0] dq_line,
  output logic [3:0][11:0] dq_bytes_m1,
  input  logic [3:0]       dcr_pulse
);

  // PIN REGISTER
  logic        record_valid;
  logic [1:0]  record_kind;
  logic [1:0]  record_port;
  logic [11:0] record_bytes_m1;
  logic [39:0] record_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= dsc_valid && dsc_ready;
    end
  end

  // Reserved bits and address bits 5:0 are dropped at the pin.
  always_ff @(posedge clk) begin
    record_kind     <= dsc_data[127:126];
    record_port     <= dsc_data[125:124];
    record_bytes_m1 <= dsc_data[123:112];
    record_line     <= dsc_data[45:6];
  end

  // RECORD DECODE
  logic [3:0] record_hit;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      record_hit[port] = record_valid && (record_kind != 2'b00) && (record_port == 2'(port));
    end
  end

  // PARTITION RECORDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= '0;
    end else begin
      dq_valid <= record_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (record_hit[port]) begin
        dq_kind[port]     <= record_kind;
        dq_line[port]     <= record_line;
        dq_bytes_m1[port] <= record_bytes_m1;
      end
    end
  end

  // CREDITS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_credit <= '0;
      dsc_ready  <= 1'b0;
    end else begin
      dsc_credit <= dcr_pulse;
      dsc_ready  <= sweep_done;
    end
  end

endmodule
