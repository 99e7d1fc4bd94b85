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
ASAP7, with seven SRAMs. Its whole sign-off run on the routed design of
`route8` ends in SIGNOFF PASS. Of the targets that the sign-off tool does not
judge, the skew split by tree level is still open at the clk_smp clock gates
and at the leaf buffers of both fast trees, so the project's own clock report
fails and the design is not signed off.

![Routed layout (route8): sample path green, estimator blue, solver red, registers orange, FIFO purple, OCCs black, SRAMs dark grey, top-level clock and repair buffers light grey](doc/layout_route.png)

## Targets and results

Figures from the runs named; each run has its record under `runs/`. Every
figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained rate | 4.0 clk_smp cycles a sample | 4.0 | bench workload, c96c2bd |
| Receive in to out | at most 40 clk_smp cycles | 35 (workload), 38 (gaps) | bench, c96c2bd |
| New coefficients after a close | at most 2,000 clk_est cycles | 1,383 | bench workload, c96c2bd |
| FIFO overflows in the workload | 0 | 0 | bench workload, c96c2bd |
| Line and branch coverage | 90% | 99.8%, 99.8% | coverage, c96c2bd |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors argued equivalent in the verification plan | route8 whole run, f63b791 |
| Cells | about 52,000, ceiling 104,000 | 121,789 synthesised, 133,426 routed (standard cells without taps and fill) | route6, 1e16a36 |
| Setup at SS, placed, clk_est | WNS 0 (stage limit -44 ps) | +52.0 ps | place3, 1d051e7 |
| Setup at SS, placed, clk_smp | WNS 0 (stage limit -51 ps) | +33.9 ps | place3, 1d051e7 |
| Setup and hold after the tree | 0 | +9.9 ps, +4.1 ps (placement parasitics) | cts1, abd0ae1 |
| Setup, routed, sign-off | WNS 0 | met in every mode and corner (+14.65 ps at SS) | route8 whole run, f63b791 |
| Hold, routed, sign-off | WNS 0 | met in every mode and corner (+1.93 ps at FF in shift, +3.66 ps in capture, +5.53 ps in func) | route8 whole run, f63b791 |
| Clock insertion, port to registers, SS | 350 ps | 324.3 ps clk_est, 302.1 ps clk_smp routed (313.5 and 326.4 ps from scan_clk in shift) | route8, f63b791 |
| Port to OCC output, SS | 100 ps | 89.1 ps clk_est, 80.3 ps clk_smp routed | route8, f63b791 |
| Register skew, SS, derated | 80 ps | 67.5 ps clk_est, 62.6 ps clk_smp routed; up to the clock gates 22.8 and 37.8 ps against the level budget's 30.8, up to the leaf buffers 63.4 and 66.9 ps against 55.4 | route8, f63b791 |
| Utilisation | 56% | 54.9% routed (cells, taps and SRAMs) | route8, f63b791 |
| Region density | at most 65% | 56.4% (MAC lanes) | place3, 1d051e7 |
| Global route overflow | 0 | 0 (16.75% of capacity used) | route8, f63b791 |
| Routing violations | 0 | 0 from the router and in sign-off's routing check | route8 whole run, f63b791 |
| DRC deck | 0 | 0 | route8 whole run, f63b791 |
| Power at the workload, TT | | 97.0 mW (clock 20.0 mW) | route8 whole run, f63b791 |
| Static IR drop | 3% per rail | 2.34% VDD, 1.98% VSS at the workload (sign-off, route8 whole run, f63b791); 2.80% VDD, 3.09% VSS at the flow's default activity (own script, route2, 7cd008a), bumps at 50 um | route8, route2 |
| Scan chains | 16, balanced within 10% in each domain | 16 (11, 4, 1), within 1 flop; shift simulation passes routed | route8, f63b791 |
| SLVT share | at most 25% | 24.0% routed, after the ECO stage's swap | route8, f63b791 |

The cell count is 2.3 times the specification's estimate at every lane count from 6
to 10; `runs/synth1_lane_count.rst` gives the count per unit and why L = 6
was chosen. The outline was sized from those areas to a core of 162 um by
243 um, and from the routed areas of `route3` to 163.62 um by 245.43 um.

## Status

Done: the specification, reference model and cases, the full RTL at L = 6
(frozen, `runs/freeze.rst`, with one later change that removes seven
register pairs synthesis had merged), the testbench with twelve runs that
all pass, line and branch coverage (99.8%) in CI, the constraints for func,
shift and capture, and the flow from synthesis through scan, clock trees,
routing, an ECO stage, a stage that routes named nets again and a stage
that slows the launch of short paths in each mode by one threshold-voltage
flavour, to a filled GDS (`route8`,
`runs/route8.rst`), on a core sized from the routed areas of `route3` to
54.9% utilization. The clock trees are the project's own BUFx16f trunk
from each OCC, by median bisection with every tap at one depth, on a wide
rule on M6 and M7, with the stock builder below its taps and clock gates
and shallow subtrees padded below the trunk (`doc/clocking.rst`). The whole
sign-off run on it ends in SIGNOFF PASS: rtl, DRC, LVS with metal traced
to pins, equivalence, crossings, the testbench on the final netlist,
power, IR drop, electrical rules, clocks, parasitics, routing, and setup
and hold in every mode and corner. Both fast clocks meet 350 ps of
insertion (324.3 and 302.1 ps) and 80 ps of register skew (67.5 and
62.6 ps), and the insertion from scan_clk in shift meets 350 ps too
(313.5 and 326.4 ps). The clk_est gates lie within 22.8 ps against the
level budget's 30.8. The OCC pulse simulation passes with routed delays at
SS and FF, the netlist check of the OCC clocking passes, and the shift
simulation flushes a pattern through all 16 chains of the final netlist.

