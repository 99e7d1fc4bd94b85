// Sample path
module sample_path
  import tlc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic est_in_reset,
  input  smp_config_t cfg,
  input  logic [31:0] rx_in_tdata,
  input  logic rx_in_tvalid,
  input  logic [31:0] tx_ref_tdata,
  input  logic tx_ref_tvalid,
  output logic [31:0] rx_out_tdata,
  output logic rx_out_tvalid,
  output logic slot_strobe,
  input  logic [BANK_WIDTH-1:0] active_bank,
  output logic feed_valid,
  output logic [63:0] feed_data,
  input  logic feed_full,
  output logic [31:0] rx_samples,
  output logic [15:0] rx_drops,
  output logic [15:0] fifo_overflows,
  output logic [23:0] fll_corr,
  output logic rx_drop_event,
  output logic overflow_event
);

  logic running;
  logic [3:0] slot_phase;
  logic [3:0] phase_next;
  logic in_flight;
  logic [31:0] receive_sample;
  logic receive_valid;
  logic [31:0] transmit_sample;

  logic [31:0] delayed_sample;
  logic [3:0] delayed_shift;
  logic delayed_token;
  logic [9:0][15:0] envelope;
  logic envelope_shift;

  logic [1:0] mix_quadrant;
  logic [14:0] mix_cos;
  logic [14:0] mix_sin;
  logic [1:0] cancel_quadrant;
  logic [14:0] cancel_cos;
  logic [14:0] cancel_sin;

  logic [31:0] mixed;
  logic [32:0] discriminator;
  logic [31:0] jammer;
  logic [31:0] jammer_previous;
  logic [31:0] centre;

  logic mixed_valid;
  logic aligned_valid;
  logic [31:0] aligned_sample;
  logic late_valid;
  logic [15:0] late_q;

  smp_slot_timer u_timer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rx_in_tdata     (rx_in_tdata),
    .rx_in_tvalid    (rx_in_tvalid),
    .tx_ref_tdata    (tx_ref_tdata),
    .tx_ref_tvalid   (tx_ref_tvalid),
    .in_flight       (in_flight),
    .slot_strobe     (slot_strobe),
    .running         (running),
    .slot_phase      (slot_phase),
    .phase_next      (phase_next),
    .receive_sample  (receive_sample),
    .receive_valid   (receive_valid),
    .transmit_sample (transmit_sample),
    .rx_samples      (rx_samples),
    .rx_drops        (rx_drops),
    .rx_drop_event   (rx_drop_event)
  );

  // Transmit reference and envelope
  tx_history u_hist (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_strobe     (slot_strobe),
    .running         (running),
    .slot_first      (slot_phase[0]),
    .transmit_sample (transmit_sample),
    .tx_delay        (cfg.tx_delay),
    .env_shift       (cfg.env_shift),
    .delayed_sample  (delayed_sample),
    .delayed_shift   (delayed_shift),
    .delayed_token   (delayed_token)
  );

  envelope_line u_env (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .delayed_sample (delayed_sample),
    .delayed_shift  (delayed_shift),
    .delayed_token  (delayed_token),
    .envelope       (envelope),
    .envelope_shift (envelope_shift)
  );

  // Jammer tracker
  nco u_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_strobe     (slot_strobe),
    .running         (running),
    .slot_phase      (slot_phase),
    .nco_base        (cfg.nco_base),
    .correction      (fll_corr),
    .mix_quadrant    (mix_quadrant),
    .mix_cos         (mix_cos),
    .mix_sin         (mix_sin),
    .cancel_quadrant (cancel_quadrant),
    .cancel_cos      (cancel_cos),
    .cancel_sin      (cancel_sin)
  );

  downmix u_mix (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase_next      (phase_next),
    .receive_sample  (receive_sample),
    .quadrant        (mix_quadrant),
    .lo_cos          (mix_cos),
    .lo_sin          (mix_sin),
    .jammer          (jammer),
    .jammer_previous (jammer_previous),
    .mixed           (mixed),
    .discriminator   (discriminator)
  );

  jammer_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .phase_next  (phase_next),
    .mixed       (mixed),
    .mixed_valid (mixed_valid),
    .taps        (cfg.filter_tap),
    .jammer      (jammer),
    .centre      (centre)
  );

  fll u_fll (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .slot_phase          (slot_phase),
    .jammer              (jammer),
    .discriminator       (discriminator),
    .discriminator_valid (late_valid),
    .fll_enable          (cfg.fll_enable),
    .kp_shift            (cfg.fll_kp_shift),
    .ki_shift            (cfg.fll_ki_shift),
    .jammer_previous     (jammer_previous),
    .correction          (fll_corr)
  );

  // Receive path to the output
  receive_delay u_delay (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_strobe    (slot_strobe),
    .running        (running),
    .receive_sample (receive_sample),
    .receive_valid  (receive_valid),
    .mixed_valid    (mixed_valid),
    .aligned_valid  (aligned_valid),
    .aligned_sample (aligned_sample),
    .late_valid     (late_valid),
    .late_q         (late_q),
    .in_flight      (in_flight)
  );

  canceller u_cancel (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .phase_next         (phase_next),
    .envelope           (envelope),
    .envelope_shift     (envelope_shift),
    .active_bank        (active_bank),
    .quadrant           (cancel_quadrant),
    .lo_cos             (cancel_cos),
    .lo_sin             (cancel_sin),
    .jammer             (jammer),
    .aligned_sample     (aligned_sample),
    .late_q             (late_q),
    .late_valid         (late_valid),
    .cancel_enable      (cfg.cancel_enable),
    .rx_out_tdata       (rx_out_tdata),
    .rx_out_tvalid      (rx_out_tvalid)
  );

  est_feed u_feed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slot_phase     (slot_phase),
    .est_in_reset   (est_in_reset),
    .jammer         (jammer),
    .centre         (centre),
    .envelope       (envelope[5]),
    .sample_valid   (aligned_valid),
    .feed_full      (feed_full),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .fifo_overflows (fifo_overflows),
    .overflow_event (overflow_event)
  );

endmodule
