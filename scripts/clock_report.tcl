# Clock tree report

# Targets, judged
set insertion_limit 350.0
set skew_limit 80.0
set slvt_limit 25.0
set utilization_floor 56.0

# Allocations for building the tree, reported and never judged. Physical skew of 20, 16 and 16 ps by
# level, each widened by its share of the 28 ps that the derates cost; the registers' own figure is the
# skew target above.
set level_allocations {gates 30.8 leaf_buffers 55.4}
set occ_allocation 100.0
set port_allocation 25.0

set failures 0
proc verdict {label value unit limit {sense max}} {
  set bound [expr {$sense eq "max" ? "limit" : "floor"}]
  if {$value eq ""} {
    puts [format "clock_report: FAIL %-52s     none (%s %s %s)" $label $bound $limit $unit]
    incr ::failures
  } elseif {$sense eq "max" ? $value > $limit : $value < $limit} {
    puts [format "clock_report: FAIL %-52s %8.1f %s (%s %s)" $label $value $unit $bound $limit]
    incr ::failures
  } else {
    puts [format "clock_report: PASS %-52s %8.1f %s (%s %s)" $label $value $unit $bound $limit]
  }
}

proc allocation {label value unit share} {
  if {$value eq ""} {
    puts [format "clock_report: note %-52s     none (allocation %s %s)" $label $share $unit]
  } else {
    puts [format "clock_report: note %-52s %8.1f %s (allocation %s, %s)" $label $value $unit $share \
      [expr {$value > $share ? "over" : "within"}]]
  }
}

proc um2 {area} {
  return [expr {$area / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
}

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Early and late rise arrival of one clock at a pin, in ps
proc arrivals {name clock corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set result {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    lappend result $found
  }
  return $result
}

# Worst skew among the leaves below a net, with the common path's derate credited back at each branch.
# Returns {latest earliest skew} over the leaves that the clock reaches.
proc subtree_skew {net level clock corner} {
  set lates {}
  set earlies {}
  set skew ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    set leaf 0
    switch $level {
      gates { set leaf [string match ICG* $master] }
      leaf_buffers { set leaf [expr {[tree_cell $inst] && [::leaf_buffer $inst]}] }
      registers { set leaf [expr {![tree_cell $inst]}] }
    }
    if {$leaf} {
      lassign [arrivals [pin_name $iterm] $clock $corner] early late
      if {$late eq ""} continue
      lappend lates [list $late]
      lappend earlies [list $early]
      continue
    }
    if {![tree_cell $inst] || [string match ICG* $master] && $level eq "gates"} continue
    set below [output_net $inst]
    if {$below eq "NULL"} continue
    lassign [subtree_skew $below $level $clock $corner] late early inner
    if {$late eq ""} continue
    lappend lates $late
    lappend earlies $early
    if {$inner ne "" && ($skew eq "" || $inner > $skew)} { set skew $inner }
  }
  if {![llength $lates]} { return {"" "" ""} }

  # Pairs that part at this net share the driver, so its late-early spread is pessimism
  set driver [$net getFirstOutput]
  set credit 0.0
  if {$driver ne "NULL"} {
    lassign [arrivals [pin_name $driver] $clock $corner] early late
    if {$late ne ""} { set credit [expr {$late - $early}] }
  }
  set count [llength $lates]
  if {$count > 1} {
    set order_late [lsort -real -decreasing -indices [lmap value $lates { lindex $value 0 }]]
    set order_early [lsort -real -indices [lmap value $earlies { lindex $value 0 }]]
    foreach i [lrange $order_late 0 1] {
      foreach j [lrange $order_early 0 1] {
        if {$i == $j} continue
        set pair [expr {[lindex $lates $i 0] - [lindex $earlies $j 0] - $credit}]
        if {$skew eq "" || $pair > $skew} { set skew $pair }
      }
    }
  }
  return [list [tcl::mathfunc::max {*}[lmap value $lates { lindex $value 0 }]] \
               [tcl::mathfunc::min {*}[lmap value $earlies { lindex $value 0 }]] $skew]
}

proc leaf_buffer {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
  set net [output_net $inst]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![tree_cell [$iterm getInst]] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Functional clock gates below a net, through buffers and inverters
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![tree_cell $inst]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found $inst }
      continue
    }
    set below [output_net $inst]
    if {$below ne "NULL"} { lappend found {*}[gates_below $below] }
  }
  return $found
}

