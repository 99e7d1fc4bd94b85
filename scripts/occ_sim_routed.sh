#!/usr/bin/env bash
# OCC pulse simulation with routed delays
#
# Usage: [BUILD=DIR] [OCC_ODB=FILE] scripts/occ_sim_routed.sh
set -euo pipefail

cd "$(dirname "$0")/.."
work=${BUILD:-build}/occ_sim_routed
odb=${OCC_ODB:-build/wrangel_tlc/final.odb}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
timeout_seconds=${OCC_SIM_TIMEOUT:-300}
slice_timeout_seconds=${OCC_SDF_TIMEOUT:-1800}
module=wrangel_tlc_occ
netlist=$work/$module.v
delays=$work/${module}_delays.txt

fail() {
  echo "occ_sim_routed: FAIL, $*"
  exit 1
}

for file in "$odb" scripts/occ_sdf.tcl tests/occ/occ_tb.sv tests/occ/occ_routed_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$models" ] || fail "missing $models"
mkdir -p "$work"

# cut the slice and its SDF from the database, unless they are newer than it
stale=0
for file in "$netlist" "$delays" "$work/${module}_slow.sdf" "$work/${module}_fast.sdf"; do
  if [ ! -f "$file" ] || [ "$file" -ot "$odb" ] || [ "$file" -ot scripts/occ_sdf.tcl ]; then
    stale=1
  fi
done
if [ "$stale" -eq 1 ]; then
  echo "occ_sim_routed: slice and SDF from $odb, log in $work/occ_sdf.log"
  status=0
  OCC_ODB=$odb OCC_OUT=$work timeout "$slice_timeout_seconds" \
    openroad -no_init -exit scripts/occ_sdf.tcl > "$work/occ_sdf.log" 2>&1 || status=$?
  grep "^occ_sdf:" "$work/occ_sdf.log" | sed 's/^occ_sdf:/occ_sim_routed: occ_sdf:/' || true
  [ "$status" -ne 124 ] || fail "slice time-out after $slice_timeout_seconds s"
  [ "$status" -eq 0 ] && grep -q "^occ_sdf: done$" "$work/occ_sdf.log" || fail "no slice, exit status $status"
else
  echo "occ_sim_routed: slice and SDF in $work are newer than $odb, kept"
fi
for file in "$netlist" "$delays" "$work/${module}_slow.sdf" "$work/${module}_fast.sdf"; do
  [ -f "$file" ] || fail "missing $file"
done

