# OCC clocking check
#
# Usage: CHECK_ODB=db.odb openroad -no_init -exit scripts/check_occ_clocking.tcl
#    or: CHECK_NETLIST=netlist.v openroad -no_init -exit scripts/check_occ_clocking.tcl
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "check_occ_clocking: FAIL $text"
}

# Load the design
if {[info exists ::env(CHECK_ODB)]} {
  set source $::env(CHECK_ODB)
  if {![file readable $source]} {
    utl::error FLW 961 "check_occ_clocking: cannot read $source"
  }
  puts "check_occ_clocking: database $source"
  read_db $source
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
  if {![file readable $source]} {
    utl::error FLW 961 "check_occ_clocking: cannot read $source"
  }
  puts "check_occ_clocking: netlist $source"
  set lef_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
               fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $lef_dir/$lef.lef
  }
  # Connectivity needs no timing views.
  suppress_message ORD 2011
  read_verilog $source
  link_design wrangel_tlc
} else {
  utl::error FLW 962 "check_occ_clocking: set CHECK_ODB or CHECK_NETLIST"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 963 "check_occ_clocking: no block in $source"
}

# Clock sources
set roots {
  u_occ_est/u_mux  clk_est
  u_occ_smp/u_mux  clk_smp
  u_pclk_mux/u_mux pclk
}

