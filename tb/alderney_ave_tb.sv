// Alderney-AVE top-level testbench
`timescale 1ns/1ps

package alderney_tb_pkg;

  // sizes
  localparam int MAX_BATCHES = 2048;
  localparam int MAX_BEATS = 16;
  localparam int MAX_SENT_BEATS = 24;
  localparam int MAX_ELEMENTS = 2 * MAX_SENT_BEATS;
  localparam int BATCH_ELEMENTS = 2 * MAX_BEATS;
  localparam int TAGS = 256;
  localparam int DEFAULT_LIMIT = 8;

  // result kinds
  localparam logic [1:0] KIND_RESULT = 2'd0;
  localparam logic [1:0] KIND_HOST_RESET = 2'd1;
  localparam logic [1:0] KIND_CUT = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // configuration command bits
  localparam int CMD_SET_LIMIT = 1;
  localparam int CMD_STATUS = 2;
  localparam int CMD_CLEAR = 4;

  // batch states in the scoreboard
  typedef enum int {
    BATCH_NONE,
    BATCH_QUEUED,
    BATCH_ACCEPTING,
    BATCH_ENDED,
    BATCH_DONE,
    BATCH_LOST,
    BATCH_DROPPED
  } batch_state_t;

  // link ready patterns
  typedef enum int {
    READY_HIGH,
    READY_TOGGLE,
    READY_RANDOM,
    READY_AFTER_VALID,
    READY_STALL
  } ready_mode_t;

  // destination mixes of the rate runs
  typedef enum int {
    MIX_RANDOM,
    MIX_WORST,
    MIX_ONE_BANK,
    MIX_PAIRS
  } mix_t;

  typedef struct packed {
    logic         valid;
    logic [1:0]   opcode;
    logic [15:0]  dest;
    logic [47:0]  offset;
    logic [127:0] operand;
  } element_t;

  typedef struct packed {
    logic [255:0] data;
    logic [159:0] user;
    logic         last;
    logic         config_beat;
    logic [31:0]  owner;
    logic [7:0]   beat;
  } host_beat_t;

  function automatic int effective_limit(int value);
    return (value >= 1 && value <= 8) ? value : DEFAULT_LIMIT;
  endfunction

  // token carried in operand bits 63:40 names the element
  function automatic logic [23:0] token_of(int batch, int index);
    return 24'(batch * 64 + index);
  endfunction

  function automatic logic [63:0] initial_value(logic [15:0] dest, logic [47:0] offset);
    logic [63:0] value;
    value = 64'(dest) * 64'h9E3779B97F4A7C15 + 64'(offset) * 64'hC2B2AE3D27D4EB4F + 64'h165667B19E3779F9;
    return value ^ (value >> 29);
  endfunction

endpackage

module alderney_ave_tb;
  import alderney_tb_pkg::*;

  // Ports may go on working for this many cycles of their own clock after a
  // reset pin falls, while the reset passes its synchronizers.
  localparam int RESET_GRACE = 5;
  localparam real RESET_NS = 16.0;
  localparam int RECENT_HOST_CYCLES = 64;
  localparam int DEST_POOL = 48;
  localparam int DRIVE_DELAY_PS = 100;
  localparam longint HELD_CYCLES = 1000000;
  localparam int ORDER_PHASES = 10;
  localparam int ORDER_WAIT_CYCLES = 2000;
  localparam int CARRY_STRAYS = 65600;

  // run options
  string test_name = "";
  int seed = 1;
  real period_ns = 0.909;
  real watchdog_ns = 400000.0;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [ave_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [ave_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [255:0] s_req_tdata = '0;
  logic [159:0] s_req_tuser = '0;
  logic s_req_tvalid = 1'b0;
  logic s_req_tready;
  logic s_req_tlast = 1'b0;
  logic [511:0] m_pkt_data;
  logic [1:0] m_pkt_keep;
  logic [1:0] m_pkt_start;
  logic [31:0] m_pkt_dest;
  logic [15:0] m_pkt_tag;
  logic [7:0] m_pkt_count;
  logic m_pkt_valid;
  logic m_pkt_ready = 1'b0;
  logic [511:0] s_rsp_data = '0;
  logic [7:0] s_rsp_tag = '0;
  logic s_rsp_valid = 1'b0;
  logic s_rsp_ready;
  logic [511:0] m_res_data;
  logic [15:0] m_res_tag;
  logic [1:0] m_res_line;
  logic m_res_last;
  logic [1:0] m_res_kind;
  logic m_res_valid;
  logic m_res_ready = 1'b0;

  alderney_ave dut (
    .core_clk(core_clk),
    .host_clk(host_clk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_req_tdata(s_req_tdata),
    .s_req_tuser(s_req_tuser),
    .s_req_tvalid(s_req_tvalid),
    .s_req_tready(s_req_tready),
    .s_req_tlast(s_req_tlast),
    .m_pkt_data(m_pkt_data),
    .m_pkt_keep(m_pkt_keep),
    .m_pkt_start(m_pkt_start),
    .m_pkt_dest(m_pkt_dest),
    .m_pkt_tag(m_pkt_tag),
    .m_pkt_count(m_pkt_count),
    .m_pkt_valid(m_pkt_valid),
    .m_pkt_ready(m_pkt_ready),
    .s_rsp_data(s_rsp_data),
    .s_rsp_tag(s_rsp_tag),
    .s_rsp_valid(s_rsp_valid),
    .s_rsp_ready(s_rsp_ready),
    .m_res_data(m_res_data),
    .m_res_tag(m_res_tag),
    .m_res_line(m_res_line),
    .m_res_last(m_res_last),
    .m_res_kind(m_res_kind),
    .m_res_valid(m_res_valid),
    .m_res_ready(m_res_ready)
  );

  // clocks

  int core_low_ps = 454;
  int core_high_ps = 455;
  int host_phase_ps = 0;

  initial begin
    wait (test_name != "");
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  initial begin
    wait (test_name != "");
    #(host_phase_ps * 1ps);
    forever begin
      #500ps host_clk = 1'b1;
      #500ps host_clk = 1'b0;
    end
  end

  class status_expect;
    logic [15:0] tag;
    longint low[10];
    longint high[10];
    longint transfer_base[5];
    int limit;
    bit quiet;
    bit fuzzy;
    int must_be_done[$];
  endclass

  class bench;
    // errors and random numbers

    int errors = 0;

    function void fail(string message);
      errors++;
      if (errors <= 100)
        $display("ERROR %0.3f ns: %s", $realtime, message);
      if (errors == 100)
        finish_run();
    endfunction

    logic [63:0] rng = 64'h0123456789ABCDEF;

    function logic [63:0] rand64();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng;
    endfunction

    function int urange(int low, int high);
      return low + int'(rand64() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return urange(0, 99) < percent;
    endfunction

    function logic [255:0] rand256();
      return {rand64(), rand64(), rand64(), rand64()};
    endfunction

    longint core_cycle = 0;
    longint host_cycle = 0;

    // scoreboard state

    int n_builders = 0;
    int batch_count = 0;
    int config_count = 0;
    int oldest_open = 0;
    logic [15:0] tag_serial = 16'h0;
    int tag_to_batch[int];

    batch_state_t b_state[MAX_BATCHES];
    logic [15:0] b_tag[MAX_BATCHES];
    int b_beats[MAX_BATCHES];
    int b_accepted[MAX_BATCHES];
    int b_limit[MAX_BATCHES];
    int b_stream_kind[MAX_BATCHES];
    int b_kind[MAX_BATCHES];
    int b_counted_beats[MAX_BATCHES];
    longint b_last_cycle[MAX_BATCHES];
    realtime b_start_time[MAX_BATCHES];
    realtime b_end_time[MAX_BATCHES];
    element_t b_element[MAX_BATCHES][MAX_ELEMENTS];
    bit b_uncertain[MAX_BATCHES];
    int b_reset_group[MAX_BATCHES];
    int b_outcome[MAX_BATCHES];
    int b_valid_count[MAX_BATCHES];
    int b_returned_count[MAX_BATCHES];
    bit b_sent[MAX_BATCHES][BATCH_ELEMENTS];
    bit b_returned[MAX_BATCHES][BATCH_ELEMENTS];
    logic [63:0] b_value[MAX_BATCHES][BATCH_ELEMENTS];
    int b_lines[MAX_BATCHES];
    int b_lines_low[MAX_BATCHES];
    int b_lines_high[MAX_BATCHES];
    bit b_complete[MAX_BATCHES];
    realtime b_complete_time[MAX_BATCHES];
    longint b_complete_cycle[MAX_BATCHES];
    bit b_line0_seen[MAX_BATCHES];
    int b_early[MAX_BATCHES];
    bit b_hold[MAX_BATCHES];
    int b_hold_index[MAX_BATCHES];
    bit b_from_file[MAX_BATCHES];

    // expected and observed packets of each batch
    int expect_count[MAX_BATCHES];
    byte expect_group[MAX_BATCHES][BATCH_ELEMENTS];
    logic [15:0] expect_dest[MAX_BATCHES][BATCH_ELEMENTS];
    byte expect_size[MAX_BATCHES][BATCH_ELEMENTS];
    byte expect_index[MAX_BATCHES][BATCH_ELEMENTS][8];
    int seen_count[MAX_BATCHES];
    logic [15:0] seen_dest[MAX_BATCHES][BATCH_ELEMENTS];
    byte seen_size[MAX_BATCHES][BATCH_ELEMENTS];
    byte seen_index[MAX_BATCHES][BATCH_ELEMENTS][8];

    // status counters as the bench sees them (totals, cleared by moving the base)
    longint stream_started = 0;
    longint stream_cut = 0;
    longint stream_empty = 0;
    longint stream_early = 0;
    longint stream_commands = 0;
    longint done_batches = 0;
    longint done_host_reset = 0;
    longint done_cut = 0;
    longint done_empty = 0;
    longint done_early = 0;
    longint sent_packets = 0;
    longint accepted_responses = 0;
    longint dropped_responses = 0;
    longint base[10];
    bit counts_fuzzy = 0;
    int stream_limit = DEFAULT_LIMIT;
    int unresolved = 0;
    int reset_group = 0;

    // latency
    int latency_worst = -1;
    int latency_count = 0;

    // values driven onto the inputs shortly after each clock edge
    logic next_s_req_tvalid = 1'b0;
    logic [255:0] next_s_req_tdata = '0;
    logic [159:0] next_s_req_tuser = '0;
    logic next_s_req_tlast = 1'b0;
    logic [7:0] next_s_rsp_tag = '0;
    logic [511:0] next_s_rsp_data = '0;
    logic next_s_rsp_valid = 1'b0;
    logic next_m_pkt_ready = 1'b0;
    logic next_m_res_ready = 1'b0;

    // transport and DMA models
    ready_mode_t packet_ready_mode = READY_HIGH;
    ready_mode_t result_ready_mode = READY_HIGH;
    int ready_percent = 50;
    int response_gap_percent = 0;
    int round_trip_low = 100;
    int round_trip_high = 250;
    int hold_round_trip = 320;
    int stall_cycles = 0;

    logic [63:0] remote_memory[logic [63:0]];

    bit tag_busy[TAGS];
    bit tag_responding[TAGS];
    longint tag_due[TAGS];
    longint tag_freed_cycle[TAGS];
    int tag_batch[TAGS];
    int tag_size[TAGS];
    byte tag_index[TAGS][8];
    logic [63:0] tag_value[TAGS][8];
    int handovers = 0;
    int tags_out = 0;
    int tags_out_peak = 0;
    int response_wait_peak = 0;
    int response_stalls = 0;
    int batches_peak = 0;

    int packet_left = 0;
    int packet_size = 0;
    int packet_tag = 0;
    longint packet_start_cycle = 0;
    logic [15:0] packet_dest = '0;
    logic [127:0] packet_word[8];
    int last_packet_batch = -1;

    bit response_busy = 0;
    int response_tag = 0;
    int strays_wanted = 0;
    bit stray_busy = 0;
    bit stray_among = 0;
    int stray_nibble = -1;
    bit hold_by_tag = 0;

    int result_open = -1;
    bit reset_done = 0;
    bit host_reset_handled = 0;

    // builder rules

    logic [15:0] group_in_dest[BATCH_ELEMENTS];
    bit group_in_valid[BATCH_ELEMENTS];
    int group_out_count;
    int group_out_early;
    byte group_out_group[BATCH_ELEMENTS];
    logic [15:0] group_out_dest[BATCH_ELEMENTS];
    byte group_out_size[BATCH_ELEMENTS];
    byte group_out_index[BATCH_ELEMENTS][8];

    function void group_elements(int element_count, int limit, int builders);
      logic [15:0] open_dest[32];
      int open_size[32];
      byte open_index[32][8];
      int open_count;
      int group;
      group_out_count = 0;
      group_out_early = 0;
      open_count = 0;
      group = 0;
      for (int e = 0; e < element_count; e++) begin
        int found;
        if (!group_in_valid[e])
          continue;
        found = -1;
        for (int b = 0; b < open_count; b++)
          if (open_dest[b] == group_in_dest[e])
            found = b;

        // open a builder, closing the oldest when none is free
        if (found < 0) begin
          if (open_count == builders) begin
            emit_packet(open_dest[0], open_size[0], open_index[0], group);
            group++;
            group_out_early++;
            for (int b = 1; b < open_count; b++) begin
              open_dest[b-1] = open_dest[b];
              open_size[b-1] = open_size[b];
              open_index[b-1] = open_index[b];
            end
            open_count--;
          end
          found = open_count;
          open_dest[found] = group_in_dest[e];
          open_size[found] = 0;
          open_count++;
        end

        // add the element, closing at the limit
        open_index[found][open_size[found]] = byte'(e);
        open_size[found]++;
        if (open_size[found] == limit) begin
          emit_packet(open_dest[found], open_size[found], open_index[found], group);
          group++;
          for (int b = found + 1; b < open_count; b++) begin
            open_dest[b-1] = open_dest[b];
            open_size[b-1] = open_size[b];
            open_index[b-1] = open_index[b];
          end
          open_count--;
        end
      end

      // close the rest at the batch end
      for (int b = 0; b < open_count; b++)
        emit_packet(open_dest[b], open_size[b], open_index[b], group);
    endfunction

    function void emit_packet(logic [15:0] dest, int size, byte index[8], int group);
      group_out_group[group_out_count] = byte'(group);
      group_out_dest[group_out_count] = dest;
      group_out_size[group_out_count] = byte'(size);
      group_out_index[group_out_count] = index;
      group_out_count++;
    endfunction

    // group a batch over its first `beats` beats and keep the result
    function void expect_batch(int batch, int beats);
      int valid_count = 0;
      for (int e = 0; e < BATCH_ELEMENTS; e++) begin
        group_in_valid[e] = (e < 2 * beats) && b_element[batch][e].valid;
        group_in_dest[e] = b_element[batch][e].dest;
        if (group_in_valid[e])
          valid_count++;
      end
      group_elements(2 * beats, b_limit[batch], n_builders);
      if (!b_from_file[batch]) begin
        expect_count[batch] = group_out_count;
        for (int p = 0; p < group_out_count; p++) begin
          expect_group[batch][p] = group_out_group[p];
          expect_dest[batch][p] = group_out_dest[p];
          expect_size[batch][p] = group_out_size[p];
          expect_index[batch][p] = group_out_index[p];
        end
      end
      b_early[batch] = group_out_early;
      b_valid_count[batch] = valid_count;
      b_counted_beats[batch] = beats;
      if (valid_count == 0) begin
        b_lines_low[batch] = 1;
        b_lines_high[batch] = 1;
      end else begin
        b_lines_low[batch] = (beats + 3) / 4;
        b_lines_high[batch] = (beats + 3) / 4;
      end
    endfunction

    // batches and configuration packets

    host_beat_t host_queue[$];
    logic [15:0] dest_pool[DEST_POOL];

    function logic [15:0] next_tag();
      tag_serial = tag_serial + 16'h3C6F;
      return tag_serial;
    endfunction

    function int new_batch(int beats);
      int batch = batch_count;
      if (batch >= MAX_BATCHES) begin
        fail("bench batch table full");
        $display("BENCH FAIL");
        $finish;
      end
      batch_count++;
      b_state[batch] = BATCH_QUEUED;
      b_tag[batch] = next_tag();
      tag_to_batch[int'(b_tag[batch])] = batch;
      b_beats[batch] = beats;
      b_limit[batch] = DEFAULT_LIMIT;
      b_uncertain[batch] = 0;
      b_outcome[batch] = -1;
      b_hold[batch] = 0;
      b_from_file[batch] = 0;
      b_complete_cycle[batch] = -1;
      b_end_time[batch] = 0;

      // holes carry random fields, which the engine must ignore
      for (int e = 0; e < MAX_ELEMENTS; e++) begin
        b_element[batch][e].valid = 1'b0;
        b_element[batch][e].opcode = rand64()[1:0];
        b_element[batch][e].dest = rand64()[15:0];
        b_element[batch][e].offset = rand64()[47:0];
        b_element[batch][e].operand = {rand64(), rand64()};
      end
      return batch;
    endfunction

    // operand bits 63:40 carry a token, bits 127:64 are reserved and random
    function void set_element(int batch, int index, logic [15:0] dest, logic [1:0] opcode);
      b_element[batch][index].valid = 1'b1;
      b_element[batch][index].dest = dest;
      b_element[batch][index].opcode = opcode;
      b_element[batch][index].offset = 48'(urange(0, 15) * 8);
      b_element[batch][index].operand = {rand64(), token_of(batch, index), rand64()[39:0]};
    endfunction

    function host_beat_t batch_beat(int batch, int beat);
      host_beat_t h;
      h.data = '0;
      h.user = {rand64()[8:0], 151'(0)};
      for (int e = 0; e < 2; e++) begin
        element_t el = b_element[batch][2 * beat + e];
        h.data[128 * e +: 128] = el.operand;
        h.user[67 * e +: 67] = {el.offset, el.dest, el.opcode, el.valid};
      end

      // later beats carry a random kind and tag, which the engine must ignore
      if (beat == 0) begin
        h.user[134] = 1'b0;
        h.user[150:135] = b_tag[batch];
      end else begin
        h.user[134] = rand64()[0];
        h.user[150:135] = rand64()[15:0];
      end
      h.last = (beat == b_beats[batch] - 1);
      h.config_beat = 1'b0;
      h.owner = batch;
      h.beat = 8'(beat);
      return h;
    endfunction

    function void queue_beats(int batch, int first, int last);
      for (int b = first; b <= last; b++)
        host_queue.push_back(batch_beat(batch, b));
    endfunction

    function void queue_batch(int batch);
      queue_beats(batch, 0, b_beats[batch] - 1);
    endfunction

    // configuration packets, one command per beat
    int config_commands[$];
    logic [15:0] config_tag[int];

    function void queue_config();
      int id = config_count;
      logic [15:0] tag = next_tag();
      config_count++;
      config_tag[id] = tag;
      foreach (config_commands[b]) begin
        host_beat_t h;
        h.data = rand256();
        h.data[2:0] = 3'(config_commands[b]);
        h.data[11:8] = 4'(config_commands[b] >> 8);
        h.user = {rand64()[8:0], 151'(0)} | 160'(rand256());
        h.user[134] = (b == 0) ? 1'b1 : rand64()[0];
        h.user[150:135] = (b == 0) ? tag : rand64()[15:0];
        h.last = (b == config_commands.size() - 1);
        h.config_beat = 1'b1;
        h.owner = id;
        h.beat = 8'(b);
        host_queue.push_back(h);
      end
      config_commands.delete();
    endfunction

    function void queue_command(int command);
      config_commands.push_back(command);
      queue_config();
    endfunction

    function int random_batch(int beats, int max_dests, int hole_percent);
      int batch = new_batch(beats);
      logic [15:0] dests[32];
      int count = urange(1, max_dests);
      for (int d = 0; d < count; d++) begin
        bit taken;
        do begin
          dests[d] = dest_pool[urange(0, DEST_POOL - 1)];
          taken = 0;
          for (int k = 0; k < d; k++)
            if (dests[k] == dests[d])
              taken = 1;
        end while (taken);
      end
      for (int e = 0; e < 2 * beats && e < MAX_ELEMENTS; e++)
        if (!chance(hole_percent))
          set_element(batch, e, dests[urange(0, count - 1)], rand64()[1:0]);
      return batch;
    endfunction

    // status expectations

    status_expect status_queue[$];
    int status_lines = 0;

    // order of taken lines, and the words of the last status line
    longint lines_taken = 0;
    longint b_done_line[MAX_BATCHES];
    longint status_taken_line = 0;
    logic [31:0] status_seen[16];

    function longint counter_now(int word);
      case (word)
        0: return stream_started;
        1: return done_batches;
        2: return sent_packets;
        3: return accepted_responses;
        4: return dropped_responses;
        5: return done_host_reset;
        6: return stream_cut;
        7: return stream_empty;
        8: return stream_commands;
        default: return stream_early;
      endcase
    endfunction

    function void clear_counters();
      for (int w = 0; w < 10; w++)
        base[w] = counter_now(w);
    endfunction

    // request acceptance

    bit last_accept_valid = 0;
    bit last_accept_last = 1;
    bit last_accept_config = 0;
    int last_accept_owner = -1;
    bit discard_active = 0;
    bit discard_config = 0;
    int discard_owner = -1;
    longint last_config_cycle = -1000;
    longint accepted_beats = 0;
    longint stream_first_cycle[$];

    function bit busy_batch(int batch);
      return b_state[batch] == BATCH_ACCEPTING || b_state[batch] == BATCH_ENDED;
    endfunction

    // batches left open by a host reset are settled by the test afterwards
    function bit quiet();
      if (host_queue.size() != 0 || s_req_tvalid || status_queue.size() != 0 || stray_busy || strays_wanted)
        return 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_busy[t])
          return 0;
      for (int b = oldest_open; b < batch_count; b++)
        if (busy_batch(b) && !b_uncertain[b])
          return 0;
      return 1;
    endfunction

    function void end_in_stream(int batch, int kind);
      expect_batch(batch, b_accepted[batch] < MAX_BEATS ? b_accepted[batch] : MAX_BEATS);
      b_state[batch] = BATCH_ENDED;
      b_stream_kind[batch] = kind;
      b_kind[batch] = kind;
      b_end_time[batch] = $realtime;
      stream_early += b_early[batch];
      if (kind == KIND_CUT)
        stream_cut++;
      if (b_valid_count[batch] == 0)
        stream_empty++;
      check_complete(batch);
    endfunction

    function void accept_batch_beat(host_beat_t h);
      int batch = int'(h.owner);
      int beat = int'(h.beat);
      if (b_state[batch] == BATCH_LOST || b_state[batch] == BATCH_DROPPED)
        return;
      if (beat == 0) begin
        int in_flight = 1;
        b_state[batch] = BATCH_ACCEPTING;
        b_limit[batch] = stream_limit;
        b_start_time[batch] = $realtime;
        stream_started++;
        stream_first_cycle.push_back(host_cycle);
        for (int b = oldest_open; b < batch; b++)
          if (busy_batch(b))
            in_flight++;
        if (in_flight > batches_peak)
          batches_peak = in_flight;
      end
      if (b_state[batch] != BATCH_ACCEPTING)
        return;
      b_accepted[batch] = beat + 1;
      b_last_cycle[batch] = host_cycle;
      if (h.last)
        end_in_stream(batch, KIND_RESULT);
      else if (beat + 1 == MAX_BEATS)
        end_in_stream(batch, KIND_CUT);
    endfunction

    function void accept_config_beat(host_beat_t h);
      int command = int'(h.data[2:0]);
      int id = int'(h.owner);
      last_config_cycle = host_cycle;
      stream_commands++;
      if (command & CMD_SET_LIMIT)
        stream_limit = effective_limit(int'(h.data[11:8]));
      if (command & CMD_STATUS) begin
        status_expect s = new;
        bit is_quiet = quiet_except_stream();
        s.tag = config_tag[id];
        s.limit = stream_limit;
        s.quiet = is_quiet;
        s.fuzzy = counts_fuzzy || unresolved != 0;
        s.low[0] = stream_started;
        s.high[0] = stream_started;
        s.low[1] = done_batches;
        s.low[2] = sent_packets;
        s.low[3] = accepted_responses;
        s.low[4] = dropped_responses;
        s.low[5] = done_host_reset;
        s.high[5] = done_host_reset;
        s.low[6] = done_cut;
        s.high[6] = stream_cut;
        s.low[7] = done_empty;
        s.high[7] = stream_empty;
        s.low[8] = stream_commands;
        s.high[8] = stream_commands;
        s.low[9] = done_early;
        s.high[9] = stream_early;
        for (int w = 0; w < 10; w++) begin
          s.low[w] -= base[w];
          s.high[w] -= base[w];
        end
        for (int w = 1; w < 5; w++)
          s.transfer_base[w] = base[w];
        for (int b = oldest_open; b < batch_count; b++)
          if (b_state[b] == BATCH_ENDED && b_complete[b] && !b_uncertain[b])
            s.must_be_done.push_back(b);
        status_queue.push_back(s);
      end
      if (command & CMD_CLEAR) begin
        clear_counters();
        counts_fuzzy = !quiet_except_stream();
      end
    endfunction

    // quiet apart from the configuration packet now being accepted
    function bit quiet_except_stream();
      if (unresolved != 0 || stray_busy || strays_wanted)
        return 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_busy[t])
          return 0;
      for (int b = oldest_open; b < batch_count; b++)
        if (busy_batch(b))
          return 0;
      return 1;
    endfunction

    function void on_accept(host_beat_t h);
      accepted_beats++;

      // beats taken while the core is in reset are lost
      if (!core_rst_n) begin
        if (!h.config_beat)
          lose_batch(int'(h.owner));
      end else if (discard_active && h.config_beat == discard_config && int'(h.owner) == discard_owner) begin
        if (!h.config_beat)
          lose_batch(int'(h.owner));
        if (h.last)
          discard_active = 0;
      end else begin
        if (discard_active)
          fail("request stream left the discarded packet before its last beat");
        discard_active = 0;
        if (h.config_beat)
          accept_config_beat(h);
        else
          accept_batch_beat(h);
      end
      last_accept_valid = 1;
      last_accept_last = h.last;
      last_accept_config = h.config_beat;
      last_accept_owner = int'(h.owner);
    endfunction

    function void lose_batch(int batch);
      if (b_state[batch] != BATCH_DONE)
        b_state[batch] = BATCH_LOST;
    endfunction

    // host driver

    bit host_drive = 0;
    host_beat_t host_beat;
    int host_gap_percent = 0;
    int host_low_cycles = 0;
    int core_low_host_cycles = 0;
    event beat_accepted;

    function void host_edge();
      host_cycle++;
      host_low_cycles = host_rst_n ? 0 : host_low_cycles + 1;
      core_low_host_cycles = core_rst_n ? 0 : core_low_host_cycles + 1;

      // no transfer while the logic behind the port is in reset
      if (reset_done && host_low_cycles > RESET_GRACE && s_req_tready !== 1'b0)
        fail("s_req_tready not 0 during host reset");
      if (reset_done && core_low_host_cycles > RESET_GRACE && s_req_tready !== 1'b0)
        fail("s_req_tready not 0 during core reset");
      if (reset_done && host_rst_n && $isunknown(s_req_tready))
        fail("s_req_tready unknown");

      // take the accepted beat
      if (s_req_tvalid && s_req_tready === 1'b1) begin
        if (!host_drive)
          fail("bench drove s_req_tvalid without a beat");
        else
          on_accept(host_beat);
        host_drive = 0;
        ->beat_accepted;
      end

      // the host controller is reset with the ingress
      if (!host_rst_n && !host_reset_handled) begin
        host_reset_falls();
        host_reset_handled = 1;
      end
      if (host_rst_n)
        host_reset_handled = 0;

      // present the next beat, with gaps where the run asks for them
      if (host_rst_n == 1'b0 && host_low_cycles <= RESET_GRACE)
        host_drive = 0;
      else if (!host_drive && !strays_wanted && !stray_busy && host_queue.size() != 0 && !chance(host_gap_percent)) begin
        host_beat = host_queue.pop_front();
        host_drive = 1;
      end
      next_s_req_tvalid = host_drive;
      next_s_req_tdata = host_drive ? host_beat.data : rand256();
      next_s_req_tuser = host_drive ? host_beat.user : 160'(rand256());
      next_s_req_tlast = host_drive ? host_beat.last : rand64()[0];
    endfunction

    // transport model

    function logic [63:0] execute(logic [15:0] dest, logic [127:0] word);
      logic [63:0] key = {dest, word[111:64]};
      logic [63:0] operand = word[63:0];
      logic [63:0] old;
      logic [63:0] value;
      old = remote_memory.exists(key) ? remote_memory[key] : initial_value(dest, word[111:64]);
      value = old;
      case (word[113:112])
        2'd0: value[31:0] = old[31:0] + operand[31:0];
        2'd1: value = old + operand;
        2'd2: if (old[31:0] == operand[31:0]) value[31:0] = operand[63:32];
        default: value = old;
      endcase
      remote_memory[key] = value;
      return old;
    endfunction

    function void packet_done();
      int batch = -1;
      int previous = -1;
      bit good = 1;
      byte index[8];

      // identify each element by its token
      for (int j = 0; j < packet_size; j++) begin
        logic [23:0] token = packet_word[j][63:40];
        int b = int'(token) / 64;
        int e = int'(token) % 64;
        index[j] = byte'(e);
        if (b >= batch_count || e >= BATCH_ELEMENTS) begin
          fail($sformatf("packet tag %0d slot %0d: element not from the bench (token %h)", packet_tag, j, token));
          good = 0;
          continue;
        end
        if (j == 0)
          batch = b;
        else if (b != batch) begin
          fail($sformatf("packet tag %0d mixes batches %0d and %0d", packet_tag, batch, b));
          good = 0;
        end
        if (e <= previous) begin
          fail($sformatf("packet tag %0d: element %0d after %0d", packet_tag, e, previous));
          good = 0;
        end
        previous = e;
        if (!b_element[b][e].valid || e >= 2 * (b_accepted[b] < MAX_BEATS ? b_accepted[b] : MAX_BEATS)) begin
          fail($sformatf("packet tag %0d carries element %0d of batch %0d, which was not sent or is a hole", packet_tag, e, b));
          good = 0;
          continue;
        end
        if (packet_word[j][113:0] != {b_element[b][e].opcode, b_element[b][e].offset, b_element[b][e].operand[63:0]}) begin
          fail($sformatf("packet tag %0d: element word %h of batch %0d element %0d differs from the request", packet_tag, packet_word[j], b, e));
          good = 0;
        end
        if (b_element[b][e].dest != packet_dest) begin
          fail($sformatf("packet tag %0d to %h carries element %0d of batch %0d for %h", packet_tag, packet_dest, e, b, b_element[b][e].dest));
          good = 0;
        end
        if (b_sent[b][e]) begin
          fail($sformatf("element %0d of batch %0d sent twice", e, b));
          good = 0;
        end
      end

      // check the batch and its place in the packet order
      if (batch >= 0) begin
        if (b_state[batch] != BATCH_ACCEPTING && b_state[batch] != BATCH_ENDED) begin
          fail($sformatf("packet tag %0d from batch %0d in state %s", packet_tag, batch, b_state[batch].name()));
          good = 0;
        end
        if (batch < last_packet_batch)
          fail($sformatf("packet of batch %0d after a packet of batch %0d", batch, last_packet_batch));
        else
          last_packet_batch = batch;
        if (packet_size > b_limit[batch])
          fail($sformatf("packet of %0d elements over the limit %0d of batch %0d", packet_size, b_limit[batch], batch));
      end
      if (good && batch >= 0) begin
        int p = seen_count[batch];
        if (p < BATCH_ELEMENTS) begin
          seen_dest[batch][p] = packet_dest;
          seen_size[batch][p] = byte'(packet_size);
          seen_index[batch][p] = index;
          seen_count[batch]++;
        end
        for (int j = 0; j < packet_size; j++)
          b_sent[batch][index[j]] = 1;
      end

      // execute in lane order and schedule the response
      sent_packets++;
      if (core_cycle - tag_freed_cycle[packet_tag] <= 3)
        handovers++;
      tag_batch[packet_tag] = good ? batch : -1;
      tag_size[packet_tag] = packet_size;
      tag_index[packet_tag] = index;
      for (int j = 0; j < 8; j++)
        tag_value[packet_tag][j] = j < packet_size ? execute(packet_dest, packet_word[j]) : rand64();
      // round trip counts from the beat that starts the packet
      tag_due[packet_tag] = packet_start_cycle + urange(round_trip_low, round_trip_high);
      if (good && batch >= 0 && b_hold[batch])
        for (int j = 0; j < packet_size; j++)
          if (int'(index[j]) == b_hold_index[batch])
            tag_due[packet_tag] = packet_start_cycle + hold_round_trip;
      if (hold_by_tag && packet_tag[0] == packet_tag[4])
        tag_due[packet_tag] = core_cycle + HELD_CYCLES;
      tag_responding[packet_tag] = 1;
    endfunction

    function void packet_beat();
      if (m_pkt_keep == 2'b10)
        fail("packet beat with keep 2'b10");
      if (m_pkt_keep == 2'b00)
        fail("packet beat with no element words");
      for (int h = 0; h < 2; h++) begin
        logic starts = m_pkt_start[h];
        logic [15:0] dest = m_pkt_dest[16 * h +: 16];
        logic [7:0] tag = m_pkt_tag[8 * h +: 8];
        logic [3:0] count = m_pkt_count[4 * h +: 4];
        if (!m_pkt_keep[h]) begin
          if (starts || dest != 0 || tag != 0 || count != 0)
            fail($sformatf("packet beat half %0d: header fields in a half without words", h));
          if (m_pkt_data[256 * h +: 256] != 0)
            fail($sformatf("packet beat half %0d: words in a half without keep", h));
          if (packet_left != 0)
            fail($sformatf("packet beat half %0d: packet tag %0d broken off", h, packet_tag));
          packet_left = 0;
          continue;
        end
        if (starts) begin
          if (packet_left != 0)
            fail($sformatf("packet beat half %0d: packet starts inside packet tag %0d", h, packet_tag));
          if (count == 0 || count > 8)
            fail($sformatf("packet beat half %0d: count %0d", h, count));
          if (tag_busy[tag])
            fail($sformatf("packet tag %0d used again while outstanding", tag));
          tag_busy[tag] = 1;
          tags_out++;
          if (tags_out > tags_out_peak)
            tags_out_peak = tags_out;
          packet_tag = int'(tag);
          packet_start_cycle = core_cycle;
          packet_dest = dest;
          packet_size = (count == 0 || count > 8) ? 8 : int'(count);
          packet_left = packet_size;
        end else begin
          if (dest != 0 || tag != 0 || count != 0)
            fail($sformatf("packet beat half %0d: header fields without start", h));
          if (packet_left == 0)
            fail($sformatf("packet beat half %0d: words without a packet", h));
        end
        for (int s = 0; s < 2; s++) begin
          logic [127:0] word = m_pkt_data[128 * (2 * h + s) +: 128];
          if (packet_left != 0) begin
            if (word[127:114] != 0)
              fail($sformatf("packet tag %0d: element word bits 127:114 not zero", packet_tag));
            packet_word[packet_size - packet_left] = word;
            packet_left--;
            if (packet_left == 0)
              packet_done();
          end else if (word != 0)
            fail($sformatf("packet beat slot %0d: unused slot not zero", 2 * h + s));
        end
      end
    endfunction

    function void response_accepted();
      int tag = response_tag;
      int batch = tag_batch[tag];
      if (stray_busy) begin
        dropped_responses++;
        stray_busy = 0;
        return;
      end
      accepted_responses++;
      tag_busy[tag] = 0;
      tags_out--;
      if (core_cycle - tag_due[tag] > response_wait_peak)
        response_wait_peak = int'(core_cycle - tag_due[tag]);
      tag_responding[tag] = 0;
      tag_freed_cycle[tag] = core_cycle;
      if (batch < 0 || b_state[batch] == BATCH_LOST)
        return;
      for (int j = 0; j < tag_size[tag]; j++) begin
        int e = tag_index[tag][j];
        b_value[batch][e] = tag_value[tag][j];
        b_returned[batch][e] = 1;
        b_returned_count[batch]++;
      end
      check_complete(batch);
    endfunction

    // a batch is complete when it has ended and every response is in
    function void check_complete(int batch);
      if (b_state[batch] != BATCH_ENDED || b_uncertain[batch] || b_complete[batch])
        return;
      if (b_returned_count[batch] != b_valid_count[batch])
        return;
      b_complete[batch] = 1;
      b_complete_time[batch] = $realtime;
      b_complete_cycle[batch] = core_cycle;
    endfunction

    // A stray tag with a given low nibble goes to a group in which the tag
    // of that nibble is outstanding.
    function int stray_tag();
      int tag;
      int groups[$];
      if (stray_nibble < 0) begin
        do tag = urange(0, TAGS - 1); while (tag_busy[tag]);
        return tag;
      end
      for (int g = 0; g < TAGS / 16; g++) begin
        bit has_free = 0;
        for (int n = 0; n < 16; n++)
          if (!tag_busy[16 * g + n])
            has_free = 1;
        if (tag_busy[16 * g + stray_nibble] && has_free)
          groups.push_back(g);
      end
      if (groups.size() == 0)
        return -1;
      tag = 16 * groups[urange(0, groups.size() - 1)];
      do tag = (tag & ~15) | urange(0, 15); while (tag_busy[tag]);
      return tag;
    endfunction

    // every packet that the engine can build has been transferred
    function bit packets_all_sent();
      if (host_queue.size() != 0 || host_drive || packet_left != 0)
        return 0;
      for (int b = oldest_open; b < batch_count; b++)
        if (busy_batch(b)) begin
          int sent = 0;
          if (b_state[b] != BATCH_ENDED || b_uncertain[b])
            return 0;
          for (int e = 0; e < BATCH_ELEMENTS; e++)
            if (b_sent[b][e])
              sent++;
          if (sent != b_valid_count[b])
            return 0;
        end
      return 1;
    endfunction

    function void choose_response();
      int due[$];
      if (strays_wanted && !m_pkt_valid && (idle_batches() || (stray_among && packets_all_sent()))) begin
        int tag = stray_tag();
        if (tag < 0) begin
          fail($sformatf("bench: no group holds an outstanding tag with low nibble %0d", stray_nibble));
          strays_wanted = 0;
          return;
        end
        strays_wanted--;
        stray_busy = 1;
        response_tag = tag;
        response_busy = 1;
        next_s_rsp_tag = 8'(tag);
        next_s_rsp_data = {rand256(), rand256()};
        return;
      end
      // oldest due first, with a random pick among the first few
      for (int t = 0; t < TAGS; t++)
        if (tag_responding[t] && tag_due[t] <= core_cycle)
          due.push_back(t);
      if (due.size() == 0 || chance(response_gap_percent))
        return;
      due.sort() with (tag_due[item]);
      response_tag = due[urange(0, due.size() < 3 ? due.size() - 1 : 2)];
      tag_responding[response_tag] = 0;
      response_busy = 1;
      next_s_rsp_tag = 8'(response_tag);
      for (int j = 0; j < 8; j++)
        next_s_rsp_data[64 * j +: 64] = tag_value[response_tag][j];
    endfunction

    function bit idle_batches();
      for (int b = oldest_open; b < batch_count; b++)
        if (busy_batch(b))
          return 0;
      return 1;
    endfunction

    function logic next_ready(ready_mode_t mode, logic ready, logic valid, logic taken);
      case (mode)
        READY_TOGGLE: return !ready;
        READY_RANDOM: return chance(ready_percent);
        READY_AFTER_VALID: return valid && !taken;
        READY_STALL: return stall_cycles == 0;
        default: return 1'b1;
      endcase
    endfunction

    // DMA model

    function bit in_result(int batch, int e);
      return e < 2 * b_counted_beats[batch] && b_element[batch][e].valid;
    endfunction

    // first line of a batch, which resolves a host reset and checks the packets
    function void first_line(int batch, logic [1:0] kind);
      if (b_uncertain[batch])
        resolve(batch, kind);
      if (b_returned_count[batch] != b_valid_count[batch])
        fail($sformatf("batch %0d result before its responses (%0d of %0d elements back)", batch, b_returned_count[batch], b_valid_count[batch]));
      for (int e = 0; e < BATCH_ELEMENTS; e++)
        if (in_result(batch, e) && !b_returned[batch][e])
          fail($sformatf("batch %0d element %0d never returned", batch, e));
      compare_packets(batch);
    endfunction

    function void compare_packets(int batch);
      int position = 0;
      int p = 0;
      int errors_before = errors;
      if (seen_count[batch] != expect_count[batch])
        fail($sformatf("batch %0d made %0d packets, the builder rules give %0d", batch, seen_count[batch], expect_count[batch]));
      while (p < expect_count[batch]) begin
        int group_end = p;
        bit used[BATCH_ELEMENTS];
        while (group_end < expect_count[batch] && expect_group[batch][group_end] == expect_group[batch][p])
          group_end++;
        for (int q = p; q < group_end; q++)
          used[q] = 0;

        // packets that close together may leave in any order
        for (int s = position; s < position + (group_end - p) && s < seen_count[batch]; s++) begin
          bit matched = 0;
          for (int q = p; q < group_end && !matched; q++)
            if (!used[q] && seen_dest[batch][s] == expect_dest[batch][q] && seen_size[batch][s] == expect_size[batch][q]) begin
              bit same = 1;
              for (int j = 0; j < expect_size[batch][q]; j++)
                if (seen_index[batch][s][j] != expect_index[batch][q][j])
                  same = 0;
              if (same) begin
                used[q] = 1;
                matched = 1;
              end
            end
          if (!matched)
            fail($sformatf("batch %0d packet %0d (dest %h, %0d elements from %0d) is not the next packet of the builder rules", batch, s, seen_dest[batch][s], seen_size[batch][s], seen_index[batch][s][0]));
        end
        position += group_end - p;
        p = group_end;
      end
      if (errors != errors_before)
        show_packets(batch);
    endfunction

    function void show_packets(int batch);
      string line;
      $display("  batch %0d, limit %0d, elements (index:dest):", batch, b_limit[batch]);
      line = "   ";
      for (int e = 0; e < 2 * b_counted_beats[batch]; e++)
        if (b_element[batch][e].valid)
          line = {line, $sformatf(" %0d:%h", e, b_element[batch][e].dest)};
      $display("%s", line);
      for (int q = 0; q < expect_count[batch] || q < seen_count[batch]; q++) begin
        string want = "";
        string got = "";
        if (q < expect_count[batch]) begin
          want = $sformatf("group %0d dest %h:", expect_group[batch][q], expect_dest[batch][q]);
          for (int j = 0; j < expect_size[batch][q]; j++)
            want = {want, $sformatf(" %0d", expect_index[batch][q][j])};
        end
        if (q < seen_count[batch]) begin
          got = $sformatf("dest %h:", seen_dest[batch][q]);
          for (int j = 0; j < seen_size[batch][q]; j++)
            got = {got, $sformatf(" %0d", seen_index[batch][q][j])};
        end
        $display("    packet %0d expected %-40s seen %s", q, want, got);
      end
    endfunction

    // outcome of a batch cut short by a host reset
    function void resolve(int batch, logic [1:0] kind);
      int prefix = 0;
      int accepted = b_accepted[batch] < MAX_BEATS ? b_accepted[batch] : MAX_BEATS;
      b_uncertain[batch] = 0;
      unresolved--;
      b_outcome[batch] = int'(kind);
      b_kind[batch] = int'(kind);
      case (kind)
        KIND_RESULT, KIND_CUT: begin
          if (b_state[batch] != BATCH_ENDED || b_stream_kind[batch] != int'(kind))
            fail($sformatf("batch %0d has kind %0d after a host reset, but its stream did not end that way", batch, kind));
          expect_batch(batch, accepted);
        end
        KIND_HOST_RESET: begin
          for (int e = 0; e < BATCH_ELEMENTS; e++)
            if (b_sent[batch][e] && e / 2 + 1 > prefix)
              prefix = e / 2 + 1;
          if (prefix > accepted)
            fail($sformatf("batch %0d sent elements beyond its %0d accepted beats", batch, accepted));
          for (int e = 0; e < 2 * prefix && e < BATCH_ELEMENTS; e++)
            if (b_element[batch][e].valid && !b_sent[batch][e])
              fail($sformatf("batch %0d ended by host reset lost element %0d before its last sent element", batch, e));
          expect_batch(batch, prefix);
          if (b_valid_count[batch] != 0)
            b_lines_high[batch] = (accepted + 3) / 4;
        end
        default: fail($sformatf("batch %0d kind %0d", batch, kind));
      endcase
      stream_started++;
      stream_early += b_early[batch];
      if (kind == KIND_CUT)
        stream_cut++;
      if (b_valid_count[batch] == 0)
        stream_empty++;
      b_state[batch] = BATCH_ENDED;
    endfunction

    function void result_line();
      lines_taken++;
      if (m_res_kind == KIND_STATUS) begin
        if (result_open >= 0)
          fail("status line between the lines of a batch");
        status_line();
        return;
      end
      if (!tag_to_batch.exists(int'(m_res_tag))) begin
        fail($sformatf("result line with unknown tag %h", m_res_tag));
        return;
      end
      begin
        int batch = tag_to_batch[int'(m_res_tag)];
        int k = b_lines[batch];
        if (result_open >= 0 && result_open != batch)
          fail($sformatf("line of batch %0d inside the lines of batch %0d", batch, result_open));
        if (!(b_state[batch] == BATCH_ENDED || (b_state[batch] == BATCH_ACCEPTING && b_uncertain[batch]))) begin
          fail($sformatf("result line for batch %0d in state %s", batch, b_state[batch].name()));
          return;
        end
        if (int'(m_res_line) != k)
          fail($sformatf("batch %0d line index %0d, expected %0d", batch, m_res_line, k));
        if (k == 0)
          first_line(batch, m_res_kind);
        if (int'(m_res_kind) != b_kind[batch])
          fail($sformatf("batch %0d line %0d kind %0d, expected %0d", batch, k, m_res_kind, b_kind[batch]));
        for (int i = 0; i < 8; i++) begin
          int e = 8 * k + i;
          logic [63:0] want = (e < BATCH_ELEMENTS && in_result(batch, e)) ? b_value[batch][e] : 64'h0;
          if (m_res_data[64 * i +: 64] != want)
            fail($sformatf("batch %0d line %0d lane %0d: %h, expected %h", batch, k, i, m_res_data[64 * i +: 64], want));
        end
        b_lines[batch]++;
        if (m_res_last) begin
          if (b_lines[batch] < b_lines_low[batch] || b_lines[batch] > b_lines_high[batch])
            fail($sformatf("batch %0d returned %0d lines, expected %0d to %0d", batch, b_lines[batch], b_lines_low[batch], b_lines_high[batch]));
          b_state[batch] = BATCH_DONE;
          b_done_line[batch] = lines_taken;
          done_batches++;
          done_early += b_early[batch];
          if (b_kind[batch] == KIND_CUT)
            done_cut++;
          if (b_kind[batch] == KIND_HOST_RESET)
            done_host_reset++;
          if (b_valid_count[batch] == 0)
            done_empty++;
          result_open = -1;
          while (oldest_open < batch_count && !busy_batch(oldest_open) && b_state[oldest_open] != BATCH_QUEUED)
            oldest_open++;
        end else begin
          if (b_lines[batch] >= b_lines_high[batch])
            fail($sformatf("batch %0d line %0d without last", batch, k));
          result_open = batch;
        end
      end
    endfunction

    function void status_line();
      status_expect s;
      logic [31:0] word[16];
      for (int w = 0; w < 16; w++)
        word[w] = m_res_data[32 * w +: 32];
      status_lines++;
      if (m_res_line != 0 || m_res_last != 1'b1)
        fail($sformatf("status line with line %0d last %0d", m_res_line, m_res_last));
      if (status_queue.size() == 0) begin
        fail("status line without a status command");
        return;
      end
      s = status_queue.pop_front();
      status_taken_line = lines_taken;
      status_seen = word;
      if (m_res_tag != s.tag)
        fail($sformatf("status line tag %h, expected %h", m_res_tag, s.tag));
      foreach (s.must_be_done[i])
        if (b_state[s.must_be_done[i]] != BATCH_DONE)
          fail($sformatf("status line before the lines of batch %0d, which was complete before the command", s.must_be_done[i]));

      // builder count comes from the first status line
      if (n_builders == 0) begin
        n_builders = int'(word[10][7:4]);
        $display("status: N_BUILDERS %0d", n_builders);
        if (n_builders < 1)
          fail("status word 10 gives no builders");
      end
      if (word[10] != 32'(s.limit | (n_builders << 4)))
        fail($sformatf("status word 10 %h, expected limit %0d and %0d builders", word[10], s.limit, n_builders));
      for (int w = 11; w < 16; w++)
        if (word[w] != 0)
          fail($sformatf("status word %0d is %h, expected 0", w, word[w]));
      s.high[1] = done_batches - s.transfer_base[1];
      s.high[2] = sent_packets - s.transfer_base[2] + (packet_left != 0 ? 1 : 0);
      s.high[3] = accepted_responses - s.transfer_base[3];
      s.high[4] = dropped_responses - s.transfer_base[4];
      for (int w = 0; w < 10; w++) begin
        if (s.fuzzy && w != 8)
          continue;
        if (longint'(word[w]) < s.low[w] || longint'(word[w]) > s.high[w])
          fail($sformatf("status word %0d is %0d, expected %0d to %0d", w, word[w], s.low[w], s.high[w]));
      end
    endfunction

    // core clock monitors and models

    int core_low_cycles = 0;
    logic previous_pkt_valid = 0;
    logic previous_pkt_ready = 0;
    logic [511:0] previous_pkt_data = '0;
    logic [59:0] previous_pkt_side = '0;
    logic previous_res_valid = 0;
    logic previous_res_ready = 0;
    logic [511:0] previous_res_data = '0;
    logic [20:0] previous_res_side = '0;
    bit previous_in_reset = 1;

    function void core_edge();
      core_cycle++;
      core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;

      // outputs during and after core reset
      if (reset_done && core_low_cycles > RESET_GRACE) begin
        if (m_pkt_valid !== 1'b0)
          fail("m_pkt_valid not 0 during core reset");
        if (m_res_valid !== 1'b0)
          fail("m_res_valid not 0 during core reset");
        if (s_rsp_ready !== 1'b0)
          fail("s_rsp_ready not 0 during core reset");
      end
      if (reset_done && core_rst_n && host_rst_n) begin
        // Check scan_out for unknowns only: on the final netlist it carries each chain's last flop.
        if ($isunknown({m_pkt_valid, m_res_valid, s_rsp_ready, scan_out}))
          fail("control output unknown after reset");
        if (m_pkt_valid === 1'b1 && $isunknown({m_pkt_data, m_pkt_keep, m_pkt_start, m_pkt_dest, m_pkt_tag, m_pkt_count}))
          fail("packet beat unknown");
        if (m_res_valid === 1'b1 && $isunknown({m_res_data, m_res_tag, m_res_line, m_res_last, m_res_kind}))
          fail("result line unknown");
      end

      // links are quiet early in a core reset, then ready for the release
      if (!core_rst_n) begin
        previous_in_reset = 1;
        next_m_pkt_ready = core_low_cycles > RESET_GRACE;
        next_m_res_ready = core_low_cycles > RESET_GRACE;
        if (core_low_cycles > RESET_GRACE && !response_busy)
          choose_response();
        next_s_rsp_valid = response_busy;
      end else begin
        // a beat stays, unchanged, until it is taken
        if (!previous_in_reset) begin
          if (previous_pkt_valid && !previous_pkt_ready &&
              (!m_pkt_valid || m_pkt_data != previous_pkt_data ||
               {m_pkt_keep, m_pkt_start, m_pkt_dest, m_pkt_tag, m_pkt_count} != previous_pkt_side))
            fail($sformatf("packet beat changed or dropped before it was taken (now valid %0d)", m_pkt_valid));
          if (previous_res_valid && !previous_res_ready &&
              (!m_res_valid || m_res_data != previous_res_data ||
               {m_res_tag, m_res_line, m_res_last, m_res_kind} != previous_res_side))
            fail($sformatf("result line changed or dropped before it was taken (was tag %h line %0d, now valid %0d tag %h line %0d)",
                         previous_res_side[20:5], previous_res_side[4:3], m_res_valid, m_res_tag, m_res_line));
        end

        // latency from the completing response to line 0
        if (m_res_valid && m_res_kind != KIND_STATUS && m_res_line == 0 && tag_to_batch.exists(int'(m_res_tag))) begin
          int batch = tag_to_batch[int'(m_res_tag)];
          if (!b_line0_seen[batch]) begin
            b_line0_seen[batch] = 1;
            if (b_complete_cycle[batch] >= 0 && b_complete_time[batch] - b_end_time[batch] > 60.0) begin
              int latency = int'(core_cycle - 1 - b_complete_cycle[batch]);
              latency_count++;
              if (latency > latency_worst)
                latency_worst = latency;
              if (test_name == "latency")
                $display("latency: batch %0d line 0 %0d cycles after its completing response", batch, latency);
            end
          end
        end

        // transfers of this edge
        if (m_pkt_valid && m_pkt_ready)
          packet_beat();
        if (s_rsp_valid && s_rsp_ready !== 1'b1)
        response_stalls++;
      if (s_rsp_valid && s_rsp_ready === 1'b1) begin
          response_accepted();
          response_busy = 0;
        end
        if (m_res_valid && m_res_ready)
          result_line();

        // drive the next cycle
        if (stall_cycles > 0)
          stall_cycles--;
        else if (packet_ready_mode == READY_STALL || result_ready_mode == READY_STALL)
          stall_cycles = chance(2) ? urange(50, 400) : 0;
        if (stray_busy)
          next_m_pkt_ready = 1'b0;
        else
          next_m_pkt_ready = next_ready(packet_ready_mode, next_m_pkt_ready, m_pkt_valid, m_pkt_valid && m_pkt_ready);
        next_m_res_ready = next_ready(result_ready_mode, next_m_res_ready, m_res_valid, m_res_valid && m_res_ready);
        if (!response_busy)
          choose_response();
        next_s_rsp_valid = response_busy;
        if (!response_busy)
          next_s_rsp_data = {rand256(), rand256()};

        previous_in_reset = 0;
      end
      previous_pkt_valid = m_pkt_valid;
      previous_pkt_ready = m_pkt_ready;
      previous_pkt_data = m_pkt_data;
      previous_pkt_side = {m_pkt_keep, m_pkt_start, m_pkt_dest, m_pkt_tag, m_pkt_count};
      previous_res_valid = m_res_valid;
      previous_res_ready = m_res_ready;
      previous_res_data = m_res_data;
      previous_res_side = {m_res_tag, m_res_line, m_res_last, m_res_kind};
    endfunction

    // resets

    function void host_reset_falls();
      reset_group++;

      // the host controller is reset with the ingress and drops what it holds
      while (host_queue.size() != 0) begin
        host_beat_t h = host_queue.pop_front();
        if (!h.config_beat && b_state[h.owner] == BATCH_QUEUED)
          b_state[h.owner] = BATCH_DROPPED;
      end
      if (host_drive && !host_beat.config_beat && b_state[host_beat.owner] == BATCH_QUEUED)
        b_state[host_beat.owner] = BATCH_DROPPED;
      host_drive = 0;
      discard_active = 0;
      last_accept_last = 1;
      if (host_cycle - last_config_cycle < RECENT_HOST_CYCLES)
        fail("bench: configuration packet too close to a host reset");

      // batches that may not have reached the core yet
      if (core_rst_n)
        for (int b = oldest_open; b < batch_count; b++)
          if (b_state[b] == BATCH_ACCEPTING ||
              (b_state[b] == BATCH_ENDED && !b_uncertain[b] && host_cycle - b_last_cycle[b] < RECENT_HOST_CYCLES &&
               b_lines[b] == 0)) begin
            if (b_state[b] == BATCH_ENDED) begin
              stream_early -= b_early[b];
              if (b_stream_kind[b] == KIND_CUT)
                stream_cut--;
              if (b_valid_count[b] == 0)
                stream_empty--;
            end else
              b_stream_kind[b] = KIND_HOST_RESET;
            stream_started--;
            b_uncertain[b] = 1;
            b_complete[b] = 0;
            b_complete_cycle[b] = -1;
            b_reset_group[b] = reset_group;
            unresolved++;
          end
    endfunction

    function void core_reset_falls();
      for (int b = oldest_open; b < batch_count; b++) begin
        if (busy_batch(b))
          b_state[b] = BATCH_LOST;
        b_uncertain[b] = 0;
      end
      unresolved = 0;
      status_queue.delete();
      result_open = -1;

      // transport and DMA engines are reset together with the core
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_responding[t] = 0;
      end
      tags_out = 0;
      packet_left = 0;
      response_busy = 0;
      stray_busy = 0;
      strays_wanted = 0;
      last_packet_batch = -1;
      stream_limit = DEFAULT_LIMIT;
      counts_fuzzy = 0;
    endfunction

    function void core_reset_rises();
      clear_counters();
      stream_limit = DEFAULT_LIMIT;
      if (last_accept_valid && !last_accept_last) begin
        discard_active = 1;
        discard_config = last_accept_config;
        discard_owner = last_accept_owner;
      end
    endfunction

    // Assert one or both resets, then release them together. Traffic for
    // after the reset, and a stray response when asked, is presented from the
    // middle of the reset on, so that it meets the first edge after the release.
    task pulse_reset(bit host, bit core, real length_ns, bit stray = 0, int batches_after = 0);
      if (core)
        core_reset_falls();
      if (host)
        host_rst_n = 1'b0;
      if (core)
        core_rst_n = 1'b0;
      #(length_ns / 2.0 * 1ns);
      if (core)
        strays_wanted = stray;
      mixed_traffic(batches_after, 10, 8);
      #(length_ns / 2.0 * 1ns);
      if (core)
        core_reset_rises();
      if (host) begin
        discard_active = 0;
        host_rst_n = 1'b1;
      end
      if (core)
        core_rst_n = 1'b1;
    endtask

    // settle what a host reset left open, where a batch with no line never started
    task settle();
      for (int b = oldest_open; b < batch_count; b++)
        if (b_uncertain[b]) begin
          if (seen_count[b] != 0)
            fail($sformatf("batch %0d sent packets but returned no result after a host reset", b));
          b_uncertain[b] = 0;
          b_state[b] = BATCH_DROPPED;
          b_outcome[b] = -1;
          unresolved--;
        end

      // within one reset, complete batches come first, then at most one cut short
      for (int g = 1; g <= reset_group; g++) begin
        int stage = 0;
        for (int b = 0; b < batch_count; b++)
          if (b_reset_group[b] == g) begin
            int o = b_outcome[b];
            int step = (o == KIND_RESULT || o == KIND_CUT) ? 0 : (o == KIND_HOST_RESET ? 1 : 2);
            if (step < stage || (step == 1 && stage == 1))
              fail($sformatf("batch %0d outcome %0d out of stream order after host reset %0d", b, o, g));
            stage = step;
            b_reset_group[b] = 0;
          end
      end
      while (oldest_open < batch_count && !busy_batch(oldest_open) && b_state[oldest_open] != BATCH_QUEUED)
        oldest_open++;
    endtask

    // test helpers

    task core_wait(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task host_wait(int cycles);
      repeat (cycles) @(posedge host_clk);
    endtask

    task wait_sent();
      while (host_queue.size() != 0 || host_drive)
        @(posedge host_clk);
    endtask

    // quiet for 60 cycles in a row, so late packets and lines show up first
    task wait_quiet(int limit_cycles = 20000);
      int waited = 0;
      int calm = 0;
      while (calm < 60 && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
        calm = (quiet() && !m_pkt_valid && !m_res_valid) ? calm + 1 : 0;
      end
      if (calm < 60) begin
        fail($sformatf("engine not quiet after %0d cycles", limit_cycles));
        report_open();
      end
    endtask

    task report_open();
      int shown = 0;
      for (int b = oldest_open; b < batch_count && shown < 6; b++)
        if (busy_batch(b)) begin
          $display("  open: batch %0d state %s accepted %0d of %0d beats, %0d of %0d elements back, %0d lines",
                   b, b_state[b].name(), b_accepted[b], b_beats[b], b_returned_count[b], b_valid_count[b], b_lines[b]);
          shown++;
        end
      for (int t = 0; t < TAGS; t++)
        if (tag_busy[t] && shown < 12) begin
          $display("  open: packet tag %0d of batch %0d responding %0d", t, tag_batch[t], tag_responding[t]);
          shown++;
        end
    endtask

    task read_status(bit clear = 0);
      queue_command(CMD_STATUS | (clear ? CMD_CLEAR : 0));
      wait_sent();
      while (status_queue.size() != 0)
        @(posedge core_clk);
    endtask

    task quiet_status(bit clear = 0);
      wait_quiet();
      read_status(clear);
      wait_quiet();
    endtask

    task set_limit(int limit);
      queue_command(CMD_SET_LIMIT | (limit << 8));
    endtask

    // cycles per batch over a window of first-beat acceptances
    function real batch_rate(int first, int last);
      return real'(stream_first_cycle[last] - stream_first_cycle[first]) / real'(last - first);
    endfunction

    // runs

    // sustained load for the rate figure and for power
    task run_rate(string figure, int batches, mix_t mix, int beats = 16);
      int start = stream_first_cycle.size();
      int first = batch_count;
      real rate;

      // Pairs keep to the long end of the round trip, so the tags run short
      // within the run when responses are taken more slowly than they come.
      round_trip_low = mix == MIX_PAIRS ? 180 : 100;
      round_trip_high = 200;
      for (int i = 0; i < batches; i++) begin
        int batch = new_batch(beats);
        case (mix)
          MIX_RANDOM: begin
            logic [15:0] dests[15];
            for (int d = 0; d < n_builders; d++)
              dests[d] = dest_pool[(i + 3 * d) % DEST_POOL];
            for (int e = 0; e < 32; e++)
              set_element(batch, e, dests[urange(0, n_builders - 1)], rand64()[1:0]);
          end
          MIX_WORST, MIX_PAIRS: begin
            int order[32];
            for (int e = 0; e < 32; e++)
              order[e] = e;
            for (int e = 2 * beats - 1; e > 0; e--) begin
              int k = urange(0, e);
              int t = order[e];
              order[e] = order[k];
              order[k] = t;
            end
            for (int e = 0; e < 2 * beats; e++)
              if (mix == MIX_PAIRS)
                set_element(batch, order[e], dest_pool[e / 2], rand64()[1:0]);
              else
                set_element(batch, order[e], e < n_builders - 1 ? dest_pool[e] : dest_pool[DEST_POOL - 1], rand64()[1:0]);
          end
          MIX_ONE_BANK:
            for (int e = 0; e < 32; e++)
              set_element(batch, e, dest_pool[e % 8 + 8 * (i % 2)], rand64()[1:0]);
        endcase
        queue_batch(batch);
      end
      wait_sent();

      // steady state from the 20th batch to the 10th before the end
      rate = batch_rate(start + 20, start + batches - 10);
      $display("FIGURE %s %0.3f", figure, rate);
      if (figure == "host_cycles_per_batch") begin
        $display("FIGURE window_start_ns %0.1f", real'(b_start_time[first + 20]));
        $display("FIGURE window_end_ns %0.1f", real'(b_start_time[first + batches - 10]));
      end
      if (rate > real'(beats))
        fail($sformatf("%s %0.3f above %0d.0", figure, rate, beats));
      wait_quiet();
    endtask

    task run_latency();
      int cases[6][4] = '{'{0, 8, 16, 24}, '{0, 1, 2, 3}, '{1, 9, 17, 25}, '{7, 15, 23, 31}, '{8, 9, 10, 11}, '{0, 9, 18, 27}};
      round_trip_low = 100;
      round_trip_high = 140;
      hold_round_trip = 320;

      // single packet batches
      for (int n = 1; n <= 8; n += 7) begin
        int batch = new_batch((n + 1) / 2);
        for (int e = 0; e < n; e++)
          set_element(batch, e, dest_pool[1], rand64()[1:0]);
        queue_batch(batch);
        wait_quiet();
      end

      // full batches whose last packet is held back
      foreach (cases[c]) begin
        int batch = new_batch(16);
        for (int e = 0; e < 32; e++)
          set_element(batch, e, dest_pool[2 + e % 5], rand64()[1:0]);
        for (int j = 0; j < 4; j++)
          set_element(batch, cases[c][j], dest_pool[20], rand64()[1:0]);
        b_hold[batch] = 1;
        b_hold_index[batch] = cases[c][0];
        queue_batch(batch);
        wait_quiet();
      end

      // random batches, last response at random
      for (int i = 0; i < 6; i++) begin
        int batch = random_batch(urange(1, 16), n_builders, 10);
        queue_batch(batch);
        wait_quiet();
      end
      $display("FIGURE result_latency_cycles %0d", latency_worst);
      if (latency_count < 14)
        fail($sformatf("only %0d latency samples", latency_count));
      if (latency_worst > 9)
        fail($sformatf("result latency %0d cycles, above 9", latency_worst));
    endtask

    task run_banks();
      // every packet in one bank, at full rate
      run_rate("banks_host_cycles_per_batch", 60, MIX_ONE_BANK);

      // stride 8 at lower limits, and single-element packets
      for (int limit = 1; limit <= 4; limit++) begin
        set_limit(limit);
        for (int i = 0; i < 8; i++) begin
          int batch = new_batch(16);
          for (int e = 0; e < 32; e++)
            set_element(batch, e, dest_pool[(e % 8) + (i % 3)], rand64()[1:0]);
          queue_batch(batch);
        end
        wait_quiet();
      end
      quiet_status();

      // tags handed straight from a response to the next packet
      set_limit(1);
      round_trip_low = 100;
      round_trip_high = 110;
      for (int i = 0; i < 40; i++) begin
        int batch = random_batch(16, 4, 0);
        queue_batch(batch);
      end
      wait_quiet();
      $display("banks: %0d packets took a tag within 3 cycles of its response", handovers);
      set_limit(8);
      round_trip_low = 100;
      round_trip_high = 250;

      // hold the responses, then return them back to back into one bank
      $display("banks: 24 responses held, then returned back to back, every lane in bank 0");
      response_gap_percent = 100;
      begin
        longint target = sent_packets + 24;
        for (int i = 0; i < 24; i++)
          queue_batch(bank0_batch(dest_pool[i % 4]));
        while (sent_packets < target)
          @(posedge core_clk);
      end
      core_wait(round_trip_high);
      response_gap_percent = 0;
      quiet_status();
    endtask

    // 13 beats with elements 0, 8, 16 and 24, all in bank 0
    function int bank0_batch(logic [15:0] dest);
      int batch = new_batch(13);
      for (int j = 0; j < 4; j++)
        set_element(batch, 8 * j, dest, rand64()[1:0]);
      return batch;
    endfunction

    task mixed_traffic(int batches, int hole_percent, int max_beats);
      for (int i = 0; i < batches; i++) begin
        int batch = random_batch(urange(1, max_beats), chance(80) ? n_builders : 32, hole_percent);
        queue_batch(batch);
      end
    endtask

    task run_backpressure();
      ready_mode_t modes[5] = '{READY_TOGGLE, READY_RANDOM, READY_AFTER_VALID, READY_STALL, READY_HIGH};
      foreach (modes[m]) begin
        $display("backpressure: packet link %s, result link %s", modes[m].name(), modes[(m + 1) % 5].name());
        packet_ready_mode = modes[m];
        result_ready_mode = modes[(m + 1) % 5];
        host_gap_percent = 20 * m;
        response_gap_percent = 30;
        mixed_traffic(30, 15, 16);
        wait_quiet(40000);
      end

      // result link held, then released, with traffic still coming
      $display("backpressure: result link held for 600 cycles");
      packet_ready_mode = READY_HIGH;
      result_ready_mode = READY_STALL;
      host_gap_percent = 0;
      response_gap_percent = 0;
      mixed_traffic(30, 5, 16);
      stall_cycles = 600;

      // a status line must wait for the lines of batches already complete
      core_wait(300);
      queue_command(CMD_STATUS);
      wait_quiet(40000);
      result_ready_mode = READY_HIGH;
      quiet_status();

      // Hold more full batches than the engine has batch slots, then let
      // shorter batches take each slot as it frees. The lines of the short
      // batches cover beats that the full ones had filled.
      $display("backpressure: round trip of 900 to 1000 cycles, 80 full batches, then 80 short ones");
      round_trip_low = 900;
      round_trip_high = 1000;
      for (int i = 0; i < 80; i++)
        queue_batch(random_batch(16, 1, 25));
      for (int i = 0; i < 80; i++)
        queue_batch(random_batch(urange(1, 15), 3, 30));
      wait_quiet(40000);

      // Fill all 64 slots with four-beat batches, then refill them with
      // one-beat batches of one element. Lanes 1 to 7 of each line must be
      // zero, and every slot must complete on a packet of one element.
      $display("backpressure: 64 four-beat batches at once, then 64 one-beat batches");
      for (int i = 0; i < 64; i++) begin
        int batch = new_batch(4);
        for (int e = 0; e < 8; e++)
          set_element(batch, e, dest_pool[i % DEST_POOL], rand64()[1:0]);
        queue_batch(batch);
      end
      wait_quiet(40000);
      begin
        int first = batch_count;
        for (int i = 0; i < 64; i++) begin
          int batch = new_batch(1);
          set_element(batch, 0, dest_pool[i % DEST_POOL], rand64()[1:0]);
          queue_batch(batch);
        end
        wait_sent();
        for (int b = first; b < first + 64; b++)
          if (!busy_batch(b))
            fail($sformatf("bench: batch %0d left before all 64 one-beat batches were accepted", b));
      end
      wait_quiet(40000);
      round_trip_low = 100;
      round_trip_high = 250;
      quiet_status();
    endtask

    // reset placed over a window of host and core cycles around an accepted beat
    task reset_sweep(bit host, bit core, int points);
      for (int i = 0; i < points; i++) begin
        real offset = i * 0.53 + urange(0, 99) / 100.0;
        real length = chance(70) ? RESET_NS : RESET_NS + urange(0, 200) / 10.0;
        bit stray = core && chance(50);
        longint target;
        int queued = host_queue.size();
        mixed_traffic(4, 10, 16);
        target = accepted_beats + urange(1, host_queue.size() - queued);
        while (accepted_beats < target)
          @(posedge host_clk);
        #(offset * 1ns);
        $display("reset: host %0d core %0d at %0.3f ns for %0.1f ns", host, core, $realtime, length);
        pulse_reset(host, core, length, stray, 2);
        wait_quiet(40000);
        settle();
        if (i % 4 == 3) begin
          quiet_status();
          host_wait(RECENT_HOST_CYCLES);
        end
      end
    endtask

    task run_resets(bit host, bit core);
      // random traffic, then a reset at a random time
      for (int i = 0; i < 4; i++) begin
        mixed_traffic(6, 15, 16);
        core_wait(urange(10, 300));
        pulse_reset(host, core, RESET_NS, core, 2);
        wait_quiet(40000);
        settle();
        quiet_status();
        host_wait(RECENT_HOST_CYCLES);
      end

      // after a core reset at a packet boundary the limit is back at 8, and
      // the next batch is taken whole
      if (core) begin
        set_limit(3);
        quiet_status();
        host_wait(RECENT_HOST_CYCLES);
        pulse_reset(host, core, RESET_NS);
        queue_batch(random_batch(16, n_builders, 0));
        quiet_status();
        host_wait(RECENT_HOST_CYCLES);
      end
      reset_sweep(host, core, 24);
      quiet_status();
    endtask

    task run_malformed();
      int batch;

      int long_beats[3] = '{17, 20, 24};
      int empty_beats[4] = '{1, 5, 16, 20};
      int sparse_beats[5] = '{5, 8, 12, 13, 16};

      // batches over 16 beats, with valid elements past beat 16
      foreach (long_beats[i]) begin
        batch = random_batch(long_beats[i], n_builders, 10);
        queue_batch(batch);
      end
      wait_quiet();

      // no valid element, at several lengths
      foreach (empty_beats[i]) begin
        batch = new_batch(empty_beats[i]);
        queue_batch(batch);
      end
      wait_quiet();

      // holes everywhere
      mixed_traffic(20, 60, 16);
      wait_quiet();
      quiet_status();

      // one to four valid elements in long batches
      for (int count = 1; count <= 4; count++)
        foreach (sparse_beats[i]) begin
          batch = new_batch(sparse_beats[i]);
          for (int n = 0; n < count; n++) begin
            int e;
            do e = urange(0, 2 * sparse_beats[i] - 1); while (b_element[batch][e].valid);
            set_element(batch, e, dest_pool[urange(0, 3)], rand64()[1:0]);
          end
          queue_batch(batch);
        end
      wait_quiet();

      // responses with tags that are not outstanding, between batches
      for (int i = 0; i < 6; i++) begin
        mixed_traffic(3, 10, 16);
        strays_wanted = 1;
        wait_quiet();
      end
      quiet_status();

      // Hold every packet whose tag bit 0 equals bit 4, so each group of 16
      // tags is half outstanding, and send one stray response for each low
      // nibble into a group where the tag of that nibble is outstanding.
      $display("malformed: stray responses among held packets, one for each low tag nibble");
      hold_by_tag = 1;
      mixed_traffic(16, 10, 16);
      wait_sent();
      for (int n = 0; n < 16; n++) begin
        int waited = 0;
        stray_nibble = n;
        stray_among = 1;
        strays_wanted = 1;
        while ((strays_wanted || stray_busy) && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
        if (strays_wanted || stray_busy)
          fail($sformatf("bench: stray response for nibble %0d not taken", n));
      end
      stray_nibble = -1;
      stray_among = 0;

      // count the drops while the held packets are still out
      read_status();
      hold_by_tag = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_responding[t] && tag_due[t] > core_cycle)
          tag_due[t] = core_cycle;
      wait_quiet();
      quiet_status();

      // a batch that closes after its last response, eight elements sent at the limit
      for (int variant = 0; variant < 2; variant++) begin
        batch = new_batch(5);
        for (int e = 0; e < 8; e++)
          set_element(batch, e, dest_pool[5], rand64()[1:0]);
        queue_beats(batch, 0, 3);
        while (b_returned_count[batch] < 8)
          @(posedge core_clk);
        core_wait(50);
        if (variant == 0)
          queue_beats(batch, 4, 4);
        else begin
          host_wait(RECENT_HOST_CYCLES);
          pulse_reset(1, 0, RESET_NS);
        end
        wait_quiet();
        settle();
        if (b_state[batch] != BATCH_DONE)
          fail($sformatf("batch %0d that closed after its last response did not complete", batch));
      end
      quiet_status();
    endtask

    logic [127:0] case_word[4096];

    task run_config();
      int position = 0;
      int cases = 0;

      // every limit value, in and out of range
      for (int limit = 0; limit < 16; limit++) begin
        set_limit(limit);
        mixed_traffic(3, 10, 16);
        if (limit % 4 == 0)
          quiet_status();
      end
      wait_quiet();

      // several commands in one packet, and limits changed between batches in flight
      config_commands = '{CMD_SET_LIMIT | (3 << 8), CMD_STATUS, CMD_SET_LIMIT | (5 << 8) | CMD_STATUS, CMD_STATUS | CMD_CLEAR, CMD_STATUS};
      queue_config();
      quiet_status();
      for (int i = 0; i < 12; i++) begin
        set_limit(urange(1, 8));
        mixed_traffic(2, 10, 16);
        if (chance(30))
          queue_command(CMD_STATUS);
      end
      wait_quiet();
      set_limit(8);
      quiet_status(1);

      // A ladder of batches puts a long destination behind 0 to 12 single
      // ones, starting on even and then on odd elements, so that a full
      // packet is built in every builder. Single-element batches in between
      // shift the close events against each other from pass to pass.
      for (int pass = 0; pass < 4; pass++)
        for (int side = 0; side < 2; side++)
          for (int singles = 0; singles <= 12 - side; singles++) begin
            int batch = new_batch(16);
            for (int d = 0; d < singles; d++)
              set_element(batch, 2 * d + side, dest_pool[10 + d], rand64()[1:0]);
            for (int e = 2 * singles + side; e < 32; e++)
              set_element(batch, e, dest_pool[30], rand64()[1:0]);
            queue_batch(batch);
            repeat (urange(0, 3)) begin
              batch = new_batch(1);
              set_element(batch, urange(0, 1), dest_pool[31], rand64()[1:0]);
              queue_batch(batch);
            end
          end
      wait_quiet();
      $display("config: ladder done");
      quiet_status();

      // more destinations than builders
      for (int i = 0; i < 10; i++) begin
        int batch = random_batch(16, 32, 0);
        if (i < 4)
          for (int e = 0; e < 32; e++)
            set_element(batch, e, 16'(16'h4000 + e % (n_builders + 1 + i)), rand64()[1:0]);
        queue_batch(batch);
      end
      wait_quiet();
      quiet_status();

      // cases written by the reference model
      $readmemh("tests/cases/grouping_cases.hex", case_word);
      while (case_word[position][127:112] == 16'hCA5E) begin
        int limit = int'(case_word[position][111:104]);
        int beats = int'(case_word[position][103:96]);
        int packets = int'(case_word[position][95:88]);
        int builders = int'(case_word[position][87:80]);
        int batch = new_batch(beats);
        if (builders != n_builders)
          fail($sformatf("case file is for %0d builders, the engine has %0d", builders, n_builders));
        for (int e = 0; e < 2 * beats; e++) begin
          logic [127:0] w = case_word[position + 1 + e];
          if (w[16])
            set_element(batch, e, w[15:0], rand64()[1:0]);
        end
        position += 1 + 2 * beats;
        b_from_file[batch] = 1;
        expect_count[batch] = packets;
        for (int p = 0; p < packets; p++) begin
          logic [127:0] w = case_word[position + p];
          expect_group[batch][p] = byte'(w[103:96]);
          expect_dest[batch][p] = w[79:64];
          expect_size[batch][p] = byte'(w[95:88]);
          for (int j = 0; j < 8; j++)
            expect_index[batch][p][j] = byte'(w[8 * j +: 8]);
        end
        position += packets;

        // the bench's own rules must agree with the reference model
        b_limit[batch] = limit;
        expect_batch_check(batch, beats);
        set_limit(limit);
        queue_batch(batch);
        cases++;
      end
      if (cases == 0)
        fail("no grouping cases read from tests/cases/grouping_cases.hex");
      $display("config: %0d grouping cases from the reference model", cases);
      wait_quiet();
      set_limit(8);
      quiet_status();

      carry_strays(CARRY_STRAYS);
    endtask

    // stray responses back to back, carrying word 4 from byte 1 into byte 2
    task carry_strays(int strays);
      longint want[10];

      quiet_status(1);
      strays_wanted = strays;
      for (int step = 1; strays_wanted != 0 && step <= 2 * strays / 1024; step++) begin
        core_wait(1024);
        if (step % 16 == 0)
          $display("config: %0d of %0d stray responses sent", strays - strays_wanted, strays);
      end
      if (strays_wanted != 0)
        fail($sformatf("config: %0d of %0d stray responses not sent", strays_wanted, strays));
      quiet_status();

      // exact counts since the clear
      want = '{0, 0, 0, 0, strays, 0, 0, 0, 1, 0};
      for (int w = 0; w < 10; w++)
        if (longint'(status_seen[w]) != want[w])
          fail($sformatf("config: status word %0d is %0d after %0d stray responses, expected %0d", w, status_seen[w],
                         strays, want[w]));
      $display("config: status word 4 is %0d after %0d stray responses", status_seen[4], strays);
    endtask

    function void expect_batch_check(int batch, int beats);
      for (int e = 0; e < BATCH_ELEMENTS; e++) begin
        group_in_valid[e] = (e < 2 * beats) && b_element[batch][e].valid;
        group_in_dest[e] = b_element[batch][e].dest;
      end
      group_elements(2 * beats, b_limit[batch], n_builders);
      if (group_out_count != expect_count[batch])
        fail($sformatf("bench rules give %0d packets, reference model %0d", group_out_count, expect_count[batch]));
      else
        for (int p = 0; p < group_out_count; p++)
          if (group_out_dest[p] != expect_dest[batch][p] || group_out_size[p] != expect_size[batch][p] ||
              group_out_group[p] != expect_group[batch][p])
            fail($sformatf("bench rules and reference model differ at packet %0d of batch %0d", p, batch));
    endfunction

    task run_random();
      for (int round = 0; round < 6; round++) begin
        packet_ready_mode = ready_mode_t'(urange(0, 4));
        result_ready_mode = ready_mode_t'(urange(0, 4));
        host_gap_percent = urange(0, 40);
        response_gap_percent = urange(0, 40);
        $display("random: round %0d packet link %s result link %s", round, packet_ready_mode.name(), result_ready_mode.name());
        set_limit(urange(1, 9));
        for (int i = 0; i < 25; i++) begin
          int batch = random_batch(urange(1, 18), chance(85) ? n_builders : 32, urange(0, 50));
          queue_batch(batch);
          if (chance(10))
            queue_command(chance(50) ? CMD_STATUS : CMD_SET_LIMIT | (urange(0, 15) << 8));
          if (chance(5))
            strays_wanted = 1;
        end
        wait_quiet(60000);
        quiet_status(chance(50));
      end
    endtask

    // status line order and packet count at the ports

    int aligned_phase_ps = 0;

    // Stop at a falling host edge so that a beat queued now is presented at
    // the next rising edge and taken at the one after, which comes phase_ps
    // to phase_ps + 91 ps after a core edge. The host edge slips 91 ps
    // against the core clock each cycle, so eleven cycles reach any window.
    task align_host(int phase_ps);
      int period_ps = core_low_ps + core_high_ps;
      for (int waited = 0; waited < 40; waited++) begin
        @(negedge host_clk);
        aligned_phase_ps = int'((longint'($realtime * 1000.0) + 1500 - core_low_ps) % period_ps);
        if ((aligned_phase_ps - phase_ps + period_ps) % period_ps <= 91)
          return;
      end
      $display("status_order: no host edge within 91 ps of phase %0d ps, taking %0d ps", phase_ps, aligned_phase_ps);
    endtask

    // A batch that completes as it ends, then a status command on the next
    // beat. Without answered both elements are holes; with it, beat 0 sends
    // two packets at limit 1 and both responses are in before beat 1.
    task status_after_close(int phase_ps, bit answered);
      int batch = new_batch(2);
      int status_before = status_lines;
      int close_phase_ps;
      string kind = "empty";
      string label;

      if (answered) begin
        kind = "answered";
        set_element(batch, 0, dest_pool[0], rand64()[1:0]);
        set_element(batch, 1, dest_pool[1], rand64()[1:0]);
        queue_beats(batch, 0, 0);
        for (int waited = 0; b_returned_count[batch] < 2 && waited < ORDER_WAIT_CYCLES; waited++)
          @(posedge core_clk);
        if (b_returned_count[batch] < 2)
          fail($sformatf("status_order: batch %0d has %0d of 2 responses after %0d cycles", batch, b_returned_count[batch],
                         ORDER_WAIT_CYCLES));
        align_host(phase_ps);
        close_phase_ps = aligned_phase_ps;
        queue_beats(batch, 1, 1);
      end else begin
        align_host(phase_ps);
        close_phase_ps = (aligned_phase_ps + 1000) % (core_low_ps + core_high_ps);
        queue_batch(batch);
      end
      queue_command(CMD_STATUS);
      wait_quiet();

      label = $sformatf("limit %0d, %s batch %0d, last beat taken %0d ps after a core edge", b_limit[batch], kind, batch,
                        close_phase_ps);
      if (status_lines == status_before)
        fail($sformatf("status_order: %s: no status line", label));
      else if (b_state[batch] != BATCH_DONE)
        fail($sformatf("status_order: %s: batch never returned its line", label));
      else if (b_done_line[batch] > status_taken_line)
        fail($sformatf("status_order: %s: status line left first, though the batch was complete when the command reached the core",
                       label));
      else
        $display("status_order: %s: batch line, then status line", label);
    endtask

    // One-beat batches with elements 0 and 1 to two destinations, so that
    // both packets of a batch close together and can start on one beat.
    // Responses stay held until release_responses.
    task paired_starts(int batches, logic [15:0] first, logic [15:0] second);
      longint target = sent_packets + 2 * batches;
      int double_beats = 0;
      int waited = 0;

      response_gap_percent = 100;
      for (int i = 0; i < batches; i++) begin
        int batch = new_batch(1);
        set_element(batch, 0, first, rand64()[1:0]);
        set_element(batch, 1, second, rand64()[1:0]);
        queue_batch(batch);
      end
      while (sent_packets < target && waited < ORDER_WAIT_CYCLES) begin
        @(posedge core_clk);
        waited++;
        if (m_pkt_valid && m_pkt_ready && m_pkt_start == 2'b11)
          double_beats++;
      end
      if (sent_packets < target)
        fail($sformatf("status_order: %0d of %0d packets transferred after %0d cycles", 2 * batches - (target - sent_packets),
                       2 * batches, ORDER_WAIT_CYCLES));
      $display("status_order: %0d packets transferred, %0d beats started two", 2 * batches, double_beats);
      if (batches > 1 && double_beats == 0)
        fail("bench: no packet beat started two packets");
    endtask

    task release_responses();
      response_gap_percent = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_responding[t] && tag_due[t] > core_cycle)
          tag_due[t] = core_cycle;
      wait_quiet();
    endtask

    task check_packet_word(longint expected, string when, string rule);
      if (longint'(status_seen[2]) != expected)
        fail($sformatf("status_order: status word 2 is %0d %s, expected %0d (%s)", status_seen[2], when, expected, rule));
      else
        $display("status_order: status word 2 is %0d %s", status_seen[2], when);
    endtask

    task run_status_order();
      round_trip_low = 20;
      round_trip_high = 40;

      // empty batch closing one beat ahead of the command
      for (int p = 0; p < ORDER_PHASES; p++)
        status_after_close(p * (core_low_ps + core_high_ps) / ORDER_PHASES, 0);

      // batch completed by its responses, closing one beat ahead of the command
      set_limit(1);
      for (int p = 0; p < ORDER_PHASES; p++)
        status_after_close(p * (core_low_ps + core_high_ps) / ORDER_PHASES, 1);
      set_limit(8);

      // status straight after the last of 32 packet starts
      quiet_status(1);
      paired_starts(16, dest_pool[2], dest_pool[3]);
      read_status();
      check_packet_word(32, "after 32 packet starts", "a packet counts when the beat that starts it is transferred");
      release_responses();

      // clear straight after 32 packet starts, then two more
      quiet_status(1);
      paired_starts(16, dest_pool[2], dest_pool[3]);
      queue_command(CMD_CLEAR);
      wait_sent();
      core_wait(100);
      paired_starts(1, dest_pool[4], dest_pool[5]);
      core_wait(50);
      read_status();
      check_packet_word(2, "after a clear that followed 32 packet starts, and 2 starts after the clear",
                        "the counters count from the clear");
      release_responses();
      quiet_status(1);
    endtask

    // main sequence

    task main();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.909;
      rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(test_name.len() * 7919);
      foreach (test_name[i])
        rng = rng ^ (64'(test_name[i]) << (8 * (i % 8)));
      void'(rand64());
      core_high_ps = int'(period_ns * 500.0);
      core_low_ps = int'(period_ns * 1000.0 + 0.5) - core_high_ps;
      host_phase_ps = urange(0, 999);
      begin
        logic [15:0] first_dest = rand64()[15:0];
        for (int d = 0; d < DEST_POOL; d++)
          dest_pool[d] = first_dest + 16'(d * 16'h0A3B);
      end
      for (int w = 0; w < 10; w++)
        base[w] = 0;
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_responding[t] = 0;
        tag_freed_cycle[t] = -100;
        tag_batch[t] = -1;
      end
      for (int b = 0; b < MAX_BATCHES; b++) begin
        b_state[b] = BATCH_NONE;
        b_accepted[b] = 0;
        b_lines[b] = 0;
        b_returned_count[b] = 0;
        b_valid_count[b] = 0;
        b_complete[b] = 0;
        b_line0_seen[b] = 0;
        b_reset_group[b] = 0;
        b_uncertain[b] = 0;
        seen_count[b] = 0;
        expect_count[b] = 0;
        for (int e = 0; e < BATCH_ELEMENTS; e++) begin
          b_sent[b][e] = 0;
          b_returned[b][e] = 0;
        end
      end
      $display("run %s seed %0d core period %0.3f ns host phase %0d ps", test_name, seed, period_ns, host_phase_ps);

      // both resets low from the start, with the clocks running
      #(40ns);
      core_reset_rises();
      host_rst_n = 1'b1;
      core_rst_n = 1'b1;
      core_wait(8);
      reset_done = 1;

      // the builder count comes from word 10 of a status line
      read_status();
      wait_quiet();
      if (n_builders == 0) begin
        fail("no status line");
        finish_run();
      end

      case (test_name)
        "workload": run_rate("host_cycles_per_batch", 160, MIX_RANDOM);
        "latency": run_latency();
        "worstmix": begin
          run_rate("worstmix_host_cycles_per_batch", 120, MIX_WORST);

          // one response every 1.1 core cycles
          $display("worstmix: 160 batches of %0d beats, two elements on each of %0d destinations", n_builders, n_builders);
          run_rate("pairs_host_cycles_per_batch", 160, MIX_PAIRS, n_builders);
        end
        "banks": run_banks();
        "backpressure": run_backpressure();
        "reset_host": run_resets(1, 0);
        "reset_core": run_resets(0, 1);
        "reset_both": run_resets(1, 1);
        "malformed": run_malformed();
        "config": run_config();
        "random": run_random();
        "status_order": run_status_order();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      quiet_status();
      finish_run();
    endtask

    bit finished = 0;

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      $display("summary: %0d batches, %0d packets, %0d responses (%0d dropped), %0d status lines, %0d core cycles",
               batch_count, sent_packets, accepted_responses, dropped_responses, status_lines, core_cycle);
      $display("summary: %0d ended by host reset, %0d cut at 16 beats, %0d empty, %0d early closes, %0d latency samples",
               done_host_reset, done_cut, done_empty, done_early, latency_count);
      $display("summary: at most %0d packets outstanding, responses waited up to %0d cycles past their round trip, %0d cycles without s_rsp_ready",
               tags_out_peak, response_wait_peak, response_stalls);
      $display("summary: at most %0d batches in flight", batches_peak);
      $display("FIGURE cycles %0d", core_cycle);
      if (errors != 0)
        $display("BENCH FAIL (%0d errors)", errors);
      else
        $display("BENCH PASS");
      $finish;
    endfunction
  endclass

  bench tb;

  // Inputs change a short time after the edge, so no flop of the design,
  // even one behind a gated clock, can see them at the edge itself.
  always @(posedge host_clk)
    if (tb != null) begin
      tb.host_edge();
      #(DRIVE_DELAY_PS * 1ps);
      s_req_tvalid = tb.next_s_req_tvalid;
      s_req_tdata = tb.next_s_req_tdata;
      s_req_tuser = tb.next_s_req_tuser;
      s_req_tlast = tb.next_s_req_tlast;
    end

  always @(posedge core_clk)
    if (tb != null) begin
      tb.core_edge();
      #(DRIVE_DELAY_PS * 1ps);
      m_pkt_ready = tb.next_m_pkt_ready;
      m_res_ready = tb.next_m_res_ready;
      s_rsp_valid = tb.next_s_rsp_valid;
      s_rsp_tag = tb.next_s_rsp_tag;
      s_rsp_data = tb.next_s_rsp_data;
    end

  initial begin
    tb = new;
    tb.main();
  end

  initial begin
    #(watchdog_ns * 1ns);
    tb.fail("watchdog: run did not finish");
    tb.report_open();
    tb.finish_run();
  end

endmodule
