# scan_en settling against the capture window

# Fast clock edges from scan_en's fall to the first capture pulse, as the OCC counts them
# The synchronizer passes the fall on its second edge.
set synchronizer_edges 2
# history[1], pulse_enable and the gate's latch then take one edge each.
set pulse_edges 3
# The first edge can follow the fall at once, so the window is one period shorter than the edge count.
set window_cycles [expr {$synchronizer_edges + $pulse_edges - 1}]
# The pclk domain captures on the scan_clk pulse, which comes after 8 clk_smp cycles with scan_en low.
set capture_wait_cycles 8

# Fast domains and the OCC that clocks each
set occs {clk_est u_occ_est clk_smp u_occ_smp}
set roots {clk_est u_occ_est/u_mux clk_smp u_occ_smp/u_mux pclk u_pclk_mux/u_mux}
# Groups that must hold pins. The pclk domain has no clock gates.
set required {
  clk_est flops clk_est gates clk_est synchronizer
  clk_smp flops clk_smp gates clk_smp synchronizer
  pclk flops
}

set failures 0
set checks 0
proc verdict {label count arrival port window pin} {
  incr ::checks
  set margin [expr {$window - $arrival}]
  set result [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { incr ::failures }
  puts [format "scan_en_window: %s %-32s %6d pins %8.1f ps (port to pin %7.1f) window %8.1f ps margin %8.1f ps at %s" \
    $result $label $count $arrival [expr {$arrival - $port}] $window $margin $pin]
}

proc tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Cells whose clock pin a root reaches, through buffers, inverters and clock gates
proc clocked_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend found $inst
      set below [[$inst findITerm GCLK] getNet]
    } elseif {[tree_cell $master]} {
      set below NULL
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set below [$out getNet] }
      }
    } else {
      lappend found $inst
      continue
    }
    if {$below ne "NULL"} { lappend found {*}[clocked_below $below] }
  }
  return $found
}

# Latest arrival of one edge at a pin, in ps, or empty when none is found
proc latest {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e9} { return "" }
  return $time
}

