// Floating-point reciprocal
module fp_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] divisor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] result
);

  // restoring division of 2**47 by the significand, one quotient bit a cycle
  logic [24:0] remainder;
  logic [22:0] fraction;
  logic [24:0] quotient;
  logic [7:0]  exponent;
  logic [4:0]  count;
  logic        running;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trial = {1'b0, remainder} - {2'b01, fraction};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
    end else if (running && count == 5'd0) begin
      running <= 1'b0;
      done    <= 1'b1;
    end
  end

  logic divide_clk;

  // division step gate
  clock_gate u_divide_gate (
    .clk     (clk),
    .enable  (start || running),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (start) begin
      remainder   <= 25'h0800000;
      fraction    <= divisor[22:0];
      exponent    <= divisor[30:23];
      quotient    <= '0;
      count       <= 5'd24;
    end else begin
      quotient  <= {quotient[23:0], !trial[25]};
      remainder <= trial[25] ? {remainder[23:0], 1'b0} : {trial[23:0], 1'b0};
      count     <= count - 5'd1;
    end
  end

  // pack with exponent -e-1, or -e when the quotient is 2**24
  logic [8:0] result_exponent;

  assign result_exponent = quotient[24] ? 9'd254 - {1'b0, exponent} : 9'd253 - {1'b0, exponent};

  always_comb begin
    if (result_exponent[8] || result_exponent == 9'd0) begin
      result = 32'd0;
    end else if (quotient[24]) begin
      result = {1'b0, result_exponent[7:0], 23'd0};
    end else begin
      result = {1'b0, result_exponent[7:0], quotient[22:0]};
    end
  end

endmodule
