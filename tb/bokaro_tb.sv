`timescale 1ns/1ps

module bokaro_tb;

  // SIZES AND LIMITS
  localparam int NUM_CTX = 8;
  localparam int MAX_BEATS = 16384;
  localparam int JUDGE_EDGE = 4;            // first edge of each clock at which the ports are judged
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_CYCLES = 1000000;
  localparam int DRAIN_CYCLES = 200;
  localparam int SMALL_PACKET_BEATS = 12;
  localparam int LONG_MATCH = 258;
  localparam int MATCH_DISTANCE_MAX = 128;
  localparam int MATCH_STALL_CYCLES = 50;
  localparam int SWEEP_RESETS = 24;
  localparam int MID_PACKET_BEATS = 50;      // beats of a long block taken before a reset in mid-packet
  localparam int LONG_BLOCK_BEATS = 80;
  localparam int PARSE_CYCLES = 40;
  localparam int LOOKALIKE_LENGTH = 1595;    // stored bytes, 100 payload beats
  localparam int LOOKALIKE_BEAT = MID_PACKET_BEATS - 1;   // payload beat read as a descriptor after the reset
  localparam logic [31:0] LOOKALIKE_LIMIT = 32'd16;
  localparam int SMALL_STORED_LENGTH = 40;
  localparam real QUIET_NS = 0.08;          // keep reset edges this far from any clock edge
  localparam int RESET_EDGES = 3;           // edge of each clock, after a reset falls, at which the logic is reset
  localparam int RELEASE_EDGES = 6;         // fabric edge, after both resets rise, at which input may open
  localparam int FABRIC_RESET_EDGES = 3;    // fewest fabric edges that fabric_rst_n is held low
  localparam int ROW_BYTES = 16;
  localparam int ANSWER_HOLD_CYCLES = 3000;  // m_axis_tready low behind a waiting configuration answer
  localparam int ANSWER_BLOCK_LENGTH = 44;

  // RECORD TYPES
  localparam logic [3:0] TYPE_COMPLETION = 4'd1;
  localparam logic [3:0] TYPE_RESPONSE = 4'd2;
  localparam logic [3:0] TYPE_ABORT = 4'd3;

  // REGISTERS
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_OUT_LIMIT = 8'h01;
  localparam logic [7:0] REG_BLOCKS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h424B_0100;

  // M_AXIS_TREADY POLICIES
  typedef enum int {READY_HIGH, READY_RANDOM, READY_MOSTLY, READY_HUNT, READY_HOLD} ready_policy_t;

  // CLOCKS AND RESETS
  logic core_clk;
  logic core_rst_n;
  logic fabric_clk;
  logic fabric_rst_n;
  real core_period;
  real fabric_period;
  real fabric_rise_time;
  real fabric_next_rise;
  bit fabric_jitter;

  // PORTS
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic [2:0] s_axis_tid;
  logic s_axis_tlast;
  logic [7:0] s_axis_room;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic [2:0] m_axis_tid;
  logic m_axis_tlast;
  logic [7:0] scan_out;

  bokaro dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tid(s_axis_tid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_room(s_axis_room),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tid(m_axis_tid),
    .m_axis_tlast(m_axis_tlast),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // RUN SELECTION
  string test_name;
  bit follow_room;                          // every run but whole_packets
  bit interleave_anyway;                    // +interleave: whole_packets opens each packet early, a bad source
  bit reset_run;                            // core_reset, fabric_reset, pointer_sweep
  bit paced_run;                            // the cases hold a packet that must run alone
  int copy_width;                           // bytes, from +copy_width, 16 by default
  bit failed;

  // CASE FILES
  // A word is {2'b00, mark, loose, tlast, tid, tkeep, tdata}, and word 0 holds the count. The mark
  // sets a descriptor's packet to run alone, or an expected data beat to be timed as a copy row.
  logic [151:0] in_mem [MAX_BEATS];
  logic [151:0] exp_mem [MAX_BEATS];
  int in_count;
  int exp_count;
  int in_top;                               // last word used, bench-made packets included
  int exp_top;

  // INPUT PACKETS PER CONTEXT
  int in_list [NUM_CTX][$];                 // in_mem index of each beat
  int packet_start [NUM_CTX][$];            // first in_list entry of each packet
  int packet_beats [NUM_CTX][$];
  bit packet_block [NUM_CTX][$];
  int packet_units [NUM_CTX][$];            // record beats that the packet returns
  int packet_epoch [NUM_CTX][$];            // epoch when its first beat was taken, -1 before
  bit packet_done [NUM_CTX][$];
  bit packet_lost [NUM_CTX][$];
  bit packet_alone [NUM_CTX][$];
  int packet_exp_end [NUM_CTX][$];          // exp_list position after its last record beat
  int total_packets;

  // EXPECTED BEATS PER CONTEXT
  int exp_list [NUM_CTX][$];                // exp_mem index of each beat
  int exp_packet [NUM_CTX][$];              // packet that produces it, reset runs only
  bit exp_stall [NUM_CTX][$];               // backpressure: stall after this beat

  // SOURCE
  int src_packet [NUM_CTX];                 // packet being sent or next to send
  int src_beat [NUM_CTX];                   // beats of it taken so far
  bit offer_valid;
  int offer_ctx;
  int last_ctx;
  int whole_ctx;
  bit whole_open;                           // packet of whole_ctx chosen and not yet sent whole
  bit source_pause;
  bit source_restart;                       // fabric_rst_n has risen since the last edge
  int stop_ctx;                             // context held after stop_beat beats of its packet, or -1
  int stop_beat;
  int beats_after_room [NUM_CTX];
  int open_packets [NUM_CTX];               // sent and neither completed nor lost
  int open_limit;
  int alone_ctx;                            // context of the packet running alone, or -1
  int alone_packet;
  int fabric_edge;
  int fabric_reset_edges;
  int fabric_release_edges;
  bit input_open;
  bit prev_in_held;
  logic [147:0] prev_in_beat;

  // RESET BOOKKEEPING
  int epoch;
  bit abort_owed [NUM_CTX];
  bit core_cleared [NUM_CTX];
  int last_abort_ctx;
  int resets_applied;
  int blocks_seen [NUM_CTX];                // completions since the last core reset
  int errors_seen [NUM_CTX];

  // OUTPUT CHECKER
  int out_pos [NUM_CTX];
  int core_cycle;
  int core_reset_edges;
  bit out_held;
  logic [147:0] out_held_beat;
  int idle_cycles;
  ready_policy_t ready_policy;
  bit draining;
  int stall_left;
  int match_stalls;
  bit completion_waiting;
  int waiting_ctx;

  // COPY ROW TIMING
  int row_cycles;                           // most core cycles from one timed row to the next
  int timed_rows [NUM_CTX];                 // timed rows so far in the current match
  int timed_first [NUM_CTX];                // core cycle of its first row
  int timed_last [NUM_CTX];                 // and of its latest
  int timed_beats;                          // marked data beats in the expected file

  // THROUGHPUT
  bit ctx_started [NUM_CTX];
  int started_count;
  bit window_open;
  bit window_closed;
  int window_start;
  int window_end;
  real window_start_ns;
  real window_end_ns;
  longint window_bytes;
  longint total_bytes;
  int first_data_cycle;
  int last_record_cycle;

  // HELPERS
  function automatic logic [127:0] word_data(input logic [151:0] word);
    return word[127:0];
  endfunction

  function automatic logic [15:0] word_keep(input logic [151:0] word);
    return word[143:128];
  endfunction

  function automatic int word_ctx(input logic [151:0] word);
    return int'(word[146:144]);
  endfunction

  function automatic logic word_last(input logic [151:0] word);
    return word[147];
  endfunction

  function automatic logic word_loose(input logic [151:0] word);
    return word[148];
  endfunction

  function automatic logic word_mark(input logic [151:0] word);
    return word[149];
  endfunction

  function automatic logic [127:0] keep_mask(input logic [15:0] keep);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic string beat_text(input logic [2:0] ctx, input logic last, input logic [15:0] keep,
                                      input logic [127:0] data);
    return $sformatf("ctx %0d tlast %0d tkeep %04h tdata %032h", ctx, last, keep, data);
  endfunction

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // CASE LOADING
  task automatic load_cases();
    string in_file;
    string exp_file;
    int first;
    int position;

    in_file = {"tests/cases/", test_name, ".in.hex"};
    exp_file = {"tests/cases/", test_name, ".exp.hex"};
    $readmemh(in_file, in_mem);
    $readmemh(exp_file, exp_mem);
    in_count = int'(in_mem[0][31:0]);
    exp_count = int'(exp_mem[0][31:0]);
    in_top = in_count;
    exp_top = exp_count;
    if (in_count < 1 || in_count >= MAX_BEATS || exp_count < NUM_CTX || exp_count >= MAX_BEATS) begin
      fail($sformatf("case files hold %0d input and %0d expected beats", in_count, exp_count));
      return;
    end

    // split the input into packets
    for (int i = 1; i <= in_count; i++)
      in_list[word_ctx(in_mem[i])].push_back(i);
    total_packets = 0;
    for (int c = 0; c < NUM_CTX; c++) begin
      first = 0;
      for (int k = 0; k < in_list[c].size(); k++) begin
        if (word_last(in_mem[in_list[c][k]])) begin
          packet_start[c].push_back(first);
          packet_beats[c].push_back(k - first + 1);
          packet_block[c].push_back(!word_data(in_mem[in_list[c][first]])[0]);
          packet_units[c].push_back(response_count(c, first, k - first + 1));
          packet_epoch[c].push_back(-1);
          packet_done[c].push_back(1'b0);
          packet_lost[c].push_back(1'b0);
          packet_alone[c].push_back(word_mark(in_mem[in_list[c][first]]));
          packet_exp_end[c].push_back(0);
          paced_run |= word_mark(in_mem[in_list[c][first]]);
          total_packets++;
          first = k + 1;
        end
      end
      if (first != in_list[c].size()) begin
        fail($sformatf("input of context %0d ends inside a packet", c));
        return;
      end
    end

    // expected beats, without the aborts of the first reset
    for (int i = 1; i <= exp_count; i++)
      exp_list[word_ctx(exp_mem[i])].push_back(i);
    for (int c = 0; c < NUM_CTX; c++) begin
      if (exp_list[c].size() == 0 || !is_abort(exp_mem[exp_list[c][0]])) begin
        fail($sformatf("expected beats of context %0d do not start with an abort beat", c));
        return;
      end
      void'(exp_list[c].pop_front());
      for (int k = 0; k < exp_list[c].size(); k++) begin
        exp_packet[c].push_back(-1);
        exp_stall[c].push_back(1'b0);
      end
    end

    timed_beats = 0;
    for (int i = 1; i <= exp_count; i++)
      timed_beats += int'(word_mark(exp_mem[i]) && !word_last(exp_mem[i]));

    // tie expected record beats to their packets
    if (reset_run || paced_run) begin
      for (int c = 0; c < NUM_CTX; c++) begin
        position = 0;
        for (int k = 0; k < packet_start[c].size(); k++) begin
          for (int unit = 0; unit < packet_units[c][k]; unit++) begin
            while (position < exp_list[c].size() && !word_last(exp_mem[exp_list[c][position]])) begin
              exp_packet[c][position] = k;
              position++;
            end
            if (position == exp_list[c].size()) begin
              fail($sformatf("context %0d: fewer expected records than its input packets return", c));
              return;
            end
            exp_packet[c][position] = k;
            position++;
          end
          packet_exp_end[c][k] = position;
        end
        if (position != exp_list[c].size()) begin
          fail($sformatf("context %0d: more expected beats than its input packets return", c));
          return;
        end
      end
    end

    if (test_name == "backpressure")
      for (int c = 0; c < NUM_CTX; c++)
        mark_long_matches(c);
  endtask

  function automatic int response_count(input int ctx, input int first, input int beats);
    int count;
    logic [127:0] data;

    if (!word_data(in_mem[in_list[ctx][first]])[0])
      return 1;
    count = 0;
    for (int k = 1; k < beats; k++) begin
      data = word_data(in_mem[in_list[ctx][first + k]]);
      if (data[1:0] == 2'd2)
        count++;
    end
    return count;
  endfunction

  function automatic bit is_abort(input logic [151:0] word);
    return word_last(word) && word_data(word)[3:0] == TYPE_ABORT;
  endfunction

  function automatic void close_packet(input int ctx, input int k, input bit lost);
    if (packet_done[ctx][k] || packet_lost[ctx][k])
      return;
    if (lost)
      packet_lost[ctx][k] = 1'b1;
    else
      packet_done[ctx][k] = 1'b1;
    open_packets[ctx]--;
    if (ctx == alone_ctx && k == alone_packet)
      alone_ctx = -1;
  endfunction

  // Marks the beat two rows into every stretch of at least 258 bytes that repeats the bytes d
  // earlier (d up to 128), so that the output can be stalled while such a match is sent.
  function automatic void mark_long_matches(input int ctx);
    byte unsigned block_bytes [4096];
    int beat_pos [256];
    int length;
    int beats;
    int run;
    int start;
    bit marked [256];
    bit clash;
    logic [151:0] word;

    length = 0;
    beats = 0;
    for (int k = 0; k < exp_list[ctx].size(); k++) begin
      word = exp_mem[exp_list[ctx][k]];
      if (!word_last(word)) begin
        if (beats < 256) begin
          beat_pos[beats] = k;
          for (int i = 0; i < 16; i++)
            if (word_keep(word)[i] && length < 4096) begin
              block_bytes[length] = word_data(word)[8 * i +: 8];
              length++;
            end
          beats++;
        end
      end else begin
        for (int b = 0; b < 256; b++)
          marked[b] = 1'b0;
        for (int distance = 1; distance <= MATCH_DISTANCE_MAX; distance++) begin
          run = 0;
          for (int p = distance; p < length; p++) begin
            if (block_bytes[p] == block_bytes[p - distance])
              run++;
            else
              run = 0;
            if (run == LONG_MATCH) begin
              start = p - LONG_MATCH + 1;
              clash = 1'b0;
              for (int b = start / 16; b <= p / 16; b++)
                clash |= marked[b];
              if (!clash && (start + 32) / 16 < beats) begin
                for (int b = start / 16; b <= p / 16; b++)
                  marked[b] = 1'b1;
                exp_stall[ctx][beat_pos[(start + 32) / 16]] = 1'b1;
              end
            end
          end
        end
        length = 0;
        beats = 0;
      end
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    real rise;
    real period;

    core_clk = 1'b0;
    core_period = 1.1428;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    rise = 0.377;
    forever begin
      #(rise - $realtime);
      core_clk = 1'b1;
      #(rise + core_period / 2.0 - $realtime);
      core_clk = 1'b0;
      rise += core_period;
    end
  end

  // The pointer_sweep run moves every fabric edge by up to 0.25 ns around its nominal time, so the
  // phase between the clocks changes from cycle to cycle while the mean period stays 1.0 ns.
  initial begin : fabric_clock
    real nominal;
    string name;

    fabric_clk = 1'b0;
    fabric_period = 1.0;
    fabric_jitter = $value$plusargs("test=%s", name) && name == "pointer_sweep";
    nominal = 0.811;
    fabric_rise_time = 0.0;
    fabric_next_rise = nominal;
    forever begin
      #(fabric_next_rise - $realtime);
      fabric_clk = 1'b1;
      fabric_rise_time = fabric_next_rise;
      nominal += fabric_period;
      fabric_next_rise = nominal;
      if (fabric_jitter)
        fabric_next_rise += real'($urandom_range(0, 500)) / 1000.0 - 0.25;
      #((fabric_rise_time + fabric_next_rise) / 2.0 - $realtime);
      fabric_clk = 1'b0;
    end
  end

  // RESET CONTROL
  task automatic quiet_moment();
    @(posedge core_clk);
    #(core_period * 0.3);
    if ($realtime - fabric_rise_time < QUIET_NS || fabric_next_rise - $realtime < QUIET_NS)
      #(0.2);
  endtask

  task automatic assert_reset(input bit core);
    quiet_moment();
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      fabric_rst_n = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    source_pause = 1'b0;
    resets_applied++;
  endtask

  task automatic release_reset(input bit core);
    quiet_moment();
    if (core)
      core_rst_n = 1'b1;
    else
      fabric_rst_n = 1'b1;
    if (core_rst_n && fabric_rst_n) begin
      epoch++;
      for (int c = 0; c < NUM_CTX; c++)
        abort_owed[c] = 1'b1;
    end
  endtask

  task automatic wait_edges(input bit core, input int count);
    repeat (count) begin
      if (core)
        @(posedge core_clk);
      else
        @(posedge fabric_clk);
    end
  endtask

  // SOURCE
  function automatic bit source_finished();
    if (offer_valid)
      return 1'b0;
    for (int c = 0; c < NUM_CTX; c++)
      if (src_packet[c] < packet_start[c].size())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsent_packets();
    int count;
    count = 0;
    for (int c = 0; c < NUM_CTX; c++)
      count += packet_start[c].size() - src_packet[c];
    return count;
  endfunction

  function automatic bit has_packet(input int ctx);
    return src_packet[ctx] < packet_start[ctx].size();
  endfunction

  function automatic logic [151:0] next_source_word(input int ctx);
    return in_mem[in_list[ctx][packet_start[ctx][src_packet[ctx]] + src_beat[ctx]]];
  endfunction

  // A packet marked to run alone starts once every packet sent before it has completed, and no
  // other packet starts until it has completed.
  function automatic bit may_start(input int ctx);
    if (alone_ctx >= 0)
      return 1'b0;
    return !packet_alone[ctx][src_packet[ctx]] || sent_work_finished();
  endfunction

  task automatic take_beat();
    int c;
    int k;

    c = offer_ctx;
    k = src_packet[c];
    if (src_beat[c] == 0) begin
      packet_epoch[c][k] = epoch;
      open_packets[c]++;
      if (packet_alone[c][k]) begin
        alone_ctx = c;
        alone_packet = k;
      end
    end
    src_beat[c]++;
    if (src_beat[c] == packet_beats[c][k]) begin
      src_packet[c]++;
      src_beat[c] = 0;
      if (c == whole_ctx)
        whole_open = 1'b0;
      if (packet_units[c][k] == 0)
        close_packet(c, k, 1'b0);
    end
    offer_valid = 1'b0;
    if (!s_axis_room[c])
      beats_after_room[c]++;
    if (follow_room && beats_after_room[c] > 4)
      fail($sformatf("source sent a fifth beat of context %0d after s_axis_room fell", c));

    // Only a source that sends each packet whole may ignore s_axis_room
    for (int other = 0; other < NUM_CTX; other++)
      if (other != c && src_beat[other] != 0 && beats_after_room[c] > 4) begin
        fail($sformatf("source sent a fifth beat of context %0d after s_axis_room fell, with a packet of context %0d open",
                       c, other));
        return;
      end
  endtask

  // The source shares fabric_rst_n. While it is low the source keeps TVALID low and drops every
  // packet that it has started. At the first edge after it rises the source offers the next
  // descriptor, which then waits on the port until the design takes it. A core reset alone does
  // not reach the source, which holds its offered beat and finishes its open packets afterwards.
  task automatic reset_source();
    for (int c = 0; c < NUM_CTX; c++)
      if (src_beat[c] != 0) begin
        src_packet[c]++;
        src_beat[c] = 0;
      end
    offer_valid = 1'b0;
    whole_open = 1'b0;
    source_restart = 1'b1;
  endtask

  task automatic restart_source();
    source_restart = 1'b0;
    for (int step = 1; step <= NUM_CTX; step++) begin
      int c;
      c = (last_ctx + step) % NUM_CTX;
      if (has_packet(c)) begin
        offer_valid = 1'b1;
        offer_ctx = c;
        last_ctx = c;
        whole_ctx = c;
        whole_open = 1'b1;
        return;
      end
    end
  endtask

  task automatic choose_beat();
    if (offer_valid)
      return;

    // whole packets in turn
    if (!follow_room) begin
      if (!whole_open) begin
        for (int step = 1; step <= NUM_CTX && !whole_open; step++) begin
          int c;
          c = (whole_ctx + step) % NUM_CTX;
          if (has_packet(c)) begin
            whole_ctx = c;
            whole_open = 1'b1;
          end
        end
        if (!whole_open)
          return;
      end

      // +interleave opens the next context's packet with two beats before this one is sent
      if (interleave_anyway && src_beat[whole_ctx] == 0)
        for (int step = 1; step < NUM_CTX; step++) begin
          int c;
          c = (whole_ctx + step) % NUM_CTX;
          if (has_packet(c)) begin
            if (src_beat[c] < 2 && packet_beats[c][src_packet[c]] > 2) begin
              offer_valid = 1'b1;
              offer_ctx = c;
              return;
            end
            break;
          end
        end

      offer_valid = 1'b1;
      offer_ctx = whole_ctx;
      return;
    end

    // beat by beat, following s_axis_room
    for (int step = 1; step <= NUM_CTX; step++) begin
      int c;
      c = (last_ctx + step) % NUM_CTX;
      if (has_packet(c) && s_axis_room[c] && !(c == stop_ctx && src_beat[c] == stop_beat) &&
          (src_beat[c] != 0 || (!source_pause && open_packets[c] < open_limit && may_start(c)))) begin
        offer_valid = 1'b1;
        offer_ctx = c;
        last_ctx = c;
        return;
      end
    end
  endtask

  task automatic fabric_step();
    bit any_reset;
    bit source_reset;
    logic [147:0] in_beat;

    any_reset = !(core_rst_n && fabric_rst_n);
    source_reset = !fabric_rst_n;
    in_beat = {s_axis_tid, s_axis_tlast, s_axis_tkeep, s_axis_tdata};

    // reset and release windows
    // A short reset can end before it acts, so the edges since it fell are counted on until the
    // input may open again.
    if (any_reset) begin
      fabric_reset_edges++;
      fabric_release_edges = 0;
    end else begin
      if (fabric_release_edges < 1000)
        fabric_release_edges++;
      if (fabric_reset_edges != 0 && fabric_release_edges <= RELEASE_EDGES)
        fabric_reset_edges++;
      else
        fabric_reset_edges = 0;
    end
    if (fabric_reset_edges != 0) begin
      input_open = 1'b0;
      if (fabric_reset_edges > RESET_EDGES && (s_axis_tready || s_axis_room != 8'h00)) begin
        if (any_reset)
          fail($sformatf("s_axis_tready %0d s_axis_room %02h during reset", s_axis_tready, s_axis_room));
        else
          fail($sformatf("s_axis_tready %0d s_axis_room %02h at fabric edge %0d after the reset ended",
                         s_axis_tready, s_axis_room, fabric_release_edges));
        return;
      end
    end else begin
      if (follow_room && input_open && !s_axis_tready) begin
        fail("s_axis_tready fell outside reset while the source follows s_axis_room");
        return;
      end
      if (s_axis_tready)
        input_open = 1'b1;
    end

    // source stability
    if (prev_in_held && !source_reset && (!s_axis_tvalid || in_beat != prev_in_beat)) begin
      fail("source changed a beat that was not taken");
      return;
    end

    // transfer
    for (int c = 0; c < NUM_CTX; c++)
      if (s_axis_room[c])
        beats_after_room[c] = 0;
    if (s_axis_tvalid && s_axis_tready)
      take_beat();

    // next beat
    if (source_reset)
      reset_source();
    else if (source_restart)
      restart_source();
    else
      choose_beat();
    prev_in_held = offer_valid && !(s_axis_tvalid && s_axis_tready) && s_axis_tvalid && !source_reset;
    prev_in_beat = in_beat;
    if (offer_valid) begin
      logic [151:0] word;
      word = next_source_word(offer_ctx);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= word_data(word);
      s_axis_tkeep <= word_keep(word);
      s_axis_tid <= word[146:144];
      s_axis_tlast <= word_last(word);
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  endtask

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (fabric_edge >= JUDGE_EDGE && !failed)
      fabric_step();
  end

  // OUTPUT CHECKER
  function automatic bit outputs_finished();
    for (int c = 0; c < NUM_CTX; c++)
      if (out_pos[c] < exp_list[c].size() || abort_owed[c])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit sent_work_finished();
    for (int c = 0; c < NUM_CTX; c++) begin
      if (src_beat[c] != 0)
        return 1'b0;
      for (int k = 0; k < src_packet[c]; k++)
        if (!packet_done[c][k] && !packet_lost[c][k])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string open_contexts();
    string text;
    text = "";
    for (int c = 0; c < NUM_CTX; c++)
      if (out_pos[c] < exp_list[c].size() || abort_owed[c] || has_packet(c)) begin
        text = {text, $sformatf(" ctx %0d (%0d of %0d beats out, %0d of %0d packets in", c, out_pos[c],
                                exp_list[c].size(), src_packet[c], packet_start[c].size())};
        if (abort_owed[c])
          text = {text, ", abort owed"};
        text = {text, ")"};
      end
    return text;
  endfunction

  task automatic check_record(input logic [127:0] data, input logic [15:0] keep);
    logic [3:0] kind;

    kind = data[3:0];
    if (keep != 16'hffff) begin
      fail($sformatf("record beat with tkeep %04h", keep));
      return;
    end
    if (data[127:64] != 64'd0 || data[7:4] != 4'd0) begin
      fail($sformatf("record beat with reserved bits set: %032h", data));
      return;
    end
    case (kind)
      TYPE_COMPLETION:
        if (data[31:29] != 3'd0 || data[28:16] > 13'd4096)
          fail($sformatf("completion with a bad length field: %032h", data));
      TYPE_RESPONSE:
        if (data[31:24] != 8'd0)
          fail($sformatf("configuration response with reserved bits set: %032h", data));
      TYPE_ABORT:
        if (data[63:4] != 60'd0)
          fail($sformatf("abort beat with fields set: %032h", data));
      default:
        fail($sformatf("record beat of type %0d", kind));
    endcase
  endtask

  task automatic take_abort(input int ctx);
    int k;

    if (!abort_owed[ctx]) begin
      fail($sformatf("abort beat on context %0d with no reset before it", ctx));
      return;
    end
    if (ctx != 0 && last_abort_ctx != ctx - 1) begin
      fail($sformatf("abort beat on context %0d after one on context %0d", ctx, last_abort_ctx));
      return;
    end
    last_abort_ctx = ctx;
    abort_owed[ctx] = 1'b0;
    core_cleared[ctx] = 1'b0;

    // every packet accepted before the reset and not completed is lost
    if (reset_run)
      while (out_pos[ctx] < exp_list[ctx].size()) begin
        k = exp_packet[ctx][out_pos[ctx]];
        if (packet_epoch[ctx][k] < 0 || packet_epoch[ctx][k] >= epoch)
          break;
        close_packet(ctx, k, 1'b1);
        out_pos[ctx] = packet_exp_end[ctx][k];
      end
    if (reset_run)
      for (int p = 0; p <= src_packet[ctx] && p < packet_start[ctx].size(); p++)
        if (packet_epoch[ctx][p] >= 0 && packet_epoch[ctx][p] < epoch)
          close_packet(ctx, p, 1'b1);
  endtask

  task automatic accept_beat();
    int c;
    int k;
    logic [151:0] word;
    logic [127:0] mask;
    string got;

    c = int'(m_axis_tid);
    got = beat_text(m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata);

    // beat format
    if (m_axis_tlast) begin
      check_record(m_axis_tdata, m_axis_tkeep);
      if (failed)
        return;
      last_record_cycle = core_cycle;
    end else if (m_axis_tkeep == 16'h0000 || (m_axis_tkeep & (m_axis_tkeep + 16'd1)) != 16'h0000) begin
      fail($sformatf("data beat with tkeep %04h", m_axis_tkeep));
      return;
    end

    if (m_axis_tlast && m_axis_tdata[3:0] == TYPE_ABORT) begin
      take_abort(c);
      return;
    end

    // order against resets
    if (core_cleared[c]) begin
      fail($sformatf("beat from before the core reset delivered after it: %s", got));
      return;
    end
    if (out_pos[c] >= exp_list[c].size()) begin
      fail($sformatf("unexpected beat: %s", got));
      return;
    end
    k = exp_packet[c][out_pos[c]];
    if (reset_run && packet_epoch[c][k] < 0) begin
      fail($sformatf("output of packet %0d before it was sent: %s", k, got));
      return;
    end
    if (abort_owed[c] && (!reset_run || packet_epoch[c][k] == epoch)) begin
      fail($sformatf("beat ahead of the abort beat that follows a reset: %s", got));
      return;
    end

    // compare
    word = exp_mem[exp_list[c][out_pos[c]]];
    if (word_loose(word)) begin
      if (!m_axis_tlast) begin
        count_data_bytes(c);
        return;
      end
      if (m_axis_tdata[3:0] != word_data(word)[3:0] || m_axis_tdata[15:8] != word_data(word)[15:8] ||
          m_axis_tdata[63:32] != word_data(word)[63:32]) begin
        fail($sformatf("beat %0d of context %0d: expected completion %032h (length not compared), got %s",
                       out_pos[c], c, word_data(word), got));
        return;
      end
    end else begin
      mask = word_last(word) ? {128{1'b1}} : keep_mask(word_keep(word));
      if (m_axis_tlast != word_last(word) || m_axis_tkeep != word_keep(word) ||
          (m_axis_tdata & mask) != (word_data(word) & mask)) begin
        if (abort_owed[c])
          got = {got, ", with an abort beat owed"};
        fail($sformatf("beat %0d of context %0d: expected %s, got %s", out_pos[c], c,
                       beat_text(3'(c), word_last(word), word_keep(word), word_data(word)), got));
        return;
      end
    end

    if (!m_axis_tlast)
      count_data_bytes(c);
    time_row(c, !m_axis_tlast && word_mark(word));
    if (failed)
      return;
    if (m_axis_tlast && m_axis_tdata[3:0] == TYPE_COMPLETION) begin
      blocks_seen[c]++;
      if (m_axis_tdata[15:8] != 8'd0)
        errors_seen[c]++;
    end
    if (ready_policy == READY_RANDOM && exp_stall[c][out_pos[c]] && stall_left < MATCH_STALL_CYCLES) begin
      stall_left = MATCH_STALL_CYCLES;
      match_stalls++;
    end
    out_pos[c]++;
    if ((reset_run || paced_run) && out_pos[c] == packet_exp_end[c][k])
      close_packet(c, k, 1'b0);
    if (out_pos[c] == exp_list[c].size() && !window_closed) begin
      window_closed = 1'b1;
      window_end = core_cycle;
      window_end_ns = $realtime;
    end
  endtask

  // Each row that an aligned match writes whole, while its block runs alone, must follow the
  // row before it within row_cycles.
  task automatic time_row(input int ctx, input bit marked);
    if (marked && timed_rows[ctx] != 0 && core_cycle - timed_last[ctx] > row_cycles) begin
      fail($sformatf("row %0d of an aligned match on context %0d came %0d cycles after the row before, more than %0d at a copy width of %0d",
                     timed_rows[ctx], ctx, core_cycle - timed_last[ctx], row_cycles, copy_width));
      return;
    end

    if (marked) begin
      if (timed_rows[ctx] == 0)
        timed_first[ctx] = core_cycle;
      timed_last[ctx] = core_cycle;
      timed_rows[ctx]++;
    end else if (timed_rows[ctx] != 0) begin
      $display("BENCH INFO context %0d sent %0d rows of an aligned match in %0d cycles", ctx, timed_rows[ctx],
               timed_last[ctx] - timed_first[ctx]);
      timed_rows[ctx] = 0;
    end
  endtask

  // The workload figure counts data bytes from the first data beat of the last context to
  // start up to, not including, the cycle of the first final completion of any context.
  task automatic count_data_bytes(input int ctx);
    int bytes;

    bytes = $countones(m_axis_tkeep);
    if (first_data_cycle < 0)
      first_data_cycle = core_cycle;
    total_bytes += longint'(bytes);
    if (!ctx_started[ctx]) begin
      ctx_started[ctx] = 1'b1;
      started_count++;
      if (started_count == NUM_CTX && !window_closed) begin
        window_open = 1'b1;
        window_start = core_cycle;
        window_start_ns = $realtime;
      end
    end
    if (window_open && !window_closed)
      window_bytes += longint'(bytes);
  endtask

  function automatic bit next_ready();
    if (core_cycle < JUDGE_EDGE)
      return 1'b0;
    if (draining)
      return 1'b1;
    case (ready_policy)
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(0, 199) == 0) begin
          stall_left = $urandom_range(20, 150);
          return 1'b0;
        end
        return 1'($urandom_range(0, 1));
      end
      READY_MOSTLY:
        return $urandom_range(0, 3) != 0;
      READY_HUNT: begin
        // hold a waiting completion, let every other beat go one at a time
        if (m_axis_tvalid && !m_axis_tready) begin
          if (m_axis_tlast && m_axis_tdata[3:0] == TYPE_COMPLETION &&
              small_block_staged(int'(m_axis_tid)) >= 0) begin
            completion_waiting = 1'b1;
            waiting_ctx = int'(m_axis_tid);
            return 1'b0;
          end
          return 1'b1;
        end
        return 1'b0;
      end
      READY_HOLD:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  task automatic core_step();
    bit core_reset;
    bit resetting;
    logic [147:0] out_beat;

    core_reset = !core_rst_n;
    out_beat = {m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (core_reset || (core_reset_edges != 0 && core_reset_edges < RESET_EDGES))
      core_reset_edges++;
    else
      core_reset_edges = 0;
    resetting = core_reset_edges != 0;

    // port rules
    if (out_held && !resetting && (!m_axis_tvalid || out_beat != out_held_beat)) begin
      fail($sformatf("m_axis beat changed while m_axis_tready was low: %s",
                     beat_text(m_axis_tid, m_axis_tlast, m_axis_tkeep, m_axis_tdata)));
      return;
    end
    if (core_reset && core_reset_edges > RESET_EDGES && m_axis_tvalid) begin
      fail("m_axis_tvalid high during core reset");
      return;
    end

    // transfer
    if (m_axis_tvalid && m_axis_tready) begin
      idle_cycles = 0;
      accept_beat();
      if (failed)
        return;
    end else if (!source_finished() || !outputs_finished()) begin
      idle_cycles++;
    end
    if (core_reset_edges == RESET_EDGES)
      for (int c = 0; c < NUM_CTX; c++) begin
        core_cleared[c] = 1'b1;
        blocks_seen[c] = 0;
        errors_seen[c] = 0;
      end
    out_held = m_axis_tvalid && !m_axis_tready && !resetting;
    out_held_beat = out_beat;

    // watchdog
    if (idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("no output for %0d core cycles, open:%s", WATCHDOG_CYCLES, open_contexts()));
      return;
    end
    if (core_cycle > MAX_CYCLES)
      fail($sformatf("run exceeds %0d core cycles, open:%s", MAX_CYCLES, open_contexts()));
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle >= JUDGE_EDGE && !failed)
      core_step();
    m_axis_tready <= next_ready();
  end

  // RESET SCENARIOS
  // Returns a context whose last packet sent is a small block that waits whole behind an open
  // block of the same context, or -1.
  function automatic int small_block_staged(input int exclude);
    int k;
    for (int c = 0; c < NUM_CTX; c++) begin
      k = src_packet[c] - 1;
      if (c != exclude && k >= 1 && packet_block[c][k] && packet_beats[c][k] <= SMALL_PACKET_BEATS &&
          packet_epoch[c][k] == epoch && packet_epoch[c][k - 1] == epoch && !packet_done[c][k - 1])
        return c;
    end
    return -1;
  endfunction

  task automatic single_reset(input bit core);
    int start;
    int staged_ctx;
    string domain;

    domain = core ? "core" : "fabric";
    start = core_cycle;
    staged_ctx = -1;
    while (staged_ctx < 0) begin
      ready_policy = READY_HIGH;
      while (small_block_staged(-1) < 0) begin
        @(posedge core_clk);
        if (source_finished() || failed) begin
          fail("no small block could be staged whole behind an open block");
          return;
        end
      end
      completion_waiting = 1'b0;
      ready_policy = READY_HUNT;
      while (!completion_waiting) begin
        @(posedge core_clk);
        if (core_cycle - start > WATCHDOG_CYCLES || failed) begin
          fail("no completion could be held in the output queue");
          return;
        end
      end
      ready_policy = READY_HOLD;
      repeat (4) @(posedge core_clk);
      staged_ctx = small_block_staged(waiting_ctx);
    end
    $display("BENCH INFO %s reset with a completion waiting on context %0d and a small block staged on context %0d",
             domain, waiting_ctx, staged_ctx);

    assert_reset(core);
    if (core)
      ready_policy = READY_HIGH;
    wait_edges(core, 10);
    release_reset(core);
    repeat (20) @(posedge core_clk);
    ready_policy = READY_HIGH;
  endtask

  // A reset follows every few packets until a fifth of them is left for the exact tail. Two resets
  // in three wait until the source has paused and every packet sent has completed.
  task automatic sweep_resets();
    bit idle;
    bit core;
    int step;
    int target;

    step = total_packets / (6 * SWEEP_RESETS);
    if (step < 1)
      step = 1;
    for (int count = 0; count < SWEEP_RESETS; count++) begin
      target = total_packets - unsent_packets() + step;
      while (total_packets - unsent_packets() < target && !failed)
        @(posedge core_clk);
      if (failed || unsent_packets() * 5 < total_packets)
        break;
      idle = count % 3 != 0;
      core = count % 2 == 1;
      if (idle) begin
        source_pause = 1'b1;
        while (!sent_work_finished() && !failed)
          @(posedge core_clk);
        repeat ($urandom_range(0, 40)) @(posedge core_clk);
      end else begin
        repeat ($urandom_range(0, 200)) @(posedge core_clk);
      end
      if (failed)
        return;

      assert_reset(core);
      wait_edges(core, $urandom_range(core ? 2 : FABRIC_RESET_EDGES, 12));
      release_reset(core);
      wait_aborts();
    end
  endtask

  task automatic wait_aborts();
    int start;

    start = core_cycle;
    while (!failed) begin
      bit owed;
      owed = 1'b0;
      for (int c = 0; c < NUM_CTX; c++)
        owed |= abort_owed[c];
      if (!owed)
        break;
      if (core_cycle - start > WATCHDOG_CYCLES) begin
        fail("abort beats missing after a reset");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // REGISTERS ACROSS A RESET
  task automatic wait_all_done();
    while (!failed && !(source_finished() && outputs_finished()))
      @(posedge core_clk);
  endtask

  task automatic push_input(input int ctx, input bit last, input logic [15:0] keep, input logic [127:0] data);
    in_top++;
    in_mem[in_top] = {3'b000, 1'b0, last, 3'(ctx), keep, data};
    in_list[ctx].push_back(in_top);
  endtask

  task automatic push_expected(input int ctx, input int k, input bit last, input logic [15:0] keep,
                               input logic [127:0] data);
    exp_top++;
    exp_mem[exp_top] = {3'b000, 1'b0, last, 3'(ctx), keep, data};
    exp_list[ctx].push_back(exp_top);
    exp_packet[ctx].push_back(k);
    exp_stall[ctx].push_back(1'b0);
  endtask

  // Appends a configuration packet of one optional OUT_LIMIT write and reads of the given
  // registers, with the responses that the bench expects for them.
  task automatic add_register_packet(input int ctx, input bit write_limit, input logic [31:0] limit,
                                     input logic [7:0] address [$], input logic [31:0] value [$]);
    int beats;
    int reads;
    int k;

    reads = address.size();
    beats = reads + int'(write_limit);
    k = packet_start[ctx].size();
    packet_start[ctx].push_back(in_list[ctx].size());
    packet_beats[ctx].push_back(beats + 1);
    packet_block[ctx].push_back(1'b0);
    packet_units[ctx].push_back(reads);
    packet_epoch[ctx].push_back(-1);
    packet_done[ctx].push_back(1'b0);
    packet_lost[ctx].push_back(1'b0);
    packet_alone[ctx].push_back(1'b0);
    total_packets++;
    push_input(ctx, 1'b0, 16'hffff, {64'd0, 32'd0, 16'(16 * beats), 16'h0001});
    if (write_limit)
      push_input(ctx, 1'b0, 16'hffff, {64'd0, limit, 16'h0000, REG_OUT_LIMIT, 8'h01});
    for (int i = 0; i < reads; i++) begin
      push_input(ctx, i == reads - 1, 16'hffff, {64'd0, 32'd0, 16'h0000, address[i], 8'h02});
      push_expected(ctx, k, 1'b1, 16'hffff, {64'd0, value[i], 8'h00, address[i], 8'h00, 8'h02});
    end
    packet_exp_end[ctx].push_back(exp_list[ctx].size());
  endtask

  // After the traffic of a reset run the bench writes OUT_LIMIT, reads the counters, applies the
  // run's reset once more and reads them again: a fabric reset keeps every register, a core reset
  // clears them.
  task automatic register_epilogue();
    bit core;
    logic [7:0] address [$];
    logic [31:0] value [$];
    logic [31:0] limit [NUM_CTX];

    for (int c = 0; c < NUM_CTX; c++) begin
      limit[c] = 32'd1000 + 32'(100 * c);
      address = '{REG_OUT_LIMIT, REG_BLOCKS, REG_ERRORS, REG_ID};
      value = '{limit[c], 32'(blocks_seen[c] % 65536), 32'(errors_seen[c] % 65536), ID_VALUE};
      add_register_packet(c, 1'b1, limit[c], address, value);
    end
    wait_all_done();
    if (failed)
      return;

    core = test_name == "core_reset";
    assert_reset(core);
    wait_edges(core, 8);
    release_reset(core);
    wait_all_done();
    if (failed)
      return;

    for (int c = 0; c < NUM_CTX; c++) begin
      address = '{REG_ID, REG_OUT_LIMIT, REG_BLOCKS, REG_ERRORS};
      value = '{ID_VALUE, core ? 32'd4096 : limit[c], 32'(blocks_seen[c] % 65536), 32'(errors_seen[c] % 65536)};
      add_register_packet(c, 1'b0, 32'd0, address, value);
    end
    wait_all_done();
  endtask

  // RESETS IN MID-PACKET
  // Appends a block packet that holds one stored DEFLATE block of the given length, with its
  // expected data beats and completion. With lookalike set, payload beats LOOKALIKE_BEAT to
  // LOOKALIKE_BEAT + 2 read as a configuration packet that writes OUT_LIMIT and reads it back.
  task automatic add_stored_block(input int ctx, input int length, input logic [31:0] tag, input bit lookalike,
                                  output int k);
    logic [7:0] payload [];
    logic [127:0] word [3];
    logic [127:0] data;
    logic [15:0] keep;
    int bytes;
    int beats;
    int count;

    bytes = length + 5;
    beats = (bytes + 15) / 16;
    payload = new[16 * beats];
    foreach (payload[i])
      payload[i] = 8'(i * 37 + ctx);
    payload[0] = 8'h01;
    {payload[2], payload[1]} = 16'(length);
    {payload[4], payload[3]} = ~16'(length);
    if (lookalike) begin
      word[0] = {64'd0, 32'd0, 16'd32, 16'h0001};
      word[1] = {64'd0, LOOKALIKE_LIMIT, 16'h0000, REG_OUT_LIMIT, 8'h01};
      word[2] = {64'd0, 32'd0, 16'h0000, REG_OUT_LIMIT, 8'h02};
      for (int w = 0; w < 3; w++)
        for (int i = 0; i < 16; i++)
          payload[16 * (LOOKALIKE_BEAT + w) + i] = word[w][8 * i +: 8];
    end

    k = packet_start[ctx].size();
    packet_start[ctx].push_back(in_list[ctx].size());
    packet_beats[ctx].push_back(beats + 1);
    packet_block[ctx].push_back(1'b1);
    packet_units[ctx].push_back(1);
    packet_epoch[ctx].push_back(-1);
    packet_done[ctx].push_back(1'b0);
    packet_lost[ctx].push_back(1'b0);
    packet_alone[ctx].push_back(1'b0);
    total_packets++;
    push_input(ctx, 1'b0, 16'hffff, {64'd0, tag, 16'(bytes), 16'h0000});
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 16; i++)
        data[8 * i +: 8] = payload[16 * b + i];
      count = b == beats - 1 ? bytes - 16 * b : 16;
      keep = 16'((32'd1 << count) - 1);
      push_input(ctx, b == beats - 1, keep, data);
    end

    // output: the stored bytes, then the completion
    for (int start = 0; start < length; start += 16) begin
      data = '0;
      count = length - start < 16 ? length - start : 16;
      for (int i = 0; i < count; i++)
        data[8 * i +: 8] = payload[5 + start + i];
      push_expected(ctx, k, 1'b0, 16'((32'd1 << count) - 1), data);
    end
    push_expected(ctx, k, 1'b1, 16'hffff, {64'd0, tag, 3'b000, 13'(length), 8'h00, 8'h01});
    packet_exp_end[ctx].push_back(exp_list[ctx].size());
  endtask

  // Holds the source after MID_PACKET_BEATS beats of packet k of the context, resets the core
  // with the packet open and lets the source finish the packet after the reset, as a source that
  // is not itself reset must.
  task automatic open_packet_reset(input int ctx, input int k);
    int start;

    stop_ctx = ctx;
    stop_beat = MID_PACKET_BEATS;
    start = core_cycle;
    while (!(src_packet[ctx] == k && src_beat[ctx] == MID_PACKET_BEATS)) begin
      @(posedge core_clk);
      if (failed)
        return;
      if (core_cycle - start > WATCHDOG_CYCLES) begin
        fail($sformatf("packet %0d of context %0d did not reach beat %0d", k, ctx, MID_PACKET_BEATS));
        return;
      end
    end
    repeat (PARSE_CYCLES) @(posedge core_clk);
    $display("BENCH INFO core reset after %0d of the %0d beats of packet %0d on context %0d", MID_PACKET_BEATS,
             packet_beats[ctx][k], k, ctx);

    assert_reset(1'b1);
    wait_edges(1'b1, 10);
    stop_ctx = -1;
    release_reset(1'b1);
    wait_aborts();
  endtask

  // Two core resets with packets open: one in a long block of the cases, whose next beat would
  // read as a descriptor, and one in a stored block whose next beats read as a configuration
  // packet that writes OUT_LIMIT. After the second, a small block and a read of the registers
  // must come out exact, with OUT_LIMIT at its reset value and only that block counted.
  task automatic mid_packet_resets();
    int ctx;
    int k;
    logic [7:0] address [$];
    logic [31:0] value [$];

    ctx = -1;
    for (int step = 0; step < NUM_CTX && ctx < 0; step++) begin
      int c;
      c = (2 + step) % NUM_CTX;
      for (int p = src_packet[c] + int'(src_beat[c] != 0); p < packet_start[c].size() && ctx < 0; p++)
        if (packet_block[c][p] && packet_beats[c][p] >= LONG_BLOCK_BEATS) begin
          ctx = c;
          k = p;
        end
    end
    if (ctx < 0) begin
      fail("no long block left to reset in");
      return;
    end
    open_packet_reset(ctx, k);
    wait_all_done();
    if (failed)
      return;

    ctx = 2;
    add_stored_block(ctx, LOOKALIKE_LENGTH, 32'hB0CA_0001, 1'b1, k);
    open_packet_reset(ctx, k);
    if (failed)
      return;
    add_stored_block(ctx, SMALL_STORED_LENGTH, 32'hB0CA_0002, 1'b0, k);
    address = '{REG_OUT_LIMIT, REG_BLOCKS, REG_ERRORS, REG_ID};
    value = '{32'd4096, 32'(blocks_seen[ctx] + 1), 32'(errors_seen[ctx]), ID_VALUE};
    add_register_packet(ctx, 1'b0, 32'd0, address, value);
    wait_all_done();
  endtask

  // ANSWERS BEHIND A STALLED OUTPUT
  // With m_axis_tready held low, context 3 gets six reads and then a small block. The output
  // register and queue take five answers, so the sixth still waits in the design when the block
  // starts, and it must come out ahead of the block's beats.
  task automatic answer_order();
    logic [7:0] address [$];
    logic [31:0] value [$];
    int k;

    ready_policy = READY_HOLD;
    address = '{REG_ID, REG_BLOCKS, REG_ERRORS, REG_ID, REG_BLOCKS, REG_ERRORS};
    value = '{ID_VALUE, 32'(blocks_seen[3] % 65536), 32'(errors_seen[3] % 65536), ID_VALUE,
              32'(blocks_seen[3] % 65536), 32'(errors_seen[3] % 65536)};
    add_register_packet(3, 1'b0, 32'd0, address, value);
    add_stored_block(3, ANSWER_BLOCK_LENGTH, 32'hB0CA_0003, 1'b0, k);
    repeat (ANSWER_HOLD_CYCLES) @(posedge core_clk);
    ready_policy = READY_HIGH;
    wait_all_done();
  endtask

  // With m_axis_tready held low, a fabric reset catches context 1's eight reads with five answers
  // in the output register and queue, one waiting in the design and two not yet run. After the
  // reset only the five, the abort beats and the answers of the next packet may come.
  task automatic answer_reset();
    logic [7:0] address [$];
    logic [31:0] value [$];

    ready_policy = READY_HOLD;
    for (int i = 0; i < 4; i++) begin
      address.push_back(REG_BLOCKS);
      value.push_back(32'(blocks_seen[1] % 65536));
      address.push_back(REG_OUT_LIMIT);
      value.push_back(32'd4096);
    end
    add_register_packet(1, 1'b0, 32'd0, address, value);
    while (!failed && has_packet(1))
      @(posedge core_clk);
    repeat ($urandom_range(300, 600)) @(posedge core_clk);
    if (failed)
      return;
    assert_reset(1'b0);
    wait_edges(1'b0, FABRIC_RESET_EDGES);
    release_reset(1'b0);
    repeat (20) @(posedge core_clk);
    ready_policy = READY_HIGH;
    address = '{REG_ID, REG_ERRORS};
    value = '{ID_VALUE, 32'(errors_seen[1] % 65536)};
    add_register_packet(1, 1'b0, 32'd0, address, value);
    wait_all_done();
  endtask

  // MAIN
  initial begin : main
    // state at time zero, also for runs that start from random values
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tid = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    failed = 1'b0;
    total_packets = 0;
    offer_valid = 1'b0;
    offer_ctx = 0;
    last_ctx = NUM_CTX - 1;
    whole_ctx = NUM_CTX - 1;
    whole_open = 1'b0;
    source_pause = 1'b0;
    source_restart = 1'b0;
    stop_ctx = -1;
    stop_beat = 0;
    fabric_edge = 0;
    fabric_reset_edges = 0;
    fabric_release_edges = 0;
    input_open = 1'b0;
    prev_in_held = 1'b0;
    prev_in_beat = '0;
    epoch = 0;
    last_abort_ctx = NUM_CTX - 1;
    resets_applied = 0;
    core_cycle = 0;
    core_reset_edges = 0;
    out_held = 1'b0;
    out_held_beat = '0;
    idle_cycles = 0;
    ready_policy = READY_HIGH;
    draining = 1'b0;
    stall_left = 0;
    match_stalls = 0;
    completion_waiting = 1'b0;
    waiting_ctx = 0;
    alone_ctx = -1;
    alone_packet = 0;
    paced_run = 1'b0;
    timed_beats = 0;
    started_count = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_start = 0;
    window_end = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    window_bytes = 0;
    total_bytes = 0;
    first_data_cycle = -1;
    last_record_cycle = 0;
    for (int c = 0; c < NUM_CTX; c++) begin
      src_packet[c] = 0;
      src_beat[c] = 0;
      beats_after_room[c] = 0;
      open_packets[c] = 0;
      blocks_seen[c] = 0;
      errors_seen[c] = 0;
      abort_owed[c] = 1'b0;
      core_cleared[c] = 1'b0;
      out_pos[c] = 0;
      ctx_started[c] = 1'b0;
      timed_rows[c] = 0;
      timed_first[c] = 0;
      timed_last[c] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    follow_room = test_name != "whole_packets";
    copy_width = 16;
    if ($value$plusargs("copy_width=%d", copy_width) && copy_width != 8 && copy_width != 16)
      fail($sformatf("+copy_width=%0d, expected 8 or 16", copy_width));
    row_cycles = 2 * ROW_BYTES / copy_width;
    interleave_anyway = $test$plusargs("interleave");
    reset_run = test_name == "core_reset" || test_name == "fabric_reset" || test_name == "pointer_sweep";
    if (!failed)
      load_cases();
    open_limit = test_name == "pointer_sweep" ? 1 : MAX_BEATS;
    case (test_name)
      "backpressure": ready_policy = READY_RANDOM;
      "pointer_sweep": ready_policy = READY_MOSTLY;
      default: ready_policy = READY_HIGH;
    endcase
    if (test_name == "copy_hazards" && timed_beats == 0)
      fail("the copy_hazards cases hold no timed rows");
    if (timed_beats != 0 && (ready_policy != READY_HIGH || reset_run || !follow_room))
      fail("timed rows need a run without resets that holds m_axis_tready high and follows s_axis_room");

    // first reset
    // Both resets fall just after time zero, ahead of the first clock edge,
    // so that the synchronizers see an asserting edge whatever their start
    // value. Their plain flops start unknown in a four-state run and pass the
    // reset on at the second edge, so the design's assertions stay off until
    // the edges at which the ports are judged.
    $assertoff(0, dut);
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    resets_applied = 1;
    wait_edges(1'b1, JUDGE_EDGE);
    wait (fabric_edge >= JUDGE_EDGE);
    $asserton(0, dut);
    wait_edges(1'b1, 16 - JUDGE_EDGE);
    release_reset(1'b1);
    wait_edges(1'b0, 7);
    release_reset(1'b0);

    // traffic
    case (test_name)
      "core_reset": begin
        single_reset(1'b1);
        mid_packet_resets();
      end
      "fabric_reset": begin
        single_reset(1'b0);
        wait_all_done();
        answer_reset();
      end
      "pointer_sweep": sweep_resets();
      default: ;
    endcase
    wait_all_done();
    if (test_name == "config" && !failed)
      answer_order();
    if (reset_run && !failed)
      register_epilogue();
    draining = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (!failed)
      final_checks();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  task automatic final_checks();
    real figure;
    int lost;

    // every packet accounted for
    lost = 0;
    for (int c = 0; c < NUM_CTX; c++)
      for (int k = 0; k < packet_start[c].size(); k++) begin
        if (reset_run && !packet_done[c][k] && !packet_lost[c][k]) begin
          fail($sformatf("packet %0d of context %0d neither completed nor aborted", k, c));
          return;
        end
        lost += int'(packet_lost[c][k]);
      end
    if (reset_run)
      $display("BENCH INFO %0d resets after the first, %0d of %0d packets lost to them", resets_applied - 1, lost,
               total_packets);
    if (test_name == "backpressure") begin
      if (match_stalls == 0) begin
        fail("no match of 258 bytes found to stall the output in");
        return;
      end
      $display("BENCH INFO output stalled for %0d cycles in %0d long matches", MATCH_STALL_CYCLES, match_stalls);
    end

    // figures
    $display("FIGURE cycles %0d", core_cycle);
    if (test_name == "workload") begin
      if (!window_open || !window_closed || window_end <= window_start) begin
        fail("no window in which all eight contexts were busy");
        return;
      end
      figure = real'(window_bytes) / real'(window_end - window_start);
      $display("FIGURE bytes_per_cycle %0.3f", figure);
      $display("FIGURE busy_start_ns %0.3f", window_start_ns);
      $display("FIGURE busy_end_ns %0.3f", window_end_ns);
    end

    // whole packets: every data byte over the cycles from the first data beat to the last record beat
    if (test_name == "whole_packets") begin
      if (first_data_cycle < 0 || last_record_cycle <= first_data_cycle) begin
        fail("no data beats to measure");
        return;
      end
      figure = real'(total_bytes) / real'(last_record_cycle - first_data_cycle);
      $display("FIGURE whole_packet_bytes_per_cycle %0.3f", figure);
    end
  endtask

endmodule
