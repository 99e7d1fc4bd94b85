# Wrangel-TLC floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
puts "floorplan: core $core_width x $core_height um at ($core_x, $core_y)"

# SRAM places, lower-left corner in um from the core's south-west corner, or "below" to abut the SRAM
# placed before. place_macro puts the pins on tracks, which moves a macro by up to 0.05 um, so macros
# against the north and east edges start 0.1 um short. MY turns the west pin edge of a fakeram to the east.
set east_x [expr {$core_width - 16.72 - 0.1}]
set north_256 [expr {$core_height - 42.0 - 0.1}]
set north_regfile [expr {$core_height - 28.0 - 0.1}]
set srams [list \
  [list fakeram_256x64    u_smp/u_hist/u_ram_a/*     0.0      $north_256      MY] \
  [list fakeram_256x64    u_smp/u_hist/u_ram_b/*     0.0      below           MY] \
  [list fakeregfile_64x64 u_fifo/u_ram/*             64.3     $north_regfile  R0] \
  [list fakeram_256x64    u_est/u_window/u_ring_a/*  $east_x  $north_256      R0] \
  [list fakeram_256x64    u_est/u_window/u_ring_b/*  $east_x  below           R0] \
  [list fakeram7_128x64   u_est/u_window/u_sums/*    $east_x  below           R0] \
  [list fakeram7_128x64   u_solver/u_work/*          $east_x  59.2            R0] \
]

# Find each SRAM by its master and path
proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: [llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Keep two M4 tracks between stacked SRAMs: rd_out[0] lies 0.048 um above the macro's edge, and the
# neighbour's full-size M4 obstruction counts as wide metal, which needs 0.072 um of space.
set stack_gap 0.096

# Place the SRAMs; heights are whole track pitches, so an abutted SRAM needs no snapping
set placed {}
foreach sram $srams {
  lassign $sram master pattern x y orient
  set inst [find_sram $master $pattern]
  set name [$inst getName]
  if {$y eq "below"} {
    set y [expr {[ord::dbu_to_microns [[[lindex $placed end] getBBox] yMin]] - $core_y - [ord::dbu_to_microns [[$inst getMaster] getHeight]] - $stack_gap}]
  }
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
  set box [$inst getBBox]
  puts [format "floorplan: %-34s %-17s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $master $orient \
    [expr {[ord::dbu_to_microns [$box xMin]] - $core_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $core_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}] [expr {[ord::dbu_to_microns [$box yMax]] - $core_y}]]
}

# Check that every macro is placed once, inside the core, apart from the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $placed]} {
  utl::error FLW 902 "floorplan: the netlist has [llength $macros] macros, the plan places [llength $placed]"
}
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 903 "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 904 "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Release the tie cells, which were placed beside their loads before the macros moved
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
  }
}

# Soft blockages over the pin channels, so that global placement keeps them free for hold buffers
proc channel_blockage {inst width} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [ord::microns_to_dbu $width]}]
  } else {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [ord::microns_to_dbu $width]}]
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  return $blockage
}
set channel 5.0
foreach inst $placed {
  channel_blockage $inst $channel
}

# Ports by pattern, buses in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 905 "floorplan: no port matches $patterns"
  }
  return $names
}
proc bus {name} {
  return [lsort -dictionary [ports ${name}*]]
}

# Spread pins evenly over an edge segment, in um along the die edge, each on a track and fixed.
# West and east pins are on M4, north and south pins on M5, both on a 0.048 um track pitch.
proc place_edge {edge from to names} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set step [expr {($to - $from) / double([llength $names])}]
  if {$step < 0.096} {
    utl::error FLW 906 "floorplan: [llength $names] pins do not fit in $from to $to um on the $edge edge"
  }
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0 $track] -pin_size {0.4 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer M4 -location [list $width $track] -pin_size {0.4 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0] -pin_size {0.024 0.4} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $track $height] -pin_size {0.024 0.4} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# Drop the per-pin note that place_pin moved the pin onto a track
suppress_message PPL 70

# West: receive in and out below the transmit history, with the sample clock and reset between them
place_edge west 10 51 [concat [bus rx_in_tdata] [ports rx_in_tvalid]]
place_edge west 54 64 [ports {clk_smp rst_smp_n}]
place_edge west 67 123 [concat [bus rx_out_tdata] [ports rx_out_tvalid]]

# North: transmit reference beside the history SRAMs, estimator clock and reset over the MAC lanes
place_edge north 28 64 [concat [bus tx_ref_tdata] [ports tx_ref_tvalid]]
place_edge north 95 100 [ports {clk_est rst_est_n}]

# South: APB under the register file, test ports to either side, scan_clk in the gap before the scan
# outputs, about under the estimator's OCC. In route6 scan_clk sat at 63 um, 188 um of wire from the
# estimator's OCC mux and 100 um from the sample path's, and the longer path held the estimator's
# insertion from scan_clk in shift at 365.3 ps against 350; at 119.5 um the two are about 146 and 156 um.
place_edge south 10 36 [concat [ports {test_mode scan_en}] [bus scan_in]]
place_edge south 39 59 [concat [ports {psel penable pwrite}] [bus paddr]]
place_edge south 62 67 [ports {pclk presetn}]
place_edge south 69 118 [concat [bus pwdata] [bus prdata] [ports {pready pslverr irq}]]
place_edge south 118.5 120.5 [ports scan_clk]
place_edge south 121 159 [bus scan_out]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 907 "floorplan: port [$bterm getName] has no place"
  }
}
