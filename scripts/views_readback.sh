#!/usr/bin/env bash
# Read-back of the hand-off views

set -u -o pipefail

say() { echo "views_readback: $*"; }

for name in VIEWS_DIR VIEWS_WORK VIEWS_GDS_SOURCE VIEWS_PARASITICS READBACK_LEFS; do
  if [ -z "${!name:-}" ]; then say "FAIL, $name is not set"; exit 1; fi
done
scripts=$(cd "$(dirname "$0")" && pwd)
work=$VIEWS_WORK/readback
rm -rf "$work"
mkdir -p "$work"
failed=()

# Run one check; it passes only on exit 0 with its own PASS line last
check() {
  local name=$1
  shift
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  grep "^views_readback: " "$log" | grep -v " PASS$" | tail -n 40
  if [ $status -eq 0 ] && grep "^views_readback: " "$log" | tail -n 1 | grep -q " PASS$"; then
    say "$name PASS"
  else
    say "$name FAIL (exit $status), see $log"
    failed+=("$name")
  fi
}

# Files, and the copies against what sign-off judged
files() {
  local status=0
  for file in wrangel_tlc.gds wrangel_tlc.lef wrangel_tlc.v wrangel_tlc_scan_chains.tsv wrangel_tlc_insertion.tsv \
              wrangel_tlc_func_SS.lib wrangel_tlc_func_FF.lib wrangel_tlc_capture_SS.lib wrangel_tlc_capture_FF.lib \
              wrangel_tlc_SS.spef wrangel_tlc_FF.spef wrangel_tlc_func.sdc wrangel_tlc_shift.sdc wrangel_tlc_capture.sdc; do
    if [ ! -s "$VIEWS_DIR/$file" ]; then say "FAIL, $file is missing or empty"; status=1; fi
  done
  cmp -s "$VIEWS_GDS_SOURCE" "$VIEWS_DIR/wrangel_tlc.gds" || { say "FAIL, the GDS differs from $VIEWS_GDS_SOURCE"; status=1; }
  for corner in SS FF; do
    cmp -s "$VIEWS_PARASITICS/$corner.spef" "$VIEWS_DIR/wrangel_tlc_$corner.spef" \
      || { say "FAIL, the $corner SPEF differs from sign-off's"; status=1; }
  done
  for file in "$VIEWS_DIR"/*.sdc "$VIEWS_DIR"/*.lib "$VIEWS_DIR"/*.lef "$VIEWS_DIR"/*.tsv; do
    head -n 3 "$file" | grep -q "enerated by scripts/views_" || { say "FAIL, $(basename "$file") does not say what generated it"; status=1; }
  done
  [ $status -eq 0 ] && say "files PASS"
  return $status
}
check files files

# Scan chains through the netlist, beside the other checks
say "scan chains: simulating the table's chains on the netlist"
python3 "$scripts/scan_shift_sim.py" --netlist "$VIEWS_DIR/wrangel_tlc.v" --chains "$VIEWS_DIR/wrangel_tlc_scan_chains.tsv" \
  --work "$work/scan_shift" --threads 1 > "$work/scan_shift.log" 2>&1 &
simulation=$!

# Abstract and netlist in OpenROAD
check lef openroad -no_init -threads 1 -exit "$scripts/views_readback_lef.tcl"

# Constraints of each mode on the netlist
for mode in func shift capture; do
  check "sdc_$mode" env READBACK_MODE=$mode READBACK_LIBS="$VIEWS_WORK/liberty/SS.libs" \
    openroad -no_init -threads 1 -exit "$scripts/views_readback_sdc.tcl"
done

# Timing models in a top, against flat timing
for mode in func capture; do
  for corner in SS FF; do
    check "liberty_${mode}_$corner" env READBACK_MODE=$mode READBACK_CORNER=$corner READBACK_LIBS="$VIEWS_WORK/liberty/$corner.libs" \
      sta -no_init -no_splash -exit "$scripts/views_readback_liberty.tcl"
  done
done

wait $simulation
status=$?
grep "^scan_shift: " "$work/scan_shift.log" | tail -n 3
if [ $status -eq 0 ] && tail -n 20 "$work/scan_shift.log" | grep -q "^scan_shift: PASS"; then
  say "scan_chains PASS"
else
  say "scan_chains FAIL (exit $status), see $work/scan_shift.log"
  failed+=(scan_chains)
fi

if [ ${#failed[@]} -gt 0 ]; then
  say "FAIL: ${failed[*]}"
  exit 1
fi
say "PASS"