if {[catch {
  foreach name {SCAN_EN_ODB SCAN_EN_SPEF} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set project [file dirname [file dirname [file normalize [info script]]]]
  set sdc $project/constraints/wrangel_tlc_capture.sdc
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  foreach file [list $::env(SCAN_EN_ODB) $::env(SCAN_EN_SPEF) $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # Scale for a forced failure
  # The scale may only shorten the windows, so that it can never turn a failure into a pass.
  set scale 1.0
  if {[info exists ::env(SCAN_EN_WINDOW_SCALE)]} {
    set scale $::env(SCAN_EN_WINDOW_SCALE)
    if {![string is double -strict $scale] || $scale <= 0 || $scale > 1} {
      error "SCAN_EN_WINDOW_SCALE is $scale, not a number above 0 and at most 1"
    }
    puts "scan_en_window: note every window scaled by $scale from SCAN_EN_WINDOW_SCALE"
  }

  # Load the slow corner
  puts "scan_en_window: $::env(SCAN_EN_ODB) at SS with [file tail $::env(SCAN_EN_SPEF)]"
  suppress_message STA 1212
  foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
  }
  read_db $::env(SCAN_EN_ODB)
  read_sdc $sdc

  # The capture constraints hold scan_en low, which leaves its own paths untimed, so the case is released.
  unset_case_analysis [get_ports scan_en]
  puts "scan_en_window: capture constraints, scan_en released from case analysis"

  # Read the SPEF with its own divider, because the tree builder's names hold slashes.
  set divider /
  set file [open $::env(SCAN_EN_SPEF)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  puts "scan_en_window: reading parasitics, divider $divider"
  sta::set_path_divider $divider
  read_spef $::env(SCAN_EN_SPEF)
  sta::set_path_divider /
  sta::find_timing

  # Port and endpoints
  set port [sta::get_port_pin [get_ports scan_en]]
  set port_fall [latest $port fall]
  set port_rise [latest $port rise]
  if {$port_fall eq "" || $port_rise eq ""} { error "no arrival at the scan_en port" }
  puts [format "scan_en_window: scan_en port arrival %.1f ps falling, %.1f ps rising, the capture SDC's input delay against scan_clk" \
    $port_fall $port_rise]
  set endpoints [get_fanout -from [get_ports scan_en] -endpoints_only -flat]
  puts "scan_en_window: [llength $endpoints] endpoints in the fanout of scan_en"

  # Domain of every clocked cell
  set block [ord::get_db_block]
  array set domain {}
  foreach {clock mux} $roots {
    set net [[$block findITerm $mux/Y] getNet]
    if {$net eq "NULL"} { error "no net on $mux/Y" }
    set cells [clocked_below $net]
    foreach inst $cells { set domain([$inst getName]) $clock }
    puts "scan_en_window: $clock, [llength $cells] clocked cells below $mux"
  }

  # Sort the endpoints into groups
  set groups {}
  set strays {}
  set others {}
  foreach pin $endpoints {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [$inst getName]
    set master [[$inst getMaster] getName]
    set lib_pin [get_property $pin lib_pin_name]
    if {$lib_pin eq "SE" && [regexp {^(SDF|ICG)} $master]} {
      set kind [expr {[string match SDF* $master] ? "flops" : "gates"}]
      if {[info exists domain($cell)]} {
        dict lappend groups "$domain($cell) $kind" $pin
      } else {
        lappend strays $cell/SE
      }
      continue
    }
    set synchronizer 0
    foreach {clock occ} $occs {
      if {$lib_pin eq "D" && [string match $occ/u_scan_en_sync/* $cell]} {
        dict lappend groups "$clock synchronizer" $pin
        set synchronizer 1
      }
    }
    if {!$synchronizer && [[$inst getMaster] isBlock] && ![regexp {^[rw]?clk$} $lib_pin]} {
      lappend others $pin
    }
  }
  if {[llength $strays]} {
    error "[llength $strays] SE pins on scan_en are in no clock domain, first [lindex $strays 0]"
  }

  # Every SE pin of a scan flop or clock gate, save the OCC gates' tied ones, on scan_en
  set reached [dict create]
  dict for {key pins} $groups {
    foreach pin $pins { dict set reached [[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name] 1 }
  }
  set missed {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    if {[string match u_occ_*/u_gate [$inst getName]]} continue
    if {![dict exists $reached [$inst getName]/SE]} { lappend missed [$inst getName]/SE }
  }
  if {[llength $missed]} {
    error "[llength $missed] SE pins of scan flops and clock gates are not on scan_en, first [lindex $missed 0]"
  }
  foreach {clock kind} $required {
    if {![dict exists $groups "$clock $kind"]} { error "no $kind pins on scan_en in the $clock domain" }
  }

  # Parasitics on every net from the port to the judged pins
  set judged {}
  dict for {key pins} $groups { lappend judged {*}$pins }
  set ahead [dict create]
  foreach pin [get_fanout -from [get_ports scan_en] -flat] { dict set ahead [get_full_name $pin] 1 }
  set network {}
  foreach pin [get_fanin -to $judged -flat] {
    if {[dict exists $ahead [get_full_name $pin]]} { lappend network [get_full_name $pin] }
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {[regexp -all {Found \d+} $text] != 2} { error "cannot read report_parasitic_annotation" }
  set listed [dict create]
  foreach line [split $text \n] { dict set listed [string map {\\ {}} [string trim $line]] 1 }
  set bare {}
  foreach name $network {
    if {[dict exists $listed $name]} { lappend bare $name }
  }
  if {[llength $bare]} {
    error "[llength $bare] of the [llength $network] pins on the scan_en network are reported without parasitics, first [lindex $bare 0]"
  }
  puts "scan_en_window: parasitics on all [llength $network] pins from the port to the judged pins"

  # Windows from the constraints' periods
  set fast_period [get_property [get_clocks clk_smp] period]
  foreach {clock occ} $occs {
    set period [get_property [get_clocks $clock] period]
    set fall_window($clock) [expr {$scale * $window_cycles * $period}]
    puts [format "scan_en_window: %s window %.1f ps, %d cycles of %.3f ps from the fall to %s's first capture pulse" \
      $clock $fall_window($clock) $window_cycles $period $occ]
  }
  set fall_window(pclk) [expr {$scale * $capture_wait_cycles * $fast_period}]
  puts [format "scan_en_window: pclk window %.1f ps, %d cycles of clk_smp at %.3f ps before the scan_clk capture pulse" \
    $fall_window(pclk) $capture_wait_cycles $fast_period]
  # scan_en rises with scan_clk low and must settle before the next scan_clk edge, the first of the shift.
  set rise_window [expr {$scale * [get_property [get_clocks scan_clk] period]}]
  puts [format "scan_en_window: rising window %.1f ps, one scan_clk period from the edge that the input delay counts from" \
    $rise_window]

  # Latest arrival of each group against its window
  set labels {flops "scan flop SE" gates "clock gate SE" synchronizer "OCC synchronizer D"}
  set tightest ""
  foreach {clock kind} {clk_est flops clk_est gates clk_est synchronizer clk_smp flops clk_smp gates clk_smp synchronizer
                        pclk flops pclk gates} {
    if {![dict exists $groups "$clock $kind"]} continue
    set pins [dict get $groups "$clock $kind"]
    foreach edge {fall rise} {
      set worst ""
      set worst_pin ""
      foreach pin $pins {
        set time [latest $pin $edge]
        if {$time eq ""} { error "no $edge arrival at [get_full_name $pin]" }
        if {$worst eq "" || $time > $worst} {
          set worst $time
          set worst_pin $pin
        }
      }
      if {$edge eq "fall"} {
        set window $fall_window($clock)
        set start $port_fall
        if {$tightest eq "" || $window - $worst < [lindex $tightest 0]} {
          set tightest [list [expr {$window - $worst}] $worst_pin]
        }
      } else {
        set window $rise_window
        set start $port_rise
      }
      verdict "$clock [dict get $labels $kind] $edge" [llength $pins] $worst $start $window [get_full_name $worst_pin]
    }
  }

  # SRAM enables, reported only
  if {[llength $others]} {
    set worst ""
    foreach pin $others {
      set time [latest $pin fall]
      if {$time ne "" && ($worst eq "" || $time > $worst)} {
        set worst $time
        set worst_name [get_full_name $pin]
      }
    }
    if {$worst ne ""} {
      puts [format "scan_en_window: note %d SRAM enable pins also take scan_en, latest fall %.1f ps at %s, not judged" \
        [llength $others] $worst $worst_name]
    }
  }

  # Path to the pin with the least margin, one line per driver
  set pin [lindex $tightest 1]
  puts "scan_en_window: falling path to [get_full_name $pin]"
  set path_end [lindex [find_timing_paths -fall_from [get_ports scan_en] -to $pin -unconstrained -path_delay max] 0]
  if {$path_end eq ""} { error "no path to [get_full_name $pin]" }
  foreach point [get_property $path_end points] {
    set step [get_property $point pin]
    if {[$step is_top_level_port]} {
      set cell port
    } elseif {[get_property $step direction] eq "output" || $step eq $pin} {
      set cell [get_property [$step instance] ref_name]
    } else {
      continue
    }
    puts [format "scan_en_window:   %8.1f ps  %s (%s)" [get_property $point arrival] [get_full_name $step] $cell]
  }

  # Left out of every margin
  puts "scan_en_window: note the margins count from the fall at the scan_en port plus its input delay, and leave out the capture clock's insertion delay at the flop (in their favour) and the SE pin's setup time (against them)"
} message]} {
  puts "scan_en_window: FAIL cannot run: $message"
  exit 1
}

if {$failures} {
  puts "scan_en_window: FAIL $failures of $checks arrivals outside their windows"
  exit 1
}
puts "scan_en_window: PASS"
exit 0
