`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;
  logic [8:0]  pattern [0:65535];
  integer      cycles;
  integer      cycle;
  integer      result;
  string       pattern_file;

  gimpo_rake dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_ready      (),
    .smp_i          (8'd0),
    .smp_q          (8'd0),
    .sym_valid      (),
    .sym_i          (),
    .sym_q          (),
    .sym_cell       (),
    .sym_chan       (),
    .sym_code       (),
    .sym_index      (),
    .cqi_valid      (),
    .cqi_cell       (),
    .cqi_value      (),
    .tpc_valid      (),
    .tpc_cell       (),
    .tpc_soft       (),
    .harq_valid     (),
    .harq_cell      (),
    .harq_subframe  (),
    .harq_last      (),
    .harq_first     (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_frame  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_frame (),
    .ring_out_data  (),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // scan_in changes at the falling edge and scan_out is read just before the rising edge, so the
  // value read before edge n is the one shifted in before edge n - length
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("error: no +cycles");
      $finish;
    end
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      pattern_file = "pattern.mem";
    end
    $readmemb(pattern_file, pattern);
    result = $fopen("scan_out.txt", "w");
    #(PERIOD);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2 - 1.0);
      $fdisplay(result, "%b", scan_out);
      #1.0;
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    $fclose(result);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
