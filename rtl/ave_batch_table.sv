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
  logic [SLOTS-1:0]       count_select;
  logic [SLOTS-1:0]       close_select;
  logic [SLOTS-1:0]       info_select;

  localparam int GROUP = 8;
  localparam int GROUPS = SLOTS / GROUP;

  logic [SLOTS-1:0]       search;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][2:0] group_first;
  logic [2:0]             first_group;
  logic                   candidate_found;
  logic [SLOT_W-1:0]      candidate;

  logic [5:0]             count_done;
  logic [5:0]             count_stored_size;
  logic                   count_stored_closed;
  logic [5:0]             close_stored_done;
  logic [5:0]             count_sum;
  logic [5:0]             count_add;
  logic [4:0]             count_carry;
  logic                   count_reaches;
  logic                   count_with_close;
  logic                   count_closed;
  logic [5:0]             count_size;
  logic                   count_complete;
  logic                   close_with_alloc;
  logic                   close_with_count;
  logic [5:0]             close_done;
  logic                   close_complete;

  // decode the slot of every request
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      count_select[s] = count_slot == SLOT_W'(s);
      close_select[s] = close_slot == SLOT_W'(s);
      info_select[s] = info_slot == SLOT_W'(s);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      alloc_hit[s] = slot_alloc & (slot_free == SLOT_W'(s));
      update_hit[s] = update_valid & (update_slot == SLOT_W'(s));
      close_hit[s] = close_valid & close_select[s];
      count_hit[s] = count_valid & count_select[s];
      take_hit[s] = take_valid & (take_slot == SLOT_W'(s));
      release_hit[s] = release_valid & (release_slot == SLOT_W'(s));
    end
  end

  // Search for the next free slot from registers alone, leaving out the slot on
  // offer, so an allocation only selects the result and slot_free stays stable.
  always_comb begin
    search = ~busy;
    if (slot_available) begin
      search[slot_free] = 1'b0;
    end
  end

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
    end else if (slot_alloc || !slot_available) begin
      slot_available <= candidate_found;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_alloc || !slot_available) begin
      slot_free <= candidate;
    end
  end

  // Read the slots through one-hot AND-OR trees, which map to fewer cells
  // than binary mux trees over 64 slots.
  always_comb begin
    count_done = '0;
    count_stored_size = '0;
    count_stored_closed = 1'b0;
    close_stored_done = '0;
    info_tag = '0;
    info_beats = '0;
    info_size = '0;
    info_kind = '0;
    info_mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count_done |= done[s] & {6{count_select[s]}};
      count_stored_size |= size[s] & {6{count_select[s]}};
      count_stored_closed |= closed[s] & count_select[s];
      close_stored_done |= done[s] & {6{close_select[s]}};
      info_tag |= tag[s] & {16{info_select[s]}};
      info_beats |= beats[s] & {5{info_select[s]}};
      info_size |= size[s] & {6{info_select[s]}};
      info_kind |= kind[s] & {2{info_select[s]}};
      info_mask |= mask[s] & {32{info_select[s]}};
    end
  end

  // count update, with a close of the same slot in the same cycle
  assign count_sum = count_done + count_add;
  assign count_with_close = close_valid & (close_slot == count_slot);
  assign count_closed = count_stored_closed | count_with_close;
  assign count_size = count_with_close ? close_size : count_stored_size;
  assign count_complete = count_valid & count_closed & count_reaches;

  // Test done + count == size without the carry chain: each bit of
  // done ^ count ^ size must equal the carry that the bits below produce.
  assign count_add = 6'(count_elements);
  assign count_carry = (count_done[4:0] & count_add[4:0]) | ((count_done[4:0] ^ count_add[4:0]) & ~count_size[4:0]);
  assign count_reaches = (count_done ^ count_add ^ count_size) == {count_carry, 1'b0};

  // A close that meets a count update of its slot is left to the count path,
  // which keeps the adder out of the close compare.
  assign close_with_alloc = slot_alloc & (slot_free == close_slot);
  assign close_with_count = count_valid & (count_slot == close_slot);
  assign close_done = close_with_alloc ? 6'd0 : close_stored_done;
  assign close_complete = close_valid & ~close_with_count & (close_done == close_size);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      complete_set[s] = (count_complete & count_select[s]) | (close_complete & close_select[s]);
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
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      closed[s] <= close_hit[s] | (closed[s] & ~alloc_hit[s]);

      for (int b = 0; b < MAX_BEATS; b++) begin
        if (update_hit[s] && update_beat == 4'(b)) begin
          mask[s][2*b +: 2] <= update_valid_bits;
        end else if (alloc_hit[s]) begin
          mask[s][2*b +: 2] <= 2'b00;
        end
      end
    end
  end

  // slot fields loaded once a batch, behind clock gates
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
      .enable    (alloc_hit[s]),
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
      .enable    (alloc_hit[s] | count_hit[s]),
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

    // clear the count on alloc
    always_ff @(posedge done_clk) begin
      slot_done <= count_sum & {6{~alloc_hit[s]}};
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
  assert property (@(posedge clk) disable iff (rst) !close_valid || busy[close_slot] || close_with_alloc);

endmodule
