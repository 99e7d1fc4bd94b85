// Estimator feed
module est_feed (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] slot_phase,
  input  logic est_in_reset,
  input  logic [31:0] jammer,
  input  logic [31:0] centre,
  input  logic [15:0] envelope,
  input  logic sample_valid,
  input  logic feed_full,
  output logic feed_valid,
  output logic [63:0] feed_data,
  output logic [15:0] fifo_overflows,
  output logic overflow_event
);

  logic take;
  logic second;
  logic [7:0] envelope_byte;
  logic [7:0] first_envelope;
  logic [63:0] word;
  logic send;

  logic first_clk;
  logic word_clk;

  function automatic logic [11:0] narrow(input logic [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(signed'(value)) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -17'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Round the envelope to a byte
  assign envelope_byte = envelope >= 16'hff80 ? 8'hff : 8'((17'(envelope) + 17'd128) >> 8);

  // Pair the valid samples
  assign take = slot_phase[1] && sample_valid && !est_in_reset;
  assign send = take && second;

  always_ff @(posedge clk) begin
    if (!rst_n || est_in_reset) begin
      second <= 1'b0;
    end else if (take) begin
      second <= !second;
    end
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  ((take && !second) || !rst_n),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_envelope <= '0;
    end else begin
      first_envelope <= envelope_byte;
    end
  end

  // Build the word of the second sample
  assign word = {first_envelope, envelope_byte, narrow(centre[31:16]), narrow(centre[15:0]),
                 narrow(jammer[31:16]), narrow(jammer[15:0])};

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (send || !rst_n),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      feed_data <= '0;
    end else begin
      feed_data <= word;
    end
  end

  // Write or count against a full FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      feed_valid <= send && !feed_full;
      overflow_event <= send && feed_full;
    end
  end

  logic overflow_count_clk;

  // overflow counter gate
  clock_gate u_overflow_count_gate (
    .clk     (clk),
    .enable  ((send && feed_full && fifo_overflows != 16'hffff) || !rst_n),
    .scan_en (scan_en),
    .gclk    (overflow_count_clk)
  );

  always_ff @(posedge overflow_count_clk) begin
    if (!rst_n) begin
      fifo_overflows <= '0;
    end else begin
      fifo_overflows <= fifo_overflows + 16'd1;
    end
  end

endmodule
