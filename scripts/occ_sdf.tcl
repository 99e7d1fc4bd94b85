# OCC slice and delays
set ports {clk_est clk_smp pclk scan_clk test_mode scan_en}
set hierarchies {u_occ_est u_occ_smp u_pclk_mux}
set module wrangel_tlc_occ

# Slice outputs, each taken from the net on a pin
set outputs {
  est_out    u_occ_est/u_mux/Y
  smp_out    u_occ_smp/u_mux/Y
  apb_out    u_pclk_mux/u_mux/Y
  est_enable u_occ_est/u_gate/ENA
  smp_enable u_occ_smp/u_gate/ENA
}

# Delays that the simulation measures, from the rise of a port to the rise of an output
set probes {
  est_clock clk_est  est_out
  est_scan  scan_clk est_out
  est_gate  clk_est  est_enable
  smp_clock clk_smp  smp_out
  smp_scan  scan_clk smp_out
  smp_gate  clk_smp  smp_enable
  apb_clock pclk     apb_out
  apb_scan  scan_clk apb_out
}

# Names as in a written netlist, without the database's escapes
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} { return $name }
  return "\\$name "
}

proc net_name {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  return [plain [$net getName]]
}

# Early and late rise arrival from one clock's port at a pin, in ps
proc arrivals {name clock corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set result {}
  foreach side {min max} {
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    lappend result $found
  }
  return $result
}

# A pin of the SDF is inside when it is a slice port or belongs to a slice instance
proc sdf_inside {pin members ports} {
  if {![regexp {^(.*[^\\])/[^/]+$} $pin -> instance]} {
    return [expr {$pin in $ports}]
  }
  regsub -all {\\(.)} $instance {\1} instance
  return [dict exists $members $instance]
}