Open, with its figure in `signoff/pending`, so that `make own-checks` and
`make signoff` fail: the skew up to the clk_smp clock gates is 37.8 ps
against 30.8, and the skew up to the leaf buffers is 63.4 and 66.9 ps
against 55.4. The pads below the trunk are set on placement estimates, and
on the routed wires the registers of clk_est spread by 41 ps where the tree
stage estimated 24, so the leaf buffers part by as much
(`runs/route8.rst`). Hold at FF is met by 1.93 ps in shift and 3.66 ps in
capture, on paths from input ports whose buffers are RVT already. The
trunk's nets are on a 96 nm rule, since double width is illegal on ASAP7's
M6 and M7, and sign-off's extraction gives no credit for the width.

## Use

The tests that CI runs:

    .ci/run

It installs what it needs, starts the flow through global placement in the
background, runs `signoff run signoff/wrangel_tlc.toml --only
lock,design,bench,mutants,coverage` beside it, then the early sign-off on the
placed database and the floorplan check. The supply check on the floorplan
runs beside global placement (`scripts/check_grid_odb.tcl`), and the bench at
a lower priority than the flow. CI is aimed at 20 minutes. At commit
4c7d8bc (the flow of `route8`), in a clean clone with an empty HOME and
nothing beside it, it passed in 9.7 minutes. On landing at commit fa899a4
(the flow of `route7`) it passed in 11.7 minutes. At commit
abe5a34 (the flow of `route6`), in a clean clone with an empty HOME and
nothing beside it, it passed in 12.7 minutes, the flow through global
placement 10.1 of them. At commit 924fc5e, in the same way, it took 10.2
minutes, the flow 8.2 of them. At commit
e4d0eab (the core of `route4`), in the same way, it took 17.6 minutes: the flow 13.6 (global placement
8.1), then the early sign-off and the floorplan check. At commit
1fa8560 (the core of `route3`) it took 14.7 minutes, with
the clock-tree repair of `route4` (mostly one core) running beside it: the
flow through global placement 11.5 (synthesis 2.5, floorplan 1.8, global
placement 6.9), with the bench, mutants and coverage beside it, then the
early sign-off and the floorplan check 3.2. The same CI at commit a0f0510
took 24.4 minutes on an earlier machine of this kind beside a whole layout
run (global placement 13.0 minutes), so the figure depends on the load
beside it.
Synthesis runs ABC on groups of modules in THREADS processes
(`flow/synth.tcl`, `flow/abc_groups.py`), which gives the same netlist byte
for byte as one process and cut ABC from about 9 minutes to 1.5.

The flow, stage by stage, each saving its database under `build/`:

    make synth floorplan global_place place cts route eco route_fix hold_vt final
    make place-timing picture check-floorplan clock-report
    make signoff
    make own-checks

`make signoff` runs the sign-off command and then `make own-checks`, the
project's own scripts on the final database: the four-state reset
simulation, the OCC simulation on RTL and with routed delays, the netlist
check of the OCC clocking, the shift simulation through all 16 chains, and
the clock report in every mode with sign-off's parasitics. It fails unless
both pass.

Stages are redone when the content of their inputs changes, and a change of
THREADS redoes every stage, since results repeat exactly only at a fixed
thread count: 8 for the runs up to `route3rf`, 12 (the default) from
`route4`. CI runs the flow through global placement at 8.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy.

Own checks outside the sign-off tool:

    scripts/occ_sim.sh                  OCC pulses and the capture sequence
    make occ-sim-routed                 OCC pulses with routed delays at SS and FF
    scripts/fourstate_sim.sh            no unknown output after reset (Icarus)
    scripts/scan_shift_sim.py           a pattern through every scan chain
    CHECK_ODB=... openroad -exit scripts/check_occ_clocking.tcl
    make clock-report                   insertion, skew by level, SLVT share
    ODB=... openroad -python -exit scripts/clock_layers.py   clock wire by layer (a report)

## Documents

- `doc/specification.rst`: function, number formats, pipeline, solver arithmetic
- `doc/interface.rst`: ports and registers
- `doc/clocking.rst`: clocks, resets, modes, the capture sequence, floorplan and clock trees
- `doc/design_review.rst`: the review findings and their tests
- `doc/verification.rst`: the verification plan
- `doc/integration.rst`: integration notes and the OCC programming sequence
