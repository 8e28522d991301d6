module finger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        step_start,
  input  logic [2:0]  step_tag,
  input  logic [15:0] cell_chip,
  input  logic [3:0]  cell_frame,
  input  logic        cell_enable,
  input  logic [9:0]  lambda,

  input  logic        cfg_enable,
  input  logic        cfg_resume,
  input  logic        cfg_arm,
  input  logic [10:0] cfg_delay,
  input  logic [9:0]  cfg_lag,
  input  logic [15:0] cfg_start,
  input  logic [17:0] cfg_code_x,
  input  logic [17:0] cfg_code_y,
  input  logic [17:0] cell_x0,

  output logic [10:0] delay,
  input  logic        sample_strobe,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,

  output logic        running,
  output logic        armed,
  output logic        active,
  output logic [9:0]  lag,

  output logic        pending,
  output logic [2:0]  pending_tag,
  output logic        add_ok,
  output logic        valid128,
  output logic        valid256,
  output logic [11:0] symbol_done,
  output logic [3:0]  frame_done,
  input  logic        service_done,
  input  logic [3:0]  read_code,
  output logic [12:0] read_i,
  output logic [12:0] read_q
);

  localparam logic [15:0] FRAME_CHIPS = 16'd38400;
  localparam logic [11:0] LAST_SYMBOL = 12'd2399;

  logic [11:0] symbol;
  logic [3:0]  chip;
  logic [3:0]  frame;
  logic        processing;
  logic        starting;
  logic        resume;
  logic        sweep128;
  logic        sweep256;

  // The assignment is taken in the cycle after the step starts, phase 0, which is still ahead of
  // the finger's first sample read at phase 1. The start pulse is registered here so that it does
  // not fan out from the step control to every finger register, and a second copy drives only the
  // clock gate enables, which must settle before the gates' earlier clock. The copies must not be
  // merged.
  logic step_begin;
  logic step_begin_gate;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_begin <= 1'b0;
      step_begin_gate <= 1'b0;
    end else begin
      step_begin <= step_start;
      step_begin_gate <= step_start;
    end
  end

  // assignment at the start of a chip step
  logic [16:0] lagged;
  logic [15:0] lagged_chip;
  logic        stop_now;
  logic        still_running;
  logic        start_now;
  logic        disarm_now;

  assign lagged = {1'b0, cell_chip} - {7'd0, cfg_lag};
  assign lagged_chip = lagged[16] ? lagged[15:0] + FRAME_CHIPS : lagged[15:0];

  // The start position match is registered. The cell counter and the lag and start registers
  // change at least one cycle before an assignment is taken, so the match is current then.
  logic start_match;
  logic start_borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_match <= 1'b0;
      start_borrow <= 1'b0;
    end else begin
      start_match <= (lagged_chip == cfg_start);
      start_borrow <= lagged[16];
    end
  end

  assign stop_now = running && armed && (chip == 4'd0);
  assign still_running = running && !stop_now;
  assign start_now = armed && !still_running && cfg_enable && start_match;
  assign disarm_now = armed && !still_running && !cfg_enable;

  // chip processing
  logic        work;
  logic        frame_end;
  logic        gold_a;
  logic        gold_b;
  logic [8:0]  wide_i;
  logic [8:0]  wide_q;
  logic [8:0]  chip_i;
  logic [8:0]  chip_q;
  logic        now_active;

  assign work = sample_strobe && processing;
  assign frame_end = (symbol == LAST_SYMBOL) && (chip == 4'd15);
  assign wide_i = {sample_i[7], sample_i};
  assign wide_q = {sample_q[7], sample_q};

  always_comb begin
    case ({gold_a, gold_b})
      2'b00: begin
        chip_i = wide_i;
        chip_q = wide_q;
      end
      2'b01: begin
        chip_i = -wide_q;
        chip_q = wide_i;
      end
      2'b10: begin
        chip_i = wide_q;
        chip_q = -wide_i;
      end
      default: begin
        chip_i = -wide_i;
        chip_q = -wide_q;
      end
    endcase
  end

  assign now_active = (chip == 4'd0) ? cell_enable : active;

  gold_code u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .load       ((step_begin && start_now) || (work && frame_end)),
    .advance    (work),
    .load_x     (work ? cell_x0 : cfg_code_x),
    .load_y     (work ? 18'h3FFFF : cfg_code_y),
    .code_a     (gold_a),
    .code_b     (gold_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      armed <= 1'b0;
      active <= 1'b0;
      processing <= 1'b0;
      starting <= 1'b0;
      resume <= 1'b0;
      sweep128 <= 1'b0;
      sweep256 <= 1'b0;
    end else begin
      if (step_begin) begin
        processing <= still_running || start_now;
        starting <= start_now;
        if (stop_now) begin
          running <= 1'b0;
          active <= 1'b0;
        end
        if (start_now) begin
          running <= 1'b1;
          resume <= cfg_resume;
        end
        if (start_now || disarm_now) begin
          armed <= 1'b0;
        end
      end else if (work) begin
        processing <= 1'b0;
        if (chip == 4'd0) begin
          active <= cell_enable;
          if (symbol[2:0] == 3'd0) begin
            sweep128 <= cell_enable;
          end else if (starting) begin
            sweep128 <= cell_enable && resume;
          end else begin
            sweep128 <= sweep128 && cell_enable;
          end
          if (symbol[3:0] == 4'd0) begin
            sweep256 <= cell_enable;
          end else if (starting) begin
            sweep256 <= cell_enable && resume;
          end else begin
            sweep256 <= sweep256 && cell_enable;
          end
        end
      end
      // an arm written in the cycle of a step start counts for the next step
      if (cfg_arm) begin
        armed <= 1'b1;
      end
    end
  end

  // position registers, each gated on its own load
  logic start_load;
  logic chip_load;
  logic symbol_load;
  logic frame_load;
  logic delay_clk;
  logic lag_clk;
  logic chip_clk;
  logic symbol_clk;
  logic frame_clk;

  assign start_load = step_begin_gate && start_now;
  assign chip_load = start_load || (!step_begin_gate && work);
  assign symbol_load = start_load || (!step_begin_gate && work && (chip == 4'd15));
  assign frame_load = start_load || (!step_begin_gate && work && frame_end);

  clock_gate u_gate_delay (
    .clk        (clk),
    .enable     (start_load),
    .test_enable(test_enable),
    .gated_clk  (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= cfg_delay;
    end
  end

  clock_gate u_gate_lag (
    .clk        (clk),
    .enable     (start_load),
    .test_enable(test_enable),
    .gated_clk  (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else begin
      lag <= cfg_lag;
    end
  end

  clock_gate u_gate_chip (
    .clk        (clk),
    .enable     (chip_load),
    .test_enable(test_enable),
    .gated_clk  (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
    end else if (step_begin) begin
      chip <= 4'd0;
    end else begin
      chip <= chip + 4'd1;
    end
  end

  clock_gate u_gate_symbol (
    .clk        (clk),
    .enable     (symbol_load),
    .test_enable(test_enable),
    .gated_clk  (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
    end else if (step_begin) begin
      symbol <= cfg_start[15:4];
    end else if (frame_end) begin
      symbol <= '0;
    end else begin
      symbol <= symbol + 12'd1;
    end
  end

  clock_gate u_gate_frame (
    .clk        (clk),
    .enable     (frame_load),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (step_begin) begin
      frame <= cell_frame - {3'd0, start_borrow};
    end else begin
      frame <= frame + 4'd1;
    end
  end

  // finished symbol held for the combiner
  logic done_load;
  logic symbol_done_clk;
  logic frame_done_clk;

  assign done_load = work && (chip == 4'd15) && now_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_tag <= '0;
      add_ok <= 1'b0;
      valid128 <= 1'b0;
      valid256 <= 1'b0;
    end else if (done_load) begin
      pending <= 1'b1;
      pending_tag <= step_tag;
      add_ok <= (lag <= lambda);
      valid128 <= sweep128;
      valid256 <= sweep256;
    end else if (service_done) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_gate_symbol_done (
    .clk        (clk),
    .enable     (done_load),
    .test_enable(test_enable),
    .gated_clk  (symbol_done_clk)
  );

  always_ff @(posedge symbol_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_done <= '0;
    end else begin
      symbol_done <= symbol;
    end
  end

  clock_gate u_gate_frame_done (
    .clk        (clk),
    .enable     (done_load),
    .test_enable(test_enable),
    .gated_clk  (frame_done_clk)
  );

  always_ff @(posedge frame_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= '0;
    end else begin
      frame_done <= frame;
    end
  end

  // transform, clocked only while it rotates
  logic fht_busy;
  logic bank_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (fht_busy),
    .test_enable(test_enable),
    .gated_clk  (bank_clk)
  );

  fht16 u_fht (
    .clk        (clk),
    .bank_clk   (bank_clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .capture    (work),
    .chip_index (chip),
    .chip_i     (chip_i),
    .chip_q     (chip_q),
    .read_code  (read_code),
    .read_i     (read_i),
    .read_q     (read_q),
    .busy       (fht_busy)
  );

endmodule
