# Wrangel-TLC routed ECO
source $::env(SCRIPTS_DIR)/load.tcl

set input_odb $::env(RESULTS_DIR)/5_3_fillcell.odb
if {![file exists $input_odb]} {
  utl::error FLW 940 "eco: $input_odb is missing"
}
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Routing violations left by the routing stage, and their nets, which are routed again here
set drc_before 0
set drc_nets {}
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $route_report]} {
  utl::error FLW 944 "eco: $route_report is missing"
}
set file [open $route_report]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} { incr drc_before }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    lappend drc_nets $name
  }
}
close $file
puts "eco: routing stage left $drc_before violations on [llength [lsort -unique $drc_nets]] nets"

set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set start_seconds [clock seconds]

# Extract in a child session and annotate every corner.
# extract_parasitics rewrites the wires it reads (odb::orderWires), which left thousands of shorts
# and min-area errors in the database it ran on, so it never runs on the one that is routed and written here.
proc annotate_routed_rc {odb spef} {
  set log $::env(LOG_DIR)/[file rootname [file tail $spef]]_rcx.log
  puts "eco: extracting [file tail $odb] into [file tail $spef]"
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) > $log << "
    if {\[catch {
      read_db $odb
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $spef
    } message\]} {
      puts \"eco: extraction failed: \$message\"
      exit 1
    }
    exit 0
  " 2>@1

  # Stop on any SPEF name that matches nothing, since the stage would time that net without its wires
  foreach corner $::env(CORNERS) {
    utl::redirectStringBegin
    set failed [catch {read_spef -corner $corner $spef} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {$failed} {
      utl::error FLW 950 "eco: read_spef $spef failed: $message"
    }
    set missed [regexp -all -line {^\[WARNING STA-16[0-9][0-9]\] .* not found\.$} $output]
    if {$missed} {
      utl::error FLW 949 "eco: $missed names of [file tail $spef] not found in the design at corner $corner"
    }
  }
}

# Report slack by corner and the design rule violations
proc report_eco {when} {
  set unit [sta::unit_scale_abbrev_suffix time]
  foreach corner $::env(CORNERS) {
    puts [format "eco: %-6s %-5s setup slack %7.1f %s, TNS %8.1f %s; hold slack %7.1f %s, TNS %8.1f %s" \
      $when $corner [worst_slack -max -corner $corner] $unit [total_negative_slack -max -corner $corner] $unit \
      [worst_slack -min -corner $corner] $unit [total_negative_slack -min -corner $corner] $unit]
  }

  # Count only after report_check_types, since the fanout count crashes before the fanout check has run
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_4_eco_$when.rpt
  puts [format "eco: %-6s violations: max slew %d, max capacitance %d, max fanout %d" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Rename each net that shares its name with an instance, since a Verilog reader refuses the pair
# and a SPEF reader takes the net's nodes for the instance's pins
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "eco: net [$net getName] renamed, as an instance has its name"
    $net rename [$net getName]_net
  }
}

# Rename the port buffers and their nets that the flow named after a bus bit, as input_scan_in[3]12596:
# a reader takes the brackets for a bit select, and 30 such nets lost their parasitics in the first routed design
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(input|output)_[^/]*\[} $name]} {
    $inst rename [string map {[ _ ] _} $name]
    puts "eco: instance $name renamed [$inst getName]"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(input|output)_[^/]*\[} $name]} {
    $net rename [string map {[ _ ] _} $name]
    puts "eco: net $name renamed [$net getName]"
  }
}

# Move the tree builder's clone prefix below the hierarchy, as clone_1_u_smp/u_timer/u_slot_gate/u_icg
# to u_smp/u_timer/u_slot_gate/clone_1_u_icg. A SPEF reader takes each slash for a level and finds no
# clone_1_u_smp, so the cloned gate and its net lost their parasitics (STA-1650) in route9's ECO.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^(.*[^\\])/((?:[^/\\]|\\.)*)$} $name -> parent leaf] || [$block findModInst $parent] ne "NULL"} continue
  if {![regexp {^((?:[a-z]+_[0-9]+_)+)(.+)$} $parent -> prefix path] || [$block findModInst $path] eq "NULL" ||
      [$block findInst $path/$prefix$leaf] ne "NULL" || [$block findNet $path/$prefix$leaf] ne "NULL"} {
    utl::error FLW 948 "eco: $name has a slash under no module instance"
  }
  $object rename $path/$prefix$leaf
  puts "eco: $name renamed $path/$prefix$leaf"
}

