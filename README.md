# Wrangel-TLC

Wrangel-TLC cancels the cross-modulation that the duplexer's transmit leakage
and a strong jammer produce in one receive chain of an FDD LTE/NR modem. The
sample path (clk_smp, 983.04 MHz) tracks the jammer with an NCO, an 11-tap
filter and a frequency-lock loop, builds the transmit envelope from a
1,024-sample history, and subtracts the modelled product from the received
samples. The estimator (clk_est, 1.125 GHz) accumulates the normal equations
over sub-blocks of 256 samples with six MAC lanes, keeps a sliding window of
eight sub-blocks, and solves for eight complex coefficients with an LDL
solver. Registers are on APB3. The block is one flat level, `wrangel_tlc`, on
ASAP7, with seven SRAMs, and the modem places it four times.

Release 1.2 is commit b883398, whose RTL, constraints, tests and flow are
those of commit 82cb284. It is release 1.1 with the LDL solver's pivot test
repaired, so that only the pivots of columns 1 to 8 are held to the floor
and the column-0 pivot D_0 only to be positive, a bench case for that test
(`pivot_floor`) with the old test planted as a sign-off fault, and a last
step in the hold_vt stage that makes the scan_en buffers ahead of late SE
pins SLVT. It was signed off by one `make signoff` of b883398 in a clean
clone, with `build/` linked to an empty folder, the locked files in place
and `signoff/pending` empty: run `route13` (`runs/route13.rst`), **SIGNOFF
PASS** with 29 checks and `make own-checks` PASS, 2 h 43 min to the verdict
at 12 threads; `signoff run --release` on that build passes with 30 checks,
and its hand-off views are built and read back.

Commit 3df980b keeps the RTL, constraints and flow of release 1.2 and adds
three bench tests, each for a one-line fault of the RTL that the other
runs do not show: the fll run's `fll_strong` case, whose strong jammer takes the
frequency discriminator's operands past half scale; a sweep of twelve tap
switches while samples stream in the apb run; and a reset of both fast
domains inside presetn in the reset_apb run. Each fault is planted as a
sign-off fault (verification plan, Planted faults). One `make signoff` of 3df980b with
`build/` linked to an empty folder gave **SIGNOFF PASS** with 29 checks,
the faults check catching all four planted faults, and `make own-checks`
PASS: run `route14` (`runs/route14.rst`), 2 h 51 min to the verdict at 12
threads. Its final database has the same MD5 as route13's, and every
figure of route13 in the table below is also route14's, the bench,
coverage and mutant figures included.

