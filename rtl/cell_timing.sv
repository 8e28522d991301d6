module cell_timing #(
  parameter int CELL = 0,
  parameter int FINGERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     step_start,
  input  logic                     step_update,
  input  logic [1:0]               step_slot,
  input  logic                     enable,
  input  logic [3:0]               tpc_pos,
  input  logic [FINGERS-1:0]       finger_active,
  input  logic [FINGERS-1:0][9:0]  finger_lag,

  output logic [15:0]              chip,
  output logic [7:0]               frame,
  output logic                     enable_step,
  output logic [9:0]               lambda,
  output logic                     pdsch_boundary,
  output logic [2:0]               boundary_subframe,

  input  logic [1:0]               info_slot,
  input  logic                     frontier_advance,
  output logic                     tpc_emit,
  output logic                     tpc_clear,
  output logic                     cqi_emit,
  output logic                     cqi_clear,
  output logic [3:0]               cqi_clear_slots,
  output logic [7:0]               phi_frame,
  output logic [15:0]              phi_chip,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [15:0]              cfg_wdata,
  output logic                     cfg_hit,
  output logic                     cfg_error,
  output logic [15:0]              cfg_rdata,
  output logic                     counter_written
);

  localparam logic [15:0] FRAME_CHIPS = 16'd38400;
  localparam logic [9:0]  NO_LAG = 10'd512;

  // The step results are computed in free-running stages. Their inputs (lags, activity, lambda,
  // chip, enable and tpc_pos) settle by phase G + 4 of a step and hold until its update at
  // phase G + 20 or later, which leaves more cycles than there are stages.
  logic       frame_boundary;
  logic [9:0] largest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_boundary <= 1'b0;
    end else begin
      frame_boundary <= 1'b0;
      for (int i = 0; i < 5; i++) begin
        if (chip == 16'(7680 * i)) begin
          frame_boundary <= 1'b1;
        end
      end
    end
  end

  // largest lag of the active fingers
  // Every pair of lags is compared at once and the activity only picks the winner, the lower
  // finger on a tie, so that the activity from the fingers passes few gates.
  logic [FINGERS-1:0] largest_pick;
  logic [9:0]         active_largest;

  always_comb begin
    largest_pick = finger_active;
    for (int f = 1; f < FINGERS; f++) begin
      for (int g = 0; g < f; g++) begin
        if (finger_lag[f] > finger_lag[g]) begin
          largest_pick[g] = largest_pick[g] && !finger_active[f];
        end else begin
          largest_pick[f] = largest_pick[f] && !finger_active[g];
        end
      end
    end
    active_largest = (|finger_active) ? '0 : NO_LAG;
    for (int f = 0; f < FINGERS; f++) begin
      active_largest = active_largest | ({10{largest_pick[f]}} & finger_lag[f]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      largest <= NO_LAG;
    end else begin
      largest <= active_largest;
    end
  end

  // frontier lag and advance
  logic [10:0] grown;
  logic [9:0]  next_lambda;
  logic [9:0]  advance;

  assign grown = {1'b0, lambda} + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lambda <= NO_LAG;
      advance <= '0;
    end else begin
      if (grown > {1'b0, largest}) begin
        next_lambda <= largest;
        advance <= 10'(grown - {1'b0, largest});
      end else begin
        next_lambda <= grown[9:0];
        advance <= '0;
      end
    end
  end

  // frontier position and its place in the slot, whose 2,560 chips are five blocks of 512
  logic [16:0] phi_raw;
  logic [15:0] phi_now;
  logic [11:0] slot_chip;
  logic [11:0] tpc_end;
  logic [12:0] distance;
  logic [11:0] since_tpc;
  logic        tpc_due;

  assign phi_raw = {1'b0, chip} + 17'd1 - {7'd0, next_lambda};
  assign tpc_end = {tpc_pos + 4'd1, 8'd0};
  assign distance = {1'b0, slot_chip} - {1'b0, tpc_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_now <= '0;
      slot_chip <= '0;
      since_tpc <= '0;
      tpc_due <= 1'b0;
    end else begin
      phi_now <= phi_raw[16] ? phi_raw[15:0] + FRAME_CHIPS : phi_raw[15:0];
      slot_chip <= {3'(phi_now[15:9] % 7'd5), phi_now[8:0]};
      since_tpc <= distance[12] ? 12'(distance + 13'd2560) : distance[11:0];
      tpc_due <= (since_tpc < {2'd0, advance});
    end
  end

  // per step results, kept until the step has been served
  logic [3:0][9:0] advance_kept;
  logic [3:0]      tpc_emit_kept;
  logic [3:0]      tpc_clear_kept;
  logic [3:0]      cqi_emit_kept;
  logic [3:0]      cqi_clear_kept;

  assign tpc_emit = tpc_emit_kept[info_slot];
  assign tpc_clear = tpc_clear_kept[info_slot];
  assign cqi_emit = cqi_emit_kept[info_slot];
  assign cqi_clear = cqi_clear_kept[info_slot];
  assign cqi_clear_slots = cqi_clear_kept;

  // register access
  logic        cell_hit;
  logic [5:0]  offset;
  logic        chip_write;
  logic        frame_write;
  logic        lambda_write;

  assign cell_hit = cfg_valid && (cfg_addr[15:7] == 9'd2) && (cfg_addr[6] == CELL[0]);
  assign offset = cfg_addr[5:0];

  always_comb begin
    cfg_hit = 1'b0;
    cfg_error = 1'b0;
    cfg_rdata = '0;
    chip_write = 1'b0;
    frame_write = 1'b0;
    lambda_write = 1'b0;
    if (cell_hit) begin
      case (offset)
        6'h03: begin
          cfg_hit = 1'b1;
          cfg_rdata = chip;
          if (cfg_write) begin
            cfg_error = (cfg_wdata >= FRAME_CHIPS);
            chip_write = !cfg_error;
          end
        end
        6'h04: begin
          cfg_hit = 1'b1;
          cfg_rdata = {8'd0, frame};
          frame_write = cfg_write;
        end
        6'h10: begin
          cfg_hit = 1'b1;
          if (cfg_write) begin
            cfg_error = (cfg_wdata[9:0] > NO_LAG);
            lambda_write = !cfg_error;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign counter_written = chip_write || frame_write;

  // after a write the frontier restarts from the counters as phi = next position - lambda
  logic        rebase;
  logic [16:0] base_raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase <= 1'b0;
    end else begin
      rebase <= chip_write || frame_write || lambda_write;
    end
  end

  assign base_raw = {1'b0, chip} - {7'd0, lambda};

  logic [16:0] moved;

  assign moved = {1'b0, phi_chip} + {7'd0, advance_kept[info_slot]};

  // The wrap of the position by the advance of the step in service is found a cycle ahead, in a
  // free-running register, so that the frame's clock gate enable does not carry the sum. No input
  // changes in the cycle before an advance: a counter write comes with no step open, advances are
  // at least five cycles apart, the step in service changes at least five cycles before its
  // advance, and a step's advance is kept before its service starts and not rewritten during it.
  logic phi_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_wrap <= 1'b0;
    end else begin
      phi_wrap <= moved >= {1'b0, FRAME_CHIPS};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_step <= 1'b0;
      tpc_emit_kept <= '0;
      tpc_clear_kept <= '0;
      cqi_emit_kept <= '0;
      cqi_clear_kept <= '0;
    end else begin
      if (step_start) begin
        enable_step <= enable;
      end
      if (step_update) begin
        tpc_clear_kept[step_slot] <= tpc_due;
        tpc_emit_kept[step_slot] <= tpc_due && enable_step;
        cqi_clear_kept[step_slot] <= frame_boundary;
        cqi_emit_kept[step_slot] <= frame_boundary && enable_step;
      end
    end
  end

  // kept advance, one gate for each slot
  for (genvar p = 0; p < 4; p++) begin : g_kept
    logic kept_clk;

    clock_gate u_gate_advance_kept (
      .clk        (clk),
      .enable     (step_update && step_slot == 2'(p)),
      .test_enable(test_enable),
      .gated_clk  (kept_clk)
    );

    always_ff @(posedge kept_clk or negedge rst_n) begin
      if (!rst_n) begin
        advance_kept[p] <= '0;
      end else begin
        advance_kept[p] <= advance;
      end
    end
  end

  // counters, stepped on each update and loaded by register writes
  // The subframe boundary of a chip step is registered with the counter, from the written value or
  // from the count before the boundary, so that it leaves the block without a compare.
  logic frame_wrap;
  logic chip_clk;
  logic frame_clk;
  logic lambda_clk;

  assign frame_wrap = step_update && (chip == FRAME_CHIPS - 16'd1);

  clock_gate u_gate_chip (
    .clk        (clk),
    .enable     (step_update || chip_write),
    .test_enable(test_enable),
    .gated_clk  (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      pdsch_boundary <= 1'b0;
      boundary_subframe <= '0;
    end else begin
      if (chip_write) begin
        chip <= cfg_wdata;
      end else if (chip == FRAME_CHIPS - 16'd1) begin
        chip <= '0;
      end else begin
        chip <= chip + 16'd1;
      end
      pdsch_boundary <= 1'b0;
      boundary_subframe <= '0;
      for (int i = 0; i < 5; i++) begin
        if (chip_write ? (cfg_wdata == 16'(7680 * i + 5120)) : (chip == 16'(7680 * i + 5119))) begin
          pdsch_boundary <= 1'b1;
          boundary_subframe <= 3'(i);
        end
      end
    end
  end

  clock_gate u_gate_frame (
    .clk        (clk),
    .enable     (frame_wrap || frame_write),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (frame_write) begin
      frame <= cfg_wdata[7:0];
    end else begin
      frame <= frame + 8'd1;
    end
  end

  clock_gate u_gate_lambda (
    .clk        (clk),
    .enable     (step_update || lambda_write),
    .test_enable(test_enable),
    .gated_clk  (lambda_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= NO_LAG;
    end else if (lambda_write) begin
      lambda <= cfg_wdata[9:0];
    end else begin
      lambda <= next_lambda;
    end
  end

  // frontier position
  // The frame register loads only when the advance crosses a frame end, so its enable carries the
  // wrap.
  logic phi_chip_clk;
  logic phi_frame_clk;

  clock_gate u_gate_phi_chip (
    .clk        (clk),
    .enable     (frontier_advance || rebase),
    .test_enable(test_enable),
    .gated_clk  (phi_chip_clk)
  );

  always_ff @(posedge phi_chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_chip <= 16'd37888;
    end else if (rebase) begin
      phi_chip <= base_raw[16] ? base_raw[15:0] + FRAME_CHIPS : base_raw[15:0];
    end else if (phi_wrap) begin
      phi_chip <= 16'(moved - {1'b0, FRAME_CHIPS});
    end else begin
      phi_chip <= moved[15:0];
    end
  end

  clock_gate u_gate_phi_frame (
    .clk        (clk),
    .enable     ((frontier_advance && phi_wrap) || rebase),
    .test_enable(test_enable),
    .gated_clk  (phi_frame_clk)
  );

  always_ff @(posedge phi_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_frame <= 8'd255;
    end else if (rebase) begin
      phi_frame <= base_raw[16] ? frame - 8'd1 : frame;
    end else begin
      phi_frame <= phi_frame + 8'd1;
    end
  end

endmodule
