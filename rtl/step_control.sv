module step_control #(
  parameter int FINGERS = 4,
  localparam int G = 2 * FINGERS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  output logic                  sweep,
  output logic [7:0]            sweep_word,

  input  logic                  samples_ready,
  output logic                  step_start,
  output logic [5:0]            phase,
  output logic [2:0]            step_tag,
  output logic                  step_update,

  output logic [1:0]            chain_start,
  output logic [1:0][2:0]       chain_tag,
  output logic [1:0]            service_slot,
  input  logic [1:0]            chain_busy,
  input  logic [1:0]            chain_request,
  input  logic [G-1:0]          finger_pending,
  input  logic [G-1:0][2:0]     finger_tag,
  input  logic [1:0][3:0][FINGERS-1:0] tpc_mask,
  input  logic                  pilot_busy,
  input  logic                  units_busy,

  input  logic [1:0]            tpc_emit,
  input  logic [1:0]            tpc_clear,
  input  logic [1:0]            cqi_emit,
  input  logic [1:0]            cqi_clear,
  input  logic [1:0][3:0]       cqi_clear_slots,
  output logic                  frontier_advance,
  output logic [1:0]            cqi_due,
  output logic [1:0]            cqi_take,
  output logic [1:0]            cqi_report,

  output logic                  acc_valid,
  output logic [6:0]            acc_entry,
  output logic                  acc_clear,
  output logic [15:0]           acc_i,
  output logic [15:0]           acc_q,
  output logic [3:0]            fdpch_finger,
  input  logic [15:0]           fdpch_i,
  input  logic [15:0]           fdpch_q,
  input  logic [1:0][15:0]      tpc_i,
  input  logic [1:0][15:0]      tpc_q,

  input  logic [3:0]            out_shift,
  output logic                  tpc_valid,
  output logic                  tpc_cell,
  output logic [7:0]            tpc_soft,

  input  logic                  bus_req,
  input  logic                  config_hold,
  output logic                  datapath_quiet,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  input  logic [15:0]           bus_wdata,
  output logic                  bus_done,
  output logic                  bus_error,
  output logic [15:0]           bus_rdata,

  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [15:0]           cfg_addr,
  output logic [15:0]           cfg_wdata,
  input  logic                  cfg_hit,
  input  logic                  cfg_error,
  input  logic [15:0]           cfg_rdata
);

  localparam logic [5:0] UPDATE_PHASE = 6'(G + 20);
  // phase is 0 in the cycle after a start, so a start at phase 31 is 32 cycles after the last
  localparam logic [5:0] STEP_CYCLES = 6'd31;

  // sweep of every memory word after a core reset
  logic [8:0] sweep_count;
  logic       sweep_clk;

  clock_gate u_gate_sweep (
    .clk        (clk),
    .enable     (!sweep_count[8]),
    .test_enable(test_enable),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweep = !sweep_count[8];
  assign sweep_word = sweep_count[7:0];

  // chip step pacing
  logic [2:0] open_steps;
  logic       step_done;
  logic       bus_hold;
  logic       update_done;

  // Up to five steps may be open. The transform of a finger that finishes at one step is
  // overwritten in the fourth step after it, so that step starts only once every finger of the
  // oldest step has been served. Its results wait for the oldest step's slot of the four kept per
  // cell, that is until the oldest step is done. Steps are told apart by a tag of three bits.
  logic [2:0] oldest_tag;
  logic       oldest_clear;

  assign oldest_tag = step_tag - open_steps + 3'd1;

  always_comb begin
    oldest_clear = 1'b1;
    for (int g = 0; g < G; g++) begin
      if (finger_pending[g] && (finger_tag[g] == oldest_tag)) begin
        oldest_clear = 1'b0;
      end
    end
  end

  assign step_start = !sweep && samples_ready && (phase >= STEP_CYCLES) && update_done && !bus_hold
                    && !config_hold && ((open_steps <= 3'd3) || ((open_steps == 3'd4) && oldest_clear));

  // the step results wait for a free slot while five steps are open
  assign step_update = (phase >= UPDATE_PHASE) && !update_done && (open_steps <= 3'd4);

  // the phase counts up to 63 and rests there until the next start
  logic phase_clk;

  clock_gate u_gate_phase (
    .clk        (clk),
    .enable     (step_start || phase != 6'h3F),
    .test_enable(test_enable),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'h3F;
    end else if (step_start) begin
      phase <= '0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_tag <= 3'b111;
      update_done <= 1'b1;
      open_steps <= '0;
    end else begin
      if (step_start) begin
        step_tag <= step_tag + 3'd1;
        update_done <= 1'b0;
      end
      if (step_update) begin
        update_done <= 1'b1;
      end
      open_steps <= open_steps + {2'b0, step_start} - {2'b0, step_done};
    end
  end

  // service of finished steps, oldest first
  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_CHAINS,
    SERVE_TPC,
    SERVE_SETTLE,
    SERVE_EMIT0,
    SERVE_EMIT1
  } serve_t;

  serve_t         serve;
  logic           serve_ready;
  logic           chains_seen;
  logic [G-1:0]   tpc_left;
  logic [G-1:0]   tpc_pick;
  logic [3:0]     tpc_finger;
  logic           tpc_any;

  assign serve_ready = (open_steps >= 3'd2) || ((open_steps == 3'd1) && update_done);
  assign service_slot = oldest_tag[1:0];

  // Each combiner serves its own cell's part of the steps in order, and it may run ahead of the
  // oldest step to any step whose results are kept, so that the two cells' heavy steps overlap. It
  // goes past a CQI report step of its cell only once the report's sums have been taken, when the
  // chain is done with that step and the pilot unit is idle. The report itself follows in order.
  logic [2:0]      updated_steps;
  logic [1:0][2:0] chain_ahead;
  logic [1:0][2:0] chain_report;
  logic [1:0]      chain_ready;
  logic [1:0]      chain_past;
  logic [1:0]      cqi_taken;
  logic [1:0]      cqi_held;

  assign updated_steps = open_steps - {2'd0, !update_done};

  for (genvar c = 0; c < 2; c++) begin : g_chain
    assign chain_ahead[c] = chain_tag[c] - oldest_tag;
    for (genvar k = 0; k < 3; k++) begin : g_report
      assign chain_report[c][k] = (chain_ahead[c] > 3'(k)) && cqi_clear_slots[c][2'(oldest_tag) + 2'(k)];
    end
    assign cqi_held[c] = (|chain_report[c]) && !cqi_taken[c];
    assign chain_ready[c] = (chain_ahead[c] < updated_steps) && !cqi_held[c];
    assign cqi_take[c] = (cqi_held[c] && !chain_busy[c] && !pilot_busy) || (cqi_due[c] && !cqi_taken[c]);
    assign chain_start[c] = !chain_busy[c] && chain_ready[c];
    assign chain_past[c] = (chain_tag[c] != oldest_tag)
                         && !(chain_busy[c] && (chain_tag[c] == oldest_tag + 3'd1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_tag[c] <= '0;
        cqi_taken[c] <= 1'b0;
      end else begin
        if (chain_start[c]) begin
          chain_tag[c] <= chain_tag[c] + 3'd1;
        end
        if (step_done && cqi_clear[c]) begin
          cqi_taken[c] <= 1'b0;
        end else if (cqi_take[c]) begin
          cqi_taken[c] <= 1'b1;
        end
      end
    end
  end

  // the tail of a step takes the accumulator port only in cycles that no chain asks for
  logic port_free;

  assign port_free = !(|chain_request);

  always_comb begin
    tpc_pick = '0;
    tpc_finger = '0;
    tpc_any = 1'b0;
    for (int g = G - 1; g >= 0; g--) begin
      if (tpc_left[g]) begin
        tpc_pick = '0;
        tpc_pick[g] = 1'b1;
        tpc_finger = 4'(g);
        tpc_any = 1'b1;
      end
    end
  end

  assign fdpch_finger = tpc_finger;
  assign step_done = (serve == SERVE_EMIT1) && port_free;

  logic chains_done;
  logic tpc_left_clk;

  assign chains_done = (serve == SERVE_CHAINS) && chains_seen && (&chain_past);

  // fingers left for the tpc adds, loaded when the chains are done and cleared one by one
  clock_gate u_gate_tpc_left (
    .clk        (clk),
    .enable     (chains_done || ((serve == SERVE_TPC) && port_free)),
    .test_enable(test_enable),
    .gated_clk  (tpc_left_clk)
  );

  always_ff @(posedge tpc_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_left <= '0;
    end else if (serve == SERVE_TPC) begin
      tpc_left <= tpc_left & ~tpc_pick;
    end else begin
      tpc_left <= {tpc_mask[1][oldest_tag[1:0]], tpc_mask[0][oldest_tag[1:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve <= SERVE_IDLE;
      chains_seen <= 1'b0;
    end else begin
      case (serve)
        SERVE_IDLE: begin
          if (serve_ready) begin
            serve <= SERVE_CHAINS;
            chains_seen <= 1'b0;
          end
        end
        SERVE_CHAINS: begin
          chains_seen <= 1'b1;
          if (chains_done) begin
            serve <= SERVE_TPC;
          end
        end
        SERVE_TPC: begin
          if (!tpc_any && port_free) begin
            serve <= SERVE_SETTLE;
          end
        end
        SERVE_SETTLE: begin
          if (!pilot_busy) begin
            serve <= SERVE_EMIT0;
          end
        end
        SERVE_EMIT0: begin
          if (port_free) begin
            serve <= SERVE_EMIT1;
          end
        end
        default: begin
          if (port_free) begin
            serve <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // the tpc adds of one cell's fingers go to its entry in consecutive cycles
  logic       tpc_cell_now;
  logic       emit_cell;
  logic       bus_acc;
  logic [6:0] bus_acc_entry;
  logic [15:0] held_i;

  assign tpc_cell_now = (tpc_finger >= 4'(FINGERS));

  // The emit cycle of cell 1 follows that of cell 0 once the port is free, so the cell is
  // registered from the state and the port before. The sum's operand select has a copy of its own.
  logic emit_select;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_cell <= 1'b0;
      emit_select <= 1'b0;
    end else begin
      emit_cell <= (serve == SERVE_EMIT0) ? port_free : ((serve == SERVE_EMIT1) && !port_free);
      emit_select <= (serve == SERVE_EMIT0) ? port_free : ((serve == SERVE_EMIT1) && !port_free);
    end
  end

  // A bus write of an entry comes only with the datapath quiet, when no tpc pass or emit cycle can
  // be under way, so it is tested first and reaches the accumulator file from its own register.
  always_comb begin
    acc_valid = 1'b0;
    acc_entry = 7'(7 * G) + {6'd0, tpc_cell_now};
    acc_clear = 1'b0;
    acc_i = fdpch_i;
    acc_q = fdpch_q;
    if (bus_acc) begin
      acc_valid = 1'b1;
      acc_entry = bus_acc_entry;
      acc_clear = 1'b1;
      acc_i = held_i;
      acc_q = cfg_wdata;
    end else if ((serve == SERVE_TPC) && tpc_any) begin
      acc_valid = 1'b1;
    end else if ((serve == SERVE_EMIT0) || (serve == SERVE_EMIT1)) begin
      acc_valid = tpc_clear[emit_cell];
      acc_entry = 7'(7 * G) + {6'd0, emit_cell};
      acc_clear = 1'b1;
      acc_i = '0;
      acc_q = '0;
    end
  end

  assign frontier_advance = (serve == SERVE_EMIT0) && port_free;
  assign cqi_due = frontier_advance ? cqi_clear : 2'b00;
  assign cqi_report = cqi_emit;

  // tpc record, the entry sum taken in the emit cycle and rounded over the next two
  logic        emit_valid;
  logic        emit_cell_q;
  logic [16:0] emit_total;
  logic [4:0]  emit_shift;
  logic        round_valid;
  logic        round_cell;
  logic [7:0]  tpc_rounded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_cell_q <= 1'b0;
      emit_total <= '0;
      emit_shift <= '0;
      round_valid <= 1'b0;
      round_cell <= 1'b0;
    end else begin
      emit_valid <= ((serve == SERVE_EMIT0) || (serve == SERVE_EMIT1)) && port_free && tpc_emit[emit_cell];
      emit_cell_q <= emit_cell;
      emit_total <= {tpc_i[emit_select][15], tpc_i[emit_select]} + {tpc_q[emit_select][15], tpc_q[emit_select]};
      emit_shift <= {1'b0, out_shift} + 5'd1;
      round_valid <= emit_valid;
      round_cell <= emit_cell_q;
    end
  end

  round_sat #(
    .WIDTH(17)
  ) u_tpc_round (
    .clk    (clk),
    .rst_n  (rst_n),
    .value  (emit_total),
    .shift  (emit_shift),
    .rounded(tpc_rounded)
  );

  logic tpc_soft_clk;

  clock_gate u_gate_tpc_soft (
    .clk        (clk),
    .enable     (round_valid),
    .test_enable(test_enable),
    .gated_clk  (tpc_soft_clk)
  );

  always_ff @(posedge tpc_soft_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_soft <= '0;
    end else begin
      tpc_soft <= tpc_rounded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpc_valid <= 1'b0;
      tpc_cell <= 1'b0;
    end else begin
      tpc_valid <= round_valid;
      if (round_valid) begin
        tpc_cell <= round_cell;
      end
    end
  end

  // register bus, held until no chip step or output work is in flight
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ACCESS,
    BUS_FINISH
  } bus_t;

  bus_t        bus_state;
  logic        access;
  logic        bus_write_q;
  logic [15:0] bus_addr_q;
  logic [15:0] bus_wdata_q;
  logic        quiet;
  logic        acc_target;
  logic        held_target;
  logic [3:0]  acc_finger;
  logic [2:0]  acc_slot;
  logic        bus_refused;
  logic        tpc_target;
  logic        tpc_held_target;

  assign quiet = (open_steps == 3'd0) && (serve == SERVE_IDLE) && (chain_busy == 2'b00) && !pilot_busy
               && !units_busy;
  assign bus_hold = (bus_state != BUS_IDLE);

  // The quiet flag is taken from a register, with a step that starts in the same cycle counted as
  // busy. Register writes keep new steps from starting, so a quiet datapath stays quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_quiet <= 1'b0;
    end else begin
      datapath_quiet <= quiet && !step_start;
    end
  end

  // accumulator entries reached through the bus
  assign acc_finger = (bus_addr_q[8] ? 4'(FINGERS) : 4'd0) + {1'b0, bus_addr_q[7:5]};
  assign acc_slot = 3'((bus_addr_q[4:0] - 5'd8) >> 1);
  assign acc_target = (bus_addr_q[15:9] == 7'd1) && (bus_addr_q[4:0] >= 5'h08)
                    && (bus_addr_q[4:0] <= 5'h15);
  assign held_target = acc_target && !bus_addr_q[0];
  assign tpc_target = (bus_addr_q[15:7] == 9'd2) && (bus_addr_q[5:0] == 6'h16);
  assign tpc_held_target = (bus_addr_q[15:7] == 9'd2) && (bus_addr_q[5:0] == 6'h15);

  logic        own_hit;

  assign own_hit = acc_target || tpc_target || tpc_held_target;

  // The entry write flag and the entry number are registered. The address is held for at least
  // one cycle of waiting for a quiet datapath before the access, so both are current then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_acc <= 1'b0;
      bus_acc_entry <= '0;
    end else begin
      bus_acc <= (bus_state == BUS_WAIT) && datapath_quiet && bus_write_q
               && ((acc_target && bus_addr_q[0]) || tpc_target);
      bus_acc_entry <= tpc_target ? 7'(7 * G) + {6'd0, bus_addr_q[6]}
                                  : 7'(acc_finger) * 7'd7 + 7'(acc_slot);
    end
  end

  assign cfg_valid = access;
  assign cfg_write = bus_write_q;
  assign cfg_addr = bus_addr_q;
  assign cfg_wdata = bus_wdata_q;

  // bus request copy, read data and held I value, each gated on its own load
  logic request_load;
  logic request_clk;
  logic rdata_clk;
  logic held_load;
  logic held_clk;

  assign request_load = (bus_state == BUS_IDLE) && bus_req;
  assign held_load = access && bus_write_q && (held_target || tpc_held_target);

  clock_gate u_gate_request (
    .clk        (clk),
    .enable     (request_load),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_addr_q <= '0;
      bus_wdata_q <= '0;
    end else begin
      bus_addr_q <= bus_addr;
      bus_wdata_q <= bus_wdata;
    end
  end

  clock_gate u_gate_bus_rdata (
    .clk        (clk),
    .enable     (access),
    .test_enable(test_enable),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else begin
      bus_rdata <= cfg_rdata;
    end
  end

  clock_gate u_gate_held (
    .clk        (clk),
    .enable     (held_load),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_i <= '0;
    end else begin
      held_i <= bus_wdata_q;
    end
  end

  // the access cycle is flagged from a register of its own, since the flag reaches every unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= (bus_state == BUS_WAIT) && datapath_quiet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      bus_write_q <= 1'b0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      bus_refused <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (request_load) begin
            bus_state <= BUS_WAIT;
            bus_write_q <= bus_write;
          end
        end
        BUS_WAIT: begin
          if (datapath_quiet) begin
            bus_state <= BUS_ACCESS;
          end
        end
        BUS_ACCESS: begin
          bus_state <= BUS_FINISH;
          bus_refused <= !(cfg_hit || own_hit) || cfg_error;
        end
        default: begin
          bus_state <= BUS_IDLE;
          bus_done <= 1'b1;
          bus_error <= bus_refused;
        end
      endcase
    end
  end

endmodule
