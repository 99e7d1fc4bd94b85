#!/usr/bin/env python3
"""Output trace comparison of two RTL trees on the testbench."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
MONITOR = ROOT / "tests/compare/output_trace.sv"
CLOCK_ORDER = {"clk_smp": 0, "pclk": 1, "scan_clk": 2}

# Bench build and run as the sign-off command does them
VERILATOR_OPTIONS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main",
                     "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                     "--output-groups", "4", "--output-split-cfuncs", "1000"]
# The monitor is a second top of its own, so MULTITOP is expected
MONITOR_OPTIONS = ["-Wno-MULTITOP"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
SEED = "+verilator+seed+1"

ICG_MODEL = """
module {cell} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Failure(Exception):
    pass


def say(message):
    print(f"compare_rtl: {message}", flush=True)


def run(command, log, cwd=ROOT, timeout=None, label=None, show_tail=True):
    label = label or Path(command[0]).name
    with open(log, "w") as output:
        output.write(" ".join(str(part) for part in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{label} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        lines = [line for line in Path(log).read_text().splitlines() if line.strip()]
        if show_tail:
            print("\n".join(lines[-15:]), flush=True)
        last = f" ({lines[-1].strip()[:120]})" if lines and not show_tail else ""
        raise Failure(f"{label} stopped with status {result.returncode}{last}, see {log}")


def git(*arguments, **options):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, **options)
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise Failure(f"git {arguments[0]} failed: {message[-1] if message else result.returncode}")
    return result.stdout


def tree_sources(design, rtl):
    """Map the design's RTL list onto one tree's rtl folder."""
    for key in ("inc", "verilog", "language"):
        if design.get(key):
            raise Failure(f"design.json sets {key}, which this script does not handle")
    sources = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            raise Failure(f"design file {name} is outside rtl/")
        path = rtl / name[len("rtl/"):]
        if not path.is_file():
            raise Failure(f"{path} is missing")
        sources.append(path)
    return sources


def extract_reference(revision, folder, patch=None):
    """Check out the rtl folder and design list of a revision, with a patch applied if one is given."""
    commit = git("rev-parse", "--verify", f"{revision}^{{commit}}").decode().strip()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = git("archive", "--format=tar", commit, "rtl")
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    if patch is not None:
        if not patch.is_file():
            raise Failure(f"{patch} is missing")
        applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            raise Failure(f"{patch} does not apply to {revision}: {(applied.stdout + applied.stderr).strip()}")
    design = json.loads(git("show", f"{commit}:design.json"))
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    return commit, design


def write_cell_models(sources, models, work):
    """Models of the kit cells that the sources instantiate, from the typical Liberty."""
    used = set()
    for path in sources:
        used |= set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", path.read_text(), re.MULTILINE))
    libraries = sorted(str(path) for path in LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                       if re.search(r"_(R|L|SL)VT_", path.name))
    if not libraries:
        raise Failure(f"no typical Liberty in {LIBERTY}")
    every = work / "liberty_cells.v"
    script = work / "liberty_cells.ys"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {every}")
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-s", str(script)], work / "liberty_cells.log")

    # Keep only the cells in use, because every other module would become a top.
    # read_liberty leaves out the clock gates, so their model is written here.
    pattern = re.compile(r"^module (\w+)\(.*?^endmodule\n", re.MULTILINE | re.DOTALL)
    modules = {match.group(1): match.group(0) for match in pattern.finditer(every.read_text())}
    text = []
    for cell in sorted(used):
        if cell.startswith("ICG"):
            text.append(ICG_MODEL.format(cell=cell))
        elif cell in modules:
            text.append(modules[cell])
        else:
            raise Failure(f"no model for {cell}")
    models.write_text("// Kit cells in use, generated by scripts/compare_rtl.py\n" + "".join(text))
    return sorted(used)


def build(name, sources, rtl, macros, models, options, folder, threads):
    """Verilate and compile the bench with the monitor."""
    start = time.monotonic()
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    bench = options["bench"]
    defines = [f"-D{define}" for define in options.get("defines", []) + bench.get("defines", [])]
    command = (["verilator"] + VERILATOR_OPTIONS + MONITOR_OPTIONS + ["--timescale", bench.get("timescale", "1ns/1ps"),
               "--Mdir", str(objects)] + defines +
               [f"-I{ROOT / 'tb'}", f"-I{rtl}", f"-I{ROOT}", str(models)] + [str(path) for path in macros] +
               [str(path) for path in sources] + [str(ROOT / path) for path in bench["files"]] + [str(MONITOR)])
    run(command, folder / "build.log", timeout=900)
    run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
         "OBJCACHE="], folder / "compile.log", timeout=1800)
    executable = objects / "bench"
    if not executable.is_file():
        raise Failure(f"no bench built for {name}, see {folder / 'compile.log'}")
    say(f"{name}: built in {time.monotonic() - start:.0f} s")
    return executable


def sort_trace(path):
    """Order same-time lines by clock, because their order within a time step belongs to the simulator."""
    keyed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ", 2)
        if len(fields) < 3 or not fields[0].isdigit() or fields[1] not in CLOCK_ORDER:
            raise Failure(f"unparsed line {number} of {path}: {line[:80]}")
        keyed.append((int(fields[0]), CLOCK_ORDER[fields[1]], number, line))
    keyed.sort()
    path.write_text("".join(line + "\n" for *_, line in keyed))
    return len(keyed)


