// Packetizer

module ave_packetizer
  import ave_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,

  // descriptors from the sorter
  input  logic                        desc_valid,
  input  descriptor_t                 desc,
  output logic                        desc_ready,

  // request bank gather
  input  logic [BANKS-1:0]            bank_wr_valid,
  output logic [BANKS-1:0]            bank_rd_valid,
  output logic [BANKS-1:0][ROW_W-1:0] bank_rd_row,
  input  element_word_t [BANKS-1:0]   bank_rd_data,

  // element map port
  output logic                        map_ce,
  output logic                        map_we,
  output logic [TAG_W-1:0]            map_addr,
  output map_entry_t                  map_wdata,

  // responses and tags
  input  logic                        rsp_valid,
  input  logic [TAG_W-1:0]            rsp_tag,
  input  logic                        s_rsp_valid,
  input  logic                        s_rsp_ready,
  input  logic [TAG_W-1:0]            s_rsp_tag,
  output logic [TAGS-1:0]             tag_outstanding,

  // packet link
  output logic [511:0]                m_pkt_data,
  output logic [1:0]                  m_pkt_keep,
  output logic [1:0]                  m_pkt_start,
  output logic [31:0]                 m_pkt_dest,
  output logic [15:0]                 m_pkt_tag,
  output logic [7:0]                  m_pkt_count,
  output logic                        m_pkt_valid,
  input  logic                        m_pkt_ready,

  output logic [1:0]                  ev_packet_sent
);

  localparam int QUEUE = 4;
  localparam int QUEUE_W = 2;
  localparam int HALVES = 16;
  localparam int WORDS = 2 * HALVES;

  typedef struct packed {
    logic [511:0] data;
    logic [1:0]   keep;
    logic [1:0]   start;
    logic [31:0]  dest;
    logic [15:0]  tag;
    logic [7:0]   count;
  } link_beat_t;

  // lowest set bit, one-hot, as a tree of four-bit groups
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

  // bit 0 of a one-hot vector encodes as zero
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    encode4 = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    encode16 = '0;
    for (int i = 0; i < 16; i++) begin
      encode16 = encode16 | (4'(i) & {4{onehot[i]}});
    end
  endfunction

  // rotate a half vector towards higher indices by a constant
  function automatic logic [HALVES-1:0] rotate_halves(input logic [HALVES-1:0] bits, input int shift);
    for (int h = 0; h < HALVES; h++) begin
      rotate_halves[h] = bits[(h + HALVES - shift) % HALVES];
    end
  endfunction

  // halves at or after a one-hot position
  function automatic logic [HALVES-1:0] from_half(input logic [HALVES-1:0] onehot);
    for (int h = 0; h < HALVES; h++) begin
      from_half[h] = |(onehot & HALVES'((32'd2 << h) - 32'd1));
    end
  endfunction

  // descriptor queue

  logic                  queue_push;
  logic [QUEUE_W:0]      queue_wr;
  logic [QUEUE_W:0]      queue_tg;
  logic [QUEUE_W:0]      queue_rd;
  logic [QUEUE_W:0]      queue_wr_next;
  logic [QUEUE_W:0]      queue_rd_next;
  logic                  queue_untagged;
  logic                  queue_tagged;
  logic [QUEUE_W:0]      tagged_count;
  logic [QUEUE_W:0]      queue_tg_step;
  logic [QUEUE_W:0]      tagged_kept;
  logic [QUEUE_W:0]      tagged_step;
  logic [QUEUE-1:0]      queue_write;
  descriptor_t           queue_desc [QUEUE];
  logic [TAG_W-1:0]      queue_tag [QUEUE];
  descriptor_t           head_desc;
  descriptor_t           after_desc;
  logic [QUEUE-1:0]      head_entry;
  logic [QUEUE-1:0]      after_entry;
  logic [TAG_W-1:0]      head_tag;
  logic                  load;
  logic                  tag_given;
  logic                  push;
  logic                  stage_empty;

  assign queue_push = desc_valid & desc_ready;
  assign queue_tagged = tagged_count != '0;

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic        gated_clk;
    descriptor_t desc_q;

    assign queue_write[e] = queue_push & (queue_wr[QUEUE_W-1:0] == QUEUE_W'(e));

    ave_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (queue_write[e]),
      .test_en   (test_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      desc_q <= desc;
    end

    assign queue_desc[e] = desc_q;
  end

  // The head entry and the one behind it are also kept one-hot, so the
  // descriptor multiplexers do not load the pointer bits.
  always_comb begin
    head_desc = '0;
    after_desc = '0;
    for (int e = 0; e < QUEUE; e++) begin
      head_desc = head_desc | (queue_desc[e] & {$bits(descriptor_t){head_entry[e]}});
      after_desc = after_desc | (queue_desc[e] & {$bits(descriptor_t){after_entry[e]}});
    end
  end

  assign head_tag = queue_tag[queue_rd[QUEUE_W-1:0]];
  assign queue_wr_next = queue_wr + (QUEUE_W + 1)'(queue_push);
  assign queue_rd_next = queue_rd + (QUEUE_W + 1)'(load);

  // Both outcomes of the late tag_given are prepared.
  assign queue_tg_step = queue_tg + (QUEUE_W + 1)'(1);
  assign tagged_kept = tagged_count - (QUEUE_W + 1)'(load);
  assign tagged_step = tagged_kept + (QUEUE_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_tg <= '0;
      tagged_count <= '0;
      queue_untagged <= 1'b0;
      queue_rd <= '0;
      head_entry <= QUEUE'(1);
      after_entry <= QUEUE'(2);
      desc_ready <= 1'b0;
    end else begin
      queue_wr <= queue_wr_next;
      queue_tg <= tag_given ? queue_tg_step : queue_tg;
      queue_untagged <= tag_given ? queue_wr_next != queue_tg_step : queue_wr_next != queue_tg;
      tagged_count <= tag_given ? tagged_step : tagged_kept;
      queue_rd <= queue_rd_next;
      if (load) begin
        head_entry <= {head_entry[QUEUE-2:0], head_entry[QUEUE-1]};
        after_entry <= {after_entry[QUEUE-2:0], after_entry[QUEUE-1]};
      end
      desc_ready <= (queue_wr_next - queue_rd_next) != (QUEUE_W + 1)'(QUEUE);
    end
  end

  // tags and element map

  logic             pair;
  logic [15:0]      rsp_low;
  logic [15:0]      rsp_high;
  logic [15:0]      outstanding_low;
  logic [15:0]      release_high;
  logic [15:0]      return_group;
  logic             pool_take;
  logic             pool_valid;
  logic [TAG_W-1:0] pool_tag;
  logic             refill;
  logic [TAGS-1:0]  free_tags;
  logic [15:0]      group_any;
  logic [15:0]      group_pick;
  logic [15:0]      group_lowest [16];
  logic [15:0]      bit_pick;
  logic             found_valid;
  logic [15:0]      found_group;
  logic [15:0]      found_bit;
  logic [TAGS-1:0]  reserve_mask;
  logic [TAGS-1:0]  return_mask;
  logic [TAGS-1:0]  release_mask;
  logic [TAGS-1:0]  sent_mask;
  logic [TAGS-1:0]  answered_mask;
  logic             answer_valid;
  logic [15:0]      answer_low;
  logic [15:0]      answer_high;

  // The tag lookup and the tag masks run on a copy of the response capture,
  // taken here from the link pins and decoded before the flops, so the long
  // wire from the scatter is not in series with the lookup. The copy loads
  // only on a transfer, so its flops differ from the scatter's. It matches
  // rsp_valid and rsp_tag whenever rsp_valid is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= s_rsp_valid & s_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_rsp_valid & s_rsp_ready) begin
      for (int i = 0; i < 16; i++) begin
        answer_low[i] <= s_rsp_tag[3:0] == 4'(i);
        answer_high[i] <= s_rsp_tag[7:4] == 4'(i);
      end
    end
  end

  always_comb begin
    rsp_low = answer_low;
    rsp_high = answer_high & {16{answer_valid}};
    for (int g = 0; g < 16; g++) begin
      outstanding_low[g] = |(tag_outstanding[16 * g +: 16] & rsp_low);
    end
  end

  // Fold the wide enables into the group decode, so each drives 16 gates.
  assign release_high = rsp_high & {16{~queue_untagged}};
  assign return_group = found_group & {16{~refill}};

  // A response always gets the map port. It pairs its tag with the waiting
  // descriptor in a read-and-write access, which returns the old entry.
  // Neither the write enable nor the tag written into the queue waits for
  // the outstanding lookup, so a dropped response also writes the waiting
  // descriptor, to the entry of a tag that no packet in flight uses. Only a
  // paired tag moves the queue on.
  assign pair = |(outstanding_low & rsp_high);
  assign map_ce = rsp_valid | (queue_untagged & pool_valid);
  assign map_we = queue_untagged & (rsp_valid | pool_valid);
  assign map_addr = rsp_valid ? rsp_tag : pool_tag;
  assign tag_given = queue_untagged & (pair | (~answer_valid & pool_valid));
  assign pool_take = queue_untagged & ~answer_valid & pool_valid;
  assign refill = ~pool_valid | pool_take;

  // The descriptor waiting for a tag and the one behind it are both
  // registered as they come up, from the queue entry or from the sorter.
  // The map word picks one with the registered tag_given, so the late
  // outstanding lookup reaches one flop instead of the whole word.
  descriptor_t waiting_q [2];
  logic        given_q;

  always_ff @(posedge clk) begin
    for (int step = 0; step < 2; step++) begin
      logic [QUEUE_W-1:0] entry;
      entry = queue_tg[QUEUE_W-1:0] + QUEUE_W'(step);
      waiting_q[step] <= (queue_push && queue_wr[QUEUE_W-1:0] == entry) ? desc : queue_desc[entry];
    end
    given_q <= tag_given;
  end

  always_comb begin
    map_wdata = '0;
    map_wdata.index = waiting_q[given_q].index;
    map_wdata.count = waiting_q[given_q].count;
    map_wdata.slot = waiting_q[given_q].slot;
  end

  always_ff @(posedge clk) begin
    if (map_we) queue_tag[queue_tg[QUEUE_W-1:0]] <= map_addr;
  end

  // The search runs a cycle ahead of the pool. A tag that it finds leaves
  // the free set at once, and goes back in the next cycle if the pool does
  // not take it, so the search needs no mask of its own last result. Every
  // group finds its lowest free tag while the lowest group is chosen.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_tags[16 * g +: 16];
      group_lowest[g] = lowest16(free_tags[16 * g +: 16]);
    end
    group_pick = lowest16(group_any);
    bit_pick = '0;
    for (int g = 0; g < 16; g++) begin
      bit_pick = bit_pick | (group_lowest[g] & {16{group_pick[g]}});
    end
  end

  // take the found tag out of the free set, and return the last one
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      reserve_mask[t] = group_pick[t / 16] & group_lowest[t / 16][t % 16];
      return_mask[t] = return_group[t / 16] & found_bit[t % 16];
    end
  end

  // Both masks test the outstanding bit of their own tag, so neither waits
  // for the lookup.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic hit;
      hit = rsp_high[t / 16] & rsp_low[t % 16] & tag_outstanding[t];
      answered_mask[t] = hit;
      release_mask[t] = release_high[t / 16] & rsp_low[t % 16] & tag_outstanding[t];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_tags <= '1;
      pool_valid <= 1'b0;
      found_valid <= 1'b0;
      found_group <= '0;
      found_bit <= '0;
    end else begin
      free_tags <= (free_tags & ~reserve_mask) | return_mask | release_mask;
      if (refill) pool_valid <= found_valid;
      found_valid <= |group_any;
      found_group <= group_pick;
      found_bit <= bit_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) pool_tag <= {encode16(found_group), encode16(found_bit)};
  end

  // A tag becomes outstanding when the beat that starts its packet is taken.
  // The transfer is found one cycle later from a count of the beats in the
  // output entries, so the ready pin still reaches only a few flops.
  logic [1:0]        occupancy;
  logic [1:0]        prev_occupancy;
  logic              prev_push;
  logic [1:0]        prev_start;
  logic [15:0]       prev_tag;
  logic              taken;
  logic [1:0]        taken_start;
  logic [1:0][15:0]  sent_high;

  assign taken = prev_occupancy + 2'(prev_push) != occupancy;
  assign taken_start = prev_start & {2{taken}};

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      sent_high[0][g] = taken_start[0] & (prev_tag[7:4] == 4'(g));
      sent_high[1][g] = taken_start[1] & (prev_tag[15:12] == 4'(g));
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      sent_mask[t] = (sent_high[0][t / 16] & (prev_tag[3:0] == 4'(t % 16)))
                   | (sent_high[1][t / 16] & (prev_tag[11:8] == 4'(t % 16)));
    end
  end

  always_ff @(posedge clk) begin
    prev_start <= m_pkt_start;
    prev_tag <= m_pkt_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_occupancy <= '0;
      prev_push <= 1'b0;
      tag_outstanding <= '0;
    end else begin
      prev_occupancy <= occupancy;
      prev_push <= push;
      tag_outstanding <= (tag_outstanding & ~answered_mask) | sent_mask;
    end
  end

  // Two packets can start in one beat, and both are counted in the cycle
  // in which the transfer is found.
  assign ev_packet_sent = 2'(taken_start[0]) + 2'(taken_start[1]);

  // assembly ring
  // A packet takes ceil(count / 2) consecutive halves of the ring, so ring
  // word q holds packet element q - 2 * base and is always written from
  // crossbar lane q mod 8. Both ring pointers are kept one-hot.

  logic [HALVES-1:0]       write_at;
  logic [HALVES-1:0]       read_at;
  logic [HALVES-1:0]       second_at;
  logic [HALVES-1:0]       read_sel;
  logic [HALVES-1:0]       second_sel;
  logic [HALVES-1:0]       read_full_sel;
  logic [HALVES-1:0]       second_full_sel;
  logic [4:0]              used;
  logic [4:1]              room;
  logic [4:1]              head_need;
  logic [7:0]              head_fill;
  logic                    head_odd;
  logic [4:0]              used_after [3];
  logic [4:1]              room_after [3];
  logic [WORDS-1:0]        alloc_window;
  logic [WORDS-1:0]        alloc_words;
  logic [HALVES-1:0]       alloc_halves;
  logic [HALVES-1:0]       alloc_start;
  logic [HALVES-1:0]       alloc_last;
  logic [INDEX_W-1:0]      alloc_index [WORDS];
  logic [WORDS-1:0]        pending;
  logic [WORDS-1:0]        missing;
  logic [WORDS-1:0]        arrive;
  logic [HALVES-1:0]       half_valid;
  logic [HALVES-1:0]       half_start;
  logic [HALVES-1:0]       half_last;
  logic [HALVES-1:0]       half_full;
  logic [HALVES-1:0]       half_emit;
  logic [ROW_W-1:0]        word_row [WORDS];
  logic [BANKS-1:0]        word_bank [WORDS];
  logic [127:0]            ring_word [WORDS];
  logic [15:0]             half_dest [HALVES];
  logic [TAG_W-1:0]        half_tag [HALVES];
  logic [3:0]              half_count [HALVES];
  logic [7:0][127:0]       lane_data;

  // The size of the head descriptor is registered one cycle ahead, from
  // the entry that will be at the head. A descriptor is tagged at least one
  // cycle after it is written, so the entry is never newer than its copy
  // when it is loaded. The room for each packet size is registered too.
  always_ff @(posedge clk) begin
    logic [3:0] count;
    count = load ? after_desc.count : head_desc.count;
    for (int n = 1; n <= 4; n++) begin
      head_need[n] <= (count + 4'd1) >> 1 == 4'(n);
    end
    for (int j = 0; j < 8; j++) begin
      head_fill[j] <= count > 4'(j);
    end
    head_odd <= count[0];
  end

  assign load = queue_tagged & |(head_need & room);

  // occupancy and room after each number of emitted halves
  // Both outcomes of load are worked out first, so load only selects.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic [4:0] used_idle;
      logic [4:0] used_load;
      logic [4:1] room_idle;
      logic [4:1] room_load;
      used_idle = used - 5'(e);
      used_load = '0;
      room_load = '0;
      for (int n = 1; n <= 4; n++) begin
        room_idle[n] = 6'(used_idle) + 6'(n) <= 6'(HALVES);
      end
      for (int a = 1; a <= 4; a++) begin
        logic [4:0] step;
        step = used + 5'(a) - 5'(e);
        used_load = used_load | (step & {5{head_need[a]}});
        for (int n = 1; n <= 4; n++) begin
          room_load[n] = room_load[n] | (head_need[a] & (6'(step) + 6'(n) <= 6'(HALVES)));
        end
      end
      used_after[e] = load ? used_load : used_idle;
      room_after[e] = load ? room_load : room_idle;
    end
  end

  // place the new packet at the write pointer, half i of it at write_at + i
  always_comb begin
    alloc_window = '0;
    alloc_halves = '0;
    alloc_last = '0;
    for (int h = 0; h < HALVES; h++) begin
      alloc_start[h] = load & write_at[h];
      for (int w = 0; w < 2; w++) begin
        alloc_index[2 * h + w] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        logic base;
        base = write_at[(h + HALVES - i) % HALVES];
        alloc_halves[h] = alloc_halves[h] | (load & base & head_fill[2 * i]);
        alloc_last[h] = alloc_last[h] | (load & base & head_need[i + 1]);
        for (int w = 0; w < 2; w++) begin
          alloc_window[2 * h + w] = alloc_window[2 * h + w] | (base & head_fill[2 * i + w]);
          alloc_index[2 * h + w] = alloc_index[2 * h + w] | (head_desc.index[2 * i + w] & {INDEX_W{base}});
        end
      end
    end
  end

  assign alloc_words = alloc_window & {WORDS{load}};

  // row and bank of each element
  // Write them into every free word of the window, whether or not the
  // packet loads, so the wide enable does not wait for load. A free word
  // has no read pending and is never picked.
  always_ff @(posedge clk) begin
    for (int q = 0; q < WORDS; q++) begin
      if (alloc_window[q] & ~half_valid[q / 2]) begin
        word_row[q] <= {head_desc.slot, alloc_index[q][4:3]};
        word_bank[q] <= BANKS'(1) << alloc_index[q][2:0];
      end
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic             header_clk;
    logic [15:0]      dest_q;
    logic [TAG_W-1:0] tag_q;
    logic [3:0]       count_q;

    ave_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (alloc_start[h]),
      .test_en   (test_en),
      .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
      dest_q <= head_desc.dest;
      tag_q <= head_tag;
      count_q <= head_desc.count;
    end

    assign half_dest[h] = dest_q;
    assign half_tag[h] = tag_q;
    assign half_count[h] = count_q;
  end

  for (genvar q = 0; q < WORDS; q++) begin : g_word
    logic         word_clk;
    logic [127:0] word_q;

    ave_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (arrive[q]),
      .test_en   (test_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= lane_data[q % 8];
    end

    assign ring_word[q] = word_q;
  end

  // gather schedule
  // Each lane picks its oldest pending word in one cycle, and the banks
  // arbitrate between the held picks in the next. A lane that loses keeps
  // its pick, and a held word is never picked again. The registered grant
  // drives the bank macro directly, where a sorter write in the same cycle
  // wins, so a read that meets one is lost and goes back to be held for
  // the next arbitration. A word that it displaces from the hold may have
  // been granted before, so it is made pending again. The macro output
  // goes straight to the crossbar.

  logic [HALVES-1:0]  older_half;
  logic [3:0]         lane_pick [8];
  logic [7:0]         lane_any;
  logic [7:0]         lane_zone;
  logic [1:0]         lane_quarter [8];
  logic [BANKS-1:0]   lane_bank [8];
  logic [ROW_W-1:0]   lane_row [8];
  logic [7:0]         held_any;
  logic [7:0]         held_zone;
  logic [3:0]         held_pick [8];
  logic [1:0]         held_quarter [8];
  logic [BANKS-1:0]   held_bank [8];
  logic [ROW_W-1:0]   held_row [8];
  logic [7:0]         lane_grant;
  logic [BANKS-1:0]   read_next;
  logic [ROW_W-1:0]   row_next [BANKS];
  logic [7:0]         lost;
  logic [7:0]         displaced;
  logic [7:0]         stage1_valid;
  logic [7:0]         stage2_valid;
  logic [3:0]         stage1_quarter [8];
  logic [3:0]         stage2_quarter [8];
  logic [BANKS-1:0]   stage1_bank [8];
  logic [ROW_W-1:0]   stage1_row [8];
  logic [7:0]         stage1_zone;
  logic [BANKS-1:0]   stage2_bank [8];

  // pick the oldest pending word of each lane
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [3:0] lane_candidate;
      logic [3:0] lane_older;
      logic       seen;
      for (int k = 0; k < 4; k++) begin
        lane_candidate[k] = pending[8 * k + l] & ~(held_any[l] & held_pick[l][k]);
        lane_older[k] = lane_candidate[k] & older_half[(8 * k + l) / 2];
      end
      if (|lane_older) lane_candidate = lane_older;
      seen = 1'b0;
      for (int k = 0; k < 4; k++) begin
        lane_pick[l][k] = lane_candidate[k] & ~seen;
        seen = seen | lane_candidate[k];
      end
      lane_any[l] = seen;
      lane_zone[l] = |lane_older;
      lane_quarter[l] = '0;
      lane_bank[l] = '0;
      lane_row[l] = '0;
      for (int k = 0; k < 4; k++) begin
        lane_quarter[l] = lane_quarter[l] | (2'(k) & {2{lane_pick[l][k]}});
        lane_bank[l] = lane_bank[l] | (word_bank[8 * k + l] & {BANKS{lane_pick[l][k]}});
        lane_row[l] = lane_row[l] | (word_row[8 * k + l] & {ROW_W{lane_pick[l][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (rst) begin
        held_any[l] <= 1'b0;
      end else if (lost[l]) begin
        held_any[l] <= 1'b1;
      end else if (lane_grant[l] | ~held_any[l]) begin
        held_any[l] <= lane_any[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (lost[l]) begin
        held_zone[l] <= stage1_zone[l];
        held_pick[l] <= stage1_quarter[l];
        held_quarter[l] <= encode4(stage1_quarter[l]);
        held_bank[l] <= stage1_bank[l];
        held_row[l] <= stage1_row[l];
      end else if (lane_grant[l] | ~held_any[l]) begin
        held_zone[l] <= lane_zone[l];
        held_pick[l] <= lane_pick[l];
        held_quarter[l] <= lane_quarter[l];
        held_bank[l] <= lane_bank[l];
        held_row[l] <= lane_row[l];
      end
    end
  end

  // a bank serves the oldest lane that wants it
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic beaten;
      beaten = 1'b0;
      for (int k = 0; k < 8; k++) begin
        logic older;
        older = (held_zone[k] & ~held_zone[l])
              | ((held_zone[k] == held_zone[l]) & ({held_quarter[k], 3'(k)} < {held_quarter[l], 3'(l)}));
        if (k != l) beaten = beaten | (|(held_bank[k] & held_bank[l]) & older);
      end
      lane_grant[l] = held_any[l] & ~beaten;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_next[b] = 1'b0;
      row_next[b] = '0;
      for (int l = 0; l < 8; l++) begin
        read_next[b] = read_next[b] | (lane_grant[l] & held_bank[l][b]);
        row_next[b] = row_next[b] | (held_row[l] & {ROW_W{lane_grant[l] & held_bank[l][b]}});
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lost[l] = stage1_valid[l] & |(stage1_bank[l] & bank_wr_valid);
      displaced[l] = lost[l] & held_any[l] & ~lane_grant[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rd_row[b] <= row_next[b];
    end
  end

  // follow each read through the bank pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_rd_valid <= '0;
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      bank_rd_valid <= read_next;
      stage1_valid <= lane_grant;
      stage2_valid <= stage1_valid & ~lost;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      stage1_quarter[l] <= held_pick[l];
      stage2_quarter[l] <= stage1_quarter[l];
      stage1_bank[l] <= held_bank[l];
      stage1_row[l] <= held_row[l];
      stage1_zone[l] <= held_zone[l];
      stage2_bank[l] <= stage1_bank[l];
    end
  end

  // crossbar from the bank macros to the lanes
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_data[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_data[l] = lane_data[l] | (bank_rd_data[b] & {128{stage2_bank[l][b]}});
      end
    end
    for (int q = 0; q < WORDS; q++) begin
      arrive[q] = stage2_valid[q % 8] & stage2_quarter[q % 8][q / 8];
    end
  end

  // link packing
  // The decisions on the halves at the read pointer are taken one cycle
  // ahead, for each of the three steps the pointer can make, and kept in
  // registers beside the one-hot selects of the two halves.

  logic                  push_ready;
  logic                  push_after;
  logic                  second;
  logic                  first_start;
  logic                  first_full;
  logic                  second_start;
  logic                  second_full;
  logic                  emit1;
  logic [HALVES-1:0]     ready_next;
  logic [6:0]            ahead_ready;
  logic [5:0]            ahead_last;
  logic [3:0]            ahead_start;
  logic [3:0]            ahead_full;
  logic [HALVES-1:0]     ahead_zone [3];
  logic [2:0]            ahead_push;
  logic [2:0]            ahead_second;
  link_beat_t            push_beat;

  // A packet starts only when every half of it is in, so it leaves on
  // consecutive slots.
  function automatic logic complete(input logic [3:0] ready, input logic [2:0] last);
    complete = ready[0] & (last[0] | ready[1] & (last[1] | ready[2] & (last[2] | ready[3])));
  endfunction

  // A half allocated in this cycle was free, so it is not ready in the next
  // one, and its old start, last and full bits are never looked at.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      ready_next[h] = half_valid[h]
                    & ~(missing[2 * h] & ~arrive[2 * h])
                    & ~(missing[2 * h + 1] & ~arrive[2 * h + 1]);
    end
    for (int j = 0; j < 7; j++) begin
      logic [HALVES-1:0] ahead_at;
      ahead_at = rotate_halves(read_at, j);
      ahead_ready[j] = |(ready_next & ahead_at);
      if (j < 6) ahead_last[j] = |(half_last & ahead_at);
      if (j < 4) ahead_start[j] = |(half_start & ahead_at);
      if (j < 4) ahead_full[j] = |(half_full & ahead_at);
      if (j < 3) ahead_zone[j] = from_half(ahead_at);
    end
  end

  // The next half joins the beat when it continues the packet or starts a
  // complete one.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      ahead_push[e] = ahead_ready[e] & (~ahead_start[e] | complete(ahead_ready[e +: 4], ahead_last[e +: 3]));
      ahead_second[e] = ahead_ready[e + 1] & (~ahead_last[e] | complete(ahead_ready[e + 1 +: 4], ahead_last[e + 1 +: 3]));
    end
  end

  always_comb begin
    push_after = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if (2'(e) == 2'(emit1) + 2'(push)) push_after = ahead_push[e];
    end
  end

  assign push = push_ready;
  assign emit1 = push & second;
  assign half_emit = (read_at & {HALVES{push}}) | (second_at & {HALVES{emit1}});

  // read the two halves at the read pointer
  // The words are not masked with push, since a beat that is not pushed is
  // never presented.
  always_comb begin
    logic [3:0][127:0]     word;
    logic [1:0][15:0]      dest;
    logic [1:0][TAG_W-1:0] tag;
    logic [1:0][3:0]       count;
    word = '0;
    dest = '0;
    tag = '0;
    count = '0;
    for (int h = 0; h < HALVES; h++) begin
      word[0] = word[0] | (ring_word[2 * h] & {128{read_sel[h]}});
      word[1] = word[1] | (ring_word[2 * h + 1] & {128{read_full_sel[h]}});
      word[2] = word[2] | (ring_word[2 * h] & {128{second_sel[h]}});
      word[3] = word[3] | (ring_word[2 * h + 1] & {128{second_full_sel[h]}});
      dest[0] = dest[0] | (half_dest[h] & {16{read_sel[h]}});
      dest[1] = dest[1] | (half_dest[h] & {16{second_sel[h]}});
      tag[0] = tag[0] | (half_tag[h] & {TAG_W{read_sel[h]}});
      tag[1] = tag[1] | (half_tag[h] & {TAG_W{second_sel[h]}});
      count[0] = count[0] | (half_count[h] & {4{read_sel[h]}});
      count[1] = count[1] | (half_count[h] & {4{second_sel[h]}});
    end
    push_beat.data[127:0] = word[0];
    push_beat.data[255:128] = word[1] & {128{first_full}};
    push_beat.data[383:256] = word[2] & {128{second}};
    push_beat.data[511:384] = word[3] & {128{second_full}};
    push_beat.keep = {emit1, push};
    push_beat.start = {emit1 & second_start, push & first_start};
    push_beat.dest = {dest[1] & {16{second_start}}, dest[0] & {16{first_start}}};
    push_beat.tag = {tag[1] & {TAG_W{second_start}}, tag[0] & {TAG_W{first_start}}};
    push_beat.count = {count[1] & {4{second_start}}, count[0] & {4{first_start}}};
  end

  // The ring multiplexers take their selects from copies of the read
  // pointers that have no reset, so synthesis keeps them apart and the
  // pointers themselves drive only the decision logic. The pointers hold
  // still during reset, so the copies are right by the time it ends. The
  // second word of each half has its own copy, cleared where the half is
  // not full. That uses the full bit of the current cycle, which is safe
  // because a half allocated in this cycle is not pushed in the next one.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (2'(e) == 2'(emit1) + 2'(push)) begin
        read_sel <= rotate_halves(read_at, e);
        second_sel <= rotate_halves(second_at, e);
        read_full_sel <= rotate_halves(read_at, e) & half_full;
        second_full_sel <= rotate_halves(second_at, e) & half_full;
      end
    end
  end

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      write_at <= HALVES'(1);
      read_at <= HALVES'(1);
      second_at <= HALVES'(2);
      older_half <= '1;
      used <= '0;
      room <= '1;
      second <= 1'b0;
      first_start <= 1'b0;
      first_full <= 1'b0;
      second_start <= 1'b0;
      second_full <= 1'b0;
      pending <= '0;
      missing <= '0;
      half_valid <= '0;
      half_start <= '0;
      half_last <= '0;
      half_full <= '0;
    end else begin
      if (load) begin
        for (int i = 1; i <= 4; i++) begin
          if (head_need[i]) write_at <= rotate_halves(write_at, i);
        end
      end
      for (int e = 0; e < 3; e++) begin
        if (2'(e) == 2'(emit1) + 2'(push)) begin
          read_at <= rotate_halves(read_at, e);
          second_at <= rotate_halves(second_at, e);
          older_half <= ahead_zone[e];
          used <= used_after[e];
          room <= room_after[e];
          second <= ahead_second[e];
          first_start <= ahead_start[e];
          first_full <= ahead_full[e];
          second_start <= ahead_second[e] & ahead_start[e + 1];
          second_full <= ahead_second[e] & ahead_full[e + 1];
        end
      end
      for (int q = 0; q < WORDS; q++) begin
        if (alloc_words[q]) begin
          pending[q] <= 1'b1;
          missing[q] <= 1'b1;
        end else begin
          if (lane_grant[q % 8] & held_pick[q % 8][q / 8]) pending[q] <= 1'b0;
          if (displaced[q % 8] & held_pick[q % 8][q / 8]) pending[q] <= 1'b1;
          if (arrive[q]) missing[q] <= 1'b0;
        end
      end
      half_valid <= (half_valid & ~half_emit) | alloc_halves;
      for (int h = 0; h < HALVES; h++) begin
        if (alloc_halves[h]) begin
          half_start[h] <= alloc_start[h];
          half_last[h] <= alloc_last[h];
          half_full[h] <= ~alloc_last[h] | ~head_odd;
        end
      end
    end
  end

  // output entries
  // The two beat registers form a FIFO. Each loads on its own registered
  // write enable, and the link shows the entry at the registered head, so
  // the ready pin reaches only the pointer and count flops. The show
  // selects are kept per slot and qualified with the slots that the entry
  // fills, so the copies differ and synthesis keeps them apart. A slot that
  // is not filled is zero in the entry, so it is still zero on the link.
  // The operand half of each slot has its own select, also cleared while
  // no beat is valid, so the two copies differ.
  logic [1:0]       load_entry;
  logic [1:0]       fill_at;
  logic [1:0]       head_at;
  logic             pop;
  logic [1:0]       fill_at_next;
  logic [1:0]       head_at_next;
  logic [1:0]       occupancy_next;
  logic             push_ready_next;
  logic [3:0]       push_fill;
  logic [3:0]       entry_fill [2];
  logic [3:0]       entry_fill_next [2];
  logic [3:0][1:0]  show;
  logic [3:0][1:0]  show_operand;
  link_beat_t       entry_beat [2];

  for (genvar k = 0; k < 2; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (load_entry[k]) entry_beat[k] <= push_beat;
    end
  end

  assign pop = m_pkt_ready & ~stage_empty;
  assign fill_at_next = push ? {fill_at[0], fill_at[1]} : fill_at;
  assign head_at_next = pop ? {head_at[0], head_at[1]} : head_at;
  assign push_fill = {second_full, second, first_full, 1'b1};

  always_comb begin
    occupancy_next = occupancy;
    if (push & ~pop) occupancy_next = occupancy + 2'd1;
    if (pop & ~push) occupancy_next = occupancy - 2'd1;
    for (int k = 0; k < 2; k++) begin
      entry_fill_next[k] = load_entry[k] ? push_fill : entry_fill[k];
    end
  end

  assign push_ready_next = push_after & (occupancy_next != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_pkt_valid <= 1'b0;
      occupancy <= '0;
      push_ready <= 1'b0;
      fill_at <= 2'b01;
      head_at <= 2'b01;
      load_entry <= '0;
      entry_fill <= '{default: '0};
      show <= '0;
      show_operand <= '0;
    end else begin
      m_pkt_valid <= occupancy_next != 2'd0;
      occupancy <= occupancy_next;
      push_ready <= push_ready_next;
      fill_at <= fill_at_next;
      head_at <= head_at_next;
      load_entry <= fill_at_next & {2{push_ready_next}};
      entry_fill <= entry_fill_next;
      for (int slot = 0; slot < 4; slot++) begin
        for (int k = 0; k < 2; k++) begin
          show[slot][k] <= head_at_next[k] & entry_fill_next[k][slot];
          show_operand[slot][k] <= head_at_next[k] & entry_fill_next[k][slot] & (occupancy_next != 2'd0);
        end
      end
    end
  end

  // show the head entry, the sideband of each half with its first slot
  always_comb begin
    m_pkt_data = '0;
    m_pkt_keep = '0;
    m_pkt_start = '0;
    m_pkt_dest = '0;
    m_pkt_tag = '0;
    m_pkt_count = '0;
    for (int k = 0; k < 2; k++) begin
      for (int slot = 0; slot < 4; slot++) begin
        m_pkt_data[128 * slot +: 64] = m_pkt_data[128 * slot +: 64]
                                     | (entry_beat[k].data[128 * slot +: 64] & {64{show_operand[slot][k]}});
        m_pkt_data[128 * slot + 64 +: 64] = m_pkt_data[128 * slot + 64 +: 64]
                                          | (entry_beat[k].data[128 * slot + 64 +: 64] & {64{show[slot][k]}});
      end
      for (int h = 0; h < 2; h++) begin
        logic shown;
        shown = show[2 * h][k];
        m_pkt_keep[h] = m_pkt_keep[h] | (entry_beat[k].keep[h] & shown);
        m_pkt_start[h] = m_pkt_start[h] | (entry_beat[k].start[h] & shown);
        m_pkt_dest[16 * h +: 16] = m_pkt_dest[16 * h +: 16] | (entry_beat[k].dest[16 * h +: 16] & {16{shown}});
        m_pkt_tag[8 * h +: 8] = m_pkt_tag[8 * h +: 8] | (entry_beat[k].tag[8 * h +: 8] & {8{shown}});
        m_pkt_count[4 * h +: 4] = m_pkt_count[4 * h +: 4] | (entry_beat[k].count[4 * h +: 4] & {4{shown}});
      end
    end
  end

  assign stage_empty = occupancy == 2'd0;

endmodule
