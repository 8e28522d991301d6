module round_sat #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       shift,
  output logic [7:0]       rounded
);

  // rounding to nearest with ties away from zero works on the magnitude
  logic             negative;
  logic [WIDTH:0]   magnitude;
  logic [WIDTH:0]   half;

  assign negative = value[WIDTH-1];
  assign magnitude = negative ? -{value[WIDTH-1], value} : {1'b0, value};
  assign half = (shift == 5'd0) ? '0 : (WIDTH+1)'(1) << (shift - 5'd1);

  // biased magnitude, one cycle before the result
  logic             negative_q;
  logic [4:0]       shift_q;
  logic [WIDTH:0]   biased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_q <= 1'b0;
      shift_q <= '0;
      biased <= '0;
    end else begin
      negative_q <= negative;
      shift_q <= shift;
      biased <= magnitude + half;
    end
  end

  logic [WIDTH:0]   scaled;
  logic [WIDTH:0]   limit;

  assign scaled = biased >> shift_q;
  assign limit = negative_q ? (WIDTH+1)'(128) : (WIDTH+1)'(127);

  always_comb begin
    if (scaled > limit) begin
      rounded = negative_q ? 8'h80 : 8'h7F;
    end else if (negative_q) begin
      rounded = -scaled[7:0];
    end else begin
      rounded = scaled[7:0];
    end
  end

endmodule
