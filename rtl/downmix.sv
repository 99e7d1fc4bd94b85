// Receive down-mixer
module downmix (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] phase_next,
  input  logic [31:0] receive_sample,
  input  logic [1:0] quadrant,
  input  logic [14:0] lo_cos,
  input  logic [14:0] lo_sin,
  input  logic [31:0] jammer,
  input  logic [31:0] jammer_previous,
  output logic [31:0] mixed,
  output logic [32:0] discriminator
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

  logic signed [16:0] receive_i;
  logic signed [16:0] receive_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_a1;
  logic signed [15:0] operand_b0;
  logic signed [15:0] operand_b1;
  logic signed [24:0] high0;
  logic signed [25:0] low0;
  logic signed [24:0] high1;
  logic signed [25:0] low1;
  logic signed [33:0] product0;
  logic signed [33:0] product1;

  logic signed [33:0] sum;
  logic signed [18:0] sum_shifted;
  logic signed [15:0] mixed_i;
  logic signed [15:0] saturated;

  logic rotate_clk;
  logic half_clk;

  // Rotate by the quadrant of the phase, exactly
  // Multiplying by (-j)**quadrant first leaves a first-quadrant oscillator,
  // so the table magnitudes can be used unsigned.
  assign receive_i = 17'(signed'(receive_sample[15:0]));
  assign receive_q = 17'(signed'(receive_sample[31:16]));

  // Rotate in phase 0 only
  // The products read the rotated sample in phases 1 and 2 alone, and the
  // sample and quadrant change only at a slot strobe, which never ends phase 0.
  clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (slot_phase[0]),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    case (quadrant)
      2'd0: begin
        rotated_i <= receive_i;
        rotated_q <= receive_q;
      end
      2'd1: begin
        rotated_i <= receive_q;
        rotated_q <= -receive_i;
      end
      2'd2: begin
        rotated_i <= -receive_i;
        rotated_q <= -receive_q;
      end
      default: begin
        rotated_i <= -receive_q;
        rotated_q <= receive_i;
      end
    endcase
  end

  // Issue the in-phase products, the quadrature ones, then the FLL products
  // The FLL discriminator uses the two cycles of a slot that the mixer leaves
  // free, so it shares these multipliers.
  always_comb begin
    if (slot_phase[1]) begin
      operand_a0 = rotated_i;
      operand_b0 = {1'b0, lo_cos};
      operand_a1 = rotated_q;
      operand_b1 = {1'b0, lo_sin};
    end else if (slot_phase[2]) begin
      operand_a0 = rotated_q;
      operand_b0 = {1'b0, lo_cos};
      operand_a1 = rotated_i;
      operand_b1 = {1'b0, lo_sin};
    end else begin
      operand_a0 = 17'(signed'(jammer[31:16]));
      operand_b0 = jammer_previous[15:0];
      operand_a1 = 17'(signed'(jammer[15:0]));
      operand_b1 = jammer_previous[31:16];
    end
  end

  split_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_multiplier0 (
    .clk          (clk),
    .a            (operand_a0),
    .b            (operand_b0),
    .high_product (high0),
    .low_product  (low0)
  );

  split_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_multiplier1 (
    .clk          (clk),
    .a            (operand_a1),
    .b            (operand_b1),
    .high_product (high1),
    .low_product  (low1)
  );

  // Sum with rounding, or form the discriminator without it
  assign product0 = (34'(high0) <<< 8) + 34'(low0);
  assign product1 = (34'(high1) <<< 8) + 34'(low1);

  always_ff @(posedge clk) begin
    if (slot_phase[0]) begin
      sum <= product0 - product1;
    end else if (slot_phase[3]) begin
      sum <= product0 - product1 + 34'sd16384;
    end else begin
      sum <= product0 + product1 + 34'sd16384;
    end
  end

  assign discriminator = sum[32:0];

  // Saturate
  assign sum_shifted = sum[33:15];
  assign saturated = sum_shifted > 19'sd32767 ? 16'sh7fff
                   : sum_shifted < -19'sd32768 ? -16'sh8000
                   : sum_shifted[15:0];

  // Hold the in-phase half
  clock_gate u_half_gate (
    .clk     (clk),
    .enable  (slot_phase[3]),
    .scan_en (scan_en),
    .gclk    (half_clk)
  );

  always_ff @(posedge half_clk) begin
    mixed_i <= saturated;
  end

  assign mixed = {saturated, mixed_i};

endmodule
