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
