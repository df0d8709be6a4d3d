// Strip SRAM bank

module sxe_sram_256x128
  import sxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  logic macro_clk;

  // Stop the macro clock between accesses. The kit's Liberty charges read
  // energy on every clock edge, whatever chip enable is.
  sxe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
