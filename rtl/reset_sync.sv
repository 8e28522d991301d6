module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  sync_2ff #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  // scan controls the reset from the port, so the synchronizer is bypassed
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
