# Wrangel-TLC hold repair by threshold voltage
source $::env(SCRIPTS_DIR)/load.tcl

# One session a mode, each on the previous session's database, under that mode's own constraints
# as sign-off times it: the flow's merged constraints showed neither the APB inputs that shift and
# capture time against scan_clk's mean arrival nor route7's one path at FF in shift (+0.009 ps in
# sign-off)
set mode $::env(HOLD_VT_MODE)
set ::clock_tree_built 1
file copy -force $::env(HOLD_VT_SDC) $::env(RESULTS_DIR)/5_6_hold_vt_$mode.sdc
load_design $::env(HOLD_VT_INPUT) 5_6_hold_vt_$mode.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
# The ECO's extraction; the nets that route_fix routed again keep their old parasitics here
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set block [ord::get_db_block]

# OpenSTA passes no clock edge through a clock gate whose enable is held at 1, so registers that
# sign-off times are left untimed here. In shift, scan_en high holds every functional gate's test
# enable, so scan_en is released and held at 1 on the scan flops' SE pins instead, and paths from the
# port, which sign-off holds constant, are cut. In func, test_mode low holds the OCC gates' enable, and
# the fast registers are timed in the capture session, on the same clock paths and data paths.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_pins {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_pins [sta::find_pin [$inst getName]/SE] }
  }
  set_case_analysis 1 $scan_pins
  set_false_path -from [get_ports scan_en]
  puts "hold_vt: shift, scan_en released and held at 1 on [llength $scan_pins] scan flops"
}

# Next slower flavour, same footprint
proc slower_master {name} {
  if {[regexp {^(.*)_SL$} $name -> base]} { return ${base}_L }
  if {[regexp {^(.*)_L$} $name -> base]} { return ${base}_R }
  return ""
}

proc output_setup {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} { return -1e9 }
    set value [get_property $pin slack_max]
    if {$value eq "" || $value eq "INF"} continue
    set slack [expr {min($slack, $value)}]
  }
  return $slack
}

# Cells that earlier sessions slowed are held to this mode's setup floor first, on fresh timing, so
# that a swap made under the slow scan_clk of shift still meets setup at speed
set setup_floor 30.0
set ledger $::env(RESULTS_DIR)/5_6_hold_vt_swaps.txt
set earlier {}
if {[file exists $ledger]} {
  set file [open $ledger]
  set earlier [split [string trim [read $file]] "\n"]
  close $file
}
set kept_earlier {}
set restored_earlier 0
foreach line $earlier {
  if {$line eq ""} continue
  lassign $line name master swapped_in
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 957 "hold_vt: $name, slowed in $swapped_in, not found"
  }
  if {[output_setup $inst] < $setup_floor} {
    puts "hold_vt: $name, slowed in $swapped_in, back to $master for setup in $mode"
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored_earlier
  } else {
    lappend kept_earlier $line
  }
}
puts "hold_vt: $mode, [llength $kept_earlier] cells slowed in earlier modes kept, $restored_earlier restored for setup"

# Slow the launching register of each path under the margin at the fast corner, or the input buffer
# of a path that starts at a port.
# The ECO's whole reroute moves hold by up to 20 ps on a few paths after its repair, and sign-off's own
# extraction reads a few ps apart from the flow's, so paths within the margin are taken too. A register
# that would keep less than the setup floor goes back. The flavours share pin and obstruction shapes,
# so the routing stands.
# A path from an input port is taken at a margin of its own, since slowing an input buffer costs
# nothing elsewhere.
set margin $::env(HOLD_VT_MARGIN)
set port_margin [expr {[info exists ::env(HOLD_VT_PORT_MARGIN)] ? $::env(HOLD_VT_PORT_MARGIN) : $margin}]
puts [format "hold_vt: $mode, before, hold slack %.1f ps fast, %.1f ps slow; setup slack %.1f ps" \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow] [worst_slack -max]]
set total 0
for {set round 1} {$round <= 3} {incr round} {
  set launches {}
  set endpoints 0
  # Start points are read at once: a later find_timing_paths frees the path ends of an earlier one
  set starts {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set is_port [$start is_top_level_port]
    if {$port_margin > $margin && $is_port} continue
    lappend starts [list $is_port [get_full_name $start] \
                      [expr {$is_port ? "" : [get_full_name [get_cells -of_objects $start]]}]]
  }
  if {$port_margin > $margin} {
    foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $port_margin \
                        -group_path_count 10000 -endpoint_path_count 1] {
      set start [get_property $path_end startpoint]
      if {[$start is_top_level_port]} { lappend starts [list 1 [get_full_name $start] ""] }
    }
  }
  foreach item $starts {
    incr endpoints
    lassign $item is_port start_name cell_name
    if {$is_port} {
      # A path from an input port is slowed at the port's input buffer, the first cell it drives
      set bterm [$block findBTerm $start_name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 958 "hold_vt: port $start_name not found"
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend launches [$inst getName]
        }
      }
      continue
    }
    lappend launches $cell_name
  }
  set swapped {}
  foreach name [lsort -unique $launches] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    set slower [[ord::get_db] findMaster [slower_master $master]]
    if {$slower eq "NULL"} continue
    $inst swapMaster $slower
    lappend swapped [list $inst $master]
  }
  set restored 0
  foreach item $swapped {
    lassign $item inst master
    if {[output_setup $inst] < $setup_floor} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    } else {
      puts "hold_vt: [$inst getName] $master to [[$inst getMaster] getName]"
      lappend kept_earlier [list [$inst getName] $master $mode]
    }
  }
  set kept [expr {[llength $swapped] - $restored}]
  incr total $kept
  puts [format "hold_vt: $mode, round %d, %d endpoints under %.1f ps (%.1f ps from ports), %d registers and port buffers slowed, %d restored" \
    $round $endpoints $margin $port_margin $kept $restored]
  if {!$kept} break
}
# OpenSTA's incremental update after swapMaster has read thousands of ps of false setup loss here, so the
# figures after the swap come from a fresh session (the finishing stage and sign-off)
puts "hold_vt: $mode, $total registers and port buffers slowed"

# A cell slowed twice keeps its first master as the one to restore
set file [open $ledger w]
set seen {}
foreach line $kept_earlier {
  if {[dict exists $seen [lindex $line 0]]} continue
  dict set seen [lindex $line 0] 1
  puts $file $line
}
close $file
write_db $::env(RESULTS_DIR)/$::env(HOLD_VT_OUTPUT)
