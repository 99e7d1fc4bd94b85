# Timing model and boundary figures, one mode and corner

proc say {text} { puts "views_liberty: $text" }

# Seconds to ps, as the SDC and the kit's Liberty count
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc read_parasitics {spef} {
  sta::set_path_divider |
  read_spef $spef
  sta::set_path_divider /
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text]} { error "cannot read report_parasitic_annotation" }

  # Count drivers of nets with a load; the tree builder's dummy loads drive nothing
  set block [ord::get_db_block]
  set missing {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} { lappend missing $name }
  }
  if {[llength $missing]} { error "[llength $missing] drivers have no parasitics from $spef, first [lindex $missing 0]" }
}

# The rising-edge latency of a register's clock pin, early and late, in seconds
proc pin_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    lappend found [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

if {[catch {
  foreach name {VIEWS_ODB VIEWS_SPEF VIEWS_MODE VIEWS_CORNER VIEWS_LIBS VIEWS_OUT VIEWS_WORK} {
    if {![info exists ::env($name)]} { error "$name is not set" }
  }
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set project [file dirname [file dirname [file normalize [info script]]]]
  set sdc $project/constraints/wrangel_tlc_$mode.sdc
  set work $::env(VIEWS_WORK)/${mode}_$corner
  file mkdir $work $::env(VIEWS_OUT)
  foreach file [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $::env(VIEWS_LIBS) $sdc] {
    if {![file readable $file]} { error "cannot read $file" }
  }
  say "$mode mode at $corner on $::env(VIEWS_ODB)"

  # Read the corner's Liberty
  set channel [open $::env(VIEWS_LIBS)]
  set libs [split [string trim [read $channel]] \n]
  close $channel
  suppress_message STA 1212
  foreach lib $libs { read_liberty $lib }
  say "[llength $libs] Liberty files"

  # Rename escaped slashes as sign-off does
  # The tree builder escapes the slashes in its names under a kept module, and sign-off's extraction
  # writes them plain, so the SPEF annotates these nets only once they are renamed the same way.
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain; incr renamed }
  }
  say "$renamed names with escaped slashes renamed"
  read_parasitics $::env(VIEWS_SPEF)

  # Copy the mode's SDC without its driving cell
  # write_timing_model would count the driving cell into every arc, and the top adds its own driver,
  # so the model is written from a copy without set_driving_cell, which is put back for the flat figures.
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $drivers] != 1} { error "expected one set_driving_cell in $sdc, found [llength $drivers]" }
  set model_sdc $work/model.sdc
  set channel [open $model_sdc w]
  puts $channel "# Copy of constraints/wrangel_tlc_$mode.sdc without set_driving_cell, written by scripts/views_liberty.tcl"
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel

  # Read the copy with propagated clocks, as sign-off reads the mode
  set ::clock_tree_built 1
  set here [pwd]
  cd $project
  source $model_sdc
  cd $here
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  read_parasitics $::env(VIEWS_SPEF)
  say "constraints read from a copy of $sdc without: [string trim [lindex $drivers 0]]"

  # Measure insertion from each clock port
  # Registers only, as the helper counts them, with the clock port driven by an ideal edge.
  set measured {}
  set arrivals [open $work/arrivals.tsv w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    if {![dict size $pins]} { say "$name reaches no register in $mode mode"; continue }
    set mids {}
    dict for {pin corners} $pins {
      lappend mids [lindex [dict values $corners] 0]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        puts $arrivals "$name\t[get_full_name $pin]\t[ps [lindex [dict values [dict get $rising $name]] 0]]"
      }
    }
    set reference [lindex [at_mean_arrival $name] end]
    set mean [lindex [dict values $means] 0]
    dict set measured $name [list [dict size $pins] [ps [tcl::mathfunc::min {*}$mids]] [ps $mean] \
      [ps [tcl::mathfunc::max {*}$mids]] $reference]
    say [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, reference %s" $name [dict size $pins] \
      [ps [tcl::mathfunc::min {*}$mids]] [ps [tcl::mathfunc::max {*}$mids]] [ps $mean] [get_full_name $reference]]
  }
  close $arrivals

  # Write the model
  if {$mode ne "shift"} {
    set library wrangel_tlc_${mode}_$corner
    set model $::env(VIEWS_OUT)/$library.lib
    write_timing_model -library_name $library -cell_name wrangel_tlc $work/model.lib
    set channel [open $work/model.lib]
    set text [read $channel]
    close $channel
    set note "Generated by scripts/views_liberty.tcl from the final database, sign-off's $corner parasitics and constraints/wrangel_tlc_$mode.sdc without set_driving_cell"
    if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} { error "no comment attribute in the written model" }
    set channel [open $model w]
    puts -nonewline $channel "/* $note */\n$text"
    close $channel
    say "model $model"
  }

  # Measure each reference register without derates
  # write_timing_model sets the derates aside while it writes, so the model is nominal, and a top that
  # times it against these budgets needs the reference register's arrival on the same terms.
  unset_timing_derate
  sta::worst_slack_cmd max
  set table [open $work/insertion.tsv w]
  puts $table "# mode\tcorner\tclock\tregisters\tmin_ps\tmean_ps\tmax_ps\treference\tnominal_early_ps\tnominal_late_ps"
  dict for {name figures} $measured {
    set reference [lindex $figures end]
    lassign [pin_latency $reference $name] early late
    if {$late eq ""} { error "no arrival of $name at [get_full_name $reference] without derates" }
    puts $table [join [list $mode $corner $name {*}[lrange $figures 0 end-1] [get_full_name $reference] [ps $early] [ps $late]] \t]
  }
  close $table

  # Restore the driving cell and the derates, and measure flat port slack
  # Flat slack is measured with the derates, as sign-off times the block, and again without them to judge
  # the nominal model.
  if {$mode ne "shift"} {
    eval [lindex $drivers 0]
    foreach line [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}] { eval $line }
    read_parasitics $::env(VIEWS_SPEF)
    set clock_ports {}
    foreach clock [all_clocks] { foreach source [$clock sources] { lappend clock_ports [get_full_name $source] } }
    set slacks {}
    foreach pass {derated nominal} {
      if {$pass eq "nominal"} { unset_timing_derate }
      set iterator [[sta::top_instance] pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[sta::pin_direction $pin] ni {input output} || [get_full_name $pin] in $clock_ports} continue
        # A port held by case analysis reads a slack from its input delay alone
        set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        foreach side {slack_max slack_min} {
          set slack [get_property $pin $side]
          dict lappend slacks [get_full_name $pin] [expr {!$held && abs($slack) < 1e6 ? [format %.2f $slack] : "-"}]
        }
      }
      $iterator finish
    }
    set flat [open $work/flat.tsv w]
    puts $flat "# port\tdirection\tsetup_ps\thold_ps\tnominal_setup_ps\tnominal_hold_ps"
    dict for {port values} $slacks {
      puts $flat [join [list $port [get_property [get_ports $port] direction] {*}$values] \t]
    }
    close $flat
    say "flat port slack in $work/flat.tsv"
  }
} message]} {
  puts "views_liberty: FAIL, $message"
  exit 1
}
say "done"
