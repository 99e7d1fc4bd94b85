// Estimator sample sequencer
module est_sequencer
  import tlc_pkg::*;
  import mac_schedule::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic restart,
  input  logic fifo_valid,
  output logic fifo_pop,
  output logic take,
  output logic valid,
  output logic first,
  output logic [3:0] phase,
  output logic close
);

  localparam int CYCLES = CYCLES_PER_SAMPLE;
  localparam int CLOSE_DELAY = ACCUMULATE_LATENCY + CYCLES;

  logic start;
  logic [7:0] count;
  logic valid_hold;
  logic first_hold;
  logic [CLOSE_DELAY-1:0] close_delay;

  // count the cycles of a sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (phase == 4'(CYCLES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // pop one word per sample cycle
  assign start = (phase == 4'd0);
  assign fifo_pop = start && fifo_valid;
  assign take = fifo_pop && !restart;

  // count samples of the sub-block
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      count <= '0;
    end else if (take) begin
      count <= count + 8'd1;
    end
  end

  // hold the sample flags for all its cycles
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      valid_hold <= 1'b0;
      first_hold <= 1'b0;
    end else if (start) begin
      valid_hold <= take;
      first_hold <= (count == 8'd0);
    end
  end

  assign valid = start ? take : valid_hold;
  assign first = start ? (count == 8'd0) : first_hold;

  // close once the last products are in the accumulators
  logic last_take;
  logic close_clk;

  assign last_take = take && (count == 8'(SUBBLOCK_SAMPLES - 1));

  // close delay gate
  // The gate leaves out restart, which the line needs only while it holds a one, because a disabled
  // estimator holds restart high for long periods.
  clock_gate u_close_gate (
    .clk     (clk),
    .enable  (last_take || close_delay != '0 || !rst_n),
    .scan_en (scan_en),
    .gclk    (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (!rst_n || restart) begin
      close_delay <= '0;
    end else begin
      close_delay <= {close_delay[CLOSE_DELAY-2:0], last_take};
    end
  end

  assign close = close_delay[CLOSE_DELAY-1];

endmodule