def simulate(name, executable, run_name, plusargs, period, folder, timeout):
    """One bench run and its trace."""
    traces = folder / "traces"
    logs = folder / "logs"
    trace = traces / f"{run_name}.txt"
    log = logs / f"{run_name}.log"
    trace.unlink(missing_ok=True)
    start = time.monotonic()
    command = RUN_LIMITS + [str(executable), SEED, f"+trace={trace}"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        run(command, log, timeout=timeout, label="bench", show_tail=False)
    except Failure as failure:
        raise Failure(f"{name} {run_name}: {failure}") from None
    text = log.read_text()
    if not trace.is_file() or trace.stat().st_size == 0:
        raise Failure(f"{name} {run_name}: empty trace, see {log}")
    lines = sort_trace(trace)
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.MULTILINE) else "no BENCH PASS"
    if "BENCH FAIL" in text:
        verdict = "BENCH FAIL"
    say(f"{name} {run_name}: {lines} lines in {time.monotonic() - start:.1f} s, {verdict}")
    return trace


def first_difference(reference, candidate):
    with open(reference) as first, open(candidate) as second:
        number = 0
        while True:
            number += 1
            line_a = first.readline()
            line_b = second.readline()
            if line_a == line_b:
                if not line_a:
                    return None
                continue
            return number, line_a.rstrip("\n") or "(end of trace)", line_b.rstrip("\n") or "(end of trace)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision", nargs="?", default="4849972", help="git revision of the reference RTL")
    parser.add_argument("--rtl", default="rtl", help="RTL folder to compare against the reference")
    parser.add_argument("--work", default="build/compare_rtl", help="folder for builds, traces and logs")
    parser.add_argument("--threads", type=int, default=2, help="processes for compiling and running")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one bench run")
    parser.add_argument("--runs", help="comma-separated run names to keep, such as test=workload")
    parser.add_argument("--reference-patch", help="patch (-p1) applied to the reference's rtl folder")
    options = parser.parse_args()

    start = time.monotonic()
    work = Path(options.work).resolve()
    rtl = Path(options.rtl).resolve()
    try:
        for tool in ("git", "verilator", "yosys", "make", "prlimit", "tar", "patch"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not installed")
        work.mkdir(parents=True, exist_ok=True)
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        say(f"simulator: {version}")

        # Designs and bench
        current = json.loads((ROOT / "design.json").read_text())
        patch = Path(options.reference_patch).resolve() if options.reference_patch else None
        commit, reference = extract_reference(options.revision, work / "reference", patch)
        say(f"reference: {options.revision} ({commit[:12]}), rtl/ by git archive into {work / 'reference'}"
            + (f", with {patch.relative_to(ROOT) if patch.is_relative_to(ROOT) else patch} applied" if patch else ""))
        say(f"candidate: {rtl}")
        trees = {
            "reference": (tree_sources(reference, work / "reference/rtl"), work / "reference/rtl", reference),
            "candidate": (tree_sources(current, rtl), rtl, current),
        }
        macros = [ROOT / f"sim/{macro}.sv" for macro in current.get("macros", [])]
        for path in macros + [ROOT / path for path in current["bench"]["files"]] + [MONITOR]:
            if not path.is_file():
                raise Failure(f"{path} is missing")

        # Runs as the sign-off command names them, with the first clock's period last
        period = f"{current['clocks'][0]['period_ns']:g}"
        runs = [(entry.replace("+", "").replace(" ", ","), entry) for entry in current["bench"]["plusargs"]]
        if options.runs:
            kept = options.runs.split(",")
            unknown = [name for name in kept if name not in dict(runs)]
            if unknown:
                raise Failure(f"no run named {' '.join(unknown)}")
            runs = [run_entry for run_entry in runs if run_entry[0] in kept]
        if not runs:
            raise Failure("the bench lists no runs")
        say(f"{len(runs)} runs, +period_ns={period}: {' '.join(name for name, _ in runs)}")

        # Cell models
        models = work / "cells.v"
        all_sources = trees["reference"][0] + trees["candidate"][0]
        cells = write_cell_models(all_sources, models, work)
        say(f"cell models for {' '.join(cells)}")

        # Build both trees
        executables = {}
        for name, (sources, folder, design) in trees.items():
            say(f"{name}: building {len(sources)} RTL files with Verilator")
            (work / name).mkdir(exist_ok=True)
            executables[name] = build(name, sources, folder, macros, models, design | {"bench": current["bench"]},
                                      work / name, options.threads)
            for sub in ("traces", "logs"):
                (work / name / sub).mkdir(exist_ok=True)

        # Run both benches
        jobs = [(name, run_name, plusargs) for run_name, plusargs in runs for name in trees]
        traces = {}
        errors = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.threads) as pool:
            futures = {pool.submit(simulate, name, executables[name], run_name, plusargs, period, work / name,
                                   options.timeout): (name, run_name) for name, run_name, plusargs in jobs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    traces[futures[future]] = future.result()
                except Failure as failure:
                    say(str(failure))
                    errors.setdefault(futures[future][1], str(failure))

        # Compare
        total = 0
        for run_name, _ in runs:
            pair = [traces.get((name, run_name)) for name in trees]
            if None in pair:
                continue
            difference = first_difference(*pair)
            if difference is None:
                lines = sum(1 for _ in open(pair[0]))
                total += lines
                say(f"{run_name}: same, {lines} lines")
            else:
                number, line_a, line_b = difference
                say(f"{run_name}: differs from line {number} of {pair[1]}")
                say(f"  reference: {line_a}")
                say(f"  candidate: {line_b}")
                errors[run_name] = f"{run_name} differs at line {number}: reference '{line_a}', candidate '{line_b}'"
        failed = [run_name for run_name, _ in runs if run_name in errors]
        if failed:
            raise Failure(f"{len(failed)} of {len(runs)} runs ({' '.join(failed)}), first: {errors[failed[0]]}")
        say(f"{len(runs)} runs, {total} lines each side, identical, in {time.monotonic() - start:.0f} s")
        say("PASS")
    except Failure as failure:
        say(f"FAIL, {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
