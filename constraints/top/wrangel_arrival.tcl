# Block clock arrival for the top's budgets

# The clock arrival at the block's reference register in ps, early or late, at the corner being timed and
# without derates, since the block's timing model has none. The views' insertion table gives it, and
# WRANGEL_INSERTION and WRANGEL_CORNER name the table and the corner.
proc block_arrival {mode clock side} {
  foreach name {WRANGEL_INSERTION WRANGEL_CORNER} {
    if {![info exists ::env($name)]} { error "block_arrival: $name is not set" }
  }
  set channel [open $::env(WRANGEL_INSERTION)]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    lassign [split $row \t] row_mode corner row_clock registers min mean max reference early late
    if {$row_mode eq $mode && $corner eq $::env(WRANGEL_CORNER) && $row_clock eq $clock} {
      return [expr {$side eq "early" ? $early : $late}]
    }
  }
  error "block_arrival: no $clock in $mode mode at $::env(WRANGEL_CORNER) in $::env(WRANGEL_INSERTION)"
}
