// Request banks

module ave_request_banks
  import ave_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // element writes from the sorter
  input  logic [BANKS-1:0]            wr_valid,
  input  logic [BANKS-1:0][ROW_W-1:0] wr_row,
  input  element_word_t [BANKS-1:0]   wr_data,

  // gather reads from the packetizer
  input  logic [BANKS-1:0]            rd_valid,
  input  logic [BANKS-1:0][ROW_W-1:0] rd_row,
  output element_word_t [BANKS-1:0]   rd_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;
    element_word_t    wdata;
    logic             read_done;
    logic [113:0]     read_word;
    // the reserved bits read back are not forwarded
    // verilator lint_off UNUSEDSIGNAL
    element_word_t    rdata;
    // verilator lint_on UNUSEDSIGNAL

    // load the macro inputs, writes before reads
    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
        read_done <= 1'b0;
      end else begin
        ce <= wr_valid[b] | rd_valid[b];
        we <= wr_valid[b];
        read_done <= ce & ~we;
      end
    end

    always_ff @(posedge clk) begin
      addr <= wr_valid[b] ? wr_row[b] : rd_row[b];
      wdata <= wr_data[b];
    end

    ave_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // The macro output is X after an idle cycle, so the output register
    // takes zero unless a read was done. The reserved bits are not stored.
    always_ff @(posedge clk) begin
      read_word <= read_done ? {rdata.opcode, rdata.offset, rdata.operand} : '0;
    end

    assign rd_data[b] = {14'b0, read_word};
  end

endmodule
