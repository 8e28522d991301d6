`timescale 1ns / 1ps

module gimpo_rake_tb;

  localparam logic [5:0] NODE_ID = 6'h01;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] ID_VALUE = 16'h4752;
  localparam logic [15:0] INFO_ADDRESS = 16'h0001;
  localparam logic [3:0] LEAK_SHIFT = 4'd3;
  localparam logic [3:0] REVISION = 4'd1;

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;
  localparam logic [3:0] STATUS_WRITE_DONE = 4'd0;
  localparam logic [3:0] STATUS_READ_DATA = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_ERROR = 4'd3;

  localparam int OP_SAMPLES = 1;
  localparam int OP_PACE = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_CORE_RESET = 6;
  localparam int OP_RING_RESET = 7;
  localparam int OP_MARK = 8;
  localparam int OP_FIGURE_START = 9;
  localparam int OP_FIGURE_STOP = 10;
  localparam int OP_B2B_WRITES = 11;
  localparam int OP_RESET_IN_READ = 12;
  localparam int OP_RESET_IN_WRITE = 13;
  localparam int OP_WRITE_NOW = 14;
  localparam int OP_END = 15;

  localparam int STIM_WORDS = 1 << 20;
  localparam int SYM_WORDS = 1 << 18;
  localparam int STATUS_WORDS = 1 << 14;
  localparam logic [31:0] MARKER = 32'hffff_ffff;
  localparam logic [31:0] NO_DATA = 32'hffff_fffe;

  localparam longint START_RESET_CYCLES = 10;
  localparam longint MID_RESET_CYCLES = 8;
  localparam longint SETTLE_CYCLES = 400;
  localparam int SWEEP_CYCLES = 256;
  localparam longint PROBE_OFFER_CYCLES = 250;
  localparam longint DRAIN_CYCLES = 3000;
  localparam longint ACCESS_GAP_CYCLES = 128;
  localparam longint STEP_CYCLES = 32;
  localparam longint HELD_SAMPLES = 4;
  localparam int READY_WAIT_LIMIT = 160;
  localparam longint LATE_EVERY = 64;
  localparam longint LATE_CYCLES = 40;
  localparam longint SYMBOL_SAMPLES = 32;
  localparam longint SYMBOL_CYCLES_LIMIT = 576;
  localparam int MAX_ATTEMPTS = 50;
  localparam int MAX_EMPTY_SLOTS = 200;
  localparam int RING_RELEASE_EDGES = 4;
  localparam int CORE_RELEASE_EDGES = 12;
  localparam longint SYNC_STAGES = 2;
  localparam longint ACCESS_BUDGET = 1000;
  localparam longint RESET_BUDGET = 3000;
  localparam longint RESPONSE_EDGES = 24;

  localparam logic [7:0] PROBE_I = 8'h81;
  localparam logic [7:0] PROBE_Q = 8'h7f;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid;
  logic smp_ready;
  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic sym_valid;
  logic [7:0] sym_i;
  logic [7:0] sym_q;
  logic sym_cell;
  logic sym_chan;
  logic [2:0] sym_code;
  logic [8:0] sym_index;
  logic cqi_valid;
  logic cqi_cell;
  logic [4:0] cqi_value;
  logic tpc_valid;
  logic tpc_cell;
  logic [7:0] tpc_soft;
  logic harq_valid;
  logic harq_cell;
  logic [2:0] harq_subframe;
  logic harq_last;
  logic harq_first;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_frame = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  logic ring_out_frame;
  logic [15:0] ring_out_data;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'h000;
  logic [8:0] scan_out;

  // BENCH_FINGERS builds the bench at another FINGERS than the RTL's own
`ifdef BENCH_FINGERS
  gimpo_rake #(.FINGERS(`BENCH_FINGERS)) dut (
