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
  input  logic        core_rst_n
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
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_READY
  } state_t;

  position_t   position;
  action_t     frame_action;
  action_t     header_action;
  state_t      state;
  logic        ack_sync;
  logic        core_released;
  logic        core_in_reset;
  logic        pending;
  logic        addressed;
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
  logic        out_taken;

  // synchronizers
  sync_2ff #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  // the core reset sets the flag at once, however short it is, and two ring cycles release it
  sync_2ff #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (ring_clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (core_released)
  );

  assign core_in_reset = !core_released;

  // header decision
  assign pending = state != STATE_IDLE;
  assign addressed = (ring_in_data[15:14] == KIND_WRITE || ring_in_data[15:14] == KIND_READ)
                     && ring_in_data[13:8] == NODE_ID;

  always_comb begin
    if (addressed && pending) begin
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
        ACTION_TAKE: out_data_next = core_in_reset ? {KIND_RESPONSE, NODE_ID, STATUS_ERROR, ring_in_data[3:0]} : '0;
        ACTION_REFUSE: out_data_next = {KIND_RESPONSE, NODE_ID, core_in_reset ? STATUS_ERROR : STATUS_BUSY,
                                        ring_in_data[3:0]};
        ACTION_RESPOND: out_data_next = {KIND_RESPONSE, NODE_ID,
                                         core_reset_seen || core_in_reset ? STATUS_ERROR : response_status, held_tag};
        default: out_data_next = ring_in_data;
      endcase
    end else if (address_flit) begin
      case (frame_action)
        ACTION_TAKE: out_data_next = out_taken ? '0 : ring_in_data;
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

  // the flag rises asynchronously to ring_clk, and a header must meet it at once, so the output
  // register and out_taken sample it at the header's edge. A reset that begins inside their setup and
  // hold window can leave them disagreeing about that one header.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
      out_taken <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      ring_out_data <= out_data_next;
      out_taken <= ring_in_frame && header_action == ACTION_TAKE && !core_in_reset;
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
          if (ring_in_frame || (address_flit && !out_taken)) begin
            state <= STATE_IDLE;
          end else if (data_flit) begin
            state <= STATE_REQUEST;
          end
        end
        STATE_REQUEST: begin
          // a request whose window has seen a core reset is never issued. After a ring reset the
          // core may still hold the acknowledge of the request it was given.
          if (hs_req) begin
            if (ack_sync) begin
              hs_req <= 1'b0;
              release_count <= '0;
              state <= STATE_RELEASE;
            end
          end else if (core_reset_seen) begin
            state <= STATE_READY;
          end else if (!ack_sync && !core_in_reset) begin
            hs_req <= 1'b1;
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

  // core reset watch from the header to the response
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset || (core_reset_seen && pending);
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
    if (state == STATE_REQUEST && hs_req && ack_sync) begin
      response_data <= hs_rdata;
      response_error <= hs_error;
    end
    if (state == STATE_REQUEST && !hs_req && core_reset_seen) begin
      response_status <= STATUS_ERROR;
    end
    // the data flit follows the status that the header took
    if (address_flit && frame_action == ACTION_RESPOND) begin
      response_status <= ring_out_data[7:4];
    end
    if (state == STATE_RELEASE && release_done) begin
      if (response_error) begin
        response_status <= STATUS_ERROR;
      end else if (hs_write) begin
        response_status <= STATUS_WRITE_DONE;
      end else begin
        response_status <= STATUS_READ_DATA;
      end
    end
  end

endmodule
