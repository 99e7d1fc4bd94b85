# Power estimate before routing
set platform /opt/orfs/flow/platforms/asap7
suppress_message STA 1212
foreach name {POWER_DB POWER_ACTIVITY POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)]} { error "power_estimate: $name is not set" }
}
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY) $::env(POWER_SDC)] {
  if {![file readable $file]} { error "power_estimate: $file is missing" }
}

# Typical libraries, as sign-off's power check
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] { read_liberty $file }
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$macro.lib }
read_db $::env(POWER_DB)
puts "power_estimate: read $::env(POWER_DB)"

# Clocks of the func mode, propagated
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Wires estimated on M5 for clocks and the platform's layers for signals
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Activity of an earlier workload run by pin name. Pins it does not name, such as new tree buffers,
# take the activity that OpenSTA propagates from the clocks and the annotated pins. The names it does
# give keep their old activity, so a register put behind a new gate is still charged every edge.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} { incr annotated } else { incr missing }
}
puts "power_estimate: $annotated pins annotated by name, $missing left to propagation"
if {$annotated == 0} { error "power_estimate: no pin of the activity file matches the design" }

# Instance table and the sums by class
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "power_estimate: done"
