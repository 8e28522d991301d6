module handover_seq (
  input  logic                  clk,
  input  logic                  rst_n,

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

  // activation registers
  logic [7:0]  act_frame;
  logic [2:0]  act_subframe;
  logic        target;

  // engines and fates
  logic [1:0][7:0] engine_frame;
  logic [1:0][2:0] engine_subframe;
  logic [1:0][1:0] engine_phase;
  logic [1:0][8:0] engine_symbol;
  logic [1:0][2:0] engine_code;
  logic [1:0]      engine_read;
  logic [1:0][1:0] fate_latest;
  logic [1:0][1:0] fate_before;
  logic [1:0][7:0] latest_frame;
  logic [1:0][2:0] latest_subframe;
  logic [1:0]      engine_reset;
  logic            loaded;

  // engine view of its subframe
  logic [1:0][7:0]  before_frame;
  logic [1:0][2:0]  before_subframe;
  logic [1:0]       is_latest;
  logic [1:0]       is_before;
  logic [1:0]       decided;
  logic [1:0][1:0]  fate;
  logic [1:0]       outputs;
  logic [1:0]       allowed;
  logic [1:0][15:0] end_raw;
  logic [1:0][15:0] end_chip;
  logic [1:0][7:0]  end_frame;
  logic [1:0][7:0]  lead;
  logic [1:0]       complete;
  logic [1:0]       consume;
  logic [1:0]       subframe_end;
  logic [1:0]       harq_now;
  logic [1:0][5:0]  scch_row;
  logic [1:0][9:0]  pdsch_base;
  logic [1:0][9:0]  pdsch_row;
  logic [1:0][9:0]  sum_index;
  logic [1:0]       last_code;
  logic [1:0]       last_symbol;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (latest_subframe[c] == 3'd0) begin
        before_frame[c] = latest_frame[c] - 8'd1;
        before_subframe[c] = 3'd4;
      end else begin
        before_frame[c] = latest_frame[c];
        before_subframe[c] = latest_subframe[c] - 3'd1;
      end
      is_latest[c] = (engine_frame[c] == latest_frame[c]) && (engine_subframe[c] == latest_subframe[c]);
      is_before[c] = (engine_frame[c] == before_frame[c]) && (engine_subframe[c] == before_subframe[c]);
      decided[c] = is_latest[c] || is_before[c];
      fate[c] = is_latest[c] ? fate_latest[c] : fate_before[c];
      outputs[c] = (fate[c] >= 2'd2);
      allowed[c] = decided[c] && (!outputs[c] || (owner == 1'(c)));

      // end of the symbol of the current sum, as a running position
      if (engine_phase[c] == PHASE_SCCH) begin
        end_raw[c] = subframe_chip(engine_subframe[c]) + ((16'(engine_symbol[c]) + 16'd1) << 7);
      end else begin
        end_raw[c] = subframe_chip(engine_subframe[c]) + PDSCH_OFFSET + {3'd0, engine_symbol[c] + 9'd1, 4'd0};
      end
      if (end_raw[c] >= FRAME_CHIPS) begin
        end_chip[c] = end_raw[c] - FRAME_CHIPS;
        end_frame[c] = engine_frame[c] + 8'd1;
      end else begin
        end_chip[c] = end_raw[c];
        end_frame[c] = engine_frame[c];
      end
      lead[c] = phi_frame[c] - end_frame[c] - {7'd0, (phi_chip[c] < end_chip[c])};
      complete[c] = (lead[c] < 8'd128);

      consume[c] = allowed[c] && (engine_phase[c] != PHASE_HARQ) && complete[c] && !loaded;
      subframe_end[c] = allowed[c] && (engine_phase[c] == PHASE_HARQ) && is_before[c] && !loaded;
      harq_now[c] = subframe_end[c] && outputs[c];

      // memory locations
      scch_row[c] = 6'(engine_frame[c]) * 6'd44 + 6'(engine_subframe[c]) * 6'd60 + 6'(engine_symbol[c]);
      pdsch_base[c] = 10'(engine_subframe[c]) * 10'd80 + {1'b0, engine_symbol[c]};
      pdsch_row[c] = pdsch_base[c];
      if (pdsch_row[c] >= 10'd400) begin
        pdsch_row[c] = pdsch_row[c] - 10'd400;
      end
      if (pdsch_row[c] >= 10'd200) begin
        pdsch_row[c] = pdsch_row[c] - 10'd200;
      end
      sum_index[c] = pdsch_row[c] * 10'd5 + 10'(engine_code[c]);
      last_code[c] = (engine_phase[c] == PHASE_SCCH) ? (engine_code[c] == 3'd3) : (engine_code[c] == 3'd4);
      last_symbol[c] = (engine_phase[c] == PHASE_SCCH) ? (engine_symbol[c] == 9'd59) : (engine_symbol[c] == 9'd479);

      engine_valid[c] = consume[c];
      engine_scch[c] = (engine_phase[c] == PHASE_SCCH);
      engine_zero[c] = !outputs[c] || engine_read[c];
      if (engine_phase[c] == PHASE_SCCH) begin
        engine_word[c] = {scch_row[c], 2'(engine_code[c])};
        engine_bank[c] = 1'b0;
        engine_half[c] = 1'b0;
      end else begin
        engine_word[c] = 8'(sum_index[c] >> 1);
        engine_bank[c] = (sum_index[c] >= 10'd512);
        engine_half[c] = 1'(sum_index[c]);
      end
    end
  end

  // first subframe whose boundary lies after a newly written counter
  logic [1:0][7:0] reset_frame;
  logic [1:0][2:0] reset_subframe;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      reset_frame[c] = frame[c];
      reset_subframe[c] = 3'd0;
      for (int i = 0; i < 5; i++) begin
        if (chip[c] >= subframe_chip(3'(i)) + PDSCH_OFFSET) begin
          reset_subframe[c] = 3'(i + 1);
        end
      end
      if (reset_subframe[c] == 3'd5) begin
        reset_frame[c] = frame[c] + 8'd1;
        reset_subframe[c] = 3'd0;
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
  logic [1:0]  subframe_write;
  logic [1:0]  index_write;
  logic [1:0]  fates_write;
  logic        serving_write;
  logic        time_write;
  logic        control_write;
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

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serving <= 1'b0;
      owner <= 1'b0;
      armed <= 1'b0;
      awaited <= 1'b0;
      cancelled <= 1'b0;
      target <= 1'b0;
      act_frame <= '0;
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
        act_frame <= cfg_wdata[10:3];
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

  // engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_frame <= '0;
      engine_subframe <= '0;
      engine_phase <= '0;
      engine_symbol <= '0;
      engine_code <= '0;
      engine_read <= '0;
      fate_latest <= '0;
      fate_before <= '0;
      latest_frame <= {8'd255, 8'd255};
      latest_subframe <= {3'd4, 3'd4};
      engine_reset <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        engine_reset[c] <= counter_written[c];
        if (step_start && pdsch_boundary[c]) begin
          fate_before[c] <= fate_latest[c];
          fate_latest[c] <= new_fate[c];
          latest_frame[c] <= frame[c];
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
                engine_symbol[c] <= '0;
                if (engine_phase[c] == PHASE_SCCH) begin
                  engine_phase[c] <= PHASE_PDSCH;
                end else begin
                  engine_phase[c] <= PHASE_HARQ;
                end
              end else begin
                engine_symbol[c] <= engine_symbol[c] + 9'd1;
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
            engine_frame[c] <= engine_frame[c] + 8'd1;
          end else begin
            engine_subframe[c] <= engine_subframe[c] + 3'd1;
          end
        end
        if (engine_reset[c]) begin
          engine_frame[c] <= reset_frame[c];
          engine_subframe[c] <= reset_subframe[c];
          engine_phase[c] <= PHASE_SCCH;
          engine_symbol[c] <= '0;
          engine_code[c] <= '0;
          engine_read[c] <= 1'b0;
          fate_latest[c] <= DISCARD;
          fate_before[c] <= DISCARD;
          if (reset_subframe[c] == 3'd0) begin
            latest_frame[c] <= reset_frame[c] - 8'd1;
            latest_subframe[c] <= 3'd4;
          end else begin
            latest_frame[c] <= reset_frame[c];
            latest_subframe[c] <= reset_subframe[c] - 3'd1;
          end
        end
        if (subframe_write[c]) begin
          engine_frame[c] <= cfg_wdata[10:3];
          engine_subframe[c] <= cfg_wdata[2:0];
        end
        if (index_write[c]) begin
          engine_phase[c] <= cfg_wdata[15:14];
          engine_symbol[c] <= cfg_wdata[11:3];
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

  // symbol records follow the memory read by three cycles
  logic [2:0]       line_valid;
  logic [2:0]       line_cell;
  logic [2:0]       line_chan;
  logic [2:0][2:0]  line_code;
  logic [2:0][8:0]  line_index;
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
      line_valid <= {line_valid[1:0], |reading};
      line_cell <= {line_cell[1:0], read_cell};
      line_chan <= {line_chan[1:0], (engine_phase[read_cell] == PHASE_PDSCH)};
      line_code <= {line_code[1:0], engine_code[read_cell]};
      line_index <= {line_index[1:0], engine_symbol[read_cell]};
    end
  end

  logic [7:0] rounded_i;
  logic [7:0] rounded_q;

  round_sat #(
    .WIDTH(16)
  ) u_round_i (
    .value  (engine_data_i[line_cell[2]]),
    .shift  ({1'b0, out_shift}),
    .rounded(rounded_i)
  );

  round_sat #(
    .WIDTH(16)
  ) u_round_q (
    .value  (engine_data_q[line_cell[2]]),
    .shift  ({1'b0, out_shift}),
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
      sym_valid <= line_valid[2];
      sym_i <= rounded_i;
      sym_q <= rounded_q;
      sym_cell <= line_cell[2];
      sym_chan <= line_chan[2];
      sym_code <= line_code[2];
      sym_index <= line_index[2];
      harq_valid <= |harq_now;
      harq_cell <= harq_now[1];
      harq_subframe <= engine_subframe[harq_now[1]];
      harq_last <= (fate_latest[harq_now[1]] == DISCARD_AFTER_SWITCH);
      harq_first <= (fate[harq_now[1]] == OUTPUT_FIRST);
    end
  end

  assign busy = (|consume) || (|subframe_end) || (|engine_reset) || (|line_valid)
              || (|counter_written);

endmodule
