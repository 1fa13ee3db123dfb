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

  output logic                        ev_packet_sent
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
  logic [QUEUE-1:0]      queue_write;
  descriptor_t           queue_desc [QUEUE];
  logic [TAG_W-1:0]      queue_tag [QUEUE];
  descriptor_t           head_desc;
  logic [TAG_W-1:0]      head_tag;
  logic                  load;
  logic                  tag_given;
  logic                  push;
  logic                  s_valid;
  logic                  skid_empty;
  logic                  output_empty;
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

  assign head_desc = queue_desc[queue_rd[QUEUE_W-1:0]];
  assign head_tag = queue_tag[queue_rd[QUEUE_W-1:0]];
  assign queue_wr_next = queue_wr + (QUEUE_W + 1)'(queue_push);
  assign queue_rd_next = queue_rd + (QUEUE_W + 1)'(load);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr <= '0;
      queue_tg <= '0;
      tagged_count <= '0;
      queue_untagged <= 1'b0;
      queue_rd <= '0;
      desc_ready <= 1'b0;
    end else begin
      queue_wr <= queue_wr_next;
      queue_tg <= queue_tg + (QUEUE_W + 1)'(tag_given);
      queue_untagged <= queue_wr_next != queue_tg + (QUEUE_W + 1)'(tag_given);
      tagged_count <= tagged_count + (QUEUE_W + 1)'(tag_given) - (QUEUE_W + 1)'(load);
      queue_rd <= queue_rd_next;
      desc_ready <= (queue_wr_next - queue_rd_next) != (QUEUE_W + 1)'(QUEUE);
    end
  end

  // tags and element map

  logic             pair;
  logic [15:0]      rsp_low;
  logic [15:0]      rsp_high;
  logic [15:0]      outstanding_low;
  logic [15:0]      release_high;
  logic [15:0]      take_group;
  logic             pool_take;
  logic             pool_valid;
  logic [TAG_W-1:0] pool_tag;
  logic             refill;
  logic             take;
  logic [TAGS-1:0]  free_tags;
  logic [TAGS-1:0]  search_tags;
  logic [15:0]      group_any;
  logic [15:0]      group_pick;
  logic [15:0]      group_lowest [16];
  logic [15:0]      bit_pick;
  logic             found_valid;
  logic [15:0]      found_group;
  logic [15:0]      found_bit;
  logic [TAGS-1:0]  take_mask;
  logic [TAGS-1:0]  release_mask;
  logic [TAGS-1:0]  sent_mask;
  logic [TAGS-1:0]  answered_mask;

  // decode the response tag in two halves
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rsp_low[i] = rsp_tag[3:0] == 4'(i);
      rsp_high[i] = rsp_valid & (rsp_tag[7:4] == 4'(i));
    end
    for (int g = 0; g < 16; g++) begin
      outstanding_low[g] = |(tag_outstanding[16 * g +: 16] & rsp_low);
    end
  end

  // Fold the wide enables into the group decode, so each drives 16 gates.
  assign release_high = rsp_high & {16{~queue_untagged}};
  assign take_group = found_group & {16{take}};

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
  assign tag_given = queue_untagged & (pair | (~rsp_valid & pool_valid));
  assign pool_take = queue_untagged & ~rsp_valid & pool_valid;
  assign refill = ~pool_valid | pool_take;
  assign take = refill & found_valid;

  // The descriptor waiting for a tag is copied into the map word register
  // as it comes up, from the queue entry or from the sorter.
  always_ff @(posedge clk) begin
    descriptor_t waiting [2];
    for (int step = 0; step < 2; step++) begin
      logic [QUEUE_W-1:0] entry;
      entry = queue_tg[QUEUE_W-1:0] + QUEUE_W'(step);
      waiting[step] = (queue_push && queue_wr[QUEUE_W-1:0] == entry) ? desc : queue_desc[entry];
    end
    map_wdata <= '0;
    map_wdata.index <= waiting[tag_given].index;
    map_wdata.count <= waiting[tag_given].count;
    map_wdata.slot <= waiting[tag_given].slot;
  end

  always_ff @(posedge clk) begin
    if (map_we) queue_tag[queue_tg[QUEUE_W-1:0]] <= map_addr;
  end

  // The search runs a cycle ahead of the pool and skips the tag it found
  // last, so its registered result is free whether or not the pool took it.
  // Every group finds its lowest free tag while the lowest group is chosen.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        search_tags[16 * g + i] = free_tags[16 * g + i] & ~(found_group[g] & found_bit[i]);
        take_mask[16 * g + i] = take_group[g] & found_bit[i];
      end
      group_any[g] = |search_tags[16 * g +: 16];
      group_lowest[g] = lowest16(search_tags[16 * g +: 16]);
    end
    group_pick = lowest16(group_any);
    bit_pick = '0;
    for (int g = 0; g < 16; g++) begin
      bit_pick = bit_pick | (group_lowest[g] & {16{group_pick[g]}});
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
      free_tags <= (free_tags & ~take_mask) | release_mask;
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
  // output stage, so the ready pin still reaches nothing but the load
  // enables.
  logic [1:0]        occupancy;
  logic [1:0]        prev_occupancy;
  logic              prev_push;
  logic [1:0]        prev_start;
  logic [15:0]       prev_tag;
  logic              taken;
  logic [1:0]        taken_start;
  logic [1:0][15:0]  sent_high;
  logic [4:0]        sent_pending;
  logic [4:0]        sent_total;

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
      sent_pending <= '0;
    end else begin
      prev_occupancy <= occupancy;
      prev_push <= push;
      tag_outstanding <= (tag_outstanding & ~answered_mask) | sent_mask;
      sent_pending <= sent_total - 5'(ev_packet_sent);
    end
  end

  // Two packets can start in one beat, so the event is spread over cycles.
  assign sent_total = sent_pending + 5'(taken_start[0]) + 5'(taken_start[1]);
  assign ev_packet_sent = (sent_pending != 5'd0) | (|taken_start);

  // assembly ring
  // A packet takes ceil(count / 2) consecutive halves of the ring, so ring
  // word q holds packet element q - 2 * base and is always written from
  // crossbar lane q mod 8. Both ring pointers are kept one-hot.

  logic [HALVES-1:0]       write_at;
  logic [HALVES-1:0]       read_at;
  logic [HALVES-1:0]       second_at;
  logic [4:0]              used;
  logic [4:1]              room;
  logic [4:1]              head_need;
  logic [7:0]              head_fill;
  logic                    head_odd;
  logic [4:0]              added;
  logic [4:0]              used_after [3];
  logic [4:1]              room_after [3];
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
    count = load ? queue_desc[2'(queue_rd[QUEUE_W-1:0] + 2'd1)].count : head_desc.count;
    for (int n = 1; n <= 4; n++) begin
      head_need[n] <= (count + 4'd1) >> 1 == 4'(n);
    end
    for (int j = 0; j < 8; j++) begin
      head_fill[j] <= count > 4'(j);
    end
    head_odd <= count[0];
  end

  assign load = queue_tagged & |(head_need & room);
  assign added = load ? {head_need, 1'b0} : 5'b00001;

  // occupancy and room after each number of emitted halves
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      used_after[e] = '0;
      room_after[e] = '0;
      for (int a = 0; a <= 4; a++) begin
        logic [4:0] step;
        step = used + 5'(a) - 5'(e);
        used_after[e] = used_after[e] | (step & {5{added[a]}});
        for (int n = 1; n <= 4; n++) begin
          room_after[e][n] = room_after[e][n] | (added[a] & (6'(step) + 6'(n) <= 6'(HALVES)));
        end
      end
    end
  end

  // place the new packet at the write pointer, half i of it at write_at + i
  always_comb begin
    alloc_words = '0;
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
          alloc_words[2 * h + w] = alloc_words[2 * h + w] | (load & base & head_fill[2 * i + w]);
          alloc_index[2 * h + w] = alloc_index[2 * h + w] | (head_desc.index[2 * i + w] & {INDEX_W{base}});
        end
      end
    end
  end

  // row and bank of each element, loaded once per packet
  always_ff @(posedge clk) begin
    for (int q = 0; q < WORDS; q++) begin
      if (alloc_words[q]) begin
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
  link_beat_t            s_beat;
  link_beat_t            o_beat;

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
      word[0] = word[0] | (ring_word[2 * h] & {128{read_at[h]}});
      word[1] = word[1] | (ring_word[2 * h + 1] & {128{read_at[h]}});
      word[2] = word[2] | (ring_word[2 * h] & {128{second_at[h]}});
      word[3] = word[3] | (ring_word[2 * h + 1] & {128{second_at[h]}});
      dest[0] = dest[0] | (half_dest[h] & {16{read_at[h]}});
      dest[1] = dest[1] | (half_dest[h] & {16{second_at[h]}});
      tag[0] = tag[0] | (half_tag[h] & {TAG_W{read_at[h]}});
      tag[1] = tag[1] | (half_tag[h] & {TAG_W{second_at[h]}});
      count[0] = count[0] | (half_count[h] & {4{read_at[h]}});
      count[1] = count[1] | (half_count[h] & {4{second_at[h]}});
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

  // output and skid registers
  // The ready pin reaches only the load enables of the output register,
  // through one OR gate. Each half of the beat takes its select and its
  // enables from its own copy of the valid flags.
  always_ff @(posedge clk) begin
    if (m_pkt_ready | ~m_pkt_valid) begin
      o_beat.data[255:0] <= s_valid ? s_beat.data[255:0] : push_beat.data[255:0];
    end
    if (m_pkt_ready | output_empty) begin
      o_beat.data[511:256] <= skid_empty ? push_beat.data[511:256] : s_beat.data[511:256];
      o_beat.keep <= skid_empty ? push_beat.keep : s_beat.keep;
      o_beat.start <= skid_empty ? push_beat.start : s_beat.start;
      o_beat.dest <= skid_empty ? push_beat.dest : s_beat.dest;
      o_beat.tag <= skid_empty ? push_beat.tag : s_beat.tag;
      o_beat.count <= skid_empty ? push_beat.count : s_beat.count;
    end
    if (!s_valid) s_beat.data[255:0] <= push_beat.data[255:0];
    if (skid_empty) begin
      s_beat.data[511:256] <= push_beat.data[511:256];
      s_beat.keep <= push_beat.keep;
      s_beat.start <= push_beat.start;
      s_beat.dest <= push_beat.dest;
      s_beat.tag <= push_beat.tag;
      s_beat.count <= push_beat.count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_pkt_valid <= 1'b0;
      s_valid <= 1'b0;
      output_empty <= 1'b1;
      skid_empty <= 1'b1;
      occupancy <= '0;
      push_ready <= 1'b0;
    end else begin
      // Take the enable of the stage flags from the beat count, so that
      // they are not left at the far end of the wide enable tree.
      if (m_pkt_ready | stage_empty) begin
        m_pkt_valid <= s_valid | push;
        s_valid <= 1'b0;
      end else if (push) begin
        s_valid <= 1'b1;
      end

      // Keep inverted copies of both flags for the upper half of the beat.
      // Their inputs differ, so synthesis does not merge them with the
      // flags they copy. The count of beats held and the next push decision
      // load on the same enable.
      if (m_pkt_ready | stage_empty) begin
        output_empty <= skid_empty & ~push;
        skid_empty <= 1'b1;
        occupancy <= {1'b0, ~skid_empty | push};
        push_ready <= push_after;
      end else begin
        if (push) skid_empty <= 1'b0;
        occupancy <= 2'd1 + {1'b0, ~skid_empty | push};
        push_ready <= skid_empty & ~push & push_after;
      end
    end
  end

  assign stage_empty = occupancy == 2'd0;

  assign m_pkt_data = o_beat.data;
  assign m_pkt_keep = o_beat.keep;
  assign m_pkt_start = o_beat.start;
  assign m_pkt_dest = o_beat.dest;
  assign m_pkt_tag = o_beat.tag;
  assign m_pkt_count = o_beat.count;

endmodule
