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

  // Results in the cycle after the write
  output logic        result_way,
  output logic [11:0] result_version,
  output logic        result_share,
  output logic [1:0]  result_bump,
  output logic [11:0] result_version0,
  output logic [11:0] result_version1
);

  typedef struct packed {
    logic [63:0] row;
    logic [1:0]  take;    // one-hot way of the issue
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
    input logic [1:0]  release_way   // one-hot
  );
    logic [1:0]  shared;
    logic [1:0]  live;
    logic [1:0]  single;
    logic [1:0]  tag_equal;
    logic [1:0]  hit;
    logic [1:0]  match;
    logic [1:0]  take;
    logic [1:0]  count_up;
    logic [1:0]  count_down;
    logic [8:0]  tags [2];
    logic [11:0] versions [2];
    logic [11:0] versions_up [2];
    logic [9:0]  counts [2];
    logic [9:0]  counts_up [2];
    logic [9:0]  counts_down [2];
    logic [9:0]  counts_idle [2];
    logic        make_shared;
    outcome_t    outcome;

    // Fields, compares and sums
    for (int w = 0; w < 2; w++) begin
      shared[w]      = row[32*w+31];
      tags[w]        = row[32*w+22 +: 9];
      versions[w]    = row[32*w+10 +: 12];
      counts[w]      = row[32*w +: 10];
      versions_up[w] = versions[w] + 12'd1;
      counts_up[w]   = counts[w] + 10'd1;
      counts_down[w] = counts[w] - 10'd1;
      live[w]        = counts[w] != 10'd0;
      single[w]      = counts[w] == 10'd1;
      tag_equal[w]   = tags[w] == tag;
      hit[w]         = live[w] & (shared[w] | tag_equal[w]);
      match[w]       = live[w] & !shared[w] & tag_equal[w];
    end

    // Issue way choice
    // Priority is a matching way, a free way, a shared way, then way 0, written out as a one-hot pair.
    take[0]     = match[0] | (!match[1] & (!live[0] | (live[1] & (shared[0] | !shared[1]))));
    take[1]     = !take[0];
    make_shared = !match[0] & !match[1] & live[0] & live[1] & !shared[0] & !shared[1];

    // Field updates
    // An issue writes its tag into every free way, not only the one it takes. The tag of a free way is
    // never compared, and this keeps the tag select off the way choice. A free way is never shared.
    // The way choice is the latest signal, so it drives only the last count select.
    for (int w = 0; w < 2; w++) begin
      count_up[w]    = issue_op & take[w];
      count_down[w]  = release_op & release_way[w];
      counts_idle[w] = count_down[w] ? counts_down[w] : counts[w];
      outcome.row[32*w+22 +: 9]  = (issue_op & !live[w]) ? tag : tags[w];
      outcome.row[32*w+10 +: 12] = (snoop_op & hit[w]) ? versions_up[w] : versions[w];
      outcome.row[32*w +: 10]    = count_up[w] ? counts_up[w] : counts_idle[w];
    end
    outcome.row[31] = (issue_op & make_shared) | (shared[0] & !(count_down[0] & single[0]));
    outcome.row[63] = shared[1] & !(count_down[1] & single[1]);

    outcome.take  = issue_op ? take : release_way;
    outcome.share = issue_op & make_shared;
    outcome.bump  = {2{snoop_op}} & hit;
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
  logic        write_recall;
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
      write_recall  <= 1'b0;
      write_release <= 1'b0;
      write_clear   <= 1'b0;
      write_bypass  <= 1'b0;
    end else begin
      write_snoop   <= read_snoop;
      write_issue   <= read_issue;
      write_recall  <= read_recall;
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
    from_memory = apply(memory_row, write_snoop, write_issue, write_release, write_tag, {write_way, !write_way});
    from_bypass = apply(last_row, write_snoop, write_issue, write_release, write_tag, {write_way, !write_way});
    outcome     = write_bypass ? from_bypass : from_memory;
  end

  // A recall writes nothing, but it still loads last_row because its version is read from there.
  always_ff @(posedge core_clk) begin
    if (!rst_n)                           last_row <= 64'd0;
    else if (write_enable | write_recall) last_row <= outcome.row;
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
  // Registered here, so the path from the row to the port output flops ends inside the bank. The
  // versions are read from last_row because an issue or a recall never changes a version.
  logic [1:0] result_take;

  always_ff @(posedge core_clk) begin
    result_take  <= outcome.take;
    result_share <= outcome.share;
    result_bump  <= outcome.bump;
  end

  assign result_way      = result_take[1];
  assign result_version  = ({12{result_take[0]}} & last_row[21:10]) | ({12{result_take[1]}} & last_row[53:42]);
  assign result_version0 = last_row[21:10];
  assign result_version1 = last_row[53:42];

endmodule
