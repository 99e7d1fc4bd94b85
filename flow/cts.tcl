# Wrangel-TLC clock trees
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_FLOW)/clock_tree.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set start_seconds [clock seconds]

# Estimate clock wires at M5, whose resistance is 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# Wide rule for the port nets and the trunk on M6 and M7. Double width (64 nm) is illegal there: the
# deck's M6.W.3 and M7.W.3 forbid a width that is an even multiple of the 32 nm minimum, and route4's
# port nets gave 20 M6.W.3 markers at the ends of short 64 nm pieces. Three times the minimum (96 nm)
# is the narrowest legal width above double. Spacing is double the minimum, or the 72 nm that the
# layers' spacing tables ask of any wire wider than 33 nm, whichever is larger.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [um [expr {3 * [$tech_layer getWidth]}]]
  lappend spacings $layer [um [expr {max(2 * [$tech_layer getSpacing], [$tech_layer getSpacing [expr {3 * [$tech_layer getWidth]}] 0])}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# Buffer each clock port just inside the core
set core [$block getCoreArea]
foreach port {clk_est clk_smp pclk scan_clk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1500), [$core xMax] - 1500)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1500), [$core yMax] - 1500)}]
  insert_buffer -net $port -buffer_cell $trunk_cell -location [list [um $x] [um $y]] \
    -buffer_name clock_port_$port -net_name ${port}_buffered
  puts [format "cts: port buffer for %s at (%.1f, %.1f)" $port [um $x] [um $y]]
}

# Registers of each fast domain and their centroid
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  set sinks [tree_sinks [occ_output $occ]]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $sinks]
  set centroid($clock) [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span_x($clock) [list [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]]]
  set span_y($clock) [list [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
  puts [format "cts: %s has %d register and SRAM clock pins, centroid (%.1f, %.1f)" $clock $count \
    [um [lindex $centroid($clock) 0]] [um [lindex $centroid($clock) 1]]]
}

# Check each clock port faces the middle 80% of its domain's registers
foreach {clock settings} $fast_domains {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch [dict get $settings edge] {
    north { set along $x; set span $span_x($clock); set on_edge [expr {$y >= [$core yMax]}] }
    south { set along $x; set span $span_x($clock); set on_edge [expr {$y <= [$core yMin]}] }
    west  { set along $y; set span $span_y($clock); set on_edge [expr {$x <= [$core xMin]}] }
    east  { set along $y; set span $span_y($clock); set on_edge [expr {$x >= [$core xMax]}] }
  }
  lassign $span low high
  if {!$on_edge || $along < $low || $along > $high} {
    utl::error FLW 931 [format "cts: port %s at %.1f um lies outside %.1f to %.1f um of its registers on the %s edge" \
      $clock [um $along] [um $low] [um $high] [dict get $settings edge]]
  }
  puts [format "cts: port %s at %.1f um on the %s edge, registers from %.1f to %.1f um" $clock [um $along] \
    [dict get $settings edge] [um $low] [um $high]]
}

# Move each OCC to its domain's centroid; the legaliser spreads its cells later
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  lassign $centroid($clock) cx cy
  lassign [inst_center [$block findInst $occ/u_gate]] gx gy
  puts [format "cts: %s gate %.1f um from the centroid, moved onto it" $occ [um [expr {abs($gx - $cx) + abs($gy - $cy)}]]]
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]]} {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
  }
}

# Upsize each OCC mux, which drives the whole tree below it
foreach occ {u_occ_est u_occ_smp u_pclk_mux} {
  set mux [$block findInst $occ/u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 934 "cts: $occ/u_mux not found"
  }
  $mux swapMaster [[ord::get_db] findMaster $mux_cell]
}

# Each OCC gate on SLVT: it lies on the path from the port to every register, and in route4w its LVT
# cell took 22 ps of the 110.9 ps from clk_est to the OCC output at SS
foreach {clock settings} $fast_domains {
  set gate [$block findInst [dict get $settings occ]/u_gate]
  if {$gate eq "NULL"} {
    utl::error FLW 934 "cts: [dict get $settings occ]/u_gate not found"
  }
  $gate swapMaster [[ord::get_db] findMaster $occ_gate_cell]
}