# Copy the slice's cells and wires from the whole design's SDF. Conditional arcs are left out,
# because Icarus refuses OpenSTA's COND expressions and drops the rest of the file, so every arc
# keeps its Liberty default. Timing checks are left out too, as Icarus does not run them.
proc cut_sdf {whole sliced members ports module} {
  set in [open $whole r]
  set out [open $sliced w]
  set counts {cells 0 arcs 0 wires 0 annotated {}}
  set instance ""
  set depth 0
  set skip 0
  while {[gets $in line] >= 0} {
    set trimmed [string trim $line]
    set change [expr {[regexp -all {\(} $trimmed] - [regexp -all {\)} $trimmed]}]
    if {$skip} {
      incr depth $change
      if {$depth <= 0} { set skip 0 }
      continue
    }
    if {[string match "(COND *" $trimmed] || $trimmed eq "(TIMINGCHECK"} {
      set skip 1
      set depth $change
      continue
    }

    # hold each cell until its instance is known
    if {$trimmed eq "(CELL"} {
      set cell [list $line]
      continue
    }
    if {[info exists cell]} {
      if {[string match "(CELLTYPE *" $trimmed]} {
        lappend cell $line
        continue
      }
      if {![regexp {^\(INSTANCE\s*(.*)\)$} $trimmed -> instance]} { error "SDF cell without instance: $line" }
      regsub -all {\\(.)} $instance {\1} instance
      if {$instance eq ""} {
        set cell [lreplace $cell end end "  (CELLTYPE \"$module\")"]
      } elseif {![dict exists $members $instance]} {
        set skip 1
        set depth 1
        unset cell
        continue
      }
      puts $out [join $cell "\n"]
      puts $out $line
      dict incr counts cells
      unset cell
      continue
    }

    if {[string match "(DESIGN *" $trimmed]} {
      set line " (DESIGN \"$module\")"
    }
    if {[regexp {^\(INTERCONNECT (\S+) (\S+) } $trimmed -> from to]} {
      if {![sdf_inside $from $members $ports] || ![sdf_inside $to $members $ports]} continue
      dict incr counts wires
    }
    if {[string match "(IOPATH *" $trimmed]} {
      dict incr counts arcs
      dict set counts annotated $instance 1
    }
    puts $out $line
  }
  close $in
  close $out
  return $counts
}

if {[catch {
  set project [file dirname [file dirname [file normalize [info script]]]]
  set odb [expr {[info exists ::env(OCC_ODB)] ? $::env(OCC_ODB) : "$project/build/wrangel_tlc/final.odb"}]
  set out_dir [expr {[info exists ::env(OCC_OUT)] ? $::env(OCC_OUT) : "$project/build/occ_sim_routed"}]
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM

  # find the SPEF beside the database or among the flow's results
  if {[info exists ::env(OCC_SPEF)]} {
    set spef $::env(OCC_SPEF)
  } else {
    set spef ""
    foreach candidate [list [file rootname $odb].spef [file dirname $odb]/results/6_final.spef] {
      if {[file readable $candidate]} {
        set spef $candidate
        break
      }
    }
  }
  if {![file readable $odb]} { error "cannot read $odb" }
  if {$spef eq "" || ![file readable $spef]} { error "no SPEF for $odb" }
  file mkdir $out_dir
  puts "occ_sdf: $odb with $spef"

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
  read_db $odb
  set block [ord::get_db_block]

  # collect the OCC and mux instances
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    foreach hierarchy $hierarchies {
      if {[string match $hierarchy/* $name]} {
        dict set members $name $inst
      }
    }
  }
  dict for {output pin} $outputs {
    if {[$block findITerm $pin] eq "NULL"} { error "no pin $pin in the database" }
  }
  set own [dict size $members]

  # add the port buffers and repeaters in front of them
  set pending [dict values $members]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      if {[llength [$net getBTerms]]} {
        if {[net_name $net] ni $ports} { error "[$inst getName] is reached from port [net_name $net]" }
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
      set source [$driver getInst]
      if {[dict exists $members [plain [$source getName]]]} continue
      set master [[$source getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        error "[$inst getName] is fed by [$source getName] ($master), which is no buffer"
      }
      dict set members [plain [$source getName]] $source
      lappend pending $source
    }
  }
  puts "occ_sdf: [dict size $members] instances, $own in [join $hierarchies {, }] and [expr {[dict size $members] - $own}] buffers in front"

  # write the netlist
  set wires [dict create]
  set lines {}
  foreach name [lsort [dict keys $members]] {
    set inst [dict get $members $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set wire [net_name $net]
      if {$wire ni $ports} { dict set wires $wire 1 }
      lappend pins ".[[$iterm getMTerm] getName]([verilog_name $wire])"
    }
    lappend lines "  [[$inst getMaster] getName] [verilog_name $name] ([join $pins {, }]);"
  }
  set netlist $out_dir/$module.v
  set file [open $netlist w]
  puts $file "`timescale 1ps/1fs"
  puts $file "module $module ([join [concat $ports [dict keys $outputs]] {, }]);"
  puts $file "  input [join $ports {, }];"
  puts $file "  output [join [dict keys $outputs] {, }];"
  foreach wire [lsort [dict keys $wires]] {
    puts $file "  wire [verilog_name $wire];"
  }
  puts $file ""
  puts $file [join $lines "\n"]
  puts $file ""
  dict for {output pin} $outputs {
    puts $file "  assign $output = [verilog_name [net_name [[$block findITerm $pin] getNet]]];"
  }
  puts $file "endmodule"
  close $file
  puts "occ_sdf: netlist $netlist"

  # OpenSTA writes SDF only for a whole design, so each corner's file is cut down to the slice.
  # The slice simulates in seconds, where the whole netlist would carry every flop of the block.
  read_spef $spef
  foreach corner {slow fast} {
    set whole $out_dir/whole_$corner.sdf
    set sliced $out_dir/${module}_$corner.sdf
    write_sdf -corner $corner -include_typ -digits 4 -no_timestamp $whole
    set counts [cut_sdf $whole $sliced $members $ports $module]
    file delete $whole
    puts "occ_sdf: $corner SDF $sliced, [dict get $counts cells] cells, [dict get $counts arcs] arcs, [dict get $counts wires] wires"

    # check that every cell but the ties has delays
    dict for {name inst} $members {
      if {![string match TIE* [[$inst getMaster] getName]] && ![dict exists [dict get $counts annotated] $name]} {
        error "$name has no delays in the $corner SDF"
      }
    }
  }

  # take reference arrivals from the ports, without derates
  foreach port {clk_est clk_smp pclk scan_clk} {
    create_clock -name $port -period 10000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  sta::find_timing
  set file [open $out_dir/${module}_delays.txt w]
  foreach corner {slow fast} {
    foreach {probe port output} $probes {
      set driver [[[$block findITerm [dict get $outputs $output]] getNet] getFirstOutput]
      set pin [plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]
      lassign [arrivals $pin $port $corner] early late
      if {$early eq "" || $late eq ""} { error "no arrival from $port at $pin in the $corner corner" }
      puts $file [format "%s %s %.2f %.2f" $corner $probe $early $late]
      puts [format "occ_sdf: %s %-9s %s to %s, early %.2f ps, late %.2f ps" $corner $probe $port $pin $early $late]
    }
  }
  close $file
} message]} {
  puts "occ_sdf: FAIL $message"
  exit 1
}
puts "occ_sdf: done"
exit 0
