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

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    encode16 = '0;
    for (int i = 0; i < 16; i++) begin
      encode16 = encode16 | (4'(i) & {4{onehot[i]}});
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
  logic [QUEUE-1:0]      queue_write;
  descriptor_t           queue_desc [QUEUE];
  logic [TAG_W-1:0]      queue_tag [QUEUE];
  descriptor_t           head_desc;
  logic [TAG_W-1:0]      head_tag;
  logic                  load;
  logic                  push;
  logic                  s_valid;

  assign queue_push = desc_valid & desc_ready;
  assign queue_untagged = queue_tg != queue_wr;
  assign queue_tagged = queue_rd != queue_tg;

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
      queue_rd <= '0;
      desc_ready <= 1'b0;
    end else begin
      queue_wr <= queue_wr_next;
      queue_tg <= queue_tg + (QUEUE_W + 1)'(map_we);
      queue_rd <= queue_rd_next;
      desc_ready <= (queue_wr_next - queue_rd_next) != (QUEUE_W + 1)'(QUEUE);
    end
  end

  // tags and element map

  logic             pair;
  logic             release_tag;
  logic             pool_take;
  logic             pool_valid;
  logic [TAG_W-1:0] pool_tag;
  logic             refill;
  logic [TAGS-1:0]  free_tags;
  logic [15:0]      group_any;
  logic [15:0]      group_pick;
  logic [15:0]      group_bits;
  logic [15:0]      bit_pick;
  logic [TAGS-1:0]  take_mask;
  logic [TAGS-1:0]  release_mask;
  logic [TAGS-1:0]  sent_mask;
  logic [TAGS-1:0]  answered_mask;

  // A response always gets the map port. It pairs its tag with the waiting
  // descriptor in a read-and-write access, which returns the old entry.
  assign pair = rsp_valid & tag_outstanding[rsp_tag];
  assign map_ce = rsp_valid | (queue_untagged & pool_valid);
  assign map_we = queue_untagged & (pair | (~rsp_valid & pool_valid));
  assign map_addr = rsp_valid ? rsp_tag : pool_tag;
  assign pool_take = map_we & ~rsp_valid;
  assign release_tag = pair & ~queue_untagged;
  assign refill = ~pool_valid | pool_take;

  always_comb begin
    map_wdata = '0;
    map_wdata.index = queue_desc[queue_tg[QUEUE_W-1:0]].index;
    map_wdata.count = queue_desc[queue_tg[QUEUE_W-1:0]].count;
    map_wdata.slot = queue_desc[queue_tg[QUEUE_W-1:0]].slot;
  end

  always_ff @(posedge clk) begin
    if (map_we) queue_tag[queue_tg[QUEUE_W-1:0]] <= map_addr;
  end

  // find the lowest free tag, sixteen groups of sixteen
  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_tags[16 * g +: 16];
    end
    group_pick = lowest16(group_any);
    for (int g = 0; g < 16; g++) begin
      group_bits = group_bits | (free_tags[16 * g +: 16] & {16{group_pick[g]}});
    end
    bit_pick = lowest16(group_bits);
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        take_mask[16 * g + i] = refill & group_pick[g] & bit_pick[i];
      end
    end
  end

  always_comb begin
    release_mask = '0;
    answered_mask = '0;
    release_mask[rsp_tag] = release_tag;
    answered_mask[rsp_tag] = pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_tags <= '1;
      pool_valid <= 1'b0;
    end else begin
      free_tags <= (free_tags & ~take_mask) | release_mask;
      if (refill) pool_valid <= |group_any;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) pool_tag <= {encode16(group_pick), encode16(bit_pick)};
  end

  // A tag becomes outstanding when the beat that starts its packet is taken.
  // The transfer is found one cycle later from the output stage's own
  // occupancy, so the ready pin still reaches nothing but the load enables.
  logic              prev_valid;
  logic              prev_skid;
  logic              prev_push;
  logic [1:0]        prev_start;
  logic [15:0]       prev_tag;
  logic              taken;
  logic [1:0]        taken_start;
  logic [4:0]        sent_pending;
  logic [4:0]        sent_total;

  assign taken = (2'(prev_valid) + 2'(prev_skid) + 2'(prev_push)) != (2'(m_pkt_valid) + 2'(s_valid));
  assign taken_start = prev_start & {2{taken}};

  always_comb begin
    sent_mask = '0;
    sent_mask[prev_tag[7:0]] = taken_start[0];
    sent_mask[prev_tag[15:8]] = sent_mask[prev_tag[15:8]] | taken_start[1];
  end

  always_ff @(posedge clk) begin
    prev_start <= m_pkt_start;
    prev_tag <= m_pkt_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
      prev_skid <= 1'b0;
      prev_push <= 1'b0;
      tag_outstanding <= '0;
      sent_pending <= '0;
    end else begin
      prev_valid <= m_pkt_valid;
      prev_skid <= s_valid;
      prev_push <= push;
      tag_outstanding <= (tag_outstanding & ~answered_mask) | sent_mask;
      sent_pending <= sent_total - 5'(ev_packet_sent);
    end
  end

  // Two packets can start in one beat, so the event is spread over cycles.
  assign sent_total = sent_pending + 5'(taken_start[0]) + 5'(taken_start[1]);
  assign ev_packet_sent = sent_total != 5'd0;

  // assembly ring
  // A packet takes ceil(count / 2) consecutive halves of the ring, so ring
  // word q holds packet element q - 2 * base and is always written from
  // crossbar lane q mod 8.
  localparam int HALVES = 16;
  localparam int WORDS = 2 * HALVES;

  logic [4:0]              write_half;
  logic [4:0]              read_half;
  logic [4:0]              used;
  logic [4:0]              need;
  logic [4:0]              emitted;
  logic [7:0]              position_mask;
  logic [WORDS-1:0]        alloc_words;
  logic [HALVES-1:0]       alloc_halves;
  logic [HALVES-1:0]       alloc_start;
  logic [HALVES-1:0]       alloc_last;
  logic [7:0][INDEX_W-1:0] rotated_index;
  logic [WORDS-1:0]        pending;
  logic [WORDS-1:0]        missing;
  logic [WORDS-1:0]        arrive;
  logic [HALVES-1:0]       half_valid;
  logic [HALVES-1:0]       half_start;
  logic [HALVES-1:0]       half_last;
  logic [HALVES-1:0]       half_full;
  logic [HALVES-1:0]       half_emit;
  logic [ROW_W-1:0]        word_row [WORDS];
  logic [2:0]              word_bank [WORDS];
  logic [127:0]            ring_word [WORDS];
  logic [15:0]             half_dest [HALVES];
  logic [TAG_W-1:0]        half_tag [HALVES];
  logic [3:0]              half_count [HALVES];
  logic [7:0][127:0]       lane_data;

  function automatic logic [WORDS-1:0] rotate_words(input logic [WORDS-1:0] bits, input logic [4:0] shift);
    rotate_words = (bits << shift) | (bits >> (6'(WORDS) - 6'(shift)));
  endfunction

  function automatic logic [HALVES-1:0] rotate_halves(input logic [HALVES-1:0] bits, input logic [3:0] shift);
    rotate_halves = (bits << shift) | (bits >> (5'(HALVES) - 5'(shift)));
  endfunction

  assign need = 5'((head_desc.count + 4'd1) >> 1);
  assign load = queue_tagged & (used + need <= 5'(HALVES));

  // place the new packet at the write pointer
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      position_mask[j] = 4'(j) < head_desc.count;
    end
    alloc_words = rotate_words(WORDS'(position_mask), {write_half[3:0], 1'b0}) & {WORDS{load}};
    alloc_halves = rotate_halves(HALVES'((16'd1 << need) - 16'd1), write_half[3:0]) & {HALVES{load}};
    alloc_start = rotate_halves(HALVES'(1), write_half[3:0]) & {HALVES{load}};
    alloc_last = rotate_halves(HALVES'(16'd1 << (need - 5'd1)), write_half[3:0]) & {HALVES{load}};
    for (int l = 0; l < 8; l++) begin
      rotated_index[l] = head_desc.index[3'(l - 2 * int'(write_half[1:0]))];
    end
  end

  // row and bank of each element, loaded once per packet
  always_ff @(posedge clk) begin
    for (int q = 0; q < WORDS; q++) begin
      if (alloc_words[q]) begin
        word_row[q] <= {head_desc.slot, rotated_index[q % 8][4:3]};
        word_bank[q] <= rotated_index[q % 8][2:0];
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

  logic [WORDS-1:0]   older_zone;
  logic [3:0]         lane_pick [8];
  logic [7:0]         lane_any;
  logic [7:0]         lane_zone;
  logic [7:0]         lane_grant;
  logic [1:0]         lane_quarter [8];
  logic [2:0]         lane_bank [8];
  logic [ROW_W-1:0]   lane_row [8];
  logic [7:0]         stage1_valid;
  logic [7:0]         stage2_valid;
  logic [7:0]         stage3_valid;
  logic [1:0]         stage1_quarter [8];
  logic [1:0]         stage2_quarter [8];
  logic [1:0]         stage3_quarter [8];
  logic [2:0]         stage1_bank [8];
  logic [2:0]         stage2_bank [8];
  logic [2:0]         stage3_bank [8];

  // words at or after the read pointer are older than those before it
  always_comb begin
    for (int q = 0; q < WORDS; q++) begin
      older_zone[q] = 5'(q) >= {read_half[3:0], 1'b0};
    end
  end

  // pick the oldest pending word of each lane
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [3:0] lane_candidate;
      logic [3:0] lane_older;
      logic       seen;
      for (int k = 0; k < 4; k++) begin
        lane_candidate[k] = pending[8 * k + l];
        lane_older[k] = lane_candidate[k] & older_zone[8 * k + l];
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
        lane_bank[l] = lane_bank[l] | (word_bank[8 * k + l] & {3{lane_pick[l][k]}});
        lane_row[l] = lane_row[l] | (word_row[8 * k + l] & {ROW_W{lane_pick[l][k]}});
      end
    end
  end

  // A bank serves the oldest lane that wants it, unless the sorter writes
  // it in this cycle. The write is checked last because it comes from the
  // far end of the strip.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic beaten;
      beaten = 1'b0;
      for (int k = 0; k < 8; k++) begin
        logic older;
        older = (lane_zone[k] & ~lane_zone[l])
              | ((lane_zone[k] == lane_zone[l]) & ({lane_quarter[k], 3'(k)} < {lane_quarter[l], 3'(l)}));
        if (k != l) beaten = beaten | (lane_any[k] & (lane_bank[k] == lane_bank[l]) & older);
      end
      lane_grant[l] = lane_any[l] & ~beaten & ~bank_wr_valid[lane_bank[l]];
    end
  end

  always_comb begin
    bank_rd_valid = '0;
    bank_rd_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < 8; l++) begin
        bank_rd_valid[b] = bank_rd_valid[b] | (lane_grant[l] & (lane_bank[l] == 3'(b)));
        bank_rd_row[b] = bank_rd_row[b] | (lane_row[l] & {ROW_W{lane_grant[l] & (lane_bank[l] == 3'(b))}});
      end
    end
  end

  // follow each read through the bank pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      stage3_valid <= '0;
    end else begin
      stage1_valid <= lane_grant;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      stage1_quarter[l] <= lane_quarter[l];
      stage2_quarter[l] <= stage1_quarter[l];
      stage3_quarter[l] <= stage2_quarter[l];
      stage1_bank[l] <= lane_bank[l];
      stage2_bank[l] <= stage1_bank[l];
      stage3_bank[l] <= stage2_bank[l];
    end
  end

  // crossbar from the bank output registers to the lanes
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_data[l] = bank_rd_data[stage3_bank[l]];
    end
    for (int q = 0; q < WORDS; q++) begin
      arrive[q] = stage3_valid[q % 8] & (stage3_quarter[q % 8] == 2'(q / 8));
    end
  end

  // link packing

  logic                  emit1;
  logic [HALVES-1:0]     ready;
  logic [HALVES-1:0]     first_at;
  logic [HALVES-1:0]     second_at;
  logic [4:0]            ready_ahead;
  logic [3:0]            last_ahead;
  logic [1:0]            start_ahead;
  logic                  complete0;
  logic                  complete1;
  link_beat_t            push_beat;
  link_beat_t            s_beat;
  link_beat_t            o_beat;

  // look at the five halves from the read pointer on
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      ready[h] = half_valid[h] & ~missing[2 * h] & ~missing[2 * h + 1];
    end
    first_at = rotate_halves(HALVES'(1), read_half[3:0]);
    second_at = rotate_halves(HALVES'(2), read_half[3:0]);
    for (int i = 0; i < 5; i++) begin
      logic [HALVES-1:0] ahead_at;
      ahead_at = rotate_halves(HALVES'(1), read_half[3:0] + 4'(i));
      ready_ahead[i] = |(ready & ahead_at);
      if (i < 4) last_ahead[i] = |(half_last & ahead_at);
      if (i < 2) start_ahead[i] = |(half_start & ahead_at);
    end
  end

  // A packet starts only when every half of it is in, so it leaves on
  // consecutive slots. The next half joins the beat when it continues the
  // packet or starts a complete one.
  assign complete0 = ready_ahead[0] & (last_ahead[0] | ready_ahead[1] & (last_ahead[1] | ready_ahead[2] & (last_ahead[2] | ready_ahead[3])));
  assign complete1 = ready_ahead[1] & (last_ahead[1] | ready_ahead[2] & (last_ahead[2] | ready_ahead[3] & (last_ahead[3] | ready_ahead[4])));
  assign push = ~s_valid & ready_ahead[0] & (~start_ahead[0] | complete0);
  assign emit1 = push & ready_ahead[1] & (~last_ahead[0] | complete1);
  assign emitted = 5'(push) + 5'(emit1);
  assign half_emit = (first_at & {HALVES{push}}) | (second_at & {HALVES{emit1}});

  // read the two halves at the read pointer
  logic [3:0] first_half;
  logic [3:0] second_half;

  assign first_half = read_half[3:0];
  assign second_half = read_half[3:0] + 4'd1;

  always_comb begin
    logic start0;
    logic start1;
    start0 = push & start_ahead[0];
    start1 = emit1 & start_ahead[1];
    push_beat.data[127:0] = ring_word[{first_half, 1'b0}] & {128{push}};
    push_beat.data[255:128] = ring_word[{first_half, 1'b1}] & {128{push & half_full[first_half]}};
    push_beat.data[383:256] = ring_word[{second_half, 1'b0}] & {128{emit1}};
    push_beat.data[511:384] = ring_word[{second_half, 1'b1}] & {128{emit1 & half_full[second_half]}};
    push_beat.keep = {emit1, push};
    push_beat.start = {start1, start0};
    push_beat.dest = {half_dest[second_half] & {16{start1}}, half_dest[first_half] & {16{start0}}};
    push_beat.tag = {half_tag[second_half] & {TAG_W{start1}}, half_tag[first_half] & {TAG_W{start0}}};
    push_beat.count = {half_count[second_half] & {4{start1}}, half_count[first_half] & {4{start0}}};
  end

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= '0;
      read_half <= '0;
      used <= '0;
      pending <= '0;
      missing <= '0;
      half_valid <= '0;
      half_start <= '0;
      half_last <= '0;
      half_full <= '0;
    end else begin
      if (load) write_half <= write_half + need;
      read_half <= read_half + emitted;
      used <= used + (load ? need : 5'd0) - emitted;
      for (int q = 0; q < WORDS; q++) begin
        if (alloc_words[q]) begin
          pending[q] <= 1'b1;
          missing[q] <= 1'b1;
        end else begin
          if (lane_grant[q % 8] & (lane_quarter[q % 8] == 2'(q / 8))) pending[q] <= 1'b0;
          if (arrive[q]) missing[q] <= 1'b0;
        end
      end
      half_valid <= (half_valid & ~half_emit) | alloc_halves;
      for (int h = 0; h < HALVES; h++) begin
        if (alloc_halves[h]) begin
          half_start[h] <= alloc_start[h];
          half_last[h] <= alloc_last[h];
          half_full[h] <= ~alloc_last[h] | ~head_desc.count[0];
        end
      end
    end
  end


  // output and skid registers


  always_ff @(posedge clk) begin
    // the ready pin reaches only this load enable, through one OR gate
    if (m_pkt_ready | ~m_pkt_valid) o_beat <= s_valid ? s_beat : push_beat;
    if (!s_valid) s_beat <= push_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_pkt_valid <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (m_pkt_ready | ~m_pkt_valid) m_pkt_valid <= s_valid | push;
      if (m_pkt_ready | ~m_pkt_valid) s_valid <= 1'b0;
      else if (push) s_valid <= 1'b1;
    end
  end

  assign m_pkt_data = o_beat.data;
  assign m_pkt_keep = o_beat.keep;
  assign m_pkt_start = o_beat.start;
  assign m_pkt_dest = o_beat.dest;
  assign m_pkt_tag = o_beat.tag;
  assign m_pkt_count = o_beat.count;

endmodule
