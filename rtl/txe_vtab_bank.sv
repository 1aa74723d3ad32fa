// One version table bank with its read-modify-write loop.
module txe_vtab_bank (
  input  logic        core_clk,
  input  logic        rst_n,

  // Granted operation
  input  logic        op_snoop,
  input  logic        op_issue,
  input  logic        op_recall,
  input  logic        op_release,
  input  logic        op_clear,
  input  logic [6:0]  op_row,
  input  logic [8:0]  op_tag,
  input  logic        op_way,

  // Results in the write cycle
  output logic        result_way,
  output logic [11:0] result_version,
  output logic        result_share,
  output logic [1:0]  result_bump,
  output logic [11:0] result_version0,
  output logic [11:0] result_version1
);

  typedef struct packed {
    logic [63:0] row;
    logic        way;
    logic [11:0] version;
    logic        share;
    logic [1:0]  bump;
  } outcome_t;

  // Entry layout: shared[31], tag[30:22], version[21:10], count[9:0]
  function automatic outcome_t apply(
    input logic [63:0] row,
    input logic        snoop_op,
    input logic        issue_op,
    input logic        release_op,
    input logic [8:0]  tag,
    input logic        way
  );
    logic [1:0]  shared;
    logic [1:0]  live;
    logic [1:0]  tag_equal;
    logic [1:0]  hit;
    logic [1:0]  match;
    logic [1:0]  take;
    logic [1:0]  count_up;
    logic [1:0]  count_down;
    logic [8:0]  tags [2];
    logic [11:0] versions [2];
    logic [9:0]  counts [2];
    logic [31:0] entries [2];
    logic        make_shared;
    logic        choice;
    outcome_t    outcome;

    // Fields and compares
    for (int w = 0; w < 2; w++) begin
      entries[w]   = row[32*w +: 32];
      shared[w]    = entries[w][31];
      tags[w]      = entries[w][30:22];
      versions[w]  = entries[w][21:10];
      counts[w]    = entries[w][9:0];
      live[w]      = counts[w] != 10'd0;
      tag_equal[w] = tags[w] == tag;
      hit[w]       = live[w] & (shared[w] | tag_equal[w]);
      match[w]     = live[w] & !shared[w] & tag_equal[w];
    end

    // Issue way choice
    make_shared = !(match[0] | match[1]) & live[0] & live[1] & !shared[0] & !shared[1];
    if (match[0])       choice = 1'b0;
    else if (match[1])  choice = 1'b1;
    else if (!live[0])  choice = 1'b0;
    else if (!live[1])  choice = 1'b1;
    else if (shared[0]) choice = 1'b0;
    else if (shared[1]) choice = 1'b1;
    else                choice = 1'b0;
    take = choice ? 2'b10 : 2'b01;

    // Field updates
    // An issue writes its tag into every free way, not only the one it takes. The tag of a free way is
    // never compared, and this keeps the tag select off the way choice. A free way is never shared.
    for (int w = 0; w < 2; w++) begin
      count_up[w]   = issue_op & take[w];
      count_down[w] = release_op & (way == 1'(w));
      outcome.row[32*w+22 +: 9]  = (issue_op & !live[w]) ? tag : tags[w];
      outcome.row[32*w+10 +: 12] = (snoop_op & hit[w]) ? versions[w] + 12'd1 : versions[w];
      if (count_up[w])        outcome.row[32*w +: 10] = counts[w] + 10'd1;
      else if (count_down[w]) outcome.row[32*w +: 10] = counts[w] - 10'd1;
      else                    outcome.row[32*w +: 10] = counts[w];
      outcome.row[32*w+31] = (count_up[w] & make_shared) | (shared[w] & !(count_down[w] & (counts[w] == 10'd1)));
    end

    outcome.way     = issue_op ? choice : way;
    outcome.version = versions[outcome.way];
    outcome.share   = issue_op & make_shared;
    outcome.bump    = {2{snoop_op}} & hit;
    return outcome;
  endfunction

  // READ STAGE
  logic       read_snoop;
  logic       read_issue;
  logic       read_recall;
  logic       read_release;
  logic       read_clear;
  logic       read_access;
  logic [6:0] read_row;
  logic [8:0] read_tag;
  logic       read_way;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_snoop   <= 1'b0;
      read_issue   <= 1'b0;
      read_recall  <= 1'b0;
      read_release <= 1'b0;
      read_clear   <= 1'b0;
    end else begin
      read_snoop   <= op_snoop;
      read_issue   <= op_issue;
      read_recall  <= op_recall;
      read_release <= op_release;
      read_clear   <= op_clear;
    end
    read_row <= op_row;
    read_tag <= op_tag;
    read_way <= op_way;
  end

  assign read_access = read_snoop | read_issue | read_recall | read_release;

  // WRITE STAGE
  logic        write_snoop;
  logic        write_issue;
  logic        write_release;
  logic        write_clear;
  logic        write_enable;
  logic        write_bypass;   // previous write hit this row
  logic [6:0]  write_row;
  logic [8:0]  write_tag;
  logic        write_way;
  logic [63:0] memory_row;
  logic [63:0] last_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_snoop   <= 1'b0;
      write_issue   <= 1'b0;
      write_release <= 1'b0;
      write_clear   <= 1'b0;
      write_bypass  <= 1'b0;
    end else begin
      write_snoop   <= read_snoop;
      write_issue   <= read_issue;
      write_release <= read_release;
      write_clear   <= read_clear;
      write_bypass  <= read_clear | (read_access & write_enable & (read_row == write_row));
    end
    if (read_access | read_clear) begin
      write_row <= read_row;
      write_tag <= read_tag;
      write_way <= read_way;
    end
  end

  assign write_enable = write_snoop | write_issue | write_release | write_clear;

  // LOOP
  // Both sources are updated in parallel so that the bypass select is the last mux before the write data.
  // The sweep writes through the bypass side, where last_row holds zero from reset and no operation is set.
  outcome_t from_memory;
  outcome_t from_bypass;
  outcome_t outcome;

  always_comb begin
    from_memory = apply(memory_row, write_snoop, write_issue, write_release, write_tag, write_way);
    from_bypass = apply(last_row, write_snoop, write_issue, write_release, write_tag, write_way);
    outcome     = write_bypass ? from_bypass : from_memory;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)            last_row <= 64'd0;
    else if (write_enable) last_row <= outcome.row;
  end

  txe_sram_vtab u_sram (
    .read_clk      (core_clk),
    .read_enable   (read_access),
    .read_address  (read_row),
    .read_data     (memory_row),
    .write_clk     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (outcome.row),
    .write_mask    ({64{1'b1}})
  );

  // RESULTS
  assign result_way      = outcome.way;
  assign result_version  = outcome.version;
  assign result_share    = outcome.share;
  assign result_bump     = outcome.bump;
  assign result_version0 = outcome.row[21:10];
  assign result_version1 = outcome.row[53:42];

endmodule