# Move each functional clock gate onto the centroid of its registers, upsized. A gate left at one end of a
# long group drives a long root wire, and its subtree then sets the latest arrival of the whole domain.
set gate_master [[ord::get_db] findMaster $gate_cell]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set count [llength $xs]
  $inst swapMaster $gate_master
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / $count - [$gate_master getWidth] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / $count - [$gate_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved clock gates moved to their registers' centroid as $gate_cell"

# Repeat a long port net halfway to its OCC
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  set port_buffer [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
  set buffered [output_net $port_buffer]
  lassign [inst_center $port_buffer] px py
  lassign [inst_center [$block findInst $occ/u_gate]] gx gy
  set distance [um [expr {abs($px - $gx) + abs($py - $gy)}]]
  if {$distance > $repeater_distance_um} {
    insert_buffer -net [$buffered getName] -buffer_cell $trunk_cell \
      -location [list [um [expr {($px + $gx) / 2}]] [um [expr {($py + $gy) / 2}]]] \
      -buffer_name clock_repeater_$clock -net_name ${clock}_repeated
  }
  puts [format "cts: %s port buffer %.1f um from its OCC" $clock $distance]
}

# Put each fast port net on the wide rule, from the port buffer to the OCC gate
foreach {clock settings} $fast_domains {
  set net [output_net [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]]
  while {$net ne "NULL"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    puts "cts: [$net getName] on the clock_trunk rule"
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_repeater_* [[$iterm getInst] getName]]} {
        set next [output_net [$iterm getInst]]
      }
    }
    set net $next
  }
}

# The pclk test mux gets a scan_clk buffer of its own. The two OCC muxes take scan_clk straight off the
# port net: in route6 their own buffers took 12 ps each on the path from scan_clk to every fast register
# in shift, which held 365.3 and 370.2 ps of insertion against 350.
foreach occ {u_pclk_mux} {
  set pin [$block findITerm $occ/u_mux/B1]
  lassign [inst_center [$pin getInst]] mx my
  insert_buffer -net [[$pin getNet] getName] -load_pins [list [get_pins $occ/u_mux/B1]] \
    -buffer_cell $trunk_cell -location [list [um $mx] [um $my]] \
    -buffer_name clock_scan_$occ -net_name scan_clk_$occ
}

# The scan_clk net from its port buffer to the three mux buffers runs up to 140 um, so it takes the
# wide rule of the fast port nets
set scan_net [output_net [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]]
assign_ndr -ndr clock_trunk -net [$scan_net getName]
puts "cts: [$scan_net getName] on the clock_trunk rule"

# Disconnect the SRAM clock pins, noting the registers each one exchanges data with
set srams {}
foreach {clock settings} $fast_domains {
  foreach iterm [tree_sinks [occ_output [dict get $settings occ]]] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set data_in {}
    set data_out {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} continue
      if {[$pin isInputSignal]} { lappend data_in [iterm_pin $pin] }
      if {[$pin isOutputSignal]} { lappend data_out [iterm_pin $pin] }
    }
    set partners {}
    if {[llength $data_in]} {
      foreach start [get_fanin -to $data_in -startpoints_only -only_cells -flat] {
        lappend partners [get_full_name $start]
      }
    }
    if {[llength $data_out]} {
      foreach end [get_fanout -from $data_out -endpoints_only -only_cells -flat] {
        lappend partners [get_full_name $end]
      }
    }
    # An SRAM behind its own clock gate leaves the tree with its gate
    set gate ""
    set driver [[$iterm getNet] getFirstOutput]
    set wrapper [file dirname [$inst getName]]/
    if {$driver ne "NULL" && [string match ICG* [master_of $driver]] &&
        [string first $wrapper [[$driver getInst] getName]] == 0} {
      set gate [[$driver getInst] getName]
      [[$driver getInst] findITerm CLK] disconnect
    } else {
      $iterm disconnect
    }
    lappend srams [list [$inst getName] [[$iterm getMTerm] getName] $clock [lsort -unique $partners] $gate]
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] off the $clock tree[expr {$gate eq {} ? {} : " with its gate $gate"}], [llength [lsort -unique $partners]] partner cells"
  }
}

# Builder options below the taps. Dummy loads only even out leaf loads, and in route9 their 1,484
# cells drew 2.1 mW at the workload. Left to the buffer's max capacitance, the builder formed clusters
# of about 8 registers (CTS-0019, 234 sinks in 30 clusters), so the leaf buffers drew 8.7 mW on clk_est
# alone, two thirds of it their own internal power.
set builder_args {}
if {!([info exists ::env(CTS_DUMMY_LOADS)] && $::env(CTS_DUMMY_LOADS))} {
  lappend builder_args -dont_use_dummy_load
}
if {[info exists ::env(CTS_SINK_CLUSTER_SIZE)] && $::env(CTS_SINK_CLUSTER_SIZE) ne ""} {
  lappend builder_args -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER)
}
puts "cts: builder options $builder_args"

