// Batch sorter and packet builders

module ave_sorter
  import ave_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic                        host_reset,

  // request beats
  input  logic                        beat_valid,
  input  beat_t                       beat,
  output logic                        beat_ready,
  input  logic [3:0]                  limit,

  // configuration commands
  output logic                        cmd_valid,
  output logic [11:0]                 cmd,
  output logic [15:0]                 cmd_tag,
  input  logic                        status_busy,

  // batch table
  input  logic                        slot_available,
  input  logic [SLOT_W-1:0]           slot_free,
  output logic                        slot_alloc,
  output logic [15:0]                 alloc_tag,
  output logic                        update_valid,
  output logic [SLOT_W-1:0]           update_slot,
  output logic [3:0]                  update_beat,
  output logic [1:0]                  update_valid_bits,
  output logic                        close_valid,
  output logic [SLOT_W-1:0]           close_slot,
  output logic [1:0]                  close_kind,
  output logic [4:0]                  close_beats,
  output logic [5:0]                  close_size,

  // request bank writes
  output logic [BANKS-1:0]            bank_wr_valid,
  output logic [BANKS-1:0][ROW_W-1:0] bank_wr_row,
  output element_word_t [BANKS-1:0]   bank_wr_data,

  // descriptors
  output logic                        desc_valid,
  output descriptor_t                 desc,
  input  logic                        desc_ready,

  // status events
  output logic                        ev_batch_started,
  output logic                        ev_batch_host_reset,
  output logic                        ev_batch_cut,
  output logic                        ev_batch_empty,
  output logic                        ev_builder_evicted
);

  // One builder more than N_BUILDERS is kept, so an element can always open
  // a builder that did not close in the same cycle. At most N_BUILDERS are
  // open at any time.
  localparam int BUILDERS = N_BUILDERS + 1;
  localparam int SNAPSHOTS = 4;

  typedef logic [BUILDERS-1:0] builder_mask_t;

  // lowest and highest set bit, one-hot, as a tree of four-bit groups
  function automatic logic [3:0] lowest4(input logic [3:0] bits);
    lowest4 = {bits[3] & ~|bits[2:0], bits[2] & ~|bits[1:0], bits[1] & ~bits[0], bits[0]};
  endfunction

  function automatic logic [15:0] lowest16(input logic [15:0] bits);
    logic [3:0] group_any;
    logic [3:0] group_first;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[4 * g +: 4];
    end
    group_first = lowest4(group_any);
    for (int g = 0; g < 4; g++) begin
      lowest16[4 * g +: 4] = lowest4(bits[4 * g +: 4]) & {4{group_first[g]}};
    end
  endfunction

  function automatic builder_mask_t lowest_bit(input builder_mask_t bits);
    logic [15:0] wide;
    wide = lowest16(16'(bits));
    lowest_bit = wide[BUILDERS-1:0];
  endfunction

  function automatic builder_mask_t highest_bit(input builder_mask_t bits);
    logic [15:0] reversed;
    logic [15:0] wide;
    reversed = '0;
    for (int k = 0; k < BUILDERS; k++) begin
      reversed[15 - k] = bits[k];
    end
    wide = lowest16(reversed);
    for (int k = 0; k < BUILDERS; k++) begin
      highest_bit[k] = wide[15 - k];
    end
  endfunction

  function automatic element_word_t element_word(input logic [1:0] opcode, input logic [47:0] offset, input logic [63:0] operand);
    element_word = '0;
    element_word.opcode = opcode;
    element_word.offset = offset;
    element_word.operand = operand;
  endfunction

  // input entries
  // verilator lint_off UNUSEDSIGNAL
  beat_t beat_q;
  // verilator lint_on UNUSEDSIGNAL
  beat_t             entry [2];
  logic  [1:0][15:0] last_dest;
  logic  [1:0]       last_valid;
  logic              last_first;
  logic              last_last;
  logic              last_cut;
  logic              last_kind;
  logic  beat_q_valid;
  logic  spare_valid;
  logic  write_index;
  logic  ready_q;
  logic  take_beat;
  logic  head_load;
  logic  first_done;
  logic  beat_done;

  // head control, tag and command copy
  logic  head_valid0;
  logic  head_valid1;
  logic  head_first;
  logic  head_last;
  logic  head_cut;
  logic  head_kind;
  logic  [1:0]  head_select;
  logic  [15:0] head_tag;
  logic  [11:0] head_cmd;

  // batch state
  logic              batch_open;
  logic              need_slot_q;
  logic              head_first_next;
  logic              batch_open_next;
  logic [SLOT_W-1:0] batch_slot;
  logic [3:0]        beat_count;
  logic [5:0]        batch_size;
  logic              host_hold;
  logic              host_active;
  logic              host_close;

  // builders
  builder_mask_t                            open;
  logic [BUILDERS-1:0][15:0]                builder_dest;
  logic [BUILDERS-1:0][3:0]                 builder_count;
  logic [BUILDERS-1:0][7:0][INDEX_W-1:0]    builder_index;
  logic [3:0]                               open_count;

  // snapshot queue
  logic                                     push_q;
  builder_mask_t                            push_first_q;
  builder_mask_t                            push_second_q;
  builder_mask_t                            push_last_q;
  logic [SLOT_W-1:0]                        push_slot_q;
  logic [1:0]                               snap_wr;
  logic [1:0]                               snap_rd;
  logic [2:0]                               snap_count;
  logic [2:0]                               snap_count_next;
  logic                                     snap_four;
  logic                                     push_at_three;
  logic                                     snap_full;
  builder_mask_t                            head_done;
  logic [SNAPSHOTS-1:0]                     snap_write;
  logic [BUILDERS-1:0][15:0]                snap_dest [SNAPSHOTS];
  logic [BUILDERS-1:0][3:0]                 snap_count_field [SNAPSHOTS];
  logic [BUILDERS-1:0][7:0][INDEX_W-1:0]    snap_index [SNAPSHOTS];
  builder_mask_t                            snap_first [SNAPSHOTS];
  builder_mask_t                            snap_second [SNAPSHOTS];
  builder_mask_t                            snap_last [SNAPSHOTS];
  logic [SLOT_W-1:0]                        snap_slot [SNAPSHOTS];

  // element steps
  // verilator lint_off UNUSEDSIGNAL
  element_t           element0;
  element_t           element1;
  // verilator lint_on UNUSEDSIGNAL
  logic [INDEX_W-1:0] index0;
  logic [INDEX_W-1:0] index1;
  logic               batch_beat;
  logic               need_slot;
  logic               cmd_ready;
  logic               go;
  logic [SLOT_W-1:0]  current_slot;
  builder_mask_t      hit0;
  builder_mask_t      hit1;
  builder_mask_t      limit_minus_one;
  builder_mask_t      limit_minus_two;
  builder_mask_t      free_low;
  builder_mask_t      free_high;
  builder_mask_t      oldest;
  logic               limit_one;
  logic               limit_two;
  logic               limit_three;
  logic               limit_four;
  logic               count_full;
  logic               count_almost_full;
  logic               any_hit0;
  logic               any_hit1;
  logic               act0;
  logic               act1;
  logic               evict0;
  logic               evict1;
  logic               evict;
  logic               do0;
  logic               do1;
  logic               opens0;
  logic               opens1;
  logic               close0;
  logic               close1;
  logic               same_dest;
  logic               join1;
  logic               stall1;
  logic               consume;
  logic               batch_end;
  builder_mask_t      target0;
  builder_mask_t      target1;
  builder_mask_t      take0;
  builder_mask_t      take1;
  builder_mask_t      close_first;
  builder_mask_t      close_second;
  builder_mask_t      close_last;
  builder_mask_t      open_mid;
  logic               push;

  assign element0 = beat_q.element[0];
  assign element1 = beat_q.element[1];
  assign index0 = {beat_count, 1'b0};
  assign index1 = {beat_count, 1'b1};

  // configuration beats
  // The configuration takes a command on the same rule from its own copy of
  // the inputs, so the ready does not make a round trip between the units.
  assign cmd_valid = beat_q_valid & head_kind;
  assign cmd = head_cmd;
  assign cmd_tag = head_tag;
  assign cmd_ready = ~(status_busy & head_cmd[1]);

  // batch beat gating
  assign batch_beat = beat_q_valid & ~head_kind;
  assign need_slot = need_slot_q;
  assign go = batch_beat & ~snap_full & (~need_slot | slot_available);
  assign current_slot = batch_open ? batch_slot : slot_free;

  // The destinations of the next head are compared with the builders one
  // cycle before it is stepped, so a hit needs only the open bit. A builder
  // opened in this step is matched against the element that opened it.
  //
  // Every match bit is kept twice, once for a head that is loaded and once
  // for a head that stays, and the registered load selects between them.
  // This keeps the late step decision off the match registers. A builder
  // that is not open can only be opened by element 0 when it is the lowest
  // free one, and by element 1 when it is the highest, so the opening
  // element is known before the step. Closed builders ignore their bits.
  builder_mask_t match0;
  builder_mask_t match1;
  builder_mask_t match0_load_q;
  builder_mask_t match1_load_q;
  builder_mask_t match0_stay_q;
  builder_mask_t match1_stay_q;
  builder_mask_t by_first;
  logic          loaded_q;
  logic          same_pair;
  logic          same_pair_load_q;
  logic          same_pair_stay_q;
  logic          next0_as0;
  logic          next0_as1;
  logic          next1_as0;
  logic          next1_as1;

  // Compare for both sources of the next destinations, the spare entry's copy
  // and the incoming beat, and for both entries as the head, so spare_valid
  // and head_select only pick the results and their buffer trees stay off
  // the compares.
  logic [1:0][15:0]          beat_dest;
  logic [1:0][1:0][1:0]      last_as_entry;
  logic [1:0][1:0][1:0]      beat_as_entry;
  logic [1:0][1:0]           last_as;
  logic [1:0][1:0]           beat_as;
  logic [BUILDERS-1:0][1:0]  builder_as_last;
  logic [BUILDERS-1:0][1:0]  builder_as_beat;

  assign beat_dest = {beat.element[1].dest, beat.element[0].dest};

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          last_as_entry[e][i][j] = last_dest[i] == entry[e].element[j].dest;
          beat_as_entry[e][i][j] = beat_dest[i] == entry[e].element[j].dest;
        end
      end
    end
    for (int k = 0; k < BUILDERS; k++) begin
      for (int i = 0; i < 2; i++) begin
        builder_as_last[k][i] = builder_dest[k] == last_dest[i];
        builder_as_beat[k][i] = builder_dest[k] == beat_dest[i];
      end
    end
  end

  assign last_as = head_select[1] ? last_as_entry[1] : last_as_entry[0];
  assign beat_as = head_select[1] ? beat_as_entry[1] : beat_as_entry[0];
  assign next0_as0 = spare_valid ? last_as[0][0] : beat_as[0][0];
  assign next0_as1 = spare_valid ? last_as[0][1] : beat_as[0][1];
  assign next1_as0 = spare_valid ? last_as[1][0] : beat_as[1][0];
  assign next1_as1 = spare_valid ? last_as[1][1] : beat_as[1][1];
  assign by_first = free_low & (~free_high | {BUILDERS{opens0}});

  assign match0 = loaded_q ? match0_load_q : match0_stay_q;
  assign match1 = loaded_q ? match1_load_q : match1_stay_q;
  assign same_pair = loaded_q ? same_pair_load_q : same_pair_stay_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUILDERS; k++) begin
      if (open[k]) begin
        match0_load_q[k] <= spare_valid ? builder_as_last[k][0] : builder_as_beat[k][0];
        match1_load_q[k] <= spare_valid ? builder_as_last[k][1] : builder_as_beat[k][1];
        match0_stay_q[k] <= match0[k];
        match1_stay_q[k] <= match1[k];
      end else if (by_first[k]) begin
        match0_load_q[k] <= next0_as0;
        match1_load_q[k] <= next1_as0;
        match0_stay_q[k] <= 1'b1;
        match1_stay_q[k] <= same_pair;
      end else begin
        match0_load_q[k] <= next0_as1;
        match1_load_q[k] <= next1_as1;
        match0_stay_q[k] <= same_pair;
        match1_stay_q[k] <= 1'b1;
      end
    end
    loaded_q <= head_load;
    same_pair_load_q <= spare_valid ? last_dest[0] == last_dest[1] : beat_dest[0] == beat_dest[1];
    same_pair_stay_q <= same_pair;
  end

  // match both destinations against the open builders
  always_comb begin
    for (int k = 0; k < BUILDERS; k++) begin
      hit0[k] = open[k] & match0[k];
      hit1[k] = open[k] & match1[k];
    end
  end

  // The small limits are decoded from the command as the configuration
  // takes it, so they change in the same cycle as limit and the compare stays
  // out of the step. Values 0 and 9 to 15 are taken as 8.
  logic [3:0] limit_set;

  assign limit_set = (head_cmd[11:8] == 4'd0 || head_cmd[11:8] > 4'd8) ? 4'd8 : head_cmd[11:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_one <= 1'b0;
      limit_two <= 1'b0;
      limit_three <= 1'b0;
      limit_four <= 1'b0;
    end else if (cmd_valid & cmd_ready & head_cmd[0]) begin
      limit_one <= limit_set == 4'd1;
      limit_two <= limit_set == 4'd2;
      limit_three <= limit_set == 4'd3;
      limit_four <= limit_set == 4'd4;
    end
  end
  assign count_full = open_count == 4'(N_BUILDERS);
  assign count_almost_full = open_count == 4'(N_BUILDERS - 1);
  assign free_low = lowest_bit(~open);
  assign free_high = highest_bit(~open);

  // Reduce the load and stay copies of the hits apart, so loaded_q selects
  // only the reduced bits and its buffer tree stays off the step decision.
  logic close_hit0;
  logic close_hit1;
  logic close_two_hit0;

  assign any_hit0 = loaded_q ? |(open & match0_load_q) : |(open & match0_stay_q);
  assign any_hit1 = loaded_q ? |(open & match1_load_q) : |(open & match1_stay_q);
  assign close_hit0 = loaded_q ? |(open & match0_load_q & limit_minus_one) : |(open & match0_stay_q & limit_minus_one);
  assign close_hit1 = loaded_q ? |(open & match1_load_q & limit_minus_one) : |(open & match1_stay_q & limit_minus_one);
  assign close_two_hit0 = loaded_q ? |(open & match0_load_q & limit_minus_two) : |(open & match0_stay_q & limit_minus_two);

  // find the oldest open builder by its first element index
  always_comb begin
    for (int k = 0; k < BUILDERS; k++) begin
      logic younger;
      younger = 1'b0;
      for (int j = 0; j < BUILDERS; j++) begin
        if (j != k) younger = younger | (open[j] & (builder_index[j][0] < builder_index[k][0]));
      end
      oldest[k] = open[k] & ~younger;
    end
  end

  // step element 0
  // The steps are first worked out as if go were asserted, from registered
  // state alone, so go and beat_q_valid only gate the results. A blocked head
  // is one whose element 0 evicts or whose element 1 stalls.
  logic active0;
  logic evicts0;
  logic does0;
  logic full_after0;
  logic stalls1;
  logic blocked;

  assign active0 = head_valid0 & ~first_done;
  assign evicts0 = active0 & ~any_hit0 & count_full;
  assign does0 = active0 & ~evicts0;

  assign act0 = go & active0;
  assign evict0 = go & evicts0;
  assign do0 = go & does0;
  assign opens0 = do0 & ~any_hit0;
  assign target0 = any_hit0 ? hit0 : free_low;
  assign close0 = do0 & (any_hit0 ? close_hit0 : limit_one);

  // step element 1, after element 0
  // An element that finds no free builder evicts only when it is the first
  // element stepped in its cycle, so the eviction never meets another update.
  // Element 1 then waits one cycle with element 0 marked done.
  assign same_dest = do0 & same_pair;
  assign join1 = (does0 & same_pair) ? ~(any_hit0 ? close_hit0 : limit_one) : any_hit1;
  assign act1 = go & head_valid1 & ~evicts0;

  // find the builder count after element 0
  always_comb begin
    if (!active0) full_after0 = count_full;
    else if (any_hit0) full_after0 = ~close_hit0 & count_full;
    else full_after0 = ~limit_one & count_almost_full;
  end

  assign stalls1 = head_valid1 & ~any_hit1 & (~active0 | ~same_pair) & full_after0;
  assign blocked = evicts0 | stalls1;
  assign stall1 = go & stalls1;
  assign evict1 = stall1 & ~act0;
  assign do1 = act1 & ~stalls1;
  assign opens1 = do1 & ~join1;

  always_comb begin
    if (!join1) target1 = free_high;
    else if (same_dest) target1 = target0;
    else target1 = hit1;
  end

  always_comb begin
    if (!join1) close1 = do1 & limit_one;
    else if (!same_dest) close1 = do1 & close_hit1;
    else if (any_hit0) close1 = do1 & close_two_hit0;
    else close1 = do1 & limit_two;
  end

  // beat outcome
  // After a host reset no beat is taken until the open batch is closed, so
  // the first beat of a new packet cannot join it.
  assign evict = evict0 | evict1;
  assign consume = go & ~blocked;
  assign beat_done = head_kind ? cmd_ready : consume;
  assign host_active = host_reset | host_hold;
  assign host_close = host_active & ~beat_q_valid & batch_open & ~snap_full;
  assign batch_end = (consume & head_last) | host_close;

  // builder updates and closes
  always_comb begin
    for (int k = 0; k < BUILDERS; k++) begin
      take0[k] = do0 & target0[k];
      take1[k] = do1 & target1[k];
      close_first[k] = (close0 & target0[k]) | (evict & oldest[k]);
      open_mid[k] = (open[k] | take0[k] | take1[k]) & ~close_first[k] & ~(close1 & target1[k]);
      close_second[k] = close1 & target1[k];
      close_last[k] = batch_end & open_mid[k];
    end
  end

  assign push = |close_first | |close_second | |close_last;

  // The count and the element positions are decoded from the registered
  // count, so the late element steps only select among them. A builder that
  // an element takes was hit by it exactly when the element joins, so the
  // builder's own hit bits stand in for any_hit0 and join1 here, which keeps
  // those two off several hundred loads.
  logic [3:0] count_next [BUILDERS];
  logic [7:0] write0 [BUILDERS];
  logic [7:0] write1 [BUILDERS];

  always_comb begin
    for (int k = 0; k < BUILDERS; k++) begin
      if (take0[k] & take1[k]) count_next[k] = hit0[k] ? builder_count[k] + 4'd2 : 4'd2;
      else if (take0[k]) count_next[k] = hit0[k] ? builder_count[k] + 4'd1 : 4'd1;
      else count_next[k] = hit1[k] ? builder_count[k] + 4'd1 : 4'd1;
      for (int n = 0; n < 8; n++) begin
        logic at_count;
        logic after_count;
        at_count = builder_count[k] == 4'(n);
        after_count = builder_count[k] + 4'd1 == 4'(n);
        write0[k][n] = take0[k] & (hit0[k] ? at_count : n == 0);
        if (take0[k]) write1[k][n] = take1[k] & (hit0[k] ? after_count : n == 1);
        else write1[k][n] = take1[k] & (hit1[k] ? at_count : n == 0);
      end
    end
  end

  // The flags for one and two elements short of the limit are registered with
  // the count, which keeps the limit compare out of the close decisions. The
  // limit only changes on a configuration beat, when no builder is open.
  builder_mask_t short_three;
  builder_mask_t short_four;

  always_comb begin
    for (int k = 0; k < BUILDERS; k++) begin
      short_three[k] = builder_count[k] + 4'd3 == limit;
      short_four[k] = builder_count[k] + 4'd4 == limit;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUILDERS; k++) begin
      if (take0[k] & take1[k]) begin
        limit_minus_one[k] <= hit0[k] ? short_three[k] : limit_three;
        limit_minus_two[k] <= hit0[k] ? short_four[k] : limit_four;
      end else if (take0[k]) begin
        limit_minus_one[k] <= hit0[k] ? limit_minus_two[k] : limit_two;
        limit_minus_two[k] <= hit0[k] ? short_three[k] : limit_three;
      end else if (take1[k]) begin
        limit_minus_one[k] <= hit1[k] ? limit_minus_two[k] : limit_two;
        limit_minus_two[k] <= hit1[k] ? short_three[k] : limit_three;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUILDERS; k++) begin
      if (!open[k]) builder_dest[k] <= by_first[k] ? element0.dest : element1.dest;
      if (take0[k] | take1[k]) builder_count[k] <= count_next[k];
      for (int n = 0; n < 8; n++) begin
        if (write0[k][n]) builder_index[k][n] <= index0;
        else if (write1[k][n]) builder_index[k][n] <= index1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      open_count <= '0;
    end else begin
      open <= batch_end ? '0 : open_mid;
      if (batch_end) open_count <= '0;
      else open_count <= open_count + 4'(opens0) + 4'(opens1) - 4'(close0) - 4'(close1) - 4'(evict);
    end
  end

  // Two entries behind a registered ready keep the late step decision off the
  // FIFO and off the entry enables. The head is the entry that head_select
  // picks and the spare the other one, and a beat is written at write_index.
  assign beat_ready = ready_q & ~host_active;
  assign take_beat = beat_valid & beat_ready;
  assign head_load = ~beat_q_valid | beat_done;

  // The head entry is selected one-hot. Bit 1 drives the wide beat select
  // and bit 0 the tag and command, so these stay off the large buffer tree.
  assign beat_q = head_select[1] ? entry[1] : entry[0];
  assign head_tag = head_select[0] ? entry[0].batch_tag : entry[1].batch_tag;
  assign head_cmd = head_select[0] ? entry[0].element[0].operand[11:0] : entry[1].element[0].operand[11:0];

  // The spare entry always holds the last beat taken, so the fields that the
  // next step needs early are kept in their own register, which is loaded on
  // every take and needs no head select.
  always_ff @(posedge clk) begin
    if (take_beat) begin
      last_dest <= beat_dest;
      last_valid <= {beat.element[1].valid, beat.element[0].valid};
      last_first <= beat.first;
      last_last <= beat.last;
      last_cut <= beat.cut;
      last_kind <= beat.kind;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic  entry_clk;
    beat_t entry_q;

    ave_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take_beat & (write_index == 1'(e))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat;
    end

    assign entry[e] = entry_q;
  end

  // load the head control bits with the head
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_valid0 <= spare_valid ? last_valid[0] : beat.element[0].valid;
      head_valid1 <= spare_valid ? last_valid[1] : beat.element[1].valid;
      head_first <= head_first_next;
      head_last <= spare_valid ? last_last : beat.last;
      head_cut <= spare_valid ? last_cut : beat.cut;
      head_kind <= spare_valid ? last_kind : beat.kind;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_select <= 2'b01;
      write_index <= 1'b0;
      ready_q <= 1'b0;
      first_done <= 1'b0;
      host_hold <= 1'b0;
    end else begin
      if (head_load) begin
        beat_q_valid <= spare_valid | take_beat;
        spare_valid <= spare_valid & take_beat;
        ready_q <= ~(spare_valid & take_beat);
      end else begin
        spare_valid <= spare_valid | take_beat;
        ready_q <= ~(spare_valid | take_beat);
      end
      if (beat_q_valid & beat_done) head_select <= {head_select[0], head_select[1]};
      if (take_beat) write_index <= ~write_index;
      if (consume) first_done <= 1'b0;
      else if (do0) first_done <= 1'b1;
      host_hold <= host_reset | (host_hold & (beat_q_valid | batch_open));
    end
  end

  // batch state
  // The slot need of the head is registered from the next head and batch
  // state, which keeps batch_open and head_first off the step decision.
  assign head_first_next = head_load ? (spare_valid ? last_first : beat.first) : head_first;
  assign batch_open_next = ~batch_end & (slot_alloc | batch_open);

  always_ff @(posedge clk) begin
    if (rst) need_slot_q <= 1'b0;
    else need_slot_q <= head_first_next & ~batch_open_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_open <= 1'b0;
      beat_count <= '0;
      batch_size <= '0;
    end else begin
      if (batch_end) batch_open <= 1'b0;
      else if (slot_alloc) batch_open <= 1'b1;
      if (batch_end) beat_count <= '0;
      else if (consume) beat_count <= beat_count + 4'd1;
      if (batch_end) batch_size <= '0;
      else if (consume) batch_size <= batch_size + 6'(head_valid0) + 6'(head_valid1);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_alloc) batch_slot <= slot_free;
  end

  // batch table allocation
  assign slot_alloc = batch_beat & ~snap_full & need_slot & slot_available;
  assign alloc_tag = head_tag;

  // Updates, closes and status events leave through registers, which keeps the
  // late step decision inside the sorter. A command that follows the beat
  // reaches the configuration no earlier than the registered event.
  logic [5:0] end_size;
  logic [1:0] end_kind;

  assign end_size = host_close ? batch_size : batch_size + 6'(head_valid0) + 6'(head_valid1);

  always_comb begin
    if (host_close) end_kind = KIND_HOST_RESET;
    else if (head_cut) end_kind = KIND_CUT;
    else end_kind = KIND_RESULT;
  end

  always_ff @(posedge clk) begin
    update_slot <= current_slot;
    update_beat <= beat_count;
    update_valid_bits <= {head_valid1, head_valid0};
    close_slot <= current_slot;
    close_kind <= end_kind;
    close_beats <= host_close ? {1'b0, beat_count} : {1'b0, beat_count} + 5'd1;
    close_size <= end_size;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      close_valid <= 1'b0;
      ev_batch_started <= 1'b0;
      ev_batch_host_reset <= 1'b0;
      ev_batch_cut <= 1'b0;
      ev_batch_empty <= 1'b0;
      ev_builder_evicted <= 1'b0;
    end else begin
      update_valid <= consume;
      close_valid <= batch_end;
      ev_batch_started <= slot_alloc;
      ev_batch_host_reset <= host_close;
      ev_batch_cut <= consume & head_last & head_cut;
      ev_batch_empty <= batch_end & (end_size == 6'd0);
      ev_builder_evicted <= evict;
    end
  end

  // Element 0 of a beat always lands in an even bank and element 1 in the
  // odd bank above it, so one data register serves each parity.
  element_word_t     write_even;
  element_word_t     write_odd;
  logic [ROW_W-1:0]  write_row;

  always_ff @(posedge clk) begin
    write_even <= element_word(element0.opcode, element0.offset, element0.operand);
    write_odd <= element_word(element1.opcode, element1.offset, element1.operand);
    write_row <= {current_slot, beat_count[3:2]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b += 2) begin
        bank_wr_valid[b] <= do0 & (beat_count[1:0] == 2'(b / 2));
        bank_wr_valid[b + 1] <= do1 & (beat_count[1:0] == 2'(b / 2));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wr_row[b] = write_row;
      bank_wr_data[b] = b[0] ? write_odd : write_even;
    end
  end

  // Closed builders keep their fields for one more cycle, so the snapshot is
  // taken from the builder registers one edge after the close.
  always_ff @(posedge clk) begin
    push_first_q <= close_first;
    push_second_q <= close_second;
    push_last_q <= close_last;
    push_slot_q <= current_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) push_q <= 1'b0;
    else push_q <= push;
  end

  // snapshot entries
  for (genvar e = 0; e < SNAPSHOTS; e++) begin : g_snapshot
    logic                                  gated_clk;
    logic [BUILDERS-1:0][15:0]             dest_q;
    logic [BUILDERS-1:0][3:0]              count_q;
    logic [BUILDERS-1:0][7:0][INDEX_W-1:0] index_q;
    builder_mask_t                         first_q;
    builder_mask_t                         second_q;
    builder_mask_t                         last_q;
    logic [SLOT_W-1:0]                     slot_q;

    assign snap_write[e] = push_q & (snap_wr == 2'(e));

    ave_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (snap_write[e]),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      dest_q <= builder_dest;
      count_q <= builder_count;
      index_q <= builder_index;
      first_q <= push_first_q;
      second_q <= push_second_q;
      last_q <= push_last_q;
      slot_q <= push_slot_q;
    end

    assign snap_dest[e] = dest_q;
    assign snap_count_field[e] = count_q;
    assign snap_index[e] = index_q;
    assign snap_first[e] = first_q;
    assign snap_second[e] = second_q;
    assign snap_last[e] = last_q;
    assign snap_slot[e] = slot_q;
  end

  // The queue is full with four entries, or three and a push on its way. Both
  // cases are registered, which keeps the adder and push_q off slot_alloc and go.
  assign snap_full = snap_four | push_at_three;

  // drain the head snapshot in close order: element 0, element 1, batch end
  function automatic logic [BUILDERS:0] choose(input builder_mask_t first, input builder_mask_t second,
                                               input builder_mask_t last, input builder_mask_t done);
    builder_mask_t left_first;
    builder_mask_t left_second;
    builder_mask_t left_last;
    builder_mask_t left;
    builder_mask_t chosen;
    left_first = first & ~done;
    left_second = second & ~done;
    left_last = last & ~done;
    if (|left_first) left = left_first;
    else if (|left_second) left = left_second;
    else left = left_last;
    chosen = lowest_bit(left);
    choose = {~|((left_first | left_second | left_last) & ~chosen), chosen};
  endfunction

  logic [SNAPSHOTS-1:0] read_select;
  logic [SNAPSHOTS-1:0] read_select_next;
  builder_mask_t        head_done_next;
  logic [BUILDERS:0]    choice_next;
  builder_mask_t        pick;
  logic                 entry_last;
  logic                 desc_load;
  descriptor_t          entry_desc [SNAPSHOTS];
  descriptor_t          desc_next;

  assign desc_load = (snap_count != 3'd0) & (~desc_valid | desc_ready);
  assign snap_count_next = snap_count + 3'(push_q) - 3'(desc_load & entry_last);

  // The builder that the head snapshot sends next is chosen a cycle ahead,
  // from the entries, done mask and select as they will be after this edge,
  // so the descriptor read only sees registered selects. The choice is made
  // for a load and for a hold, so desc_ready only selects the result. The
  // reset is left out because the queue is empty after it.
  builder_mask_t        head_done_load;
  logic [SNAPSHOTS-1:0] read_select_load;
  logic [BUILDERS:0]    choice_load;
  logic [BUILDERS:0]    choice_hold;

  assign head_done_load = entry_last ? '0 : head_done | pick;
  assign read_select_load = entry_last ? {read_select[SNAPSHOTS-2:0], read_select[SNAPSHOTS-1]} : read_select;

  always_comb begin
    choice_load = '0;
    choice_hold = '0;
    for (int e = 0; e < SNAPSHOTS; e++) begin
      builder_mask_t first;
      builder_mask_t second;
      builder_mask_t last;
      first = snap_write[e] ? push_first_q : snap_first[e];
      second = snap_write[e] ? push_second_q : snap_second[e];
      last = snap_write[e] ? push_last_q : snap_last[e];
      choice_load = choice_load | (choose(first, second, last, head_done_load) & {(BUILDERS + 1){read_select_load[e]}});
      choice_hold = choice_hold | (choose(first, second, last, head_done) & {(BUILDERS + 1){read_select[e]}});
    end
  end

  assign head_done_next = desc_load ? head_done_load : head_done;
  assign read_select_next = desc_load ? read_select_load : read_select;
  assign choice_next = desc_load ? choice_load : choice_hold;

  always_ff @(posedge clk) begin
    {entry_last, pick} <= choice_next;
  end

  // read the chosen builder of every entry, then select the head
  always_comb begin
    desc_next = '0;
    for (int e = 0; e < SNAPSHOTS; e++) begin
      entry_desc[e] = '0;
      entry_desc[e].slot = snap_slot[e];
      for (int k = 0; k < BUILDERS; k++) begin
        entry_desc[e].dest = entry_desc[e].dest | (snap_dest[e][k] & {16{pick[k]}});
        entry_desc[e].count = entry_desc[e].count | (snap_count_field[e][k] & {4{pick[k]}});
        entry_desc[e].index = entry_desc[e].index | (snap_index[e][k] & {(8 * INDEX_W){pick[k]}});
      end
      desc_next = desc_next | (entry_desc[e] & {$bits(descriptor_t){read_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (desc_load) desc <= desc_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_done <= '0;
      read_select <= SNAPSHOTS'(1);
      desc_valid <= 1'b0;
      snap_wr <= '0;
      snap_rd <= '0;
      snap_count <= '0;
      snap_four <= 1'b0;
      push_at_three <= 1'b0;
    end else begin
      head_done <= head_done_next;
      read_select <= read_select_next;
      if (~desc_valid | desc_ready) desc_valid <= snap_count != 3'd0;
      if (push_q) snap_wr <= (snap_wr == 2'(SNAPSHOTS - 1)) ? 2'd0 : snap_wr + 2'd1;
      if (desc_load & entry_last) snap_rd <= (snap_rd == 2'(SNAPSHOTS - 1)) ? 2'd0 : snap_rd + 2'd1;
      snap_count <= snap_count_next;
      snap_four <= snap_count_next == 3'(SNAPSHOTS);
      push_at_three <= push & (snap_count_next == 3'(SNAPSHOTS - 1));
    end
  end

  // the registered choice matches the head snapshot
  logic [BUILDERS:0] choice_check;

  always_comb begin
    choice_check = '0;
    for (int e = 0; e < SNAPSHOTS; e++) begin
      choice_check = choice_check | (choose(snap_first[e], snap_second[e], snap_last[e], head_done) &
                                     {(BUILDERS + 1){read_select[e]}});
    end
  end

  assert property (@(posedge clk) disable iff (rst) snap_count == '0 || {entry_last, pick} == choice_check);

  // the registered counts follow the queue
  assert property (@(posedge clk) disable iff (rst)
    snap_four == (snap_count == 3'(SNAPSHOTS)) && push_at_three == (push_q && snap_count == 3'(SNAPSHOTS - 1)));

  // the registered slot need and match bits follow the head
  assert property (@(posedge clk) disable iff (rst) !beat_q_valid || need_slot_q == (head_first & ~batch_open));

  for (genvar k = 0; k < BUILDERS; k++) begin : g_match_check
    assert property (@(posedge clk) disable iff (rst)
      !(beat_q_valid && open[k]) || (match0[k] == (builder_dest[k] == element0.dest) &&
                                     match1[k] == (builder_dest[k] == element1.dest)));
  end

  // the decoded limits follow the configuration
  assert property (@(posedge clk) disable iff (rst)
    limit_one == (limit == 4'd1) && limit_two == (limit == 4'd2) &&
    limit_three == (limit == 4'd3) && limit_four == (limit == 4'd4));

  // the one-hot snapshot select follows snap_rd
  assert property (@(posedge clk) disable iff (rst) snap_count == '0 || read_select == SNAPSHOTS'(1) << snap_rd);

  // the registered limit flags match the counts of open builders
  for (genvar k = 0; k < BUILDERS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      !open[k] || (limit_minus_one[k] == (builder_count[k] + 4'd1 == limit) &&
                   limit_minus_two[k] == (builder_count[k] + 4'd2 == limit)));
  end

endmodule
