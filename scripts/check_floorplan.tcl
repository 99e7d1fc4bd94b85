# Floorplan and scan check
set odb $::env(CHECK_ODB)
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
puts "check_floorplan: $odb"
read_db $odb
set block [ord::get_db_block]
set failures {}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc fail {text} {
  global failures
  lappend failures $text
  puts "check_floorplan: FAIL $text"
}
proc pass {text} {
  puts "check_floorplan: ok   $text"
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - 1.5) > 0.015} {
  fail [format "die is %.1f x %.1f um, %.3f:1 against 1.5:1 with the long edge west" [um [$die dx]] [um [$die dy]] $ratio]
} else {
  pass [format "die %.1f x %.1f um, %.3f:1, long edge west" [um [$die dx]] [um [$die dy]] $ratio]
}

# Instances by kind
set macros {}
set cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
proc area {insts} {
  set total 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set total [expr {$total + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $total
}

# Utilization: cells, taps and macros over the core, at most the specification's 56%, which later stages only raise
set utilization [expr {100.0 * ([area $cells] + [area $taps] + [area $macros]) / $core_area}]
set report [format "utilization %.1f%% (cells %.0f, macros %.0f um2, core %.0f um2)" $utilization [area $cells] [area $macros] $core_area]
if {$utilization > 56.0} {
  fail $report
} else {
  pass $report
}

# Macro placement and orientation: each SRAM's signal pins face the logic
set expected {
  u_smp/u_hist/u_ram_a/*     fakeram_256x64    east
  u_smp/u_hist/u_ram_b/*     fakeram_256x64    east
  u_fifo/u_ram/*             fakeregfile_64x64 west
  u_est/u_window/u_ring_a/*  fakeram_256x64    west
  u_est/u_window/u_ring_b/*  fakeram_256x64    west
  u_est/u_window/u_sums/*    fakeram7_128x64   west
  u_solver/u_work/*          fakeram7_128x64   west
}
if {[llength $macros] != [expr {[llength $expected] / 3}]} {
  fail "[llength $macros] macros against [expr {[llength $expected] / 3}] in the plan"
}
foreach {pattern master side} $expected {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] $master macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set offset 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set offset [expr {$offset + ([$pin xMin] + [$pin xMax]) / 2.0 - $centre}]
    incr count
  }
  set facing [expr {$offset > 0 ? "east" : "west"}]
  set place [format "%s %s at (%.1f, %.1f), pins %s" [$inst getName] [$inst getOrient] \
    [expr {[um [$box xMin]] - $core_x}] [expr {[um [$box yMin]] - $core_y}] $facing]
  if {![$inst isFixed]} {
    fail "$place, not fixed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$place, outside the core"
  } elseif {$facing ne $side} {
    fail "$place, against $side in the plan"
  } else {
    pass $place
  }
}

# Keep-outs: a soft blockage of 5 um along each macro's pin edge, and no cell centre on a macro or in its 1 um halo
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach channel $soft {
    if {[$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax] && [um [$channel getDX]] >= 4.999 &&
        ([$channel xMax] == [$box xMin] || [$channel xMin] == [$box xMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no 5 um pin channel"
  }
}

# Rows stop 1 um short of every macro, so no cell can sit in the halo
set halo [expr {[ord::microns_to_dbu 1.0] - 1}]
set crossing 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo &&
        [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      incr crossing
    }
  }
}
if {$crossing} {
  fail "$crossing rows reach into a macro's 1 um halo"
} else {
  pass "[llength $soft] pin channels, rows clear of every macro's 1 um halo"
}

# Cells on macros: none once legalized; after global placement, cells are not yet on rows and a few may overlap
set height [[lindex [$block getRows] 0] getBBox]
set row_height [$height dy]
set legal 1
set on_macros 0
foreach inst $cells {
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height} {
    set legal 0
  }
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$cx > [$keep xMin] && $cx < [$keep xMax] && $cy > [$keep yMin] && $cy < [$keep yMax]} {
      incr on_macros
    }
  }
}
if {$legal && $on_macros} {
  fail "$on_macros legalized cells on a macro"
} elseif {$legal} {
  pass "no legalized cell on a macro"
} else {
  puts "check_floorplan: note $on_macros of [llength $cells] cells centred on a macro before legalization"
}

# Region densities after global placement, at most 65%: rectangles in um from the core's south-west corner
set regions {
  "sample path"         0   19   64  239
  "MAC lanes, window"   64  77   134 239
  "solver, handshake"   64  19   134 77
  "registers"           39  0    116 19
}
proc overlap {box x1 y1 x2 y2} {
  set dx [expr {min([um [$box xMax]], $x2) - max([um [$box xMin]], $x1)}]
  set dy [expr {min([um [$box yMax]], $y2) - max([um [$box yMin]], $y1)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}
foreach {name rx1 ry1 rx2 ry2} $regions {
  set x1 [expr {$core_x + $rx1}]
  set y1 [expr {$core_y + $ry1}]
  set x2 [expr {$core_x + $rx2}]
  set y2 [expr {$core_y + $ry2}]
  set free [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach macro $macros {
    set free [expr {$free - [overlap [$macro getBBox] $x1 $y1 $x2 $y2]}]
  }
  foreach box [concat $soft $hard] {
    set free [expr {$free - [overlap $box $x1 $y1 $x2 $y2]}]
  }
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$cx >= $x1 && $cx < $x2 && $cy >= $y1 && $cy < $y2} {
      set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  set density [expr {100.0 * $used / $free}]
  set report [format "region %-18s %6.0f um2 of cells in %6.0f um2, %.1f%%" $name $used $free $density]
  if {$density > 65.0} {
    fail $report
  } else {
    pass $report
  }
}

# Pin sides
set sides {
  west  {rx_in_* rx_out_* clk_smp rst_smp_n}
  north {tx_ref_* clk_est rst_est_n}
  south {psel penable pwrite paddr* pwdata* prdata* pready pslverr irq pclk presetn scan_in* scan_out* scan_en test_mode scan_clk}
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    incr misplaced
    puts "check_floorplan: port $name has no place in the plan or the layout"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $at $side]} {
    incr misplaced
    puts "check_floorplan: port $name is not on the $side edge"
  }
  incr checked
}
if {$misplaced} {
  fail "$misplaced ports off their edge"
} else {
  pass "$checked ports on their edges"
}

# Routing layers: signals on M2 to M7 in the flow's settings, supply wires only on M1, M2, M5, M8 and M9 (via pads aside)
set text [read [open $config]]
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable = (\\S+)" $text -> value] || $value ne $layer} {
    fail "$variable is not $layer in $config"
  }
}
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        dict set layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
set supply [lsort [dict keys $layers]]
if {$supply ne {M1 M2 M5 M8 M9}} {
  fail "supply wires on $supply against M1 M2 M5 M8 M9"
} else {
  pass "supply wires on $supply, signals on M2 to M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [scan $layer M%d] > 7} {
        fail "port [$bterm getName] on $layer"
      }
    }
  }
}

# Scan: every register but the OCCs' own and the reset synchronizers' is a scan flop
set outside_chains {u_occ_est/* u_occ_smp/* u_pclk_mux/* u_rst_est/* u_rst_smp/* u_rst_apb/* u_*_status_*/*}
set plain 0
set scan {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan $inst
  } elseif {[string match DFFHQN* $master]} {
    set inside 1
    foreach pattern $outside_chains {
      if {[string match $pattern [$inst getName]]} {
        set inside 0
      }
    }
    incr plain $inside
  }
}
if {$plain} {
  fail "$plain registers left without scan"
} else {
  pass "[llength $scan] scan flops, none missing"
}

# Chains, once stitched: 16, each starting at a scan_in port
# Repair may put buffers behind a port, so the search follows buffers to the first SI.
proc scan_heads {net} {
  set found 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      incr found
    } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          incr found [scan_heads [$out getNet]]
        }
      }
    }
  }
  return $found
}
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  incr heads [scan_heads [$bterm getNet]]
}
if {$heads == 0} {
  puts "check_floorplan: chains are not stitched yet"
} elseif {$heads != 16} {
  fail "$heads scan chains against 16"
} else {
  pass "16 scan chains"
}

if {[llength $failures]} {
  utl::error FLW 951 "check_floorplan: [llength $failures] failures"
}
puts "check_floorplan: PASS"
