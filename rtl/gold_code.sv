module gold_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        load,
  input  logic        advance,
  input  logic [17:0] load_x,
  input  logic [17:0] load_y,
  output logic        code_a,
  output logic        code_b
);

  logic [17:0] x;
  logic [17:0] y;
  logic        x_clk;
  logic        y_clk;

  assign code_a = x[0] ^ y[0];
  assign code_b = x[4] ^ x[6] ^ x[15] ^ y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13]
                ^ y[14] ^ y[15];

  // both states clocked only on a load or a step
  clock_gate u_gate_x (
    .clk        (clk),
    .enable     (load || advance),
    .test_enable(test_enable),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (load) begin
      x <= load_x;
    end else begin
      x <= {x[0] ^ x[7], x[17:1]};
    end
  end

  clock_gate u_gate_y (
    .clk        (clk),
    .enable     (load || advance),
    .test_enable(test_enable),
    .gated_clk  (y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else if (load) begin
      y <= load_y;
    end else begin
      y <= {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
    end
  end

endmodule
