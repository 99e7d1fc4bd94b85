// Jammer filter
module jammer_filter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] phase_next,
  input  logic [31:0] mixed,
  input  logic mixed_valid,
  input  logic [5:0][15:0] taps,
  output logic [31:0] jammer,
  output logic [31:0] centre
);

  // Keep a local copy of the phase for the operand multiplexers
  // The copy is kept through synthesis so that the phase fans out to one
  // unit only, which keeps the buffer tree out of the multiplier paths.
  (* keep *) logic [3:0] slot_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= phase_next;
    end
  end

  logic [31:0] mixed_in;
  logic [9:0][31:0] line;
  logic [3:0][31:0] line_near;
  logic [3:0][31:0] line_middle;
  logic [1:0][31:0] line_far;
  logic signed [15:0] tap0_held;

  logic [2:0][31:0] first_word;
  logic [2:0][31:0] second_word;
  logic [2:0] use_q;
  logic [2:0] use_second;
  logic [2:0][15:0] tap_select;
  logic signed [16:0] operand [3];
  logic signed [15:0] coefficient [3];

  logic signed [24:0] high [3];
  logic signed [25:0] low [3];
  logic signed [33:0] product [3];

  logic signed [35:0] accumulator_i;
  logic signed [35:0] accumulator_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [35:0] add_i0;
  logic signed [35:0] add_i1;
  logic signed [35:0] add_q0;
  logic signed [35:0] add_q1;
  logic signed [35:0] final_i;
  logic signed [35:0] final_q;

  logic near_clk;
  logic middle_clk;
  logic far_clk;
  logic tap_clk;
  logic final_clk;
  logic jammer_clk;

  // Zero the mixer output of slots without a sample
  assign mixed_in = mixed_valid ? mixed : 32'd0;

  // Shift the line at the start of every slot
  clock_gate u_near_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (near_clk)
  );

  clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  clock_gate u_far_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (far_clk)
  );

  always_ff @(posedge near_clk) begin
    if (!rst_n) begin
      line_near <= '0;
    end else begin
      line_near <= {line[2:0], mixed_in};
    end
  end

  always_ff @(posedge middle_clk) begin
    if (!rst_n) begin
      line_middle <= '0;
    end else begin
      line_middle <= line[6:3];
    end
  end

  always_ff @(posedge far_clk) begin
    if (!rst_n) begin
      line_far <= '0;
    end else begin
      line_far <= line[8:7];
    end
  end

  assign line = {line_far, line_middle, line_near};

  // Keep the outer tap of the slot for the final product
  clock_gate u_tap_gate (
    .clk     (clk),
    .enable  (slot_phase[3] || !rst_n),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      tap0_held <= '0;
    end else begin
      tap0_held <= taps[0];
    end
  end

  // Select the operands of the three multipliers
  // In phase 0 the line still holds the previous slot, so the newest value
  // comes straight from the mixer and the other positions are one lower.
  always_comb begin
    first_word = '0;
    second_word = '0;
    use_q = '0;
    use_second = '0;
    tap_select = '0;
    if (slot_phase[0]) begin
      first_word = {line[3], mixed_in, mixed_in};
      second_word = {line[3], line[9], line[9]};
      use_q = 3'b010;
      use_second = 3'b011;
      tap_select = {taps[5], tap0_held, tap0_held};
    end else if (slot_phase[1]) begin
      first_word = {line[0], line[0], line[4]};
      second_word = {line[8], line[8], line[4]};
      use_q = 3'b101;
      use_second = 3'b110;
      tap_select = {taps[1], taps[1], taps[5]};
    end else if (slot_phase[2]) begin
      first_word = {line[2], line[1], line[1]};
      second_word = {line[6], line[7], line[7]};
      use_q = 3'b010;
      use_second = 3'b111;
      tap_select = {taps[3], taps[2], taps[2]};
    end else begin
      first_word = {line[3], line[3], line[2]};
      second_word = {line[5], line[5], line[6]};
      use_q = 3'b101;
      use_second = 3'b111;
      tap_select = {taps[4], taps[4], taps[3]};
    end
  end

  // Pre-add the symmetric pair
  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    logic signed [16:0] first_part;
    logic signed [16:0] second_part;

    assign first_part = use_q[unit] ? 17'(signed'(first_word[unit][31:16]))
                                    : 17'(signed'(first_word[unit][15:0]));
    assign second_part = !use_second[unit] ? 17'sd0
                       : use_q[unit] ? 17'(signed'(second_word[unit][31:16]))
                                     : 17'(signed'(second_word[unit][15:0]));

    always_ff @(posedge clk) begin
      operand[unit] <= first_part + second_part;
      coefficient[unit] <= tap_select[unit];
    end

    split_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_multiplier (
      .clk          (clk),
      .a            (operand[unit]),
      .b            (coefficient[unit]),
      .high_product (high[unit]),
      .low_product  (low[unit])
    );

    always_ff @(posedge clk) begin
      product[unit] <= (34'(high[unit]) <<< 8) + 34'(low[unit]);
    end
  end

  // Accumulate the partial sums of the next output
  // Products reach this stage three cycles after their operands were
  // chosen, so each phase here adds the products chosen one phase later.
  always_comb begin
    base_i = accumulator_i;
    base_q = accumulator_q;
    add_i0 = 36'(product[1]);
    add_i1 = '0;
    add_q0 = 36'(product[0]);
    add_q1 = 36'(product[2]);
    if (slot_phase[3]) begin
      base_i = '0;
      base_q = '0;
      add_i0 = 36'(product[2]);
      add_q0 = '0;
      add_q1 = '0;
    end else if (slot_phase[1]) begin
      add_i0 = 36'(product[0]);
      add_i1 = 36'(product[2]);
      add_q0 = 36'(product[1]);
      add_q1 = '0;
    end
  end

  always_ff @(posedge clk) begin
    accumulator_i <= base_i + add_i0 + add_i1;
    accumulator_q <= base_q + add_q0 + add_q1;
  end

  // Sum once per slot
  // The output register reads this sum only in phase 0, so it loads only as
  // phase 0 begins, which leaves every value the output takes unchanged.
  clock_gate u_final_gate (
    .clk     (clk),
    .enable  (phase_next[0]),
    .scan_en (scan_en),
    .gclk    (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_i <= accumulator_i + 36'(product[0]) + 36'sd16384;
    final_q <= accumulator_q + 36'(product[1]) + 36'sd16384;
  end

  // Round and saturate the output
  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    logic signed [20:0] shifted;
    shifted = value[35:15];
    if (shifted > 21'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -21'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  clock_gate u_jammer_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (jammer_clk)
  );

  always_ff @(posedge jammer_clk) begin
    if (!rst_n) begin
      jammer <= '0;
    end else begin
      jammer <= {saturate(final_q), saturate(final_i)};
    end
  end

  assign centre = line[6];

endmodule
