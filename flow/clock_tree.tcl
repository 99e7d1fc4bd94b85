# Wrangel-TLC clock tree settings and shared procedures
set trunk_cell BUFx16f_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set mux_cell AO22x2_ASAP7_75t_SL
set occ_gate_cell ICGx2_ASAP7_75t_SL
set occ_register_cell BUFx4_ASAP7_75t_SL
set gate_cell ICGx5_ASAP7_75t_SL
set far_tap_relays [expr {[info exists ::env(CTS_FAR_TAP_RELAYS)] ? $::env(CTS_FAR_TAP_RELAYS) : 2}]
set tap_sinks [expr {[info exists ::env(CTS_TAP_SINKS)] ? $::env(CTS_TAP_SINKS) : 240}]
set gates_per_tap 8
set gate_tap_reach_um 30.0
set pad_step_ps 12.0
# A BUFx8 pad at a clock gate's output takes about 20 ps at SS. Sized by the stage of the leaf buffers
# below it (up to 52 ps on wide leaves), gated subtrees that lagged by 15 to 30 ps took no pad.
set gate_pad_ps 20.0
set sram_cell BUFx8_ASAP7_75t_SL
set repeater_distance_um 150.0
set scan_delay_cell BUFx4_ASAP7_75t_L
# A scan_clk delay stage (BUFx4 LVT) takes about 26 ps at SS; a tree takes a stage where its lag is within
# 10 ps of one
set scan_step_ps 10.0
set scan_buffer_ps 26.0

# Fast domains: clock, OCC, edge of the clock port
set fast_domains {
  clk_est {occ u_occ_est edge north}
  clk_smp {occ u_occ_smp edge west}
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    } elseif {[is_tree_cell $inst] && [[$iterm getMTerm] getName] ne "ENA" && [[$iterm getMTerm] getName] ne "SE"} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[tree_sinks $below]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc occ_output {occ} {
  return [[[ord::get_db_block] findITerm $occ/u_mux/Y] getNet]
}

# Late rise arrival of a clock at a pin, in ps, at one corner
proc clock_arrival {pin clock corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc retime {} {
  estimate_parasitics -placement
  sta::find_timing
}


# Put a buffer between a net's driver and all of its loads, by odb. insert_buffer finds a net through
# the timer by name, and misses names with a slash that the builder gives to the nets of cloned gates
# (clonenet_1_u_smp/u_timer/slot_clk: RSZ-3001).
proc pad_buffer {net master x y {loads {}}} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_pad_$index] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_pad_$index]
  set below [odb::dbNet_create $block clock_pad_$index]
  $below setSigType CLOCK
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $below
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $below
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
