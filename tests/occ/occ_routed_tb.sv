// OCC pulse testbench on the routed netlist
`timescale 1ps/1fs

module occ_routed_tb;

  wire est_out;
  wire smp_out;
  wire apb_out;
  wire est_enable;
  wire smp_enable;

  // Stimulus and checks of the zero-delay testbench, whose OCC and mux
  // instances are stand-ins that pass on the outputs of the netlist below.
  occ_tb bench ();
  defparam bench.u_occ_est.SIDE = 0;
  defparam bench.u_occ_smp.SIDE = 1;

  wrangel_tlc_occ u_slice (
    .clk_est    (bench.clk_est),
    .clk_smp    (bench.clk_smp),
    .pclk       (bench.pclk),
    .scan_clk   (bench.scan_clk),
    .test_mode  (bench.test_mode),
    .scan_en    (bench.scan_en),
    .est_out    (est_out),
    .smp_out    (smp_out),
    .apb_out    (apb_out),
    .est_enable (est_enable),
    .smp_enable (smp_enable)
  );

  initial begin
    $sdf_annotate(`OCC_SDF, u_slice);
    $display("occ_routed_tb: delays from %s", `OCC_SDF);
  end

  // Delay probes, port rise to the rise at a pin of the netlist

  real est_rise = 0.0;
  real smp_rise = 0.0;
  real pclk_rise = 0.0;
  real scan_rise = 0.0;

  always @(posedge bench.clk_est) est_rise = $realtime;
  always @(posedge bench.clk_smp) smp_rise = $realtime;
  always @(posedge bench.pclk) pclk_rise = $realtime;
  always @(posedge bench.scan_clk) scan_rise = $realtime;

  delay_probe est_clock ();
  delay_probe est_scan ();
  delay_probe est_gate ();
  delay_probe smp_clock ();
  delay_probe smp_scan ();
  delay_probe smp_gate ();
  delay_probe apb_clock ();
  delay_probe apb_scan ();

  always @(posedge est_out) begin
    if (bench.measuring) begin
      if (bench.test_mode && bench.scan_en) est_scan.add($realtime - scan_rise);
      else est_clock.add($realtime - est_rise);
    end
  end

  always @(posedge smp_out) begin
    if (bench.measuring) begin
      if (bench.test_mode && bench.scan_en) smp_scan.add($realtime - scan_rise);
      else smp_clock.add($realtime - smp_rise);
    end
  end

  always @(posedge apb_out) begin
    if (bench.measuring) begin
      if (bench.test_mode) apb_scan.add($realtime - scan_rise);
      else apb_clock.add($realtime - pclk_rise);
    end
  end

  always @(posedge est_enable) if (bench.measuring && bench.test_mode) est_gate.add($realtime - est_rise);
  always @(posedge smp_enable) if (bench.measuring && bench.test_mode) smp_gate.add($realtime - smp_rise);

  final begin
    est_clock.report("est_clock");
    est_scan.report("est_scan");
    est_gate.report("est_gate");
    smp_clock.report("smp_clock");
    smp_scan.report("smp_scan");
    smp_gate.report("smp_gate");
    apb_clock.report("apb_clock");
    apb_scan.report("apb_scan");
  end

endmodule

// Smallest and largest of one delay
module delay_probe;

  int count = 0;
  real smallest = 0.0;
  real largest = 0.0;

  function automatic void add(input real value);
    if (count == 0 || value < smallest) smallest = value;
    if (count == 0 || value > largest) largest = value;
    count++;
  endfunction

  function automatic void report(input string name);
    $display("occ_routed_tb: delay %s %0.2f %0.2f ps over %0d edges", name, smallest, largest, count);
  endfunction

endmodule

// OCC stand-in, output from the netlist
module occ #(
  parameter int SIDE = 0
) (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  assign clk_out = (SIDE == 0) ? occ_routed_tb.est_out : occ_routed_tb.smp_out;

endmodule

// pclk mux stand-in, output from the netlist
module pclk_mux (
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = occ_routed_tb.apb_out;

endmodule
