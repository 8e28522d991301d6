module combiner #(
  parameter int CELL = 0,
  parameter int FINGERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        clock_parity,

  input  logic                        service_start,
  input  logic                        service_parity,
  output logic                        service_busy,
  output logic [FINGERS-1:0]          tpc_mask,

  input  logic [FINGERS-1:0]          finger_pending,
  input  logic [FINGERS-1:0]          finger_parity,
  input  logic [FINGERS-1:0]          finger_add_ok,
  input  logic [FINGERS-1:0]          finger_valid128,
  input  logic [FINGERS-1:0]          finger_valid256,
  input  logic [FINGERS-1:0][11:0]    finger_symbol,
  input  logic [FINGERS-1:0][3:0]     finger_frame,
  input  logic [FINGERS-1:0][12:0]    finger_read_i,
  input  logic [FINGERS-1:0][12:0]    finger_read_q,
  output logic [3:0]                  read_code,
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
  logic                   parity;
  logic                   slot_a;

  assign slot_a = (clock_parity == CELL[0]);

  // selected finger
  logic [11:0]  symbol;
  logic [3:0]   frame;
  logic [2:0]   j128;
  logic [3:0]   j256;
  logic         add;
  logic         scch_add;
  logic         pilot;
  logic         tpc;
  logic [3:0]   global_finger;
  logic [6:0]   entry_base;
  logic [3:0]   last_tick;
  logic [12:0]  read_i;
  logic [12:0]  read_q;

  assign symbol = finger_symbol[index];
  assign frame = finger_frame[index];
  assign j128 = symbol[2:0];
  assign j256 = symbol[3:0];
  assign add = finger_add_ok[index];
  assign scch_add = (j128 == 3'd7) && finger_valid128[index] && add;
  assign pilot = (j256 == 4'd15) && finger_valid256[index];
  assign tpc = pilot && add && (slot_symbol(symbol[11:4]) == tpc_pos);
  assign global_finger = 4'(CELL * FINGERS) + 4'(index);
  assign entry_base = 7'(global_finger) * 7'd7;
  assign last_tick = scch_add ? 4'd10 : (tpc ? 4'd7 : (pilot ? 4'd6 : 4'd5));
  assign read_i = finger_read_i[index];
  assign read_q = finger_read_q[index];
  assign h_finger = global_finger;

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

  function automatic logic [7:0] pdsch_row(input logic [11:0] sf16);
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
    if (rest >= 9'd50) begin
      rest = rest - 9'd50;
    end
    if (rest >= 9'd25) begin
      rest = rest - 9'd25;
    end
    pdsch_row = {rest[4:0], shifted[2:0]};
  endfunction

  function automatic logic child_sign3(input logic [2:0] code, input logic [2:0] index128);
    child_sign3 = ^({code[0], code[1], code[2]} & index128);
  endfunction

  function automatic logic child_sign4(input logic [3:0] code, input logic [3:0] index256);
    child_sign4 = ^({code[0], code[1], code[2], code[3]} & index256);
  endfunction

  // next finger with a finished symbol of the step in service
  logic [FINGERS-1:0] waiting;
  logic [FINGERS-1:0] later;
  logic               found;
  logic [INDEX_BITS-1:0] found_index;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      waiting[f] = finger_pending[f] && (finger_parity[f] == parity);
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

  logic program_end;
  logic        pipe1_valid;
  logic [1:0]  pipe1_memory;
  logic [7:0]  pipe1_word;
  logic        pipe1_half;
  logic        pipe2_valid;
  logic [1:0]  pipe2_memory;
  logic [7:0]  pipe2_word;
  logic        pipe2_half;

  assign program_end = (state == CHAIN_PROGRAM) && !slot_a && (tick == last_tick);

  // weighting pipeline registers, clocked while the chain runs
  logic [15:0]  z_i;
  logic [15:0]  z_q;
  logic [2:0]   z_kind;
  logic [2:0]   z_code;
  logic [2:0]   weigh_kind;
  logic [15:0]  stage_i;
  logic [15:0]  stage_q;
  logic [15:0]  estimate_i;
  logic [15:0]  estimate_q;
  logic [31:0]  product_a;
  logic [31:0]  product_b;
  logic [15:0]  weighted_i;
  logic [15:0]  weighted_q;

  // chain control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CHAIN_IDLE;
      index <= '0;
      tick <= '0;
      parity <= 1'b0;
      tpc_mask <= '0;
    end else begin
      case (state)
        CHAIN_IDLE: begin
          if (service_start) begin
            state <= CHAIN_SELECT;
            parity <= service_parity;
            tpc_mask <= '0;
          end
        end
        CHAIN_SELECT: begin
          if (!slot_a) begin
            if (found) begin
              state <= CHAIN_PROGRAM;
              index <= found_index;
              tick <= '0;
            end else begin
              state <= CHAIN_DRAIN;
            end
          end
        end
        CHAIN_PROGRAM: begin
          if (slot_a && (tick == 4'd7) && tpc) begin
            tpc_mask[index] <= 1'b1;
          end
          if (!slot_a) begin
            if (program_end) begin
              tick <= '0;
              if (found) begin
                index <= found_index;
              end else begin
                state <= CHAIN_DRAIN;
              end
            end else begin
              tick <= tick + 4'd1;
            end
          end
        end
        default: begin
          if ((z_kind == KIND_NONE) && !pipe1_valid && !pipe2_valid) begin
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
  logic program_b;

  assign program_a = (state == CHAIN_PROGRAM) && slot_a;
  assign program_b = (state == CHAIN_PROGRAM) && !slot_a;

  // staging of hs-pdsch outputs on the b clocks
  logic       stage_load;
  logic [2:0] stage_code;

  always_comb begin
    stage_load = 1'b0;
    stage_code = 3'd0;
    if (program_b) begin
      if (scch_add) begin
        if ((tick >= 4'd5) && (tick <= 4'd9)) begin
          stage_load = 1'b1;
          stage_code = 3'(tick - 4'd5);
        end
      end else begin
        if (tick <= 4'd3) begin
          stage_load = 1'b1;
          stage_code = tick[2:0];
        end else if (tick == (tpc ? 4'd5 : 4'd4)) begin
          stage_load = 1'b1;
          stage_code = 3'd4;
        end
      end
    end
  end

  // finger read code and accumulator requests on the a clocks
  logic [1:0] scch_slot;
  logic [6:0] scch_now;

  assign scch_slot = tick[1:0];
  assign scch_now = scch_code[scch_slot];

  always_comb begin
    read_code = '0;
    if (stage_load) begin
      read_code = pdsch_code[stage_code];
    end else if (tick <= 4'd3) begin
      read_code = scch_now[6:3];
    end else if (tick == 4'd4) begin
      read_code = fdpch_code[7:4];
    end
  end

  // derotated pilot symbol from the cpich result
  logic [16:0] rotate_sum;
  logic [16:0] rotate_difference;
  logic [15:0] derotated_i;
  logic [15:0] derotated_q;

  assign rotate_sum = {acc_result_i[15], acc_result_i} + {acc_result_q[15], acc_result_q};
  assign rotate_difference = {acc_result_q[15], acc_result_q} - {acc_result_i[15], acc_result_i};
  assign derotated_i = 16'($signed(rotate_sum) >>> 1);
  assign derotated_q = 16'($signed(rotate_difference) >>> 1);

  always_comb begin
    acc_valid = 1'b0;
    acc_entry = entry_base;
    acc_clear = 1'b0;
    acc_negate = 1'b0;
    acc_leaky = 1'b0;
    acc_i = {{3{read_i[12]}}, read_i};
    acc_q = {{3{read_q[12]}}, read_q};
    if (program_a) begin
      if (tick <= 4'd3) begin
        acc_valid = 1'b1;
        acc_entry = entry_base + 7'd1 + 7'(tick);
        acc_clear = (j128 == 3'd0);
        acc_negate = child_sign3(scch_now[2:0], j128);
      end else if (tick == 4'd4) begin
        acc_valid = 1'b1;
        acc_entry = entry_base + 7'd5;
        acc_clear = (j256 == 4'd0);
        acc_negate = child_sign4(fdpch_code[3:0], j256);
      end else if (tick == 4'd5) begin
        acc_valid = 1'b1;
        acc_clear = (j256 == 4'd0);
      end else if (tick == 4'd6) begin
        acc_valid = pilot;
        acc_entry = entry_base + 7'd6;
        acc_leaky = 1'b1;
        acc_i = derotated_i;
        acc_q = derotated_q;
      end else if (tick == 4'd7) begin
        // the weighted f-dpch symbol replaces the finished one, ready for the tpc pass
        acc_valid = tpc;
        acc_entry = entry_base + 7'd5;
        acc_clear = 1'b1;
        acc_i = weighted_i;
        acc_q = weighted_q;
      end
    end
  end

  assign pilot_valid = program_a && (tick == 4'd6) && pilot;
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

  logic weigh_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (service_busy),
    .test_enable(test_enable),
    .gated_clk  (weigh_clk)
  );

  always_ff @(posedge weigh_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
      z_kind <= KIND_NONE;
      z_code <= '0;
      weigh_kind <= KIND_NONE;
      stage_i <= '0;
      stage_q <= '0;
      estimate_i <= '0;
      estimate_q <= '0;
    end else begin
      if (stage_load) begin
        stage_i <= {{3{read_i[12]}}, read_i};
        stage_q <= {{3{read_q[12]}}, read_q};
      end
      if (program_a && (tick == 4'd0)) begin
        estimate_i <= h_i;
        estimate_q <= h_q;
      end
      if (slot_a) begin
        z_kind <= next_kind;
        z_code <= next_code;
        if (z_load) begin
          z_i <= z_from_result ? acc_result_i : stage_i;
          z_q <= z_from_result ? acc_result_q : stage_q;
        end
      end else begin
        weigh_kind <= z_kind;
      end
    end
  end

  // complex weighting by the conjugate estimate, two multipliers over an a and a b clock
  logic [15:0] factor_a;
  logic [15:0] factor_b;
  logic [32:0] combined;
  logic [32:0] scaled;

  assign factor_a = slot_a ? z_q : z_i;
  assign factor_b = slot_a ? z_i : z_q;
  assign combined = slot_a ? {product_a[31], product_a} + {product_b[31], product_b}
                           : {product_a[31], product_a} - {product_b[31], product_b};
  assign scaled = (weigh_kind == KIND_PDSCH) ? 33'($signed(combined) >>> 12)
                                             : 33'($signed(combined) >>> 15);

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
      product_a <= '0;
      product_b <= '0;
      weighted_i <= '0;
      weighted_q <= '0;
    end else begin
      product_a <= 32'($signed(estimate_i) * $signed(factor_a));
      product_b <= 32'($signed(estimate_q) * $signed(factor_b));
      if (slot_a) begin
        weighted_i <= saturate(scaled);
      end else begin
        weighted_q <= saturate(scaled);
      end
    end
  end

  // read-add-write, reading on the b clock after the operand and writing two ticks later
  logic [7:0]  pdsch_row_now;
  logic [5:0]  scch_row_now;
  logic [9:0]  sum_index;
  logic        issue;
  logic [1:0]  issue_memory;
  logic [7:0]  issue_word;
  logic        issue_half;

  assign pdsch_row_now = pdsch_row(symbol);
  assign scch_row_now = 6'(frame) * 6'd44 + symbol[8:3];
  assign sum_index = 10'(pdsch_row_now) * 10'd5 + 10'(z_code);
  assign issue = !slot_a && ((z_kind == KIND_PDSCH) || (z_kind == KIND_SCCH));

  always_comb begin
    if (z_kind == KIND_SCCH) begin
      issue_memory = 2'd2;
      issue_word = {scch_row_now, z_code[1:0]};
      issue_half = 1'b0;
    end else begin
      issue_memory = {1'b0, sum_index[9]};
      issue_word = sum_index[8:1];
      issue_half = sum_index[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe1_memory <= '0;
      pipe1_word <= '0;
      pipe1_half <= 1'b0;
      pipe2_valid <= 1'b0;
      pipe2_memory <= '0;
      pipe2_word <= '0;
      pipe2_half <= 1'b0;
    end else if (!slot_a) begin
      pipe1_valid <= issue;
      pipe1_memory <= issue_memory;
      pipe1_word <= issue_word;
      pipe1_half <= issue_half;
      pipe2_valid <= pipe1_valid;
      pipe2_memory <= pipe1_memory;
      pipe2_word <= pipe1_word;
      pipe2_half <= pipe1_half;
    end
  end

  logic        retire;
  logic [31:0] old_sum;
  logic [31:0] new_sum;

  assign retire = slot_a && pipe2_valid;

  logic [63:0] old_word;

  assign old_word = bank_rdata[pipe2_memory[0]];

  always_comb begin
    if (pipe2_memory == 2'd2) begin
      old_sum = scch_rdata;
    end else if (pipe2_half) begin
      old_sum = old_word[63:32];
    end else begin
      old_sum = old_word[31:0];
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

  assign new_sum = {add_sat(old_sum[31:16], weighted_q), add_sat(old_sum[15:0], weighted_i)};

  // state load words wait for a free port, with word and data held by the register file until done
  logic        load_pending;
  logic [1:0]  load_target;

  // memory ports serve the sweep, the chain, state load and the output engine in that order
  logic [2:0]  chain_use;
  logic [2:0]  load_use;
  logic [2:0]  engine_want;
  logic [2:0]  engine_use;

  always_comb begin
    chain_use = '0;
    if (issue) begin
      chain_use[issue_memory] = 1'b1;
    end
    if (retire) begin
      chain_use[pipe2_memory] = 1'b1;
    end
    load_use = '0;
    if (load_pending && !sweep) begin
      load_use[load_target] = !chain_use[load_target];
    end
    engine_want = '0;
    if (engine_valid) begin
      engine_want[engine_scch ? 2 : {1'b0, engine_bank}] = 1'b1;
    end
    engine_use = engine_want & ~chain_use & ~load_use & {3{!sweep && !load_pending}};
  end

  assign engine_accept = |engine_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_target <= '0;
      mem_done <= 1'b0;
    end else begin
      mem_done <= 1'b0;
      if (mem_req) begin
        load_pending <= 1'b1;
        load_target <= mem_target;
      end else if (|load_use) begin
        load_pending <= 1'b0;
        mem_done <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_req[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
      bank_wmask[b] = '0;
      if (sweep) begin
        bank_req[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b] = sweep_word;
        bank_wmask[b] = '1;
      end else if (retire && (pipe2_memory == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b] = pipe2_word;
        bank_wdata[b] = {new_sum, new_sum};
        bank_wmask[b] = pipe2_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (issue && (issue_memory == 2'(b))) begin
        bank_req[b] = 1'b1;
        bank_addr[b] = issue_word;
      end else if (load_use[b]) begin
        bank_req[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_addr[b] = mem_word;
        bank_wdata[b] = mem_data;
        bank_wmask[b] = '1;
      end else if (engine_use[b]) begin
        bank_req[b] = 1'b1;
        bank_write[b] = engine_zero;
        bank_addr[b] = engine_word;
        bank_wmask[b] = engine_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end
    scch_req = 1'b0;
    scch_write = 1'b0;
    scch_addr = '0;
    scch_wdata = '0;
    scch_wmask = '0;
    if (sweep) begin
      scch_req = 1'b1;
      scch_write = 1'b1;
      scch_addr = sweep_word;
      scch_wmask = '1;
    end else if (retire && (pipe2_memory == 2'd2)) begin
      scch_req = 1'b1;
      scch_write = 1'b1;
      scch_addr = pipe2_word;
      scch_wdata = new_sum;
      scch_wmask = '1;
    end else if (issue && (issue_memory == 2'd2)) begin
      scch_req = 1'b1;
      scch_addr = issue_word;
    end else if (load_use[2]) begin
      scch_req = 1'b1;
      scch_write = 1'b1;
      scch_addr = mem_word;
      scch_wdata = mem_data[31:0];
      scch_wmask = '1;
    end else if (engine_use[2]) begin
      scch_req = 1'b1;
      scch_write = engine_zero;
      scch_addr = engine_word;
      scch_wmask = '1;
    end
  end

  // output engine reads return three cycles after acceptance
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

  assign engine_data_i = returned[15:0];
  assign engine_data_q = returned[31:16];
  assign engine_pending = (|read_valid) || load_pending;

endmodule
