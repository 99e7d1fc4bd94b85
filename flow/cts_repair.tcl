# Wrangel-TLC clock tree padding, SRAM clocks and scan_clk balance
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_tree.odb 3_place.sdc
source $::env(PROJECT_FLOW)/clock_tree.tcl
source $::env(RESULTS_DIR)/4_1_tree_srams.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set start_seconds [clock seconds]

# Propagate before estimating, since estimate_parasitics leaves the nets of an ideal clock without wires
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
retime

# Pad shallow subtrees with a copy of the driver of their root net
proc subtree_latest {net} {
  upvar latency latency
  set latest ""
  foreach iterm [tree_sinks $net] {
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![info exists latency($key)]} continue
    if {$latest eq "" || $latency($key) > $latest} {
      set latest $latency($key)
    }
  }
  return $latest
}
proc pad_net {net clock target step} {
  upvar latency latency
  set latest [subtree_latest $net]
  if {$latest eq ""} { return 0 }

  # The own trunk (root, branches and taps of gates) is balanced by placement, so its nets take no pad:
  # a pad there would part the clock gates, whose arrivals the level budget holds within 20 ps
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^clock_(root|branch|gate_tap)_} [[$driver getInst] getName]]} {
    set padded 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          incr padded [pad_net $below $clock $target $step]
        }
      }
    }
    return $padded
  }

  # A copy of the driver adds about the driver's own stage. Below a clock gate, whose own stage (about
  # 35 ps) is no measure, the pad adds the delay of one BUFx8.
  set driver [$net getFirstOutput]
  set stage $step
  set stage_cells [expr {[string match BUF* [master_of $driver]] ? [list [$driver getInst]] : {}}]
  if {![llength $stage_cells]} {
    set stage $::gate_pad_ps
  }
  foreach cell $stage_cells {
    set input [input_iterm $cell]
    set before [clock_arrival [iterm_pin $input] $clock slow]
    set after [clock_arrival [iterm_pin [$cell findITerm Y]] $clock slow]
    if {$before ne "" && $after ne ""} { set stage [expr {max($stage, $after - $before)}] }
  }
  if {$target - $latest >= 0.75 * $stage} {
    # Below a buffer, as many copies as whole stages fit: the inner copies drive one buffer each and
    # take less than the driver's stage, so the subtree stays short of the target and a later pass tops
    # it up. Below a clock gate, one pad a pass.
    set cell [expr {[string match BUF* [master_of $driver]] ? [master_of $driver] : $::sram_cell}]
    lassign [inst_center [$driver getInst]] x y
    set stages [expr {[string match BUF* [master_of $driver]] ? max(1, int(round(($target - $latest) / $stage))) : 1}]
    for {set k 0} {$k < $stages} {incr k} {
      pad_buffer $net $cell $x $y
    }
    return 1
  }

  # Registers straight on a net that also feeds deeper buffers get a pad of their own. Without dummy
  # loads the builder leaves a few such registers one level up, where the branches below hide them:
  # 12 of them came 30 to 50 ps before the latest clk_est register at the tree stage.
  set direct {}
  set direct_latest ""
  set deeper 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      incr deeper
      continue
    }
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || ![info exists latency($key)]} continue
    lappend direct $iterm
    if {$direct_latest eq "" || $latency($key) > $direct_latest} { set direct_latest $latency($key) }
  }
  set padded 0
  set pad NULL
  if {$deeper && [llength $direct] && [string match BUF* [master_of $driver]] &&
      $target - $direct_latest >= 0.75 * $stage} {
    lassign [inst_center [$driver getInst]] x y
    set pad [pad_buffer $net [master_of $driver] $x $y $direct]
    incr padded
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pad} continue
    if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        incr padded [pad_net $below $clock $target $step]
      }
    }
  }
  return $padded
}
foreach {clock settings} $fast_domains {
  set root_net [occ_output [dict get $settings occ]]
  set target ""
  for {set pass 1} {$pass <= 6} {incr pass} {
    array unset latency
    set times {}
    foreach iterm [tree_sinks $root_net] {
      set time [clock_arrival [iterm_pin $iterm] $clock slow]
      if {$time eq ""} continue
      set latency([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $time
      lappend times $time
    }
    if {![llength $times]} {
      utl::error FLW 933 "cts: $clock reaches none of its registers"
    }
    # The target stays at the first pass's latest arrival, so that a pad that overshoots moves no other
    set latest [tcl::mathfunc::max {*}$times]
    if {$target eq ""} { set target $latest }
    set earliest [tcl::mathfunc::min {*}$times]
    set padded [pad_net $root_net $clock $target $pad_step_ps]
    puts [format "cts: %s pass %d, arrivals %.1f to %.1f ps (target %.1f), %d subtrees padded" $clock $pass $earliest $latest $target $padded]
    if {!$padded} break
    retime
  }
}

# Hang each SRAM clock pin on its own buffer, beside the leaf buffer of its nearest partner register
foreach sram $srams {
  lassign $sram name pin clock partners gate
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [inst_center $inst] sx sy
  set best ""
  set best_distance inf
  foreach partner $partners {
    set partner_inst [$block findInst $partner]
    if {$partner_inst eq "NULL" || [[$partner_inst getMaster] isBlock]} continue
    foreach clock_iterm [$partner_inst getITerms] {
      set net [$clock_iterm getNet]
      if {$net eq "NULL" || [[$clock_iterm getMTerm] getSigType] ne "CLOCK"} continue
      set arrival [clock_arrival [iterm_pin $clock_iterm] $clock slow]
      if {$arrival eq ""} continue
      lassign [inst_center $partner_inst] px py
      set distance [expr {abs($px - $sx) + abs($py - $sy)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "cts: $name/$pin has no partner register on $clock"
  }
  # Start one level above the partner's leaf buffer, since the SRAM's own buffer and its wire take about two levels
  set leaf [[$best getFirstOutput] getInst]
  set source [[input_iterm $leaf] getNet]
  set parent [$source getFirstOutput]
  if {$parent ne "NULL" && [is_tree_cell [$parent getInst]] && ![string match ICG* [master_of $parent]]} {
    set source [[input_iterm [$parent getInst]] getNet]
  }

  # Take the free clock above the highest clock gate on the way up, since every SRAM runs ungated
  set above $source
  while {[$above getFirstOutput] ne "NULL"} {
    set cell [[$above getFirstOutput] getInst]
    if {![is_tree_cell $cell]} break
    if {[string match ICG* [master_of [$above getFirstOutput]]]} {
      set source [[$cell findITerm CLK] getNet]
    }
    set input [input_iterm $cell]
    if {$input eq "NULL"} break
    set above [$input getNet]
  }
  # An SRAM's own clock gate takes the place of its buffer, beside the clock pin
  if {$gate ne ""} {
    set gate_inst [$block findInst $gate]
    [$gate_inst findITerm CLK] connect $source
    set box [$iterm getBBox]
    $gate_inst setLocation [$box xMin] [$box yMin]
    $gate_inst setPlacementStatus PLACED
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_cell] clock_sram_[string map {/ _} $name]_$pin]
  set net [odb::dbNet_create $block clock_sram_[string map {/ _} $name]_$pin]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
retime

# Pad each SRAM clock that arrives a step ahead of its partners
foreach sram $srams {
  lassign $sram name pin clock partners
  for {set pass 0} {$pass < 4} {incr pass} {
    set times {}
    foreach partner $partners {
      set partner_inst [$block findInst $partner]
      if {$partner_inst eq "NULL" || [[$partner_inst getMaster] isBlock]} continue
      foreach clock_iterm [$partner_inst getITerms] {
        if {[$clock_iterm getNet] eq "NULL" || [[$clock_iterm getMTerm] getSigType] ne "CLOCK"} continue
        set arrival [clock_arrival [iterm_pin $clock_iterm] $clock slow]
        if {$arrival ne ""} { lappend times $arrival }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set arrival [clock_arrival [get_pins $name/$pin] $clock slow]
    puts [format "cts: %s/%s at %.1f ps, its %d partner registers at %.1f ps on average" $name $pin $arrival [llength $times] $mean]
    if {$mean - $arrival < $pad_step_ps} break
    set net [[[$block findInst $name] findITerm $pin] getNet]
    lassign [inst_center [[$net getFirstOutput] getInst]] x y
    insert_buffer -net [$net getName] -buffer_cell $sram_cell -location [list [um $x] [um $y]] -buffer_name clock_pad
    retime
  }
}

# Match the scan_clk arrivals of the three trees, so that crossings in shift need little hold repair.
# Delay goes only on each mux's scan_clk input, which leaves the functional clocks as they are.
proc scan_arrival {occ} {
  set times {}
  set index 0
  foreach iterm [tree_sinks [occ_output $occ]] {
    if {[incr index] % 8} continue
    set time [clock_arrival [iterm_pin $iterm] scan_clk slow]
    if {$time ne ""} { lappend times $time }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
# The target is the latest tree's mean before any delay, and a tree takes only the whole stages that
# fit into its lag: in route5b a moving target (the latest mean of each pass) and at least one stage
# for any lag of 15 ps overshot by 10 ps on the pclk tree, which then made the two fast trees lag and
# take a stage each, 26 ps of scan_clk insertion on every tree. A tree whose stages do not halve its
# distance from the target takes them back and gets no more, since they cost insertion and buy little
# hold: the first tree of route7 lagged by 20.1 ps, and its stage, at the mux behind the long port net,
# took 40 ps and left it 19.9 ps late.
proc scan_stage_undo {buffer} {
  set input_net [[input_iterm $buffer] getNet]
  set output_net [output_net $buffer]
  set loads {}
  foreach iterm [$output_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
set scan_roots {u_occ_est u_occ_smp u_pclk_mux}
set target ""
set settled {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set means {}
  foreach occ $scan_roots { dict set means $occ [scan_arrival $occ] }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
  puts [format "cts: scan_clk pass %d, target %.1f ps, mean arrivals %s ps" $pass $target \
    [join [lmap {occ mean} $means { format "%s %.1f" $occ $mean }] {, }]]
  set stages {}
  foreach occ $scan_roots {
    if {$occ in $settled} continue
    set lag [expr {$target - [dict get $means $occ]}]
    set count [expr {int(($lag + $scan_step_ps) / $scan_buffer_ps)}]
    if {$count < 1} continue
    set pin [[ord::get_db_block] findITerm $occ/u_mux/B1]
    lassign [inst_center [$pin getInst]] x y
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -net [[$pin getNet] getName] -load_pins [list [get_pins $occ/u_mux/B1]] \
        -buffer_cell $scan_delay_cell -location [list [um $x] [um $y]] -buffer_name clock_scan_delay
      dict lappend stages $occ [[[$pin getNet] getFirstOutput] getInst]
    }
  }
  if {![dict size $stages]} break
  retime
  set undone 0
  dict for {occ buffers} $stages {
    set before [expr {abs($target - [dict get $means $occ])}]
    set mean [scan_arrival $occ]
    if {abs($target - $mean) <= 0.5 * $before} continue
    foreach buffer [lreverse $buffers] { scan_stage_undo $buffer }
    lappend settled $occ
    incr undone
    puts [format "cts: scan_clk, %s at %.1f ps with %d stages, %.1f ps from the target against %.1f before: stages taken back" \
      $occ $mean [llength $buffers] [expr {abs($target - $mean)}] $before]
  }
  if {$undone} { retime }
}

# Legalise the tree, OCCs and pads
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
retime
puts "cts: tree finished after [expr {[clock seconds] - $start_seconds}] s"

write_db $::env(RESULTS_DIR)/4_1_balanced.odb
