// Response scatter

module ave_scatter
  import ave_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_en,
  input  logic [511:0]                s_rsp_data,
  input  logic [TAG_W-1:0]            s_rsp_tag,
  input  logic                        s_rsp_valid,
  output logic                        s_rsp_ready,
  output logic                        rsp_valid,
  output logic [TAG_W-1:0]            rsp_tag,
  input  logic [TAGS-1:0]             tag_outstanding,
  // verilator lint_off UNUSEDSIGNAL
  input  map_entry_t                  map_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        count_valid,
  output logic [SLOT_W-1:0]           count_slot,
  output logic [3:0]                  count_elements,
  input  logic                        ret_rd_valid,
  output logic [BANKS-1:0]            ret_wr_valid,
  output logic [BANKS-1:0][ROW_W-1:0] ret_wr_row,
  output logic [BANKS-1:0][63:0]      ret_wr_data,
  input  logic [SLOT_W-1:0]           line_busy_slot,
  output logic [3:0]                  line_busy,
  output logic                        ev_response_accepted,
  output logic                        ev_response_dropped
);

  localparam int ENTRIES = 6;
  localparam int LANES = 8;
  localparam int STAGES = 3;

  typedef logic [LANES-1:0][INDEX_W-1:0] lane_index_t;

  // one element map entry as the scatter keeps it
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [3:0]        count;
    lane_index_t       index;
  } packet_map_t;

  // lanes below the packet's element count
  function automatic logic [LANES-1:0] lane_mask(logic [3:0] count);
    logic [LANES-1:0] mask;
    for (int j = 0; j < LANES; j++) begin
      mask[j] = count > 4'(j);
    end
    return mask;
  endfunction

  // lines that a set of lanes touches
  function automatic logic [3:0] lane_lines(logic [LANES-1:0] lanes, lane_index_t index);
    logic [3:0] lines;
    for (int l = 0; l < 4; l++) begin
      lines[l] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        lines[l] = lines[l] | (lanes[j] & (index[j][4:3] == 2'(l)));
      end
    end
    return lines;
  endfunction

  // lowest lane of a set of lanes
  function automatic logic [LANES-1:0] lowest_lane(logic [LANES-1:0] lanes);
    logic [LANES-1:0] first;
    logic             seen;
    seen = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      first[j] = lanes[j] & ~seen;
      seen = seen | lanes[j];
    end
    return first;
  endfunction

  // response link registers
  logic                               took;
  logic                               valid_sampled;
  logic                               input_clk;
  logic [TAG_W-1:0]                   input_tag;
  logic [15:0]                        tag_low;
  logic [15:0]                        tag_high;
  logic [15:0]                        group_outstanding;
  logic                               outstanding;
  logic                               held;
  logic [1:0]                         held_age;
  logic                               held_fresh;

  // wait pipeline, stage 0 being the input register
  logic [STAGES-1:0]                  stage_full;
  logic [STAGES-1:0]                  stage_occupied;
  logic [STAGES-1:0]                  stage_fresh;
  logic [STAGES-1:0][1:0]             stage_age;
  logic [STAGES-1:0]                  stage_move;
  logic [STAGES-1:0]                  stage_full_next;
  logic [STAGES-1:0]                  stage_map_load;
  logic [STAGES-1:1]                  stage_data_load;
  logic [STAGES-1:0][LANES-1:0][63:0] stage_data;
  packet_map_t [STAGES-1:0]           stage_map;
  packet_map_t [STAGES-1:0]           stage_map_source;
  logic [STAGES-1:0][3:0]             stage_lines;
  logic [3:0]                         busy_next;
  packet_map_t                        arriving_map;
  logic                               map_due;
  logic                               input_next;
  logic                               entries_full;
  logic                               entries_full_if_read;
  logic                               ready_next;

  // staging entries
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0][LANES-1:0]      entry_pending;
  logic [ENTRIES-1:0][SLOT_W-1:0]     entry_slot;
  lane_index_t [ENTRIES-1:0]          entry_index;
  logic [ENTRIES-1:0][BANKS-1:0][LANES-1:0] entry_bank_lanes;
  logic [ENTRIES-1:0][LANES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]    entry_older;
  logic [ENTRIES-1:0]                 entry_target;
  logic [ENTRIES-1:0]                 entry_alloc;
  logic [ENTRIES-1:0]                 entry_done;
  logic [ENTRIES-1:0]                 entry_valid_next;
  logic [ENTRIES-1:0]                 target_next;
  logic [ENTRIES-1:0]                 target_if_read;
  logic [ENTRIES-1:0]                 target_if_idle;
  logic [ENTRIES-1:0]                 valid_if_read;
  logic [ENTRIES-1:0]                 valid_if_idle;
  logic [ENTRIES-1:0][3:0]            entry_lines;
  logic                               all_valid;
  packet_map_t                        entry_map_source;
  logic [LANES-1:0]                   alloc_lanes;
  logic [ENTRIES-1:0]                 entry_new;

  // steering
  logic [ENTRIES-1:0][BANKS-1:0][LANES-1:0] entry_head;
  logic [ENTRIES-1:0][BANKS-1:0][LANES-1:0] entry_second;
  logic [ENTRIES-1:0][BANKS-1:0]            entry_more;
  logic [ENTRIES-1:0][BANKS-1:0]            entry_third;
  logic [ENTRIES-1:0][BANKS-1:0]            first_more;
  logic [ENTRIES-1:0][BANKS-1:0]            entry_request;
  logic [ENTRIES-1:0][BANKS-1:0]            entry_wins;
  logic [ENTRIES-1:0][BANKS-1:0]            entry_grant;
  logic [ENTRIES-1:0][BANKS-1:0]            request_kept;
  logic [ENTRIES-1:0][BANKS-1:0]            request_next;
  logic [ENTRIES-1:0][BANKS-1:0]            wins_next;
  logic [ENTRIES-1:0][BANKS-1:0][63:0]      head_data;
  logic [ENTRIES-1:0][BANKS-1:0][1:0]       head_line;
  logic [ENTRIES-1:0][LANES-1:0]            lane_granted;
  logic [ENTRIES-1:0]                       entry_read;

  // capture the response link without logic in front of the flops
  always_ff @(posedge clk) begin
    valid_sampled <= s_rsp_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_rsp_ready <= 1'b0;
      took <= 1'b0;
    end else begin
      s_rsp_ready <= ready_next;
      took <= s_rsp_ready;
    end
  end

  // The input register holds a response that cannot move on, so it loads
  // only at edges where ready was high.
  ave_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (s_rsp_ready),
    .test_en   (test_en),
    .gated_clk (input_clk)
  );

  // Keep the tag also as two one-hot halves, so the outstanding lookup has
  // no wide select tree. The decode is the only logic in front of the flops.
  always_ff @(posedge input_clk) begin
    input_tag <= s_rsp_tag;
    stage_data[0] <= s_rsp_data;
    for (int i = 0; i < 16; i++) begin
      tag_low[i] <= s_rsp_tag[3:0] == 4'(i);
      tag_high[i] <= s_rsp_tag[7:4] == 4'(i);
    end
  end

  // The packetizer qualifies the tag with rsp_valid, so it comes straight
  // from the flops.
  assign rsp_valid = valid_sampled & took;
  assign rsp_tag = input_tag;

  // Accept or drop on the packet tag. The counter events are registered,
  // since the tag lookup is deep, and reach the counters one cycle later.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_outstanding[g] = |(tag_outstanding[16*g +: 16] & tag_low);
    end
  end

  assign outstanding = |(group_outstanding & tag_high);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_response_accepted <= 1'b0;
      ev_response_dropped <= 1'b0;
    end else begin
      ev_response_accepted <= rsp_valid & outstanding;
      ev_response_dropped <= rsp_valid & ~outstanding;
    end
  end

  // Every captured response enters the wait pipeline and carries its tag
  // check in a flop, so the tag lookup only feeds registers. A dropped
  // response leaves the last stage without taking an entry.
  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      held_fresh <= outstanding;
    end
  end

  // Responses wait here for their map entry, which arrives three edges after
  // the response, so that the entries hold only lanes ready to steer.
  assign held = stage_full[0];
  assign stage_occupied[0] = rsp_valid | held;
  assign stage_age[0] = held_age & {2{held}};
  assign stage_fresh[0] = held_fresh;
  assign stage_occupied[STAGES-1:1] = stage_full[STAGES-1:1];
  assign all_valid = ~|entry_target;

  always_comb begin
    stage_move[STAGES-1] = stage_occupied[STAGES-1] & (~stage_fresh[STAGES-1] | ~all_valid);
    for (int s = STAGES - 2; s >= 0; s--) begin
      stage_move[s] = stage_occupied[s] & (~stage_occupied[s+1] | stage_move[s+1]);
    end
  end

  // map arrival
  assign arriving_map.slot = map_rdata.slot;
  assign arriving_map.count = map_rdata.count;
  assign arriving_map.index = map_rdata.index;

  always_comb begin
    map_due = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      map_due = map_due | (stage_occupied[s] & stage_fresh[s] & (stage_age[s] == 2'd2));
    end
  end

  always_comb begin
    stage_full_next[0] = stage_occupied[0] & ~stage_move[0];
    stage_map_load[0] = stage_full_next[0] & (stage_age[0] == 2'd2);
    stage_map_source[0] = arriving_map;
    for (int s = 1; s < STAGES; s++) begin
      stage_full_next[s] = stage_move[s-1] | (stage_occupied[s] & ~stage_move[s]);
      stage_map_load[s] = stage_move[s-1] ? stage_age[s-1][1] : (stage_full_next[s] & (stage_age[s] == 2'd2));
      stage_map_source[s] = (stage_move[s-1] && stage_age[s-1] == 2'd3) ? stage_map[s-1] : arriving_map;
      stage_data_load[s] = stage_full[s-1] & stage_move[s-1];
    end
    stage_data_load[1] = stage_move[0];
  end

  // pipeline state
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_full <= '0;
    end else begin
      stage_full <= stage_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      held_age <= 2'd1;
    end else if (held_age != 2'd3) begin
      held_age <= held_age + 2'd1;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic data_clk;

    always_ff @(posedge clk) begin
      if (stage_move[s-1]) begin
        stage_age[s] <= (stage_age[s-1] == 2'd3) ? 2'd3 : stage_age[s-1] + 2'd1;
      end else if (stage_age[s] != 2'd3) begin
        stage_age[s] <= stage_age[s] + 2'd1;
      end
    end

    ave_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (stage_data_load[s]),
      .test_en   (test_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stage_data[s] <= stage_data[s-1];
    end
  end

  // tag check of each stage
  always_ff @(posedge clk) begin
    if (stage_move[0]) begin
      stage_fresh[1] <= held ? held_fresh : outstanding;
    end
    for (int s = 2; s < STAGES; s++) begin
      if (stage_move[s-1]) begin
        stage_fresh[s] <= stage_fresh[s-1];
      end
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_map
    logic        map_clk;
    packet_map_t map;

    ave_clock_gate u_map_gate (
      .clk       (clk),
      .enable    (stage_map_load[s]),
      .test_en   (test_en),
      .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map <= stage_map_source[s];
    end

    assign stage_map[s] = map;
  end

  // count update one cycle after the map entry arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= map_due;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_slot <= '0;
      count_elements <= '0;
    end else if (map_due) begin
      count_slot <= arriving_map.slot;
      count_elements <= arriving_map.count;
    end
  end

  // Keep the lowest free entry in flops, taken from the next entry state,
  // since the allocate signal fans out to the whole entry. Both outcomes of
  // ret_rd_valid are formed and selected last, since it arrives late.
  always_comb begin
    target_if_read = '0;
    target_if_idle = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid_if_read[e]) begin
        target_if_read = '0;
        target_if_read[e] = 1'b1;
      end
      if (!valid_if_idle[e]) begin
        target_if_idle = '0;
        target_if_idle[e] = 1'b1;
      end
    end
  end

  assign target_next = ret_rd_valid ? target_if_read : target_if_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_target <= ENTRIES'(1);
    end else begin
      entry_target <= target_next;
    end
  end

  assign entry_alloc = entry_target & {ENTRIES{stage_move[STAGES-1] & stage_fresh[STAGES-1]}};
  assign entry_map_source = (stage_age[STAGES-1] == 2'd3) ? stage_map[STAGES-1] : arriving_map;

  assign alloc_lanes = lane_mask(entry_map_source.count);

  // A new entry finds its head lanes in its first cycle, from its own
  // flops, and starts to steer in its second.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_new <= '0;
    end else begin
      entry_new <= entry_alloc;
    end
  end

  // entry storage
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_clk;
    logic [LANES-1:0][63:0] data;
    logic [SLOT_W-1:0]      slot;
    lane_index_t            index;
    logic [BANKS-1:0][LANES-1:0] bank_lanes;

    ave_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_alloc[e]),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= stage_data[STAGES-1];
      slot <= entry_map_source.slot;
      index <= entry_map_source.index;
      for (int b = 0; b < BANKS; b++) begin
        for (int j = 0; j < LANES; j++) begin
          bank_lanes[b][j] <= entry_map_source.index[j][2:0] == 3'(b);
        end
      end
    end

    assign entry_data[e] = data;
    assign entry_slot[e] = slot;
    assign entry_index[e] = index;
    assign entry_bank_lanes[e] = bank_lanes;
  end

  // age order, each new entry younger than all others
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_alloc[e]) begin
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            entry_older[f][e] <= 1'b1;
            entry_older[e][f] <= 1'b0;
          end
        end
      end
    end
  end

  // Lanes of the batch that the result unit is reading go first, so its next
  // line is not held behind other batches. The match is registered to keep
  // the compare off the steering path.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_read[e] <= (entry_alloc[e] ? entry_map_source.slot : entry_slot[e]) == line_busy_slot;
    end
  end

  // Each entry keeps, per bank, its lowest pending lane (head) in flops, so
  // the arbitration starts from registers and the lane select of the
  // crossbar is a register. The lane behind the head (second) is ready for
  // the cycle in which the head is written. A new entry has no head yet, so
  // its second is its first lane.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        entry_second[e][b] = lowest_lane(entry_pending[e] & entry_bank_lanes[e][b] & ~entry_head[e][b]);
        entry_third[e][b] = |(entry_pending[e] & entry_bank_lanes[e][b] & ~entry_head[e][b] & ~entry_second[e][b]);
        first_more[e][b] = |(entry_pending[e] & entry_bank_lanes[e][b]);
      end
    end
  end

  // Keep in a flop whether a pending lane is left behind the head, so the
  // arbitration does not wait for the head flops, which also drive the wide
  // data select. A grant on another bank never removes a lane of this bank,
  // so the flag only changes when the head moves. A new entry has no head
  // yet and uses its pending lanes directly.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (entry_alloc[e]) begin
          entry_more[e][b] <= 1'b0;
        end else if (entry_grant[e][b] || entry_new[e]) begin
          entry_more[e][b] <= entry_third[e][b];
        end
      end
    end
  end

  // Grants of this cycle. A line read takes the banks, so it holds them.
  assign entry_grant = entry_wins & {(ENTRIES * BANKS){~ret_rd_valid}};

  // next request of each entry and bank, a free entry keeping none
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        request_kept[e][b] = entry_new[e] ? first_more[e][b] : (entry_grant[e][b] ? entry_more[e][b] : entry_request[e][b]);
        request_next[e][b] = ~entry_alloc[e] & request_kept[e][b];
      end
    end
  end

  // Arbitrate for the next cycle, so the crossbar selects come from flops.
  // The oldest entry wins a bank, the read batch first. A new entry starts
  // to steer in its second cycle, which keeps the map entry off this path.
  // The result unit registers its pick, so the line 0 read of a batch still
  // comes after the old values of its last response are written.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic blocked;
        blocked = 1'b0;
        for (int f = 0; f < ENTRIES; f++) begin
          if (f != e) begin
            blocked = blocked | (request_kept[f][b] & ((entry_read[f] & ~entry_read[e]) | ((entry_read[f] == entry_read[e]) & entry_older[f][e])));
          end
        end
        wins_next[e][b] = ~entry_alloc[e] & request_kept[e][b] & ~blocked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_request <= '0;
      entry_wins <= '0;
    end else begin
      entry_request <= request_next;
      entry_wins <= wins_next;
    end
  end

  // head lane of each entry and bank
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        head_data[e][b] = '0;
        head_line[e][b] = '0;
        for (int j = 0; j < LANES; j++) begin
          head_data[e][b] = head_data[e][b] | (entry_data[e][j] & {64{entry_head[e][b][j]}});
          head_line[e][b] = head_line[e][b] | (entry_index[e][j][4:3] & {2{entry_head[e][b][j]}});
        end
      end
    end
  end

  // crossbar to the bank input registers
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ret_wr_valid[b] = 1'b0;
      ret_wr_row[b] = '0;
      ret_wr_data[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        ret_wr_valid[b] = ret_wr_valid[b] | entry_wins[e][b];
        ret_wr_row[b] = ret_wr_row[b] | ({entry_slot[e], head_line[e][b]} & {ROW_W{entry_wins[e][b]}});
        ret_wr_data[b] = ret_wr_data[b] | (head_data[e][b] & {64{entry_wins[e][b]}});
      end
      // line reads take every bank, so all writes wait for them
      ret_wr_valid[b] = ret_wr_valid[b] & ~ret_rd_valid;
    end
  end

  // lanes granted this cycle, and entries left with no pending lane
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_done[e] = ~entry_new[e];
      lane_granted[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        lane_granted[e] = lane_granted[e] | (entry_head[e][b] & {LANES{entry_grant[e][b]}});
        entry_done[e] = entry_done[e] & (entry_wins[e][b] ? ~entry_more[e][b] : ~entry_request[e][b]);
      end
    end
  end

  // entry state, held while a line read takes the banks
  assign valid_if_read = entry_valid | entry_alloc;
  assign valid_if_idle = (entry_valid & ~entry_done) | entry_alloc;
  assign entry_valid_next = ret_rd_valid ? valid_if_read : valid_if_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        entry_pending[e] <= '0;
      end else if (entry_alloc[e]) begin
        entry_pending[e] <= alloc_lanes;
      end else begin
        entry_pending[e] <= entry_pending[e] & ~lane_granted[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (entry_alloc[e]) begin
          entry_head[e][b] <= '0;
        end else if (entry_grant[e][b] || entry_new[e]) begin
          entry_head[e][b] <= entry_second[e][b];
        end
      end
    end
  end

  // Ready is kept only while the input register is sure to move on at the
  // next edge, counting a capture whenever ready is high. Both outcomes of
  // ret_rd_valid are formed and selected last, since it arrives late.
  assign input_next = stage_full_next[0] | s_rsp_ready;
  assign entries_full_if_read = &valid_if_read;
  assign entries_full = &valid_if_idle;
  assign ready_next = ~(input_next & (&stage_full_next[STAGES-1:1]) & (ret_rd_valid ? entries_full_if_read : entries_full));

  // staged lanes of the line that the result unit asks for
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_lines[e] = lane_lines(entry_pending[e], entry_index[e]);
    end
    for (int s = 0; s < STAGES; s++) begin
      stage_lines[s] = lane_lines(lane_mask(stage_map[s].count) & {LANES{stage_full[s] & stage_fresh[s] & (stage_age[s] == 2'd3)}}, stage_map[s].index);
    end
  end

  // Register the busy lines of the result unit's slot. A lane written in
  // this cycle still counts in the next, which can only delay a read. Lanes
  // whose map is still arriving belong to batches that are not complete yet.
  always_comb begin
    busy_next = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_next = busy_next | (entry_lines[e] & {4{entry_slot[e] == line_busy_slot}});
    end
    for (int s = 0; s < STAGES; s++) begin
      busy_next = busy_next | (stage_lines[s] & {4{stage_map[s].slot == line_busy_slot}});
    end
  end

  always_ff @(posedge clk) begin
    line_busy <= busy_next;
  end

  // the flag follows the lanes behind the head
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (rst)
        !entry_valid[e] || entry_new[e] || entry_more[e][b] == |entry_second[e][b]);
    end
  end

endmodule
