# Wrangel-TLC hold buffers on input-port paths
#
# A path from an input port whose buffer is RVT already cannot be slowed by hold_vt. Each mode session
# lists those under HOLD_BUFFER_MARGIN at the fast corner under the mode's own constraints, and the
# insert session puts buffers ahead of each endpoint and routes the touched nets again.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(HOLD_BUFFER_STEP)
set ::clock_tree_built 1
set margin $::env(HOLD_BUFFER_MARGIN)
set buffer_cell BUFx2_ASAP7_75t_R

# List port paths under the margin in one mode
if {$step eq "list"} {
  set mode $::env(HOLD_BUFFER_MODE)
  file copy -force $::env(HOLD_BUFFER_SDC) $::env(RESULTS_DIR)/5_7_hold_buffer_$mode.sdc
  load_design 5_6_hold_vt.odb 5_7_hold_buffer_$mode.sdc
  set_thread_count $::env(NUM_CORES)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }

  # Hold scan_en at 1 on the scan flops' SE pins in shift, as hold_vt does, so that gated registers stay timed
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_pins [sta::find_pin [$inst getName]/SE] }
    }
    set_case_analysis 1 $scan_pins
    set_false_path -from [get_ports scan_en]
  }

  # Path ends are read at once, since a later query frees them
  set found {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    if {![$start is_top_level_port]} continue
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_full_name $start] \
                     [sta::time_sta_ui [$path_end slack]]]
  }
  set file [open $::env(RESULTS_DIR)/5_7_hold_ports_$mode.txt w]
  set count 0
  foreach item $found {
    lassign $item endpoint start slack
    set setup [sta::time_sta_ui [get_property [sta::find_pin $endpoint] slack_max]]
    puts $file [list $endpoint $start [format %.2f $slack] [format %.1f $setup]]
    puts [format "hold_buffer: %s, %s to %s, hold %.2f ps fast, setup %.1f ps" $mode $start $endpoint $slack $setup]
    incr count
  }
  close $file
  puts "hold_buffer: $mode, $count port paths under $margin ps"
  exit
}

# Buffers ahead of each listed endpoint, the worst of the modes deciding their number
load_design 5_6_hold_vt.odb 5_4_eco.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set buffer_ps $::env(HOLD_BUFFER_STEP_PS)
set setup_floor 100.0
array set worst {}
foreach mode $::env(HOLD_BUFFER_MODES) {
  set file [open $::env(RESULTS_DIR)/5_7_hold_ports_$mode.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line endpoint start slack setup
    if {$setup < $setup_floor} {
      puts "hold_buffer: $endpoint left, setup slack $setup ps under $setup_floor"
      continue
    }
    if {![info exists worst($endpoint)] || $slack < $worst($endpoint)} { set worst($endpoint) $slack }
  }
  close $file
}

# Record every cell and the pins of every signal net
remove_fillers
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { set pins_before([$net getName]) [net_pins $net] }
}
if {![grt::have_routes]} {
  utl::error FLW 971 "hold_buffer: 5_6_hold_vt.odb holds no global route guides"
}
global_route -start_incremental

# Insert next to the endpoint register
set inserted 0
set index 0
foreach endpoint [lsort [array names worst]] {
  set count [expr {min(3, max(1, int(ceil(($margin - $worst($endpoint)) / $buffer_ps))))}]
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 974 "hold_buffer: pin $endpoint not found"
  }
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    incr index
    insert_buffer -load_pins $pin -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name hold_port_$index -net_name hold_port_net_$index
    incr inserted
  }
  puts [format "hold_buffer: %s, %.2f ps, %d buffers" $endpoint $worst($endpoint) $count]
}
puts "hold_buffer: $inserted buffers ahead of [array size worst] endpoints"

# Legalise the new buffers around the others
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cell_before([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_buffer.rpt

# Remove the wires of every net whose pins changed
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} continue
  lappend touched_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "hold_buffer: [llength $touched_nets] nets to route again"

# Route the touched nets. An incremental route has stopped with DRT-1231 on untouched scan pins of
# this design, so on any stop every signal net is routed again along its guides, once.
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat -output_drc $::env(REPORTS_DIR)/5_7_hold_buffer_drc.rpt -verbose 1 $route_args]
if {[catch {detailed_route {*}$route_args} message]} {
  puts "hold_buffer: detailed route stopped with $message, every signal net routed again"
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$route_args
}
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_7_hold_buffer_antennas.log]
puts "hold_buffer: detailed route left $violations violations, $antenna_nets nets over the antenna ratio"
if {$violations > 0} {
  utl::error FLW 972 "hold_buffer: $violations routing violations, see $::env(REPORTS_DIR)/5_7_hold_buffer_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 973 "hold_buffer: nets are left unrouted"
}

# Fill, connect supplies and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_7_hold_buffer.odb