# Extract the renamed database in a child session, so that every net keeps its parasitics
write_db $::env(RESULTS_DIR)/5_4_eco_renamed.odb
annotate_routed_rc $::env(RESULTS_DIR)/5_4_eco_renamed.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
file delete $::env(RESULTS_DIR)/5_4_eco_renamed.odb
report_eco before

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
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Load the stored guides before repair, because the router holds no routes for a database read
# from disk and the resizer then stops with RSZ-0074. repair_design does not select the routed source itself.
if {![grt::have_routes]} {
  utl::error FLW 943 "eco: $input_odb holds no global route guides"
}
est::set_parasitics_src detailed_routing
global_route -start_incremental

# Take each SRAM clock from above any clock gate, as every SRAM runs on its domain's free clock.
# The tree stage hangs an SRAM's own buffer beside a partner register's leaf, which can lie below a gate.
proc single_load {net} {
  return [expr {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]] == 1}]
}
set reclock [expr {![info exists ::env(ECO_RECLOCK)] || $::env(ECO_RECLOCK)}]
foreach inst [$block getInsts] {
  if {!$reclock || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue

    # Climb the SRAM's own buffers and its own clock gate
    set head $iterm
    set net [$iterm getNet]
    set wrapper [file dirname [$inst getName]]/
    while {[$net getFirstOutput] ne "NULL"} {
      set cell [[$net getFirstOutput] getInst]
      if {![single_load $net]} break
      if {[string match BUF* [[$cell getMaster] getName]]} {
        set head [$cell findITerm A]
      } elseif {[string match ICG* [[$cell getMaster] getName]] && [string first $wrapper [$cell getName]] == 0} {
        set head [$cell findITerm CLK]
      } else {
        break
      }
      set net [$head getNet]
    }

    # Find the highest clock gate above them
    set gate ""
    set above $net
    while {[$above getFirstOutput] ne "NULL"} {
      set cell [[$above getFirstOutput] getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $cell
        set above [[$cell findITerm CLK] getNet]
      } elseif {[string match BUF* $master]} {
        set above [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    if {$gate ne ""} {
      set free [[$gate findITerm CLK] getNet]
      $head disconnect
      $head connect $free
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] now clocked from [$free getName], above [$gate getName]"
    }
  }
}

# Buffer each output driven straight by a register, as the scan outputs come from the stitch after the flow buffered the ports
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name output_[string map {[ _ ] _} [$bterm getName]]
  puts "eco: output buffer for [$bterm getName]"
}

# Repair on the extracted parasitics, unless ECO_REPAIR is 0
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair} {
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
} else {
  puts "eco: repair skipped"
}

# Legalise new, resized and moved cells, output buffers included, around the others
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists cell_before($name)] &&
      $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] cells held in place"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
# The new buffers can leave a few congested tiles, which detailed routing clears; the routing result is checked below
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove the wires of every net whose pins changed or moved
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] ||
      $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    set changed($name) 1
    incr changed_cells
  }
}

# With ECO_REROUTE set to all, every signal net is routed again along its guides, which avoids the
# incremental route's missing access points at the cost of a whole detailed route
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] || $name in $drc_nets}]
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      set touched 1
      break
    }
  }
  if {!$touched && !$reroute_all} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $changed_cells cells new, resized or moved, $rerouted nets to route again"

