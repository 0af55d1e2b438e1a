// ============================================================================
// sram_1rw_256x32.sv
// Wrapper of the 256x32 single-port RAM
// ============================================================================

module sram_1rw_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .wd_in   (wdata),
    .addr_in (addr),
    .we_in   (we),
    .ce_in   (ce),
    .clk     (clk)
  );

endmodule
