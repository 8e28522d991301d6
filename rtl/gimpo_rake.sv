module gimpo_rake #(
  parameter int FINGERS = 3,
  parameter int LEAK_SHIFT = 3,
  parameter logic [5:0] NODE_ID = 6'h01
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  output logic        sym_valid,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic        sym_cell,
  output logic        sym_chan,
  output logic [2:0]  sym_code,
  output logic [8:0]  sym_index,

  output logic        cqi_valid,
  output logic        cqi_cell,
  output logic [4:0]  cqi_value,

  output logic        tpc_valid,
  output logic        tpc_cell,
  output logic [7:0]  tpc_soft,

  output logic        harq_valid,
  output logic        harq_cell,
  output logic [2:0]  harq_subframe,
  output logic        harq_last,
  output logic        harq_first,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_frame,
  output logic [15:0] ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int G = 2 * FINGERS;

  // the chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_sync_rst_n;

  reset_sync u_rst_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // register ring and register file
  logic        datapath_quiet;
  logic        config_hold;
  logic        hs_req;
  logic        hs_write;
  logic [15:0] hs_addr;
  logic [15:0] hs_wdata;
  logic        hs_ack;
  logic [15:0] hs_rdata;
  logic        hs_error;

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_error       (hs_error),
    .core_rst_n     (core_rst_n)
  );

  logic             bus_req;
  logic             bus_write;
  logic [15:0]      bus_addr;
  logic [15:0]      bus_wdata;
  logic             bus_done;
  logic             bus_error;
  logic [15:0]      bus_rdata;
  logic             mem_req;
  logic [2:0]       mem_select;
  logic [7:0]       mem_word;
  logic [63:0]      mem_data;
  logic             mem_done;
  logic [1:0]       cell_enable;
  logic [2*18-1:0]  cell_x0;
  logic [2*4*7-1:0] scch_code;
  logic [2*5*4-1:0] pdsch_code;
  logic [2*8-1:0]   fdpch_code;
  logic [2*4-1:0]   tpc_pos;
  logic [3:0]       out_shift;
  logic [30*16-1:0] cqi_thr;
  logic [G-1:0]     finger_enable;
  logic [G-1:0]     finger_resume;
  logic [G-1:0]     finger_arm;
  logic [G*11-1:0]  finger_delay;
  logic [G*10-1:0]  finger_lag;
  logic [G*16-1:0]  finger_start;
  logic [G*18-1:0]  finger_code_x;
  logic [G*18-1:0]  finger_code_y;
  logic [G-1:0]     finger_running;
  logic [G-1:0]     finger_armed;
  logic [G-1:0]     finger_active;
  logic             sweep;
  logic             serving;
  logic             owner;
  logic             act_armed;
  logic             act_awaited;
  logic             act_cancelled;
  logic             act_completed;

  reg_file #(
    .FINGERS    (FINGERS),
    .LEAK_SHIFT (LEAK_SHIFT)
  ) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .hs_req           (hs_req),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .hs_error         (hs_error),
    .bus_req          (bus_req),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_rdata        (bus_rdata),
    .mem_req          (mem_req),
    .mem_select       (mem_select),
    .mem_word         (mem_word),
    .mem_data         (mem_data),
    .mem_done         (mem_done),
    .cell_enable      (cell_enable),
    .cell_x0          (cell_x0),
    .scch_code        (scch_code),
    .pdsch_code       (pdsch_code),
    .fdpch_code       (fdpch_code),
    .tpc_pos          (tpc_pos),
    .out_shift        (out_shift),
    .cqi_thr          (cqi_thr),
    .finger_enable    (finger_enable),
    .finger_resume    (finger_resume),
    .finger_arm       (finger_arm),
    .finger_delay     (finger_delay),
    .finger_lag       (finger_lag),
    .finger_start     (finger_start),
    .finger_code_x    (finger_code_x),
    .finger_code_y    (finger_code_y),
    .finger_running   (finger_running),
    .finger_armed     (finger_armed),
    .finger_active    (finger_active),
    .status_sweep     (sweep),
    .status_serving   (serving),
    .status_owner     (owner),
    .status_armed     (act_armed),
    .status_awaited   (act_awaited),
    .status_cancelled (act_cancelled),
    .status_completed (act_completed),
    .datapath_quiet   (datapath_quiet),
    .config_hold      (config_hold)
  );

  // chip step control
  logic [1:0][FINGERS-1:0]        pending;
  logic [1:0][FINGERS-1:0][2:0]   pending_tag;
  logic [7:0]             sweep_word;
  logic                   samples_ready;
  logic                   step_start;
  logic [5:0]             phase;
  logic [2:0]             step_tag;
  logic                   step_update;
  logic [1:0]             chain_start;
  logic [1:0]             service_slot;
  logic [1:0][2:0]        chain_tag;
  logic [1:0]             chain_busy;
  logic [1:0][3:0][FINGERS-1:0] tpc_mask;
  logic                   pilot_busy;
  logic                   units_busy;
  logic [1:0]             tpc_emit;
  logic [1:0]             tpc_clear;
  logic [1:0]             cqi_emit;
  logic [1:0]             cqi_clear;
  logic [1:0][3:0]        cqi_clear_slots;
  logic                   frontier_advance;
  logic [1:0]             cqi_due;
  logic [1:0]             cqi_take;
  logic [1:0]             cqi_report;
  logic [2:0]             acc_valid;
  logic [2:0][6:0]        acc_entry;
  logic [2:0]             acc_clear;
  logic [2:0]             acc_negate;
  logic [2:0]             acc_leaky;
  logic [2:0][15:0]       acc_i;
  logic [2:0][15:0]       acc_q;
  logic [15:0]            acc_result_i;
  logic [15:0]            acc_result_q;
  logic [1:0][3:0]        h_finger;
  logic [1:0][15:0]       h_i;
  logic [1:0][15:0]       h_q;
  logic [3:0]             fdpch_finger;
  logic [15:0]            fdpch_i;
  logic [15:0]            fdpch_q;
  logic [1:0][15:0]       tpc_i;
  logic [1:0][15:0]       tpc_q;
  logic                   cfg_valid;
  logic                   cfg_write;
  logic [15:0]            cfg_addr;
  logic [15:0]            cfg_wdata;
  logic                   cfg_hit;
  logic                   cfg_error;
  logic [15:0]            cfg_rdata;

  step_control #(
    .FINGERS (FINGERS)
  ) u_step (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .sweep            (sweep),
    .sweep_word       (sweep_word),
    .samples_ready    (samples_ready),
    .step_start       (step_start),
    .phase            (phase),
    .step_tag         (step_tag),
    .step_update      (step_update),
    .chain_start      (chain_start),
    .chain_tag        (chain_tag),
    .service_slot     (service_slot),
    .chain_busy       (chain_busy),
    .chain_request    (acc_valid[1:0]),
    .finger_pending   (pending),
    .finger_tag       (pending_tag),
    .tpc_mask         (tpc_mask),
    .pilot_busy       (pilot_busy),
    .units_busy       (units_busy),
    .tpc_emit         (tpc_emit),
    .tpc_clear        (tpc_clear),
    .cqi_emit         (cqi_emit),
    .cqi_clear        (cqi_clear),
    .cqi_clear_slots  (cqi_clear_slots),
    .frontier_advance (frontier_advance),
    .cqi_due          (cqi_due),
    .cqi_take         (cqi_take),
    .cqi_report       (cqi_report),
    .acc_valid        (acc_valid[2]),
    .acc_entry        (acc_entry[2]),
    .acc_clear        (acc_clear[2]),
    .acc_i            (acc_i[2]),
    .acc_q            (acc_q[2]),
    .fdpch_finger     (fdpch_finger),
    .fdpch_i          (fdpch_i),
    .fdpch_q          (fdpch_q),
    .tpc_i            (tpc_i),
    .tpc_q            (tpc_q),
    .out_shift        (out_shift),
    .tpc_valid        (tpc_valid),
    .tpc_cell         (tpc_cell),
    .tpc_soft         (tpc_soft),
    .bus_req          (bus_req),
    .config_hold      (config_hold),
    .datapath_quiet   (datapath_quiet),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_error        (bus_error),
    .bus_rdata        (bus_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_hit          (cfg_hit),
    .cfg_error        (cfg_error),
    .cfg_rdata        (cfg_rdata)
  );

  assign acc_negate[2] = 1'b0;
  assign acc_leaky[2] = 1'b0;

  // sample buffer
  logic [G-1:0][10:0] running_delay;
  logic [G-1:0]       sample_strobe;
  logic [7:0]         sample_i;
  logic [7:0]         sample_q;
  logic [6:0]         mem_to;
  logic [6:0]         mem_finished;
  logic               smp_busy;
  logic               smp_hit;
  logic               smp_ram_req;
  logic               smp_ram_write;
  logic [7:0]         smp_ram_addr;
  logic [63:0]        smp_ram_wdata;
  logic [63:0]        smp_ram_wmask;
  logic [63:0]        smp_ram_rdata;

  always_comb begin
    mem_to = '0;
    mem_to[mem_select] = mem_req;
  end

  assign mem_done = |mem_finished;

  sample_buffer #(
    .FINGERS (FINGERS)
  ) u_smp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_ready     (smp_ready),
    .sweep         (sweep),
    .sweep_word    (sweep_word),
    .step_start    (step_start),
    .phase         (phase),
    .samples_ready (samples_ready),
    .finger_delay  (running_delay),
    .sample_strobe (sample_strobe),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .mem_req       (mem_to[0]),
    .mem_word      (mem_word),
    .mem_data      (mem_data),
    .mem_done      (mem_finished[0]),
    .busy          (smp_busy),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_hit       (smp_hit),
    .ram_req       (smp_ram_req),
    .ram_write     (smp_ram_write),
    .ram_addr      (smp_ram_addr),
    .ram_wdata     (smp_ram_wdata),
    .ram_wmask     (smp_ram_wmask),
    .ram_rdata     (smp_ram_rdata)
  );

  sram_256x64 u_sample_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (smp_ram_req),
    .write       (smp_ram_write),
    .addr        (smp_ram_addr),
    .wdata       (smp_ram_wdata),
    .wmask       (smp_ram_wmask),
    .rdata       (smp_ram_rdata)
  );

  // cell timing
  logic [1:0][15:0]          cell_chip;
  logic [1:0][7:0]           cell_frame;
  logic [1:0]                enable_step;
  logic [1:0][9:0]           lambda;
  logic [1:0]                pdsch_boundary;
  logic [1:0][2:0]           boundary_subframe;
  logic [1:0][7:0]           phi_frame;
  logic [1:0][15:0]          phi_chip;
  logic [1:0]                counter_written;
  logic [1:0]                timing_hit;
  logic [1:0]                timing_error;
  logic [1:0][15:0]          timing_rdata;
  logic [1:0][FINGERS-1:0]   lag_active;
  logic [1:0][FINGERS-1:0][9:0] lag;

  cell_timing #(
    .CELL    (0),
    .FINGERS (FINGERS)
  ) u_timing_0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .step_start        (step_start),
    .step_update       (step_update),
    .step_slot         (step_tag[1:0]),
    .enable            (cell_enable[0]),
    .tpc_pos           (tpc_pos[3:0]),
    .finger_active     (lag_active[0]),
    .finger_lag        (lag[0]),
    .chip              (cell_chip[0]),
    .frame             (cell_frame[0]),
    .enable_step       (enable_step[0]),
    .lambda            (lambda[0]),
    .pdsch_boundary    (pdsch_boundary[0]),
    .boundary_subframe (boundary_subframe[0]),
    .info_slot         (service_slot),
    .frontier_advance  (frontier_advance),
    .tpc_emit          (tpc_emit[0]),
    .tpc_clear         (tpc_clear[0]),
    .cqi_emit          (cqi_emit[0]),
    .cqi_clear         (cqi_clear[0]),
    .cqi_clear_slots   (cqi_clear_slots[0]),
    .phi_frame         (phi_frame[0]),
    .phi_chip          (phi_chip[0]),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_hit           (timing_hit[0]),
    .cfg_error         (timing_error[0]),
    .cfg_rdata         (timing_rdata[0]),
    .counter_written   (counter_written[0])
  );

  cell_timing #(
    .CELL    (1),
    .FINGERS (FINGERS)
  ) u_timing_1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .step_start        (step_start),
    .step_update       (step_update),
    .step_slot         (step_tag[1:0]),
    .enable            (cell_enable[1]),
    .tpc_pos           (tpc_pos[7:4]),
    .finger_active     (lag_active[1]),
    .finger_lag        (lag[1]),
    .chip              (cell_chip[1]),
    .frame             (cell_frame[1]),
    .enable_step       (enable_step[1]),
    .lambda            (lambda[1]),
    .pdsch_boundary    (pdsch_boundary[1]),
    .boundary_subframe (boundary_subframe[1]),
    .info_slot         (service_slot),
    .frontier_advance  (frontier_advance),
    .tpc_emit          (tpc_emit[1]),
    .tpc_clear         (tpc_clear[1]),
    .cqi_emit          (cqi_emit[1]),
    .cqi_clear         (cqi_clear[1]),
    .cqi_clear_slots   (cqi_clear_slots[1]),
    .phi_frame         (phi_frame[1]),
    .phi_chip          (phi_chip[1]),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_hit           (timing_hit[1]),
    .cfg_error         (timing_error[1]),
    .cfg_rdata         (timing_rdata[1]),
    .counter_written   (counter_written[1])
  );

  // fingers
  logic [1:0][FINGERS-1:0]        add_ok;
  logic [1:0][FINGERS-1:0]        valid128;
  logic [1:0][FINGERS-1:0]        valid256;
  logic [1:0][FINGERS-1:0][11:0]  symbol_done;
  logic [1:0][FINGERS-1:0][3:0]   frame_done;
  logic [1:0][FINGERS-1:0][12:0]  read_i;
  logic [1:0][FINGERS-1:0][12:0]  read_q;
  logic [1:0][FINGERS-1:0]        service_done;
  logic [1:0][FINGERS-1:0][3:0]   read_code;

  for (genvar c = 0; c < 2; c++) begin : g_cell
    for (genvar f = 0; f < FINGERS; f++) begin : g_finger
      localparam int GLOBAL = c * FINGERS + f;

      finger u_finger (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .step_start     (step_start),
        .step_tag       (step_tag),
        .cell_chip      (cell_chip[c]),
        .cell_frame     (cell_frame[c][3:0]),
        .cell_enable    (enable_step[c]),
        .lambda         (lambda[c]),
        .cfg_enable     (finger_enable[GLOBAL]),
        .cfg_resume     (finger_resume[GLOBAL]),
        .cfg_arm        (finger_arm[GLOBAL]),
        .cfg_delay      (finger_delay[11*GLOBAL +: 11]),
        .cfg_lag        (finger_lag[10*GLOBAL +: 10]),
        .cfg_start      (finger_start[16*GLOBAL +: 16]),
        .cfg_code_x     (finger_code_x[18*GLOBAL +: 18]),
        .cfg_code_y     (finger_code_y[18*GLOBAL +: 18]),
        .cell_x0        (cell_x0[18*c +: 18]),
        .delay          (running_delay[GLOBAL]),
        .sample_strobe  (sample_strobe[GLOBAL]),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .running        (finger_running[GLOBAL]),
        .armed          (finger_armed[GLOBAL]),
        .active         (finger_active[GLOBAL]),
        .lag            (lag[c][f]),
        .pending        (pending[c][f]),
        .pending_tag    (pending_tag[c][f]),
        .add_ok         (add_ok[c][f]),
        .valid128       (valid128[c][f]),
        .valid256       (valid256[c][f]),
        .symbol_done    (symbol_done[c][f]),
        .frame_done     (frame_done[c][f]),
        .service_done   (service_done[c][f]),
        .read_code      (read_code[c][f]),
        .read_i         (read_i[c][f]),
        .read_q         (read_q[c][f])
      );

      assign lag_active[c][f] = finger_active[GLOBAL];
    end
  end

  // accumulator file
  acc_file #(
    .FINGERS    (FINGERS),
    .LEAK_SHIFT (LEAK_SHIFT)
  ) u_acc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .req_valid    (acc_valid),
    .req_entry    (acc_entry),
    .req_clear    (acc_clear),
    .req_negate   (acc_negate),
    .req_leaky    (acc_leaky),
    .req_i        (acc_i),
    .req_q        (acc_q),
    .result_i     (acc_result_i),
    .result_q     (acc_result_q),
    .h_finger     (h_finger),
    .h_i          (h_i),
    .h_q          (h_q),
    .fdpch_finger (fdpch_finger),
    .fdpch_i      (fdpch_i),
    .fdpch_q      (fdpch_q),
    .tpc_i        (tpc_i),
    .tpc_q        (tpc_q)
  );

  // pilot unit
  logic [1:0]       pilot_request;
  logic [1:0][15:0] pilot_h_i;
  logic [1:0][15:0] pilot_h_q;
  logic [1:0][15:0] pilot_x_i;
  logic [1:0][15:0] pilot_x_q;
  logic             pilot_hit;

  pilot_unit u_pilot (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .request     (pilot_request),
    .h_i         (pilot_h_i),
    .h_q         (pilot_h_q),
    .x_i         (pilot_x_i),
    .x_q         (pilot_x_q),
    .busy        (pilot_busy),
    .cqi_due     (cqi_due),
    .cqi_take    (cqi_take),
    .cqi_report  (cqi_report),
    .cqi_thr     (cqi_thr),
    .cqi_valid   (cqi_valid),
    .cqi_cell    (cqi_cell),
    .cqi_value   (cqi_value),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_hit     (pilot_hit)
  );

  // combiners and their memories
  logic [1:0]             engine_valid;
  logic [1:0]             engine_scch;
  logic [1:0]             engine_bank;
  logic [1:0]             engine_half;
  logic [1:0]             engine_zero;
  logic [1:0][7:0]        engine_word;
  logic [1:0]             engine_accept;
  logic [1:0][15:0]       engine_data_i;
  logic [1:0][15:0]       engine_data_q;
  logic [1:0]             engine_pending;
  logic [1:0][1:0]        bank_req;
  logic [1:0][1:0]        bank_write;
  logic [1:0][1:0][7:0]   bank_addr;
  logic [1:0][1:0][63:0]  bank_wdata;
  logic [1:0][1:0][63:0]  bank_wmask;
  logic [1:0][1:0][63:0]  bank_rdata;
  logic [1:0]             scch_req;
  logic [1:0]             scch_write;
  logic [1:0][7:0]        scch_addr;
  logic [1:0][31:0]       scch_wdata;
  logic [1:0][31:0]       scch_wmask;
  logic [1:0][31:0]       scch_rdata;
  logic [1:0][1:0]        mem_target;
  logic [1:0]             comb_mem_req;

  assign comb_mem_req[0] = mem_to[1] || mem_to[2] || mem_to[5];
  assign comb_mem_req[1] = mem_to[3] || mem_to[4] || mem_to[6];
  assign mem_target[0] = mem_to[5] ? 2'd2 : {1'b0, mem_to[2]};
  assign mem_target[1] = mem_to[6] ? 2'd2 : {1'b0, mem_to[4]};
  assign mem_finished[6:3] = '0;

  combiner #(
    .CELL    (0),
    .FINGERS (FINGERS)
  ) u_comb_0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .service_start   (chain_start[0]),
    .service_tag     (chain_tag[0]),
    .service_busy    (chain_busy[0]),
    .tpc_mask        (tpc_mask[0]),
    .finger_pending  (pending[0]),
    .finger_tag      (pending_tag[0]),
    .finger_add_ok   (add_ok[0]),
    .finger_valid128 (valid128[0]),
    .finger_valid256 (valid256[0]),
    .finger_symbol   (symbol_done[0]),
    .finger_frame    (frame_done[0]),
    .finger_read_i   (read_i[0]),
    .finger_read_q   (read_q[0]),
    .read_code       (read_code[0]),
    .finger_done     (service_done[0]),
    .scch_code       (scch_code[27:0]),
    .pdsch_code      (pdsch_code[19:0]),
    .fdpch_code      (fdpch_code[7:0]),
    .tpc_pos         (tpc_pos[3:0]),
    .acc_valid       (acc_valid[0]),
    .acc_entry       (acc_entry[0]),
    .acc_clear       (acc_clear[0]),
    .acc_negate      (acc_negate[0]),
    .acc_leaky       (acc_leaky[0]),
    .acc_i           (acc_i[0]),
    .acc_q           (acc_q[0]),
    .acc_result_i    (acc_result_i),
    .acc_result_q    (acc_result_q),
    .h_finger        (h_finger[0]),
    .h_i             (h_i[0]),
    .h_q             (h_q[0]),
    .pilot_valid     (pilot_request[0]),
    .pilot_h_i       (pilot_h_i[0]),
    .pilot_h_q       (pilot_h_q[0]),
    .pilot_x_i       (pilot_x_i[0]),
    .pilot_x_q       (pilot_x_q[0]),
    .engine_valid    (engine_valid[0]),
    .engine_scch     (engine_scch[0]),
    .engine_bank     (engine_bank[0]),
    .engine_half     (engine_half[0]),
    .engine_zero     (engine_zero[0]),
    .engine_word     (engine_word[0]),
    .engine_accept   (engine_accept[0]),
    .engine_data_i   (engine_data_i[0]),
    .engine_data_q   (engine_data_q[0]),
    .engine_pending  (engine_pending[0]),
    .sweep           (sweep),
    .sweep_word      (sweep_word),
    .mem_req         (comb_mem_req[0]),
    .mem_target      (mem_target[0]),
    .mem_word        (mem_word),
    .mem_data        (mem_data),
    .mem_done        (mem_finished[1]),
    .bank_req        (bank_req[0]),
    .bank_write      (bank_write[0]),
    .bank_addr       (bank_addr[0]),
    .bank_wdata      (bank_wdata[0]),
    .bank_wmask      (bank_wmask[0]),
    .bank_rdata      (bank_rdata[0]),
    .scch_req        (scch_req[0]),
    .scch_write      (scch_write[0]),
    .scch_addr       (scch_addr[0]),
    .scch_wdata      (scch_wdata[0]),
    .scch_wmask      (scch_wmask[0]),
    .scch_rdata      (scch_rdata[0])
  );

  combiner #(
    .CELL    (1),
    .FINGERS (FINGERS)
  ) u_comb_1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .service_start   (chain_start[1]),
    .service_tag     (chain_tag[1]),
    .service_busy    (chain_busy[1]),
    .tpc_mask        (tpc_mask[1]),
    .finger_pending  (pending[1]),
    .finger_tag      (pending_tag[1]),
    .finger_add_ok   (add_ok[1]),
    .finger_valid128 (valid128[1]),
    .finger_valid256 (valid256[1]),
    .finger_symbol   (symbol_done[1]),
    .finger_frame    (frame_done[1]),
    .finger_read_i   (read_i[1]),
    .finger_read_q   (read_q[1]),
    .read_code       (read_code[1]),
    .finger_done     (service_done[1]),
    .scch_code       (scch_code[55:28]),
    .pdsch_code      (pdsch_code[39:20]),
    .fdpch_code      (fdpch_code[15:8]),
    .tpc_pos         (tpc_pos[7:4]),
    .acc_valid       (acc_valid[1]),
    .acc_entry       (acc_entry[1]),
    .acc_clear       (acc_clear[1]),
    .acc_negate      (acc_negate[1]),
    .acc_leaky       (acc_leaky[1]),
    .acc_i           (acc_i[1]),
    .acc_q           (acc_q[1]),
    .acc_result_i    (acc_result_i),
    .acc_result_q    (acc_result_q),
    .h_finger        (h_finger[1]),
    .h_i             (h_i[1]),
    .h_q             (h_q[1]),
    .pilot_valid     (pilot_request[1]),
    .pilot_h_i       (pilot_h_i[1]),
    .pilot_h_q       (pilot_h_q[1]),
    .pilot_x_i       (pilot_x_i[1]),
    .pilot_x_q       (pilot_x_q[1]),
    .engine_valid    (engine_valid[1]),
    .engine_scch     (engine_scch[1]),
    .engine_bank     (engine_bank[1]),
    .engine_half     (engine_half[1]),
    .engine_zero     (engine_zero[1]),
    .engine_word     (engine_word[1]),
    .engine_accept   (engine_accept[1]),
    .engine_data_i   (engine_data_i[1]),
    .engine_data_q   (engine_data_q[1]),
    .engine_pending  (engine_pending[1]),
    .sweep           (sweep),
    .sweep_word      (sweep_word),
    .mem_req         (comb_mem_req[1]),
    .mem_target      (mem_target[1]),
    .mem_word        (mem_word),
    .mem_data        (mem_data),
    .mem_done        (mem_finished[2]),
    .bank_req        (bank_req[1]),
    .bank_write      (bank_write[1]),
    .bank_addr       (bank_addr[1]),
    .bank_wdata      (bank_wdata[1]),
    .bank_wmask      (bank_wmask[1]),
    .bank_rdata      (bank_rdata[1]),
    .scch_req        (scch_req[1]),
    .scch_write      (scch_write[1]),
    .scch_addr       (scch_addr[1]),
    .scch_wdata      (scch_wdata[1]),
    .scch_wmask      (scch_wmask[1]),
    .scch_rdata      (scch_rdata[1])
  );

  sram_256x64 u_bank_0_0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (bank_req[0][0]),
    .write       (bank_write[0][0]),
    .addr        (bank_addr[0][0]),
    .wdata       (bank_wdata[0][0]),
    .wmask       (bank_wmask[0][0]),
    .rdata       (bank_rdata[0][0])
  );

  sram_256x64 u_bank_0_1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (bank_req[0][1]),
    .write       (bank_write[0][1]),
    .addr        (bank_addr[0][1]),
    .wdata       (bank_wdata[0][1]),
    .wmask       (bank_wmask[0][1]),
    .rdata       (bank_rdata[0][1])
  );

  sram_256x64 u_bank_1_0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (bank_req[1][0]),
    .write       (bank_write[1][0]),
    .addr        (bank_addr[1][0]),
    .wdata       (bank_wdata[1][0]),
    .wmask       (bank_wmask[1][0]),
    .rdata       (bank_rdata[1][0])
  );

  sram_256x64 u_bank_1_1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (bank_req[1][1]),
    .write       (bank_write[1][1]),
    .addr        (bank_addr[1][1]),
    .wdata       (bank_wdata[1][1]),
    .wmask       (bank_wmask[1][1]),
    .rdata       (bank_rdata[1][1])
  );

  sram_256x32 u_scch_0 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (scch_req[0]),
    .write       (scch_write[0]),
    .addr        (scch_addr[0]),
    .wdata       (scch_wdata[0]),
    .wmask       (scch_wmask[0]),
    .rdata       (scch_rdata[0])
  );

  sram_256x32 u_scch_1 (
    .clk         (clk),
    .test_mode   (test_mode),
    .test_enable (scan_en),
    .req         (scch_req[1]),
    .write       (scch_write[1]),
    .addr        (scch_addr[1]),
    .wdata       (scch_wdata[1]),
    .wmask       (scch_wmask[1]),
    .rdata       (scch_rdata[1])
  );

  // handover sequencer and output engines
  logic        seq_busy;
  logic        seq_hit;
  logic        seq_error;
  logic [15:0] seq_rdata;

  handover_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .step_start        (step_start),
    .enable            (cell_enable),
    .chip              (cell_chip),
    .frame             (cell_frame),
    .pdsch_boundary    (pdsch_boundary),
    .boundary_subframe (boundary_subframe),
    .phi_frame         (phi_frame),
    .phi_chip          (phi_chip),
    .counter_written   (counter_written),
    .frontier_advance  (frontier_advance),
    .out_shift         (out_shift),
    .engine_valid      (engine_valid),
    .engine_scch       (engine_scch),
    .engine_bank       (engine_bank),
    .engine_half       (engine_half),
    .engine_zero       (engine_zero),
    .engine_word       (engine_word),
    .engine_accept     (engine_accept),
    .engine_data_i     (engine_data_i),
    .engine_data_q     (engine_data_q),
    .busy              (seq_busy),
    .sym_valid         (sym_valid),
    .sym_i             (sym_i),
    .sym_q             (sym_q),
    .sym_cell          (sym_cell),
    .sym_chan          (sym_chan),
    .sym_code          (sym_code),
    .sym_index         (sym_index),
    .harq_valid        (harq_valid),
    .harq_cell         (harq_cell),
    .harq_subframe     (harq_subframe),
    .harq_last         (harq_last),
    .harq_first        (harq_first),
    .serving           (serving),
    .owner             (owner),
    .armed             (act_armed),
    .awaited           (act_awaited),
    .cancelled         (act_cancelled),
    .completed         (act_completed),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_hit           (seq_hit),
    .cfg_error         (seq_error),
    .cfg_rdata         (seq_rdata)
  );

  // register bus answers
  assign cfg_hit = (|timing_hit) || smp_hit || pilot_hit || seq_hit;
  assign cfg_error = (|timing_error) || seq_error;
  assign cfg_rdata = timing_rdata[0] | timing_rdata[1] | seq_rdata;
  assign units_busy = seq_busy || (|engine_pending) || smp_busy;

endmodule
