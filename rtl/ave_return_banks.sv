// Return banks

module ave_return_banks
  import ave_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [BANKS-1:0]            wr_valid,
  input  logic [BANKS-1:0][ROW_W-1:0] wr_row,
  input  logic [BANKS-1:0][63:0]      wr_data,
  input  logic                        rd_valid,
  input  logic [ROW_W-1:0]            rd_row,
  output logic [BANKS-1:0][63:0]      rd_data
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic             ce;
    logic             we;
    logic [ROW_W-1:0] addr;
    logic [63:0]      wdata;
    logic [63:0]      rdata;
    logic             read_done;

    // Input registers beside the macro. The scatter holds every write in a
    // line read cycle, so only the address needs the read first.
    always_ff @(posedge clk) begin
      if (rst) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= rd_valid | wr_valid[b];
        we <= wr_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      addr <= rd_valid ? rd_row : wr_row[b];
      wdata <= wr_data[b];
    end

    ave_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    // output register, zero unless the macro was read
    always_ff @(posedge clk) begin
      if (rst) begin
        read_done <= 1'b0;
      end else begin
        read_done <= ce & ~we;
      end
    end

    always_ff @(posedge clk) begin
      rd_data[b] <= rdata & {64{read_done}};
    end
  end

endmodule