# Copy the kit's _R models under every flavour that the slice uses, with their specify blocks, so
# that the SDF reaches the paths. Icarus takes SDF values in the time unit of the module that it
# annotates and ignores the SDF TIMESCALE, so the copies and the netlist run in ps, as the SDF does.
cells=$(awk '$1 ~ /_ASAP7_75t_[A-Z]+$/ { print $1 }' "$netlist" | sort -u)
[ -n "$cells" ] || fail "no cells in $netlist"
echo "occ_sim_routed: $(echo "$cells" | wc -l) cell types, models from $models"
awk -v cells="$cells" '
  BEGIN {
    count = split(cells, list, "\n")
    for (i = 1; i <= count; i++) {
      base = list[i]
      sub(/_[A-Z]+$/, "_R", base)
      flavours[base] = flavours[base] " " list[i]
    }
    print "`timescale 1ps/1fs"
  }
  $1 == "primitive" {
    name = $2
    sub(/\(.*/, "", name)
    copy = !(name in primitives)
    primitives[name] = 1
  }
  copy {
    print
    if ($1 == "endprimitive") copy = 0
    next
  }
  $1 == "module" {
    name = $2
    sub(/\(.*/, "", name)
    inside = (name in flavours)
    text = ""
  }
  inside {
    text = text $0 "\n"
    if ($1 == "endmodule") {
      inside = 0
      total = split(flavours[name], targets, " ")
      for (i = 1; i <= total; i++) {
        body = text
        sub(name, targets[i], body)
        printf "`celldefine\n%s`endcelldefine\n", body
      }
      delete flavours[name]
    }
  }
  END {
    for (name in flavours) print "no model " name > "/dev/stderr"
  }
' "$models"/*.v > "$work/cells.v" 2> "$work/cells.err" || fail "no cell models"
[ ! -s "$work/cells.err" ] || fail "$(tr '\n' ' ' < "$work/cells.err")"

# The slow corner runs on the late delays and the fast corner on the early ones.
tolerance=2.0
failures=0
for corner in slow fast; do
  case $corner in
    slow) tag=SS; side=max; column=4 ;;
    fast) tag=FF; side=min; column=3 ;;
  esac
  sdf=$work/${module}_$corner.sdf
  log=$work/sim_$corner.log
  start=$SECONDS

  # check the SDF before use
  grep -q "(TIMESCALE 1ps)" "$sdf" || fail "$sdf is not in ps"
  missing=$(awk '
    FNR == NR {
      if ($1 ~ /_ASAP7_75t_/ && $1 !~ /^TIE/) { name = $2; gsub(/\\/, "", name); cells[name] = 1 }
      next
    }
    /\(INSTANCE / { instance = $0; sub(/.*\(INSTANCE /, "", instance); sub(/\).*/, "", instance); gsub(/\\/, "", instance) }
    /\(IOPATH / { timed[instance] = 1 }
    END { for (name in cells) if (!(name in timed)) print name }
  ' "$netlist" "$sdf" | sort)
  [ -z "$missing" ] || fail "$tag cells without delays in $sdf: $(echo $missing)"
  wires=$(grep -c "(INTERCONNECT " "$sdf" || true)
  [ "$wires" -gt 0 ] || fail "no wire delays in $sdf"
  probes=$(awk -v corner="$corner" -v column="$column" '$1 == corner { print $2, $column }' "$delays")
  [ -n "$probes" ] || fail "no $corner STA delays in $delays"

  # compile
  echo "occ_sim_routed: $tag compiling with $sdf"
  if ! iverilog -g2012 -gspecify -ginterconnect -T "$side" -DOCC_SDF="\"$sdf\"" -o "$work/occ_$corner.vvp" \
         -s occ_routed_tb "$work/cells.v" "$netlist" tests/occ/occ_tb.sv tests/occ/occ_routed_tb.sv \
         > "$work/compile_$corner.log" 2>&1; then
    grep -v "Timing checks are not supported" "$work/compile_$corner.log" | head -n 20 || true
    fail "$tag compile error"
  fi

  # simulate
  echo "occ_sim_routed: $tag simulating, log in $log"
  status=0
  timeout "$timeout_seconds" vvp -n "$work/occ_$corner.vvp" -sdf-info > "$log" 2>&1 || status=$?
  grep "^occ_tb:" "$log" | sed "s/^occ_tb:/occ_sim_routed: $tag occ_tb/" || true
  [ "$status" -ne 124 ] || fail "$tag time-out after $timeout_seconds s"

  # check that the annotation took every wire and refused no line
  refused=$(grep -E "^SDF (ERROR|WARNING)" "$log" || true)
  if [ -n "$refused" ]; then
    echo "$refused" | head -n 10 | sed "s/^/occ_sim_routed: $tag /"
    echo "occ_sim_routed: $tag SDF annotation refused $(echo "$refused" | wc -l) lines"
    failures=$((failures + 1))
  fi
  annotated=$(grep -c "Created a vpiInterModPath" "$log" || true)
  echo "occ_sim_routed: $tag $annotated of $wires wires annotated"
  [ "$annotated" -eq "$wires" ] || failures=$((failures + 1))

  # Compare the measured delays with the STA arrivals. Conditional arcs are left out of the SDF,
  # so the simulation differs from STA by up to about 1 ps.
  while read -r probe expected; do
    measured=$(awk -v probe="$probe" '$1 == "occ_routed_tb:" && $2 == "delay" && $3 == probe { print $4, $5, $8 }' "$log")
    if [ -z "$measured" ]; then
      echo "occ_sim_routed: $tag no delay measured for $probe"
      failures=$((failures + 1))
      continue
    fi
    read -r smallest largest edges <<< "$measured"
    verdict=$(awk -v a="$smallest" -v b="$largest" -v e="$expected" -v t="$tolerance" -v n="$edges" \
      'BEGIN { d1 = a - e; d2 = b - e; if (d1 < 0) d1 = -d1; if (d2 < 0) d2 = -d2; print (n > 0 && d1 <= t && d2 <= t) ? "ok" : "off" }')
    printf "occ_sim_routed: %s delay %-9s %8.2f to %8.2f ps over %4d edges, STA %8.2f ps, %s\n" \
      "$tag" "$probe" "$smallest" "$largest" "$edges" "$expected" "$verdict"
    [ "$verdict" = ok ] || failures=$((failures + 1))
  done <<< "$probes"

  if [ "$status" -ne 0 ] || ! grep -q "^occ_tb: PASS$" "$log"; then
    grep -q "^occ_tb: \(PASS\|FAIL\)" "$log" || echo "occ_sim_routed: $tag no result in $log"
    echo "occ_sim_routed: $tag FAIL after $((SECONDS - start)) s, exit status $status"
    failures=$((failures + 1))
  else
    echo "occ_sim_routed: $tag passed in $((SECONDS - start)) s"
  fi
done

if [ "$failures" -ne 0 ]; then
  fail "$failures checks failed"
fi
echo "occ_sim_routed: PASS"
