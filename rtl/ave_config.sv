// Configuration and status registers

module ave_config
  import ave_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         cmd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cmd,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  cmd_tag,
  output logic         status_busy,
  output logic [3:0]   limit,
  input  events_t      events,
  output logic         status_valid,
  output logic [15:0]  status_tag,
  output logic [511:0] status_line,
  input  logic         status_take
);

  localparam int COUNTERS = 10;
  localparam int COMMAND_WORD = 8;
  localparam int LIMIT_WORD = 10;

  logic                      cmd_ready;
  logic                      command_taken;
  logic                      set_limit;
  logic                      status_request;
  logic                      clear;
  logic [3:0]                limit_next;
  logic [COUNTERS-1:0][1:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][31:0] counter_next;
  logic [COUNTERS-1:0][31:0] snapshot;
  logic [3:0]                snapshot_limit;
  logic                      snapshot_clk;
  logic                      command_q;
  logic                      status_q;
  logic                      clear_q;
  logic [15:0]               tag_q;
  events_t                   events_q;

  // decode the command
  // A status command waits while a status line is pending. The sorter makes
  // the same decision from status_busy.
  assign status_busy = status_valid | status_q;
  assign cmd_ready = ~(status_busy & cmd[1]);
  assign command_taken = cmd_valid & cmd_ready;
  assign set_limit = command_taken & cmd[0];

  // The status and clear bits act one cycle after the command is taken, and
  // the events are delayed with them, so the counters see the same order of
  // events and commands. This keeps the command from the sorter off the
  // counter resets. The limit is still written at once for the next batch.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_q <= 1'b0;
      status_q <= 1'b0;
      clear_q <= 1'b0;
      events_q <= '0;
    end else begin
      command_q <= command_taken;
      status_q <= command_taken & cmd[1];
      clear_q <= command_taken & cmd[2];
      events_q <= events;
    end
    tag_q <= cmd_tag;
  end

  assign status_request = status_q;
  assign clear = clear_q;

  // take 0 and 9 to 15 as 8
  always_comb begin
    limit_next = limit;
    if (set_limit) begin
      if (cmd[11:8] == 4'd0 || cmd[11:8] > 4'd8) begin
        limit_next = 4'd8;
      end else begin
        limit_next = cmd[11:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= 4'd8;
    end else begin
      limit <= limit_next;
    end
  end

  // count events, in status word order; a packet beat can start two packets,
  // and every other event occurs at most once a cycle
  assign counter_step[0] = 2'(events_q.batch_started);
  assign counter_step[1] = 2'(events_q.batch_done);
  assign counter_step[2] = events_q.packet_sent;
  assign counter_step[3] = 2'(events_q.response_accepted);
  assign counter_step[4] = 2'(events_q.response_dropped);
  assign counter_step[5] = 2'(events_q.batch_host_reset);
  assign counter_step[6] = 2'(events_q.batch_cut);
  assign counter_step[7] = 2'(events_q.batch_empty);
  assign counter_step[COMMAND_WORD] = 2'(command_q);
  assign counter_step[9] = 2'(events_q.builder_evicted);

  // Each counter keeps a flag per byte that is set while the byte is all ones,
  // so the carry into a byte comes from registers. Synthesis would otherwise
  // map the 32-bit increment to a serial carry chain. The low byte adds the
  // step (0 to 2) and carries when it passes 255; a step of 2 carries from
  // 254 and 255, seen from the byte's top seven bits.
  logic [COUNTERS-1:0][3:0]  byte_ones;
  logic [COUNTERS-1:0][3:0]  byte_ones_next;

  always_comb begin
    for (int w = 0; w < COUNTERS; w++) begin
      logic       low_carry;
      logic [7:0] low_value;
      low_value = counter[w][7:0];
      low_carry = counter_step[w][1] ? &low_value[7:1] : counter_step[w][0] & byte_ones[w][0];
      counter_next[w][7:0] = low_value + 8'(counter_step[w]);
      byte_ones_next[w][0] = counter_step[w] == 2'd0 ? byte_ones[w][0] :
                             low_value == 8'hff - 8'(counter_step[w]);
      for (int b = 1; b < 4; b++) begin
        logic       byte_carry;
        logic [7:0] byte_value;
        byte_carry = low_carry;
        for (int c = 1; c < b; c++) begin
          byte_carry = byte_carry & byte_ones[w][c];
        end
        byte_value = counter[w][8*b +: 8];
        counter_next[w][8*b +: 8] = byte_value + 8'(byte_carry);
        byte_ones_next[w][b] = byte_carry ? byte_value == 8'hfe : byte_ones[w][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      counter <= '0;
      byte_ones <= '0;
    end else begin
      counter <= counter_next;
      byte_ones <= byte_ones_next;
    end
  end

  // The snapshot takes the counts with this cycle's events and the command
  // itself, so a status command sees every event that came before it.
  ave_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (status_request),
    .test_en   (test_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counter_next;
    snapshot_limit <= limit;
    status_tag <= tag_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= status_request | (status_valid & ~status_take);
    end
  end

  // assemble the status line
  always_comb begin
    status_line = '0;
    for (int w = 0; w < COUNTERS; w++) begin
      status_line[32*w +: 32] = snapshot[w];
    end
    status_line[32*LIMIT_WORD +: 4] = snapshot_limit;
    status_line[32*LIMIT_WORD + 4 +: 4] = 4'(N_BUILDERS);
  end

  // the byte flags follow the counters
  for (genvar w = 0; w < COUNTERS; w++) begin : g_check
    for (genvar b = 0; b < 4; b++) begin : g_byte
      assert property (@(posedge clk) disable iff (rst) byte_ones[w][b] == &counter[w][8*b +: 8]);
    end
  end

endmodule
