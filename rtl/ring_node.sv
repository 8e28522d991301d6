module ring_node #(
  parameter logic [5:0] NODE_ID = 6'h01
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_frame,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_frame,
  output logic [15:0] ring_out_data,
  output logic        hs_req,
  output logic        hs_write,
  output logic [15:0] hs_addr,
  output logic [15:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [15:0] hs_rdata,
  input  logic        hs_error,
  input  logic        core_in_reset
);

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [3:0] STATUS_WRITE_DONE = 4'd0;
  localparam logic [3:0] STATUS_READ_DATA = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_ERROR = 4'd3;

  typedef enum logic [1:0] {
    POSITION_IDLE,
    POSITION_ADDRESS,
    POSITION_DATA
  } position_t;

  typedef enum logic [1:0] {
    ACTION_PASS,
    ACTION_TAKE,
    ACTION_REFUSE,
    ACTION_RESPOND
  } action_t;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_ISSUE,
    STATE_WAIT_ACK,
    STATE_RELEASE,
    STATE_READY
  } state_t;

  position_t   position;
  action_t     frame_action;
  action_t     header_action;
  state_t      state;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        pending;
  logic        addressed;
  logic [3:0]  refuse_status;
  logic [3:0]  held_tag;
  logic [15:0] response_data;
  logic        response_error;
  logic [3:0]  response_status;
  logic        core_reset_seen;
  logic [1:0]  release_count;
  logic        release_done;
  logic        address_flit;
  logic        data_flit;
  logic [15:0] out_data_next;

  // synchronizers
  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_in_reset),
    .q    (core_reset_sync)
  );

  // header decision
  assign pending = state != STATE_IDLE;
  assign addressed = (ring_in_data[15:14] == KIND_WRITE || ring_in_data[15:14] == KIND_READ)
                     && ring_in_data[13:8] == NODE_ID;
  assign refuse_status = core_reset_sync ? STATUS_ERROR : STATUS_BUSY;

  always_comb begin
    if (addressed && (core_reset_sync || pending)) begin
      header_action = ACTION_REFUSE;
    end else if (addressed) begin
      header_action = ACTION_TAKE;
    end else if (ring_in_data[15:14] == KIND_EMPTY && state == STATE_READY) begin
      header_action = ACTION_RESPOND;
    end else begin
      header_action = ACTION_PASS;
    end
  end

  // frame position
  assign address_flit = !ring_in_frame && position == POSITION_ADDRESS;
  assign data_flit = !ring_in_frame && position == POSITION_DATA;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= POSITION_IDLE;
      frame_action <= ACTION_PASS;
    end else if (ring_in_frame) begin
      position <= POSITION_ADDRESS;
      frame_action <= header_action;
    end else if (position == POSITION_ADDRESS) begin
      position <= POSITION_DATA;
    end else begin
      position <= POSITION_IDLE;
    end
  end

  // outgoing flit
  always_comb begin
    out_data_next = ring_in_data;
    if (ring_in_frame) begin
      case (header_action)
        ACTION_TAKE: out_data_next = '0;
        ACTION_REFUSE: out_data_next = {KIND_RESPONSE, NODE_ID, refuse_status, ring_in_data[3:0]};
        ACTION_RESPOND: out_data_next = {KIND_RESPONSE, NODE_ID, response_status, held_tag};
        default: out_data_next = ring_in_data;
      endcase
    end else if (address_flit) begin
      case (frame_action)
        ACTION_TAKE: out_data_next = '0;
        ACTION_RESPOND: out_data_next = hs_addr;
        default: out_data_next = ring_in_data;
      endcase
    end else if (data_flit) begin
      case (frame_action)
        ACTION_TAKE: out_data_next = '0;
        ACTION_REFUSE: out_data_next = '0;
        ACTION_RESPOND: out_data_next = response_status == STATUS_READ_DATA ? response_data : '0;
        default: out_data_next = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= out_data_next;
    end
  end

  // request handshake
  assign release_done = release_count == 2'd2 && !ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
      hs_req <= 1'b0;
      release_count <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (ring_in_frame && header_action == ACTION_TAKE) begin
            state <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          if (ring_in_frame) begin
            state <= STATE_IDLE;
          end else if (data_flit) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          // after a ring reset the core may still hold the acknowledge of the request it was given
          if (!ack_sync) begin
            hs_req <= 1'b1;
            state <= STATE_WAIT_ACK;
          end
        end
        STATE_WAIT_ACK: begin
          if (ack_sync) begin
            hs_req <= 1'b0;
            release_count <= '0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (release_count != 2'd2) begin
            release_count <= release_count + 2'd1;
          end
          if (release_done) begin
            state <= STATE_READY;
          end
        end
        default: begin
          if (ring_in_frame && header_action == ACTION_RESPOND) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // core reset watch from the request to two cycles after the acknowledge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (state == STATE_IDLE) begin
      core_reset_seen <= 1'b0;
    end else if (state != STATE_READY && core_reset_sync) begin
      core_reset_seen <= 1'b1;
    end
  end

  // held request
  always_ff @(posedge ring_clk) begin
    if (ring_in_frame && header_action == ACTION_TAKE) begin
      hs_write <= ring_in_data[15:14] == KIND_WRITE;
      held_tag <= ring_in_data[3:0];
    end
    if (state == STATE_CAPTURE && address_flit) begin
      hs_addr <= ring_in_data;
    end
    if (state == STATE_CAPTURE && data_flit) begin
      hs_wdata <= ring_in_data;
    end
  end

  // response
  always_ff @(posedge ring_clk) begin
    if (state == STATE_WAIT_ACK && ack_sync) begin
      response_data <= hs_rdata;
      response_error <= hs_error;
    end
    if (state == STATE_RELEASE && release_done) begin
      if (core_reset_seen || core_reset_sync || response_error) begin
        response_status <= STATUS_ERROR;
      end else if (hs_write) begin
        response_status <= STATUS_WRITE_DONE;
      end else begin
        response_status <= STATUS_READ_DATA;
      end
    end
  end

endmodule