Release 1.1 cut the power of release 1.0 at the workload from 96.9 mW to
65.6 mW (TT, sign-off's figure), and outside the SRAMs from 61.0 to
50.5 mW, against targets of 85.0 and 55.0 mW. Each SRAM port is clocked
through its own gate on its enable, 1,618 quiet registers sit behind
clock gates, and the clock trees lost their dummy loads and half their leaf
buffers. Release 1.1 is the design of commit 864ee3d, laid out as run
`route11` (`runs/route11.rst`, `runs/release1_1.rst`). Release 1.2 holds
every target of 1.1.

Release 1.0 is the design of commit 4849972 (RTL, constraints and flow),
with its documents up to commit 0828983; the repository keeps no tag, so
the release is named by these commits. Its layout is run `route9`, signed
off with SIGNOFF PASS and passing own checks (`runs/route9.rst`,
`runs/release1.rst`). To rebuild it, check out 4849972 in a clean clone,
link `build/` to an empty folder, copy the locked files in and run
`make signoff`; about 2 h 26 min at 12 threads.

    git clone REPOSITORY wrangel && cd wrangel && git checkout 4849972
    ln -s /var/cache/EMPTY_FOLDER build
    make signoff

![Routed layout (route13, drawn by make picture from its final database): sample path green, estimator blue, solver red, registers orange, FIFO purple, OCCs black, SRAMs dark grey, top-level clock and repair buffers light grey](doc/layout_route.png)

## Targets and results

Figures come from the runs named, each with its record under `runs/`.
Every figure that rests on the SRAMs' typical-only views is an estimate.
The views charge about 2.69 pJ on every SRAM clock edge whatever the
enables, so the SRAM figures of 1.0 overstate an idle SRAM and the 20.9 mW
that the SRAM gates save on these views is less on silicon.

| Target | Specification | route9 (1.0, 4849972) | route11 (1.1, 864ee3d) | route13 (1.2, b883398) |
|---|---|---|---|---|
| Power at the workload, TT | at most 85.0 mW (1.1) | 96.9 mW | 65.6 mW | 65.8 mW |
| Power outside the SRAMs | at most 55.0 mW (1.1) | 61.0 mW | 50.5 mW | 50.7 mW |
| SRAMs: typical views, specification's figures | | 24.0 mW, 11.9 mW | 3.2 mW, 11.9 mW | 3.2 mW, 11.9 mW |
| Clock network, flops, other logic | | 19.9, 19.4, 21.6 mW | 11.8, 17.6, 21.1 mW | 11.9, 17.6, 21.2 mW |
| Sustained rate | 4.0 clk_smp cycles a sample | 4.0 | 4.0 | 4.0 |
| Receive in to out | at most 40 clk_smp cycles | 35 (workload), 38 (gaps) | 35, 38 | 35, 38 |
| New coefficients after a close | at most 2,000 clk_est cycles | 1,383 | 1,383 | 1,383 |
| FIFO overflows in the workload | 0 | 0 | 0 | 0 |
| Line and branch coverage | 90% | 99.8%, 99.7% | 99.8%, 99.7% | 99.8%, 99.7% |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |
| Synthesized cells | sign-off setting 104,000, held to 1.5 times (156,000) | 121,789 | 120,296 | 120,255 |
| Die area (goal) | at most 41,400 um2 | 41,054.6 um2 | 40,170.5 um2 (163.674 by 245.43 um) | 40,170.5 um2 |
| Utilization (floor) | at least 56% | 56.4% | 56.7% | 56.7% |
| Routing violations, DRC deck | 0 | 0, 0 (deck on 85 of 425 windows; 355 with eleven more seeds) | 0, 0 (deck on 85 of 425 windows) | 0, 0 (deck on all 425 windows: 30 seeds on route12's GDS, whose shapes are route13's) |
| Setup, every mode and corner | WNS 0 | +20.64 ps at SS | +20.77 ps at SS | +14.75 ps at SS |
| Hold, every mode and corner | WNS 0 | +5.83 ps at FF | +5.31 ps at FF | +5.62 ps at FF |
| Clock insertion, port to every flop and gate, SS, late derate | at most 350 ps in every mode | 321.3, 298.6 ps; scan_clk 309.6, 320.8 ps | 322.0, 304.0 ps (every mode) | 333.8, 293.3 ps; scan_clk 329.9, 298.1 ps |
| Register skew, SS, derated, pessimism removed | at most 80 ps in every mode | 67.8, 60.2 ps | 63.5, 65.3 ps | 71.0, 59.5 ps |
| Clock slew | at most 60 ps | 40.2 ps | passes (sign-off's clocks check) | 47.7 ps |
| Static IR drop at the workload | 3% per rail | 2.14% VDD, 1.89% VSS | 0.61%, 0.67% | 0.61%, 0.72% |
| Scan chains | 16, balanced within 10% in each domain | 16, shift simulation passes | 16, shift simulation passes | 16, shift simulation passes |
| SLVT share | at most 25% of cells | 24.0% | 24.0% | 24.2% |
| scan_en window, worst margin (SS, late derate) | inside the capture window | 61.3 ps | 117.4 ps | 108.0 ps |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks; --release PASS, 29 | SIGNOFF PASS, 29 checks; own checks PASS; --release PASS, 30 |

The scan_en window counts from the scan_clk edge that scan_en's input
delay of 2.5 ns refers to, and leaves out the capture clock's insertion at
the flop (in its favour) and the SE setup time (against it). Sign-off's
rtl check on route13 proved 51,229 of 51,255 compare points and left 26
ring registers of the constant-term lanes on 20,000 random cycles, which
it notes as not a full proof.

## Status

Closed since 1.2: tests for three one-line faults (the discriminator's
jammer sign bit, a mid-slot load of the sample path configuration and the
reset value of the estimator's pending-event flag), each planted as a
sign-off fault and caught in route14. One part of the mid-slot fault, values
made live before the first slot after a reset, changes no output, since
nothing reads the live configuration then; this is argued in the
verification plan, not proved.
Closed in 1.2: the solver's pivot capture and its case in the bench, with
the old capture planted as a sign-off fault; the RTL output comparison
against 1.0 with the same repair applied to 1.0's RTL; the scan_en step of
the hold_vt stage; the hand-off views' timing models with the driver's
slew at the inputs, whose read-back now passes (APB inputs' setup at SS
within 0.5 ps of flat timing, against 12.49 ps on route11); and the
integration notes and clocking document on the release's layout and views;
and the DRC deck on every window of the die.
Closed in 1.1: the power record of 1.0 (`runs/power1.rst`), the SRAM and
register gates, the tree changes, the smaller core, the ECO's SPEF names
(`runs/eco3.rst`), the scan_en window and the RTL output comparison among
the own checks, and the rtl check's register pairing.

Every ECO and metal change is a stage of the flow (`flow/eco.tcl`,
`flow/route_fix.tcl`, `flow/hold_vt.tcl` with `flow/scan_en_vt.tcl`,
`flow/hold_buffer.tcl`) and runs on every build; the tree holds no ECO
script or patch outside the flow.

Open:

- In the flow the scan_en step reads the latest fall 311 ps later than the
  own check does on sign-off's parasitics, so it makes more buffers SLVT
  (255) than the margin needs; the cause is not traced.
- Mutants 25 (the estimator feed's rounding) and 29 (the receive delay's
  in_flight held at 0) survive, with 19, 22 and 100 argued equivalent in
  the verification plan but not proved.
- The bench is at the sign-off tool's limit of twelve runs, so the
  `pivot_floor` case ends the singular run instead of being a run of its
  own (`+test=pivot_floor` runs it alone).
- The tree's level figures are allocations and are printed, not judged
  (the clk_est gates spread 97.8 ps against 30.8), and a clock ECO on
  routed parasitics is not built.
- The trunk's nets are on a 96 nm rule, since double width is illegal on
  ASAP7's M6 and M7, and sign-off's extraction gives no credit for the
  width.
- The Liberty views carry no on-chip variation and give output hold more
  slack than flat timing, so the top must time output hold flat or keep
  the read-back's margin.
- In a clean clone outside this workspace the sign-off command's lock
  check has nothing to compare with and reads N/A.

## Hand-off views

    make views

It builds the views from the final database and sign-off's parasitics
into `build/wrangel_tlc/views/` (none is committed) and then runs
`make views-readback`. It needs a routed `final` stage and a sign-off run,
never rebuilds the layout, and took 607 s for route13 at VIEWS_JOBS=6.

| View | Contents |
|---|---|
| `wrangel_tlc.gds` | The filled GDS that sign-off judged |
| `wrangel_tlc.lef` | Outline, every signal pin with its layer and place (M4 west, M5 north and south), M1 to M7 obstructed over the whole outline, every M8 and M9 strap of VDD and VSS as a pin |
| `wrangel_tlc_{func,capture}_{SS,FF}.lib` | Timing models with port arcs, setup and hold at the inputs against their clock ports, and the block's clock latency, one corner a session |
| `wrangel_tlc.v`, `wrangel_tlc_scan_chains.tsv` | The scan-inserted netlist, and the 16 chains with scan_in, scan_out, domain, length and whether each inverts |
| `wrangel_tlc_{SS,FF}.spef` | Sign-off's extraction |
| `wrangel_tlc_{func,shift,capture}.sdc`, `wrangel_tlc_insertion.tsv` | Constraints as the modem top reads them, with each budget's reference register written out, and the insertion delay from each clock port |

The read-back links the LEF and the netlist in OpenROAD, reads each SDC
with no object left unmatched, times each Liberty model as one instance
of a small top and compares the port slacks with flat timing of the same
run, and shifts a pattern through every chain of the table. The models'
input margins are taken at the slew that the ports' BUFx2 driver gives,
measured in a session of its own for each mode and corner. OpenSTA
writes the models without on-chip variation and with one clock-to-output
arc an output, taken from the latest path, so the top must allow for the
block's variation at the ports and time hold at the outputs flat or with
the margin that the read-back reports (`runs/release1.rst`). Not read back:
shift mode has constraints and insertion figures but no Liberty model,
the SDCs are read with the SS libraries only, and pin places are checked
for edge and layer, not against the floorplan's segments. The
integration notes (`doc/integration.rst`) give the pins, clocks, resets,
power, the IR share and the OCC programming sequence.

## Use

The tests that CI runs:

    .ci/run

It installs what it needs, starts the flow through global placement in the
background, runs `signoff run signoff/wrangel_tlc.toml --only
lock,design,bench,mutants,coverage` beside it, then the early sign-off on the
placed database and the floorplan check. CI is aimed at 20 minutes. At commit
3df980b, in a clean clone with an empty HOME and the default CI_THREADS=8
and CI_SIGNOFF_CORES=6, it passed in 16.5 minutes on an otherwise idle
machine, the flow through global placement taking 13.0 of them (12.7
minutes in all at commit ab10640).

The flow, stage by stage, each saving its database under `build/`:

    make synth floorplan global_place place cts route eco route_fix hold_vt hold_buffer final
    make place-timing picture check-floorplan clock-report
    make signoff
    make own-checks
    make views
    make drc-seeds

`make signoff` runs the sign-off command on THREADS cores with `--record`,
which renews `runs/signoff.csv`, and then `make own-checks`, the project's
own scripts on the final database. It fails unless both pass.
Sign-off's drc check runs the deck on 85 of the die's 425 windows, drawn by
its seed; `make drc-seeds` runs the drc check with the 30 seeds whose draws
together reach every window, as `scripts/drc_seed_cover.py` picks them from
the command's own draw, and then checks that the runs covered the die
(about 18 min a seed on three cores, DRC_SEED_JOBS at a time). From an
empty build folder it took 2 h 43 min to the verdict at 12 threads for
route13 (4 h 42 min for route11).

Stages are redone when the content of their inputs changes, and a change
of THREADS redoes every stage, since results repeat exactly only at a
fixed thread count: 12 (the default) from `route4`. CI runs the flow
through global placement at 8. Synthesis runs ABC on groups of modules in
THREADS processes (`flow/synth.tcl`, `flow/abc_groups.py`), which gives
the same netlist byte for byte as one process.

## Tools

The project needs the installed `signoff` command, which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with NumPy.

Own checks outside the sign-off tool, for what it does not measure:

    scripts/occ_sim.sh                  OCC pulses and the capture sequence
    make occ-sim-routed                 OCC pulses with routed delays at SS and FF
    scripts/fourstate_sim.sh            no unknown output after reset (Icarus)
    scripts/scan_shift_sim.py           a pattern through every scan chain
    CHECK_ODB=... openroad -exit scripts/check_occ_clocking.tcl
    make clock-report                   insertion, register skew, SLVT share, utilization; level figures
    ODB=... openroad -python -exit scripts/clock_layers.py   clock wire by layer (a report)
    make scan-en-window                 scan_en arrival at every SE pin and OCC synchronizer against the capture window
    make compare-rtl                    every output of the RTL against release 1.0's with the pivot repair, on every bench run
    make power-estimate                 power before routing, with an earlier run's activity
    python3 scripts/power_breakdown.py  power by unit, class, SRAM, clock gate and quiet register (a report)
    scripts/compare_releases.py         two runs' sign-off figures side by side (a report)

## Documents

- `doc/specification.rst`: function, number formats, pipeline, solver arithmetic, floorplan and size
- `doc/interface.rst`: ports and registers
- `doc/clocking.rst`: clocks, resets, modes and clock trees
- `doc/integration.rst`: integration notes and the OCC programming sequence
- `doc/design_review.rst`: the review findings and their tests
- `doc/verification.rst`: the verification plan
