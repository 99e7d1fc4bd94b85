// Frequency-lock loop
module fll (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] slot_phase,
  input  logic [31:0] jammer,
  input  logic [32:0] discriminator,
  input  logic discriminator_valid,
  input  logic fll_enable,
  input  logic [4:0] kp_shift,
  input  logic [4:0] ki_shift,
  output logic [31:0] jammer_previous,
  output logic [23:0] correction
);

  logic signed [32:0] integral_step;
  logic signed [31:0] proportional_step;
  logic integral_round;
  logic proportional_round;
  logic update;
  logic signed [23:0] accumulator;
  logic signed [23:0] accumulator_next;
  logic signed [23:0] accumulator_held;

  logic previous_clk;
  logic step_clk;
  logic held_clk;
  logic accumulator_clk;
  logic correction_clk;

  function automatic logic signed [23:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -34'sd8388608) begin
      return -24'sh800000;
    end
    return value[23:0];
  endfunction

  // Keep the jammer of the previous slot
  clock_gate u_previous_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!rst_n) begin
      jammer_previous <= '0;
    end else begin
      jammer_previous <= jammer;
    end
  end

  // Scale the discriminator formed on the mixer multipliers

  // Scale in phase 1
  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (slot_phase[1]),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    integral_step <= $signed(discriminator) >>> ki_shift;
    proportional_step <= 32'($signed(discriminator) >>> kp_shift);
    integral_round <= (ki_shift != 5'd0) && discriminator[ki_shift - 5'd1];
    proportional_round <= (kp_shift != 5'd0) && discriminator[kp_shift - 5'd1];
  end

  // Hold the integral sum
  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (slot_phase[2]),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    accumulator_held <= accumulator_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else if (slot_phase[1]) begin
      update <= fll_enable && discriminator_valid;
    end
  end

  // Update the integral path, then the correction
  // Both steps round to nearest, the last bit shifted out entering as a carry. A floor here
  // biases the loop by half a step and leaves a static frequency error of about 150 LSB.
  assign accumulator_next = saturate(34'(accumulator) + 34'(integral_step) + 34'(integral_round));

  clock_gate u_accumulator_gate (
    .clk     (clk),
    .enable  ((slot_phase[2] && update) || !rst_n),
    .scan_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  clock_gate u_correction_gate (
    .clk     (clk),
    .enable  ((slot_phase[3] && update) || !rst_n),
    .scan_en (scan_en),
    .gclk    (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= saturate(34'(accumulator_held) + 34'($signed({integral_step[32], proportional_step})) + 34'(proportional_round));
    end
  end

endmodule
