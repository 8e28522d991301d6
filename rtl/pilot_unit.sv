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
  logic [1:0][15:0] slot_h_i;
  logic [1:0][15:0] slot_h_q;
  logic [1:0][15:0] slot_x_i;
  logic [1:0][15:0] slot_x_q;

  logic             job;
  logic             job_cell;
  logic [2:0]       job_step;
  logic             take;
  logic             take_cell;

  assign take = !job && (|slot_valid);
  assign take_cell = !slot_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_h_i <= '0;
      slot_h_q <= '0;
      slot_x_i <= '0;
      slot_x_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (request[c]) begin
          slot_valid[c] <= 1'b1;
          slot_h_i[c] <= h_i[c];
          slot_h_q[c] <= h_q[c];
          slot_x_i[c] <= x_i[c];
          slot_x_q[c] <= x_q[c];
        end else if (take && (take_cell == 1'(c))) begin
          slot_valid[c] <= 1'b0;
        end
      end
    end
  end

  // squares of h_i, h_q and the two errors in series through one multiplier
  logic [16:0] error_i;
  logic [16:0] error_q;
  logic [16:0] operand;
  logic [16:0] square_in;
  logic [33:0] square;
  logic [33:0] first_square;
  logic [34:0] pair;
  logic [22:0] increment;

  logic [15:0] job_h_i;
  logic [15:0] job_h_q;
  logic [15:0] job_x_i;
  logic [15:0] job_x_q;

  assign job_h_i = slot_h_i[job_cell];
  assign job_h_q = slot_h_q[job_cell];
  assign job_x_i = slot_x_i[job_cell];
  assign job_x_q = slot_x_q[job_cell];
  assign error_i = {job_x_i[15], job_x_i} - {job_h_i[15], job_h_i};
  assign error_q = {job_x_q[15], job_x_q} - {job_h_q[15], job_h_q};

  always_comb begin
    case (job_step)
      3'd0: operand = {job_h_i[15], job_h_i};
      3'd1: operand = {job_h_q[15], job_h_q};
      3'd2: operand = error_i;
      default: operand = error_q;
    endcase
  end

  assign pair = {1'b0, first_square} + {1'b0, square};
  assign increment = 23'(pair >> 12);

  logic unit_clk;
  logic cqi_running;
  logic [1:0] report_waiting;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (job || take || cqi_running || (|report_waiting)),
    .test_enable(test_enable),
    .gated_clk  (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_in <= '0;
      square <= '0;
      first_square <= '0;
    end else begin
      square_in <= operand;
      square <= 34'($signed(square_in) * $signed(square_in));
      if ((job_step == 3'd2) || (job_step == 3'd4)) begin
        first_square <= square;
      end
    end
  end

  // pilot sums
  logic [1:0][31:0] signal;
  logic [1:0][31:0] noise;
  logic             add_signal;
  logic             add_noise;

  assign add_signal = job && (job_step == 3'd3);
  assign add_noise = job && (job_step == 3'd5);

  logic [31:0] sum_before;
  logic [32:0] sum_total;
  logic [31:0] sum_after;

  assign sum_before = (job_step == 3'd3) ? signal[job_cell] : noise[job_cell];
  assign sum_total = {1'b0, sum_before} + 33'(increment);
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
        job_step <= job_step + 3'd1;
        if (job_step == 3'd5) begin
          job <= 1'b0;
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_sum
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        signal[c] <= '0;
        noise[c] <= '0;
      end else begin
        if (add_signal && (job_cell == 1'(c))) begin
          signal[c] <= sum_after;
        end
        if (add_noise && (job_cell == 1'(c))) begin
          noise[c] <= sum_after;
        end
        if (cqi_due[c]) begin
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

  assign busy = job || (|slot_valid);

  // cqi counts the thresholds with 16 x signal > threshold x noise, one threshold bit per cycle
  logic [1:0][31:0] kept_signal;
  logic [1:0][31:0] kept_noise;
  logic             report_cell;
  logic [4:0]       threshold_index;
  logic [4:0]       bit_index;
  logic [47:0]      product;
  logic [4:0]       count;
  logic [15:0]      threshold;
  logic [47:0]      product_next;
  logic             above;
  logic             start_report;

  assign threshold = cqi_thr[16 * threshold_index +: 16];
  assign product_next = (product << 1) + (threshold[bit_index[3:0]] ? {16'd0, kept_noise[report_cell]} : 48'd0);
  assign above = ({12'd0, kept_signal[report_cell], 4'd0} > product_next);
  assign start_report = !cqi_running && (|report_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_waiting <= '0;
      kept_signal <= '0;
      kept_noise <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (cqi_due[c] && cqi_report[c]) begin
          report_waiting[c] <= 1'b1;
          kept_signal[c] <= signal[c];
          kept_noise[c] <= noise[c];
        end else if (start_report && (report_waiting[0] ? 1'b0 : 1'b1) == 1'(c)) begin
          report_waiting[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cqi_running <= 1'b0;
      report_cell <= 1'b0;
      threshold_index <= '0;
      bit_index <= '0;
      product <= '0;
      count <= '0;
    end else if (start_report) begin
      cqi_running <= 1'b1;
      report_cell <= !report_waiting[0];
      threshold_index <= '0;
      bit_index <= 5'd15;
      product <= '0;
      count <= '0;
    end else if (cqi_running) begin
      if (bit_index == 5'd0) begin
        product <= '0;
        bit_index <= 5'd15;
        count <= count + {4'd0, above};
        if (threshold_index == 5'd29) begin
          cqi_running <= 1'b0;
        end else begin
          threshold_index <= threshold_index + 5'd1;
        end
      end else begin
        product <= product_next;
        bit_index <= bit_index - 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cqi_valid <= 1'b0;
      cqi_cell <= 1'b0;
      cqi_value <= '0;
    end else begin
      cqi_valid <= cqi_running && (bit_index == 5'd0) && (threshold_index == 5'd29);
      cqi_cell <= report_cell;
      cqi_value <= count + {4'd0, above};
    end
  end

endmodule