`else
  gimpo_rake dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .sym_valid(sym_valid),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_cell(sym_cell),
    .sym_chan(sym_chan),
    .sym_code(sym_code),
    .sym_index(sym_index),
    .cqi_valid(cqi_valid),
    .cqi_cell(cqi_cell),
    .cqi_value(cqi_value),
    .tpc_valid(tpc_valid),
    .tpc_cell(tpc_cell),
    .tpc_soft(tpc_soft),
    .harq_valid(harq_valid),
    .harq_cell(harq_cell),
    .harq_subframe(harq_subframe),
    .harq_last(harq_last),
    .harq_first(harq_first),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_frame(ring_in_frame),
    .ring_in_data(ring_in_data),
    .ring_out_frame(ring_out_frame),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 7.234;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the ring clock starts at an odd offset so that its edges drift against clk
  localparam real RING_START_NS = 13.579;
  localparam real RING_HIGH_NS = 26.041;
  localparam real RING_LOW_NS = 26.042;

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HIGH_NS);
      ring_clk = 1'b0;
      #(RING_LOW_NS);
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_cycles = 100_000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog, the run passed %0d clk cycles", watchdog_cycles));
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // failure reporting
  string test_name = "";
  string case_root = "tests/cases";
  string command_text = "start-up";
  bit failed = 1'b0;
  bit trace = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (command %s, %0.3f ns, clk cycle %0d)", test_name, reason, command_text, $realtime,
               cycle);
    end
    $finish;
  endtask

  // case files
  logic [31:0] stim [STIM_WORDS];
  logic [31:0] sym_expected [SYM_WORDS];
  logic [31:0] tpc_expected [STATUS_WORDS];
  logic [31:0] cqi_expected [STATUS_WORDS];
  logic [31:0] harq_expected [STATUS_WORDS];

  string stream_name [4] = '{"sym", "tpc", "cqi", "harq"};

  function automatic logic [31:0] expected_word(input int stream, input int index);
    if (index < 0) begin
      return NO_DATA;
    end
    case (stream)
      0: return index < SYM_WORDS ? sym_expected[index] : NO_DATA;
      1: return index < STATUS_WORDS ? tpc_expected[index] : NO_DATA;
      2: return index < STATUS_WORDS ? cqi_expected[index] : NO_DATA;
      default: return index < STATUS_WORDS ? harq_expected[index] : NO_DATA;
    endcase
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    folder = {case_root, "/", test_name, "/"};
    require_file({folder, "stim.hex"});
    require_file({folder, "sym.hex"});
    require_file({folder, "tpc.hex"});
    require_file({folder, "cqi.hex"});
    require_file({folder, "harq.hex"});
    if (failed) begin
      return;
    end

    // unread words must not look like commands or records
    foreach (stim[i]) stim[i] = 32'h0000_0000;
    foreach (sym_expected[i]) sym_expected[i] = NO_DATA;
    foreach (tpc_expected[i]) tpc_expected[i] = NO_DATA;
    foreach (cqi_expected[i]) cqi_expected[i] = NO_DATA;
    foreach (harq_expected[i]) harq_expected[i] = NO_DATA;

    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "sym.hex"}, sym_expected);
    $readmemh({folder, "tpc.hex"}, tpc_expected);
    $readmemh({folder, "cqi.hex"}, cqi_expected);
    $readmemh({folder, "harq.hex"}, harq_expected);
  endtask

  function automatic int extra_words(input logic [31:0] word);
    case (int'(word[31:28]))
      OP_SAMPLES: return int'(word[23:0]);
      OP_WRITE, OP_READ: return word[20] ? 5 : 1;
      OP_RESET_IN_READ: return word[19] ? 2 : 0;
      OP_RESET_IN_WRITE: return !word[18] && word[19] ? 2 : 1;
      OP_WRITE_NOW: return 1;
      OP_B2B_WRITES: return 4;
      default: return 0;
    endcase
  endfunction

  // a prefix MARK that a core reset follows before any new sample closes when rst_n falls, any other
  // after the drain time
  bit cut_by_reset [int];

  // walk the command stream once so that a malformed case fails before anything runs
  task automatic check_case();
    int index;
    int marks;
    int open_mark;
    int op;
    longint budget;
    longint pace;
    bit late;
    index = 0;
    marks = 0;
    open_mark = -1;
    budget = RESET_BUDGET;
    pace = 0;
    late = 1'b0;
    while (!failed) begin
      if (index >= STIM_WORDS) begin
        fail("stim.hex has no END command");
        return;
      end
      op = int'(stim[index][31:28]);
      case (op)
        OP_SAMPLES: begin
          open_mark = -1;
          budget += longint'(stim[index][23:0]) * (pace + STEP_CYCLES);
          if (late) begin
            budget += longint'(stim[index][23:0]) * LATE_CYCLES / LATE_EVERY + LATE_CYCLES;
          end
        end
        OP_PACE: begin
          pace = longint'(stim[index][15:0]);
          late = stim[index][16];
        end
        OP_WRITE, OP_READ, OP_WRITE_NOW: budget += ACCESS_BUDGET;
        OP_B2B_WRITES: budget += 2 * ACCESS_BUDGET;
        OP_WAIT: budget += longint'(stim[index][23:0]);
        OP_RING_RESET: budget += RESET_BUDGET + 8 * longint'(stim[index][15:0]);
        OP_FIGURE_START, OP_FIGURE_STOP: ;
        OP_CORE_RESET, OP_RESET_IN_READ, OP_RESET_IN_WRITE: begin
          budget += RESET_BUDGET + longint'(stim[index][15:0]);
          if (open_mark >= 0 && (op == OP_CORE_RESET || !stim[index][16])) begin
            cut_by_reset[open_mark] = 1'b1;
            open_mark = -1;
          end
        end
        OP_MARK: begin
          budget += DRAIN_CYCLES;
          open_mark = stim[index][0] ? index : -1;
          marks++;
        end
        OP_END: begin
          budget += DRAIN_CYCLES;
          break;
        end
        default: fail($sformatf("stim.hex word %0d: unknown command %08h", index, stim[index]));
      endcase
      index += 1 + extra_words(stim[index]);
    end
    watchdog_cycles = 2 * budget;

    for (int stream = 0; stream < 4 && !failed; stream++) begin
      int found;
      int position;
      found = 0;
      position = 0;
      while (expected_word(stream, position) != NO_DATA) begin
        if (expected_word(stream, position) == MARKER) begin
          found++;
        end
        position++;
      end
      if (found != marks + 1) begin
        fail($sformatf("%s.hex holds %0d markers, stim.hex needs %0d", stream_name[stream], found, marks + 1));
      end
      if (expected_word(stream, position - 1) != MARKER) begin
        fail($sformatf("%s.hex has records after its last marker", stream_name[stream]));
      end
    end
  endtask

  // expected-record bookkeeping per stream
  int next_word [4];
  int segment_end [4];
  int segment [4];
  longint records_seen [4];
  bit prefix_pending = 1'b0;

  function automatic int find_marker(input int stream, input int from);
    int position;
    position = from;
    while (expected_word(stream, position) != MARKER) begin
      if (expected_word(stream, position) == NO_DATA) begin
        return -1;
      end
      position++;
    end
    return position;
  endfunction

  function automatic string describe(input int stream, input logic [31:0] value);
    case (stream)
      0: begin
        string channel;
        channel = value[28] ? "HS-PDSCH" : "HS-SCCH";
        return $sformatf("%08h (cell %0d %s code %0d index %0d I %0d Q %0d)", value, value[29], channel,
                         value[27:25], value[24:16], $signed(value[15:8]), $signed(value[7:0]));
      end
      1: return $sformatf("%08h (cell %0d soft %0d)", value, value[8], $signed(value[7:0]));
      2: return $sformatf("%08h (cell %0d CQI %0d)", value, value[5], value[4:0]);
      default: return $sformatf("%08h (cell %0d subframe %0d last %0d first %0d)", value, value[5], value[4:2], value[1],
                                value[0]);
    endcase
  endfunction

  task automatic check_record(input int stream, input logic [31:0] value);
    logic [31:0] expected;
    int record;
    record = next_word[stream] - segment[stream];
    expected = expected_word(stream, next_word[stream]);
    if (next_word[stream] == segment_end[stream] || segment_end[stream] < 0) begin
      fail($sformatf("%s record %0d: got %s, but segment %0d expects no more records", stream_name[stream], record,
                     describe(stream, value), segment[stream]));
    end
    if (value !== expected) begin
      fail($sformatf("%s record %0d (segment %0d): expected %s, got %s", stream_name[stream], record,
                     segment[stream], describe(stream, expected), describe(stream, value)));
    end
    next_word[stream]++;
    records_seen[stream]++;
  endtask

  task automatic close_segments(input bit exact);
    for (int stream = 0; stream < 4; stream++) begin
      if (segment_end[stream] < 0) begin
        fail($sformatf("%s.hex has no marker for segment %0d", stream_name[stream], segment[stream]));
      end
      if (exact && next_word[stream] != segment_end[stream]) begin
        fail($sformatf("%s segment %0d: %0d records missing, the first is record %0d, %s", stream_name[stream],
                       segment[stream], segment_end[stream] - next_word[stream], next_word[stream] - segment[stream],
                       describe(stream, expected_word(stream, next_word[stream]))));
      end
      if (trace && segment_end[stream] != next_word[stream]) begin
        $display("trace %0.3f ns: %s segment %0d closed with %0d records skipped", $realtime, stream_name[stream],
                 segment[stream], segment_end[stream] - next_word[stream]);
      end
      next_word[stream] = segment_end[stream] + 1;
      segment[stream]++;
      segment_end[stream] = find_marker(stream, next_word[stream]);
    end
  endtask

  // output streams
  int core_edges_since_release = 0;
  logic [29:0] held_fields [4];
  logic [29:0] seen_fields [4];
  logic [3:0] seen_valid;

  // every field of a stream keeps its last record while the stream's valid is low, 0 after a reset
  always @(posedge clk) begin
    seen_valid = {harq_valid, cqi_valid, tpc_valid, sym_valid};
    seen_fields[0] = {sym_cell, sym_chan, sym_code, sym_index, sym_i, sym_q};
    seen_fields[1] = {21'h0, tpc_cell, tpc_soft};
    seen_fields[2] = {24'h0, cqi_cell, cqi_value};
    seen_fields[3] = {24'h0, harq_cell, harq_subframe, harq_last, harq_first};
    for (int stream = 0; stream < 4; stream++) begin
      if (!rst_n || cycle < 2) begin
        held_fields[stream] = '0;
      end else if (seen_valid[stream]) begin
        held_fields[stream] = seen_fields[stream];
      end else if (seen_fields[stream] !== held_fields[stream]) begin
        fail($sformatf("%s fields changed while its valid was low: %h after %h", stream_name[stream],
                       seen_fields[stream], held_fields[stream]));
      end
    end
  end

  always @(posedge clk) begin
    bit quiet;
    if (cycle >= 2) begin
      if ($isunknown({sym_valid, tpc_valid, cqi_valid, harq_valid, smp_ready})) begin
        fail("unknown value on a valid or on smp_ready");
      end
      quiet = !rst_n || core_edges_since_release < SWEEP_CYCLES;
      if (quiet && (sym_valid || tpc_valid || cqi_valid || harq_valid)) begin
        fail("output record while the core is in reset or sweeping");
      end
      if (quiet && smp_ready) begin
        fail("smp_ready high while the core is in reset or sweeping");
      end
      if (sym_valid) begin
        if (!sym_chan && (sym_code > 3'd3 || sym_index > 9'd59)) begin
          fail($sformatf("HS-SCCH symbol out of range, code %0d index %0d", sym_code, sym_index));
        end
        if (sym_chan && (sym_code > 3'd4 || sym_index > 9'd479)) begin
          fail($sformatf("HS-PDSCH symbol out of range, code %0d index %0d", sym_code, sym_index));
        end
        check_record(0, {2'b00, sym_cell, sym_chan, sym_code, sym_index, sym_i, sym_q});
      end
      if (tpc_valid) begin
        check_record(1, {23'h0, tpc_cell, tpc_soft});
      end
      if (cqi_valid) begin
        if (cqi_value > 5'd30) begin
          fail($sformatf("CQI %0d out of range", cqi_value));
        end
        check_record(2, {26'h0, cqi_cell, cqi_value});
      end
      if (harq_valid) begin
        if (harq_subframe > 3'd4) begin
          fail($sformatf("HARQ subframe %0d out of range", harq_subframe));
        end
        check_record(3, {26'h0, harq_cell, harq_subframe, harq_last, harq_first});
      end
    end
    if (!rst_n) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < SWEEP_CYCLES) begin
      core_edges_since_release++;
    end
  end

  // sample front end
  logic [15:0] sample_fifo [$];
  logic offer_valid = 1'b0;
  logic [15:0] offer_word = 16'h0000;
  logic probe_valid = 1'b0;
  longint pace_idle = 0;
  bit pace_late = 1'b0;
  longint idle_left = 0;
  longint since_pace = 0;
  longint accepted = 0;
  longint last_accept_cycle = 0;
  int ready_wait = 0;

  assign smp_valid = offer_valid || probe_valid;
  assign smp_i = probe_valid ? PROBE_I : offer_word[7:0];
  assign smp_q = probe_valid ? PROBE_Q : offer_word[15:8];

  // samples held by the block, bounded by the chip steps that could have started
  longint held_accepted = 0;
  longint step_bound = 0;
  longint last_step_cycle = 0;

  bit figure_on = 1'b0;
  bit figure_seen = 1'b0;
  longint figure_count = 0;
  longint figure_max = 0;
  longint figure_times [SYMBOL_SAMPLES];

  always @(posedge clk) begin
    if (probe_valid && smp_ready) begin
      fail("the sample offered at the core reset release was accepted before the sweep ended");
    end

    if (offer_valid && smp_ready) begin
      accepted++;
      since_pace++;
      held_accepted++;
      last_accept_cycle = cycle;
      ready_wait = 0;
      if (figure_on) begin
        if (figure_count >= SYMBOL_SAMPLES) begin
          longint span;
          span = cycle - figure_times[int'(figure_count % SYMBOL_SAMPLES)];
          figure_seen = 1'b1;
          if (span > figure_max) begin
            figure_max = span;
          end
        end
        figure_times[int'(figure_count % SYMBOL_SAMPLES)] = cycle;
        figure_count++;
      end

      idle_left = pace_idle;
      if (pace_late && since_pace % LATE_EVERY == 0) begin
        idle_left += LATE_CYCLES;
      end
      if (idle_left == 0 && sample_fifo.size() != 0) begin
        offer_word <= sample_fifo.pop_front();
      end else begin
        offer_valid <= 1'b0;
      end
    end else if (offer_valid) begin
      ready_wait++;
      if (ready_wait > READY_WAIT_LIMIT) begin
        fail($sformatf("sample %0d offered for %0d cycles without smp_ready", accepted, READY_WAIT_LIMIT));
      end
    end else if (idle_left > 1) begin
      idle_left--;
    end else if (sample_fifo.size() != 0) begin
      idle_left = 0;
      offer_word <= sample_fifo.pop_front();
      offer_valid <= 1'b1;
    end

    if (rst_n && held_accepted >= 2 * (step_bound + 1)
        && (step_bound == 0 || cycle - last_step_cycle >= STEP_CYCLES)) begin
      step_bound++;
      last_step_cycle = cycle;
    end
    if (held_accepted > 2 * step_bound + HELD_SAMPLES) begin
      fail($sformatf("sample %0d accepted while four samples wait for chip steps", held_accepted - 1));
    end
  end

  // long waits sleep instead of counting edges, which keeps the simulation fast
  task automatic wait_cycles(input longint count);
    if (count > 2) begin
      #((count - 1.5) * period_ns);
    end else if (count > 1) begin
      @(negedge clk);
    end
    if (count > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_samples_drained();
    while (sample_fifo.size() != 0 || offer_valid) begin
      @(negedge clk);
    end
  endtask

  // a register access never meets a chip step
  task automatic wait_access_gap();
    wait_samples_drained();
    @(negedge clk);
    if (cycle < last_accept_cycle + ACCESS_GAP_CYCLES) begin
      wait_cycles(last_accept_cycle + ACCESS_GAP_CYCLES - cycle);
    end
  endtask

  // register ring, bench side
  typedef struct packed {
    logic [15:0] in_header;
    logic [15:0] in_address;
    logic [15:0] in_data;
    logic [15:0] out_header;
    logic [15:0] out_address;
    logic [15:0] out_data;
    logic marked;
    logic ring_window;
    logic core_window;
    logic [31:0] edge_seen;
  } ring_pair_t;

  logic [16:0] tx_queue [$];
  longint tx_last_edge = 0;
  ring_pair_t pair_queue [$];

  always @(posedge ring_clk) begin
    if (tx_queue.size() != 0) begin
      logic [16:0] flit;
      flit = tx_queue.pop_front();
      ring_in_frame <= flit[16];
      ring_in_data <= flit[15:0];
      tx_last_edge = ring_cycle;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= 16'h0000;
    end
  end

  // every flit leaves one ring cycle after it entered, in place
  logic in_frame_delayed = 1'b0;
  logic [15:0] in_data_delayed = 16'h0000;
  int assembling = 0;
  ring_pair_t building;
  int out_flits_since_frame = 3;
  int ring_edges_since_release = 0;
  int core_ring_edges_since_release = 0;

  always @(posedge ring_clk) begin
    bit ring_window;
    bit core_window;
    ring_window = !ring_rst_n || ring_edges_since_release < RING_RELEASE_EDGES;
    core_window = !rst_n || core_ring_edges_since_release < CORE_RELEASE_EDGES;

    if (ring_cycle >= 2) begin
      if ($isunknown(ring_out_frame)) begin
        fail("unknown value on ring_out_frame");
      end
      if (!ring_rst_n && ring_out_frame) begin
        fail("ring_out_frame high during the ring reset");
      end
      if (ring_out_frame && out_flits_since_frame < 3) begin
        fail($sformatf("ring_out_frame high again after %0d flits", out_flits_since_frame));
      end
      if (ring_out_frame && !in_frame_delayed) begin
        fail("ring_out_frame high with no frame entering one ring cycle earlier");
      end
      if (!ring_out_frame && in_frame_delayed && !ring_window) begin
        fail($sformatf("frame with header %04h was not forwarded", in_data_delayed));
      end
      if (assembling == 0 && !in_frame_delayed && !ring_window && ring_out_data !== in_data_delayed) begin
        fail($sformatf("idle flit %04h came out as %04h", in_data_delayed, ring_out_data));
      end
    end
    if (ring_out_frame) begin
      out_flits_since_frame = 1;
    end else if (out_flits_since_frame < 3) begin
      out_flits_since_frame++;
    end

    if (in_frame_delayed) begin
      building = '0;
      building.in_header = in_data_delayed;
      building.out_header = ring_out_data;
      building.marked = ring_out_frame;
      building.ring_window = ring_window;
      building.core_window = core_window;
      building.edge_seen = 32'(ring_cycle);
      assembling = 1;
    end else if (assembling == 1) begin
      building.in_address = in_data_delayed;
      building.out_address = ring_out_data;
      building.ring_window = building.ring_window || ring_window;
      assembling = 2;
    end else if (assembling == 2) begin
      building.in_data = in_data_delayed;
      building.out_data = ring_out_data;
      building.ring_window = building.ring_window || ring_window;
      pair_queue.push_back(building);
      assembling = 0;
    end
    in_frame_delayed = ring_in_frame;
    in_data_delayed = ring_in_data;

    if (!ring_rst_n) begin
      ring_edges_since_release = 0;
    end else if (ring_edges_since_release < RING_RELEASE_EDGES) begin
      ring_edges_since_release++;
    end
    if (!rst_n) begin
      core_ring_edges_since_release = 0;
    end else if (core_ring_edges_since_release < CORE_RELEASE_EDGES) begin
      core_ring_edges_since_release++;
    end
  end

  // a core reset shorter than a ring cycle is seen by no ring edge, so its start opens the window too
  always @(negedge rst_n) begin
    core_ring_edges_since_release = 0;
  end

  // the request that the block holds, as far as the bench knows
  logic [3:0] next_tag = 4'h0;
  bit pending_valid = 1'b0;
  logic [3:0] pending_tag = 4'h0;
  bit pending_write = 1'b0;
  int pending_expected = -1;
  longint response_edge = 0;
  longint ring_accesses = 0;
  longint ring_retries = 0;

  localparam int ANSWER_TAKEN = 0;
  localparam int ANSWER_BUSY = 1;
  localparam int ANSWER_ERROR = 2;
  localparam int ANSWER_LOST = 3;

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [5:0] node, input logic [3:0] status,
                                         input logic [3:0] tag);
    return {kind, node, status, tag};
  endfunction

  function automatic string frame_text(input logic [15:0] head, input logic [15:0] address, input logic [15:0] data);
    return $sformatf("[%04h %04h %04h]", head, address, data);
  endfunction

  task automatic send_frame(input logic [15:0] head, input logic [15:0] address, input logic [15:0] data);
    tx_queue.push_back({1'b1, head});
    tx_queue.push_back({1'b0, address});
    tx_queue.push_back({1'b0, data});
  endtask

  task automatic send_idle(input logic [15:0] data, input int count);
    repeat (count) tx_queue.push_back({1'b0, data});
  endtask

  task automatic next_pair(output ring_pair_t pair);
    int waited;
    waited = 0;
    while (pair_queue.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 16 + tx_queue.size()) begin
        fail("a ring frame sent by the bench never reached the monitor");
      end
    end
    pair = pair_queue.pop_front();
  endtask

  task automatic classify_request(input ring_pair_t pair, input logic [3:0] tag, output int answer);
    logic [3:0] status;
    status = pair.out_header[7:4];
    if (!pair.marked) begin
      if (!pair.ring_window) begin
        fail("request frame lost outside a ring reset");
      end
      answer = ANSWER_LOST;
    end else if (pair.out_header == 16'h0 && pair.out_address == 16'h0 && pair.out_data == 16'h0) begin
      answer = ANSWER_TAKEN;
    end else if (pair.out_header == header(KIND_RESPONSE, NODE_ID, status, tag) && pair.out_address == pair.in_address
                 && pair.out_data == 16'h0 && (status == STATUS_BUSY || status == STATUS_ERROR)) begin
      answer = status == STATUS_BUSY ? ANSWER_BUSY : ANSWER_ERROR;
    end else begin
      fail($sformatf("request %s came back as %s", frame_text(pair.in_header, pair.in_address, pair.in_data),
                     frame_text(pair.out_header, pair.out_address, pair.out_data)));
    end

    if (answer == ANSWER_TAKEN && pending_valid) begin
      fail($sformatf("request tag %h taken while tag %h is still pending", tag, pending_tag));
    end
    if (answer == ANSWER_BUSY && !pending_valid) begin
      fail($sformatf("busy answer to tag %h with no request pending", tag));
    end
    if (answer == ANSWER_ERROR && !pair.core_window) begin
      fail($sformatf("error answered in place to tag %h while the core is out of reset", tag));
    end
    if (trace) begin
      string outcome;
      case (answer)
        ANSWER_TAKEN: outcome = "taken";
        ANSWER_BUSY: outcome = "busy";
        ANSWER_ERROR: outcome = "error in place";
        default: outcome = "lost";
      endcase
      $display("trace %0.3f ns: request %s %s", $realtime, frame_text(pair.in_header, pair.in_address, pair.in_data),
               outcome);
    end
    if (answer == ANSWER_TAKEN) begin
      pending_valid = 1'b1;
      pending_tag = tag;
      pending_write = pair.in_header[15:14] == KIND_WRITE;
      pending_expected = -1;
    end
  endtask

  task automatic take_empty_slot(input ring_pair_t pair, output bit answered, output logic [3:0] tag,
                                 output logic [3:0] status, output logic [15:0] data);
    answered = 1'b0;
    tag = pair.out_header[3:0];
    status = pair.out_header[7:4];
    data = pair.out_data;
    if (!pair.marked || (pair.out_header == 16'h0 && pair.out_address == 16'h0 && pair.out_data == 16'h0)) begin
      return;
    end
    if (pair.out_header[15:14] != KIND_RESPONSE || pair.out_header[13:8] != NODE_ID) begin
      fail($sformatf("empty slot came back as %s", frame_text(pair.out_header, pair.out_address, pair.out_data)));
    end
    if (!pending_valid) begin
      fail($sformatf("response %s with no request pending", frame_text(pair.out_header, pair.out_address,
                                                                       pair.out_data)));
    end
    if (tag != pending_tag) begin
      fail($sformatf("response with tag %h while tag %h is pending", tag, pending_tag));
    end
    if (pending_write ? (status != STATUS_WRITE_DONE && status != STATUS_ERROR)
                      : (status != STATUS_READ_DATA && status != STATUS_ERROR)) begin
      fail($sformatf("status %0d answers a %s request", status, pending_write ? "write" : "read"));
    end
    if (pending_expected >= 0 && int'(status) != pending_expected) begin
      fail($sformatf("request tag %h interrupted by the core reset answered with status %0d, expected %0d", tag,
                     status, pending_expected));
    end
    if (trace) begin
      $display("trace %0.3f ns: response %s", $realtime, frame_text(pair.out_header, pair.out_address, pair.out_data));
    end
    pending_valid = 1'b0;
    answered = 1'b1;
    response_edge = longint'(pair.edge_seen);
  endtask

  // keep empty slots passing the block until nothing is pending and every slot is back
  task automatic serve_slots(input int in_flight, input logic [3:0] wanted_tag, output bit answered,
                             output logic [3:0] status, output logic [15:0] data);
    int slots;
    ring_pair_t pair;
    bit got;
    logic [3:0] got_tag;
    logic [3:0] got_status;
    logic [15:0] got_data;
    slots = 0;
    answered = 1'b0;
    status = 4'h0;
    data = 16'h0;
    while (in_flight > 0 || pending_valid) begin
      if (pending_valid && in_flight < 2) begin
        send_frame(16'h0, 16'h0, 16'h0);
        in_flight++;
        slots++;
        if (slots > MAX_EMPTY_SLOTS) begin
          fail($sformatf("no response to tag %h after %0d empty slots", pending_tag, MAX_EMPTY_SLOTS));
        end
      end
      next_pair(pair);
      in_flight--;
      take_empty_slot(pair, got, got_tag, got_status, got_data);
      if (got && got_tag == wanted_tag) begin
        answered = 1'b1;
        status = got_status;
        data = got_data;
      end
    end
  endtask

  // one register access with retries, where a probe also retries on an error that a reset may cause
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [15:0] data, input bit probe,
                             output logic [3:0] status, output logic [15:0] read_data);
    int attempts;
    bit done;
    attempts = 0;
    done = 1'b0;
    ring_accesses++;
    while (!done) begin
      logic [3:0] tag;
      ring_pair_t pair;
      int answer;
      bit answered;
      attempts++;
      if (attempts > MAX_ATTEMPTS) begin
        fail($sformatf("%s of %04h not done after %0d attempts", write ? "write" : "read", address, MAX_ATTEMPTS));
      end
      if (attempts > 1) begin
        ring_retries++;
      end
      tag = next_tag;
      next_tag++;
      send_frame(header(write ? KIND_WRITE : KIND_READ, NODE_ID, 4'h0, tag), address, write ? data : 16'h0);
      send_frame(16'h0, 16'h0, 16'h0);
      next_pair(pair);
      classify_request(pair, tag, answer);
      if (answer == ANSWER_ERROR && !probe) begin
        fail($sformatf("error answered in place to the %s of %04h", write ? "write" : "read", address));
      end
      serve_slots(1, tag, answered, status, read_data);
      if (answer == ANSWER_TAKEN && !answered) begin
        fail($sformatf("request tag %h taken but never answered", tag));
      end
      done = answered && !(probe && status == STATUS_ERROR);
    end
  endtask

  task automatic check_info();
    logic [3:0] status;
    logic [15:0] data;
    ring_access(1'b0, INFO_ADDRESS, 16'h0, 1'b0, status, data);
    if (status != STATUS_READ_DATA || data[15:8] != {4'd0, REVISION} || data[7:4] != LEAK_SHIFT || data[3:0] < 4'd3
        || data[3:0] > 4'd5) begin
      fail($sformatf("read of INFO gave status %0d data %04h", status, data));
    end
  endtask

  task automatic probe_ring();
    logic [3:0] status;
    logic [15:0] data;
    ring_access(1'b0, ID_ADDRESS, 16'h0, 1'b1, status, data);
    if (status != STATUS_READ_DATA || data != ID_VALUE) begin
      fail($sformatf("read of ID after a reset gave status %0d data %04h", status, data));
    end
  endtask

  task automatic check_write(input logic [15:0] address, input logic [15:0] data, input logic [3:0] expected);
    logic [3:0] status;
    logic [15:0] unused;
    ring_access(1'b1, address, data, 1'b0, status, unused);
    if (status != expected) begin
      fail($sformatf("write of %04h to %04h answered with status %0d, expected %0d", data, address, status,
                     expected));
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [3:0] expected_status,
                            input logic [15:0] expected, input logic [15:0] mask);
    logic [3:0] status;
    logic [15:0] data;
    ring_access(1'b0, address, 16'h0, 1'b0, status, data);
    if (status != expected_status) begin
      fail($sformatf("read of %04h answered with status %0d, expected %0d", address, status, expected_status));
    end
    if (status == STATUS_READ_DATA && ((data ^ expected) & mask) != 16'h0) begin
      fail($sformatf("read of %04h gave %04h, expected %04h under mask %04h", address, data, expected, mask));
    end
  endtask

  // an access waits until the datapath is quiet, so when it is answered every record of the chip
  // steps before it has left the block. A CQI report is left out, because it is counted out over
  // about 540 cycles after its step while accesses go on.
  task automatic check_settled(input logic [31:0] word, input int first);
    if (!word[20]) begin
      return;
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (stream != 2 && next_word[stream] < int'(stim[first + stream])) begin
        fail($sformatf("access to %04h answered before %s record %0d of segment %0d left the block, %s",
                       word[15:0], stream_name[stream], next_word[stream] - segment[stream], segment[stream],
                       describe(stream, expected_word(stream, next_word[stream]))));
      end
    end
  endtask

  // frames that the block does not need pass unchanged, and so do idle flits
  task automatic check_pass_through();
    ring_pair_t pair;
    logic [15:0] sent [4][3];
    sent[0] = '{header(KIND_WRITE, 6'h02, 4'h0, 4'h5), 16'h1234, 16'hbeef};
    sent[1] = '{header(KIND_READ, 6'h3e, 4'h0, 4'ha), 16'h0001, 16'h0000};
    sent[2] = '{header(KIND_RESPONSE, NODE_ID, STATUS_READ_DATA, 4'h3), 16'h0000, 16'h4752};
    sent[3] = '{16'h0000, 16'h0000, 16'h0000};
    send_idle(16'ha5c3, 1);
    send_frame(sent[0][0], sent[0][1], sent[0][2]);
    send_idle(16'h5a3c, 2);
    send_frame(sent[1][0], sent[1][1], sent[1][2]);
    send_frame(sent[2][0], sent[2][1], sent[2][2]);
    send_idle(16'hffff, 1);
    send_frame(sent[3][0], sent[3][1], sent[3][2]);
    for (int i = 0; i < 4; i++) begin
      next_pair(pair);
      if (!pair.marked || pair.out_header != sent[i][0] || pair.out_address != sent[i][1]
          || pair.out_data != sent[i][2]) begin
        fail($sformatf("frame %s for another node or none came back as %s", frame_text(sent[i][0], sent[i][1],
                       sent[i][2]), frame_text(pair.out_header, pair.out_address, pair.out_data)));
      end
    end
  endtask

  // resets
  task automatic core_reset_assert();
    if (trace) begin
      $display("trace %0.3f ns: core reset", $realtime);
    end
    rst_n = 1'b0;
    if (prefix_pending) begin
      close_segments(1'b0);
      prefix_pending = 1'b0;
    end
    held_accepted = 0;
    step_bound = 0;
  endtask

  // release at a falling edge, then offer a sample and start a register read in the first cycle
  task automatic core_reset_release();
    rst_n = 1'b1;
    probe_valid = 1'b1;
    fork
      begin
        wait_cycles(PROBE_OFFER_CYCLES);
        probe_valid = 1'b0;
      end
      probe_ring();
      wait_cycles(SETTLE_CYCLES);
    join
  endtask

  task automatic core_reset(input longint low_cycles);
    @(negedge clk);
    core_reset_assert();
    wait_cycles(low_cycles);
    core_reset_release();
  endtask

  task automatic ring_reset(input longint low_cycles);
    @(negedge ring_clk);
    if (trace) begin
      $display("trace %0.3f ns: ring reset", $realtime);
    end
    ring_rst_n = 1'b0;
    pending_valid = 1'b0;
    repeat (int'(low_cycles)) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    probe_ring();
  endtask

  // the core reset is released at a falling edge of clk, and smp_ready is sampled at the following ones
  task automatic release_until_ready(output longint edges);
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (!smp_ready && !failed) begin
      @(negedge clk);
      edges++;
      if (edges > SETTLE_CYCLES) begin
        fail("smp_ready still low 400 cycles after the core reset");
      end
    end
  endtask

  // a frame sent in the first ring cycle after the release must be forwarded
  task automatic release_ring_and_forward();
    ring_pair_t pair;
    logic [15:0] head;
    head = header(KIND_WRITE, 6'h05, 4'h0, 4'h9);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    send_frame(head, 16'h0042, 16'h1357);
    next_pair(pair);
    if (!pair.marked || pair.out_header != head || pair.out_address != 16'h0042 || pair.out_data != 16'h1357) begin
      fail($sformatf("frame sent in the first ring cycle after the release in test mode came back as %s",
                     frame_text(pair.out_header, pair.out_address, pair.out_data)));
    end
  endtask

  // test_mode bypasses both reset synchronizers, so the core leaves reset two cycles earlier and the
  // ring node forwards at once. The run itself starts from a second reset with test_mode low.
  task automatic start_of_run();
    longint bypassed_edges;
    longint synchronized_edges;
    fork
      begin
        wait_cycles(START_RESET_CYCLES);
        release_until_ready(bypassed_edges);
      end
      begin
        repeat (int'(START_RESET_CYCLES)) @(negedge ring_clk);
        release_ring_and_forward();
      end
    join
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;

    fork
      begin
        wait_cycles(START_RESET_CYCLES);
        release_until_ready(synchronized_edges);
        if (synchronized_edges != bypassed_edges + SYNC_STAGES) begin
          fail($sformatf("smp_ready rose %0d cycles after the core reset with test_mode low and %0d with it high",
                         synchronized_edges, bypassed_edges));
        end
        if (trace) begin
          $display("trace %0.3f ns: smp_ready %0d cycles after the core reset, %0d in test mode", $realtime,
                   synchronized_edges, bypassed_edges);
        end
        wait_cycles(SETTLE_CYCLES - synchronized_edges);
      end
      begin
        repeat (int'(START_RESET_CYCLES)) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    check_pass_through();
    check_read(ID_ADDRESS, STATUS_READ_DATA, ID_VALUE, 16'hffff);
    check_info();
  endtask

  // a request that a reset of one domain interrupts
  task automatic reset_in_access(input bit write, input logic [15:0] address, input logic [15:0] data,
                                 input bit ring_side, input bit lands);
    ring_pair_t pair;
    int answer;
    logic [3:0] tag;
    wait_access_gap();
    tag = next_tag;
    next_tag++;
    ring_accesses++;
    send_frame(header(write ? KIND_WRITE : KIND_READ, NODE_ID, 4'h0, tag), address, write ? data : 16'h0);
    next_pair(pair);
    classify_request(pair, tag, answer);
    if (answer != ANSWER_TAKEN) begin
      fail($sformatf("the %s of %04h before the reset was not taken", write ? "write" : "read", address));
    end
    pending_expected = ring_side ? -1 : int'(STATUS_ERROR);
    while (ring_cycle < tx_last_edge + 1 + (write ? 3 : 2)) begin
      @(negedge ring_clk);
    end

    if (ring_side) begin
      ring_reset(MID_RESET_CYCLES);
      if (lands) begin
        check_read(address, STATUS_READ_DATA, data, 16'hffff);
      end
    end else begin
      core_reset(MID_RESET_CYCLES);
      if (pending_valid) begin
        fail("the request interrupted by the core reset was never answered");
      end
    end
  endtask

  // a core reset placed at a falling edge of ring_clk against a write header. Edges are counted as
  // rising edges of ring_clk, so a reset at fall_edge falls after that rising edge and before the next.
  task automatic reset_at_header(input logic [15:0] address, input logic [15:0] data,
                                 input logic [15:0] reset_value, input int offset, input int pulse);
    ring_pair_t pair;
    int answer;
    logic [3:0] tag;
    longint push_edge;
    longint fall_edge;
    longint rise_edge;
    longint released;
    longint header_edge;
    bit answered;
    logic [3:0] status;
    logic [3:0] read_status;
    logic [15:0] read_data;
    logic [15:0] expected;
    string trial;
    string outcome;
    trial = $sformatf("write of %04h to %04h with a core reset of %0d cycles at ring edge %0d", data, address,
                      pulse, offset);
    wait_access_gap();
    @(negedge ring_clk);
    push_edge = ring_cycle;
    tag = next_tag;
    next_tag++;
    ring_accesses++;
    send_frame(header(KIND_WRITE, NODE_ID, 4'h0, tag), address, data);
    send_frame(16'h0, 16'h0, 16'h0);

    // the header is driven at the next rising edge and taken at the one after
    // a falling edge of ring_clk can meet a rising edge of clk, so the reset falls 1 ps after it to
    // keep the checks made at that clock edge away from the fall
    repeat (offset + 1) @(negedge ring_clk);
    #0.001;
    fall_edge = ring_cycle;
    core_reset_assert();
    repeat (pulse) @(posedge clk);
    @(negedge clk);
    rise_edge = ring_cycle;
    rst_n = 1'b1;
    released = cycle;

    next_pair(pair);
    classify_request(pair, tag, answer);
    header_edge = longint'(pair.edge_seen);
    if (header_edge != push_edge + 2) begin
      fail($sformatf("%s: header taken at ring edge %0d, expected %0d", trial, header_edge, push_edge + 2));
    end
    serve_slots(1, tag, answered, status, read_data);
    if (trace) begin
      $display("trace %0.3f ns: %s: reset edges %0d to %0d, header %0d, answer %0d, response edge %0d status %0d",
               $realtime, trial, fall_edge, rise_edge, header_edge, answer, response_edge, status);
    end

    expected = reset_value;
    if (fall_edge < header_edge && header_edge <= rise_edge) begin
      if (answer != ANSWER_ERROR) begin
        fail($sformatf("%s: header taken while rst_n was low", trial));
      end
    end else if (header_edge <= fall_edge) begin
      if (answer != ANSWER_TAKEN) begin
        fail($sformatf("%s: header taken before the reset was not taken", trial));
      end
      if (!answered) begin
        fail($sformatf("%s: taken and never answered", trial));
      end
      if (fall_edge < response_edge && status != STATUS_ERROR) begin
        fail($sformatf("%s: answered with status %0d at ring edge %0d, although the reset fell after edge %0d",
                       trial, status, response_edge, fall_edge));
      end
      if (fall_edge >= response_edge && status != STATUS_WRITE_DONE) begin
        fail($sformatf("%s: answered with status %0d, although the reset fell after the response", trial, status));
      end
    end else if (answer == ANSWER_TAKEN && status == STATUS_WRITE_DONE) begin
      expected = data;
    end

    // a write answered with an error must have changed nothing that outlasts the reset
    if (cycle < released + SETTLE_CYCLES) begin
      wait_cycles(released + SETTLE_CYCLES - cycle);
    end
    outcome = answer == ANSWER_TAKEN ? $sformatf("taken and answered with status %0d", status) : "refused in place";
    ring_access(1'b0, address, 16'h0, 1'b0, read_status, read_data);
    if (read_status != STATUS_READ_DATA || read_data != expected) begin
      fail($sformatf("%s: %s, then read %04h, expected %04h", trial, outcome, read_data, expected));
    end
  endtask

  // times in whole ps, in which every edge of both clocks falls
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // rising edge n of ring_clk is the one that makes ring_cycle n
  function automatic longint ring_rise_ps(input longint ring_edge);
    return longint'(RING_START_NS * 1000.0) + (ring_edge - 1) * longint'((RING_HIGH_NS + RING_LOW_NS) * 1000.0);
  endfunction

  // a core reset placed against the response of a request that the core has carried out. The empty
  // slot for the response is offered only RESPONSE_EDGES ring cycles after the header, about twice what
  // the access takes, so the edge at which the block takes the slot's header is known in advance and
  // rst_n can fall lead_ps before it.
  task automatic reset_at_response(input bit write, input logic [15:0] address, input logic [15:0] data,
                                   input logic [15:0] reset_value, input longint lead_ps, input int pulse);
    ring_pair_t pair;
    ring_pair_t slot;
    int answer;
    logic [3:0] tag;
    logic [3:0] answered_tag;
    longint push_edge;
    longint header_edge;
    longint slot_edge;
    longint fall_ps;
    longint half_period_ps;
    longint released;
    bit answered;
    logic [3:0] status;
    logic [15:0] response_data;
    logic [3:0] expected_status;
    logic [15:0] expected_data;
    logic [3:0] read_status;
    logic [15:0] read_data;
    string access;
    string side;
    string trial;
    access = "read";
    if (write) begin
      access = "write";
    end
    side = "before";
    if (lead_ps < 0) begin
      side = "after";
    end
    trial = $sformatf("%s of %04h with a core reset of %0d cycles falling %0.3f ns %s the response's edge", access,
                      address, pulse, real'(lead_ps < 0 ? -lead_ps : lead_ps) / 1000.0, side);
    wait_access_gap();
    @(negedge ring_clk);
    push_edge = ring_cycle;
    tag = next_tag;
    next_tag++;
    ring_accesses++;
    send_frame(header(write ? KIND_WRITE : KIND_READ, NODE_ID, 4'h0, tag), address, write ? data : 16'h0);
    next_pair(pair);
    classify_request(pair, tag, answer);
    header_edge = longint'(pair.edge_seen);
    if (answer != ANSWER_TAKEN || header_edge != push_edge + 2) begin
      fail($sformatf("%s: request not taken at ring edge %0d", trial, push_edge + 2));
    end

    // the fall is moved 1 ps off a clk edge to keep the checks made at that edge away from it
    slot_edge = header_edge + RESPONSE_EDGES;
    fall_ps = ring_rise_ps(slot_edge) - lead_ps;
    half_period_ps = longint'(period_ns * 500.0);
    if (fall_ps % half_period_ps == 0) begin
      fall_ps++;
    end
    if (fall_ps <= now_ps() || ring_cycle >= slot_edge - 2) begin
      fail($sformatf("%s: the reset would fall before the bench has seen the request taken", trial));
    end

    fork
      begin
        #(real'(fall_ps - now_ps()) / 1000.0);
        core_reset_assert();
        repeat (pulse) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
      end
      begin
        while (ring_cycle < slot_edge - 2) begin
          @(negedge ring_clk);
        end
        send_frame(16'h0, 16'h0, 16'h0);
        next_pair(slot);
        take_empty_slot(slot, answered, answered_tag, status, response_data);
      end
    join
    if (trace) begin
      $display("trace %0.3f ns: %s: header %0d, reset at %0d ps, response edge %0d at %0d ps, status %0d", $realtime,
               trial, header_edge, fall_ps, slot_edge, ring_rise_ps(slot_edge), status);
    end

    expected_status = lead_ps > 0 ? STATUS_ERROR : write ? STATUS_WRITE_DONE : STATUS_READ_DATA;
    expected_data = lead_ps > 0 || write ? 16'h0 : data;
    if (!answered || response_edge != slot_edge) begin
      fail($sformatf("%s: not answered in the empty slot taken at ring edge %0d", trial, slot_edge));
    end
    if (status != expected_status || response_data != expected_data || slot.out_address != address) begin
      fail($sformatf("%s: answered %s, expected status %0d with data %04h", trial,
                     frame_text(slot.out_header, slot.out_address, slot.out_data), expected_status, expected_data));
    end

    if (cycle < released + SETTLE_CYCLES) begin
      wait_cycles(released + SETTLE_CYCLES - cycle);
    end
    ring_access(1'b0, address, 16'h0, 1'b0, read_status, read_data);
    if (read_status != STATUS_READ_DATA || read_data != reset_value) begin
      fail($sformatf("%s: read %04h with status %0d after the reset, expected %04h", trial, read_data, read_status,
                     reset_value));
    end
  endtask

  task automatic b2b_writes(input logic [15:0] address_a, input logic [15:0] data_a, input logic [15:0] address_b,
                            input logic [15:0] data_b);
    ring_pair_t pair;
    int answer;
    logic [3:0] tag_a;
    logic [3:0] tag_b;
    bit answered;
    logic [3:0] status;
    logic [15:0] unused;
    wait_access_gap();
    tag_a = next_tag;
    next_tag++;
    tag_b = next_tag;
    next_tag++;
    ring_accesses++;
    send_frame(header(KIND_WRITE, NODE_ID, 4'h0, tag_a), address_a, data_a);
    send_idle(16'h0000, 2);
    send_frame(header(KIND_WRITE, NODE_ID, 4'h0, tag_b), address_b, data_b);
    next_pair(pair);
    classify_request(pair, tag_a, answer);
    if (answer != ANSWER_TAKEN) begin
      fail("first of two back-to-back writes not taken");
    end
    next_pair(pair);
    classify_request(pair, tag_b, answer);
    if (answer != ANSWER_BUSY) begin
      fail("second of two back-to-back writes not answered busy");
    end
    serve_slots(0, tag_a, answered, status, unused);
    if (!answered || status != STATUS_WRITE_DONE) begin
      fail($sformatf("first of two back-to-back writes answered with status %0d", status));
    end
    check_write(address_b, data_b, STATUS_WRITE_DONE);
  endtask

  task automatic stop_figure();
    figure_on = 1'b0;
    if (!figure_seen) begin
      fail("throughput window closed before 33 samples were accepted");
    end
    if (figure_max > SYMBOL_CYCLES_LIMIT) begin
      $display("FIGURE symbol_cycles %0d", figure_max);
      fail($sformatf("symbol_cycles %0d above the limit of %0d", figure_max, SYMBOL_CYCLES_LIMIT));
    end
  endtask

  task automatic finish_run();
    wait_samples_drained();
    wait_cycles(DRAIN_CYCLES);
    if (figure_on) begin
      stop_figure();
    end
    close_segments(1'b1);
    for (int stream = 0; stream < 4; stream++) begin
      if (expected_word(stream, next_word[stream]) != NO_DATA) begin
        fail($sformatf("%s.hex continues after the END marker", stream_name[stream]));
      end
    end
    if (pending_valid) begin
      fail("a ring request is still pending at the end");
    end
    if (figure_seen) begin
      $display("FIGURE symbol_cycles %0d", figure_max);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("records sym %0d tpc %0d cqi %0d harq %0d, samples %0d, ring accesses %0d with %0d retries",
             records_seen[0], records_seen[1], records_seen[2], records_seen[3], accepted, ring_accesses,
             ring_retries);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic run_commands();
    int index;
    int command;
    index = 0;
    command = 0;
    while (!failed) begin
      logic [31:0] word;
      int op;
      word = stim[index];
      op = int'(word[31:28]);
      if (op == OP_MARK && word[0] && cut_by_reset.exists(index)) begin
        prefix_pending = 1'b1;
      end
      command_text = $sformatf("%0d at stim word %0d, %08h", command, index, word);
      index++;
      command++;
      case (op)
        OP_SAMPLES: begin
          for (int i = 0; i < int'(word[23:0]); i++) begin
            sample_fifo.push_back(stim[index + i][15:0]);
          end
          index += int'(word[23:0]);
        end
        OP_PACE: begin
          wait_samples_drained();
          pace_idle = longint'(word[15:0]);
          pace_late = word[16];
          since_pace = 0;
        end
        OP_WRITE: begin
          wait_access_gap();
          check_write(word[15:0], stim[index][15:0], {2'b00, word[17:16]});
          check_settled(word, index + 1);
          index += word[20] ? 5 : 1;
        end
        OP_READ: begin
          wait_access_gap();
          check_read(word[15:0], {2'b00, word[17:16]}, stim[index][15:0], stim[index][31:16]);
          check_settled(word, index + 1);
          index += word[20] ? 5 : 1;
        end
        OP_WRITE_NOW: begin
          check_write(word[15:0], stim[index][15:0], {2'b00, word[17:16]});
          index++;
        end
        OP_WAIT: begin
          wait_samples_drained();
          wait_cycles(longint'(word[23:0]));
        end
        OP_CORE_RESET: begin
          wait_samples_drained();
          @(negedge clk);
          if (cycle < last_accept_cycle + longint'(word[15:0])) begin
            wait_cycles(last_accept_cycle + longint'(word[15:0]) - cycle);
          end
          core_reset(MID_RESET_CYCLES);
        end
        OP_RING_RESET: begin
          ring_reset(longint'(word[15:0]));
        end
        OP_MARK: begin
          if (!prefix_pending) begin
            wait_samples_drained();
            wait_cycles(DRAIN_CYCLES);
            close_segments(!word[0]);
          end
        end
        OP_FIGURE_START: begin
          wait_samples_drained();
          figure_on = 1'b1;
          figure_count = 0;
        end
        OP_FIGURE_STOP: begin
          wait_samples_drained();
          stop_figure();
        end
        OP_B2B_WRITES: begin
          b2b_writes(stim[index][15:0], stim[index + 1][15:0], stim[index + 2][15:0], stim[index + 3][15:0]);
          index += 4;
        end
        OP_RESET_IN_READ: begin
          if (word[19]) begin
            reset_at_response(1'b0, word[15:0], stim[index][15:0], stim[index][31:16],
                              longint'($signed(stim[index + 1])), int'(word[27:23]));
            index += 2;
          end else begin
            reset_in_access(1'b0, word[15:0], 16'h0, word[16], 1'b0);
          end
        end
        OP_RESET_IN_WRITE: begin
          if (word[18]) begin
            reset_at_header(word[15:0], stim[index][15:0], stim[index][31:16], int'(word[22:19]) - 1,
                            int'(word[27:23]));
          end else if (word[19]) begin
            reset_at_response(1'b1, word[15:0], stim[index][15:0], stim[index][31:16],
                              longint'($signed(stim[index + 1])), int'(word[27:23]));
            index++;
          end else begin
            reset_in_access(1'b1, word[15:0], stim[index][15:0], word[16], word[17]);
          end
          index++;
        end
        OP_END: begin
          finish_run();
          return;
        end
        default: fail($sformatf("unknown command %08h", word));
      endcase
    end
  endtask

  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    load_case();
    if (!failed) begin
      check_case();
    end
    for (int stream = 0; stream < 4; stream++) begin
      next_word[stream] = 0;
      segment[stream] = 0;
      records_seen[stream] = 0;
      segment_end[stream] = find_marker(stream, 0);
    end
    if (!failed) begin
      start_of_run();
      run_commands();
    end
  end

endmodule
