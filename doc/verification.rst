Verification plan
=================

Wrangel-TLC is verified at three levels. The reference model in ``model/``
is written from the specification and generates the input cases in
``tests/cases/``. The self-checking testbench ``tb/wrangel_tlc_tb.sv`` drives
the top level through its ports only and compares every output sample with
the specification's canceller equations applied to the model's values. The
sign-off tool then runs the same bench on the synthesised and the final
netlists, and draws mutants from the RTL.

Reference model
---------------

``python3 model/check_model.py`` checks the model against itself and against
the specification in about a second. It covers the double-precision solver on
noiseless data with and without the constant term, the one-tap case of a
fit without the constant term (0.51 in place of 0.01), the integer sums
against a direct computation at their extreme values, the window update, the
floating-point operations, the fixed-point solver against the
specification's pseudo-code, the quarter-wave table and the slot rules.
``python3 model/gen_cases.py`` writes the cases. It is deterministic.

Testbench runs
--------------

Each run is chosen by ``+test=NAME``. Every run prints
``FIGURE latency_smp_cycles``, and the last line is ``BENCH PASS`` only when
every check passed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Findings
   * - workload
     - Sustained stream at one sample every four clk_smp cycles, every output
       bit for bit against the model, eleven coefficient sets read back, and
       the figures ``smp_cycles_per_sample``, ``latency_smp_cycles``,
       ``solve_est_cycles`` and ``fifo_overflows``. Every case that plays to
       its end also compares the FLL correction with the model's. The
       stream is then replayed until 16 sub-blocks have closed, and
       EST_SUBBLOCKS must count them
     - O1, O2, R1
   * - reset_smp
     - rst_smp_n alone in mid-traffic after one and after two transfers,
       raced against commands, an access in the first cycle after release,
       a pulse of 0.4 ns with samples still in flight, and a replay from
       reset against the model
     - L1, L2, L3
   * - reset_est
     - rst_est_n alone in mid-traffic and as a pulse of 0.4 ns, the stream
       keeps cancelling with its active set, overflow count unchanged. In
       the ``restart`` case each segment's set is solved from its own words
       only, and the reset is swept from 8 ns before to 1 ns after a
       coefficient transfer: the set in use is always the previous one or
       the new one, whole
     - L1, L2, L3, R2
   * - reset_apb
     - presetn alone: registers to their reset values, live configuration
       and active set kept, an access in the first cycle after release.
       Then both fast domains are reset and released while presetn is
       low: 20 pclk cycles after presetn rises, and again after the
       post-reset fetches, IRQ_STATUS reads zero and irq is low, since no
       event occurred
     - L2, L3
   * - gaps
     - Gaps of 1, 5 and 10,000 slots, drops of early samples, samples off
       the slot phase; every sample within 40 cycles, as many outputs as
       inputs. A burst with a sample in each of 720 cycles keeps one in
       four, and SMP_RX_DROPS must count the 540 dropped
     - L4, O1
   * - fll
     - CW jammer at +30 MHz with the base word 200 kHz off and exact; the
       correction settles within 100 LSB. Then the ``fll_strong`` case:
       amplitude 26,000 with the base word 1.2 MHz above the jammer and
       both loop shifts two steps higher, so that B_I passes half scale
       with both signs and B_Q passes it too while the loop pulls in.
       Every output and the final correction are compared bit for bit.
       The case ends before the loop settles, so the 100 LSB bound, which
       the specification gives for amplitude 10,000, is not applied
     - O3
   * - delay
     - Transmit delay D = 0, 1, 2, 511, 1022 and 1023 bit for bit against the
       model
     - O4
   * - singular
     - No jammer and a singular window: the solve fails, the old set stays,
       the interrupt rises. Then the ``pivot_floor`` case: a floor
       (FLOOR_SHIFT 12) above the column-0 pivot D_0 and below D_1 to D_8
       in each of six windows. D_0 needs only to be positive, so every solve
       succeeds with the model's set, EST_SOLVES_FAILED stays 0,
       SOLVE_FAILED never rises and each set is in use within 2,000 clk_est
       cycles of its close. The bench is at the sign-off tool's limit of
       twelve runs, so this case ends the singular run; ``+test=pivot_floor``
       runs it alone
     -
   * - fifo_full
     - clk_est too slow for the stream: overflows counted, peak 64, no hang,
       an estimator reset while full counts nothing, recovery
     - L1
   * - apb
     - Register map, masks, errors and commands that meet. An estimator
       apply while the stream is paused in mid sub-block completes and takes
       effect at the next close (``pause``). NCO_BASE written from 0x3FFFFF
       to 0x400000 at 0 to 10 pclk cycles after rst_smp_n rises: a write
       during the fetch is held, and the live word is the old or the new one
       (``nco_low``, ``nco_high``). Last, the filter taps switch twelve
       times between cases ``taps_a`` and ``taps_b`` while samples flow.
       The two share their stream, with the FLL off, and differ in every
       tap, so only B differs. The estimator is stopped at the close
       after set 1, which stays in use. Every output must match one
       case's taps, and each apply must move the outputs to the other
       case once, within 64 samples
     - L3, R4, R5
   * - saturation
     - Both sets of the ``saturation`` case take cs 0 with c_0 saturated
       at 32,767, the first pivot of each solve is an exact power of two,
       and full-scale samples saturate the down-mixer on both signs and the
       envelope byte. Every output is compared bit for bit with the model
     -
   * - test_mode
     - With test_mode high and scan_en low the register file runs on
       scan_clk and keeps its values, and presetn drives its reset
       directly, so a read in the first scan_clk cycle after presetn rises
       has no wait states. scan_en does not fall, so the fast domains get
       no clock: samples sent meanwhile never leave, and after rst_est_n
       STATUS keeps EST_BUSY. A power-on reset then returns to functional
       mode
     -

