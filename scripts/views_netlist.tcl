# Netlist and scan chains of the block

proc say {text} { puts "views_netlist: $text" }

proc signal_terms {master io} {
  lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $io} continue
    set mterm
  }
}

# Inversion of a one-input cell on a scan or clock path, or an error for any other cell
proc buffer_sense {master} {
  set name [$master getName]
  if {[llength [signal_terms $master INPUT]] != 1 || [llength [signal_terms $master OUTPUT]] != 1} { return "" }
  if {[regexp {^(INV|CKINV)} $name]} { return 1 }
  if {[regexp {^(BUF|HB)} $name]} { return 0 }
  return ""
}

proc output_net {inst} {
  set output [lindex [signal_terms [$inst getMaster] OUTPUT] 0]
  return [[$inst getITerm $output] getNet]
}

# The next scan input or scan-out port from a net, through buffers and inverters
proc next_stop {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI" && [$master findMTerm SE] ne "NULL"} {
        lappend found [list flop $inst $inversions]
      } elseif {[set sense [buffer_sense $master]] ne ""} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend queue $next [expr {$inversions + $sense}] }
      }
    }
  }
  if {[llength $found] != 1} { error "[llength $found] scan stops after net [$net getName]" }
  return [lindex $found 0]
}

# The clock port that reaches a clock pin, through buffers, clock gates and the clock muxes
proc clock_port {iterm} {
  global clock_ports
  set visited {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$iterm getName] has no net" }
    if {[info exists clock_ports($net)]} { break }
    lappend visited $net
    if {[llength [$net getBTerms]]} { set clock_ports($net) [[lindex [$net getBTerms] 0] getName]; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    # Clock gates pass CLK, and the OCC and pclk test muxes pass the functional clock on A1
    if {[regexp {^ICG} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^AO22} [$master getName]]} {
      set iterm [$inst findITerm A1]
    } elseif {[buffer_sense $master] ne ""} {
      set iterm [$inst getITerm [lindex [signal_terms $master INPUT] 0]]
    } else {
      error "[$inst getName] ([$master getName]) on the clock path of [$driver getName]"
    }
  }
  foreach one $visited { set clock_ports($one) $clock_ports($net) }
  return $clock_ports($net)
}

if {[catch {
  foreach name {VIEWS_ODB VIEWS_NETLIST VIEWS_CHAINS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  if {![file readable $::env(VIEWS_ODB)]} { error "cannot read $::env(VIEWS_ODB)" }
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]

  # Rename escaped slashes as sign-off does
  # The tree builder escapes the slashes in its names under a kept module. Sign-off's extraction writes
  # them plain, and the netlist must use the SPEF's names.
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain; incr renamed }
  }
  say "$renamed names with escaped slashes renamed"

  # Write the netlist without supply pins and without cells that have no signal pin
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![llength [signal_terms $master INPUT]] && ![llength [signal_terms $master OUTPUT]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEWS_NETLIST).new
  file rename -force $::env(VIEWS_NETLIST).new $::env(VIEWS_NETLIST)
  say "netlist $::env(VIEWS_NETLIST), without [llength $physical] physical-only masters"

  # Trace each chain from its scan input
  set rows {}
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    $bterm getName
  }]]
  if {![llength $inputs]} { error "no scan_in port" }
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> chain
    set net [[$block findBTerm $input] getNet]
    set flops {}
    set inversions 0
    while {1} {
      lassign [next_stop $net] kind stop count
      incr inversions $count
      if {$kind eq "port"} break
      lappend flops $stop
      if {[llength $flops] > 100000} { error "chain from $input does not end" }
      set output [lindex [signal_terms [$stop getMaster] OUTPUT] 0]
      if {[$output getName] eq "QN"} { incr inversions }
      set net [output_net $stop]
    }
    if {![llength $flops]} { error "$input reaches $stop with no flop" }

    # Domain of every flop in the chain
    set domains [lsort -unique [lmap flop $flops { clock_port [$flop findITerm CLK] }]]
    if {[llength $domains] != 1} { error "chain $chain spans clocks $domains" }
    set parity [expr {$inversions % 2 ? "odd" : "even"}]
    lappend rows [list $chain [lindex $domains 0] [llength $flops] $parity $input $stop \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    say [format "chain %2d: %-8s %5d flops, parity %s, %s to %s" $chain [lindex $domains 0] [llength $flops] $parity $input $stop]
  }

  set channel [open $::env(VIEWS_CHAINS).new w]
  puts $channel "# Scan chains of the final netlist, generated by scripts/views_netlist.tcl. Parity odd means that"
  puts $channel "# the chain inverts: scan_out gives the inverse of the bit shifted in. Flops are SDFH, whose QN inverts."
  puts $channel [join {chain domain length parity scan_in scan_out first last} \t]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
  file rename -force $::env(VIEWS_CHAINS).new $::env(VIEWS_CHAINS)
  say "[llength $rows] chains in $::env(VIEWS_CHAINS)"
} message]} {
  puts "views_netlist: FAIL, $message"
  exit 1
}
