# Wrangel-TLC sign-off configuration
include = "signoff/wrangel_tlc.limits.toml"
design = "design.json"

# 52,000 cells with seven SRAMs in one flat level
patience = 6

[files]
synth = "build/wrangel_tlc/results/1_synth.v"
odb = "build/wrangel_tlc/results/6_final.odb"
gds = "build/wrangel_tlc/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wrangel_tlc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrangel_tlc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wrangel_tlc_capture.sdc"]

# Port drivers and loads from the modem's plan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Budgets of the project's own for ports that the specification gives none
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rx_in_*", "tx_ref_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["rx_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan ports: a quarter of the scan_clk period for the tester. Outside shift the SDCs bound scan_in
# and scan_out by one scan_clk period instead, since the tester neither drives nor reads them then.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# Coverage exclusions
[[coverage.exclude]]
module = "coef_sender"
text = ["if (fresh) begin"]
reason = "A transfer ends within about ten clk_smp cycles, in which the estimator can take at most the 64 words of the FIFO and two new ones. With six lanes a result leaves about 1,300 clk_est cycles after its close, when at most about 150 words of the next sub-block have been popped (one every 9 cycles), so the next result, 256 words on, never arrives during a transfer."

[[coverage.exclude]]
module = "fp_recip"
text = ["if (result_exponent[8] || result_exponent == 9'd0) begin"]
reason = "The reciprocal is taken only of a pivot that passed. Such a pivot is positive and at most its regularised diagonal, below 2**51, because every term subtracted from it is an entry of its row times the same entry over an earlier positive pivot, which is never negative. Its exponent field is at most 177, so the result's exponent is at least 76."

[[coverage.exclude]]
module = "solver"
text = ["if (queue_count == 2'd2) begin"]
reason = "The solver's schedule does not depend on the data. Every solve issues the same operations in the same cycles, up to the pivot that fails it, and in that schedule the write queue never holds two entries when a push and a pop meet."

[[coverage.exclude]]
module = "solver"
text = ["end else if (sum_valid && busy) begin"]
reason = "Window sums come only from the update after a close, and closes are at least 256 samples of 9 clk_est cycles (2,304 cycles) apart with six lanes, while a solve ends about 1,300 cycles after its close. A restart drops the partial sub-block and a clk_est reset clears busy, so no sum arrives during a solve."

[[coverage.exclude]]
module = "solver"
text = ["if (pending == 4'd0 && queue_count == 2'd0) begin"]
reason = "PHASE_FAIL is entered only from PHASE_RECIP, which follows a drain that waits for every result and queued write, and nothing issues in PHASE_RECIP. The fail step therefore never waits."

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["presetn", "rst_est_n", "rst_smp_n"]
reason = "With test_mode high each reset bypasses its synchroniser and reaches its registers directly. The tester holds every reset still through a capture."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n", "rst_est_n", "presetn"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchroniser on its own clock."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_rst_smp.stage2", "u_rst_est.stage2", "u_rst_apb.stage2"]
reason = "Reset-status catch: a domain's synchronised reset sets a flop of each other domain asynchronously, which holds until a two-flop synchroniser on that domain's clock has passed it, so a reset shorter than a receiving cycle is still seen. The reset_smp, reset_est and reset_apb bench runs test it, the reset_est run swept over 8 points of a coefficient transfer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_control", "u_regs.smp_shadow", "u_regs.est_shadow", "u_smp_cfg.snapshot_counters", "u_smp_cfg.snapshot_bank_high", "u_smp_cfg.snapshot_bank_middle", "u_smp_cfg.snapshot_bank_low", "u_est_cfg.snapshot", "u_coef_tx.coef_bank"]
reason = "Held words of four-phase handshakes: shadow configuration, status snapshots and the coefficient bank stay still from the request until the acknowledge, and the receiving registers load only on the synchronised request or acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_coef_rx.coef_ack", "u_coef_tx.coef_req", "u_est_cfg.cfg_ack", "u_est_cfg.event_req", "u_est_cfg.fetch_req", "u_est_cfg.snap_ack", "u_est_status_smp.u_sync.q", "u_fifo.rd_gray", "u_fifo.taken_bin[6]", "u_fifo.wr_bin[6]", "u_fifo.wr_gray", "u_regs.cfg_req", "u_regs.event_ack", "u_regs.snap_req", "u_smp_cfg.cfg_ack", "u_smp_cfg.event_req", "u_smp_cfg.fetch_req", "u_smp_cfg.snap_ack", "u_smp_status_est.u_sync.q", "u_solver.busy"]
reason = "Request and acknowledge levels of the four-phase handshakes, the FIFO's Gray pointers (their top bit is shared with the binary counts, which synthesis merged), the solver's busy flag and the reset-status flags, each into a two-flop synchroniser."

# Faults special to this design
# The column-0 pivot is held only to be positive. Taking that from the column counter, which
# still holds the previous solve's last column when PHASE_PIVOT reads the pivot, fails every
# second solve of the pivot_floor case that the singular run ends with.
[[fault]]
patch = "tests/faults/pivot_first_column.patch"
fails = "bench:run/test=singular"

# The discriminator's B_I operand cut to bits 14:0: the fll run's fll_strong case takes B_I past
# half scale with both signs, so the FLL correction and every later output differ.
[[fault]]
patch = "tests/faults/downmix_jammer_bit14.patch"
fails = "bench:run/test=fll"

# A sample path configuration made live in the cycle after its copy rather than at the next slot
# boundary: the apb run's tap switch finds outputs whose B(m) mixes the taps of two cases.
[[fault]]
patch = "tests/faults/smp_cfg_midslot.patch"
fails = "bench:run/test=apb"

# The estimator's event flag reset to one: the reset_apb run resets both fast domains inside
# presetn and finds IRQ_STATUS.SOLVE_FAILED set although no solve ran.
[[fault]]
patch = "tests/faults/est_event_reset.patch"
fails = "bench:run/test=reset_apb"
