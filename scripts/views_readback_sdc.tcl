# Read-back of a mode's constraints on the netlist

proc say {text} { puts "views_readback: sdc: $text" }

# Count the timer's warnings, which include every object that a name matches nothing
set ::warnings 0
rename ::sta::sta_warn ::sta::counted_warn
proc ::sta::sta_warn {id message} {
  incr ::warnings
  ::sta::counted_warn $id $message
}

if {[catch {
  foreach name {VIEWS_DIR READBACK_MODE READBACK_LEFS READBACK_LIBS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set sdc $::env(VIEWS_DIR)/wrangel_tlc_$::env(READBACK_MODE).sdc
  set netlist $::env(VIEWS_DIR)/wrangel_tlc.v
  foreach file [concat $::env(READBACK_LEFS) [list $sdc $netlist $::env(READBACK_LIBS)]] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # Read the kit and the netlist
  set channel [open $::env(READBACK_LIBS)]
  set libs [split [string trim [read $channel]] \n]
  close $channel
  suppress_message STA 1212
  foreach lib $libs { read_liberty $lib }
  foreach file $::env(READBACK_LEFS) { read_lef $file }
  read_verilog $netlist
  link_design wrangel_tlc

  # Read the constraints and count what they leave unmatched
  set before $::warnings
  read_sdc $sdc
  set clocks [llength [all_clocks]]
  say "$sdc read: $clocks clocks, [expr {$::warnings - $before}] warnings"
  if {$::warnings > $before} { error "[expr {$::warnings - $before}] warnings from $sdc" }
  if {$clocks != 4} { error "$sdc creates $clocks clocks, not 4" }
} message]} {
  puts "views_readback: sdc: FAIL, $message"
  exit 1
}
say "$::env(READBACK_MODE) PASS"
