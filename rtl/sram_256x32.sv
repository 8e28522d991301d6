module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] wmask_q;
  logic        read_q;
  logic        macro_enable;
  logic [31:0] macro_dout;

  // pin registers
  always_ff @(posedge clk) begin
    req_q   <= req;
    write_q <= write;
    addr_q  <= addr;
    wdata_q <= wdata;
    wmask_q <= wmask;
  end

  // shifting must never write the macro
  assign macro_enable = req_q & ~test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_enable),
    .A_WEN      (write_q),
    .A_REN      (~write_q),
    .A_ADDR     (addr_q),
    .A_DIN      (wdata_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       (wmask_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // read capture, clocked only in the cycle after a read
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_q <= macro_enable & ~write_q;
  end

  clock_gate u_gate_rdata (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