# Own trunks with the stock builder below, or the stock builder alone from each OCC
set style [expr {[info exists ::env(CTS_STYLE)] ? $::env(CTS_STYLE) : "trunk"}]
puts "cts: style $style"
if {$style eq "stock"} {
  repair_clock_inverters
  clock_tree_synthesis -root_buf $trunk_cell -buf_list $tree_cells -sink_clustering_enable -balance_levels \
    -apply_ndr none -repair_clock_nets {*}$builder_args
} elseif {$style eq "trunk"} {

# Own trunk by recursive bisection at the median of the sinks, so that every tap lies at the same
# depth. Each level splits a group twice (four children), the last one once where the count needs it,
# until a group holds at most tap_sinks sinks. A buffer stands at the centroid of each inner group; a
# leaf group gets two taps beside each other, one driving its clock gates straight off the trunk, the
# other its ungated registers through a stock subtree, so that both reach their registers about one
# tree level later.
proc centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}
proc bisect {indices points} {
  set xs [lmap index $indices { lindex $points $index 0 }]
  set ys [lmap index $indices { lindex $points $index 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap index $indices { list $index [lindex $points $index $axis] }]]
  set half [expr {[llength $order] / 2}]
  return [list [lmap pair [lrange $order 0 [expr {$half - 1}]] { lindex $pair 0 }] \
               [lmap pair [lrange $order $half end] { lindex $pair 0 }]]
}
proc split_group {indices points splits} {
  set groups [list $indices]
  for {set k 0} {$k < $splits} {incr k} {
    set next {}
    foreach group $groups { lappend next {*}[bisect $group $points] }
    set groups $next
  }
  return $groups
}
proc gate_groups {indices points} {
  set center [centroid [lmap index $indices { lindex $points $index }]]
  set reach 0
  foreach index $indices {
    set reach [expr {max($reach, abs([lindex $points $index 0] - [lindex $center 0]) + abs([lindex $points $index 1] - [lindex $center 1]))}]
  }
  if {[llength $indices] == 1 || ([llength $indices] <= $::gates_per_tap && [um $reach] <= $::gate_tap_reach_um)} {
    return [list $indices]
  }
  set groups {}
  foreach half [bisect $indices $points] { lappend groups {*}[gate_groups $half $points] }
  return $groups
}
proc new_buffer {name center} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
  $inst setLocation [expr {[lindex $center 0] - [[$inst getMaster] getWidth] / 2}] \
    [expr {[lindex $center 1] - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

set tree_nets {}
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  set suffix [string range $clock 4 end]
  set root_net [occ_output $occ]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set points [lmap iterm $sinks { inst_center [$iterm getInst] }]
  set bisections [expr {max(1, int(ceil(log([llength $sinks] / double($tap_sinks)) / log(2))))}]
  set level_splits {}
  for {set left $bisections} {$left > 0} {incr left -2} { lappend level_splits [expr {min(2, $left)}] }

  # Root buffer beside the OCC mux, on the trunk rule
  lassign [new_buffer clock_root_$suffix [inst_center [$block findInst $occ/u_mux]]] root trunk_net
  [$root findITerm A] connect $root_net
  foreach iterm $sinks { $iterm disconnect }
  assign_ndr -ndr clock_trunk -net [$root_net getName]

  # Inner levels: each group of the level gets a buffer at its centroid, fed from its parent's net
  set level [list [list [lsearch -all [lrepeat [llength $sinks] x] x] $trunk_net]]
  set depth 0
  set buffers 0
  foreach splits $level_splits {
    incr depth
    set next {}
    set k 0
    foreach entry $level {
      lassign $entry indices parent_net
      foreach group [split_group $indices $points $splits] {
        if {$depth < [llength $level_splits]} {
          lassign [new_buffer clock_branch_${suffix}_${depth}_$k [centroid [lmap index $group { lindex $points $index }]]] inst net
          [$inst findITerm A] connect $parent_net
          assign_ndr -ndr clock_trunk -net [$net getName]
          lappend next [list $group $net]
          incr buffers
        } else {
          lappend next [list $group $parent_net]
        }
        incr k
      }
    }
    set level $next
  }

  # Taps of each leaf group
  set k 0
  set tap_sizes {}
  foreach entry $level {
    lassign $entry group parent_net
    set gate_sinks {}
    set register_sinks {}
    foreach index $group {
      set iterm [lindex $sinks $index]
      if {[string match ICG* [master_of $iterm]]} {
        lappend gate_sinks $iterm
      } else {
        lappend register_sinks $iterm
      }
    }
    if {[llength $register_sinks]} {
      lassign [new_buffer clock_tap_${suffix}_$k [centroid [lmap iterm $register_sinks { inst_center [$iterm getInst] }]]] inst net
      [$inst findITerm A] connect $parent_net
      foreach iterm $register_sinks { $iterm connect $net }
      lappend tree_nets [$net getName]
    }
    # Gates in taps of at most gates_per_tap, each gate within gate_tap_reach_um of its tap: in trials one
    # tap drove 21 gates and took 36 ps, and two gates 95 and 105 um from their tap came 11 and 13 ps
    # after the others of their domain
    if {[llength $gate_sinks]} {
      set gate_points [lmap iterm $gate_sinks { inst_center [$iterm getInst] }]
      set g 0
      foreach subgroup [gate_groups [lsearch -all [lrepeat [llength $gate_sinks] x] x] $gate_points] {
        set members [lmap index $subgroup { lindex $gate_sinks $index }]
        lassign [new_buffer clock_gate_tap_${suffix}_${k}_$g [centroid [lmap iterm $members { inst_center [$iterm getInst] }]]] inst net
        [$inst findITerm A] connect $parent_net
        foreach iterm $members {
          $iterm connect $net
          lappend tree_nets [[output_net [$iterm getInst]] getName]
        }
        incr g
      }
    }
    lappend tap_sizes [format "%d+%d" [llength $register_sinks] [llength $gate_sinks]]
    incr k
  }
  puts "cts: $clock trunk of [llength $level_splits] levels (splits $level_splits), $buffers inner buffers, $k leaf groups (registers+gates: [join $tap_sizes { }])"
}
foreach iterm [[occ_output u_pclk_mux] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[output_net $inst] getName]
  }
}
lappend tree_nets [[occ_output u_pclk_mux] getName]
# Stock builder below the taps, one tree per listed net
repair_clock_inverters
clock_tree_synthesis -clk_nets [join [lsort -unique $tree_nets]] -sink_clustering_enable -balance_levels \
  -buf_list $tree_cells -apply_ndr none -repair_clock_nets {*}$builder_args