# Expected clock of each clocked cell, first match wins. The OCCs' own flops
# and gates run on the raw fast clock.
set expected {
  u_occ_est/*                    port:clk_est
  u_occ_smp/*                    port:clk_smp
  u_rst_est/*                    clk_est
  u_rst_smp/*                    clk_smp
  u_rst_apb/*                    pclk
  u_*_status_est/*               clk_est
  u_*_status_smp/*               clk_smp
  u_*_status_apb/*               pclk
  u_smp/*                        clk_smp
  u_coef_rx/*                    clk_smp
  u_smp_cfg/*                    clk_smp
  u_est/*                        clk_est
  u_solver/*                     clk_est
  u_coef_tx/*                    clk_est
  u_est_cfg/*                    clk_est
  u_regs/*                       pclk
  u_fifo/u_ram/u_macro/wclk      clk_smp
  u_fifo/u_ram/u_macro/rclk      clk_est
  u_fifo/u_ram/u_write_gate/*    clk_smp
  u_fifo/u_ram/u_read_gate/*     clk_est
  u_fifo/rd_bin_at_wr*           clk_smp
  u_fifo/wr_bin_at_rd*           clk_est
  u_fifo/wr_*                    clk_smp
  u_fifo/u_wr_echo_sync/*        clk_smp
  u_fifo/u_rd_pointer_sync/*     clk_smp
  u_fifo/rd_*                    clk_est
  u_fifo/u_rd_echo_sync/*        clk_est
  u_fifo/u_wr_pointer_sync/*     clk_est
  u_fifo/taken_bin*              clk_est
  u_fifo/inflight*               clk_est
  u_fifo/u_data_gate/*           clk_est
}

# Registers outside the scan chains, counted apart
set synchronisers {u_rst_* u_*_status_*}

proc expected_clock {name} {
  global expected
  foreach {pattern clock} $expected {
    if {[string match $pattern $name]} {
      return $clock
    }
  }
  return ""
}

# Driver of a net: {inst pin} or {port name}, or {} when undriven
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Walk a clock net back through buffers, inverters and, if asked, clock
# gates. Returns {source inversions}, where the source is a root's clock,
# port:NAME, or a text that starts with "through".
array set traced {}
proc clock_source {net through_gates} {
  global roots traced
  set key "[$net getName] $through_gates"
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set result [list "through undriven net [$net getName]" 0]
  } elseif {[lindex $driver 0] eq "port"} {
    set result [list "port:[lindex $driver 1]" 0]
  } else {
    lassign $driver inst pin
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots $name] && $pin eq "Y"} {
      set result [list [dict get $roots $name] 0]
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      set result [clock_source [[$inst findITerm A] getNet] $through_gates]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lassign [clock_source [[$inst findITerm A] getNet] $through_gates] root inversions
      set result [list $root [expr {$inversions + 1}]]
    } elseif {$through_gates && [regexp {^ICG} $master] && $pin eq "GCLK"} {
      set result [clock_source [[$inst findITerm CLK] getNet] $through_gates]
    } else {
      set result [list "through $name/$pin ($master)" 0]
    }
  }
  set traced($key) $result
  return $result
}

# OCC structure: raw clock into the gate, gate and scan_clk into the mux,
# test enable of the gate tied low
foreach {occ fast} {u_occ_est clk_est u_occ_smp clk_smp} {
  set gate [$block findInst $occ/u_gate]
  set mux [$block findInst $occ/u_mux]
  if {$gate eq "NULL" || $mux eq "NULL"} {
    fail "$occ has no u_gate or u_mux"
    continue
  }
  set gate_master [[$gate getMaster] getName]
  if {![string match ICG* $gate_master]} {
    fail "$occ/u_gate is $gate_master, not a clock gate"
    continue
  }
  set clock [lindex [clock_source [[$gate findITerm CLK] getNet] 0] 0]
  if {$clock ne "port:$fast"} {
    fail "$occ/u_gate CLK comes from $clock, not the port $fast"
  }

  # The resizer may swap the mux inputs within and between its AND terms.
  set terms {}
  foreach pin {A1 A2 B1 B2} {
    set from [lindex [clock_source [[$mux findITerm $pin] getNet] 0] 0]
    if {$from eq "through $occ/u_gate/GCLK ($gate_master)"} {
      dict set terms gated [string index $pin 0]
    } elseif {$from eq "port:scan_clk"} {
      dict set terms scan [string index $pin 0]
    }
  }
  if {![dict exists $terms gated]} {
    fail "$occ/u_mux takes no input from $occ/u_gate"
  }
  if {![dict exists $terms scan]} {
    fail "$occ/u_mux takes no input from the port scan_clk"
  }
  if {[dict exists $terms gated] && [dict exists $terms scan] && [dict get $terms gated] eq [dict get $terms scan]} {
    fail "$occ/u_mux has the gated clock and scan_clk in one AND term"
  }

  # test enable
  set enable_net [[$gate findITerm SE] getNet]
  set tie ""
  if {$enable_net eq "NULL"} {
    fail "$occ/u_gate SE is unconnected"
    continue
  } elseif {[$enable_net getSigType] eq "GROUND"} {
    set tie "ground net [$enable_net getName]"
  } else {
    set driver [net_driver $enable_net]
    if {$driver ne "" && [lindex $driver 0] ne "port"} {
      set tie_master [[[lindex $driver 0] getMaster] getName]
      if {[string match TIELO* $tie_master]} {
        set tie "[[lindex $driver 0] getName] ($tie_master)"
      }
    }
  }
  if {$tie eq ""} {
    fail "$occ/u_gate SE is on [$enable_net getName], not tied low"
  } else {
    puts "check_occ_clocking: $occ/u_gate ($gate_master) SE tied low by $tie"
  }
}
set pclk_mux [$block findInst u_pclk_mux/u_mux]
if {$pclk_mux eq "NULL"} {
  fail "no u_pclk_mux/u_mux"
} else {
  set ports {}
  foreach pin {A1 A2 B1 B2} {
    set from [lindex [clock_source [[$pclk_mux findITerm $pin] getNet] 0] 0]
    if {[string match port:* $from]} {
      dict set ports [string range $from 5 end] [string index $pin 0]
    }
  }
  if {![dict exists $ports pclk] || ![dict exists $ports scan_clk] || [dict get $ports pclk] eq [dict get $ports scan_clk]} {
    fail "u_pclk_mux/u_mux does not take pclk and scan_clk in separate AND terms"
  }
}

# Trace every clock pin
proc describe {root} {
  global roots
  if {[string match port:* $root]} {
    return "the raw port [string range $root 5 end]"
  }
  foreach {through clock} $roots {
    if {$clock eq $root} {
      return "$clock through [file dirname $through]"
    }
  }
  return $root
}
set counts [dict create]
set shown 0
proc count {clock kind} {
  global counts
  dict incr counts "$clock $kind"
}
proc counted {clock kind} {
  global counts
  if {[dict exists $counts "$clock $kind"]} {
    return [dict get $counts "$clock $kind"]
  }
  return 0
}
set inverted 0
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pins {}
  # SRAM LEFs mark their clock pins as signals
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [regexp {^[rw]?clk$} [$mterm getName]])} {
      lappend clock_pins [$mterm getName]
    }
  }
  if {![llength $clock_pins]} continue
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* $master_name]} {
    set kind gate
  } else {
    set kind flop
  }
  foreach pin $clock_pins {
    incr pins
    # A clock gate that the tree builder cloned (u_smp/u_timer/u_slot_gate/clone_1_u_icg after the ECO,
    # clone_1_u_smp/u_timer/u_slot_gate/u_icg before it) takes the clock of the gate it was cloned from
    regsub {(^|/)clone_[0-9]+_} $name {\1} original
    set target [expected_clock $original/$pin]
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set root "through nothing, unconnected"
      set inversions 0
    } else {
      lassign [clock_source $net 1] root inversions
    }
    if {$inversions % 2} {
      incr inverted
    }
    if {$target eq ""} {
      set problem "$name/$pin ($master_name) has no expected clock, reaches [describe $root]"
    } elseif {$root ne $target} {
      set problem "$name/$pin ($master_name) should reach [describe $target], reaches [describe $root]"
    } else {
      set problem ""
    }
    if {$problem ne ""} {
      count bad $kind
      if {[incr shown] <= 20} {
        fail $problem
      }
      continue
    }
    set group $kind
    foreach pattern $synchronisers {
      if {[string match $pattern $name]} {
        set group sync
      }
    }
    count $root $group
  }
}
if {$shown > 20} {
  fail "[expr {$shown - 20}] more clock pins as above"
}
if {$pins == 0} {
  fail "no clock pins found"
}

# Counts per domain
puts ""
puts [format "check_occ_clocking: %-13s %-16s %7s %7s %6s %13s" domain through flops gates SRAMs synchronisers]
foreach {clock through} {clk_est u_occ_est clk_smp u_occ_smp pclk u_pclk_mux} {
  puts [format "check_occ_clocking: %-13s %-16s %7d %7d %6d %13d" $clock $through \
          [counted $clock flop] [counted $clock gate] [counted $clock sram] [counted $clock sync]]
  if {[counted $clock flop] == 0} {
    fail "no flops on $clock"
  }
}
foreach {clock occ} {clk_est u_occ_est clk_smp u_occ_smp} {
  puts [format "check_occ_clocking: %-13s %-16s %7d %7d %6d %13s" "raw $clock" "$occ itself" \
          [counted port:$clock flop] [counted port:$clock gate] [counted port:$clock sram] -]
}
puts "check_occ_clocking: [dict size $counts] groups, $pins clock pins, $inverted on an inverted clock, [counted bad flop] flops, [counted bad gate] gates and [counted bad sram] SRAM pins misclocked"

if {[llength $failures]} {
  utl::error FLW 964 "check_occ_clocking: [llength $failures] failures"
}
puts "check_occ_clocking: PASS"
