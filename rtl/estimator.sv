// Estimator
module estimator
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic smp_in_reset,
  input  est_config_t cfg,
  input  logic fifo_valid,
  input  logic [63:0] fifo_data,
  output logic fifo_pop,
  input  logic [6:0] fifo_level,
  output logic subblock_close,
  output logic [31:0] subblocks,
  output logic [6:0] fifo_peak,
  output logic sum_valid,
  output logic [5:0] sum_index,
  output logic [51:0] sum_data,
  output logic window_done
);

  logic restart;
  logic take;
  logic issue_valid;
  logic issue_first;
  logic [3:0] issue_phase;
  logic close;

  logic [23:0] power;
  logic signed [24:0] cross_i;
  logic signed [24:0] cross_q;
  logic [TAPS-1:0][7:0] taps;
  logic product_valid;
  logic product_first;
  logic [3:0] product_phase;

  logic [LANE_SUMS-1:0][SUM_WIDTH-1:0] lane_sums;
  logic [CONST_SUMS-1:0][SUM_WIDTH-1:0] constant_sums;
  logic [SUM_WIDTH-1:0] hold_value;
  logic [5:0] hold_index;

  // drop the sub-block and the window while the sample path is in reset or the estimator is off
  assign restart = smp_in_reset || !cfg.est_enable;

  est_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .restart    (restart),
    .fifo_valid (fifo_valid),
    .fifo_pop   (fifo_pop),
    .take       (take),
    .valid      (issue_valid),
    .first      (issue_first),
    .phase      (issue_phase),
    .close      (close)
  );

  pre_products u_pre (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .word      (fifo_data),
    .take      (take),
    .valid     (issue_valid),
    .first     (issue_first),
    .phase     (issue_phase),
    .power     (power),
    .cross_i   (cross_i),
    .cross_q   (cross_q),
    .taps      (taps),
    .valid_out (product_valid),
    .first_out (product_first),
    .phase_out (product_phase)
  );

  mac_array #(
    .LANE_COUNT (LANES)
  ) u_lanes (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .restart (restart),
    .valid   (product_valid),
    .first   (product_first),
    .phase   (product_phase),
    .power   (power),
    .cross_i (cross_i),
    .cross_q (cross_q),
    .taps    (taps),
    .sums    (lane_sums)
  );

  const_sums #(
    .LANE_COUNT (LANES)
  ) u_const (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .restart (restart),
    .valid   (product_valid),
    .first   (product_first),
    .phase   (product_phase),
    .power   (power),
    .cross_i (cross_i),
    .cross_q (cross_q),
    .taps    (taps),
    .sums    (constant_sums)
  );

  subblock_hold u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .sums    ({constant_sums, lane_sums}),
    .copy    (close),
    .index   (hold_index),
    .value   (hold_value)
  );

  window_unit u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .restart     (restart),
    .start       (close),
    .hold_value  (hold_value),
    .hold_index  (hold_index),
    .sum_valid   (sum_valid),
    .sum_index   (sum_index),
    .sum_data    (sum_data),
    .window_done (window_done)
  );

  assign subblock_close = close;

  // count closed sub-blocks
  logic subblock_count_clk;

  // sub-block counter gate
  clock_gate u_subblock_count_gate (
    .clk     (clk),
    .enable  (close || !rst_n),
    .scan_en (scan_en),
    .gclk    (subblock_count_clk)
  );

  always_ff @(posedge subblock_count_clk) begin
    if (!rst_n) begin
      subblocks <= '0;
    end else begin
      subblocks <= subblocks + 32'd1;
    end
  end

  // track the peak FIFO level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_peak <= '0;
    end else if (fifo_level > fifo_peak) begin
      fifo_peak <= fifo_level;
    end
  end

endmodule
