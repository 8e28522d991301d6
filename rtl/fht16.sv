module fht16 (
  input  logic        clk,
  input  logic        bank_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        capture,
  input  logic [3:0]  chip_index,
  input  logic [8:0]  chip_i,
  input  logic [8:0]  chip_q,
  input  logic [3:0]  read_code,
  output logic [12:0] read_i,
  output logic [12:0] read_q,
  output logic        busy
);

  logic [12:0] sum_i [16];
  logic [12:0] sum_q [16];
  logic [9:0]  first_i;
  logic [9:0]  first_q;
  logic [9:0]  second_i;
  logic [9:0]  second_q;
  logic [8:0]  third_i;
  logic [8:0]  third_q;
  logic [8:0]  chip_hold_i;
  logic [8:0]  chip_hold_q;
  logic [3:0]  index;
  logic [3:0]  count;

  // walsh sign of the code at the head for this chip
  logic [3:0]  reversed;
  logic        minus;
  logic [12:0] base_i;
  logic [12:0] base_q;
  logic [12:0] term_i;
  logic [12:0] term_q;

  assign reversed = {count[0], count[1], count[2], count[3]};
  assign minus = ^(reversed & index);

  // The first three chips of a symbol are held aside and folded in with the fourth, so the sums of
  // the previous symbol stay readable for three more chip steps. The first two are turned into
  // their sum and difference as the third is taken, and the walsh signs of the second and third
  // chips are the top two bits of the code.
  logic [12:0] pair_i;
  logic [12:0] pair_q;
  logic [12:0] folded_i;
  logic [12:0] folded_q;

  assign pair_i = count[3] ? {{3{second_i[9]}}, second_i} : {{3{first_i[9]}}, first_i};
  assign pair_q = count[3] ? {{3{second_q[9]}}, second_q} : {{3{first_q[9]}}, first_q};
  assign folded_i = count[2] ? pair_i - {{4{third_i[8]}}, third_i} : pair_i + {{4{third_i[8]}}, third_i};
  assign folded_q = count[2] ? pair_q - {{4{third_q[8]}}, third_q} : pair_q + {{4{third_q[8]}}, third_q};
  assign base_i = (index == 4'd3) ? folded_i : sum_i[0];
  assign base_q = (index == 4'd3) ? folded_q : sum_q[0];
  assign term_i = {{4{chip_hold_i[8]}}, chip_hold_i};
  assign term_q = {{4{chip_hold_q[8]}}, chip_hold_q};

  // chip registers, each gated on its own capture
  logic first_load;
  logic second_load;
  logic third_load;
  logic chip_load;
  logic count_load;
  logic first_i_clk;
  logic first_q_clk;
  logic second_clk;
  logic third_clk;
  logic chip_hold_i_clk;
  logic chip_hold_q_clk;
  logic index_clk;
  logic count_clk;

  assign third_load = capture && (chip_index == 4'd2);
  assign first_load = (capture && (chip_index == 4'd0)) || third_load;
  assign second_load = (capture && (chip_index == 4'd1)) || third_load;
  assign chip_load = capture && (chip_index > 4'd2);
  assign count_load = chip_load || (!capture && busy);

  clock_gate u_gate_first_i (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(test_enable),
    .gated_clk  (first_i_clk)
  );

  always_ff @(posedge first_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_i <= '0;
    end else if (third_load) begin
      first_i <= first_i + second_i;
    end else begin
      first_i <= {chip_i[8], chip_i};
    end
  end

  clock_gate u_gate_first_q (
    .clk        (clk),
    .enable     (first_load),
    .test_enable(test_enable),
    .gated_clk  (first_q_clk)
  );

  always_ff @(posedge first_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= '0;
    end else if (third_load) begin
      first_q <= first_q + second_q;
    end else begin
      first_q <= {chip_q[8], chip_q};
    end
  end

  clock_gate u_gate_second (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(test_enable),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_i <= '0;
      second_q <= '0;
    end else if (third_load) begin
      second_i <= first_i - second_i;
      second_q <= first_q - second_q;
    end else begin
      second_i <= {chip_i[8], chip_i};
      second_q <= {chip_q[8], chip_q};
    end
  end

  clock_gate u_gate_third (
    .clk        (clk),
    .enable     (third_load),
    .test_enable(test_enable),
    .gated_clk  (third_clk)
  );

  always_ff @(posedge third_clk or negedge rst_n) begin
    if (!rst_n) begin
      third_i <= '0;
      third_q <= '0;
    end else begin
      third_i <= chip_i;
      third_q <= chip_q;
    end
  end

  clock_gate u_gate_chip_hold_i (
    .clk        (clk),
    .enable     (chip_load),
    .test_enable(test_enable),
    .gated_clk  (chip_hold_i_clk)
  );

  always_ff @(posedge chip_hold_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_hold_i <= '0;
    end else begin
      chip_hold_i <= chip_i;
    end
  end

  clock_gate u_gate_chip_hold_q (
    .clk        (clk),
    .enable     (chip_load),
    .test_enable(test_enable),
    .gated_clk  (chip_hold_q_clk)
  );

  always_ff @(posedge chip_hold_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_hold_q <= '0;
    end else begin
      chip_hold_q <= chip_q;
    end
  end

  clock_gate u_gate_index (
    .clk        (clk),
    .enable     (chip_load),
    .test_enable(test_enable),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= chip_index;
    end
  end

  clock_gate u_gate_count (
    .clk        (clk),
    .enable     (count_load),
    .test_enable(test_enable),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (capture) begin
      count <= '0;
    end else begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (chip_load) begin
      busy <= 1'b1;
    end else if (!capture && busy && (count == 4'd15)) begin
      busy <= 1'b0;
    end
  end

  // rotation of one code per cycle through the head, with bank_clk running only while busy
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        sum_i[k] <= '0;
        sum_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 15; k++) begin
        sum_i[k] <= sum_i[k+1];
        sum_q[k] <= sum_q[k+1];
      end
      sum_i[15] <= minus ? base_i - term_i : base_i + term_i;
      sum_q[15] <= minus ? base_q - term_q : base_q + term_q;
    end
  end

  assign read_i = sum_i[read_code];
  assign read_q = sum_q[read_code];

endmodule
