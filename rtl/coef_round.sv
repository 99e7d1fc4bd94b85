// Coefficient rounding
module coef_round (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        scan_valid,
  input  logic        convert_valid,
  input  logic [63:0] value,
  output logic [4:0]  shift,
  output logic [31:0] coefficient
);

  // track the largest exponent of the nonzero values
  logic [7:0] largest;
  logic [7:0] larger_part;
  logic [7:0] smaller_part;

  assign larger_part = (value[62:55] > value[30:23]) ? value[62:55] : value[30:23];
  assign smaller_part = (larger_part > largest) ? larger_part : largest;

  always_ff @(posedge clk) begin
    if (clear) begin
      largest <= 8'd0;
    end else if (scan_valid) begin
      largest <= smaller_part;
    end
  end

  // shift 7 - e, limited to 0 .. 31, and 31 when every value is zero
  always_comb begin
    if (largest == 8'd0 || largest <= 8'd103) begin
      shift = 5'd31;
    end else if (largest >= 8'd134) begin
      shift = 5'd0;
    end else begin
      shift = 5'(8'd134 - largest);
    end
  end

  // truncate each part to 16 bits
  function automatic logic [15:0] to_fixed(input logic [31:0] part, input logic [4:0] cs);
    logic [8:0]  right;
    logic [23:0] magnitude;
    logic [14:0] limited;
    right = 9'd143 - {1'b0, part[30:23]} - {4'd0, cs};
    magnitude = {1'b1, part[22:0]} >> right[4:0];
    if (part[30:23] == 8'd0 || (!right[8] && right > 9'd23)) begin
      limited = 15'd0;
    end else if (right[8] || right == 9'd0 || magnitude > 24'd32767) begin
      limited = 15'h7FFF;
    end else begin
      limited = magnitude[14:0];
    end
    return part[31] ? -{1'b0, limited} : {1'b0, limited};
  endfunction

  logic coefficient_clk;

  // coefficient load gate
  clock_gate u_coefficient_gate (
    .clk     (clk),
    .enable  (convert_valid),
    .scan_en (scan_en),
    .gclk    (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= {to_fixed(value[63:32], shift), to_fixed(value[31:0], shift)};
  end

endmodule
