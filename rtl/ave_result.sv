// Result link

module ave_result
  import ave_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic [SLOTS-1:0]       complete_pending,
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
  output logic [1:0]             line_busy_line,
  input  logic                   line_busy,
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
  logic [SLOT_W-1:0]      picked;
  logic [SLOTS/8-1:0]     group_pending;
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
  logic                   issue_open;

  // reads in flight
  logic [READ_STAGES-1:0]      read_valid;
  logic [READ_STAGES-1:0][1:0] read_line;
  logic                        read_clean;
  logic                        landing;
  logic                        push_line;
  logic                        push_status;
  logic                        push;
  logic                        rewind;
  logic                        batch_end;
  logic [BANKS-1:0]            lane_enable;

  // output stage
  line_t                  incoming;
  line_t                  skid;
  line_t                  result;
  logic                   skid_valid;
  logic                   skid_clk;
  logic                   output_load;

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

  // Pick the lowest complete slot in two levels of eight, since the pick
  // starts the line-0 read path in the same cycle.
  always_comb begin
    for (int g = 0; g < SLOTS / 8; g++) begin
      group_pending[g] = |complete_pending[8*g +: 8];
      group_first[g] = first_of_eight(complete_pending[8*g +: 8]);
    end
    picked[SLOT_W-1:3] = first_of_eight(group_pending);
    picked[2:0] = group_first[picked[SLOT_W-1:3]];
  end

  assign take_valid = ~active & (|complete_pending);
  assign take_slot = picked;
  assign info_slot = batch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_slot <= '0;
    end else if (take_valid) begin
      batch_slot <= picked;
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

  ave_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (info_wait),
    .test_en   (test_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    batch_tag <= info_tag;
    batch_kind <= info_kind;
    batch_mask <= info_mask;
    batch_last_line <= (info_size == '0) ? 2'd0 : 2'((info_beats - 5'd1) >> 2);
  end

  // Issue lines in order, each once no staged lane of it is left. Line 1 may
  // be read before the line count is known, and a batch without it drops the
  // read at landing.
  assign issue_limit = info_wait ? 2'd1 : batch_last_line;
  assign issue_open = active & (issue_line <= {1'b0, issue_limit});
  assign line_busy_slot = active ? batch_slot : picked;
  assign line_busy_line = active ? issue_line[1:0] : 2'd0;
  assign ret_rd_row = {line_busy_slot, line_busy_line};

  // Line 0 of a new batch is read without waiting for line_busy, which comes
  // too late on that path, and a busy answer drops the read instead.
  assign ret_rd_valid = take_valid ? ~skid_valid : (issue_open & ~line_busy & ~skid_valid);
  assign read_clean = ret_rd_valid & ~line_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], read_clean};
    end
  end

  always_ff @(posedge clk) begin
    read_line <= {read_line[READ_STAGES-2:0], line_busy_line};
  end

  // A line that lands while the skid register is full is dropped and read
  // again, together with the lines behind it, because the banks keep the data
  // until the slot is released.
  assign landing = active & read_valid[READ_STAGES-1] & (read_line[READ_STAGES-1] == land_line);
  assign push_line = landing & ~skid_valid;
  assign rewind = landing & skid_valid;
  assign batch_end = push_line & (land_line == batch_last_line);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (take_valid) begin
      active <= 1'b1;
    end else if (batch_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      issue_line <= {2'd0, read_clean};
    end else if (rewind) begin
      issue_line <= {1'b0, land_line};
    end else if (ret_rd_valid) begin
      issue_line <= issue_line + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      land_line <= 2'd0;
    end else if (push_line) begin
      land_line <= land_line + 2'd1;
    end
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

  // status line when no complete batch waits
  assign push_status = ~active & ~(|complete_pending) & status_valid & ~skid_valid;
  assign status_take = push_status;
  assign push = push_line | push_status;

  // zero holes and elements past the last beat
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      lane_enable[i] = push_line & batch_mask[{land_line, 3'(i)}];
    end
  end

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      incoming.data[i] = (ret_rd_data[i] & {64{lane_enable[i]}}) | (status_line[64*i +: 64] & {64{push_status}});
    end
    incoming.tag = (batch_tag & {16{push_line}}) | (status_tag & {16{push_status}});
    incoming.line = land_line & {2{push_line}};
    incoming.last = batch_end | push_status;
    incoming.kind = (batch_kind & {2{push_line}}) | (KIND_STATUS & {2{push_status}});
  end

  // Output register loads on ready or when empty, through one OR gate. The
  // skid register takes a line pushed while the output register is held.
  assign output_load = m_res_ready | ~m_res_valid;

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

  always_ff @(posedge clk) begin
    if (output_load) begin
      result <= skid_valid ? skid : incoming;
    end
  end

  assign m_res_data = result.data;
  assign m_res_tag = result.tag;
  assign m_res_line = result.line;
  assign m_res_last = result.last;
  assign m_res_kind = result.kind;

endmodule
