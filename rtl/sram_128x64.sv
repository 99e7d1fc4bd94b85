// 128x64 SRAM wrapper
module sram_128x64 (
  input  logic clk,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // block the macro during shift
  logic enable;
  assign enable = ce && !scan_en;

  // Clock the macro only in cycles it is enabled. Its typical view charges every clock edge, and the
  // read data then hold, where the ungated macro would give an unknown word.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
