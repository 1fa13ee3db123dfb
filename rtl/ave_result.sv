// Result link

module ave_result
  import ave_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [SLOTS-1:0]       complete_pending,
  input  logic                   close_pending,
  output logic                   take_valid,
  output logic [SLOT_W-1:0]      take_slot,
  output logic [SLOT_W-1:0]      info_slot,
  input  logic [15:0]            info_tag,
  input  logic [4:0]             info_beats,
  input  logic [5:0]             info_size,
  input  logic [1:0]             info_kind,
  input  logic [31:0]            info_mask,
  output logic                   release_valid,
  output logic [SLOT_W-1:0]      release_slot,
  input  logic                   status_valid,
  input  logic [15:0]            status_tag,
  input  logic [511:0]           status_line,
  output logic                   status_take,
  output logic [SLOT_W-1:0]      line_busy_slot,
  input  logic [3:0]             line_busy,
  output logic                   ret_rd_valid,
  output logic [ROW_W-1:0]       ret_rd_row,
  input  logic [BANKS-1:0][63:0] ret_rd_data,
  output logic [511:0]           m_res_data,
  output logic [15:0]            m_res_tag,
  output logic [1:0]             m_res_line,
  output logic                   m_res_last,
  output logic [1:0]             m_res_kind,
  output logic                   m_res_valid,
  input  logic                   m_res_ready,
  output logic                   ev_batch_done
);

  // bank read to bank output register
  localparam int READ_STAGES = 3;

  // one result line on its way to the link
  typedef struct packed {
    logic [BANKS-1:0][63:0] data;
    logic [15:0]            tag;
    logic [1:0]             line;
    logic                   last;
    logic [1:0]             kind;
  } line_t;

  // batch being sent
  logic                   active;
  logic                   pick_valid;
  logic [1:0]             read_row_line;
  logic                   first_check;
  logic                   first_busy;
  logic                   read_ready;
  logic                   busy_hit;
  logic [3:0]             issue_select;
  logic                   active_next;
  logic                   status_source;
  logic [SLOT_W-1:0]      picked;
  logic [SLOTS/8-1:0]     group_pending;
  logic [SLOTS/8-1:0]     group_lowest;
  logic [SLOTS/8-1:0][2:0] group_first;
  logic                   info_wait;
  logic                   info_clk;
  logic [1:0]             issue_limit;
  logic [SLOT_W-1:0]      batch_slot;
  logic [15:0]            batch_tag;
  logic [1:0]             batch_kind;
  logic [31:0]            batch_mask;
  logic [1:0]             batch_last_line;
  logic [2:0]             issue_line;
  logic [1:0]             land_line;
  logic [3:0]             land_select;
  logic [3:0]             land_select_next;
  logic                   issue_open;

  // reads in flight
  logic [READ_STAGES-1:0]      read_valid;
  logic [READ_STAGES-1:0][1:0] read_line;
  logic                        landing;
  logic                        push_line;
  logic                        push_status;
  logic                        push;
  logic                        rewind;
  logic                        batch_end;
  logic [BANKS-1:0]            lane_enable_next;
  logic [BANKS-1:0]            read_select;

  // output stage
  line_t                  incoming;
  line_t                  skid;
  line_t                  result;
  logic                   skid_valid;
  logic                   skid_select;
  logic                   pending_any;
  logic                   skid_clk;
  logic                   output_load;
  logic                   output_clk;

  // lowest set bit of eight
  function automatic logic [2:0] first_of_eight(logic [7:0] bits);
    logic [2:0] first;
    first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first = 3'(i);
      end
    end
    return first;
  endfunction

  // pick the lowest complete slot in two levels of eight
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < SLOTS / 8; g++) begin
      group_pending[g] = |complete_pending[8*g +: 8];
      group_first[g] = first_of_eight(complete_pending[8*g +: 8]);
      group_lowest[g] = group_pending[g] & ~seen;
      seen = seen | group_pending[g];
    end
    picked[SLOT_W-1:3] = first_of_eight(group_pending);
    picked[2:0] = '0;
    for (int g = 0; g < SLOTS / 8; g++) begin
      picked[2:0] = picked[2:0] | (group_first[g] & {3{group_lowest[g]}});
    end
  end

  // The pick is registered, and the take, the line 0 read and the batch
  // table's clear follow from the flops in the next cycle. The taken slot's
  // complete bit is still set in that cycle, so no pick is made in it.
  // batch_slot loads in every idle cycle, so its enable does not wait for
  // the OR of all complete bits. Before the take it only sets which batch
  // the scatter writes first.
  assign pick_valid = ~active & ~take_valid & (|complete_pending);
  assign take_slot = batch_slot;
  assign info_slot = batch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      batch_slot <= '0;
    end else begin
      take_valid <= pick_valid;
      if (!active && !take_valid) begin
        batch_slot <= picked;
      end
    end
  end

  // The batch table sits at the far end of the strip, so its read port is
  // used in the cycle after the take, from the registered slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      info_wait <= 1'b0;
    end else begin
      info_wait <= take_valid;
    end
  end

  // Clock the batch fields during reset too: the output register loads the kind and the last
  // line while m_res_valid is low, so they must be known from the first cycle.
  ave_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (info_wait | rst),
    .test_en   (test_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (rst) begin
      batch_kind <= '0;
      batch_last_line <= '0;
    end else begin
      batch_tag <= info_tag;
      batch_kind <= info_kind;
      batch_mask <= info_mask;
      batch_last_line <= (info_size == '0) ? 2'd0 : 2'((info_beats - 5'd1) >> 2);
    end
  end

  // Issue lines in order, each once no staged lane of it is left. Line 1 may
  // be read before the line count is known, and a batch without it drops the
  // read at landing.
  assign issue_limit = info_wait ? 2'd1 : batch_last_line;
  assign issue_open = active & (issue_line <= {1'b0, issue_limit});
  assign line_busy_slot = batch_slot;
  assign read_row_line = active ? issue_line[1:0] : 2'd0;
  assign ret_rd_row = {batch_slot, read_row_line};

  // The scatter answers line_busy for every line of batch_slot from its
  // flops, one cycle late. Line 0 of a new batch is read at the take without
  // an answer. The answer for it comes in the next cycle, and a busy answer
  // drops the read there and issues line 0 again.
  assign first_busy = first_check & line_busy[0];
  assign read_ready = ~skid_valid & (take_valid | issue_open);
  assign busy_hit = (|(line_busy & issue_select)) | first_busy;
  assign ret_rd_valid = read_ready & (take_valid | ~busy_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_check <= 1'b0;
      read_valid <= '0;
    end else begin
      first_check <= take_valid & ret_rd_valid;
      read_valid <= {read_valid[READ_STAGES-2:1], read_valid[0] & ~first_busy, ret_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_line <= {read_line[READ_STAGES-2:0], read_row_line};
  end

  // A line that lands while the skid register is full is dropped and read
  // again, together with the lines behind it, because the banks keep the data
  // until the slot is released.
  assign landing = active & read_valid[READ_STAGES-1] & (read_line[READ_STAGES-1] == land_line);
  assign push_line = landing & ~skid_valid;
  assign rewind = landing & skid_valid;
  assign batch_end = push_line & (land_line == batch_last_line);

  assign active_next = take_valid | (active & ~batch_end);

  // Use a separate flop for the line source, so the wide data select does
  // not load the active flop that the read control depends on.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      status_source <= 1'b1;
    end else begin
      active <= active_next;
      status_source <= ~active_next;
    end
  end

  // issue_select is a one-hot copy of issue_line[1:0] for the busy select
  always_ff @(posedge clk) begin
    if (take_valid) begin
      issue_line <= {2'd0, ret_rd_valid};
      issue_select <= ret_rd_valid ? 4'b0010 : 4'b0001;
    end else if (first_busy) begin
      issue_line <= '0;
      issue_select <= 4'b0001;
    end else if (rewind) begin
      issue_line <= {1'b0, land_line};
      issue_select <= land_select;
    end else if (ret_rd_valid) begin
      issue_line <= issue_line + 3'd1;
      issue_select <= {issue_select[2:0], issue_select[3]};
    end
  end

  assign land_select_next = take_valid ? 4'b0001 : (push_line ? {land_select[2:0], land_select[3]} : land_select);

  always_ff @(posedge clk) begin
    if (take_valid) begin
      land_line <= 2'd0;
    end else if (push_line) begin
      land_line <= land_line + 2'd1;
    end
    land_select <= land_select_next;
  end

  // free the slot once its last line is in the output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      release_valid <= batch_end;
      if (batch_end) begin
        release_slot <= batch_slot;
      end
    end
  end

  assign ev_batch_done = release_valid;

  // Status line when no complete batch waits. The wait is seen from a flop.
  // status_valid rises two cycles after the configuration takes the command.
  // A batch that ended before the command on the stream closed at the latest
  // in that cycle; its close is checked one cycle later and sets its complete
  // bit the cycle after. The flop takes the close checks beside the complete
  // bits, so when status_valid rises every batch that was complete when the
  // command was taken is seen, whether a response or its close completed it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_any <= 1'b0;
    end else begin
      pending_any <= (|complete_pending) | close_pending;
    end
  end

  assign push_status = ~active & ~take_valid & ~pending_any & status_valid & ~skid_valid;
  assign status_take = push_status;
  assign push = push_line | push_status;

  // Zero holes and elements past the last beat, with one registered
  // select per bank. It is formed from the next line and active state, so
  // the bank data waits for a flop and one gate. It uses batch_mask as
  // registered, which is loaded in the cycle after the take, because no line
  // can land before the third cycle after the take.
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      lane_enable_next[i] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        lane_enable_next[i] = lane_enable_next[i] | (land_select_next[l] & batch_mask[8*l + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else begin
      read_select <= lane_enable_next & {BANKS{active_next}};
    end
  end

  // The line is chosen by flops alone, so the wide data does not wait for
  // the push decision. A line that is not pushed is never marked valid, so
  // its content does not matter. read_select is low whenever status_source
  // is high, so the two terms are simply ORed.
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      incoming.data[i] = (status_line[64*i +: 64] & {64{status_source}}) | (ret_rd_data[i] & {64{read_select[i]}});
    end
    incoming.tag = status_source ? status_tag : batch_tag;
    incoming.line = status_source ? 2'd0 : land_line;
    incoming.last = status_source | (land_line == batch_last_line);
    incoming.kind = status_source ? KIND_STATUS : batch_kind;
  end

  // The output register loads on ready or when empty. Its load enable is a
  // clock gate, so m_res_ready drives one gate instead of every data flop.
  // The skid register takes a line pushed while the output register is held.
  assign output_load = m_res_ready | ~m_res_valid;

  ave_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  ave_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      m_res_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
      m_res_valid <= skid_valid | push;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  // The output select has its own flop without reset, so that it is not
  // merged with skid_valid and the wide select does not load the read control.
  always_ff @(posedge clk) begin
    skid_select <= ~output_load & (skid_valid | push);
  end

  always_ff @(posedge output_clk) begin
    result <= skid_select ? skid : incoming;
  end

  assign m_res_data = result.data;
  assign m_res_tag = result.tag;
  assign m_res_line = result.line;
  assign m_res_last = result.last;
  assign m_res_kind = result.kind;

  // no line lands in the cycle after batch_mask loads
  assert property (@(posedge clk) disable iff (rst) !info_wait || !read_valid[1]);

endmodule