# Late delay of the tree builder's delay buffers and the flow's pads on the way up from a gate to the root
proc pad_delay_above {gate root clock corner} {
  set delay 0.0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq "NULL"} break
    if {[regexp {(^|/)(delaybuf_|clock_pad)} [$inst getName]]} {
      set out [lindex [arrivals [pin_name $driver] $clock $corner] 1]
      set in [lindex [arrivals [pin_name $input] $clock $corner] 1]
      if {$out ne "" && $in ne ""} { set delay [expr {$delay + $out - $in}] }
    }
    set net [$input getNet]
  }
  return $delay
}

proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[tree_cell $inst] && [[$iterm getMTerm] getName] ni {ENA SE}} {
      set below [output_net $inst]
      if {$below ne "NULL"} { lappend found {*}[registers_below $below] }
    } elseif {![tree_cell $inst]} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock pins of the OCC's own gate and registers, which the port clock reaches ahead of the mux
proc occ_clock_pins {occ} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $occ/* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { lappend found $clock_pin }
  }
  return $found
}

if {[catch {
  foreach name {CLOCK_ODB CLOCK_MODE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set mode $::env(CLOCK_MODE)
  set project [file dirname [file dirname [file normalize [info script]]]]
  set sdc $project/constraints/wrangel_tlc_$mode.sdc
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  foreach file [list $::env(CLOCK_ODB) $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  puts "clock_report: $mode mode on $::env(CLOCK_ODB)"

  # Slow and fast corners, each with its own Liberty
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $file
    }
    foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  read_db $::env(CLOCK_ODB)
  read_sdc $sdc

  # The OCC gates' enable is constant under test_mode's case analysis, and OpenSTA passes no edge through
  # such a gate, so test_mode is released and the mux input of the other clock is cut instead. In shift the
  # same holds for scan_en on the functional gates' test enable.
  unset_case_analysis [get_ports test_mode]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_disable_timing -from A1 -to Y [get_cells {u_occ_est/u_mux u_occ_smp/u_mux}]
  } else {
    set_disable_timing -from B1 -to Y [get_cells {u_occ_est/u_mux u_occ_smp/u_mux}]
  }
  puts "clock_report: note test_mode released from case analysis[expr {$mode eq "shift" ? ", and scan_en" : ""}], other clock cut at the OCC muxes"

  # Propagate first, since estimate_parasitics leaves the nets of an ideal clock without wires
  set_propagated_clock [all_clocks]
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  foreach corner {slow fast} {
    set variable CLOCK_SPEF_[string toupper $corner]
    if {[info exists ::env($variable)]} {
      read_spef -corner $corner $::env($variable)
    }
  }
  if {![info exists ::env(CLOCK_SPEF_SLOW)]} {
    estimate_parasitics -placement
  }
  sta::find_timing

  set block [ord::get_db_block]
  set domains {clk_est u_occ_est clk_smp u_occ_smp}
  set port_registers [get_fanout -from [get_ports {rx_in_* tx_ref_*}] -endpoints_only -only_cells -flat]
  lappend port_registers {*}[get_fanin -to [get_ports rx_out_*] -startpoints_only -only_cells -flat]
  set port_names [lsort -unique [lmap cell $port_registers { get_full_name $cell }]]

  foreach {domain occ} $domains {
    set clock [expr {$mode eq "shift" ? "scan_clk" : $domain}]
    set port [expr {$mode eq "shift" ? "scan_clk" : $domain}]
    set root [[$block findITerm $occ/u_mux/Y] getNet]
    set registers [registers_below $root]
    set gate_pins [lmap gate [gates_below $root] { $gate findITerm CLK }]
    set occ_pins [expr {$mode eq "shift" ? {} : [occ_clock_pins $occ]}]
    puts "clock_report: $domain on $clock, [llength $registers] registers and [llength $gate_pins] clock gates below $occ, [llength $occ_pins] clock pins in it"
    if {![llength $registers]} { error "no register below $occ" }
    if {$mode ne "shift" && ![llength $occ_pins]} { error "no clock pin found in $occ" }

    foreach {corner tag} {slow SS fast FF} {
      # Insertion from the port, late derate included
      lassign [arrivals $occ/u_mux/Y $clock $corner] early occ_late
      set latest ""
      set sum 0.0
      set count 0
      array unset middle
      foreach iterm $registers {
        lassign [arrivals [pin_name $iterm] $clock $corner] early late
        if {$late eq ""} continue
        if {$latest eq "" || $late > $latest} { set latest $late }
        set middle([[$iterm getInst] getName]) [expr {($early + $late) / 2}]
        set sum [expr {$sum + $middle([[$iterm getInst] getName])}]
        incr count
      }
      if {$count < [llength $registers]} {
        error "$clock reaches only $count of [llength $registers] registers of $domain at $tag"
      }

      # Clock gates below the mux and the OCC's own gate and registers count towards insertion too
      set latest_register $latest
      foreach iterm [concat $gate_pins $occ_pins] {
        set late [lindex [arrivals [pin_name $iterm] $clock $corner] 1]
        if {$late eq ""} { error "$clock does not reach [pin_name $iterm] at $tag" }
        if {$late > $latest} { set latest $late }
      }
      puts [format "clock_report: %s %s %s latest arrival %.1f ps at a register, %.1f ps at any flop or clock gate" \
        $domain $mode $tag $latest_register $latest]
      verdict "$domain $mode $tag insertion, port to every flop and gate" $latest ps $insertion_limit

      # Register skew, derated, pessimism removed
      lassign [subtree_skew $root registers $clock $corner] late early skew
      verdict "$domain $mode $tag skew at the registers" $skew ps $skew_limit

      # Level figures and the OCC's share against their allocations
      allocation "$domain $mode $tag port $port to the OCC output" $occ_late ps $occ_allocation
      foreach {level share} $level_allocations {
        lassign [subtree_skew $root $level $clock $corner] late early skew
        allocation "$domain $mode $tag skew up to the $level" $skew ps $share
      }

      # Where the gates' spread comes from: the builder delays the gates of shallow subtrees
      set gate_times {}
      set unpadded {}
      foreach gate [gates_below $root] {
        set late [lindex [arrivals [$gate getName]/CLK $clock $corner] 1]
        if {$late eq ""} continue
        lappend gate_times $late
        lappend unpadded [expr {$late - [pad_delay_above $gate $root $clock $corner]}]
      }
      if {[llength $gate_times]} {
        puts [format "clock_report: %s %s %s %d gates, late arrival %.1f to %.1f ps; less the delay buffers and pads above each, %.1f to %.1f ps" \
          $domain $mode $tag [llength $gate_times] [tcl::mathfunc::min {*}$gate_times] [tcl::mathfunc::max {*}$gate_times] \
          [tcl::mathfunc::min {*}$unpadded] [tcl::mathfunc::max {*}$unpadded]]
      }

      # Port registers against the domain's mean arrival
      if {$mode eq "shift"} continue
      set mean [expr {$sum / $count}]
      set worst ""
      set worst_name ""
      foreach name $port_names {
        if {![info exists middle($name)]} continue
        set offset [expr {abs($middle($name) - $mean)}]
        if {$worst eq "" || $offset > $worst} {
          set worst $offset
          set worst_name $name
        }
      }
      if {$worst eq ""} {
        puts "clock_report: $domain has no registers on port paths"
      } else {
        puts [format "clock_report: %s %s %s mean arrival %.1f ps, furthest port register %s" $domain $mode $tag $mean $worst_name]
        allocation "$domain $mode $tag port register offset from the mean" $worst ps $port_allocation
      }
    }
  }

  # Threshold voltage share and utilization, the same in every mode
  set cells 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy]}]
  puts [format "clock_report: %d cells, %d SLVT; cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $slvt \
    [um2 $cell_area] [um2 $macro_area] [um2 $core_area]]
  verdict "SLVT share of cells" [expr {100.0 * $slvt / $cells}] % $slvt_limit
  verdict "utilization, cells, taps and macros over the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] % $utilization_floor min
} message]} {
  puts "clock_report: FAIL cannot run: $message"
  exit 1
}

if {$failures} {
  puts "clock_report: $failures checks failed in $mode mode"
  exit 1
}
puts "clock_report: every check passed in $mode mode"
exit 0
