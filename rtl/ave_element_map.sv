// Element map

module ave_element_map
  import ave_pkg::*;
(
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [TAG_W-1:0] addr,
  input  map_entry_t       wdata,
  output map_entry_t       rdata
);

  logic             ce_q;
  logic             we_q;
  logic [TAG_W-1:0] addr_q;
  map_entry_t       wdata_q;
  logic [127:0]     macro_rdata;

  // Register the macro inputs without reset, to keep the enables off the
  // reset tree. Every source of ce and we is reset, so both are low from the
  // second cycle of a core reset and the macro stays idle for the rest of it.
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  ave_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (macro_rdata)
  );

  assign rdata = map_entry_t'(macro_rdata);

endmodule
