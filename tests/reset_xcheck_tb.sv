`timescale 1ps/1ps
module reset_xcheck_tb;

  // CLOCKS
  // The port clocks come from four SerDes, so each starts at its own phase.
  localparam int CORE_HALF = 500;
  localparam int PORT_HALF = 640;
  localparam int RING_HALF = 2500;

  logic core_clk = 1'b0;
  logic port_clk0 = 1'b0;
  logic port_clk1 = 1'b0;
  logic port_clk2 = 1'b0;
  logic port_clk3 = 1'b0;
  logic ring_clk = 1'b0;

  always #CORE_HALF core_clk = ~core_clk;
  initial #130 forever #PORT_HALF port_clk0 = ~port_clk0;
  initial #410 forever #PORT_HALF port_clk1 = ~port_clk1;
  initial #770 forever #PORT_HALF port_clk2 = ~port_clk2;
  initial #1050 forever #PORT_HALF port_clk3 = ~port_clk3;
  initial #1700 forever #RING_HALF ring_clk = ~ring_clk;

  // RESET LENGTHS
  // Minimum lengths from the Carbon-TXE specification, section Resets, each the longer of its two clock counts.
  localparam int CORE_RESET_PS = 16 * 2 * CORE_HALF;   // 16 core cycles, more than 8 port cycles
  localparam int PORT_RESET_PS = 8 * 2 * PORT_HALF;    // 8 port cycles, more than 8 core cycles
  localparam int RING_RESET_PS = 8 * 2 * RING_HALF;    // 8 ring cycles, more than 4 core cycles
  localparam int ASSERT_PS = 20_100;                   // off every clock edge
  localparam int WINDOW_CYCLES = 400;

  logic core_rst_n = 1'b1;
  logic port_rst_n0 = 1'b1;
  logic port_rst_n1 = 1'b1;
  logic port_rst_n2 = 1'b1;
  logic port_rst_n3 = 1'b1;
  logic ring_rst_n = 1'b1;

  // OTHER INPUTS
  // Every other input is unknown until the resets are asserted, then held at zero.
  logic         dsc_valid;
  logic [127:0] dsc_data;
  logic         lnk_rd_ready;
  logic         lnk_fill_valid;
  logic [9:0]   lnk_fill_tag;
  logic [511:0] lnk_fill_data;
  logic         lnk_snp_valid;
  logic [45:0]  lnk_snp_addr;
  logic         rng_in_valid;
  logic [31:0]  rng_in_data;
  logic         scan_en;
  logic [20:0]  scan_in;

  // OUTPUTS
  logic         dsc_ready;
  logic [3:0]   dsc_credit;
  logic         lnk_rd_valid;
  logic [45:0]  lnk_rd_addr;
  logic [9:0]   lnk_rd_tag;
  logic         lnk_fill_credit;
  logic         lnk_snp_ready;
  logic         lnk_snp_ack;
  logic         mac0_valid;
  logic         mac0_sop;
  logic         mac0_eop;
  logic         mac0_err;
  logic [127:0] mac0_data;
  logic [3:0]   mac0_empty;
  logic         mac1_valid;
  logic         mac1_sop;
  logic         mac1_eop;
  logic         mac1_err;
  logic [127:0] mac1_data;
  logic [3:0]   mac1_empty;
  logic         mac2_valid;
  logic         mac2_sop;
  logic         mac2_eop;
  logic         mac2_err;
  logic [127:0] mac2_data;
  logic [3:0]   mac2_empty;
  logic         mac3_valid;
  logic         mac3_sop;
  logic         mac3_eop;
  logic         mac3_err;
  logic [127:0] mac3_data;
  logic [3:0]   mac3_empty;
  logic         rng_out_valid;
  logic [31:0]  rng_out_data;
  logic [20:0]  scan_out;

  carbon_txe dut (.*);

  // CHECKS
  int failures = 0;
  int samples = 0;
  logic core_checked = 1'b0;
  logic [3:0] port_checked = '0;
  logic ring_checked = 1'b0;

  task automatic expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 8) $display("reset_xcheck: %s unknown at %0t ps", name, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      samples++;
      expect_known("dsc_ready", dsc_ready);
      expect_known("dsc_credit", dsc_credit);
      expect_known("lnk_rd_valid", lnk_rd_valid);
      expect_known("lnk_fill_credit", lnk_fill_credit);
      expect_known("lnk_snp_ready", lnk_snp_ready);
      expect_known("lnk_snp_ack", lnk_snp_ack);
    end
  end

  always @(negedge port_clk0) begin
    if (port_checked[0]) begin
      samples++;
      expect_known("mac0_valid", mac0_valid);
      expect_known("mac0_sop", mac0_sop);
      expect_known("mac0_eop", mac0_eop);
      expect_known("mac0_err", mac0_err);
    end
  end

  always @(negedge port_clk1) begin
    if (port_checked[1]) begin
      samples++;
      expect_known("mac1_valid", mac1_valid);
      expect_known("mac1_sop", mac1_sop);
      expect_known("mac1_eop", mac1_eop);
      expect_known("mac1_err", mac1_err);
    end
  end

  always @(negedge port_clk2) begin
    if (port_checked[2]) begin
      samples++;
      expect_known("mac2_valid", mac2_valid);
      expect_known("mac2_sop", mac2_sop);
      expect_known("mac2_eop", mac2_eop);
      expect_known("mac2_err", mac2_err);
    end
  end

  always @(negedge port_clk3) begin
    if (port_checked[3]) begin
      samples++;
      expect_known("mac3_valid", mac3_valid);
      expect_known("mac3_sop", mac3_sop);
      expect_known("mac3_eop", mac3_eop);
      expect_known("mac3_err", mac3_err);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      samples++;
      expect_known("rng_out_valid", rng_out_valid);
    end
  end

  // SEQUENCE
  // Every reset is asserted at once and released after its own minimum length. A domain's outputs are
  // checked from the release of every reset that reaches it, so a MAC port waits for the core reset too.
  initial begin
    #ASSERT_PS;
    {core_rst_n, port_rst_n0, port_rst_n1, port_rst_n2, port_rst_n3, ring_rst_n} = '0;
    {dsc_valid, dsc_data, lnk_rd_ready, lnk_fill_valid, lnk_fill_tag, lnk_fill_data} = '0;
    {lnk_snp_valid, lnk_snp_addr, rng_in_valid, rng_in_data, scan_en, scan_in} = '0;

    #PORT_RESET_PS;
    {port_rst_n0, port_rst_n1, port_rst_n2, port_rst_n3} = '1;

    #(CORE_RESET_PS - PORT_RESET_PS);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
    port_checked = '1;

    #(RING_RESET_PS - CORE_RESET_PS);
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;

    #(WINDOW_CYCLES * 2 * CORE_HALF);
    if (samples == 0) $display("reset_xcheck: RESULT fail no samples");
    else if (failures != 0) $display("reset_xcheck: RESULT fail %0d unknown values in %0d samples", failures, samples);
    else $display("reset_xcheck: RESULT pass %0d samples over %0d core cycles after the last release", samples, WINDOW_CYCLES);
    $finish;
  end

endmodule
