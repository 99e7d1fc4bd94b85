# Read-back of a timing model in a top

proc say {text} { puts "views_readback: liberty: $text" }

proc read_table {file} {
  if {![file readable $file]} { error "cannot read $file" }
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rows [split $line \t]
  }
  close $channel
  return $rows
}

# Interfaces of the comparison, with the setup and hold tolerance in ps against nominal flat slack.
# The model's setup margins were taken with an ideal edge at the input ports, so the top reads up to
# 7 ps more setup slack there than flat timing with the ports' driver. Clock-to-output arcs are
# rebuilt from the output buffer's table and read up to 12 ps less. Each output has one such arc, from
# the latest path, so hold at the outputs reads up to 30 ps better than flat timing and is not judged.
set interfaces {
  rx_in      {rx_in_*}                                10  10
  tx_ref     {tx_ref_*}                               10  10
  rx_out     {rx_out_*}                               15  -
  apb_in     {psel penable pwrite paddr* pwdata*}     10  10
  apb_out    {prdata* pready pslverr irq}             15  -
  resets     {rst_smp_n rst_est_n presetn}            -   -
  scan_in    {scan_in*}                               -   -
  scan_out   {scan_out*}                              -   -
}

if {[catch {
  foreach name {VIEWS_DIR VIEWS_WORK READBACK_MODE READBACK_CORNER READBACK_LIBS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set mode $::env(READBACK_MODE)
  set corner $::env(READBACK_CORNER)
  set views $::env(VIEWS_DIR)
  set project [file dirname [file dirname [file normalize [info script]]]]
  set work $::env(VIEWS_WORK)/readback/${mode}_$corner
  file mkdir $work
  set model $views/wrangel_tlc_${mode}_$corner.lib
  set netlist $views/wrangel_tlc.v
  set sdc $project/constraints/top/wrangel_top_$mode.sdc
  foreach file [list $model $netlist $sdc $::env(READBACK_LIBS)] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # Write a top with the block's ports, from the netlist's header
  set channel [open $netlist]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations [list $direction [string trim $range] $port]
    } elseif {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_75t_\S+|fake\S+)\s} $line]} {
      break
    }
  }
  close $channel
  if {[llength $declarations] < 10} { error "found [llength $declarations] ports in $netlist" }
  set top $work/wrangel_top.v
  set channel [open $top w]
  puts $channel "// Top with one Wrangel-TLC, written by scripts/views_readback_liberty.tcl"
  puts $channel "module wrangel_top ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range port
    puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$port;"
  }
  puts $channel "  wrangel_tlc u_tlc ([join [lmap declaration $declarations { format ".%s(%s)" [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  say "$mode at $corner: top of [llength $declarations] port declarations in $top"

  # Read the corner's cells and the model
  set channel [open $::env(READBACK_LIBS)]
  set libs [split [string trim [read $channel]] \n]
  close $channel
  suppress_msg 1212
  foreach lib $libs { read_liberty $lib }
  read_liberty $model
  read_verilog $top
  link_design wrangel_top
  set cell [get_lib_cells */wrangel_tlc]
  if {[llength $cell] != 1} { error "found [llength $cell] wrangel_tlc cells in the Liberty read" }
  if {![llength [get_lib_cells -of_objects [get_cells u_tlc]]]} { error "u_tlc is not linked to the model" }

  # Time the top
  set ::env(WRANGEL_INSERTION) $views/wrangel_tlc_insertion.tsv
  set ::env(WRANGEL_CORNER) $corner
  source $sdc
  set clock_ports {}
  foreach clock [all_clocks] { foreach source [$clock sources] { lappend clock_ports [get_full_name $source] } }
  set top_slacks {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] ni {input output} || [get_full_name $pin] in $clock_ports} continue
    set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    dict set top_slacks [get_full_name $pin] [lmap side {slack_max slack_min} {
      set slack [get_property $pin $side]
      expr {!$held && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}
    }]
  }
  $iterator finish

  # Compare with flat timing
  # The model is nominal, so it is judged against flat slack without derates. Its difference from flat
  # slack with derates is the block's own variation, which the top must allow for at these ports.
  set flat_slacks {}
  foreach row [read_table $::env(VIEWS_WORK)/${mode}_$corner/flat.tsv] {
    if {[llength $row] != 6} { error "unexpected line in flat.tsv: $row" }
    dict set flat_slacks [lindex $row 0] [lrange $row 2 5]
  }
  set missing [lmap port [dict keys $flat_slacks] { if {[dict exists $top_slacks $port]} continue; set port }]
  if {[llength $missing]} { error "no port [lindex $missing 0] in the top" }
  set failures 0
  set table [open $work/compare.tsv w]
  puts $table "# Generated by scripts/views_readback_liberty.tcl: worst port slack of each interface in ps, $mode mode at $corner"
  puts $table [join {interface check flat nominal top top_minus_nominal top_minus_flat tolerance verdict} \t]
  foreach {interface patterns setup_tolerance hold_tolerance} $interfaces {
    foreach check {setup hold} index {0 1} {
      set tolerance [expr {$check eq "setup" ? $setup_tolerance : $hold_tolerance}]
      set worst {flat "" nominal "" top ""}
      dict for {port slacks} $flat_slacks {
        if {![llength [lmap pattern $patterns { if {![string match $pattern $port]} continue; set pattern }]]} continue
        set values [list flat [lindex $slacks $index] nominal [lindex $slacks [expr {$index + 2}]] \
          top [lindex [dict get $top_slacks $port] $index]]
        foreach {series value} $values {
          if {$value eq "-"} continue
          if {[dict get $worst $series] eq "" || $value < [dict get $worst $series]} { dict set worst $series $value }
        }
      }
      lassign [dict values $worst] flat nominal top
      if {$flat eq "" && $nominal eq "" && $top eq ""} continue
      set versus_nominal [expr {$nominal eq "" || $top eq "" ? "-" : [format %.2f [expr {$top - $nominal}]]}]
      set versus_flat [expr {$flat eq "" || $top eq "" ? "-" : [format %.2f [expr {$top - $flat}]]}]
      if {$tolerance eq "-"} {
        set verdict note
      } elseif {$versus_nominal ne "-" && abs($versus_nominal) <= $tolerance} {
        set verdict PASS
      } else {
        set verdict FAIL
        incr failures
      }
      set shown [lmap value [list $flat $nominal $top] { expr {$value eq "" ? "-" : $value} }]
      puts $table [join [list $interface $check {*}$shown $versus_nominal $versus_flat $tolerance $verdict] \t]
      say [format "%-4s %s %-8s %-5s flat %8s  nominal %8s  top %8s  top-nominal %7s  top-flat %7s" \
        $verdict $mode $interface $check {*}$shown $versus_nominal $versus_flat]
    }
  }
  close $table
  if {$failures} { error "$failures interface figures differ from flat timing by more than their tolerance" }
} message]} {
  puts "views_readback: liberty: FAIL, $message"
  exit 1
}
say "$::env(READBACK_MODE) at $::env(READBACK_CORNER) PASS"
