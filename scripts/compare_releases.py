#!/usr/bin/env python3
# Sign-off figures of two runs side by side
import json
import sys

FIGURES = [
    ("Power at the workload, TT", "power_mw", "mW", 1.0, 1),
    ("Power outside the SRAMs", None, "mW", 1.0, 1),
    ("SRAMs (macro class)", "macro_power_mw", "mW", 1.0, 1),
    ("Clock network", "clock_power_mw", "mW", 1.0, 1),
    ("Flops", "sequential_power_mw", "mW", 1.0, 1),
    ("Other logic", "combinational_power_mw", "mW", 1.0, 1),
    ("Leakage", "leakage_power_mw", "mW", 1.0, 2),
    ("Internal", "internal_power_mw", "mW", 1.0, 1),
    ("Switching", "switching_power_mw", "mW", 1.0, 1),
    ("Setup WNS, func SS", "setup_slack_func_SS_ns", "ps", 1000.0, 2),
    ("Setup WNS, shift SS", "setup_slack_shift_SS_ns", "ps", 1000.0, 2),
    ("Hold WNS, func FF", "hold_slack_func_FF_ns", "ps", 1000.0, 2),
    ("Hold WNS, shift FF", "hold_slack_shift_FF_ns", "ps", 1000.0, 2),
    ("Hold WNS, capture FF", "hold_slack_capture_FF_ns", "ps", 1000.0, 2),
    ("Die area", "die_area_um2", "um2", 1.0, 1),
    ("Core", "core_area_um2", "um2", 1.0, 1),
    ("Utilization", "utilisation_pct", "%", 1.0, 1),
    ("Placed cells", "placed_cells", "", 1.0, 0),
    ("Synthesized cells", "synth_cells", "", 1.0, 0),
    ("Registers", "registers", "", 1.0, 0),
    ("Wire length", "wire_length_um", "um", 1.0, 0),
    ("Static IR drop, worst rail", "ir_drop_pct", "%", 1.0, 2),
    ("Sustained rate", "bench_smp_cycles_per_sample", "cycles a sample", 1.0, 1),
    ("Latency, worst", "bench_max_latency_smp_cycles", "clk_smp cycles", 1.0, 0),
    ("Solve, worst", "bench_max_solve_est_cycles", "clk_est cycles", 1.0, 0),
    ("FIFO overflows", "bench_fifo_overflows", "", 1.0, 0),
    ("Line coverage", "lines_percent", "%", 1.0, 1),
    ("Branch coverage", "branches_percent", "%", 1.0, 1),
    ("Mutants caught", "mutants_percent", "%", 1.0, 1),
    ("Control mutants caught", "control_mutants_percent", "%", 1.0, 1),
]


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    values = {}
    for name, entry in report["figures"].items():
        values[name] = entry["value"] if isinstance(entry, dict) else entry
    return report.get("verdict", ""), values


def value(values, key):
    if key is None:
        return values["power_mw"] - values["macro_power_mw"]
    if key not in values:
        sys.exit(f"compare_releases: figure {key} missing")
    return values[key]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_releases.py NAME_A REPORT_A NAME_B REPORT_B")
    name_a, path_a, name_b, path_b = sys.argv[1:]
    _, a = figures(path_a)
    _, b = figures(path_b)
    rows = []
    for label, key, unit, scale, digits in FIGURES:
        va = value(a, key) * scale
        vb = value(b, key) * scale
        rows.append((f"{label}{', ' + unit if unit else ''}", f"{va:,.{digits}f}", f"{vb:,.{digits}f}"))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print(f"     - {name_a}")
    print(f"     - {name_b}")
    for label, va, vb in rows:
        print(f"   * - {label}")
        print(f"     - {va}")
        print(f"     - {vb}")


if __name__ == "__main__":
    main()
