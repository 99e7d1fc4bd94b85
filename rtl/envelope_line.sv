// Envelope line
module envelope_line (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] delayed_sample,
  input  logic [3:0] delayed_shift,
  input  logic delayed_token,
  output logic [9:0][15:0] envelope,
  output logic envelope_shift
);

  logic signed [15:0] operand;
  logic signed [15:0] sample_q;
  logic signed [23:0] high;
  logic signed [24:0] low;
  logic signed [32:0] square;
  logic signed [32:0] square_first;

  logic [3:0] shift_c3;
  logic [3:0] shift_c4;
  logic [3:0] shift_c5;
  logic token_c3;
  logic token_c4;
  logic token_c5;
  logic [31:0] power;
  logic [31:0] scaled;
  logic [15:0] envelope_new;

  logic [4:0][15:0] envelope_near;
  logic [4:0][15:0] envelope_far;

  logic near_clk;
  logic far_clk;
  logic quadrature_clk;
  logic first_clk;
  logic power_clk;

  // Square the in-phase part, then the quadrature part
  // Slots last at least two cycles, so the next sample never meets the
  // second square. Each stage below loads only in the cycle that its sample
  // reaches it, as the line reads only the sum of a sample's two squares.

  // Hold the quadrature part
  clock_gate u_quadrature_gate (
    .clk     (clk),
    .enable  (delayed_token),
    .scan_en (scan_en),
    .gclk    (quadrature_clk)
  );

  always_ff @(posedge quadrature_clk) begin
    sample_q <= delayed_sample[31:16];
    shift_c3 <= delayed_shift;
  end

  assign operand = delayed_token ? delayed_sample[15:0] : sample_q;

  split_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_square (
    .clk          (clk),
    .a            (operand),
    .b            (operand),
    .high_product (high),
    .low_product  (low)
  );

  assign square = (33'(high) <<< 8) + 33'(low);

  // Keep the first square
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (token_c3),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    square_first <= square;
    shift_c4 <= shift_c3;
  end

  // Add the squares
  clock_gate u_power_gate (
    .clk     (clk),
    .enable  (token_c4),
    .scan_en (scan_en),
    .gclk    (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= 32'(square_first + square);
    shift_c5 <= shift_c4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_c3 <= 1'b0;
      token_c4 <= 1'b0;
      token_c5 <= 1'b0;
    end else begin
      token_c3 <= delayed_token;
      token_c4 <= token_c3;
      token_c5 <= token_c4;
    end
  end

  // Scale and saturate
  assign scaled = power >> shift_c5;
  assign envelope_new = scaled[31:16] != 16'd0 ? 16'hffff : scaled[15:0];

  // Shift the line once per slot
  clock_gate u_near_gate (
    .clk     (clk),
    .enable  (token_c5 || !rst_n),
    .scan_en (scan_en),
    .gclk    (near_clk)
  );

  clock_gate u_far_gate (
    .clk     (clk),
    .enable  (token_c5 || !rst_n),
    .scan_en (scan_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge near_clk) begin
    if (!rst_n) begin
      envelope_near <= '0;
    end else begin
      envelope_near <= {envelope[3:0], envelope_new};
    end
  end

  always_ff @(posedge far_clk) begin
    if (!rst_n) begin
      envelope_far <= '0;
    end else begin
      envelope_far <= envelope[8:4];
    end
  end

  assign envelope = {envelope_far, envelope_near};
  assign envelope_shift = token_c5;

endmodule
