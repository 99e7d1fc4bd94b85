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

Release 1.0 is the design of commit 4849972 (RTL, constraints and flow),
with its documents up to commit 0828983; the repository keeps no tag, so
the release is named by these commits. Its layout is run `route9`, made by
`make signoff` in a clean clone with `build/` linked to an empty folder.
The sign-off command ends in SIGNOFF PASS on it, with the die-area goal
met, and `make own-checks` passes in every mode and corner. A single
`make signoff` from an empty folder at commit 370c0bf repeated it with
the same figures in 2 h 26 min
(`runs/route9.rst`, `runs/release1.rst`).

![Routed layout (route9): sample path green, estimator blue, solver red, registers orange, FIFO purple, OCCs black, SRAMs dark grey, top-level clock and repair buffers light grey](doc/layout_route.png)

## Targets and results

Figures come from the runs named, each with its record under `runs/`.
Every figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained rate | 4.0 clk_smp cycles a sample | 4.0 | route9 sign-off, 4849972 |
| Receive in to out | at most 40 clk_smp cycles | 35 (workload), 38 (gaps) | route9 sign-off, 4849972 |
| New coefficients after a close | at most 2,000 clk_est cycles | 1,383 | route9 sign-off, 4849972 |
| FIFO overflows in the workload | 0 | 0 | route9 sign-off, 4849972 |
| Line and branch coverage | 90% | 99.8%, 99.7% | route9 sign-off, 4849972 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors are argued equivalent in the verification plan, not proved | route9 sign-off, 4849972 |
| Synthesized cells | sign-off setting 104,000, held to 1.5 times (156,000) | 121,789 synthesized; 134,167 placed (with scan, trees and repair) | route9, 4849972 |
| Die area (goal) | at most 41,400 um2 | 41,054.6 um2 (165.456 by 248.13 um) | route9 sign-off, 4849972 |
| Utilization (floor) | at least 56% | 56.4% (cells, taps and SRAMs over the core) | route9 sign-off, 4849972 |
| Region density after global placement | at most 65% | 56.4% (MAC lanes) | route9, 1317d5d |
| Global route overflow | 0 | 0 (17.20% of resources used) | route9, 1317d5d |
| Routing violations, DRC deck | 0 | 0, 0 (the deck on 85 of the die's 425 windows) | route9 sign-off, 4849972 |
| Setup, every mode and corner | WNS 0 | +20.64 ps at SS (SRAM read path, an estimate) | route9 sign-off, 4849972 |
| Hold, every mode and corner | WNS 0 | +5.83 ps at FF in func, shift and capture | route9 sign-off, 4849972 |
| Clock insertion, port to every flop and gate, SS with the late derate | at most 350 ps in every mode | 321.3 ps clk_est, 298.6 ps clk_smp; from scan_clk in shift 309.6 and 320.8 ps | route9 own checks, 4849972 |
| Register skew, SS, derated, pessimism removed | at most 80 ps in every mode | 67.8 ps clk_est, 60.2 ps clk_smp (43.8 and 45.6 ps at FF) | route9 own checks, 4849972 |
| Clock slew | at most 60 ps | 40.2 ps | route9 sign-off, 4849972 |
| Power at the workload, TT | | 96.9 mW (clock 19.9 mW) | route9 sign-off, 4849972 |
| Static IR drop at the workload | 3% per rail | 2.14% VDD, 1.89% VSS | route9 sign-off, 4849972 |
| Scan chains | 16, balanced within 10% in each domain | 16 (11 clk_est, 4 clk_smp, 1 pclk), within one flop; shift simulation passes on the final netlist | route9 own checks, 4849972 |
| SLVT share | at most 25% of cells | 24.0% | route9 own checks, 4849972 |

The tree's level figures are allocations for building it, and the clock
report prints them without judging them. On `route9` at SS the clk_est
gates lie within 24.1 ps (allocation 30.8) and the clk_smp gates within
37.4 ps, and the leaf buffers within 62.5 and 65.8 ps (allocation 55.4).
The port buffer, OCC gate and mux take 87.6 and 80.0 ps (allocation
100), and in shift scan_clk takes 102.0 ps to the clk_smp OCC's output,
since its port sits under the estimator's OCC. The pads below the trunk
are set on placement estimates, and on routed wires the registers spread
about 17 ps more than the tree stage estimated, so the leaf buffers above
them part by as much (`runs/route8.rst`). On clk_smp the tree builder
cloned the slot timer's clock gate to the north edge, and the one gate
tap that serves the gate, its clone and the filter's gates spans 200 um
through two relays, so its far end comes 12 ps after the other taps
(`runs/route9.rst`, `doc/clocking.rst`). The register
figures, which are the targets, are met.

The cell count is 2.3 times the specification's estimate of 52,000 at
every lane count from 6 to 10. The specification's size table gives the
count per unit at L = 6, and `runs/synth1_lane_count.rst` why L = 6 was
chosen.

## Status

Closed: the specification, reference model and cases, the full RTL at
L = 6 (frozen, `runs/freeze.rst`, with one later change that removes seven
register pairs synthesis had merged), the testbench with twelve runs that
all pass, coverage in CI, the constraints for func, shift and capture, and
the flow from synthesis through scan, clock trees, routing, an ECO stage,
a stage that routes named nets again, a stage that slows the launch of
short paths by one threshold-voltage flavour in each mode, and a stage
that buffers the last short paths from input ports, to a filled GDS on
the outline at 56%. The whole sign-off run ends in SIGNOFF PASS: rtl, DRC,
LVS with metal traced to pins, equivalence, crossings, the testbench on
the final netlist, power, IR drop, electrical rules, clocks, parasitics,
routing, the die-area goal, and setup and hold in every mode and corner.
The own checks pass: the four-state reset simulation, the OCC pulse
simulation on RTL and with routed delays at SS and FF, the netlist check
of the OCC clocking, the shift simulation through all 16 chains, and the
clock report in func, shift and capture at SS and FF. `signoff/pending`
is empty.

Open, none of it judged by a bar:

- The tree's level split overruns its allocation at the clk_smp gates and
  at the leaf buffers of both trees (figures above). Closing it would need
  a clock ECO that sets the pads on routed parasitics, which is not built.
- Three mutants survive, argued equivalent but not proved; the tool's own
  proof is undecided at its time limit.
- The trunk's nets are on a 96 nm rule, since double width is illegal on
  ASAP7's M6 and M7, and sign-off's extraction gives no credit for the
  width.
- The Liberty views carry no on-chip variation and give output hold 13 to
  28 ps more slack than flat timing without derates (`make views`, below).
- In a clean clone outside this workspace the sign-off command's lock
  check has nothing to compare with and reads N/A.

## Hand-off views

    make views

It builds the views from the final database and sign-off's parasitics
into `build/wrangel_tlc/views/` (none is committed) and then runs
`make views-readback`. It needs a routed `final` stage and a sign-off run,
never rebuilds the layout, and takes about 15 minutes.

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
run, and shifts a pattern through every chain of the table. OpenSTA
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
4d10bd2, in a clean clone with an empty HOME, it passed in 11.6 minutes
beside a whole layout run at 12 threads.

The flow, stage by stage, each saving its database under `build/`:

    make synth floorplan global_place place cts route eco route_fix hold_vt hold_buffer final
    make place-timing picture check-floorplan clock-report
    make signoff
    make own-checks
    make views

`make signoff` runs the sign-off command on THREADS cores with `--record`,
which renews `runs/signoff.csv`, and then `make own-checks`, the project's
own scripts on the final database. It fails unless both pass. From an
empty build folder it takes about 2 h 10 min at 12 threads.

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

## Documents

- `doc/specification.rst`: function, number formats, pipeline, solver arithmetic, floorplan and size
- `doc/interface.rst`: ports and registers
- `doc/clocking.rst`: clocks, resets, modes and clock trees
- `doc/integration.rst`: integration notes and the OCC programming sequence
- `doc/design_review.rst`: the review findings and their tests
- `doc/verification.rst`: the verification plan