# Detailed route. An incremental route can stop with DRT-1231 on a pin without an access point, on a
# net that was not touched. The wires of the nets named in the message are then removed too, and the
# route runs again, at most ECO_ROUTE_ROUNDS times (2 by default). On the first routed design this cured
# each pin named, but the next round stopped on other scan pins of the MAC lanes. With ECO_REROUTE set to
# fallback, the wires of every signal net are then removed and the whole design is routed again along
# its guides, once.
proc route_again {route_args} {
  set block [ord::get_db_block]
  set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 2}]
  set fallback [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "fallback"}]
  set all_removed 0
  for {set round 1} {1} {incr round} {
    utl::redirectStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::redirectStringEnd]
    puts -nonewline $output
    if {!$failed} return
    if {$message ne "DRT-1231"} {
      utl::error FLW 945 "eco: detailed route stopped with $message"
    }
    if {$round > $rounds} {
      if {!$fallback || $all_removed} {
        utl::error FLW 947 "eco: detailed route stopped with $message after $round rounds"
      }
      set count 0
      foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
      puts "eco: round $round: wires of all $count routed signal nets removed after DRT-1231"
      set all_removed 1
      continue
    }
    set nets {}
    foreach line [split $output "\n"] {
      if {![string match {*DRT-1231*} $line]} continue
      foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $line] {
        set slash [string last / $word]
        set inst_name [string range $word 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $inst_name]]]
        }
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $word [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
    if {$nets eq {}} {
      utl::error FLW 946 "eco: no net found in the DRT-1231 message"
    }
    foreach net [lsort -unique $nets] {
      puts "eco: round $round: wires of [$net getName] removed after DRT-1231"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}

# Route with the settings of the detailed-route stage, when any net needs it
if {$rerouted} {
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [concat -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log $route_args]
route_again $route_args

# Repair antennas on the new wires
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_again $route_args
    incr antenna_rounds
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]

} else {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
  puts "eco: no net to route again"
}

# Stop on routing violations or open nets
set violations [expr {$rerouted ? [drt::detailed_route_num_drvs] : $drc_before}]
puts "eco: detailed route left $violations violations ($drc_before before), $antenna_nets nets over the antenna ratio"
if {$violations > $drc_before} {
  utl::error FLW 941 "eco: detailed route left $violations violations against $drc_before before, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 942 "eco: nets are left unrouted"
}

# Swap SLVT cells with ample setup slack to LVT until the SLVT share meets ECO_SLVT_SHARE (in percent).
# The ASAP7 flavours share their pin and obstruction shapes and differ only in the threshold layers,
# so a swap needs no routing. Clock gates and cells that drive a clock net keep their flavour, so the
# trees keep their delays; a slower data cell can only add to hold slack.
proc slvt_cells {} {
  set cells 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { lappend slvt $inst }
  }
  return [list $cells $slvt]
}
proc output_slack {inst} {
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
if {[info exists ::env(ECO_SLVT_SHARE)] && $::env(ECO_SLVT_SHARE) ne ""} {
  # Cells whose slack stays above this floor after the swap keep LVT; the rest go back
  set floor 100.0
  lassign [slvt_cells] cells slvt
  set need [expr {[llength $slvt] - int(floor($::env(ECO_SLVT_SHARE) * $cells / 100.0))}]
  puts [format "eco: SLVT share %.1f%% (%d of %d cells), %d to swap" [expr {100.0 * [llength $slvt] / $cells}] \
    [llength $slvt] $cells [expr {max($need, 0)}]]
  if {$need > 0} {
    set setup_before [worst_slack -max]
    set candidates {}
    foreach inst $slvt {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} continue
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
      }
      if {$clocked} continue
      set slack [output_slack $inst]
      if {$slack < 2 * $floor} continue
      lappend candidates [list $inst $slack]
    }
    set swapped {}
    foreach item [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$need - 1}]] {
      set inst [lindex $item 0]
      set master [[$inst getMaster] getName]
      set lvt [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
      if {$lvt eq "NULL"} continue
      $inst swapMaster $lvt
      lappend swapped [list $inst $master]
    }
    set restored 0
    foreach item $swapped {
      lassign $item inst master
      if {[output_slack $inst] < $floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
      }
    }
    lassign [slvt_cells] cells slvt
    puts [format "eco: %d of %d candidates swapped to LVT, %d restored; SLVT share %.1f%%; setup slack %.1f before, %.1f after" \
      [llength $swapped] [llength $candidates] $restored [expr {100.0 * [llength $slvt] / $cells}] \
      $setup_before [worst_slack -max]]
  }
}

# Fill, connect supplies and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

annotate_routed_rc $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef
report_eco after
puts "eco: finished after [expr {[clock seconds] - $start_seconds}] s"
