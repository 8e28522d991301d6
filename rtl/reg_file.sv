module reg_file #(
  parameter int FINGERS = 4,
  parameter int LEAK_SHIFT = 3,
  localparam int G = 2 * FINGERS,
  localparam int FINGER_BITS = $clog2(G)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  logic              hs_req,
  input  logic              hs_write,
  input  logic [15:0]       hs_addr,
  input  logic [15:0]       hs_wdata,
  output logic              hs_ack,
  output logic [15:0]       hs_rdata,
  output logic              hs_error,

  output logic              bus_req,
  output logic              bus_write,
  output logic [15:0]       bus_addr,
  output logic [15:0]       bus_wdata,
  input  logic              bus_done,
  input  logic              bus_error,
  input  logic [15:0]       bus_rdata,

  output logic              mem_req,
  output logic [2:0]        mem_select,
  output logic [7:0]        mem_word,
  output logic [63:0]       mem_data,
  input  logic              mem_done,

  output logic [1:0]        cell_enable,
  output logic [2*18-1:0]   cell_x0,
  output logic [2*4*7-1:0]  scch_code,
  output logic [2*5*4-1:0]  pdsch_code,
  output logic [2*8-1:0]    fdpch_code,
  output logic [2*4-1:0]    tpc_pos,
  output logic [3:0]        out_shift,
  output logic [30*16-1:0]  cqi_thr,
  output logic [G-1:0]      finger_enable,
  output logic [G-1:0]      finger_resume,
  output logic [G-1:0]      finger_arm,
  output logic [G*11-1:0]   finger_delay,
  output logic [G*10-1:0]   finger_lag,
  output logic [G*16-1:0]   finger_start,
  output logic [G*18-1:0]   finger_code_x,
  output logic [G*18-1:0]   finger_code_y,

  input  logic [G-1:0]      finger_running,
  input  logic [G-1:0]      finger_armed,
  input  logic [G-1:0]      finger_active,
  input  logic              status_sweep,
  input  logic              status_serving,
  input  logic              status_owner,
  input  logic              status_armed,
  input  logic              status_awaited,
  input  logic              status_cancelled,
  input  logic              status_completed,

  input  logic              datapath_quiet,
  output logic              config_hold
);

  localparam logic [15:0] ID_VALUE = 16'h4752;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [15:0] INFO_VALUE = {4'd0, REVISION, 4'(LEAK_SHIFT), 4'(FINGERS)};
  localparam logic [10:0] DELAY_LIMIT = 11'd1025;
  localparam logic [9:0] LAG_LIMIT = 10'd512;
  localparam logic [15:0] CHIPS_PER_FRAME = 16'd38400;
  localparam logic [3:0] TPC_POS_LIMIT = 4'd9;

  typedef enum logic [3:0] {
    STATE_START,
    STATE_IDLE,
    STATE_DECODE,
    STATE_ACCESS,
    STATE_BUS_WAIT,
    STATE_MEM_WAIT,
    STATE_RESULT,
    STATE_ACK
  } state_t;

  typedef enum logic [1:0] {
    ACCESS_LOCAL,
    ACCESS_BUS,
    ACCESS_MEMORY,
    ACCESS_REFUSE
  } access_t;

  typedef enum logic [4:0] {
    REG_ID,
    REG_INFO,
    REG_STATUS,
    REG_OUT_SHIFT,
    REG_MEM_ADDR,
    REG_MEM_DATA,
    REG_CQI_THR,
    REG_CELL_CTRL,
    REG_CELL_X0_LO,
    REG_CELL_X0_HI,
    REG_SCCH_CODE,
    REG_PDSCH_CODE,
    REG_FDPCH_CODE,
    REG_TPC_POS,
    REG_FINGER_CTRL,
    REG_FINGER_DELAY,
    REG_FINGER_LAG,
    REG_FINGER_START,
    REG_CODE_X_LO,
    REG_CODE_X_HI,
    REG_CODE_Y_LO,
    REG_CODE_Y_HI
  } target_t;

  state_t      state;
  logic        req_sync;
  logic [1:0]  settled;
  logic        request_lost;

  // request copy
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [15:0] cmd_wdata;

  // decoded request
  access_t     decode_access;
  target_t     decode_target;
  logic [4:0]  decode_item;
  logic        decode_cell_index;
  logic [FINGER_BITS-1:0] decode_finger_index;
  access_t     access_kind;

  // one select for each register, so that neither reads nor writes decode the address after the
  // decode cycle
  typedef struct packed {
    logic            id;
    logic            info;
    logic            status;
    logic            out_shift;
    logic            mem_addr;
    logic [3:0]      lane;
    logic [29:0]     threshold;
    logic [1:0]      cell_ctrl;
    logic [1:0]      x0_low;
    logic [1:0]      x0_high;
    logic [1:0][3:0] scch;
    logic [1:0][4:0] pdsch;
    logic [1:0]      fdpch;
    logic [1:0]      tpc_pos;
    logic [G-1:0]    finger_ctrl;
    logic [G-1:0]    delay;
    logic [G-1:0]    lag;
    logic [G-1:0]    start;
    logic [G-1:0]    code_x_low;
    logic [G-1:0]    code_x_high;
    logic [G-1:0]    code_y_low;
    logic [G-1:0]    code_y_high;
  } select_t;

  select_t     decode_select;
  select_t     select;

  // registers
  logic [1:0]  cell_enable_q;
  logic [17:0] cell_x0_q [2];
  logic [6:0]  scch_code_q [2][4];
  logic [3:0]  pdsch_code_q [2][5];
  logic [7:0]  fdpch_code_q [2];
  logic [3:0]  tpc_pos_q [2];
  logic [3:0]  out_shift_q;
  logic [15:0] cqi_thr_q [30];
  logic [G-1:0] finger_enable_q;
  logic [G-1:0] finger_resume_q;
  logic [G-1:0] finger_arm_q;
  logic [10:0] finger_delay_q [G];
  logic [9:0]  finger_lag_q [G];
  logic [15:0] finger_start_q [G];
  logic [17:0] finger_code_x_q [G];
  logic [17:0] finger_code_y_q [G];
  logic [2:0]  mem_select_q;
  logic [7:0]  mem_word_q;
  logic [15:0] mem_lane_q [4];
  logic        mem_req_q;
  logic        bus_req_q;

  logic        local_write;
  logic        scch_buffer;
  logic [15:0] read_value;

  // request synchronizer
  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (req_sync)
  );

  // handshake sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_START;
      settled <= '0;
      hs_ack <= 1'b0;
      bus_req_q <= 1'b0;
      mem_req_q <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      bus_req_q <= 1'b0;
      mem_req_q <= 1'b0;
      case (state)
        STATE_START: begin
          // a request still raised when the synchronizer has settled was issued before this
          // reset, so it is answered with an error and not carried out
          if (settled[1] && req_sync) begin
            state <= STATE_RESULT;
          end else if (settled[1]) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (req_sync) begin
            state <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          state <= STATE_ACCESS;
        end
        STATE_ACCESS: begin
          case (access_kind)
            ACCESS_BUS: begin
              bus_req_q <= 1'b1;
              state <= STATE_BUS_WAIT;
            end
            ACCESS_MEMORY: begin
              mem_req_q <= 1'b1;
              state <= STATE_MEM_WAIT;
            end
            ACCESS_LOCAL: begin
              if (datapath_quiet) begin
                state <= STATE_RESULT;
              end
            end
            default: begin
              state <= STATE_RESULT;
            end
          endcase
        end
        STATE_BUS_WAIT: begin
          if (bus_done) begin
            state <= STATE_RESULT;
          end
        end
        STATE_MEM_WAIT: begin
          if (mem_done) begin
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          // a withdrawn request is completed without an acknowledge, which the ring node
          // would take for its next request
          if (request_lost || !req_sync) begin
            state <= STATE_IDLE;
          end else begin
            hs_ack <= 1'b1;
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!req_sync) begin
            hs_ack <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // request withdrawn by a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_lost <= 1'b0;
    end else if (state == STATE_START || state == STATE_IDLE) begin
      request_lost <= 1'b0;
    end else if (!req_sync) begin
      request_lost <= 1'b1;
    end
  end

  assign bus_req = bus_req_q;
  assign mem_req = mem_req_q;

  // the request is copied because after a ring reset the ring node can take a new frame into its
  // held registers while this request is still being completed
  logic command_load;
  logic command_clk;

  assign command_load = state == STATE_IDLE && req_sync;

  clock_gate u_gate_command (
    .clk        (clk),
    .enable     (command_load),
    .test_enable(test_enable),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_addr <= hs_addr;
    cmd_wdata <= hs_wdata;
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      cmd_write <= hs_write;
    end
  end

  assign bus_write = cmd_write;
  assign bus_addr = cmd_addr;
  assign bus_wdata = cmd_wdata;

  // the last lane of a word writes it, lane 1 for the HS-SCCH buffers and lane 3 for the others
  assign scch_buffer = mem_select_q == 3'd5 || mem_select_q == 3'd6;

  // address decode
  always_comb begin
    decode_access = ACCESS_REFUSE;
    decode_target = REG_ID;
    decode_item = '0;
    decode_cell_index = 1'b0;
    decode_finger_index = '0;

    if (cmd_addr[15:8] == 8'h00) begin
      decode_item = cmd_addr[4:0];
      case (cmd_addr[7:0])
        8'h00: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_ID;
        end
        8'h01: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_INFO;
        end
        8'h02: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_STATUS;
        end
        8'h04, 8'h08, 8'h09, 8'h0A, 8'h18, 8'h19, 8'h1A, 8'h1B, 8'h1C: begin
          decode_access = ACCESS_BUS;
        end
        8'h05: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_OUT_SHIFT;
        end
        8'h10: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_MEM_ADDR;
        end
        8'h11, 8'h12, 8'h13, 8'h14: begin
          decode_access = ACCESS_LOCAL;
          decode_target = REG_MEM_DATA;
          decode_item = 5'(cmd_addr[2:0] - 3'd1);
        end
        default: begin
          if (cmd_addr[7:5] == 3'd1 && cmd_addr[4:0] < 5'd30) begin
            decode_access = ACCESS_LOCAL;
            decode_target = REG_CQI_THR;
          end
        end
      endcase
    end else if (cmd_addr[15:7] == 9'h002) begin
      decode_cell_index = cmd_addr[6];
      decode_access = ACCESS_LOCAL;
      case (cmd_addr[5:0])
        6'h00: begin
          decode_target = REG_CELL_CTRL;
        end
        6'h01: begin
          decode_target = REG_CELL_X0_LO;
        end
        6'h02: begin
          decode_target = REG_CELL_X0_HI;
        end
        6'h05, 6'h06, 6'h07, 6'h08: begin
          decode_target = REG_SCCH_CODE;
          decode_item = 5'(cmd_addr[3:0] - 4'h5);
        end
        6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D: begin
          decode_target = REG_PDSCH_CODE;
          decode_item = 5'(cmd_addr[3:0] - 4'h9);
        end
        6'h0E: begin
          decode_target = REG_FDPCH_CODE;
        end
        6'h0F: begin
          decode_target = REG_TPC_POS;
        end
        6'h03, 6'h04, 6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h18, 6'h19, 6'h1A: begin
          decode_access = ACCESS_BUS;
        end
        default: begin
          decode_access = ACCESS_REFUSE;
        end
      endcase
    end else if (cmd_addr[15:9] == 7'h01) begin
      decode_cell_index = cmd_addr[8];
      decode_finger_index = FINGER_BITS'(cmd_addr[8] ? FINGERS + 32'(cmd_addr[7:5])
                                                       : 32'(cmd_addr[7:5]));
      decode_access = ACCESS_LOCAL;
      case (cmd_addr[4:0])
        5'h00: begin
          decode_target = REG_FINGER_CTRL;
        end
        5'h01: begin
          decode_target = REG_FINGER_DELAY;
        end
        5'h02: begin
          decode_target = REG_FINGER_START;
        end
        5'h03: begin
          decode_target = REG_CODE_X_LO;
        end
        5'h04: begin
          decode_target = REG_CODE_X_HI;
        end
        5'h05: begin
          decode_target = REG_CODE_Y_LO;
        end
        5'h06: begin
          decode_target = REG_CODE_Y_HI;
        end
        5'h07: begin
          decode_target = REG_FINGER_LAG;
        end
        default: begin
          if (cmd_addr[4:0] >= 5'h08 && cmd_addr[4:0] <= 5'h15) begin
            decode_access = ACCESS_BUS;
          end else begin
            decode_access = ACCESS_REFUSE;
          end
        end
      endcase
      if (32'(cmd_addr[7:5]) >= FINGERS) begin
        decode_access = ACCESS_REFUSE;
      end
    end

    // refused writes
    if (cmd_write && decode_access == ACCESS_LOCAL) begin
      case (decode_target)
        REG_ID, REG_INFO, REG_STATUS: begin
          decode_access = ACCESS_REFUSE;
        end
        REG_MEM_ADDR: begin
          if (cmd_wdata[14:12] == 3'd7) begin
            decode_access = ACCESS_REFUSE;
          end
        end
        REG_TPC_POS: begin
          if (cmd_wdata[3:0] > TPC_POS_LIMIT) begin
            decode_access = ACCESS_REFUSE;
          end
        end
        REG_FINGER_DELAY: begin
          if (cmd_wdata[10:0] > DELAY_LIMIT) begin
            decode_access = ACCESS_REFUSE;
          end
        end
        REG_FINGER_LAG: begin
          if (cmd_wdata[9:0] > LAG_LIMIT) begin
            decode_access = ACCESS_REFUSE;
          end
        end
        REG_FINGER_START: begin
          if (cmd_wdata[3:0] != 4'd0 || cmd_wdata >= CHIPS_PER_FRAME) begin
            decode_access = ACCESS_REFUSE;
          end
        end
        REG_MEM_DATA: begin
          if (cmd_addr[2:0] == 3'd4 || (cmd_addr[2:0] == 3'd2 && scch_buffer)) begin
            decode_access = ACCESS_MEMORY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // decoded request
  logic decode_clk;

  clock_gate u_gate_decode (
    .clk        (clk),
    .enable     (state == STATE_DECODE),
    .test_enable(test_enable),
    .gated_clk  (decode_clk)
  );

  always_comb begin
    decode_select = '0;
    case (decode_target)
      REG_ID: decode_select.id = 1'b1;
      REG_INFO: decode_select.info = 1'b1;
      REG_STATUS: decode_select.status = 1'b1;
      REG_OUT_SHIFT: decode_select.out_shift = 1'b1;
      REG_MEM_ADDR: decode_select.mem_addr = 1'b1;
      REG_MEM_DATA: decode_select.lane[decode_item[1:0]] = 1'b1;
      REG_CQI_THR: decode_select.threshold[decode_item] = 1'b1;
      REG_CELL_CTRL: decode_select.cell_ctrl[decode_cell_index] = 1'b1;
      REG_CELL_X0_LO: decode_select.x0_low[decode_cell_index] = 1'b1;
      REG_CELL_X0_HI: decode_select.x0_high[decode_cell_index] = 1'b1;
      REG_SCCH_CODE: decode_select.scch[decode_cell_index][decode_item[1:0]] = 1'b1;
      REG_PDSCH_CODE: decode_select.pdsch[decode_cell_index][decode_item[2:0]] = 1'b1;
      REG_FDPCH_CODE: decode_select.fdpch[decode_cell_index] = 1'b1;
      REG_TPC_POS: decode_select.tpc_pos[decode_cell_index] = 1'b1;
      REG_FINGER_CTRL: decode_select.finger_ctrl[decode_finger_index] = 1'b1;
      REG_FINGER_DELAY: decode_select.delay[decode_finger_index] = 1'b1;
      REG_FINGER_LAG: decode_select.lag[decode_finger_index] = 1'b1;
      REG_FINGER_START: decode_select.start[decode_finger_index] = 1'b1;
      REG_CODE_X_LO: decode_select.code_x_low[decode_finger_index] = 1'b1;
      REG_CODE_X_HI: decode_select.code_x_high[decode_finger_index] = 1'b1;
      REG_CODE_Y_LO: decode_select.code_y_low[decode_finger_index] = 1'b1;
      REG_CODE_Y_HI: decode_select.code_y_high[decode_finger_index] = 1'b1;
      default: begin
      end
    endcase
  end

  always_ff @(posedge decode_clk) begin
    select <= decode_select;
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      access_kind <= decode_access;
    end
  end

  // register writes
  // The access state is also held in a flag of its own, so that the write enables do not wait for
  // a decode of the state register.
  logic in_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_access <= 1'b0;
    end else begin
      in_access <= state == STATE_DECODE || (in_access && access_kind == ACCESS_LOCAL && !datapath_quiet);
    end
  end

  assign local_write = in_access && cmd_write
                       && ((access_kind == ACCESS_LOCAL && datapath_quiet) || access_kind == ACCESS_MEMORY);

  // a configuration write waits for the datapath to go quiet and keeps new chip steps from
  // starting meanwhile, so it only affects steps that start after it
  assign config_hold = (state == STATE_DECODE) || (state == STATE_ACCESS && access_kind == ACCESS_LOCAL);

  // output shift and memory address
  logic out_shift_clk;
  logic mem_address_write;
  logic mem_word_step;
  logic mem_word_clk;

  clock_gate u_gate_out_shift (
    .clk        (clk),
    .enable     (local_write && select.out_shift),
    .test_enable(test_enable),
    .gated_clk  (out_shift_clk)
  );

  always_ff @(posedge out_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift_q <= 4'd8;
    end else begin
      out_shift_q <= cmd_wdata[3:0];
    end
  end

  assign mem_address_write = local_write && select.mem_addr;
  assign mem_word_step = state == STATE_MEM_WAIT && mem_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_select_q <= '0;
    end else if (mem_address_write) begin
      mem_select_q <= cmd_wdata[14:12];
    end
  end

  // the word address also steps on after each memory access
  clock_gate u_gate_mem_word (
    .clk        (clk),
    .enable     (mem_address_write || mem_word_step),
    .test_enable(test_enable),
    .gated_clk  (mem_word_clk)
  );

  always_ff @(posedge mem_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_word_q <= '0;
    end else if (mem_word_step) begin
      mem_word_q <= mem_word_q + 8'd1;
    end else begin
      mem_word_q <= cmd_wdata[7:0];
    end
  end

  // memory data lanes
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate_mem_lane (
      .clk        (clk),
      .enable     (local_write && select.lane[l]),
      .test_enable(test_enable),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_lane_q[l] <= '0;
      end else begin
        mem_lane_q[l] <= cmd_wdata;
      end
    end
  end

  // threshold entries
  for (genvar k = 0; k < 30; k++) begin : g_threshold
    logic threshold_clk;

    clock_gate u_gate_cqi_thr (
      .clk        (clk),
      .enable     (local_write && select.threshold[k]),
      .test_enable(test_enable),
      .gated_clk  (threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        cqi_thr_q[k] <= '0;
      end else begin
        cqi_thr_q[k] <= cmd_wdata;
      end
    end
  end

  // cell enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_enable_q <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (local_write && select.cell_ctrl[c]) begin
          cell_enable_q[c] <= cmd_wdata[0];
        end
      end
    end
  end

  // cell configuration, one gate for each register and each half
  for (genvar c = 0; c < 2; c++) begin : g_cell_config
    logic x0_low_clk;
    logic x0_high_clk;
    logic fdpch_clk;
    logic tpc_pos_clk;

    clock_gate u_gate_x0_low (
      .clk        (clk),
      .enable     (local_write && select.x0_low[c]),
      .test_enable(test_enable),
      .gated_clk  (x0_low_clk)
    );

    always_ff @(posedge x0_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_x0_q[c][15:0] <= '0;
      end else begin
        cell_x0_q[c][15:0] <= cmd_wdata;
      end
    end

    clock_gate u_gate_x0_high (
      .clk        (clk),
      .enable     (local_write && select.x0_high[c]),
      .test_enable(test_enable),
      .gated_clk  (x0_high_clk)
    );

    always_ff @(posedge x0_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        cell_x0_q[c][17:16] <= '0;
      end else begin
        cell_x0_q[c][17:16] <= cmd_wdata[1:0];
      end
    end

    clock_gate u_gate_fdpch_code (
      .clk        (clk),
      .enable     (local_write && select.fdpch[c]),
      .test_enable(test_enable),
      .gated_clk  (fdpch_clk)
    );

    always_ff @(posedge fdpch_clk or negedge rst_n) begin
      if (!rst_n) begin
        fdpch_code_q[c] <= '0;
      end else begin
        fdpch_code_q[c] <= cmd_wdata[7:0];
      end
    end

    clock_gate u_gate_tpc_pos (
      .clk        (clk),
      .enable     (local_write && select.tpc_pos[c]),
      .test_enable(test_enable),
      .gated_clk  (tpc_pos_clk)
    );

    always_ff @(posedge tpc_pos_clk or negedge rst_n) begin
      if (!rst_n) begin
        tpc_pos_q[c] <= '0;
      end else begin
        tpc_pos_q[c] <= cmd_wdata[3:0];
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_scch
      logic scch_clk;

      clock_gate u_gate_scch_code (
        .clk        (clk),
        .enable     (local_write && select.scch[c][k]),
        .test_enable(test_enable),
        .gated_clk  (scch_clk)
      );

      always_ff @(posedge scch_clk or negedge rst_n) begin
        if (!rst_n) begin
          scch_code_q[c][k] <= '0;
        end else begin
          scch_code_q[c][k] <= cmd_wdata[6:0];
        end
      end
    end

    for (genvar k = 0; k < 5; k++) begin : g_pdsch
      logic pdsch_clk;

      clock_gate u_gate_pdsch_code (
        .clk        (clk),
        .enable     (local_write && select.pdsch[c][k]),
        .test_enable(test_enable),
        .gated_clk  (pdsch_clk)
      );

      always_ff @(posedge pdsch_clk or negedge rst_n) begin
        if (!rst_n) begin
          pdsch_code_q[c][k] <= '0;
        end else begin
          pdsch_code_q[c][k] <= cmd_wdata[3:0];
        end
      end
    end
  end

  // finger control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_enable_q <= '0;
      finger_resume_q <= '0;
      finger_arm_q <= '0;
    end else begin
      for (int g = 0; g < G; g++) begin
        finger_arm_q[g] <= local_write && select.finger_ctrl[g];
        if (local_write && select.finger_ctrl[g]) begin
          finger_enable_q[g] <= cmd_wdata[0];
          finger_resume_q[g] <= cmd_wdata[1];
        end
      end
    end
  end

  // finger configuration, one gate for each register and each half
  for (genvar g = 0; g < G; g++) begin : g_finger_config
    logic delay_clk;
    logic lag_clk;
    logic start_clk;
    logic code_x_low_clk;
    logic code_x_high_clk;
    logic code_y_low_clk;
    logic code_y_high_clk;

    clock_gate u_gate_delay (
      .clk        (clk),
      .enable     (local_write && select.delay[g]),
      .test_enable(test_enable),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_delay_q[g] <= '0;
      end else begin
        finger_delay_q[g] <= cmd_wdata[10:0];
      end
    end

    clock_gate u_gate_lag (
      .clk        (clk),
      .enable     (local_write && select.lag[g]),
      .test_enable(test_enable),
      .gated_clk  (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_lag_q[g] <= '0;
      end else begin
        finger_lag_q[g] <= cmd_wdata[9:0];
      end
    end

    clock_gate u_gate_start (
      .clk        (clk),
      .enable     (local_write && select.start[g]),
      .test_enable(test_enable),
      .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_start_q[g] <= '0;
      end else begin
        finger_start_q[g] <= cmd_wdata;
      end
    end

    clock_gate u_gate_code_x_low (
      .clk        (clk),
      .enable     (local_write && select.code_x_low[g]),
      .test_enable(test_enable),
      .gated_clk  (code_x_low_clk)
    );

    always_ff @(posedge code_x_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_code_x_q[g][15:0] <= '0;
      end else begin
        finger_code_x_q[g][15:0] <= cmd_wdata;
      end
    end

    clock_gate u_gate_code_x_high (
      .clk        (clk),
      .enable     (local_write && select.code_x_high[g]),
      .test_enable(test_enable),
      .gated_clk  (code_x_high_clk)
    );

    always_ff @(posedge code_x_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_code_x_q[g][17:16] <= '0;
      end else begin
        finger_code_x_q[g][17:16] <= cmd_wdata[1:0];
      end
    end

    clock_gate u_gate_code_y_low (
      .clk        (clk),
      .enable     (local_write && select.code_y_low[g]),
      .test_enable(test_enable),
      .gated_clk  (code_y_low_clk)
    );

    always_ff @(posedge code_y_low_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_code_y_q[g][15:0] <= '0;
      end else begin
        finger_code_y_q[g][15:0] <= cmd_wdata;
      end
    end

    clock_gate u_gate_code_y_high (
      .clk        (clk),
      .enable     (local_write && select.code_y_high[g]),
      .test_enable(test_enable),
      .gated_clk  (code_y_high_clk)
    );

    always_ff @(posedge code_y_high_clk or negedge rst_n) begin
      if (!rst_n) begin
        finger_code_y_q[g][17:16] <= '0;
      end else begin
        finger_code_y_q[g][17:16] <= cmd_wdata[1:0];
      end
    end
  end

  // read data, an or of the selected registers
  always_comb begin
    read_value = '0;
    read_value |= {16{select.id}} & ID_VALUE;
    read_value |= {16{select.info}} & INFO_VALUE;
    read_value |= {16{select.status}} & {9'd0, status_completed, status_cancelled, status_awaited, status_armed,
                                         status_owner, status_serving, status_sweep};
    read_value |= {16{select.out_shift}} & {12'd0, out_shift_q};
    read_value |= {16{select.mem_addr}} & {1'b0, mem_select_q, 4'd0, mem_word_q};
    for (int k = 0; k < 30; k++) begin
      read_value |= {16{select.threshold[k]}} & cqi_thr_q[k];
    end
    for (int c = 0; c < 2; c++) begin
      read_value |= {16{select.cell_ctrl[c]}} & {15'd0, cell_enable_q[c]};
      read_value |= {16{select.x0_low[c]}} & cell_x0_q[c][15:0];
      read_value |= {16{select.x0_high[c]}} & {14'd0, cell_x0_q[c][17:16]};
      for (int k = 0; k < 4; k++) begin
        read_value |= {16{select.scch[c][k]}} & {9'd0, scch_code_q[c][k]};
      end
      for (int k = 0; k < 5; k++) begin
        read_value |= {16{select.pdsch[c][k]}} & {12'd0, pdsch_code_q[c][k]};
      end
      read_value |= {16{select.fdpch[c]}} & {8'd0, fdpch_code_q[c]};
      read_value |= {16{select.tpc_pos[c]}} & {12'd0, tpc_pos_q[c]};
    end
    for (int g = 0; g < G; g++) begin
      read_value |= {16{select.finger_ctrl[g]}} & {9'd0, finger_active[g], finger_armed[g], finger_running[g],
                                                    2'd0, finger_resume_q[g], finger_enable_q[g]};
      read_value |= {16{select.delay[g]}} & {5'd0, finger_delay_q[g]};
      read_value |= {16{select.lag[g]}} & {6'd0, finger_lag_q[g]};
      read_value |= {16{select.start[g]}} & finger_start_q[g];
      read_value |= {16{select.code_x_low[g]}} & finger_code_x_q[g][15:0];
      read_value |= {16{select.code_x_high[g]}} & {14'd0, finger_code_x_q[g][17:16]};
      read_value |= {16{select.code_y_low[g]}} & finger_code_y_q[g][15:0];
      read_value |= {16{select.code_y_high[g]}} & {14'd0, finger_code_y_q[g][17:16]};
    end
  end

  // response data, held while the acknowledge is raised
  logic response_load;
  logic response_clk;

  assign response_load = (state == STATE_START && settled[1] && req_sync) || state == STATE_ACCESS
                         || (state == STATE_BUS_WAIT && bus_done) || (state == STATE_MEM_WAIT && mem_done);

  clock_gate u_gate_response (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  // the error answer after a reset and a finished memory access both return zero
  always_ff @(posedge response_clk) begin
    case (state)
      STATE_ACCESS: begin
        hs_rdata <= cmd_write || access_kind == ACCESS_REFUSE ? '0 : read_value;
      end
      STATE_BUS_WAIT: begin
        hs_rdata <= cmd_write ? '0 : bus_rdata;
      end
      default: begin
        hs_rdata <= '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    case (state)
      STATE_START: begin
        if (settled[1] && req_sync) begin
          hs_error <= 1'b1;
        end
      end
      STATE_ACCESS: begin
        hs_error <= access_kind == ACCESS_REFUSE;
      end
      STATE_BUS_WAIT: begin
        if (bus_done) begin
          hs_error <= bus_error;
        end
      end
      STATE_MEM_WAIT: begin
        if (mem_done) begin
          hs_error <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  // configuration outputs
  assign cell_enable = cell_enable_q;
  assign out_shift = out_shift_q;
  assign finger_enable = finger_enable_q;
  assign finger_resume = finger_resume_q;
  assign finger_arm = finger_arm_q;
  assign mem_select = mem_select_q;
  assign mem_word = mem_word_q;
  assign mem_data = {mem_lane_q[3], mem_lane_q[2], mem_lane_q[1], mem_lane_q[0]};

  for (genvar c = 0; c < 2; c++) begin : g_cell
    assign cell_x0[18*c +: 18] = cell_x0_q[c];
    assign fdpch_code[8*c +: 8] = fdpch_code_q[c];
    assign tpc_pos[4*c +: 4] = tpc_pos_q[c];
    for (genvar k = 0; k < 4; k++) begin : g_scch
      assign scch_code[(4*c+k)*7 +: 7] = scch_code_q[c][k];
    end
    for (genvar k = 0; k < 5; k++) begin : g_pdsch
      assign pdsch_code[(5*c+k)*4 +: 4] = pdsch_code_q[c][k];
    end
  end

  for (genvar k = 0; k < 30; k++) begin : g_cqi
    assign cqi_thr[16*k +: 16] = cqi_thr_q[k];
  end

  for (genvar g = 0; g < G; g++) begin : g_finger
    assign finger_delay[11*g +: 11] = finger_delay_q[g];
    assign finger_lag[10*g +: 10] = finger_lag_q[g];
    assign finger_start[16*g +: 16] = finger_start_q[g];
    assign finger_code_x[18*g +: 18] = finger_code_x_q[g];
    assign finger_code_y[18*g +: 18] = finger_code_y_q[g];
  end

endmodule
