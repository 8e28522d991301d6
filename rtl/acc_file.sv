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
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (ENTRIES - G + GROUP_SIZE - 1) / GROUP_SIZE;

  // Channel-estimate entries (slot 6 of each finger) take the leaky form and are read by no other
  // update, and the other entries take only the saturating add. Each form therefore has its own
  // read mux, and the written entries are taken in groups of eight.
  function automatic logic estimate_entry(input int e);
    estimate_entry = (e < 7 * G) && (e % 7 == 6);
  endfunction

  // e / 7 estimate entries lie below entry e
  function automatic int group_of(input int e);
    group_of = (e - e / 7) / GROUP_SIZE;
  endfunction

  logic [15:0]         stored_i [ENTRIES];
  logic [15:0]         stored_q [ENTRIES];

  // request selection
  logic [1:0]          pick;
  logic                any_request;
  logic [6:0]          pick_entry;
  logic [ENTRIES-1:0]  decoded;
  logic                pick_negate;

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
  assign pick_negate = req_negate[pick] && !req_leaky[pick];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      decoded[e] = any_request && (pick_entry == 7'(e));
    end
  end

  // loop input registers
  // The read select is held in four copies per entry, one for each byte of the entry, so that no
  // select net loads more than eight bits. The copies must not be merged by synthesis.
  logic [ENTRIES-1:0]  select_i_low;
  logic [ENTRIES-1:0]  select_i_high;
  logic [ENTRIES-1:0]  select_q_low;
  logic [ENTRIES-1:0]  select_q_high;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_i_low <= '0;
      select_i_high <= '0;
      select_q_low <= '0;
      select_q_high <= '0;
    end else begin
      select_i_low <= req_clear[pick] ? '0 : decoded;
      select_i_high <= req_clear[pick] ? '0 : decoded;
      select_q_low <= req_clear[pick] ? '0 : decoded;
      select_q_high <= req_clear[pick] ? '0 : decoded;
    end
  end

  // one write flag per group of add entries and one form select for the estimate entries and one
  // for the result, which must not be merged either
  logic [GROUPS-1:0]   write_group;
  logic [1:0]          leaky;
  logic [GROUPS-1:0]   group_decoded;

  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      group_decoded[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!estimate_entry(e) && (group_of(e) == k)) begin
          group_decoded[k] = group_decoded[k] || decoded[e];
        end
      end
    end
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_group[k] <= 1'b0;
      end else begin
        write_group[k] <= group_decoded[k];
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_form
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaky[k] <= 1'b0;
      end else begin
        leaky[k] <= req_leaky[pick];
      end
    end
  end

  // the contribution is inverted here and its carry-in given to the adder, outside the loop
  logic [ENTRIES-1:0]  write_select;
  logic                update;
  logic                carry_in;
  logic [15:0]         addend_i;
  logic [15:0]         addend_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      update <= 1'b0;
      carry_in <= 1'b0;
      addend_i <= '0;
      addend_q <= '0;
    end else begin
      write_select <= decoded;
      update <= any_request;
      carry_in <= pick_negate;
      addend_i <= pick_negate ? ~req_i[pick] : req_i[pick];
      addend_q <= pick_negate ? ~req_q[pick] : req_q[pick];
    end
  end

  // read muxes
  logic [15:0] current_i;
  logic [15:0] current_q;
  logic [15:0] estimate_i;
  logic [15:0] estimate_q;

  always_comb begin
    current_i = '0;
    current_q = '0;
    estimate_i = '0;
    estimate_q = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (estimate_entry(e)) begin
        estimate_i[7:0] |= stored_i[e][7:0] & {8{select_i_low[e]}};
        estimate_i[15:8] |= stored_i[e][15:8] & {8{select_i_high[e]}};
        estimate_q[7:0] |= stored_q[e][7:0] & {8{select_q_low[e]}};
        estimate_q[15:8] |= stored_q[e][15:8] & {8{select_q_high[e]}};
      end else begin
        current_i[7:0] |= stored_i[e][7:0] & {8{select_i_low[e]}};
        current_i[15:8] |= stored_i[e][15:8] & {8{select_i_high[e]}};
        current_q[7:0] |= stored_q[e][7:0] & {8{select_q_low[e]}};
        current_q[15:8] |= stored_q[e][15:8] & {8{select_q_high[e]}};
      end
    end
  end

  // carries of a parallel-prefix (Sklansky) adder, carry[i] being the carry into bit i
  function automatic logic [WIDE:0] prefix_carries(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b,
                                                   input logic cin);
    logic [WIDE-1:0] generate_bits;
    logic [WIDE-1:0] propagate_bits;
    logic [WIDE-1:0] next_generate;
    logic [WIDE-1:0] next_propagate;
    int              below;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = (a[0] & b[0]) | (propagate_bits[0] & cin);
    for (int level = 0; (1 << level) < WIDE; level++) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = 0; i < WIDE; i++) begin
        if ((i >> level) % 2 == 1) begin
          below = ((i >> level) << level) - 1;
          next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[below]);
          next_propagate[i] = propagate_bits[i] & propagate_bits[below];
        end
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    prefix_carries = {generate_bits, cin};
  endfunction

  // saturating add of the inverted or plain contribution, overflow from the two top carries
  function automatic logic [15:0] accumulate(input logic [15:0] current, input logic [15:0] addend,
                                             input logic cin);
    logic [WIDE:0]  carries;
    logic [15:0]    sum;
    logic           overflow;
    carries = prefix_carries(WIDE'(current), WIDE'(addend), cin);
    sum = current ^ addend ^ carries[15:0];
    overflow = carries[16] ^ carries[15];
    if (overflow) begin
      accumulate = current[15] ? 16'h8000 : 16'h7FFF;
    end else begin
      accumulate = sum;
    end
  endfunction

  // leaky estimate ((h << K) - h + x) >>> K as one carry-save row and one adder
  function automatic logic [15:0] leak(input logic [15:0] estimate, input logic [15:0] pilot);
    logic [WIDE-1:0] shifted;
    logic [WIDE-1:0] inverted;
    logic [WIDE-1:0] extended;
    logic [WIDE-1:0] sum_bits;
    logic [WIDE-1:0] carry_bits;
    logic [WIDE:0]   carries;
    logic [WIDE-1:0] total;
    shifted = {{(WIDE - 16){estimate[15]}}, estimate} << LEAK_SHIFT;
    inverted = ~{{(WIDE - 16){estimate[15]}}, estimate};
    extended = {{(WIDE - 16){pilot[15]}}, pilot};
    sum_bits = shifted ^ inverted ^ extended;
    carry_bits = ((shifted & inverted) | (shifted & extended) | (inverted & extended)) << 1;
    // the +1 of the negation is the carry-in
    carries = prefix_carries(sum_bits, carry_bits, 1'b1);
    total = sum_bits ^ carry_bits ^ carries[WIDE-1:0];
    leak = total[LEAK_SHIFT +: 16];
  endfunction

  // both forms side by side
  logic [15:0] accumulated_i;
  logic [15:0] accumulated_q;
  logic [15:0] leaked_i;
  logic [15:0] leaked_q;
  logic [15:0] estimate_next_i;
  logic [15:0] estimate_next_q;
  logic [GROUPS-1:0][15:0] group_next_i;
  logic [GROUPS-1:0][15:0] group_next_q;

  assign accumulated_i = accumulate(current_i, addend_i, carry_in);
  assign accumulated_q = accumulate(current_q, addend_q, carry_in);
  assign leaked_i = leak(estimate_i, addend_i);
  assign leaked_q = leak(estimate_q, addend_q);

  // an estimate entry takes the plain add only when it is loaded through the register bus
  assign estimate_next_i = leaky[0] ? leaked_i : accumulated_i;
  assign estimate_next_q = leaky[0] ? leaked_q : accumulated_q;

  // the write data go only to the group being written, which also splits the adder's load
  always_comb begin
    for (int k = 0; k < GROUPS; k++) begin
      group_next_i[k] = accumulated_i & {16{write_group[k]}};
      group_next_q[k] = accumulated_q & {16{write_group[k]}};
    end
  end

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
        if (estimate_entry(e)) begin
          entry_i <= estimate_next_i;
          entry_q <= estimate_next_q;
        end else begin
          entry_i <= group_next_i[group_of(e)];
          entry_q <= group_next_q[group_of(e)];
        end
      end
    end

    assign stored_i[e] = entry_i;
    assign stored_q[e] = entry_q;
  end

  // results, gated on the update
  logic result_i_clk;
  logic result_q_clk;

  clock_gate u_gate_result_i (
    .clk        (clk),
    .enable     (update),
    .test_enable(test_enable),
    .gated_clk  (result_i_clk)
  );

  always_ff @(posedge result_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
    end else begin
      result_i <= leaky[1] ? leaked_i : accumulated_i;
    end
  end

  clock_gate u_gate_result_q (
    .clk        (clk),
    .enable     (update),
    .test_enable(test_enable),
    .gated_clk  (result_q_clk)
  );

  always_ff @(posedge result_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= leaky[1] ? leaked_q : accumulated_q;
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