Coverage
--------

You measure line and branch coverage of the RTL over all twelve runs with
``signoff run signoff/wrangel_tlc.toml --only coverage``. In the sign-off of
run ``route14`` it read 99.8% of lines (2,069 of 2,073) and 99.7% of
branches (1,014 of 1,017), against a bar of 90% for each, and CI runs it
beside the flow. The sign-off configuration
excludes six decisions that no input reaches, with the reason for each: two
in the coefficient sender for a result that arrives during a transfer, the
reciprocal's range check, and three in the solver's sequencer. An exclusion
takes its whole line, so the reached arm of each of these decisions is left
out as well. Two points stay open. No run drives a value of the multiply-add
unit past 2**129, so its saturation on overflow is not reached, and the
default arm of the solver's phase case cannot be excluded on its own,
because its line reads the same as three default arms that are reached.

Planted faults
--------------

The sign-off tool's faults check plants each ``[[fault]]`` of the
configuration in a copy of the project and requires a passing item to
fail. There are four. ``tests/faults/pivot_first_column.patch`` puts back
the solver's old pivot capture, which took the column-0 flag from the column
counter; that counter still holds the previous solve's last column when
PHASE_PIVOT reads D_0, so every solve after a successful one held D_0 to the
floor. The singular run must fail on it. Run by hand on commit 9b1a48f with
the patch applied, the ``pivot_floor`` case read 3 solves and 3 failures
against 6 and 0, set 3 in use after six closes and SOLVE_FAILED raised.

The other three are one-line faults of the RTL, each caught by one run.
In the sign-off of run ``route14`` the faults check caught each of them
(152 s on 12 cores):

- ``downmix_jammer_bit14.patch`` feeds the discriminator B_I through bits
  14:0, so bit 14 stands in for the sign. The fll run fails on its
  ``fll_strong`` case: SMP_FLL_CORR reads 179,007 at the end against the
  model's -81,218. The other cases keep B within half scale or run with the
  FLL off, and there the two forms agree.
- ``smp_cfg_midslot.patch`` makes a copied sample path configuration live in
  the cycle after the copy instead of at the next slot boundary. The apb run
  fails in its tap switch: 8 of the 12 switches give one output that matches
  neither case's taps (the first is output 913); the other 4 show no mixed
  output, as when the copy falls in the last cycle of a slot, where both
  forms load on the same edge. The fault also makes values live before the
  first slot after a reset, but nothing reads the live configuration then,
  so no output shows that part; this is argued, not proved.
- ``est_event_reset.patch`` resets the estimator's pending-event flag to
  one, so each estimator reset raises a solve-failed event as it ends. In
  a run that resets the estimator alone, that event reaches pclk while the
  estimator's reset flag is still set there, so it is not recorded, as the
  interface description requires of events in a reset. The reset_apb run
  therefore resets both fast domains inside presetn, whose reset clears the
  event synchroniser and holds the request unacknowledged until presetn
  rises: IRQ_STATUS then reads 0x2 against 0.

Own checks outside the bench
----------------------------

