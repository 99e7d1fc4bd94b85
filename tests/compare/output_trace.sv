// Output trace of the testbench's design
module output_trace;

  timeunit 1ps;
  timeprecision 1ps;

  string trace_path;
  int trace_file;

  // Open the file named by +trace
  initial begin
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "output_trace: no +trace=FILE given");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "output_trace: cannot open %s", trace_path);
  end

  final
    $fclose(trace_file);

  // Values are strobed, so each line holds the outputs as they settle in the time step of the edge.

  // Receive out on clk_smp
  always @(posedge wrangel_tlc_tb.dut.clk_smp)
    $fstrobe(trace_file, "%0d clk_smp rx_out_tdata=%h rx_out_tvalid=%b", $time,
             wrangel_tlc_tb.dut.rx_out_tdata, wrangel_tlc_tb.dut.rx_out_tvalid);

  // APB and interrupt on pclk
  always @(posedge wrangel_tlc_tb.dut.pclk)
    $fstrobe(trace_file, "%0d pclk prdata=%h pready=%b pslverr=%b irq=%b", $time,
             wrangel_tlc_tb.dut.prdata, wrangel_tlc_tb.dut.pready, wrangel_tlc_tb.dut.pslverr,
             wrangel_tlc_tb.dut.irq);

  // Every output on scan_clk
  // In shift and in the pclk domain's capture every tree runs on scan_clk, so each output is also
  // written on its edges.
  always @(posedge wrangel_tlc_tb.dut.scan_clk)
    $fstrobe(trace_file, "%0d scan_clk scan_out=%h rx_out_tdata=%h rx_out_tvalid=%b prdata=%h pready=%b pslverr=%b irq=%b",
             $time, wrangel_tlc_tb.dut.scan_out, wrangel_tlc_tb.dut.rx_out_tdata, wrangel_tlc_tb.dut.rx_out_tvalid,
             wrangel_tlc_tb.dut.prdata, wrangel_tlc_tb.dut.pready, wrangel_tlc_tb.dut.pslverr,
             wrangel_tlc_tb.dut.irq);

endmodule
