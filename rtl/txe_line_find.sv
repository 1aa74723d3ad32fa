// Find-first tree over a bit vector, searching upward from a base index with wrap-around.
module txe_line_find #(
  parameter int WIDTH       = 128,
  parameter bit CIRCULAR    = 1'b1,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       hit,
  input  logic [WIDTH-1:0]       tag,
  input  logic [INDEX_WIDTH-1:0] base,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   tag_out
);

  localparam int SIZE       = 1 << INDEX_WIDTH;
  localparam int LOW_WIDTH  = INDEX_WIDTH / 2;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;

  typedef struct packed {
    logic                   valid;
    logic                   tag;
    logic [INDEX_WIDTH-1:0] index;
  } result_t;

  // Each level keeps the left child when it has a hit, so the tree depth is log2(WIDTH).
  function automatic result_t first_hit(input logic [SIZE-1:0] valid, input logic [SIZE-1:0] tags);
    logic [SIZE-1:0]                  node_valid;
    logic [SIZE-1:0]                  node_tag;
    logic [SIZE-1:0][INDEX_WIDTH-1:0] node_index;
    logic                             left;
    result_t                          result;
    node_valid = valid;
    node_tag   = tags;
    node_index = '0;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int node = 0; node < (SIZE >> (level + 1)); node++) begin
        left             = node_valid[2*node];
        node_index[node] = left ? node_index[2*node] : (node_index[2*node+1] | INDEX_WIDTH'(1 << level));
        node_tag[node]   = left ? node_tag[2*node] : node_tag[2*node+1];
        node_valid[node] = node_valid[2*node] | node_valid[2*node+1];
      end
    end
    result.valid = node_valid[0];
    result.tag   = node_tag[0];
    result.index = node_index[0];
    return result;
  endfunction

  // PADDED INPUTS
  // The mask of entries at or above base is built from two small comparisons on the index halves.
  logic [SIZE-1:0]            all_hit;
  logic [SIZE-1:0]            upper_hit;
  logic [SIZE-1:0]            all_tag;
  logic [(1<<HIGH_WIDTH)-1:0] high_above;
  logic [(1<<HIGH_WIDTH)-1:0] high_equal;
  logic [(1<<LOW_WIDTH)-1:0]  low_at_or_above;

  always_comb begin
    for (int h = 0; h < (1 << HIGH_WIDTH); h++) begin
      high_above[h] = HIGH_WIDTH'(h) > base[INDEX_WIDTH-1:LOW_WIDTH];
      high_equal[h] = HIGH_WIDTH'(h) == base[INDEX_WIDTH-1:LOW_WIDTH];
    end
    for (int l = 0; l < (1 << LOW_WIDTH); l++) begin
      low_at_or_above[l] = LOW_WIDTH'(l) >= base[LOW_WIDTH-1:0];
    end
    all_hit   = '0;
    upper_hit = '0;
    all_tag   = '0;
    for (int i = 0; i < WIDTH; i++) begin
      all_hit[i]   = hit[i];
      upper_hit[i] = hit[i] && (high_above[i >> LOW_WIDTH]
                             || (high_equal[i >> LOW_WIDTH] && low_at_or_above[i % (1 << LOW_WIDTH)]));
      all_tag[i]   = tag[i];
    end
  end

  // TREES
  result_t all_result;
  result_t upper_result;

  assign all_result   = first_hit(all_hit, all_tag);
  assign upper_result = CIRCULAR ? first_hit(upper_hit, all_tag) : '0;

  assign found   = all_result.valid;
  assign index   = upper_result.valid ? upper_result.index : all_result.index;
  assign tag_out = upper_result.valid ? upper_result.tag : all_result.tag;

endmodule