# The builder starts each tree with a root buffer of its own beside the tap or gate, which drives only
# the tree's first level: a stage of about 25 ps on every path that buys nothing below a trunk tap or
# a clock gate, so the tap or gate drives the first level itself
set removed 0
foreach name [lsort -unique $tree_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match u_pclk_mux/* [[[$net getFirstOutput] getInst] getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_0_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set below [output_net $buffer]
  set moved {}
  foreach iterm [$below getITerms] { if {[$iterm isInputSignal]} { lappend moved $iterm } }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  incr removed
}
puts "cts: $removed root buffers of the builder below taps and gates removed"

# The builder clones a clock gate whose registers spread, and places each copy among its share of them.
# A gate tap whose gates end further than twice the reach takes its clock one trunk level higher, through
# far_tap_relays buffers on the way. In route6 such a tap, fed from the root alone, drove a gate and its
# clone 95 and 105 um away; with routed wires its input came 30 to 42 ps before those of the other clk_smp
# gate taps (118.0 against 147.7 to 160.5 ps at SS), and its gates 25 to 35 ps before the others. A relay
# with one load takes about 15 to 17 ps there (the pads of the same run), so two make up for the level
# while the tap keeps the long wire off the branch net.
foreach tap [$block getInsts] {
  if {![string match clock_gate_tap_* [$tap getName]]} continue
  lassign [inst_center $tap] tx ty
  set far 0
  foreach iterm [[output_net $tap] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_center [$iterm getInst]] gx gy
    set far [expr {max($far, [um [expr {abs($gx - $tx) + abs($gy - $ty)}]])}]
  }
  if {$far <= 2 * $gate_tap_reach_um} continue
  set feed [[$tap findITerm A] getNet]
  set driver [[$feed getFirstOutput] getInst]
  if {![string match clock_branch_* [$driver getName]]} continue
  set upper [[$driver findITerm A] getNet]
  lassign [inst_center [[$upper getFirstOutput] getInst]] ux uy
  set suffix [lindex [split [$tap getName] _] 3]
  set net $upper
  for {set k 1} {$k <= $far_tap_relays} {incr k} {
    set fraction [expr {double($k) / ($far_tap_relays + 1)}]
    set center [list [expr {round($ux + $fraction * ($tx - $ux))}] [expr {round($uy + $fraction * ($ty - $uy))}]]
    lassign [new_buffer clock_branch_${suffix}_relay_[$tap getName]_$k $center] relay relay_net
    [$relay findITerm A] connect $net
    assign_ndr -ndr clock_trunk -net [$relay_net getName]
    set net $relay_net
  }
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  puts [format "cts: %s, gates up to %.0f um away, fed from %s through %d relays in place of %s" [$tap getName] $far \
    [$upper getName] $far_tap_relays [$feed getName]]
}
} else {
  utl::error FLW 935 "cts: unknown style $style"
}
puts "cts: tree built after [expr {[clock seconds] - $start_seconds}] s"

# The builder's latency balancer delays each OCC's own registers (pulse counter, pulse enable, scan_en
# synchroniser), which sit on the port net beside the OCC gate, to the domain's insertion delay: in
# route4w by a chain of 19 BUFx16f on clk_est and 20 on clk_smp from the port buffer to the OCC, each
# toggling at the fast clock. Those registers feed only the OCC gate's enable and the mux select beside
# them, which are timed against the undelayed port clock, so the chain buys nothing. It goes, and one
# small buffer beside the registers drives them: on the port net it weighs less than their six clock
# pins (with those on the port net the OCC gate's clock came 21 ps later in the estimate), and the
# chain's first buffer alone, left beside the port buffer, drove them over 120 um of leaf wire with a
# 135 ps slew in route5, against sign-off's 60 ps limit.
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  set port_net [output_net [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]]
  set pending {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match $occ/delaybuf_* [$load getName]]} {
      lappend pending $load
    } elseif {[string match $occ/* [$load getName]] && ![is_tree_cell $load] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend registers $iterm
    }
  }
  set chain {}
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend chain $inst
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match $occ/delaybuf_* [$load getName]]} {
        lappend pending $load
      } elseif {[string match $occ/* [$load getName]] && ![is_tree_cell $load] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      } else {
        utl::error FLW 936 "cts: the delay chain on $clock reaches [$load getName]/[[$iterm getMTerm] getName], not a register of $occ"
      }
    }
  }
  if {![llength $registers]} {
    utl::error FLW 938 "cts: no register of $occ found on the $clock port net or behind a delay chain"
  }
  foreach iterm $registers { $iterm disconnect }
  set nets [lmap inst $chain { output_net $inst }]
  foreach inst $chain { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $occ_register_cell] $occ/clock_registers]
  set net [odb::dbNet_create $block $occ/clock_registers_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach iterm $registers { $iterm connect $net }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  puts "cts: $clock, [llength $registers] registers of $occ behind one $occ_register_cell beside them, [llength $chain] delay buffers removed"
}

# Move the cells that each OCC mux drives (the tree's root buffers) beside the mux. In route4w the mux
# (AO22x2, the kit's strongest) drove 40 um of wire to them and took 41 ps at SS. A root buffer drives
# that wire in a few ps: on the tree of route4w, with the OCC gate on SLVT as well, the estimated OCC
# output came 17 ps earlier on both domains and the latest register 27 and 22 ps earlier.
foreach {clock settings} $fast_domains {
  set occ [dict get $settings occ]
  set mux [$block findInst $occ/u_mux]
  lassign [$mux getLocation] x y
  set x [expr {$x + [[$mux getMaster] getWidth]}]
  set moved {}
  foreach iterm [[occ_output $occ] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      utl::error FLW 937 "cts: $occ/u_mux drives [$inst getName], not a tree cell"
    }
    lassign [inst_center $inst] cx cy
    lassign [inst_center $mux] mx my
    lappend moved [format "%s %.1f um" [$inst getName] [um [expr {abs($cx - $mx) + abs($cy - $my)}]]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "cts: beside $occ/u_mux: [join $moved {, }]"
}

# Hand over to the repair session, with the SRAM clock pins still to connect
write_db $::env(RESULTS_DIR)/4_1_tree.odb
set file [open $::env(RESULTS_DIR)/4_1_tree_srams.tcl w]
puts $file [list set srams $srams]
close $file

