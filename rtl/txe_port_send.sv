// Send requests of one port and the beat path into the port FIFO.
module txe_port_send #(
  parameter int FIFO_DEPTH = 16,
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,

  // LINE TABLE
  input  logic                   line_available,
  input  logic [7:0]             line_slot,
  input  logic                   line_first,
  input  logic                   line_last,
  input  logic [5:0]             line_last_bytes_m1,
  output logic                   line_request,
  output logic                   line_done,

  // SEND REQUEST
  output logic                   sr_valid,
  input  logic                   sr_ready,
  output logic [7:0]             sr_slot,

  // SEND DATA (pins)
  input  logic                   sd_valid,
  input  logic [255:0]           sd_data,

  // FIFO WRITE
  output logic                   fifo_write,
  output logic [262:0]           fifo_word,
  input  logic [COUNT_WIDTH-1:0] fifo_used
);

  // Word metadata: first word of frame, last word of frame, valid bytes minus 1.
  typedef struct packed {
    logic       first;
    logic       last;
    logic [4:0] bytes_m1;
  } meta_t;

  typedef struct packed {
    meta_t low;
    meta_t high;
    logic  two_words;
  } request_t;

  // BEAT REGISTER
  logic         beat_clk;
  logic         beat_valid;
  logic [255:0] beat_data;

  txe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (sd_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= sd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= sd_valid;
    end
  end

  // LINE METADATA
  // A last line of 32 bytes or fewer gives one word, and its high beat is dropped.
  request_t new_request;
  logic     short_line;

  assign short_line = line_last && !line_last_bytes_m1[5];

  assign new_request.low.first     = line_first;
  assign new_request.low.last      = short_line;
  assign new_request.low.bytes_m1  = short_line ? line_last_bytes_m1[4:0] : 5'd31;
  assign new_request.high.first    = 1'b0;
  assign new_request.high.last     = line_last;
  assign new_request.high.bytes_m1 = line_last ? line_last_bytes_m1[4:0] : 5'd31;
  assign new_request.two_words     = !short_line;

  // REQUEST LAUNCH
  // At most two lines are outstanding, and a line is requested only while the FIFO has room for
  // two words beyond those written and those still owed. The room is one cycle old, which is safe
  // because requests are at least two cycles apart and reads only add room.
  logic [1:0]           outstanding;
  logic [2:0]           pending;
  logic [COUNT_WIDTH:0] words_committed;
  logic                 word_beat;
  logic                 room;

  assign words_committed = (COUNT_WIDTH+1)'(fifo_used) + (COUNT_WIDTH+1)'(pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= words_committed <= (COUNT_WIDTH+1)'(FIFO_DEPTH - 2);
    end
  end

  assign line_request = line_available && !flush && !sr_valid && outstanding != 2'd2 && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sr_valid <= 1'b0;
    end else begin
      sr_valid <= line_request || (sr_valid && !sr_ready);
    end
    if (line_request) begin
      sr_slot <= line_slot;
    end
  end

  // OUTSTANDING QUEUE
  // A request stops counting as outstanding when its low beat arrives, because the high beat
  // always follows in the next cycle. A new request written in that cycle takes the queue entry
  // only at its end, after the high beat has used it.
  request_t request_queue [2];
  logic     queue_read;
  logic     queue_write;
  logic     beat_high;
  logic     low_taken;
  logic     high_owed;
  request_t head_request;

  assign head_request = request_queue[queue_read];
  assign low_taken    = beat_valid && !beat_high && outstanding != 2'd0;
  assign line_done    = beat_valid && beat_high && high_owed;

  always_ff @(posedge clk) begin
    if (line_request) begin
      request_queue[queue_write] <= new_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
      outstanding <= '0;
      beat_high   <= 1'b0;
      high_owed   <= 1'b0;
      pending     <= '0;
    end else begin
      if (line_request) begin
        queue_write <= !queue_write;
      end
      if (line_done) begin
        queue_read <= !queue_read;
      end
      if (beat_valid) begin
        beat_high <= !beat_high;
      end
      high_owed   <= low_taken;
      outstanding <= outstanding + 2'(line_request) - 2'(low_taken);
      pending     <= pending + (line_request ? (new_request.two_words ? 3'd2 : 3'd1) : 3'd0)
                             - 3'(word_beat);
    end
  end

  // FIFO WRITE
  // Beats that arrive during a flush are counted and dropped.
  assign word_beat  = beat_high ? (line_done && head_request.two_words) : low_taken;
  assign fifo_write = word_beat && !flush;
  assign fifo_word  = {beat_high ? head_request.high : head_request.low, beat_data};

endmodule
