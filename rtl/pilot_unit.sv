module pilot_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [1:0]           request,
  input  logic [1:0][15:0]     h_i,
  input  logic [1:0][15:0]     h_q,
  input  logic [1:0][15:0]     x_i,
  input  logic [1:0][15:0]     x_q,
  output logic                 busy,

  input  logic [1:0]           cqi_due,
  input  logic [1:0]           cqi_take,
  input  logic [1:0]           cqi_report,
  input  logic [30*16-1:0]     cqi_thr,
  output logic                 cqi_valid,
  output logic                 cqi_cell,
  output logic [4:0]           cqi_value,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_hit
);

  localparam logic [31:0] SUM_LIMIT = 32'hFFFF_FFFF;

  // one waiting symbol per combiner chain
  logic [1:0]       slot_valid;
  logic [1:0][15:0] cell_slot_h_i;
  logic [1:0][15:0] cell_slot_h_q;
  logic [1:0][15:0] cell_slot_x_i;
  logic [1:0][15:0] cell_slot_x_q;

  // a job feeds its four operands to the squarer in consecutive cycles, and the next job may
  // follow at once
  logic             job;
  logic             job_cell;
  logic [1:0]       job_step;
  logic [1:0][16:0] job_estimate;
  logic [1:0][16:0] job_error;
  logic             take;
  logic             take_cell;

  assign take = (!job || (job_step == 2'd3)) && (|slot_valid);
  assign take_cell = !slot_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (request[c]) begin
          slot_valid[c] <= 1'b1;
        end else if (take && (take_cell == 1'(c))) begin
          slot_valid[c] <= 1'b0;
        end
      end
    end
  end

  // slot symbols, gated on their chain's request
  for (genvar c = 0; c < 2; c++) begin : g_slot
    logic [15:0] slot_h_i;
    logic [15:0] slot_h_q;
    logic [15:0] slot_x_i;
    logic [15:0] slot_x_q;
    logic        slot_h_i_clk;
    logic        slot_h_q_clk;
    logic        slot_x_i_clk;
    logic        slot_x_q_clk;

    clock_gate u_gate_slot_h_i (
      .clk        (clk),
      .enable     (request[c]),
      .test_enable(test_enable),
      .gated_clk  (slot_h_i_clk)
    );

    always_ff @(posedge slot_h_i_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_h_i <= '0;
      end else begin
        slot_h_i <= h_i[c];
      end
    end

    assign cell_slot_h_i[c] = slot_h_i;

    clock_gate u_gate_slot_h_q (
      .clk        (clk),
      .enable     (request[c]),
      .test_enable(test_enable),
      .gated_clk  (slot_h_q_clk)
    );

    always_ff @(posedge slot_h_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_h_q <= '0;
      end else begin
        slot_h_q <= h_q[c];
      end
    end

    assign cell_slot_h_q[c] = slot_h_q;

    clock_gate u_gate_slot_x_i (
      .clk        (clk),
      .enable     (request[c]),
      .test_enable(test_enable),
      .gated_clk  (slot_x_i_clk)
    );

    always_ff @(posedge slot_x_i_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_x_i <= '0;
      end else begin
        slot_x_i <= x_i[c];
      end
    end

    assign cell_slot_x_i[c] = slot_x_i;

    clock_gate u_gate_slot_x_q (
      .clk        (clk),
      .enable     (request[c]),
      .test_enable(test_enable),
      .gated_clk  (slot_x_q_clk)
    );

    always_ff @(posedge slot_x_q_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_x_q <= '0;
      end else begin
        slot_x_q <= x_q[c];
      end
    end

    assign cell_slot_x_q[c] = slot_x_q;
  end

  // operands h_i, h_q and the two errors
  logic [15:0] take_h_i;
  logic [15:0] take_h_q;
  logic [15:0] take_x_i;
  logic [15:0] take_x_q;

  assign take_h_i = cell_slot_h_i[take_cell];
  assign take_h_q = cell_slot_h_q[take_cell];
  assign take_x_i = cell_slot_x_i[take_cell];
  assign take_x_q = cell_slot_x_q[take_cell];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= 1'b0;
      job_cell <= 1'b0;
      job_step <= '0;
    end else begin
      if (take) begin
        job <= 1'b1;
        job_cell <= take_cell;
        job_step <= '0;
      end else if (job) begin
        job_step <= job_step + 2'd1;
        if (job_step == 2'd3) begin
          job <= 1'b0;
        end
      end
    end
  end

  // job operands
  // The take only selects the slot. The errors are formed in the job's first cycle from the held
  // sample and estimate, in time for their squares in its third and fourth cycles.
  logic job_estimate_clk;
  logic job_error_load;
  logic job_error_clk;

  assign job_error_load = take || (job && (job_step == 2'd0));

  clock_gate u_gate_job_estimate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_enable),
    .gated_clk  (job_estimate_clk)
  );

  always_ff @(posedge job_estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_estimate <= '0;
    end else begin
      job_estimate[0] <= {take_h_i[15], take_h_i};
      job_estimate[1] <= {take_h_q[15], take_h_q};
    end
  end

  clock_gate u_gate_job_error (
    .clk        (clk),
    .enable     (job_error_load),
    .test_enable(test_enable),
    .gated_clk  (job_error_clk)
  );

  always_ff @(posedge job_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_error <= '0;
    end else if (take) begin
      job_error[0] <= {take_x_i[15], take_x_i};
      job_error[1] <= {take_x_q[15], take_x_q};
    end else begin
      job_error[0] <= job_error[0] - job_estimate[0];
      job_error[1] <= job_error[1] - job_estimate[1];
    end
  end

  // squarer in three stages
  // The operand is split into a signed high part a (bits 16:12) and unsigned parts m (11:6) and
  // l (5:0). The six products come first, then the squares on the diagonal with 2ml and the other
  // two cross terms are summed apart, and the last stage adds the two. Each square is tagged by its
  // cell and its place in the job.
  logic        unit_clk;
  logic        cqi_running;
  logic [1:0]  report_waiting;
  logic [4:0]  square_high;
  logic [4:0]  square_high_copy;
  logic [5:0]  square_middle;
  logic [5:0]  square_middle_copy;
  logic [5:0]  square_low;
  logic [5:0]  square_low_copy;
  logic [2:0]  square_tag;
  logic        square_valid;
  logic [8:0]  partial_high;
  logic [11:0] partial_middle;
  logic [11:0] partial_low;
  logic [10:0] partial_high_middle;
  logic [10:0] partial_high_low;
  logic [11:0] partial_middle_low;
  logic [2:0]  partial_tag;
  logic        partial_valid;
  logic [33:0] diagonal_sum;
  logic [17:0] cross_sum;
  logic [2:0]  sum_tag;
  logic        sum_valid;
  logic [33:0] square;
  logic [2:0]  product_tag;
  logic        product_valid;
  logic [33:0] first_square;
  logic [22:0] increment;
  logic [1:0]  increment_kind;
  logic        increment_cell;
  logic        busy_pipe;
  logic [16:0] job_operand;

  assign job_operand = job_step[1] ? job_error[job_step[0]] : job_estimate[job_step[0]];
  assign busy_pipe = square_valid || partial_valid || sum_valid || product_valid
                   || (|increment_kind);

  // Each part is held in two copies, each copy feeding two products, so the copies must not be
  // merged.
  (* keep *)
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high <= '0;
      square_high_copy <= '0;
      square_middle <= '0;
      square_middle_copy <= '0;
      square_low <= '0;
      square_low_copy <= '0;
    end else begin
      square_high <= job_operand[16:12];
      square_high_copy <= job_operand[16:12];
      square_middle <= job_operand[11:6];
      square_middle_copy <= job_operand[11:6];
      square_low <= job_operand[5:0];
      square_low_copy <= job_operand[5:0];
    end
  end

  clock_gate u_gate (
    .clk        (clk),
    .enable     (job || take || busy_pipe || cqi_running || (|report_waiting)),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_tag <= '0;
      square_valid <= 1'b0;
      partial_high <= '0;
      partial_middle <= '0;
      partial_low <= '0;
      partial_high_middle <= '0;
      partial_high_low <= '0;
      partial_middle_low <= '0;
      partial_tag <= '0;
      partial_valid <= 1'b0;
      diagonal_sum <= '0;
      cross_sum <= '0;
      sum_tag <= '0;
      sum_valid <= 1'b0;
      square <= '0;
      product_tag <= '0;
      product_valid <= 1'b0;
      first_square <= '0;
      increment <= '0;
      increment_kind <= '0;
      increment_cell <= 1'b0;
    end else begin
      square_tag <= {job_cell, job_step};
      square_valid <= job;

      // products
      partial_high <= 9'($signed(square_high) * $signed(square_high_copy));
      partial_middle <= square_middle * square_middle_copy;
      partial_low <= square_low * square_low_copy;
      partial_high_middle <= 11'($signed(square_high) * $signed({1'b0, square_middle}));
      partial_high_low <= 11'($signed(square_high_copy) * $signed({1'b0, square_low}));
      partial_middle_low <= square_middle_copy * square_low_copy;
      partial_tag <= square_tag;
      partial_valid <= square_valid;

      // a^2, m^2 and l^2 do not overlap, so they are placed side by side
      diagonal_sum <= {1'b0, partial_high, partial_middle, partial_low}
                    + {15'd0, partial_middle_low, 7'd0};
      cross_sum <= {partial_high_middle[10], partial_high_middle, 6'd0}
                 + {{7{partial_high_low[10]}}, partial_high_low};
      sum_tag <= partial_tag;
      sum_valid <= partial_valid;

      square <= diagonal_sum + {{3{cross_sum[17]}}, cross_sum, 13'd0};
      product_tag <= sum_tag;
      product_valid <= sum_valid;
      if (product_valid && !product_tag[0]) begin
        first_square <= square;
      end
      // kind 1 adds to the signal sum, kind 2 to the noise sum
      increment <= 23'(({1'b0, first_square} + {1'b0, square}) >> 12);
      increment_kind <= '0;
      if (product_valid && product_tag[0]) begin
        increment_kind <= product_tag[1] ? 2'd2 : 2'd1;
      end
      increment_cell <= product_tag[2];
    end
  end

  // The sum that an increment goes to is read when the increment is formed, a cycle before the
  // addition and two before the write. Additions to one sum are at least four cycles apart, so the
  // value read is current.
  logic [1:0][31:0] signal;
  logic [1:0][31:0] noise;
  logic [31:0]      sum_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_before <= '0;
    end else begin
      sum_before <= product_tag[1] ? noise[product_tag[2]] : signal[product_tag[2]];
    end
  end

  // pilot sums
  // The halves are added in one cycle, the high half both with and without a carry in. The low
  // half's carry picks one of them in the next cycle, with the saturation and the write.
  logic [16:0]      total_low;
  logic [16:0]      total_high;
  logic [16:0]      total_high_carried;
  logic [1:0]       total_kind;
  logic             total_cell;
  logic [32:0]      sum_total;
  logic [31:0]      sum_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_low <= '0;
      total_high <= '0;
      total_high_carried <= '0;
      total_kind <= '0;
      total_cell <= 1'b0;
    end else begin
      total_low <= {1'b0, sum_before[15:0]} + {1'b0, increment[15:0]};
      total_high <= {1'b0, sum_before[31:16]} + {10'd0, increment[22:16]};
      total_high_carried <= 17'(({1'b0, sum_before[31:16], 1'b1} + {10'd0, increment[22:16], 1'b1}) >> 1);
      total_kind <= increment_kind;
      total_cell <= increment_cell;
    end
  end

  assign sum_total = {total_low[16] ? total_high_carried : total_high, total_low[15:0]};
  assign sum_after = sum_total[32] ? SUM_LIMIT : sum_total[31:0];

  // register access
  logic [1:0] cell_hit;
  logic [5:0] offset;

  assign offset = cfg_addr[5:0];

  always_comb begin
    cfg_hit = 1'b0;
    for (int c = 0; c < 2; c++) begin
      cell_hit[c] = cfg_valid && (cfg_addr[15:7] == 9'd2) && (cfg_addr[6] == 1'(c))
                  && (offset >= 6'h11) && (offset <= 6'h14);
      cfg_hit = cfg_hit || cell_hit[c];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_sum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        signal[c] <= '0;
        noise[c] <= '0;
      end else begin
        if ((total_kind == 2'd1) && (total_cell == 1'(c))) begin
          signal[c] <= sum_after;
        end
        if ((total_kind == 2'd2) && (total_cell == 1'(c))) begin
          noise[c] <= sum_after;
        end
        if (cqi_take[c]) begin
          signal[c] <= '0;
          noise[c] <= '0;
        end
        if (cell_hit[c] && cfg_write) begin
          case (offset)
            6'h11: signal[c][15:0] <= cfg_wdata;
            6'h12: signal[c][31:16] <= cfg_wdata;
            6'h13: noise[c][15:0] <= cfg_wdata;
            default: noise[c][31:16] <= cfg_wdata;
          endcase
        end
      end
    end
  end

  assign busy = job || (|slot_valid) || busy_pipe || (|total_kind);

  // cqi counts the thresholds with 16 x signal > threshold x noise, one threshold bit per cycle
  logic [1:0][31:0] cell_kept_signal;
  logic [1:0][31:0] cell_kept_noise;
  logic             report_cell;
  logic [31:0]      report_signal;
  logic [31:0]      report_noise;
  logic [4:0]       threshold_index;
  logic [4:0]       bit_count;
  logic [15:0]      threshold;
  logic [31:0]      addend;
  logic [47:0]      product;
  logic             above;
  logic             compared;
  logic             finished;
  logic [4:0]       count;
  logic             start_report;

  assign start_report = !cqi_running && (|report_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_waiting <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (cqi_due[c] && cqi_report[c]) begin
          report_waiting[c] <= 1'b1;
        end else if (start_report && (report_waiting[0] ? 1'b0 : 1'b1) == 1'(c)) begin
          report_waiting[c] <= 1'b0;
        end
      end
    end
  end

  // kept sums, taken once the cell's fingers have added for its report step and before they add
  // for the step after it, which may be well ahead of the report itself
  for (genvar c = 0; c < 2; c++) begin : g_kept
    logic [31:0] kept_signal;
    logic [31:0] kept_noise;
    logic        kept_signal_clk;
    logic        kept_noise_clk;

    clock_gate u_gate_kept_signal (
      .clk        (clk),
      .enable     (cqi_take[c]),
      .test_enable(test_enable),
      .gated_clk  (kept_signal_clk)
    );

    always_ff @(posedge kept_signal_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_signal <= '0;
      end else begin
        kept_signal <= signal[c];
      end
    end

    assign cell_kept_signal[c] = kept_signal;

    clock_gate u_gate_kept_noise (
      .clk        (clk),
      .enable     (cqi_take[c]),
      .test_enable(test_enable),
      .gated_clk  (kept_noise_clk)
    );

    always_ff @(posedge kept_noise_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_noise <= '0;
      end else begin
        kept_noise <= noise[c];
      end
    end

    assign cell_kept_noise[c] = kept_noise;
  end

  // addend of the next shift-and-add cycle
  // The noise is gated by the next threshold bit a cycle early, so the product's adder starts from
  // a register and the bit's fanout stays off that path.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend <= '0;
    end else if (bit_count == 5'd0) begin
      addend <= cqi_thr[16 * threshold_index + 15] ? report_noise : '0;
    end else begin
      addend <= threshold[14] ? report_noise : '0;
    end
  end

  // per threshold: load it, sixteen shift-and-add cycles, then the comparison
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cqi_running <= 1'b0;
      report_cell <= 1'b0;
      report_signal <= '0;
      report_noise <= '0;
      threshold_index <= '0;
      bit_count <= '0;
      threshold <= '0;
      product <= '0;
      above <= 1'b0;
      compared <= 1'b0;
      finished <= 1'b0;
      count <= '0;
    end else if (start_report) begin
      cqi_running <= 1'b1;
      report_cell <= !report_waiting[0];
      report_signal <= cell_kept_signal[!report_waiting[0]];
      report_noise <= cell_kept_noise[!report_waiting[0]];
      threshold_index <= '0;
      bit_count <= '0;
      compared <= 1'b0;
      finished <= 1'b0;
      count <= '0;
    end else if (cqi_running) begin
      compared <= 1'b0;
      if (compared) begin
        count <= count + {4'd0, above};
      end
      if (finished) begin
        cqi_running <= 1'b0;
      end else if (bit_count == 5'd0) begin
        threshold <= cqi_thr[16 * threshold_index +: 16];
        product <= '0;
        bit_count <= 5'd1;
      end else if (bit_count <= 5'd16) begin
        product <= (product << 1) + {16'd0, addend};
        threshold <= threshold << 1;
        bit_count <= bit_count + 5'd1;
      end else begin
        above <= ({12'd0, report_signal, 4'd0} > product);
        compared <= 1'b1;
        bit_count <= '0;
        if (threshold_index == 5'd29) begin
          finished <= 1'b1;
        end else begin
          threshold_index <= threshold_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cqi_valid <= 1'b0;
      cqi_cell <= 1'b0;
      cqi_value <= '0;
    end else begin
      cqi_valid <= cqi_running && finished;
      if (cqi_running && finished) begin
        cqi_cell <= report_cell;
        cqi_value <= count + {4'd0, above};
      end
    end
  end

endmodule
