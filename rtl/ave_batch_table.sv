// Batch slot table

module ave_batch_table
  import ave_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,
  output logic              slot_available,
  output logic [SLOT_W-1:0] slot_free,
  input  logic              slot_alloc,
  input  logic [15:0]       alloc_tag,
  input  logic              update_valid,
  input  logic [SLOT_W-1:0] update_slot,
  input  logic [3:0]        update_beat,
  input  logic [1:0]        update_valid_bits,
  input  logic              close_valid,
  input  logic [SLOT_W-1:0] close_slot,
  input  logic [1:0]        close_kind,
  input  logic [4:0]        close_beats,
  input  logic [5:0]        close_size,
  input  logic              count_valid,
  input  logic [SLOT_W-1:0] count_slot,
  input  logic [3:0]        count_elements,
  output logic [SLOTS-1:0]  complete_pending,
  output logic              close_pending,
  input  logic              take_valid,
  input  logic [SLOT_W-1:0] take_slot,
  input  logic [SLOT_W-1:0] info_slot,
  output logic [15:0]       info_tag,
  output logic [4:0]        info_beats,
  output logic [5:0]        info_size,
  output logic [1:0]        info_kind,
  output logic [31:0]       info_mask,
  input  logic              release_valid,
  input  logic [SLOT_W-1:0] release_slot
);

  // slot fields
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0]       closed;
  logic [SLOTS-1:0][15:0] tag;
  logic [SLOTS-1:0][4:0]  beats;
  logic [SLOTS-1:0][5:0]  size;
  logic [SLOTS-1:0][5:0]  done;
  logic [SLOTS-1:0][1:0]  kind;
  logic [SLOTS-1:0][31:0] mask;

  // per-slot strobes
  logic [SLOTS-1:0]       alloc_hit;
  logic [SLOTS-1:0]       update_hit;
  logic [SLOTS-1:0]       close_hit;
  logic [SLOTS-1:0]       count_hit;
  logic [SLOTS-1:0]       take_hit;
  logic [SLOTS-1:0]       release_hit;
  logic [SLOTS-1:0]       complete_set;
  logic [SLOTS-1:0]       close_check;
  logic [SLOTS-1:0]       offer;
  logic [SLOTS-1:0]       info_select;

  localparam int GROUP = 8;
  localparam int GROUPS = SLOTS / GROUP;

  logic [SLOTS-1:0]       search;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0]      group_pick;
  logic [SLOTS-1:0]       candidate_pick;
  logic [GROUPS-1:0][2:0] group_first;
  logic [2:0]             first_group;
  logic                   candidate_found;
  logic [SLOT_W-1:0]      candidate;

  logic [SLOTS-1:0][5:0]  done_sum;
  logic                   take_q;
  logic [SLOT_W-1:0]      take_slot_q;

  function automatic logic [GROUP-1:0] lowest8(input logic [GROUP-1:0] bits);
    for (int i = 0; i < GROUP; i++) begin
      lowest8[i] = bits[i] & ~|(bits & ~(GROUP'('1) << i));
    end
  endfunction

  // test done + count == size without the carry chain: each bit of
  // done ^ count ^ size must equal the carry that the bits below produce
  function automatic logic reaches(input logic [5:0] base, input logic [5:0] add, input logic [5:0] total);
    logic [4:0] carry;
    carry = (base[4:0] & add[4:0]) | ((base[4:0] ^ add[4:0]) & ~total[4:0]);
    reaches = (base ^ add ^ total) == {carry, 1'b0};
  endfunction

  // decode the slot of every request
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_hit[s] = slot_alloc & offer[s];
      update_hit[s] = update_valid & (update_slot == SLOT_W'(s));
      close_hit[s] = close_valid & (close_slot == SLOT_W'(s));
      count_hit[s] = count_valid & (count_slot == SLOT_W'(s));
      take_hit[s] = take_valid & (take_slot == SLOT_W'(s));
      release_hit[s] = release_valid & (release_slot == SLOT_W'(s));
    end
  end

  // The slot on offer is also kept one-hot, so the search and the allocation
  // strobes need no decode of slot_free. The search leaves out the slot on
  // offer, so an allocation only selects the result and slot_free stays stable.
  assign search = ~busy & ~(offer & {SLOTS{slot_available}});

  // find the lowest free slot in two levels of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |search[GROUP*g +: GROUP];
      group_first[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (search[GROUP*g + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    group_pick = lowest8(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      candidate_pick[GROUP*g +: GROUP] = lowest8(search[GROUP*g +: GROUP]) & {GROUP{group_pick[g]}};
    end
  end

  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign candidate = {first_group, group_first[first_group]};
  assign candidate_found = |group_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_available <= 1'b0;
      offer <= '0;
    end else if (slot_alloc || !slot_available) begin
      slot_available <= candidate_found;
      offer <= candidate_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_alloc || !slot_available) begin
      slot_free <= candidate;
    end
  end

  // The result reads a batch in the cycle after its take, so a registered
  // one-hot copy of the take selects the fields instead of a decode of info_slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= take_valid;
    end
    info_select <= take_hit;
    take_slot_q <= take_slot;
  end

  // read the taken slot through one-hot AND-OR trees
  always_comb begin
    info_tag = '0;
    info_beats = '0;
    info_size = '0;
    info_kind = '0;
    info_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      info_tag |= tag[s] & {16{info_select[s]}};
      info_beats |= beats[s] & {5{info_select[s]}};
      info_size |= size[s] & {6{info_select[s]}};
      info_kind |= kind[s] & {2{info_select[s]}};
      info_mask |= mask[s] & {32{info_select[s]}};
    end
  end

  // Every slot checks its own count, which keeps a 64-way read of the done
  // counts off the response path.
  //
  // A close is checked one cycle later, from the stored size and count, which
  // keeps close_size off the compare. A count in the cycle of the close is
  // already in the stored count by then, and a later count sees the slot
  // closed. Only batches that complete on their close wait the extra cycle.
  always_ff @(posedge clk) begin
    if (rst) close_check <= '0;
    else close_check <= close_hit;
  end

  // A close under check may set its slot's complete bit in this cycle. The
  // result holds a status line while one is, so a batch that closed before
  // a status command is seen by it.
  assign close_pending = |close_check;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      done_sum[s] = done[s] + 6'(count_elements);
      complete_set[s] = (count_hit[s] & closed[s] & reaches(done[s], 6'(count_elements), size[s])) |
                        (close_check[s] & (done[s] == size[s]));
    end
  end

  // state bits
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      complete_pending <= '0;
    end else begin
      busy <= alloc_hit | (busy & ~release_hit);
      complete_pending <= complete_set | (complete_pending & ~take_hit);
    end
  end

  // slot fields that change often
  // The slot on offer is free and no request reaches it before its
  // allocation, so its fields are cleared and its tag loaded for as long as
  // it is offered. The allocation strobe, which comes back from the sorter
  // late in the cycle, then only sets busy and moves the offer.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      closed[s] <= close_hit[s] | (closed[s] & ~offer[s]);

      for (int b = 0; b < MAX_BEATS; b++) begin
        if (update_hit[s] && update_beat == 4'(b)) begin
          mask[s][2*b +: 2] <= update_valid_bits;
        end else if (offer[s]) begin
          mask[s][2*b +: 2] <= 2'b00;
        end
      end
    end
  end

  // slot fields behind clock gates
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        alloc_clk;
    logic        close_clk;
    logic        done_clk;
    logic [15:0] slot_tag;
    logic [4:0]  slot_beats;
    logic [5:0]  slot_size;
    logic [1:0]  slot_kind;
    logic [5:0]  slot_done;

    ave_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (offer[s]),
      .test_en   (test_en),
      .gated_clk (alloc_clk)
    );

    ave_clock_gate u_close_gate (
      .clk       (clk),
      .enable    (close_hit[s]),
      .test_en   (test_en),
      .gated_clk (close_clk)
    );

    ave_clock_gate u_done_gate (
      .clk       (clk),
      .enable    (offer[s] | count_hit[s]),
      .test_en   (test_en),
      .gated_clk (done_clk)
    );

    always_ff @(posedge alloc_clk) begin
      slot_tag <= alloc_tag;
    end

    always_ff @(posedge close_clk) begin
      slot_beats <= close_beats;
      slot_size <= close_size;
      slot_kind <= close_kind;
    end

    // clear the count while on offer
    always_ff @(posedge done_clk) begin
      slot_done <= done_sum[s] & {6{~offer[s]}};
    end

    assign tag[s] = slot_tag;
    assign beats[s] = slot_beats;
    assign size[s] = slot_size;
    assign kind[s] = slot_kind;
    assign done[s] = slot_done;
  end

  // requests only reach slots in use
  assert property (@(posedge clk) disable iff (rst) !slot_alloc || slot_available);
  assert property (@(posedge clk) disable iff (rst) !count_valid || busy[count_slot]);
  assert property (@(posedge clk) disable iff (rst) !close_valid || busy[close_slot]);

  // the slot on offer is free and gets no update
  assert property (@(posedge clk) disable iff (rst) (offer & busy) == '0);
  assert property (@(posedge clk) disable iff (rst) !update_valid || busy[update_slot]);

  // the one-hot copies match the binary slots
  assert property (@(posedge clk) disable iff (rst) !slot_available || offer == SLOTS'(1) << slot_free);
  assert property (@(posedge clk) disable iff (rst) !take_q || info_slot == take_slot_q);

endmodule
