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
ASAP7, with seven SRAMs. Its whole sign-off run passes (`route3rf`); the
clock insertion and utilization targets that the sign-off tool does not
judge are still open.

![Routed layout (route3): sample path green, estimator blue, solver red, registers orange, FIFO purple, OCCs black, SRAMs dark grey, top-level clock and repair buffers light grey](doc/layout_route.png)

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
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the three survivors argued equivalent in the verification plan | route3rf whole run, 764b818 |
| Cells | about 52,000, ceiling 104,000 | 121,789 synthesised, 136,490 routed | route3, 7960dc2 |
| Setup at SS, placed, clk_est | WNS 0 (stage limit -44 ps) | +52.0 ps | place3, 1d051e7 |
| Setup at SS, placed, clk_smp | WNS 0 (stage limit -51 ps) | +33.9 ps | place3, 1d051e7 |
| Setup and hold after the tree | 0 | +9.9 ps, +4.1 ps (placement parasitics) | cts1, abd0ae1 |
| Setup, routed, sign-off | WNS 0 | met in every mode and corner (+8.0 ps at SS) | route3rf whole run, 764b818 |
| Hold, routed, sign-off | WNS 0 | met in every mode and corner (+0.5 ps at FF in capture, +3.0 ps in shift) | route3rf whole run, 764b818 |
| Clock insertion, port to registers, SS | 350 ps | 381 ps clk_est, 368 ps clk_smp routed | route3, 7960dc2 |
| Register skew, SS, derated | 80 ps | 63 ps clk_est, 61 ps clk_smp routed | route3, 7960dc2 |
| Utilisation | 56% | 56.6% routed (cells, taps and SRAMs) | route3, 7960dc2 |
| Region density | at most 65% | 56.4% (MAC lanes) | place3, 1d051e7 |
| Global route overflow | 0 | 0 (17.1% of capacity used) | route3, 7960dc2 |
| Routing violations | 0 | 0 from the router and in sign-off's routing check | route3rf whole run, 764b818 |
| DRC deck | 0 | 0 | route3rf whole run, 764b818 |
| Power at the workload, TT | | 95.6 mW | route3rf whole run, 764b818 |
| Static IR drop | 3% per rail | 2.17% at the workload (sign-off, route3rf whole run, 764b818); 2.80% VDD, 3.09% VSS at the flow's default activity (own script, route2, 7cd008a), bumps at 50 um | route3rf, route2 |
| Scan chains | 16, balanced within 10% in each domain | 16 (11, 4, 1), within 1 flop; shift simulation passes routed | route3, 7960dc2 |
| SLVT share | at most 25% | 24.0% routed, after the ECO stage's swap | route3, 7960dc2 |

The cell count is 2.3 times the specification's estimate at every lane count from 6
to 10; `runs/synth1_lane_count.rst` gives the count per unit and why L = 6
was chosen. The outline was resized from those areas to a core of 162 um by
243 um.

## Status

Done: the specification, reference model and cases, the full RTL at L = 6
(frozen, `runs/freeze.rst`, with one later change that removes seven
register pairs synthesis had merged), the testbench with twelve runs that
all pass, line and branch coverage (99.8%) in CI, the constraints for func,
shift and capture, and the flow from synthesis through scan, clock trees,
routing, an ECO stage, a stage that routes named nets again and a stage
that slows the launch of short paths by one threshold-voltage flavour, to a
filled GDS (`route3rf`, `runs/route3.rst`). The whole sign-off run on it
ends in SIGNOFF PASS: rtl, DRC, LVS with metal traced to pins, equivalence,
crossings, the testbench on the final netlist, power, IR drop, electrical
rules, parasitics, routing, and setup and hold in every mode and corner.
The OCC pulse simulation passes with routed delays at SS and FF.

Open, each with its figure in `signoff/pending`: clock insertion is 381 and
368 ps against 350, with the port-to-OCC stretch at 132 and 114 ps against
100 and the clock-gate level skew above its share of the budget; seven
variants of the tree (`runs/cts3.rst`) came no nearer. Utilization is
56.6% against 56%.

## Use

The tests that CI runs:

    .ci/run

It installs what it needs, starts the flow through global placement in the
background, runs `signoff run signoff/wrangel_tlc.toml --only
lock,design,bench,mutants,coverage` beside it, then the early sign-off on the
placed database and the floorplan check. The supply check on the floorplan
runs beside global placement (`scripts/check_grid_odb.tcl`), and the bench at
a lower priority than the flow. CI is aimed at 20 minutes. At commit
1fa8560, in a clean clone with an empty HOME, it took 14.7 minutes, with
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
    make place-timing picture check-floorplan ir-drop clock-report
    make signoff

Stages are redone when the content of their inputs changes, and a change of
THREADS redoes every stage, since results repeat exactly only at a fixed
thread count (8 for every recorded run).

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

## Documents

- `doc/specification.rst`: function, number formats, pipeline, solver arithmetic
- `doc/interface.rst`: ports and registers
- `doc/clocking.rst`: clocks, resets, modes, the capture sequence, floorplan and clock trees
- `doc/design_review.rst`: the review findings and their tests
- `doc/verification.rst`: the verification plan
- `doc/integration.rst`: integration notes and the OCC programming sequence
