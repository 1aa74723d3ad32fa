// MAC framer of one port: splits FIFO words into 128-bit beats in port_clk.
module txe_framer #(
  parameter int FIFO_DEPTH = 16,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,          // port reset
  input  logic                   core_rst_n,     // core reset seen in port_clk

  // FIFO
  input  logic [COUNT_WIDTH-1:0] fifo_count,
  input  logic [262:0]           fifo_word,
  input  logic                   fifo_last_any,
  output logic                   fifo_pop,

  // MAC
  output logic                   mac_valid,
  output logic [127:0]           mac_data,
  output logic                   mac_sop,
  output logic                   mac_eop,
  output logic [3:0]             mac_empty,
  output logic                   mac_err
);

  localparam int START_WORDS = 3;

  // HEAD WORD
  logic       word_present;
  logic       word_first;
  logic       word_last;
  logic [4:0] word_bytes_m1;
  logic       word_one_beat;
  logic       start_ready;

  assign word_present  = fifo_count != '0;
  assign word_first    = fifo_word[262];
  assign word_last     = fifo_word[261];
  assign word_bytes_m1 = fifo_word[260:256];
  assign word_one_beat = !word_bytes_m1[4];
  assign start_ready   = word_present && word_first
                      && (fifo_count >= COUNT_WIDTH'(START_WORDS) || fifo_last_any);

  // BEAT SELECT
  logic       in_frame;
  logic       beat_high;
  logic       discard;
  logic       next_in_frame;
  logic       next_beat_high;
  logic       next_discard;
  logic       beat_valid;
  logic       beat_sop;
  logic       beat_eop;
  logic       beat_err;
  logic [3:0] beat_empty;

  always_comb begin
    next_in_frame  = in_frame;
    next_beat_high = beat_high;
    next_discard   = discard;
    beat_valid     = 1'b0;
    beat_sop       = 1'b0;
    beat_eop       = 1'b0;
    beat_err       = 1'b0;
    beat_empty     = 4'd0;
    fifo_pop       = 1'b0;

    if (!core_rst_n) begin
      // core reset closes an open frame with an error beat
      beat_valid     = in_frame;
      beat_eop       = in_frame;
      beat_err       = in_frame;
      next_in_frame  = 1'b0;
      next_beat_high = 1'b0;
      next_discard   = 1'b0;
    end else if (discard) begin
      // rest of a frame cut short by an underrun
      fifo_pop = word_present;
      if (word_present && word_last) begin
        next_discard = 1'b0;
      end
    end else if (in_frame && beat_high) begin
      beat_valid     = 1'b1;
      beat_eop       = word_last;
      beat_empty     = word_last ? ~word_bytes_m1[3:0] : 4'd0;
      fifo_pop       = 1'b1;
      next_beat_high = 1'b0;
      next_in_frame  = !word_last;
    end else if (in_frame && !word_present) begin
      // underrun
      beat_valid    = 1'b1;
      beat_eop      = 1'b1;
      beat_err      = 1'b1;
      next_in_frame = 1'b0;
      next_discard  = 1'b1;
    end else if (!in_frame && word_present && !word_first) begin
      // a word outside any frame is dropped
      fifo_pop = 1'b1;
    end else if (in_frame || start_ready) begin
      beat_valid = 1'b1;
      beat_sop   = !in_frame;
      if (word_one_beat) begin
        beat_eop      = word_last;
        beat_empty    = word_last ? ~word_bytes_m1[3:0] : 4'd0;
        fifo_pop      = 1'b1;
        next_in_frame = !word_last;
      end else begin
        next_beat_high = 1'b1;
        next_in_frame  = 1'b1;
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame  <= 1'b0;
      beat_high <= 1'b0;
      discard   <= 1'b0;
    end else begin
      in_frame  <= next_in_frame;
      beat_high <= next_beat_high;
      discard   <= next_discard;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_data  <= '0;
      mac_sop   <= 1'b0;
      mac_eop   <= 1'b0;
      mac_empty <= '0;
      mac_err   <= 1'b0;
    end else begin
      mac_valid <= beat_valid;
      mac_data  <= beat_high ? fifo_word[255:128] : fifo_word[127:0];
      mac_sop   <= beat_sop;
      mac_eop   <= beat_eop;
      mac_empty <= beat_empty;
      mac_err   <= beat_err;
    end
  end

endmodule
