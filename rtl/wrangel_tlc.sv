// Wrangel-TLC top level
module wrangel_tlc
  import tlc_pkg::*;
(
  input  logic clk_smp,
  input  logic clk_est,
  input  logic pclk,
  input  logic scan_clk,
  input  logic rst_smp_n,
  input  logic rst_est_n,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  input  logic [31:0] rx_in_tdata,
  input  logic rx_in_tvalid,
  output logic [31:0] rx_out_tdata,
  output logic rx_out_tvalid,
  input  logic [31:0] tx_ref_tdata,
  input  logic tx_ref_tvalid,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq
);

  logic smp_clk;
  logic est_clk;
  logic apb_clk;
  // Each domain's reset is synchronous inside it and asynchronous at the
  // status catches of the other two domains.
  /* verilator lint_off SYNCASYNCNET */
  logic smp_rst_n;
  logic est_rst_n;
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  logic est_in_reset_smp;
  logic apb_in_reset_smp;
  logic smp_in_reset_est;
  logic apb_in_reset_est;
  logic smp_in_reset_apb;
  logic est_in_reset_apb;

  smp_config_t smp_cfg;
  smp_config_t smp_shadow;
  est_config_t est_cfg;
  est_config_t est_shadow;
  smp_status_t smp_status;
  smp_status_t smp_snapshot;
  est_status_t est_status;
  est_status_t est_snapshot;

  logic slot_strobe;
  logic [BANK_WIDTH-1:0] active_bank;
  logic feed_valid;
  logic [63:0] feed_data;
  logic feed_full;
  logic [31:0] rx_samples;
  logic [15:0] rx_drops;
  logic [15:0] fifo_overflows;
  logic [23:0] fll_corr;
  logic rx_drop_event;
  logic overflow_event;

  logic fifo_valid;
  logic [63:0] fifo_data;
  logic fifo_pop;
  logic [6:0] fifo_level;
  logic subblock_close;
  logic [31:0] subblocks;
  logic [6:0] fifo_peak;
  logic sum_valid;
  logic [5:0] sum_index;
  logic [51:0] sum_data;
  logic window_done;

  logic result_valid;
  logic [BANK_WIDTH-1:0] result_bank;
  logic solve_failed_event;
  logic solver_busy;
  logic [15:0] solves_ok;
  logic [15:0] solves_failed;
  logic coef_req;
  logic [BANK_WIDTH-1:0] coef_bank;
  logic coef_ack;
  logic [15:0] solve_cycles_max;
  logic [15:0] coef_sets;
  logic coef_event;

  logic smp_cfg_req;
  logic smp_cfg_ack;
  logic smp_fetch_req;
  logic est_cfg_req;
  logic est_cfg_ack;
  logic est_fetch_req;
  logic smp_snap_req;
  logic smp_snap_ack;
  logic est_snap_req;
  logic est_snap_ack;
  logic [2:0] smp_event_req;
  logic [2:0] smp_event_ack;
  logic est_event_req;
  logic est_event_ack;
  logic [3:0] event_req;
  logic [3:0] event_ack;

  // Clocks

  occ u_occ_est (
    .fast_clk  (clk_est),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (est_clk)
  );

  occ u_occ_smp (
    .fast_clk  (clk_smp),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (smp_clk)
  );

  pclk_mux u_pclk_mux (
    .pclk      (pclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (apb_clk)
  );

  // Resets

  reset_sync u_rst_est (
    .clk       (est_clk),
    .rst_in_n  (rst_est_n),
    .test_mode (test_mode),
    .rst_n     (est_rst_n)
  );

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  reset_sync u_rst_apb (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // reset status of each domain in the other two
  reset_status_sync u_est_status_smp (
    .clk           (smp_clk),
    .foreign_rst_n (est_rst_n),
    .in_reset      (est_in_reset_smp)
  );

  reset_status_sync u_apb_status_smp (
    .clk           (smp_clk),
    .foreign_rst_n (apb_rst_n),
    .in_reset      (apb_in_reset_smp)
  );

  reset_status_sync u_smp_status_est (
    .clk           (est_clk),
    .foreign_rst_n (smp_rst_n),
    .in_reset      (smp_in_reset_est)
  );

  reset_status_sync u_apb_status_est (
    .clk           (est_clk),
    .foreign_rst_n (apb_rst_n),
    .in_reset      (apb_in_reset_est)
  );

  reset_status_sync u_smp_status_apb (
    .clk           (apb_clk),
    .foreign_rst_n (smp_rst_n),
    .in_reset      (smp_in_reset_apb)
  );

  reset_status_sync u_est_status_apb (
    .clk           (apb_clk),
    .foreign_rst_n (est_rst_n),
    .in_reset      (est_in_reset_apb)
  );

  // Sample path

  sample_path u_smp (
    .clk            (smp_clk),
    .rst_n          (smp_rst_n),
    .scan_en        (scan_en),
    .est_in_reset   (est_in_reset_smp),
    .cfg            (smp_cfg),
    .rx_in_tdata    (rx_in_tdata),
    .rx_in_tvalid   (rx_in_tvalid),
    .tx_ref_tdata   (tx_ref_tdata),
    .tx_ref_tvalid  (tx_ref_tvalid),
    .rx_out_tdata   (rx_out_tdata),
    .rx_out_tvalid  (rx_out_tvalid),
    .slot_strobe    (slot_strobe),
    .active_bank    (active_bank),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .feed_full      (feed_full),
    .rx_samples     (rx_samples),
    .rx_drops       (rx_drops),
    .fifo_overflows (fifo_overflows),
    .fll_corr       (fll_corr),
    .rx_drop_event  (rx_drop_event),
    .overflow_event (overflow_event)
  );

  coef_receiver u_coef_rx (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .scan_en      (scan_en),
    .est_in_reset (est_in_reset_smp),
    .slot_strobe  (slot_strobe),
    .coef_req     (coef_req),
    .coef_bank    (coef_bank),
    .coef_ack     (coef_ack),
    .active_bank  (active_bank),
    .coef_sets    (coef_sets),
    .coef_event   (coef_event)
  );

  // FIFO

  est_fifo u_fifo (
    .wr_clk           (smp_clk),
    .wr_rst_n         (smp_rst_n),
    .wr_foreign_reset (est_in_reset_smp),
    .wr_en            (feed_valid),
    .wr_data          (feed_data),
    .wr_full          (feed_full),
    .rd_clk           (est_clk),
    .rd_rst_n         (est_rst_n),
    .rd_foreign_reset (smp_in_reset_est),
    .rd_pop           (fifo_pop),
    .rd_valid         (fifo_valid),
    .rd_data          (fifo_data),
    .rd_level         (fifo_level),
    .scan_en          (scan_en)
  );

  // Estimator

  estimator u_est (
    .clk            (est_clk),
    .rst_n          (est_rst_n),
    .scan_en        (scan_en),
    .smp_in_reset   (smp_in_reset_est),
    .cfg            (est_cfg),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_pop       (fifo_pop),
    .fifo_level     (fifo_level),
    .subblock_close (subblock_close),
    .subblocks      (subblocks),
    .fifo_peak      (fifo_peak),
    .sum_valid      (sum_valid),
    .sum_index      (sum_index),
    .sum_data       (sum_data),
    .window_done    (window_done)
  );

  solver u_solver (
    .clk                (est_clk),
    .rst_n              (est_rst_n),
    .scan_en            (scan_en),
    .cfg                (est_cfg),
    .sum_valid          (sum_valid),
    .sum_index          (sum_index),
    .sum_data           (sum_data),
    .window_done        (window_done),
    .result_valid       (result_valid),
    .result_bank        (result_bank),
    .solve_failed_event (solve_failed_event),
    .solves_ok          (solves_ok),
    .solves_failed      (solves_failed),
    .busy               (solver_busy)
  );

  coef_sender u_coef_tx (
    .clk              (est_clk),
    .rst_n            (est_rst_n),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .subblock_close   (subblock_close),
    .smp_in_reset     (smp_in_reset_est),
    .coef_req         (coef_req),
    .coef_bank        (coef_bank),
    .coef_ack         (coef_ack),
    .solve_cycles_max (solve_cycles_max)
  );

  // Registers

  // status for the snapshots, in the order of the package types
  assign smp_status = {rx_samples, rx_drops, fifo_overflows, fll_corr, coef_sets, active_bank};
  assign est_status = {subblocks, solves_ok, solves_failed, solve_cycles_max, fifo_peak};

  smp_cfg_port u_smp_cfg (
    .clk           (smp_clk),
    .rst_n         (smp_rst_n),
    .scan_en       (scan_en),
    .pclk_in_reset (apb_in_reset_smp),
    .shadow        (smp_shadow),
    .cfg_req       (smp_cfg_req),
    .cfg_ack       (smp_cfg_ack),
    .fetch_req     (smp_fetch_req),
    .slot_strobe   (slot_strobe),
    .cfg           (smp_cfg),
    .snap_req      (smp_snap_req),
    .snap_ack      (smp_snap_ack),
    .status        (smp_status),
    .snapshot      (smp_snapshot),
    .events        ({rx_drop_event, overflow_event, coef_event}),
    .event_req     (smp_event_req),
    .event_ack     (smp_event_ack)
  );

  est_cfg_port u_est_cfg (
    .clk            (est_clk),
    .rst_n          (est_rst_n),
    .scan_en        (scan_en),
    .pclk_in_reset  (apb_in_reset_est),
    .shadow         (est_shadow),
    .cfg_req        (est_cfg_req),
    .cfg_ack        (est_cfg_ack),
    .fetch_req      (est_fetch_req),
    .subblock_close (subblock_close),
    .cfg            (est_cfg),
    .snap_req       (est_snap_req),
    .snap_ack       (est_snap_ack),
    .status         (est_status),
    .snapshot       (est_snapshot),
    .event_in       (solve_failed_event),
    .event_req      (est_event_req),
    .event_ack      (est_event_ack)
  );

  // interrupt bits: receive drop, FIFO overflow, solve failed, new set
  assign event_req = {smp_event_req[2], smp_event_req[1], est_event_req, smp_event_req[0]};
  assign smp_event_ack = {event_ack[3], event_ack[2], event_ack[0]};
  assign est_event_ack = event_ack[1];

  apb_regs u_regs (
    .clk           (apb_clk),
    .rst_n         (apb_rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .smp_in_reset  (smp_in_reset_apb),
    .est_in_reset  (est_in_reset_apb),
    .solver_busy   (solver_busy),
    .smp_shadow    (smp_shadow),
    .est_shadow    (est_shadow),
    .smp_cfg_req   (smp_cfg_req),
    .smp_cfg_ack   (smp_cfg_ack),
    .smp_fetch_req (smp_fetch_req),
    .est_cfg_req   (est_cfg_req),
    .est_cfg_ack   (est_cfg_ack),
    .est_fetch_req (est_fetch_req),
    .smp_snap_req  (smp_snap_req),
    .smp_snap_ack  (smp_snap_ack),
    .smp_snapshot  (smp_snapshot),
    .est_snap_req  (est_snap_req),
    .est_snap_ack  (est_snap_ack),
    .est_snapshot  (est_snapshot),
    .event_req     (event_req),
    .event_ack     (event_ack)
  );

  // Scan chains are stitched in layout, which drives these ports.
  assign scan_out = '0;

endmodule
