module round_sat #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  input  logic [4:0]       shift,
  output logic [7:0]       rounded
);

  // rounding to nearest with ties away from zero works on the magnitude
  logic             negative;
  logic [WIDTH:0]   magnitude;
  logic [WIDTH:0]   half;
  logic [WIDTH:0]   biased;
  logic [WIDTH:0]   scaled;
  logic [WIDTH:0]   limit;

  assign negative = value[WIDTH-1];
  assign magnitude = negative ? -{value[WIDTH-1], value} : {1'b0, value};
  assign half = (shift == 5'd0) ? '0 : (WIDTH+1)'(1) << (shift - 5'd1);
  assign biased = magnitude + half;
  assign scaled = biased >> shift;
  assign limit = negative ? (WIDTH+1)'(128) : (WIDTH+1)'(127);

  always_comb begin
    if (scaled > limit) begin
      rounded = negative ? 8'h80 : 8'h7F;
    end else if (negative) begin
      rounded = -scaled[7:0];
    end else begin
      rounded = scaled[7:0];
    end
  end

endmodule
