# Wrangel-TLC scan_en settling by threshold voltage
source $::env(SCRIPTS_DIR)/load.tcl

# Capture constraints, which give scan_en its input delay against scan_clk
set ::clock_tree_built 1
file copy -force $::env(SCAN_EN_VT_SDC) $::env(RESULTS_DIR)/5_6_scan_en.sdc
load_design $::env(SCAN_EN_VT_INPUT) 5_6_scan_en.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]

# Every mode holds scan_en by case analysis, so no stage of the flow times it. After scan_en falls, each
# OCC gives its first capture pulse four periods of its fast clock later, and every SE pin must have
# settled by then. The repair buffers that placement put on scan_en form a chain of a dozen LVT stages
# across the die, which reached the clk_est scan flops 76 ps after that window on route12's layout. Every
# buffer that feeds an endpoint later than the clk_est window less the guard becomes SLVT, which changes
# no pin shape and needs no routing. The clk_est window is the shortest and is applied to every endpoint.
unset_case_analysis [get_ports scan_en]
set window [expr {4 * [get_property [get_clocks clk_est] period]}]
set limit [expr {$window - $::env(SCAN_EN_VT_GUARD)}]

# SE pins of scan flops and clock gates and the OCC synchronizers' inputs past the limit
set endpoints {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set cell [get_full_name [$pin instance]]
  set master [get_property [$pin instance] ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {($lib_pin eq "SE" && [regexp {^(SDF|ICG)} $master])
      || ($lib_pin eq "D" && [string match u_occ_*/u_scan_en_sync/* $cell])} {
    lappend endpoints $pin
  }
}
set late {}
set worst ""
foreach pin $endpoints {
  set time [get_property $pin arrival_max_fall]
  if {![string is double -strict $time] || abs($time) > 1e9} continue
  if {$worst eq "" || $time > $worst} { set worst $time }
  if {$time > $limit} { lappend late $pin }
}
if {$worst eq ""} {
  utl::error FLW 970 "scan_en_vt: no falling arrival at the [llength $endpoints] SE pins of scan_en"
}
puts [format "scan_en_vt: %d SE pins, latest fall %.1f ps, %d past %.1f ps (window %.1f ps less %s ps)" \
  [llength $endpoints] $worst [llength $late] $limit $window $::env(SCAN_EN_VT_GUARD)]

# Buffers of the scan_en network ahead of them to SLVT
set swapped 0
if {[llength $late]} {
  set network [dict create]
  foreach inst [get_fanout -from [get_ports scan_en] -flat -only_cells] { dict set network [get_full_name $inst] 1 }
  set names [dict create]
  foreach inst [get_fanin -to $late -flat -only_cells] {
    if {[dict exists $network [get_full_name $inst]]} { dict set names [get_full_name $inst] 1 }
  }
  foreach name [lsort [dict keys $names]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^BUF.*_(L|R)$} $master]} continue
    regsub {_(L|R)$} $master _SL faster
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master eq "NULL"} continue
    $inst swapMaster $faster_master
    puts "scan_en_vt: $name $master to $faster"
    incr swapped
  }
}
puts "scan_en_vt: $swapped buffers to SLVT"
write_db $::env(RESULTS_DIR)/$::env(SCAN_EN_VT_OUTPUT)
