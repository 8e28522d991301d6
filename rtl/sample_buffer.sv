module sample_buffer #(
  parameter int FINGERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  input  logic                         smp_valid,
  input  logic [7:0]                   smp_i,
  input  logic [7:0]                   smp_q,
  output logic                         smp_ready,

  input  logic                         sweep,
  input  logic [7:0]                   sweep_word,
  input  logic                         step_start,
  input  logic [5:0]                   phase,
  output logic                         samples_ready,

  input  logic [2*FINGERS-1:0][10:0]   finger_delay,
  output logic [2*FINGERS-1:0]         sample_strobe,
  output logic [7:0]                   sample_i,
  output logic [7:0]                   sample_q,

  input  logic                         mem_req,
  input  logic [7:0]                   mem_word,
  input  logic [63:0]                  mem_data,
  output logic                         mem_done,
  output logic                         busy,

  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [15:0]                  cfg_addr,
  input  logic [15:0]                  cfg_wdata,
  output logic                         cfg_hit,

  output logic                         ram_req,
  output logic                         ram_write,
  output logic [7:0]                   ram_addr,
  output logic [63:0]                  ram_wdata,
  output logic [63:0]                  ram_wmask,
  input  logic [63:0]                  ram_rdata
);

  localparam int G = 2 * FINGERS;

  // port registers
  logic       offered;
  logic       was_ready;
  logic [7:0] port_i;
  logic [7:0] port_q;
  logic       accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      was_ready <= 1'b0;
      port_i <= '0;
      port_q <= '0;
    end else begin
      offered <= smp_valid;
      was_ready <= smp_ready;
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  assign accepted = offered && was_ready;

  // four places for accepted samples not yet used by a chip step
  logic [15:0] place [4];
  logic [1:0]  head;
  logic [2:0]  held;
  logic [2:0]  held_next;
  logic [1:0]  tail;

  assign tail = head + held[1:0];
  assign samples_ready = (held >= 3'd2);
  assign held_next = held + {2'd0, accepted} - (step_start ? 3'd2 : 3'd0);

  for (genvar k = 0; k < 4; k++) begin : g_place
    logic place_clk;

    clock_gate u_gate_place (
      .clk        (clk),
      .enable     (accepted && tail == 2'(k)),
      .test_enable(test_enable),
      .gated_clk  (place_clk)
    );

    always_ff @(posedge place_clk or negedge rst_n) begin
      if (!rst_n) begin
        place[k] <= '0;
      end else begin
        place[k] <= {port_q, port_i};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      held <= '0;
      smp_ready <= 1'b0;
    end else begin
      if (step_start) begin
        head <= head + 2'd2;
      end
      held <= held_next;
      // a sample may be arriving unseen at this edge, so count the open ready as taken
      smp_ready <= !sweep && ((held_next + {2'd0, smp_ready}) <= 3'd3);
    end
  end

  // packing register and write position
  logic [3:0][15:0] pack;
  logic [8:0]       pos;
  logic             pack_hit;
  logic             pos_hit;
  logic [1:0]       pack_lane;

  assign pack_hit = cfg_valid && (cfg_addr >= 16'h0019) && (cfg_addr <= 16'h001C);
  assign pos_hit = cfg_valid && (cfg_addr == 16'h0018);
  assign pack_lane = 2'(cfg_addr - 16'h0019);
  assign cfg_hit = pack_hit || pos_hit;

  logic reading;
  logic writing;
  logic [3:0] reader;

  assign reading = (phase >= 6'd1) && (phase <= 6'(G));
  assign reader = 4'(phase - 6'd1);
  assign writing = (phase == 6'(G + 1)) && pos[0];

  // packing lanes, each gated on its chip step half or its register write
  logic pack_write;

  assign pack_write = pack_hit && cfg_write;

  for (genvar j = 0; j < 4; j++) begin : g_pack
    logic lane_write;
    logic lane_clk;

    assign lane_write = pack_write && pack_lane == 2'(j);

    clock_gate u_gate_pack (
      .clk        (clk),
      .enable     ((step_start && pos[0] == 1'(j >> 1)) || lane_write),
      .test_enable(test_enable),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        pack[j] <= '0;
      end else if (lane_write) begin
        pack[j] <= cfg_wdata;
      end else begin
        pack[j] <= place[head + 2'(j % 2)];
      end
    end
  end

  // write position, stepped after the last finger read of each chip step
  logic pos_write;
  logic pos_clk;

  assign pos_write = pos_hit && cfg_write;

  clock_gate u_gate_pos (
    .clk        (clk),
    .enable     ((phase == 6'(G + 1)) || pos_write),
    .test_enable(test_enable),
    .gated_clk  (pos_clk)
  );

  always_ff @(posedge pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
    end else if (pos_write) begin
      pos <= cfg_wdata[8:0];
    end else begin
      pos <= pos + 9'd1;
    end
  end

  // finger reads of sample 2n + 1 - d, the newest from the packing register
  logic [10:0] delay;
  logic [9:0]  sample_index;
  logic        from_pack;

  assign delay = finger_delay[reader];
  assign sample_index = 10'({pos, 1'b1} - 10'(delay));
  assign from_pack = (delay <= {9'd0, pos[0], 1'b1});

  logic [2:0]       line_valid;
  logic [1:0]       line_pack;
  logic [1:0][1:0]  line_lane;
  logic [2:0][3:0]  line_finger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_pack <= '0;
      line_lane <= '0;
      line_finger <= '0;
    end else begin
      line_valid <= {line_valid[1:0], reading};
      line_pack <= {line_pack[0], from_pack};
      line_lane <= {line_lane[0], sample_index[1:0]};
      line_finger <= {line_finger[1:0], reader};
    end
  end

  // The last stage of the source and lane selects every bit of the sample that all fingers take,
  // so it is held in one copy for each nibble of the sample. The copies must not be merged.
  logic [3:0]       deliver_pack;
  logic [3:0][1:0]  deliver_lane;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_pack <= '0;
      deliver_lane <= '0;
    end else begin
      deliver_pack <= {4{line_pack[1]}};
      deliver_lane <= {4{line_lane[1]}};
    end
  end

  logic [15:0] delivered;

  for (genvar n = 0; n < 4; n++) begin : g_deliver
    assign delivered[4*n +: 4] = deliver_pack[n] ? pack[deliver_lane[n]][4*n +: 4]
                                                 : ram_rdata[16 * deliver_lane[n] + 4 * n +: 4];
  end

  assign sample_i = delivered[7:0];
  assign sample_q = delivered[15:8];

  always_comb begin
    for (int g = 0; g < G; g++) begin
      sample_strobe[g] = line_valid[2] && (line_finger[2] == 4'(g));
    end
  end

  // state load words wait for a cycle without chip step traffic, with word and data held by the
  // register file until done
  logic        load_pending;
  logic        load_now;

  assign load_now = load_pending && !sweep && !reading && !writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      mem_done <= load_now;
      if (mem_req) begin
        load_pending <= 1'b1;
      end else if (load_now) begin
        load_pending <= 1'b0;
      end
    end
  end

  assign busy = load_pending;

  always_comb begin
    ram_req = 1'b0;
    ram_write = 1'b0;
    ram_addr = '0;
    ram_wdata = '0;
    ram_wmask = '1;
    if (sweep) begin
      ram_req = 1'b1;
      ram_write = 1'b1;
      ram_addr = sweep_word;
    end else if (reading) begin
      ram_req = !from_pack;
      ram_addr = sample_index[9:2];
    end else if (writing) begin
      ram_req = 1'b1;
      ram_write = 1'b1;
      ram_addr = pos[8:1];
      ram_wdata = pack;
    end else if (load_now) begin
      ram_req = 1'b1;
      ram_write = 1'b1;
      ram_addr = mem_word;
      ram_wdata = mem_data;
    end
  end

endmodule
