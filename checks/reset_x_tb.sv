`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.234;
  localparam real RING_PERIOD = 52.083;
  localparam real RING_OFFSET = 13.579;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_checked = 1'b0;
  logic        ring_checked = 1'b0;
  integer      cycles;
  integer      core_samples = 0;
  integer      ring_samples = 0;

  wire         smp_ready;
  wire         sym_valid;
  wire  [7:0]  sym_i;
  wire  [7:0]  sym_q;
  wire         sym_cell;
  wire         sym_chan;
  wire  [2:0]  sym_code;
  wire  [8:0]  sym_index;
  wire         cqi_valid;
  wire         cqi_cell;
  wire  [4:0]  cqi_value;
  wire         tpc_valid;
  wire         tpc_cell;
  wire  [7:0]  tpc_soft;
  wire         harq_valid;
  wire         harq_cell;
  wire  [2:0]  harq_subframe;
  wire         harq_last;
  wire         harq_first;
  wire         ring_out_frame;
  wire  [15:0] ring_out_data;
  wire  [8:0]  scan_out;

  gimpo_rake dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_i          (8'd0),
    .smp_q          (8'd0),
    .sym_valid      (sym_valid),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_cell       (sym_cell),
    .sym_chan       (sym_chan),
    .sym_code       (sym_code),
    .sym_index      (sym_index),
    .cqi_valid      (cqi_valid),
    .cqi_cell       (cqi_cell),
    .cqi_value      (cqi_value),
    .tpc_valid      (tpc_valid),
    .tpc_cell       (tpc_cell),
    .tpc_soft       (tpc_soft),
    .harq_valid     (harq_valid),
    .harq_cell      (harq_cell),
    .harq_subframe  (harq_subframe),
    .harq_last      (harq_last),
    .harq_first     (harq_first),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // reset
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checked = 1'b1;
    repeat (cycles) @(negedge clk);
    $display("checked %0d core and %0d ring cycles after reset", core_samples, ring_samples);
    $finish;
  end

  // outputs are read at the falling edge, half a cycle after they change
  task automatic expect_known(input string name, input logic [15:0] value, input integer width);
    logic [15:0] mask;
    mask = (16'd1 << width) - 16'd1;
    if (^(value & mask) === 1'bx) begin
      $display("unknown %s[%0d] = %b at %0t ps", name, width, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples = core_samples + 1;
      expect_known("smp_ready", smp_ready, 1);
      expect_known("sym_valid", sym_valid, 1);
      expect_known("sym_i", sym_i, 8);
      expect_known("sym_q", sym_q, 8);
      expect_known("sym_cell", sym_cell, 1);
      expect_known("sym_chan", sym_chan, 1);
      expect_known("sym_code", sym_code, 3);
      expect_known("sym_index", sym_index, 9);
      expect_known("cqi_valid", cqi_valid, 1);
      expect_known("cqi_cell", cqi_cell, 1);
      expect_known("cqi_value", cqi_value, 5);
      expect_known("tpc_valid", tpc_valid, 1);
      expect_known("tpc_cell", tpc_cell, 1);
      expect_known("tpc_soft", tpc_soft, 8);
      expect_known("harq_valid", harq_valid, 1);
      expect_known("harq_cell", harq_cell, 1);
      expect_known("harq_subframe", harq_subframe, 3);
      expect_known("harq_last", harq_last, 1);
      expect_known("harq_first", harq_first, 1);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples = ring_samples + 1;
      expect_known("ring_out_frame", ring_out_frame, 1);
      expect_known("ring_out_data", ring_out_data, 16);
    end
  end

endmodule
