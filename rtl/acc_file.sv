module acc_file #(
  parameter int FINGERS = 4,
  parameter int LEAK_SHIFT = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic [2:0]        req_valid,
  input  logic [2:0][6:0]   req_entry,
  input  logic [2:0]        req_clear,
  input  logic [2:0]        req_negate,
  input  logic [2:0]        req_leaky,
  input  logic [2:0][15:0]  req_i,
  input  logic [2:0][15:0]  req_q,

  output logic [15:0]       result_i,
  output logic [15:0]       result_q,

  input  logic [1:0][3:0]   h_finger,
  output logic [1:0][15:0]  h_i,
  output logic [1:0][15:0]  h_q,
  input  logic [3:0]        fdpch_finger,
  output logic [15:0]       fdpch_i,
  output logic [15:0]       fdpch_q,
  output logic [1:0][15:0]  tpc_i,
  output logic [1:0][15:0]  tpc_q
);

  localparam int G = 2 * FINGERS;
  localparam int ENTRIES = 7 * G + 2;
  localparam int WIDE = 17 + LEAK_SHIFT;

  logic [15:0]         stored_i [ENTRIES];
  logic [15:0]         stored_q [ENTRIES];

  // loop input registers
  logic [ENTRIES-1:0]  read_select;
  logic [ENTRIES-1:0]  write_select;
  logic                update;
  logic                negate;
  logic                leaky;
  logic [15:0]         addend_i;
  logic [15:0]         addend_q;

  // request selection
  logic [1:0]          pick;
  logic                any_request;
  logic [6:0]          pick_entry;
  logic [ENTRIES-1:0]  decoded;

  always_comb begin
    if (req_valid[0]) begin
      pick = 2'd0;
    end else if (req_valid[1]) begin
      pick = 2'd1;
    end else begin
      pick = 2'd2;
    end
  end

  assign any_request = |req_valid;
  assign pick_entry = req_entry[pick];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      decoded[e] = any_request && (pick_entry == 7'(e));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      write_select <= '0;
      update <= 1'b0;
      negate <= 1'b0;
      leaky <= 1'b0;
      addend_i <= '0;
      addend_q <= '0;
    end else begin
      read_select <= req_clear[pick] ? '0 : decoded;
      write_select <= decoded;
      update <= any_request;
      negate <= req_negate[pick];
      leaky <= req_leaky[pick];
      addend_i <= req_i[pick];
      addend_q <= req_q[pick];
    end
  end

  // read mux
  logic [15:0] current_i;
  logic [15:0] current_q;

  always_comb begin
    current_i = '0;
    current_q = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      current_i |= stored_i[e] & {16{read_select[e]}};
      current_q |= stored_q[e] & {16{read_select[e]}};
    end
  end

  // saturating add, with the addend negated beside the read mux
  function automatic logic [15:0] accumulate(input logic [15:0] current, input logic [15:0] addend,
                                             input logic minus);
    logic [16:0] signed_addend;
    logic [17:0] total;
    signed_addend = minus ? -{addend[15], addend} : {addend[15], addend};
    total = {{2{current[15]}}, current} + {signed_addend[16], signed_addend};
    if (total[17:15] == {3{total[17]}}) begin
      accumulate = total[15:0];
    end else if (total[17]) begin
      accumulate = 16'h8000;
    end else begin
      accumulate = 16'h7FFF;
    end
  endfunction

  // leaky estimate ((h << K) - h + x) >>> K as one carry-save row and one adder
  function automatic logic [15:0] leak(input logic [15:0] estimate, input logic [15:0] pilot);
    logic [WIDE-1:0] shifted;
    logic [WIDE-1:0] inverted;
    logic [WIDE-1:0] extended;
    logic [WIDE-1:0] sum_bits;
    logic [WIDE-1:0] carry_bits;
    logic [WIDE-1:0] total;
    shifted = {{(WIDE - 16){estimate[15]}}, estimate} << LEAK_SHIFT;
    inverted = ~{{(WIDE - 16){estimate[15]}}, estimate};
    extended = {{(WIDE - 16){pilot[15]}}, pilot};
    sum_bits = shifted ^ inverted ^ extended;
    carry_bits = (shifted & inverted) | (shifted & extended) | (inverted & extended);
    // the +1 of the negation goes into the free low bit of the shifted carry row
    total = sum_bits + ((carry_bits << 1) | WIDE'(1));
    leak = 16'(total >> LEAK_SHIFT);
  endfunction

  logic [15:0] next_i;
  logic [15:0] next_q;

  assign next_i = leaky ? leak(current_i, addend_i) : accumulate(current_i, addend_i, negate);
  assign next_q = leaky ? leak(current_q, addend_q) : accumulate(current_q, addend_q, negate);

  // write back
  // Each entry is clocked only in the cycle it is written. This takes the hold multiplexer off the
  // loop and out of every entry bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_i;
    logic [15:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_select[e]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_i <= '0;
        entry_q <= '0;
      end else begin
        entry_i <= next_i;
        entry_q <= next_q;
      end
    end

    assign stored_i[e] = entry_i;
    assign stored_q[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (update) begin
      result_i <= next_i;
      result_q <= next_q;
    end
  end

  // direct reads outside the loop
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      h_i[c] = '0;
      h_q[c] = '0;
      for (int f = 0; f < FINGERS; f++) begin
        if (h_finger[c] == 4'(c * FINGERS + f)) begin
          h_i[c] = stored_i[7 * (c * FINGERS + f) + 6];
          h_q[c] = stored_q[7 * (c * FINGERS + f) + 6];
        end
      end
      tpc_i[c] = stored_i[7 * G + c];
      tpc_q[c] = stored_q[7 * G + c];
    end
    fdpch_i = '0;
    fdpch_q = '0;
    for (int g = 0; g < G; g++) begin
      if (fdpch_finger == 4'(g)) begin
        fdpch_i = stored_i[7 * g + 5];
        fdpch_q = stored_q[7 * g + 5];
      end
    end
  end

endmodule
