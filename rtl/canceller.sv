// Cross-modulation canceller
module canceller
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] phase_next,
  input  logic [9:0][15:0] envelope,
  input  logic envelope_shift,
  input  logic [BANK_WIDTH-1:0] active_bank,
  input  logic [1:0] quadrant,
  input  logic [14:0] lo_cos,
  input  logic [14:0] lo_sin,
  input  logic [31:0] jammer,
  input  logic [31:0] aligned_sample,
  input  logic [15:0] late_q,
  input  logic late_valid,
  input  logic cancel_enable,
  output logic [31:0] rx_out_tdata,
  output logic rx_out_tvalid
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

  logic [9:0][15:0] envelope_next;
  logic [1:0][15:0] tap_early;
  logic [3:0][15:0] coefficient_early;
  logic [15:0] coefficient [4];
  logic [15:0] tap_value [4];
  logic signed [24:0] tap_high [4];
  logic signed [24:0] tap_low [4];
  logic signed [33:0] tap_product [4];

  logic signed [36:0] filtered_i;
  logic signed [36:0] filtered_q;
  logic [4:0] shift_held;
  logic signed [36:0] rounding;
  logic signed [36:0] rounded_i;
  logic signed [36:0] rounded_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  logic jammer_select;
  logic [3:1] product_select;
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
  logic signed [15:0] sum_saturated;

  logic [31:0] modulation_next;
  logic [31:0] modulation;
  logic signed [15:0] cancelled_i;
  logic signed [15:0] cancelled_q;
  logic [15:0] output_i;
  logic cancel_held;
  logic out_valid;

  logic shift_clk;
  logic round_clk;
  logic scaled_clk;
  logic rotated_clk;
  logic modulation_clk;
  logic collect_low_clk;
  logic collect_high_clk;
  logic output_clk;
  logic port_clk;

  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Register the tap operands a cycle ahead
  // The select is decoded from the next phase and the envelope is taken as the
  // line will stand after this edge. A bank is only taken at a slot strobe, so
  // phase 0 reads its coefficients straight from the bank, and the other
  // phases can read theirs a cycle early without seeing a different bank.
  assign envelope_next = envelope_shift ? {envelope[8:0], 16'd0} : envelope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_early <= '0;
    end else if (phase_next[0]) begin
      tap_early <= {envelope_next[2], envelope_next[1]};
    end else if (phase_next[1]) begin
      tap_early <= {envelope_next[4], envelope_next[3]};
    end else if (phase_next[2]) begin
      tap_early <= {envelope_next[7], envelope_next[6]};
    end else begin
      tap_early <= {envelope_next[9], envelope_next[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_early <= '0;
    end else if (phase_next[1]) begin
      coefficient_early <= active_bank[64*1 +: 64];
    end else if (phase_next[2]) begin
      coefficient_early <= active_bank[64*2 +: 64];
    end else begin
      coefficient_early <= active_bank[64*3 +: 64];
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      coefficient[unit] = slot_phase[0] ? active_bank[16*unit +: 16] : coefficient_early[unit];
    end
    tap_value[0] = tap_early[0];
    tap_value[1] = tap_early[0];
    tap_value[2] = tap_early[1];
    tap_value[3] = tap_early[1];
  end

  // Weight the envelope taps
  for (genvar unit = 0; unit < 4; unit++) begin : g_tap
    split_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_multiplier (
      .clk          (clk),
      .a            (coefficient[unit]),
      .b            ({1'b0, tap_value[unit]}),
      .high_product (tap_high[unit]),
      .low_product  (tap_low[unit])
    );

    always_ff @(posedge clk) begin
      tap_product[unit] <= (34'(tap_high[unit]) <<< 8) + 34'(tap_low[unit]);
    end
  end

  // Sum the eight taps over the slot
  always_ff @(posedge clk) begin
    if (slot_phase[2]) begin
      filtered_i <= 37'(tap_product[0]) + 37'(tap_product[2]);
      filtered_q <= 37'(tap_product[1]) + 37'(tap_product[3]);
    end else begin
      filtered_i <= filtered_i + 37'(tap_product[0]) + 37'(tap_product[2]);
      filtered_q <= filtered_q + 37'(tap_product[1]) + 37'(tap_product[3]);
    end
  end

  // Keep the shift of the set that formed the sum
  clock_gate u_shift_gate (
    .clk     (clk),
    .enable  (slot_phase[3] || !rst_n),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_n) begin
      shift_held <= '0;
    end else begin
      shift_held <= active_bank[BANK_WIDTH-1 -: 5];
    end
  end

  // Round by the set shift
  assign rounding = shift_held == 5'd0 ? 37'sd0 : 37'sd1 <<< (shift_held - 5'd1);

  // Round once per slot
  // The scaled stage reads this stage only in phase 3, so it loads in phase 2
  // alone, which leaves every value that stage takes unchanged.
  clock_gate u_round_gate (
    .clk     (clk),
    .enable  (slot_phase[2]),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded_i <= filtered_i + rounding;
    rounded_q <= filtered_q + rounding;
  end

  function automatic logic [15:0] scale(input logic signed [36:0] value, input logic [4:0] shift);
    logic signed [36:0] shifted;
    shifted = value >>> shift;
    if (shifted > 37'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -37'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (slot_phase[3] || !rst_n),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= scale(rounded_i, shift_held);
      scaled_q <= scale(rounded_q, shift_held);
    end
  end

  // Rotate by the quadrant of the phase, exactly
  clock_gate u_rotated_gate (
    .clk     (clk),
    .enable  (slot_phase[2] || !rst_n),
    .scan_en (scan_en),
    .gclk    (rotated_clk)
  );

  always_ff @(posedge rotated_clk) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          rotated_i <= 17'(scaled_i);
          rotated_q <= 17'(scaled_q);
        end
        2'd1: begin
          rotated_i <= -17'(scaled_q);
          rotated_q <= 17'(scaled_i);
        end
        2'd2: begin
          rotated_i <= -17'(scaled_i);
          rotated_q <= -17'(scaled_q);
        end
        default: begin
          rotated_i <= 17'(scaled_q);
          rotated_q <= -17'(scaled_i);
        end
      endcase
    end
  end

  // Share two multipliers between B*G and the oscillator product G
  // The select is decoded into its own registers from the next phase, so
  // that the operand multiplexers see one level of logic and a small load.
  // The first select equals slot_phase[1], so that register serves it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jammer_select <= 1'b0;
      product_select <= 3'b100;
    end else begin
      jammer_select <= phase_next[1] || phase_next[2];
      product_select[1] <= !phase_next[1] && phase_next[2];
      product_select[2] <= !phase_next[1] && !phase_next[2] && phase_next[3];
      product_select[3] <= !(phase_next[1] || phase_next[2] || phase_next[3]);
    end
  end

  always_comb begin
    operand_a0 = jammer_select ? 17'(signed'(jammer[15:0])) : rotated_i;
    operand_a1 = jammer_select ? 17'(signed'(jammer[31:16])) : rotated_q;
    operand_b0 = ({16{slot_phase[1]}} & modulation[15:0])
               | ({16{product_select[1]}} & modulation[31:16])
               | ({16{product_select[2]}} & {1'b0, lo_cos})
               | ({16{product_select[3]}} & {1'b0, lo_sin});
    operand_b1 = ({16{slot_phase[1]}} & modulation[31:16])
               | ({16{product_select[1]}} & modulation[15:0])
               | ({16{product_select[2]}} & {1'b0, lo_sin})
               | ({16{product_select[3]}} & {1'b0, lo_cos});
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

  assign product0 = (34'(high0) <<< 8) + 34'(low0);
  assign product1 = (34'(high1) <<< 8) + 34'(low1);

  always_ff @(posedge clk) begin
    if (slot_phase[2] || slot_phase[0]) begin
      sum <= product0 - product1 + 34'sd16384;
    end else begin
      sum <= product0 + product1 + 34'sd16384;
    end
  end

  assign sum_saturated = saturate16(21'(sum >>> 15));

  // Collect G and hold it for the slot of its sample
  // Load the first half
  clock_gate u_collect_low_gate (
    .clk     (clk),
    .enable  (slot_phase[1]),
    .scan_en (scan_en),
    .gclk    (collect_low_clk)
  );

  // Load the second half
  clock_gate u_collect_high_gate (
    .clk     (clk),
    .enable  (slot_phase[2]),
    .scan_en (scan_en),
    .gclk    (collect_high_clk)
  );

  always_ff @(posedge collect_low_clk) begin
    modulation_next[15:0] <= sum_saturated;
  end

  always_ff @(posedge collect_high_clk) begin
    modulation_next[31:16] <= sum_saturated;
  end

  clock_gate u_modulation_gate (
    .clk     (clk),
    .enable  (slot_phase[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (modulation_clk)
  );

  always_ff @(posedge modulation_clk) begin
    if (!rst_n) begin
      modulation <= '0;
    end else begin
      modulation <= modulation_next;
    end
  end

  // Subtract the product from the delayed receive sample
  assign cancelled_i = saturate16(21'(signed'(aligned_sample[15:0]))
                                  - (cancel_enable ? 21'(sum_saturated) : 21'sd0));
  assign cancelled_q = saturate16(21'(signed'(late_q))
                                  - (cancel_held ? 21'(sum_saturated) : 21'sd0));

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (slot_phase[3] || !rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_i <= '0;
      cancel_held <= 1'b0;
    end else begin
      output_i <= cancelled_i;
      cancel_held <= cancel_enable;
    end
  end

  // Drive the output port from a register
  assign out_valid = slot_phase[0] && late_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_tvalid <= 1'b0;
    end else begin
      rx_out_tvalid <= out_valid;
    end
  end

  // Gate the data port
  // The data stay zero while the valid is low, so the port loads only with a
  // sample and in the cycle after it, when it returns to zero.
  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (out_valid || rx_out_tvalid || !rst_n),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      rx_out_tdata <= '0;
    end else begin
      rx_out_tdata <= out_valid ? {cancelled_q, output_i} : 32'd0;
    end
  end

endmodule
