module combiner #(
  parameter int CELL = 0,
  parameter int FINGERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        service_start,
  input  logic [2:0]                  service_tag,
  output logic                        service_busy,
  output logic [3:0][FINGERS-1:0]     tpc_mask,

  input  logic [FINGERS-1:0]          finger_pending,
  input  logic [FINGERS-1:0][2:0]     finger_tag,
  input  logic [FINGERS-1:0]          finger_add_ok,
  input  logic [FINGERS-1:0]          finger_valid128,
  input  logic [FINGERS-1:0]          finger_valid256,
  input  logic [FINGERS-1:0][11:0]    finger_symbol,
  input  logic [FINGERS-1:0][3:0]     finger_frame,
  input  logic [FINGERS-1:0][12:0]    finger_read_i,
  input  logic [FINGERS-1:0][12:0]    finger_read_q,
  output logic [FINGERS-1:0][3:0]    read_code,
  output logic [FINGERS-1:0]          finger_done,

  input  logic [3:0][6:0]             scch_code,
  input  logic [4:0][3:0]             pdsch_code,
  input  logic [7:0]                  fdpch_code,
  input  logic [3:0]                  tpc_pos,

  output logic                        acc_valid,
  output logic [6:0]                  acc_entry,
  output logic                        acc_clear,
  output logic                        acc_negate,
  output logic                        acc_leaky,
  output logic [15:0]                 acc_i,
  output logic [15:0]                 acc_q,
  input  logic [15:0]                 acc_result_i,
  input  logic [15:0]                 acc_result_q,
  output logic [3:0]                  h_finger,
  input  logic [15:0]                 h_i,
  input  logic [15:0]                 h_q,

  output logic                        pilot_valid,
  output logic [15:0]                 pilot_h_i,
  output logic [15:0]                 pilot_h_q,
  output logic [15:0]                 pilot_x_i,
  output logic [15:0]                 pilot_x_q,

  input  logic                        engine_valid,
  input  logic                        engine_scch,
  input  logic                        engine_bank,
  input  logic                        engine_half,
  input  logic                        engine_zero,
  input  logic [7:0]                  engine_word,
  output logic                        engine_accept,
  output logic [15:0]                 engine_data_i,
  output logic [15:0]                 engine_data_q,
  output logic                        engine_pending,

  input  logic                        sweep,
  input  logic [7:0]                  sweep_word,
  input  logic                        mem_req,
  input  logic [1:0]                  mem_target,
  input  logic [7:0]                  mem_word,
  input  logic [63:0]                 mem_data,
  output logic                        mem_done,

  output logic [1:0]                  bank_req,
  output logic [1:0]                  bank_write,
  output logic [1:0][7:0]             bank_addr,
  output logic [1:0][63:0]            bank_wdata,
  output logic [1:0][63:0]            bank_wmask,
  input  logic [1:0][63:0]            bank_rdata,
  output logic                        scch_req,
  output logic                        scch_write,
  output logic [7:0]                  scch_addr,
  output logic [31:0]                 scch_wdata,
  output logic [31:0]                 scch_wmask,
  input  logic [31:0]                 scch_rdata
);

  localparam int INDEX_BITS = (FINGERS > 4) ? 3 : 2;
  localparam int LAST = FINGERS - 1;

  // product kinds
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_PDSCH = 3'd1;
  localparam logic [2:0] KIND_SCCH = 3'd2;
  localparam logic [2:0] KIND_TPC = 3'd3;

  typedef enum logic [1:0] {
    CHAIN_IDLE,
    CHAIN_SELECT,
    CHAIN_PROGRAM,
    CHAIN_DRAIN
  } chain_t;

  chain_t                 state;
  logic [INDEX_BITS-1:0]  index;
  logic [3:0]             tick;
  logic [2:0]             tag;

  // a and b slots alternate, cell 1's a slots being cell 0's b slots; the weighting pipeline has
  // its own copy of the slot flag
  logic                   slot_a;
  logic                   slot_weigh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_a <= (CELL == 0);
      slot_weigh <= (CELL == 0);
    end else begin
      slot_a <= !slot_a;
      slot_weigh <= !slot_weigh;
    end
  end

  function automatic logic [3:0] slot_symbol(input logic [7:0] sf256);
    logic [7:0] rest;
    rest = sf256;
    if (rest >= 8'd80) begin
      rest = rest - 8'd80;
    end
    if (rest >= 8'd40) begin
      rest = rest - 8'd40;
    end
    if (rest >= 8'd20) begin
      rest = rest - 8'd20;
    end
    if (rest >= 8'd10) begin
      rest = rest - 8'd10;
    end
    slot_symbol = rest[3:0];
  endfunction

  // the hs-pdsch row is reduced in two steps, one a clock
  function automatic logic [11:0] pdsch_rest(input logic [11:0] sf16);
    logic [11:0] shifted;
    logic [8:0]  rest;
    shifted = sf16 + 12'd80;
    rest = shifted[11:3];
    if (rest >= 9'd200) begin
      rest = rest - 9'd200;
    end
    if (rest >= 9'd100) begin
      rest = rest - 9'd100;
    end
    pdsch_rest = {rest, shifted[2:0]};
  endfunction

  function automatic logic [7:0] pdsch_row(input logic [11:0] partial);
    logic [8:0]  rest;
    rest = partial[11:3];
    if (rest >= 9'd50) begin
      rest = rest - 9'd50;
    end
    if (rest >= 9'd25) begin
      rest = rest - 9'd25;
    end
    pdsch_row = {rest[4:0], partial[2:0]};
  endfunction

  function automatic logic child_sign3(input logic [2:0] code, input logic [2:0] index128);
    child_sign3 = ^({code[0], code[1], code[2]} & index128);
  endfunction

  function automatic logic child_sign4(input logic [3:0] code, input logic [3:0] index256);
    child_sign4 = ^({code[0], code[1], code[2], code[3]} & index256);
  endfunction

  // Memory rows and the tpc slot of each finger's finished symbol. The symbol is finished at least
  // sixteen cycles before its chain can select it, since service starts after the step update, so
  // these fields are registered in between, the row base in three steps.
  logic [FINGERS-1:0][11:0] finger_rest;
  logic [FINGERS-1:0][7:0] finger_row;
  logic [FINGERS-1:0][9:0] finger_base;
  logic [FINGERS-1:0][5:0] finger_scch_row;
  logic [FINGERS-1:0]      finger_tpc_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_rest <= '0;
      finger_row <= '0;
      finger_base <= '0;
      finger_scch_row <= '0;
      finger_tpc_slot <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        finger_rest[f] <= pdsch_rest(finger_symbol[f]);
        finger_row[f] <= pdsch_row(finger_rest[f]);
        finger_base[f] <= 10'(finger_row[f]) * 10'd5;
        finger_scch_row[f] <= 6'(finger_frame[f]) * 6'd44 + finger_symbol[f][8:3];
        finger_tpc_slot[f] <= (slot_symbol(finger_symbol[f][11:4]) == tpc_pos);
      end
    end
  end

  // next finger with a finished symbol of the step in service
  logic [FINGERS-1:0]    waiting;
  logic [FINGERS-1:0]    later;
  logic                  found;
  logic [INDEX_BITS-1:0] found_index;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      waiting[f] = finger_pending[f] && (finger_tag[f] == tag);
      later[f] = (state == CHAIN_SELECT) || (f > int'(index));
    end
    found = 1'b0;
    found_index = '0;
    for (int f = LAST; f >= 0; f--) begin
      if (waiting[f] && later[f]) begin
        found = 1'b1;
        found_index = INDEX_BITS'(f);
      end
    end
  end

  // selected finger, with its flags registered when it is chosen
  logic [3:0]   j256;
  logic [9:0]   row_base;
  logic [5:0]   scch_row;
  logic         add;
  logic         scch_add;
  logic         pilot;
  logic         tpc;
  logic [6:0]   entry_base;
  logic [3:0]   last_tick;
  logic [3:0]   global_finger;
  logic [12:0]  read_i;
  logic [12:0]  read_q;
  logic         choose;
  logic         program_end;

  logic         found_scch_add;
  logic         found_pilot;
  logic         found_tpc;
  logic [3:0]   found_j256;

  assign found_j256 = finger_symbol[found_index][3:0];
  assign found_scch_add = (found_j256[2:0] == 3'd7) && finger_valid128[found_index]
                        && finger_add_ok[found_index];
  assign found_pilot = (found_j256 == 4'd15) && finger_valid256[found_index];
  assign found_tpc = found_pilot && finger_add_ok[found_index] && finger_tpc_slot[found_index];

  logic [6:0]   found_entry_base;

  assign found_entry_base = 7'(CELL * FINGERS * 7) + 7'(found_index) * 7'd7;
  assign choose = found && (((state == CHAIN_SELECT) && !slot_a) || program_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add <= 1'b0;
      scch_add <= 1'b0;
      pilot <= 1'b0;
      tpc <= 1'b0;
    end else if (choose) begin
      add <= finger_add_ok[found_index];
      scch_add <= found_scch_add;
      pilot <= found_pilot;
      tpc <= found_tpc;
    end
  end

  // selected finger fields, gated on the choice
  logic j256_clk;
  logic row_base_clk;
  logic scch_row_clk;
  logic entry_base_clk;
  logic last_tick_clk;

  clock_gate u_gate_j256 (
    .clk        (clk),
    .enable     (choose),
    .test_enable(test_enable),
    .gated_clk  (j256_clk)
  );

  always_ff @(posedge j256_clk or negedge rst_n) begin
    if (!rst_n) begin
      j256 <= '0;
    end else begin
      j256 <= found_j256;
    end
  end

  clock_gate u_gate_row_base (
    .clk        (clk),
    .enable     (choose),
    .test_enable(test_enable),
    .gated_clk  (row_base_clk)
  );

  always_ff @(posedge row_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base <= '0;
    end else begin
      row_base <= finger_base[found_index];
    end
  end

  clock_gate u_gate_scch_row (
    .clk        (clk),
    .enable     (choose),
    .test_enable(test_enable),
    .gated_clk  (scch_row_clk)
  );

  always_ff @(posedge scch_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      scch_row <= '0;
    end else begin
      scch_row <= finger_scch_row[found_index];
    end
  end

  clock_gate u_gate_entry_base (
    .clk        (clk),
    .enable     (choose),
    .test_enable(test_enable),
    .gated_clk  (entry_base_clk)
  );

  always_ff @(posedge entry_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_base <= '0;
    end else begin
      entry_base <= found_entry_base;
    end
  end

  clock_gate u_gate_last_tick (
    .clk        (clk),
    .enable     (choose),
    .test_enable(test_enable),
    .gated_clk  (last_tick_clk)
  );

  always_ff @(posedge last_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_tick <= '0;
    end else begin
      last_tick <= found_scch_add ? 4'd10 : (found_tpc ? 4'd9 : (found_pilot ? 4'd7 : 4'd5));
    end
  end

  assign global_finger = 4'(CELL * FINGERS) + 4'(index);
  assign read_i = finger_read_i[index];
  assign read_q = finger_read_q[index];
  assign h_finger = global_finger;

  logic        pipe1_valid;
  logic [1:0]  pipe1_memory;
  logic [7:0]  pipe1_word;
  logic        pipe1_half;
  logic        pipe2_valid;
  logic [1:0]  pipe2_memory;
  logic [7:0]  pipe2_word;
  logic        pipe2_half;
  logic        pipe3_valid;
  logic [1:0]  pipe3_memory;
  logic [7:0]  pipe3_word;
  logic        pipe3_half;
  logic        pipe4_valid;
  logic [1:0]  pipe4_memory;
  logic [7:0]  pipe4_word;
  logic        pipe4_half;

  // tick and last_tick change only at b clock edges, so their compare is registered on the a clock
  // before the b clock that uses it
  logic tick_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_final <= 1'b0;
    end else begin
      tick_final <= (tick == last_tick);
    end
  end

  assign program_end = (state == CHAIN_PROGRAM) && !slot_a && tick_final;

  // weighting pipeline registers, clocked while the chain runs
  logic [15:0]  factor_a;
  logic [15:0]  factor_b;
  logic [2:0]   z_kind;
  logic [15:0]  stage_i;
  logic [15:0]  stage_q;
  logic [15:0]  estimate_i;
  logic [15:0]  estimate_q;
  logic [15:0]  pair_q;

  // chain control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
      index <= '0;
      tag <= '0;
      tpc_mask <= '0;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          if (service_start) begin
            state <= CHAIN_SELECT;
            tag <= service_tag;
            tpc_mask[service_tag[1:0]] <= '0;
          end
        end
        CHAIN_SELECT: begin
          if (!slot_a) begin
            if (found) begin
              state <= CHAIN_PROGRAM;
              index <= found_index;
            end else begin
              state <= CHAIN_DRAIN;
            end
          end
        end
        CHAIN_PROGRAM: begin
          if (slot_a && (tick == 4'd9) && tpc) begin
            tpc_mask[tag[1:0]][index] <= 1'b1;
          end
          if (!slot_a) begin
            if (program_end) begin
              if (found) begin
                index <= found_index;
              end else begin
                state <= CHAIN_DRAIN;
              end
            end
          end
        end
        default: begin
          if ((z_kind == KIND_NONE) && !pipe1_valid && !pipe2_valid && !pipe3_valid && !pipe4_valid) begin
            state <= CHAIN_IDLE;
          end
        end
      endcase
    end
  end

  assign service_busy = (state != CHAIN_IDLE);

  always_comb begin
    finger_done = '0;
    if (program_end) begin
      finger_done[index] = 1'b1;
    end
  end

  logic program_a;

  assign program_a = (state == CHAIN_PROGRAM) && slot_a;

  // hs-scch code slot of the tick
  logic [1:0] scch_slot;
  logic [6:0] scch_now;

  assign scch_slot = tick[1:0];
  assign scch_now = scch_code[scch_slot];

  // staging of hs-pdsch outputs on the b clocks, due at these ticks
  logic       stage_due;
  logic [2:0] stage_code;
  logic       stage_load;

  always_comb begin
    stage_due = 1'b0;
    stage_code = 3'd0;
    if (state == CHAIN_PROGRAM) begin
      if (scch_add) begin
        if ((tick >= 4'd5) && (tick <= 4'd9)) begin
          stage_due = 1'b1;
          stage_code = 3'(tick - 4'd5);
        end
      end else begin
        if (tick <= 4'd3) begin
          stage_due = 1'b1;
          stage_code = tick[2:0];
        end else if (tick == (tpc ? 4'd5 : 4'd4)) begin
          stage_due = 1'b1;
          stage_code = 3'd4;
        end
      end
    end
  end

  assign stage_load = stage_due && !slot_a;

  // The finger read code is registered one clock ahead, in one copy per finger since each copy
  // selects every output bit of a transform. On an a clock it is the staged code of the b clock
  // that follows, and on a b clock the code of the next tick's accumulator request.
  logic [3:0] tick_next;
  logic [3:0] code_next;

  assign tick_next = ((state == CHAIN_PROGRAM) && !program_end) ? tick + 4'd1 : 4'd0;

  // tick of the chain, gated on the b clocks of a selection or a program
  logic tick_load;
  logic tick_clk;

  assign tick_load = !slot_a && (((state == CHAIN_SELECT) && found) || (state == CHAIN_PROGRAM));

  clock_gate u_gate_tick (
    .clk        (clk),
    .enable     (tick_load),
    .test_enable(test_enable),
    .gated_clk  (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
    end else begin
      tick <= tick_next;
    end
  end

  function automatic logic [3:0] tick_code(input logic [3:0] at);
    if (at <= 4'd3) begin
      tick_code = scch_code[at[1:0]][6:3];
    end else if (at == 4'd4) begin
      tick_code = fdpch_code[7:4];
    end else begin
      tick_code = '0;
    end
  endfunction

  always_comb begin
    code_next = '0;
    if (slot_a && stage_due) begin
      code_next = pdsch_code[stage_code];
    end else if (slot_a) begin
      if (tick <= 4'd3) begin
        code_next = scch_now[6:3];
      end else if (tick == 4'd4) begin
        code_next = fdpch_code[7:4];
      end
    end else if ((state == CHAIN_PROGRAM) && !program_end) begin
      code_next = tick_code(tick + 4'd1);
    end else begin
      code_next = scch_code[0][6:3];
    end
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_code
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_code[f] <= '0;
      end else begin
        read_code[f] <= code_next;
      end
    end
  end

  // derotated pilot symbol from the cpich result, registered on the a clock of tick 6 for the
  // leaky update on the a clock of tick 7
  logic [16:0] rotate_sum;
  logic [16:0] rotate_difference;
  logic [15:0] derotated_i;
  logic [15:0] derotated_q;

  assign rotate_sum = {acc_result_i[15], acc_result_i} + {acc_result_q[15], acc_result_q};
  assign rotate_difference = {acc_result_q[15], acc_result_q} - {acc_result_i[15], acc_result_i};

  logic derotate_load;
  logic derotated_i_clk;
  logic derotated_q_clk;

  assign derotate_load = program_a && (tick == 4'd6);

  clock_gate u_gate_derotated_i (
    .clk        (clk),
    .enable     (derotate_load),
    .test_enable(test_enable),
    .gated_clk  (derotated_i_clk)
  );

  always_ff @(posedge derotated_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_i <= '0;
    end else begin
      derotated_i <= 16'($signed(rotate_sum) >>> 1);
    end
  end

  clock_gate u_gate_derotated_q (
    .clk        (clk),
    .enable     (derotate_load),
    .test_enable(test_enable),
    .gated_clk  (derotated_q_clk)
  );

  always_ff @(posedge derotated_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_q <= '0;
    end else begin
      derotated_q <= 16'($signed(rotate_difference) >>> 1);
    end
  end

  // Accumulator requests are made on the a clocks from registers, loaded on the b clock before
  // with the request of the next tick, since the file's request mux and decode follow at once.
  // Fields are valid, entry, clear, negate, leaky and the operand taken from the derotated
  // symbol or the weighted f-dpch symbol.
  function automatic logic [12:0] tick_request(input logic [3:0] at, input logic [3:0] symbol,
                                               input logic [6:0] base, input logic with_pilot,
                                               input logic with_tpc);
    tick_request = {1'b0, base, 5'd0};
    if (at <= 4'd3) begin
      tick_request = {1'b1, base + 7'd1 + 7'(at), symbol[2:0] == 3'd0,
                      child_sign3(scch_code[at[1:0]][2:0], symbol[2:0]), 3'd0};
    end else if (at == 4'd4) begin
      tick_request = {1'b1, base + 7'd5, symbol == 4'd0, child_sign4(fdpch_code[3:0], symbol), 3'd0};
    end else if (at == 4'd5) begin
      tick_request = {1'b1, base, symbol == 4'd0, 4'd0};
    end else if (at == 4'd7) begin
      tick_request = {with_pilot, base + 7'd6, 2'd0, 3'b110};
    end else if (at == 4'd9) begin
      // the weighted f-dpch symbol replaces the finished one, ready for the tpc pass
      tick_request = {with_tpc, base + 7'd5, 5'b10001};
    end
  endfunction

  logic [12:0] request_next;
  logic        request_derotated;
  logic        request_weighted;

  always_comb begin
    request_next = '0;
    if (!slot_a) begin
      if (choose) begin
        request_next = tick_request(4'd0, found_j256, found_entry_base, found_pilot, found_tpc);
      end else if ((state == CHAIN_PROGRAM) && !program_end) begin
        request_next = tick_request(tick + 4'd1, j256, entry_base, pilot, tpc);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_entry <= '0;
      acc_clear <= 1'b0;
      acc_negate <= 1'b0;
      acc_leaky <= 1'b0;
      request_derotated <= 1'b0;
      request_weighted <= 1'b0;
    end else begin
      {acc_valid, acc_entry, acc_clear, acc_negate, acc_leaky, request_derotated, request_weighted} <= request_next;
    end
  end

  assign pilot_valid = acc_valid && acc_leaky;
  assign pilot_h_i = estimate_i;
  assign pilot_h_q = estimate_q;
  assign pilot_x_i = derotated_i;
  assign pilot_x_q = derotated_q;

  // operand for the multiplier on the a clocks
  logic       z_load;
  logic       z_from_result;
  logic [2:0] next_kind;
  logic [2:0] next_code;

  always_comb begin
    z_load = 1'b0;
    z_from_result = 1'b0;
    next_kind = KIND_NONE;
    next_code = 3'd0;
    if (program_a) begin
      if ((tick >= 4'd1) && (tick <= 4'd4)) begin
        z_load = 1'b1;
        z_from_result = scch_add;
        next_kind = scch_add ? KIND_SCCH : KIND_PDSCH;
        next_code = 3'(tick - 4'd1);
      end else if ((tick == 4'd5) && (scch_add || tpc)) begin
        z_load = 1'b1;
        z_from_result = 1'b1;
        next_kind = tpc ? KIND_TPC : KIND_NONE;
      end else if (tick == 4'd5) begin
        // without a tpc symbol the last hs-pdsch output takes the f-dpch slot
        z_load = 1'b1;
        next_kind = KIND_PDSCH;
        next_code = 3'd4;
      end else if ((tick == 4'd6) && (scch_add || tpc)) begin
        z_load = 1'b1;
        next_kind = KIND_PDSCH;
        next_code = scch_add ? 3'd0 : 3'd4;
      end else if (scch_add && (tick >= 4'd7)) begin
        z_load = 1'b1;
        next_kind = KIND_PDSCH;
        next_code = 3'(tick - 4'd6);
      end
      if (!add) begin
        next_kind = (next_kind == KIND_TPC) ? KIND_TPC : KIND_NONE;
      end
    end
  end

  // memory location of the operand, found with it on the a clock and used on the next b clock
  logic [9:0]  sum_index;
  logic [1:0]  next_memory;
  logic [1:0]  issue_memory;
  logic [7:0]  issue_word;
  logic        issue_half;
  logic        issue;

  assign sum_index = row_base + 10'(next_code);
  assign next_memory = (next_kind == KIND_SCCH) ? 2'd2 : {1'b0, sum_index[9]};
  assign issue = !slot_a && ((z_kind == KIND_PDSCH) || (z_kind == KIND_SCCH));

  logic weigh_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (service_busy),
    .test_enable(test_enable),
    .gated_clk  (weigh_clk)
  );

  always_ff @(posedge weigh_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_a <= '0;
      factor_b <= '0;
      z_kind <= KIND_NONE;
      stage_i <= '0;
      stage_q <= '0;
      estimate_i <= '0;
      estimate_q <= '0;
      issue_memory <= '0;
      issue_word <= '0;
      issue_half <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_i <= {{3{read_i[12]}}, read_i};
        stage_q <= {{3{read_q[12]}}, read_q};
      end
      if (program_a && (tick == 4'd0)) begin
        estimate_i <= h_i;
        estimate_q <= h_q;
      end
      // the operand is loaded as (I, Q) for the real terms on the b clock and swapped for the
      // imaginary terms on the a clock after it
      if (!slot_a) begin
        factor_a <= factor_b;
        factor_b <= factor_a;
      end else if (z_load) begin
        factor_a <= z_from_result ? acc_result_i : stage_i;
        factor_b <= z_from_result ? acc_result_q : stage_q;
      end
      if (slot_a) begin
        z_kind <= next_kind;
        issue_memory <= next_memory;
        if (next_kind == KIND_SCCH) begin
          issue_word <= {scch_row, next_code[1:0]};
          issue_half <= 1'b0;
        end else begin
          issue_word <= sum_index[8:1];
          issue_half <= sum_index[0];
        end
      end
    end
  end

  // Complex weighting by the conjugate estimate. The real terms of an operand enter the two
  // multipliers on a b clock and its imaginary terms on the next a clock. Each multiplier takes
  // three stages: eight products of an estimate byte and an operand nibble, then the outer and
  // middle sums of the byte products, then the full product. The terms are added in a fourth stage,
  // the low half with its carry out and the high half both without and with a carry in, and the
  // fifth selects the high half by the carry, scales and saturates.
  function automatic logic [12:0] nibble_product(input logic [7:0] left, input logic left_signed,
                                                 input logic [3:0] right, input logic right_signed);
    logic [8:0] left_wide;
    logic [4:0] right_wide;
    left_wide = {left_signed && left[7], left};
    right_wide = {right_signed && right[3], right};
    nibble_product = 13'($signed(left_wide) * $signed(right_wide));
  endfunction

  // estimate byte times operand nibble, the high byte and the top nibble signed
  function automatic logic [7:0][12:0] nibble_products(input logic [15:0] estimate,
                                                       input logic [15:0] factor);
    for (int n = 0; n < 8; n++) begin
      nibble_products[n] = nibble_product(n[2] ? estimate[15:8] : estimate[7:0], n[2],
                                          factor[4*(n%4) +: 4], (n%4) == 3);
    end
  endfunction

  // a byte product from its two nibble products
  function automatic logic [15:0] byte_sum(input logic [12:0] high, input logic [12:0] low);
    byte_sum = {high[11:0], 4'd0} + {{3{low[12]}}, low};
  endfunction

  // high-low plus low-high byte products
  function automatic logic [16:0] middle_sum(input logic [7:0][12:0] nibbles);
    middle_sum = {nibbles[5], 4'd0} + {{4{nibbles[4][12]}}, nibbles[4]}
               + {nibbles[3], 4'd0} + {{4{nibbles[2][12]}}, nibbles[2]};
  endfunction

  logic [7:0][12:0] nibble_a;
  logic [7:0][12:0] nibble_b;
  logic             nibble_pdsch;
  logic [31:0]      outer_a;
  logic [31:0]      outer_b;
  logic [16:0]      middle_a;
  logic [16:0]      middle_b;
  logic             part_pdsch;
  logic [31:0]      product_a;
  logic [31:0]      product_b;
  logic             product_pdsch;
  logic [16:0]      combined_low;
  logic [16:0]      combined_high;
  logic [16:0]      combined_high_carried;
  logic [32:0]      combined;
  logic             combined_pdsch;
  logic [32:0]      scaled;
  logic [15:0]      weighted_i;

  assign combined = {combined_low[16] ? combined_high_carried : combined_high, combined_low[15:0]};
  assign scaled = combined_pdsch ? 33'($signed(combined) >>> 12) : 33'($signed(combined) >>> 15);

  function automatic logic [15:0] saturate(input logic [32:0] value);
    if (value[32:15] == {18{value[32]}}) begin
      saturate = value[15:0];
    end else if (value[32]) begin
      saturate = 16'h8000;
    end else begin
      saturate = 16'h7FFF;
    end
  endfunction

  always_ff @(posedge weigh_clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble_a <= '0;
      nibble_b <= '0;
      nibble_pdsch <= 1'b0;
      outer_a <= '0;
      outer_b <= '0;
      middle_a <= '0;
      middle_b <= '0;
      part_pdsch <= 1'b0;
      product_a <= '0;
      product_b <= '0;
      product_pdsch <= 1'b0;
      combined_low <= '0;
      combined_high <= '0;
      combined_high_carried <= '0;
      combined_pdsch <= 1'b0;
      weighted_i <= '0;
      pair_q <= '0;
    end else begin
      nibble_a <= nibble_products(estimate_i, factor_a);
      nibble_b <= nibble_products(estimate_q, factor_b);
      nibble_pdsch <= (z_kind == KIND_PDSCH);

      // high-high above low-low, and the middle sum at bit 8
      outer_a <= {byte_sum(nibble_a[7], nibble_a[6]), byte_sum(nibble_a[1], nibble_a[0])};
      outer_b <= {byte_sum(nibble_b[7], nibble_b[6]), byte_sum(nibble_b[1], nibble_b[0])};
      middle_a <= middle_sum(nibble_a);
      middle_b <= middle_sum(nibble_b);
      part_pdsch <= nibble_pdsch;

      product_a <= outer_a + {{7{middle_a[16]}}, middle_a, 8'd0};
      product_b <= outer_b + {{7{middle_b[16]}}, middle_b, 8'd0};
      product_pdsch <= part_pdsch;

      // real terms are added on an a clock and imaginary terms subtracted on a b clock
      if (slot_weigh) begin
        combined_low <= {1'b0, product_a[15:0]} + {1'b0, product_b[15:0]};
        combined_high <= {product_a[31], product_a[31:16]} + {product_b[31], product_b[31:16]};
        combined_high_carried <= {product_a[31], product_a[31:16]}
                               + {product_b[31], product_b[31:16]} + 17'd1;
      end else begin
        combined_low <= {1'b0, product_a[15:0]} + {1'b0, ~product_b[15:0]} + 17'd1;
        combined_high <= {product_a[31], product_a[31:16]} + ~{product_b[31], product_b[31:16]};
        combined_high_carried <= {product_a[31], product_a[31:16]}
                               + ~{product_b[31], product_b[31:16]} + 17'd1;
      end
      combined_pdsch <= product_pdsch;

      // the real part is ready on a b clock and the imaginary part on the next a clock
      if (slot_weigh) begin
        pair_q <= saturate(scaled);
      end else begin
        weighted_i <= saturate(scaled);
      end
    end
  end

  // The tpc request has its own copy of the weighted pair, loaded as the pair completes on the a
  // clock of tick 8, so that the pair registers stay beside the bank adders.
  logic [15:0] tpc_pair_i;
  logic [15:0] tpc_pair_q;
  logic        tpc_pair_load;
  logic        tpc_pair_clk;

  assign tpc_pair_load = program_a && (tick == 4'd8) && tpc;

  clock_gate u_gate_tpc_pair (
    .clk        (clk),
    .enable     (tpc_pair_load),
    .test_enable(test_enable),
    .gated_clk  (tpc_pair_clk)
  );

  always_ff @(posedge tpc_pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_pair_i <= '0;
      tpc_pair_q <= '0;
    end else begin
      tpc_pair_i <= weighted_i;
      tpc_pair_q <= saturate(scaled);
    end
  end

  always_comb begin
    if (request_derotated) begin
      acc_i = derotated_i;
      acc_q = derotated_q;
    end else if (request_weighted) begin
      acc_i = tpc_pair_i;
      acc_q = tpc_pair_q;
    end else begin
      acc_i = {{3{read_i[12]}}, read_i};
      acc_q = {{3{read_q[12]}}, read_q};
    end
  end

  // read-add-write, reading on the b clock after the operand and writing four ticks later, with
  // the read word taken two ticks after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe1_memory <= '0;
      pipe1_half <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe2_memory <= '0;
      pipe2_half <= 1'b0;
      pipe3_valid <= 1'b0;
      pipe3_memory <= '0;
      pipe3_half <= 1'b0;
      pipe4_valid <= 1'b0;
      pipe4_memory <= '0;
      pipe4_half <= 1'b0;
    end else if (!slot_a) begin
      pipe1_valid <= issue;
      pipe1_memory <= issue_memory;
      pipe1_half <= issue_half;
      pipe2_valid <= pipe1_valid;
      pipe2_memory <= pipe1_memory;
      pipe2_half <= pipe1_half;
      pipe3_valid <= pipe2_valid;
      pipe3_memory <= pipe2_memory;
      pipe3_half <= pipe2_half;
      pipe4_valid <= pipe3_valid;
      pipe4_memory <= pipe3_memory;
      pipe4_half <= pipe3_half;
    end
  end

  // memory words of the pipeline, gated on the b clocks
  logic pipe1_word_clk;
  logic pipe2_word_clk;
  logic pipe3_word_clk;
  logic pipe4_word_clk;

  clock_gate u_gate_pipe1_word (
    .clk        (clk),
    .enable     (!slot_a),
    .test_enable(test_enable),
    .gated_clk  (pipe1_word_clk)
  );

  always_ff @(posedge pipe1_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_word <= '0;
    end else begin
      pipe1_word <= issue_word;
    end
  end

  clock_gate u_gate_pipe2_word (
    .clk        (clk),
    .enable     (!slot_a),
    .test_enable(test_enable),
    .gated_clk  (pipe2_word_clk)
  );

  always_ff @(posedge pipe2_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe2_word <= '0;
    end else begin
      pipe2_word <= pipe1_word;
    end
  end

  clock_gate u_gate_pipe3_word (
    .clk        (clk),
    .enable     (!slot_a),
    .test_enable(test_enable),
    .gated_clk  (pipe3_word_clk)
  );

  always_ff @(posedge pipe3_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe3_word <= '0;
    end else begin
      pipe3_word <= pipe2_word;
    end
  end

  clock_gate u_gate_pipe4_word (
    .clk        (clk),
    .enable     (!slot_a),
    .test_enable(test_enable),
    .gated_clk  (pipe4_word_clk)
  );

  always_ff @(posedge pipe4_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe4_word <= '0;
    end else begin
      pipe4_word <= pipe3_word;
    end
  end

  // the read word is taken while it is still at the macro's read register, since an output engine
  // read may replace it from the next cycle on
  logic [63:0] old_word;
  logic [31:0] old_now;
  logic [31:0] old_sum;

  assign old_word = bank_rdata[pipe2_memory[0]];

  always_comb begin
    if (pipe2_memory == 2'd2) begin
      old_now = scch_rdata;
    end else if (pipe2_half) begin
      old_now = old_word[63:32];
    end else begin
      old_now = old_word[31:0];
    end
  end

  logic old_sum_clk;

  clock_gate u_gate_old_sum (
    .clk        (clk),
    .enable     (slot_a && pipe2_valid),
    .test_enable(test_enable),
    .gated_clk  (old_sum_clk)
  );

  always_ff @(posedge old_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      old_sum <= '0;
    end else begin
      old_sum <= old_now;
    end
  end

  function automatic logic [15:0] add_sat(input logic [15:0] sum, input logic [15:0] addend);
    logic [16:0] total;
    total = {sum[15], sum} + {addend[15], addend};
    if (total[16] == total[15]) begin
      add_sat = total[15:0];
    end else if (total[16]) begin
      add_sat = 16'h8000;
    end else begin
      add_sat = 16'h7FFF;
    end
  endfunction

  // The new sum is added in halves. The I half is added on the a clock that completes the pair,
  // from the real part ready since the b clock before, and the Q half on the b clock after it. The
  // old Q half is held for that b clock, because the next read word replaces the old sum on the a
  // clock.
  logic [15:0] new_sum_i;
  logic [15:0] new_sum_q;
  logic [15:0] held_q;
  logic [31:0] new_sum;
  logic        new_sum_i_clk;
  logic        new_sum_q_clk;

  clock_gate u_gate_new_sum_i (
    .clk        (clk),
    .enable     (slot_a && pipe3_valid),
    .test_enable(test_enable),
    .gated_clk  (new_sum_i_clk)
  );

  always_ff @(posedge new_sum_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_sum_i <= '0;
      held_q <= '0;
    end else begin
      new_sum_i <= add_sat(old_sum[15:0], weighted_i);
      held_q <= old_sum[31:16];
    end
  end

  clock_gate u_gate_new_sum_q (
    .clk        (clk),
    .enable     (!slot_a && pipe3_valid),
    .test_enable(test_enable),
    .gated_clk  (new_sum_q_clk)
  );

  always_ff @(posedge new_sum_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_sum_q <= '0;
    end else begin
      new_sum_q <= add_sat(held_q, pair_q);
    end
  end

  assign new_sum = {new_sum_q, new_sum_i};

  // The memory ports are decided from registers alone, since their requests travel to the
  // wrappers' pin registers and the acceptance back to the sequencer. The chain's read (on a b
  // clock) or write (on an a clock) and the sweep flag are therefore registered a clock ahead,
  // and so is a copy of each port's freedom for the output engine.
  logic        sweeping;
  logic        sweeping_next;
  logic [2:0]  issue_use;
  logic [2:0]  issue_use_next;
  logic [2:0]  retire_use;
  logic [2:0]  retire_use_next;
  logic [2:0]  chain_use;
  logic [2:0]  chain_use_next;
  logic [2:0]  engine_free;

  // state load words wait for a free port, with word and data held by the register file until done
  logic        load_pending;
  logic        load_pending_next;
  logic [1:0]  load_target;

  // memory ports serve the sweep, the chain, state load and the output engine in that order
  logic [2:0]  load_use;
  logic [1:0]  load_target_next;
  logic [2:0]  engine_want;
  logic [2:0]  engine_use;

  assign sweeping_next = sweep && (sweep_word != 8'hFF);

  always_comb begin
    issue_use_next = '0;
    retire_use_next = '0;
    if (slot_a) begin
      if ((next_kind == KIND_PDSCH) || (next_kind == KIND_SCCH)) begin
        issue_use_next[next_memory] = 1'b1;
      end
    end else if (pipe3_valid) begin
      retire_use_next[pipe3_memory] = 1'b1;
    end
  end

  assign chain_use = issue_use | retire_use;
  assign chain_use_next = issue_use_next | retire_use_next;

  always_comb begin
    load_use = '0;
    if (load_pending && !sweeping) begin
      load_use[load_target] = !chain_use[load_target];
    end
    engine_want = '0;
    if (engine_valid) begin
      engine_want[engine_scch ? 2 : {1'b0, engine_bank}] = 1'b1;
    end
    engine_use = engine_want & engine_free;
  end

  assign engine_accept = |engine_use;
  assign load_pending_next = mem_req || (load_pending && !(|load_use));
  assign load_target_next = mem_req ? mem_target : load_target;

  // Each memory has its own copies of the sweep, chain write and load selects, loaded a clock ahead
  // from shallow logic, so that placement can put them beside its pin registers. The load copy
  // leaves out the chain's read, which the address and write enable exclude instead. The data and
  // mask pins then carry the load's word in such a read cycle, which the macro ignores.
  logic [2:0]  port_sweep;
  logic [2:0]  port_retire;
  logic [2:0]  port_load;

  for (genvar m = 0; m < 3; m++) begin : g_port
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_sweep[m] <= 1'b1;
        port_retire[m] <= 1'b0;
        port_load[m] <= 1'b0;
      end else begin
        port_sweep[m] <= sweeping_next;
        port_retire[m] <= retire_use_next[m] && !sweeping_next;
        port_load[m] <= load_pending_next && !sweeping_next && (load_target_next == 2'(m))
                     && !retire_use_next[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      issue_use <= '0;
      retire_use <= '0;
      engine_free <= '0;
      load_pending <= 1'b0;
      load_target <= '0;
      mem_done <= 1'b0;
    end else begin
      sweeping <= sweeping_next;
      issue_use <= issue_use_next;
      retire_use <= retire_use_next;
      engine_free <= ~chain_use_next & {3{!sweeping_next && !load_pending_next}};
      load_pending <= load_pending_next;
      mem_done <= !mem_req && (|load_use);
      if (mem_req) begin
        load_target <= mem_target;
      end
    end
  end

  // port fields, an and-or of selects that are one-hot once the load gives way to a chain read
  logic [2:0]  load_write;
  logic [1:0]  mask_high;
  logic [1:0]  mask_low;

  assign load_write = port_load & ~issue_use;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      mask_high[b] = port_sweep[b] || port_load[b] || (port_retire[b] && pipe4_half)
                   || (engine_use[b] && engine_half);
      mask_low[b] = port_sweep[b] || port_load[b] || (port_retire[b] && !pipe4_half)
                  || (engine_use[b] && !engine_half);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_req[b] = port_sweep[b] || port_retire[b] || issue_use[b] || port_load[b] || engine_use[b];
      bank_write[b] = port_sweep[b] || port_retire[b] || load_write[b] || (engine_use[b] && engine_zero);
      bank_addr[b] = ({8{port_sweep[b]}} & sweep_word)
                   | ({8{port_retire[b]}} & pipe4_word)
                   | ({8{issue_use[b]}} & issue_word)
                   | ({8{load_write[b]}} & mem_word)
                   | ({8{engine_use[b]}} & engine_word);
      bank_wdata[b] = ({64{port_retire[b]}} & {new_sum, new_sum})
                    | ({64{port_load[b]}} & mem_data);
      bank_wmask[b] = {{32{mask_high[b]}}, {32{mask_low[b]}}};
    end
    scch_req = port_sweep[2] || port_retire[2] || issue_use[2] || port_load[2] || engine_use[2];
    scch_write = port_sweep[2] || port_retire[2] || load_write[2] || (engine_use[2] && engine_zero);
    scch_addr = ({8{port_sweep[2]}} & sweep_word)
              | ({8{port_retire[2]}} & pipe4_word)
              | ({8{issue_use[2]}} & issue_word)
              | ({8{load_write[2]}} & mem_word)
              | ({8{engine_use[2]}} & engine_word);
    scch_wdata = ({32{port_retire[2]}} & new_sum)
               | ({32{port_load[2]}} & mem_data[31:0]);
    scch_wmask = {32{port_sweep[2] || port_retire[2] || port_load[2] || engine_use[2]}};
  end

  // output engine reads return three cycles after acceptance and are passed on in the fourth
  logic [2:0]  read_valid;
  logic [2:0][1:0] read_memory;
  logic [2:0]  read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_memory <= '0;
      read_half <= '0;
    end else begin
      read_valid <= {read_valid[1:0], engine_accept && !engine_zero};
      read_memory <= {read_memory[1:0], engine_scch ? 2'd2 : {1'b0, engine_bank}};
      read_half <= {read_half[1:0], engine_half};
    end
  end

  logic [63:0] returned_word;
  logic [31:0] returned;

  assign returned_word = bank_rdata[read_memory[2][0]];

  always_comb begin
    if (read_memory[2] == 2'd2) begin
      returned = scch_rdata;
    end else if (read_half[2]) begin
      returned = returned_word[63:32];
    end else begin
      returned = returned_word[31:0];
    end
  end

  // the returned sum is registered here, beside the memories, before it travels to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_data_i <= '0;
      engine_data_q <= '0;
    end else begin
      engine_data_i <= returned[15:0];
      engine_data_q <= returned[31:16];
    end
  end

  assign engine_pending = (|read_valid) || load_pending;

endmodule
