# Read-back of the abstract and the netlist

proc say {text} { puts "views_readback: lef: $text" }

# Edges of the ports, as the integration notes place them
set edges {
  west  {rx_in_* rx_out_* clk_smp rst_smp_n}
  north {tx_ref_* clk_est rst_est_n}
  south {psel penable pwrite paddr* pwdata* prdata* pready pslverr irq pclk presetn scan_clk test_mode scan_en scan_in* scan_out*}
}

if {[catch {
  foreach name {VIEWS_DIR READBACK_LEFS} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set lef $::env(VIEWS_DIR)/wrangel_tlc.lef
  set netlist $::env(VIEWS_DIR)/wrangel_tlc.v
  foreach file [concat $::env(READBACK_LEFS) [list $lef $netlist]] {
    if {![file readable $file]} { error "cannot read $file" }
  }

  # Read the kit, the SRAMs, the block and its netlist
  foreach file $::env(READBACK_LEFS) { read_lef $file }
  read_lef $lef
  set master [[ord::get_db] findMaster wrangel_tlc]
  if {$master eq "NULL"} { error "$lef holds no macro wrangel_tlc" }
  read_verilog $netlist
  link_design wrangel_tlc
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  if {!$instances} { error "the netlist links no instance" }
  say "$netlist linked with $instances instances"

  # Compare the abstract's pins with the netlist's ports
  set failures {}
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] [$bterm getIoType]
  }
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set pins [$mterm getName] $mterm
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} { lappend failures "port $name has no pin in the abstract"; continue }
    set pin_direction [[dict get $pins $name] getIoType]
    if {$pin_direction ne $direction} { lappend failures "pin $name is $pin_direction, the port $direction" }
  }
  dict for {name mterm} $pins {
    if {![dict exists $ports $name]} { lappend failures "pin $name is no port of the netlist" }
  }
  say "[dict size $pins] signal pins in the abstract, [dict size $ports] ports in the netlist"

  # Check each pin's layer and edge
  set width [$master getWidth]
  set height [$master getHeight]
  set found {}
  dict for {name mterm} $pins {
    set edge ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend failures "pin $name is on $layer" }
        if {[$box xMin] == 0} { set edge west }
        if {[$box xMax] == $width} { set edge east }
        if {[$box yMin] == 0} { set edge south }
        if {[$box yMax] == $height} { set edge north }
      }
    }
    set expected ""
    foreach {side patterns} $edges {
      foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
    }
    if {$edge eq ""} { lappend failures "pin $name lies off the outline" }
    if {$expected ne "" && $edge ne $expected} { lappend failures "pin $name is on the $edge edge, not $expected" }
    dict incr found $edge
  }
  say "pins by edge: $found"

  # Check the supply pins on M8 and M9
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} { lappend failures "no $type pin $name"; continue }
    set layers {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
    }
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} { lappend failures "$name has no shape on $layer" }
    }
    say "$name: $layers"
  }

  # Check the obstructions over the outline
  set obstructed {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructed} { lappend failures "$layer is not obstructed over the outline" }
  }
  foreach layer {M8 M9} {
    if {$layer in $obstructed} { lappend failures "$layer is obstructed, which hides the supply pins" }
  }

  foreach failure $failures { say "FAIL $failure" }
  if {[llength $failures]} { error "[llength $failures] faults in the abstract" }
} message]} {
  puts "views_readback: lef: FAIL, $message"
  exit 1
}
say PASS