These cover what the sign-off tool does not measure. All of them but the
RTL output comparison run on the layout, and ``make own-checks`` runs them
all after sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Findings
   * - OCC simulation
     - Each OCC enters and leaves capture 100 times with scan_en falling at
       20 phases of its fast clock: exactly two pulses per capture, none
       narrower than 45% of the period; and the whole capture sequence of
       the clocking section, with the scan_clk pulse that lets the pclk
       domain capture
     - L5, R3
   * - OCC simulation with routed delays
     - The same stimulus and limits on a slice of the routed netlist (the
       clock ports, their buffers and both OCCs and the pclk mux) with SDF
       delays at SS and FF, after a check that the simulated port-to-OCC
       delays match STA within 2 ps. Timing checks are not simulated, so
       the OCC flops' setup and hold rest on STA.
     - L5
   * - OCC clocking
     - Every flop and clock gate of each fast domain is clocked through its
       own OCC, and the OCC gates' test enables are tied low
     - L5
   * - Shift simulation
     - A pattern flushed through every chain of the scan-inserted netlist
     -
   * - Four-state simulation
     - No control output is unknown after reset (Icarus)
     -
   * - Skew and insertion
     - Insertion from each fast port to every flop and clock gate, OCC
       included, at most 350 ps, and derated register skew at most 80 ps,
       per domain at SS and FF in every mode; SLVT share at most 25% and
       utilization at least 56%. Skew by level, the port-to-OCC share and
       the port registers' offsets are printed against their allocations
     - B1, B2, G1, G2
   * - Floorplan check
     - Utilisation, region density at most 65%, keep-outs, pin sides, macro
       orientation, routing layers, chain count
     - B3
   * - scan_en window
     - The latest scan_en arrival at SS with the late derate and sign-off's
       parasitics, from the port (input delay included) to every SE pin of
       the scan flops and clock gates and to each OCC's synchronizer, lies
       within the window from scan_en's fall to that OCC's first capture
       pulse (four periods of its fast clock; eight clk_smp periods for the
       pclk flops)
     -
   * - RTL output comparison
     - Every output port of the working tree's RTL equals release 1.0's
       (commit 4849972) with the pivot-capture repair applied
       (``tests/compare/pivot_first_repair.patch``) on every rising edge of
       its clock in all twelve bench runs, whether valid or not, with
       scan_out on every scan_clk edge. Without the repair the singular run
       differs, where the old capture fails a solve at column 0 instead of
       column 1 and raises SOLVE_FAILED earlier
     -

Netlist simulation
------------------

The sign-off tool runs every bench run on the synthesised netlist from three
random starts and from all ones. All twelve runs pass (433 s on three
cores). The first such run found that the apb run's pause case read a
random counter base, since the bench variable was set only by the cases that
start with ``begin_case``. The base is now zero there, as no sub-block has
closed since power-on.

On the final netlist of ``route1`` ten of the twelve runs failed, from every
start, at the first output that uses the transmit history after a set
change (output 813 of the workload). The tree stage had hung the two history
SRAMs' clock buffers below the clock gate u_smp/u_hist/u_count_gate, so
those SRAMs missed writes while the gate was closed, and the equivalence
check named the same two clock pins. The tree stage now takes each SRAM's
clock from above any gate, and on the final netlist of ``route2`` all twelve
runs pass and the equivalence check passes.

Mutants
-------

The sign-off tool's draw of mutants catches 26 of 30 over all modules and
19 of 20 in control logic in the sign-off of run ``route14``, above the
bars of 85% and 70%. Two survivors have no test: bit 9 of the estimator
feed's rounding sum inverted in its saturation compare, and the receive
delay's in_flight held at 0.

Bit 9 of the receive-drop counter and bit 4 of the sub-block counter stuck
at 0 need 512 drops and 16 closes in one run. The gaps run reaches 541 drops
with its burst and the workload run reaches 16 closes with its replay, and
each reads the counter back, so both mutants fail their run.

Three mutants survive because they change no output at the specified
clocks. The tool's proof of that is still undecided at its time limit on
this design, so you find them listed as survivors:

- The catch of presetn's status in the estimator's domain clears at the
  first clk_est edge after the release instead of waiting for its
  synchroniser. The register file's reset lasts at least one pclk cycle,
  more than five clk_est cycles, so the synchroniser has passed the catch
  before the release and both forms clear on the same edge. Only with
  clk_est below 400 MHz can the flag end early, and then it moves the cycle
  in which the estimator takes a request made after the reset, never
  whether it takes one, because the register file drops its requests in
  the first cycle of its reset.
- The pre-products' result register also shifts at phase 0. The three
  shifts at phases 1 to 3 of the same sample replace all three words before
  the lane pairs load them, so the extra shift never reaches a lane.
- The solver copies REG_SHIFT in every idle cycle instead of only when a
  solve starts. The copy is used only during a solve, and the cycle that
  starts the solve copies the same value in both forms.
