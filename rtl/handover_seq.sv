module handover_seq (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  step_start,
  input  logic [1:0]            enable,
  input  logic [1:0][15:0]      chip,
  input  logic [1:0][7:0]       frame,
  input  logic [1:0]            pdsch_boundary,
  input  logic [1:0][2:0]       boundary_subframe,
  input  logic [1:0][7:0]       phi_frame,
  input  logic [1:0][15:0]      phi_chip,
  input  logic [1:0]            counter_written,
  input  logic                  frontier_advance,
  input  logic [3:0]            out_shift,

  output logic [1:0]            engine_valid,
  output logic [1:0]            engine_scch,
  output logic [1:0]            engine_bank,
  output logic [1:0]            engine_half,
  output logic [1:0]            engine_zero,
  output logic [1:0][7:0]       engine_word,
  input  logic [1:0]            engine_accept,
  input  logic [1:0][15:0]      engine_data_i,
  input  logic [1:0][15:0]      engine_data_q,
  output logic                  busy,

  output logic                  sym_valid,
  output logic [7:0]            sym_i,
  output logic [7:0]            sym_q,
  output logic                  sym_cell,
  output logic                  sym_chan,
  output logic [2:0]            sym_code,
  output logic [8:0]            sym_index,

  output logic                  harq_valid,
  output logic                  harq_cell,
  output logic [2:0]            harq_subframe,
  output logic                  harq_last,
  output logic                  harq_first,

  output logic                  serving,
  output logic                  owner,
  output logic                  armed,
  output logic                  awaited,
  output logic                  cancelled,
  output logic                  completed,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [15:0]           cfg_wdata,
  output logic                  cfg_hit,
  output logic                  cfg_error,
  output logic [15:0]           cfg_rdata
);

  localparam logic [15:0] FRAME_CHIPS = 16'd38400;
  localparam logic [15:0] PDSCH_OFFSET = 16'd5120;

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] DISCARD_AFTER_SWITCH = 2'd1;
  localparam logic [1:0] OUTPUT_FIRST = 2'd3;

  localparam logic [1:0] PHASE_SCCH = 2'd0;
  localparam logic [1:0] PHASE_PDSCH = 2'd1;
  localparam logic [1:0] PHASE_HARQ = 2'd2;

  function automatic logic [15:0] subframe_chip(input logic [2:0] subframe);
    subframe_chip = 16'(subframe) * 16'd7680;
  endfunction

  function automatic logic [15:0] symbol_chips(input logic [1:0] phase);
    symbol_chips = (phase == PHASE_SCCH) ? 16'd128 : 16'd16;
  endfunction

  // activation registers
  logic [7:0]  act_frame;
  logic [2:0]  act_subframe;
  logic        target;

  // engines and fates
  logic [1:0][7:0] cell_engine_frame;
  logic [1:0][2:0] engine_subframe;
  logic [1:0][1:0] engine_phase;
  logic [1:0][8:0] cell_engine_symbol;
  logic [1:0][2:0] engine_code;
  logic [1:0]      engine_read;
  logic [1:0][1:0] fate_latest;
  logic [1:0][1:0] fate_before;
  logic [1:0][7:0] cell_latest_frame;
  logic [1:0][2:0] latest_subframe;
  logic [1:0]      engine_reset;
  logic [1:0]      engine_skip;
  logic            loaded;

  logic [1:0]      subframe_write;
  logic [1:0]      index_write;

  // engine position counters: the memory location of the current sum (word of the HS-SCCH
  // buffer, or HS-PDSCH sum index) and the running end of its symbol
  logic [1:0][9:0]  cell_location;
  logic [1:0][15:0] cell_end_chip;
  logic [1:0][7:0]  cell_end_frame;

  // engine view of its subframe
  logic [1:0][7:0]  before_frame;
  logic [1:0][2:0]  before_subframe;
  logic [1:0]       is_latest;
  logic [1:0]       is_before;
  logic [1:0][1:0]  fate;
  logic [1:0]       allowed;
  logic [1:0][7:0]  lead;
  logic [1:0]       complete;
  logic [1:0]       ready_next;
  logic [1:0]       last_code;
  logic [1:0]       last_symbol;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (latest_subframe[c] == 3'd0) begin
        before_frame[c] = cell_latest_frame[c] - 8'd1;
        before_subframe[c] = 3'd4;
      end else begin
        before_frame[c] = cell_latest_frame[c];
        before_subframe[c] = latest_subframe[c] - 3'd1;
      end
      is_latest[c] = (cell_engine_frame[c] == cell_latest_frame[c])
                   && (engine_subframe[c] == latest_subframe[c]);
      is_before[c] = (cell_engine_frame[c] == before_frame[c]) && (engine_subframe[c] == before_subframe[c]);
      fate[c] = is_latest[c] ? fate_latest[c] : fate_before[c];
      allowed[c] = (is_latest[c] || is_before[c]) && ((fate[c] < 2'd2) || (owner == 1'(c)));
      lead[c] = phi_frame[c] - cell_end_frame[c] - {7'd0, (phi_chip[c] < cell_end_chip[c])};
      complete[c] = (lead[c] < 8'd128);
      ready_next[c] = allowed[c] && (engine_phase[c] != PHASE_HARQ) && complete[c];
      last_code[c] = (engine_phase[c] == PHASE_SCCH) ? (engine_code[c] == 3'd3) : (engine_code[c] == 3'd4);
      last_symbol[c] = (engine_phase[c] == PHASE_SCCH) ? (cell_engine_symbol[c] == 9'd59)
                                                       : (cell_engine_symbol[c] == 9'd479);
    end
  end

  // The engine decisions are registered. They are used only in a cycle whose registered values
  // reflect the current state, so after a change of symbol, fates or frontier the engine waits one
  // cycle, and after a jump of its position it waits for the counters to be reloaded.
  logic [1:0]       ready;
  logic [1:0]       finish;
  logic [1:0]       outputs;
  logic [1:0]       first;
  logic [1:0]       fresh;
  logic [1:0][2:0]  settle;
  logic [1:0]       consume;
  logic [1:0]       subframe_end;
  logic [1:0]       harq_now;
  logic [1:0]       advance;
  logic [1:0]       next_symbol;
  logic [1:0]       jump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      finish <= '0;
      outputs <= '0;
      first <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        ready[c] <= ready_next[c];
        finish[c] <= allowed[c] && (engine_phase[c] == PHASE_HARQ) && is_before[c];
        outputs[c] <= (fate[c] >= 2'd2);
        first[c] <= (fate[c] == OUTPUT_FIRST);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      subframe_end[c] = finish[c] && fresh[c] && (settle[c] == 3'd0) && !loaded;
      harq_now[c] = subframe_end[c] && outputs[c];
      advance[c] = consume[c] && engine_accept[c] && !(outputs[c] && !engine_read[c]);
      next_symbol[c] = advance[c] && last_code[c];
      jump[c] = (next_symbol[c] && last_symbol[c]) || subframe_end[c] || engine_reset[c] || engine_skip[c]
              || subframe_write[c] || index_write[c];

      engine_scch[c] = (engine_phase[c] == PHASE_SCCH);
      engine_zero[c] = !outputs[c] || engine_read[c];
      if (engine_phase[c] == PHASE_SCCH) begin
        engine_word[c] = cell_location[c][7:0];
        engine_bank[c] = 1'b0;
        engine_half[c] = 1'b0;
      end else begin
        engine_word[c] = cell_location[c][8:1];
        engine_bank[c] = cell_location[c][9];
        engine_half[c] = cell_location[c][0];
      end
    end
  end

  // The request comes from a register that feeds only the combiner, so that it can be placed there,
  // because the combiner decides its memory ports and the wrappers' pin registers from it in the same
  // cycle. The sequencer keeps its own copy, and the two must not be merged. Both load what ready,
  // fresh, settle and loaded give in the next cycle. The acceptance arrives late from the combiner,
  // so it enters last, through next_symbol.
  logic [1:0] consume_next;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      consume_next[c] = ready_next[c] && !step_start && !frontier_advance && !(cfg_valid && cfg_write)
                      && !loaded && (settle[c] <= 3'd1)
                      && !(subframe_end[c] || engine_reset[c] || engine_skip[c] || subframe_write[c]
                           || index_write[c])
                      && !next_symbol[c];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume <= '0;
      engine_valid <= '0;
    end else begin
      consume <= consume_next;
      engine_valid <= consume_next;
    end
  end

  // position counters recomputed from the engine state in three free-running stages, and loaded
  // after a jump
  logic [1:0][5:0]  scch_row_a;
  logic [1:0][9:0]  pdsch_base_a;
  logic [1:0][15:0] end_raw_a;
  logic [1:0][7:0]  frame_a;
  logic [1:0][2:0]  code_a;
  logic [1:0]       scch_a;
  logic [1:0][5:0]  scch_row_b;
  logic [1:0][7:0]  pdsch_row_b;
  logic [1:0][15:0] end_chip_b;
  logic [1:0][7:0]  end_frame_b;
  logic [1:0][2:0]  code_b;
  logic [1:0]       scch_b;
  logic [1:0][9:0]  location_c;
  logic [1:0][15:0] end_chip_c;
  logic [1:0][7:0]  end_frame_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scch_row_a <= '0;
      pdsch_base_a <= '0;
      end_raw_a <= '0;
      frame_a <= '0;
      code_a <= '0;
      scch_a <= '0;
      scch_row_b <= '0;
      pdsch_row_b <= '0;
      end_chip_b <= '0;
      end_frame_b <= '0;
      code_b <= '0;
      scch_b <= '0;
      location_c <= '0;
      end_chip_c <= '0;
      end_frame_c <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        scch_row_a[c] <= 6'(cell_engine_frame[c]) * 6'd44 + 6'(engine_subframe[c]) * 6'd60
                       + 6'(cell_engine_symbol[c]);
        pdsch_base_a[c] <= 10'(engine_subframe[c]) * 10'd80 + {1'b0, cell_engine_symbol[c]};
        if (engine_phase[c] == PHASE_SCCH) begin
          end_raw_a[c] <= subframe_chip(engine_subframe[c]) + ((16'(cell_engine_symbol[c]) + 16'd1) << 7);
        end else begin
          end_raw_a[c] <= subframe_chip(engine_subframe[c]) + PDSCH_OFFSET
                        + {3'd0, cell_engine_symbol[c] + 9'd1, 4'd0};
        end
        frame_a[c] <= cell_engine_frame[c];
        code_a[c] <= engine_code[c];
        scch_a[c] <= (engine_phase[c] == PHASE_SCCH);

        scch_row_b[c] <= scch_row_a[c];
        if (pdsch_base_a[c] >= 10'd600) begin
          pdsch_row_b[c] <= 8'(pdsch_base_a[c] - 10'd600);
        end else if (pdsch_base_a[c] >= 10'd400) begin
          pdsch_row_b[c] <= 8'(pdsch_base_a[c] - 10'd400);
        end else if (pdsch_base_a[c] >= 10'd200) begin
          pdsch_row_b[c] <= 8'(pdsch_base_a[c] - 10'd200);
        end else begin
          pdsch_row_b[c] <= 8'(pdsch_base_a[c]);
        end
        if (end_raw_a[c] >= FRAME_CHIPS) begin
          end_chip_b[c] <= end_raw_a[c] - FRAME_CHIPS;
          end_frame_b[c] <= frame_a[c] + 8'd1;
        end else begin
          end_chip_b[c] <= end_raw_a[c];
          end_frame_b[c] <= frame_a[c];
        end
        code_b[c] <= code_a[c];
        scch_b[c] <= scch_a[c];

        if (scch_b[c]) begin
          location_c[c] <= {2'd0, scch_row_b[c], code_b[c][1:0]};
        end else begin
          location_c[c] <= 10'(pdsch_row_b[c]) * 10'd5 + 10'(code_b[c]);
        end
        end_chip_c[c] <= end_chip_b[c];
        end_frame_c[c] <= end_frame_b[c];
      end
    end
  end

  // sequential steps of the counters, and reloads while the stages settle after a jump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      settle <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        fresh[c] <= !(next_symbol[c] || step_start || frontier_advance);
        if (jump[c]) begin
          settle[c] <= 3'd5;
        end else if (settle[c] != 3'd0) begin
          settle[c] <= settle[c] - 3'd1;
        end
      end
    end
  end

  // position counters, each gated on its own step or reload
  for (genvar c = 0; c < 2; c++) begin : g_position
    logic [9:0]  location;
    logic [15:0] end_chip;
    logic [7:0]  end_frame;
    logic        reload;
    logic        symbol_step;
    logic        frame_wrap;
    logic        location_clk;
    logic        end_chip_clk;
    logic        end_frame_clk;

    assign reload = (settle[c] != 3'd0);
    assign symbol_step = advance[c] && last_code[c];
    assign frame_wrap = (end_chip + symbol_chips(engine_phase[c]) >= FRAME_CHIPS);

    clock_gate u_gate_location (
      .clk        (clk),
      .enable     (reload || advance[c]),
      .test_enable(test_enable),
      .gated_clk  (location_clk)
    );

    always_ff @(posedge location_clk or negedge rst_n) begin
      if (!rst_n) begin
        location <= 10'd240;
      end else if (reload) begin
        location <= location_c[c];
      end else if ((engine_phase[c] == PHASE_PDSCH) && (location == 10'd999)) begin
        location <= '0;
      end else if (engine_phase[c] == PHASE_SCCH) begin
        location <= {2'd0, location[7:0] + 8'd1};
      end else begin
        location <= location + 10'd1;
      end
    end

    clock_gate u_gate_end_chip (
      .clk        (clk),
      .enable     (reload || symbol_step),
      .test_enable(test_enable),
      .gated_clk  (end_chip_clk)
    );

    always_ff @(posedge end_chip_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_chip <= 16'd38016;
      end else if (reload) begin
        end_chip <= end_chip_c[c];
      end else if (frame_wrap) begin
        end_chip <= end_chip + symbol_chips(engine_phase[c]) - FRAME_CHIPS;
      end else begin
        end_chip <= end_chip + symbol_chips(engine_phase[c]);
      end
    end

    // the frame moves only when the symbol end wraps, so the wrap compare is part of the enable
    clock_gate u_gate_end_frame (
      .clk        (clk),
      .enable     (reload || (symbol_step && frame_wrap)),
      .test_enable(test_enable),
      .gated_clk  (end_frame_clk)
    );

    always_ff @(posedge end_frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_frame <= 8'd255;
      end else if (reload) begin
        end_frame <= end_frame_c[c];
      end else begin
        end_frame <= end_frame + 8'd1;
      end
    end

    assign cell_location[c] = location;
    assign cell_end_chip[c] = end_chip;
    assign cell_end_frame[c] = end_frame;
  end

  // subframe in progress at a newly written counter, whose boundary lies strictly before it
  logic [1:0][7:0] reset_frame;
  logic [1:0][2:0] reset_subframe;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      reset_frame[c] = frame[c] - 8'd1;
      reset_subframe[c] = 3'd4;
      for (int i = 0; i < 5; i++) begin
        if (chip[c] > subframe_chip(3'(i)) + PDSCH_OFFSET) begin
          reset_frame[c] = frame[c];
          reset_subframe[c] = 3'(i);
        end
      end
    end
  end

  // After a counter write the engine moves on to the first sum of its subframe that the rebased
  // frontier has not completed. The sums before it can take no more adds, and the counters are
  // written only with the cell's memories empty, so walking them would only zero empty words while
  // holding register accesses, and late enough to clear adds of the next subframe in shared rows.
  logic [1:0][15:0] skip_distance;
  logic [1:0][15:0] skip_pdsch;
  logic [1:0][1:0]  skip_phase;
  logic [1:0][8:0]  skip_symbol;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (phi_frame[c] == cell_engine_frame[c]) begin
        skip_distance[c] = phi_chip[c] - subframe_chip(engine_subframe[c]);
      end else begin
        skip_distance[c] = phi_chip[c] + FRAME_CHIPS - subframe_chip(engine_subframe[c]);
      end
      skip_pdsch[c] = skip_distance[c] - PDSCH_OFFSET;
      if (skip_distance[c] < 16'd7680) begin
        skip_phase[c] = PHASE_SCCH;
        skip_symbol[c] = 9'(skip_distance[c] >> 7);
      end else if (skip_pdsch[c] < 16'd7680) begin
        skip_phase[c] = PHASE_PDSCH;
        skip_symbol[c] = 9'(skip_pdsch[c] >> 4);
      end else begin
        skip_phase[c] = PHASE_HARQ;
        skip_symbol[c] = '0;
      end
    end
  end

  // activation and fates at the start of a chip step
  logic        reached;
  logic        switching;
  logic        next_serving;
  logic        still_waiting;
  logic [1:0][1:0] new_fate;

  assign reached = armed && (frame[serving] == act_frame)
                 && (chip[serving] == subframe_chip(act_subframe) + PDSCH_OFFSET);
  assign switching = reached && enable[target];
  assign next_serving = switching ? target : serving;

  // cell 0 decides first, so it takes the awaited first subframe when both are at a boundary
  always_comb begin
    still_waiting = awaited || switching;
    for (int c = 0; c < 2; c++) begin
      if (switching && (serving == 1'(c))) begin
        new_fate[c] = DISCARD_AFTER_SWITCH;
      end else if (!enable[c]) begin
        new_fate[c] = DISCARD;
      end else if (next_serving == 1'(c)) begin
        new_fate[c] = still_waiting ? OUTPUT_FIRST : 2'd2;
        if (pdsch_boundary[c]) begin
          still_waiting = 1'b0;
        end
      end else begin
        new_fate[c] = DISCARD;
      end
    end
  end

  // register access
  logic        global_hit;
  logic [1:0]  cell_hit;
  logic [5:0]  offset;
  logic [1:0]  fates_write;
  logic        serving_write;
  logic [1:0]  owner_leaves;
  logic        time_write;
  logic        control_write;
  logic        handoff;
  logic        state_write;
  logic        past;
  logic        act_borrow;
  logic [7:0]  act_lead;
  logic [15:0] act_chip;

  assign global_hit = cfg_valid && (cfg_addr[15:8] == 8'd0);
  assign offset = cfg_addr[5:0];
  assign act_chip = subframe_chip(act_subframe) + PDSCH_OFFSET;
  assign act_borrow = chip[serving] < act_chip;
  assign act_lead = frame[serving] - act_frame - {7'd0, act_borrow};
  assign past = !act_lead[7] && !((act_lead == 8'd0) && (chip[serving] == act_chip));

  always_comb begin
    cfg_hit = 1'b0;
    cfg_error = 1'b0;
    cfg_rdata = '0;
    serving_write = 1'b0;
    time_write = 1'b0;
    control_write = 1'b0;
    state_write = 1'b0;
    subframe_write = '0;
    index_write = '0;
    fates_write = '0;
    for (int c = 0; c < 2; c++) begin
      cell_hit[c] = cfg_valid && (cfg_addr[15:7] == 9'd2) && (cfg_addr[6] == 1'(c));
    end
    if (global_hit) begin
      case (cfg_addr[7:0])
        8'h04: begin
          cfg_hit = 1'b1;
          cfg_rdata = {15'd0, serving};
          if (cfg_write) begin
            cfg_error = armed || awaited;
            serving_write = !cfg_error;
          end
        end
        8'h08: begin
          cfg_hit = 1'b1;
          cfg_rdata = {5'd0, act_frame, act_subframe};
          if (cfg_write) begin
            cfg_error = (cfg_wdata[2:0] > 3'd4) || armed || awaited;
            time_write = !cfg_error;
          end
        end
        8'h09: begin
          cfg_hit = 1'b1;
          cfg_rdata = {14'd0, target, armed};
          if (cfg_write) begin
            cfg_error = awaited || (armed && cfg_wdata[0])
                      || (cfg_wdata[0] && ((cfg_wdata[1] == serving) || past));
            control_write = !cfg_error;
          end
        end
        8'h0A: begin
          cfg_hit = 1'b1;
          state_write = cfg_write;
        end
        default: begin
        end
      endcase
    end
    for (int c = 0; c < 2; c++) begin
      if (cell_hit[c]) begin
        case (offset)
          6'h18: begin
            cfg_hit = 1'b1;
            if (cfg_write) begin
              cfg_error = (cfg_wdata[2:0] > 3'd4);
              subframe_write[c] = !cfg_error;
            end
          end
          6'h19: begin
            cfg_hit = 1'b1;
            if (cfg_write) begin
              cfg_error = (cfg_wdata[15:14] == 2'd3);
              index_write[c] = !cfg_error;
            end
          end
          6'h1A: begin
            cfg_hit = 1'b1;
            fates_write[c] = cfg_write;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // A SERVING write that moves owner to the other cell turns the old owner's output fates to
  // discard, because its engine could otherwise wait in an output subframe that it may never emit.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      owner_leaves[c] = serving_write && (owner == 1'(c)) && (cfg_wdata[0] != owner);
    end
  end

  // handoff of a serving-cell change
  always_comb begin
    handoff = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (subframe_end[c] && (owner == 1'(c)) && (fate_latest[c] < 2'd2) && (serving != owner)) begin
        handoff = 1'b1;
      end
    end
  end

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      owner <= 1'b0;
      armed <= 1'b0;
      awaited <= 1'b0;
      cancelled <= 1'b0;
      target <= 1'b0;
      act_subframe <= '0;
    end else begin
      if (step_start) begin
        serving <= next_serving;
        awaited <= still_waiting;
        if (reached) begin
          armed <= 1'b0;
          cancelled <= cancelled || !enable[target];
        end
      end
      if (serving_write) begin
        serving <= cfg_wdata[0];
        owner <= cfg_wdata[0];
      end
      if (time_write) begin
        act_subframe <= cfg_wdata[2:0];
      end
      if (control_write) begin
        armed <= cfg_wdata[0];
        target <= cfg_wdata[1];
        cancelled <= 1'b0;
      end
      if (state_write) begin
        awaited <= cfg_wdata[0];
        owner <= cfg_wdata[1];
      end
      // the output passes on at the end of the owner's subframe, output or discarded
      for (int c = 0; c < 2; c++) begin
        if (subframe_end[c] && (owner == 1'(c)) && (fate_latest[c] < 2'd2)) begin
          owner <= serving;
        end
      end
    end
  end

  // activation frame, gated on its write
  logic act_frame_clk;

  clock_gate u_gate_act_frame (
    .clk        (clk),
    .enable     (time_write),
    .test_enable(test_enable),
    .gated_clk  (act_frame_clk)
  );

  always_ff @(posedge act_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_frame <= '0;
    end else begin
      act_frame <= cfg_wdata[10:3];
    end
  end

  // activation completed
  // an accepted ACT_CTRL write in the cycle of a handoff wins, which takes the fewest spare gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= 1'b0;
    end else if (control_write) begin
      completed <= 1'b0;
    end else if (handoff) begin
      completed <= 1'b1;
    end
  end

  // a register write can leave the engines in a partly loaded state, so they wait for the next
  // chip step to be served, as they would if they only ran within chip steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (cfg_valid && cfg_write) begin
      loaded <= 1'b1;
    end else if (frontier_advance) begin
      loaded <= 1'b0;
    end
  end

  // The engines leave reset in subframe (255, 4) with a discard fate, at HS-SCCH symbol 56, the
  // first that the reset frontier has not completed, as a counter write of frame 0, chip 0 would
  // leave them. The position counters' reset values follow from this.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_subframe <= {3'd4, 3'd4};
      engine_phase <= '0;
      engine_code <= '0;
      engine_read <= '0;
      fate_latest <= '0;
      fate_before <= '0;
      latest_subframe <= {3'd4, 3'd4};
      engine_reset <= '0;
      engine_skip <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        engine_reset[c] <= counter_written[c];
        engine_skip[c] <= engine_reset[c];
        if (step_start && pdsch_boundary[c]) begin
          fate_before[c] <= fate_latest[c];
          fate_latest[c] <= new_fate[c];
          latest_subframe[c] <= boundary_subframe[c];
        end
        if (consume[c] && engine_accept[c]) begin
          if (outputs[c] && !engine_read[c]) begin
            engine_read[c] <= 1'b1;
          end else begin
            engine_read[c] <= 1'b0;
            if (last_code[c]) begin
              engine_code[c] <= '0;
              if (last_symbol[c]) begin
                if (engine_phase[c] == PHASE_SCCH) begin
                  engine_phase[c] <= PHASE_PDSCH;
                end else begin
                  engine_phase[c] <= PHASE_HARQ;
                end
              end
            end else begin
              engine_code[c] <= engine_code[c] + 3'd1;
            end
          end
        end
        if (subframe_end[c]) begin
          engine_phase[c] <= PHASE_SCCH;
          if (engine_subframe[c] == 3'd4) begin
            engine_subframe[c] <= '0;
          end else begin
            engine_subframe[c] <= engine_subframe[c] + 3'd1;
          end
        end
        if (engine_reset[c]) begin
          engine_subframe[c] <= reset_subframe[c];
          engine_phase[c] <= PHASE_SCCH;
          engine_code[c] <= '0;
          engine_read[c] <= 1'b0;
          fate_latest[c] <= DISCARD;
          fate_before[c] <= DISCARD;
          latest_subframe[c] <= reset_subframe[c];
        end
        if (engine_skip[c]) begin
          engine_phase[c] <= skip_phase[c];
        end
        if (owner_leaves[c]) begin
          if (fate_latest[c] >= 2'd2) begin
            fate_latest[c] <= DISCARD;
          end
          if (fate_before[c] >= 2'd2) begin
            fate_before[c] <= DISCARD;
          end
        end
        if (subframe_write[c]) begin
          engine_subframe[c] <= cfg_wdata[2:0];
        end
        if (index_write[c]) begin
          engine_phase[c] <= cfg_wdata[15:14];
          engine_code[c] <= cfg_wdata[2:0];
          engine_read[c] <= 1'b0;
        end
        if (fates_write[c]) begin
          fate_latest[c] <= cfg_wdata[1:0];
          fate_before[c] <= cfg_wdata[3:2];
        end
      end
    end
  end

  // engine symbol and frames, each gated on its own step, reset or write
  for (genvar c = 0; c < 2; c++) begin : g_engine
    logic [8:0] engine_symbol;
    logic [7:0] engine_frame;
    logic [7:0] latest_frame;
    logic       frame_step;
    logic       engine_symbol_clk;
    logic       engine_frame_clk;
    logic       latest_frame_clk;

    assign frame_step = subframe_end[c] && (engine_subframe[c] == 3'd4);

    clock_gate u_gate_engine_symbol (
      .clk        (clk),
      .enable     (next_symbol[c] || engine_reset[c] || engine_skip[c] || index_write[c]),
      .test_enable(test_enable),
      .gated_clk  (engine_symbol_clk)
    );

    always_ff @(posedge engine_symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_symbol <= 9'd56;
      end else if (index_write[c]) begin
        engine_symbol <= cfg_wdata[11:3];
      end else if (engine_skip[c]) begin
        engine_symbol <= skip_symbol[c];
      end else if (engine_reset[c] || last_symbol[c]) begin
        engine_symbol <= '0;
      end else begin
        engine_symbol <= engine_symbol + 9'd1;
      end
    end

    clock_gate u_gate_engine_frame (
      .clk        (clk),
      .enable     (frame_step || engine_reset[c] || subframe_write[c]),
      .test_enable(test_enable),
      .gated_clk  (engine_frame_clk)
    );

    always_ff @(posedge engine_frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_frame <= 8'd255;
      end else if (subframe_write[c]) begin
        engine_frame <= cfg_wdata[10:3];
      end else if (engine_reset[c]) begin
        engine_frame <= reset_frame[c];
      end else begin
        engine_frame <= engine_frame + 8'd1;
      end
    end

    clock_gate u_gate_latest_frame (
      .clk        (clk),
      .enable     ((step_start && pdsch_boundary[c]) || engine_reset[c]),
      .test_enable(test_enable),
      .gated_clk  (latest_frame_clk)
    );

    always_ff @(posedge latest_frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        latest_frame <= 8'd255;
      end else if (engine_reset[c]) begin
        latest_frame <= reset_frame[c];
      end else begin
        latest_frame <= frame[c];
      end
    end

    assign cell_engine_symbol[c] = engine_symbol;
    assign cell_engine_frame[c] = engine_frame;
    assign cell_latest_frame[c] = latest_frame;
  end

  // symbol records follow the memory read by four cycles, and rounding takes two more
  logic [4:0]       line_valid;
  logic [4:0]       line_cell;
  logic [4:0]       line_chan;
  logic [4:0][2:0]  line_code;
  logic [4:0][8:0]  line_index;
  logic [1:0]       reading;
  logic             read_cell;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      reading[c] = consume[c] && engine_accept[c] && outputs[c] && !engine_read[c];
    end
  end

  assign read_cell = reading[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_cell <= '0;
      line_chan <= '0;
      line_code <= '0;
      line_index <= '0;
    end else begin
      line_valid <= {line_valid[3:0], |reading};
      line_cell <= {line_cell[3:0], read_cell};
      line_chan <= {line_chan[3:0], (engine_phase[read_cell] == PHASE_PDSCH)};
      line_code <= {line_code[3:0], engine_code[read_cell]};
      line_index <= {line_index[3:0], cell_engine_symbol[read_cell]};
    end
  end

  // The shift is copied beside the rounding and follows the register a cycle later. A write of
  // it waits for a quiet datapath with no record in this pipeline, so the lag is never rounded with.
  logic [3:0] round_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_shift <= 4'd8;
    end else begin
      round_shift <= out_shift;
    end
  end

  logic [7:0] rounded_i;
  logic [7:0] rounded_q;

  round_sat #(
    .WIDTH(16)
  ) u_round_i (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (engine_data_i[line_cell[3]]),
    .shift  ({1'b0, round_shift}),
    .rounded(rounded_i)
  );

  round_sat #(
    .WIDTH(16)
  ) u_round_q (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (engine_data_q[line_cell[3]]),
    .shift  ({1'b0, round_shift}),
    .rounded(rounded_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_i <= '0;
      sym_q <= '0;
      sym_cell <= 1'b0;
      sym_chan <= 1'b0;
      sym_code <= '0;
      sym_index <= '0;
      harq_valid <= 1'b0;
      harq_cell <= 1'b0;
      harq_subframe <= '0;
      harq_last <= 1'b0;
      harq_first <= 1'b0;
    end else begin
      // the fields of a stream keep its last record while its valid is low
      sym_valid <= line_valid[4];
      if (line_valid[4]) begin
        sym_i <= rounded_i;
        sym_q <= rounded_q;
        sym_cell <= line_cell[4];
        sym_chan <= line_chan[4];
        sym_code <= line_code[4];
        sym_index <= line_index[4];
      end
      harq_valid <= |harq_now;
      if (|harq_now) begin
        harq_cell <= harq_now[1];
        harq_subframe <= engine_subframe[harq_now[1]];
        harq_last <= (fate_latest[harq_now[1]] == DISCARD_AFTER_SWITCH);
        harq_first <= first[harq_now[1]];
      end
    end
  end

  assign busy = (|(ready & ~{2{loaded}})) || (|(finish & ~{2{loaded}})) || !(&fresh) || (|settle)
              || (|engine_reset) || (|engine_skip) || (|line_valid) || (|counter_written);

endmodule
