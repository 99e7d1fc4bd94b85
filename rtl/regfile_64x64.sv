// 64x64 register file wrapper
module regfile_64x64 (
  input  logic wclk,
  input  logic wen,
  input  logic [5:0] waddr,
  input  logic [63:0] wdata,
  input  logic rclk,
  input  logic ren,
  input  logic [5:0] raddr,
  output logic [63:0] rdata,
  input  logic scan_en
);

  // block both ports during shift
  logic write_enable;
  logic read_enable;
  assign write_enable = wen && !scan_en;
  assign read_enable = ren && !scan_en;

  // Clock each port only in cycles it is enabled
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk     (wclk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (rclk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
