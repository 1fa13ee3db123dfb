// Request banks

module ave_request_banks
  import ave_pkg::*;
(
  input  logic                        clk,

  // element writes from the sorter
  input  logic [BANKS-1:0]            wr_valid,
  input  logic [BANKS-1:0][ROW_W-1:0] wr_row,
  input  element_word_t [BANKS-1:0]   wr_data,

  // gather reads from the packetizer
  input  logic [BANKS-1:0]            rd_valid,
  input  logic [BANKS-1:0][ROW_W-1:0] rd_row,
  output element_word_t [BANKS-1:0]   rd_data
);

  // The write and read requests arrive registered from the sorter and the
  // packetizer, so they drive the macro through the select alone. A write
  // wins the port, and the packetizer retries a read that met one. The
  // packetizer takes the macro output only after a read it was granted, so
  // the output is not registered here.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // verilator lint_off UNUSEDSIGNAL
    element_word_t rdata;
    // verilator lint_on UNUSEDSIGNAL

    ave_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (wr_valid[b] | rd_valid[b]),
      .we    (wr_valid[b]),
      .addr  (wr_valid[b] ? wr_row[b] : rd_row[b]),
      .wdata (wr_data[b]),
      .rdata (rdata)
    );

    // drop the reserved bits read back
    assign rd_data[b] = {14'b0, rdata.opcode, rdata.offset, rdata.operand};
  end

endmodule
