# Bad inputs for scripts/check_occ_clocking.tcl, made from a final database. Each CASE writes a copy with
# one fault: se_on_scan_en (the estimator OCC gate's SE on scan_en), flops_wrong (one clk_est flop on
# the raw port, one clk_smp flop on a clk_est tap), clone_wrong (the builder's clone of a clk_smp gate on
# a clk_est tap). The check must exit 1 on each and name the moved pins.
# Usage: SOURCE_ODB=build/wrangel_tlc/final.odb CASE=clone_wrong OUT=/tmp/bad.odb \
#          openroad -no_init -exit tests/occ/bad_clocking.tcl
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

proc must {object what} {
  if {$object eq "NULL" || $object eq ""} {
    utl::error FLW 963 "bad_clocking: $what not found"
  }
  return $object
}
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
  puts "bad_clocking: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$net getName]"
}

set est_tap [must [[must [$block findInst clock_tap_est_16] clock_tap_est_16] findITerm Y] "clock_tap_est_16/Y"]
set est_tap_net [$est_tap getNet]
switch $::env(CASE) {
  se_on_scan_en {
    move_pin [must [$block findITerm u_occ_est/u_gate/SE] u_occ_est/u_gate/SE] [[$block findBTerm scan_en] getNet]
  }
  flops_wrong {
    set raw [[$block findBTerm clk_est] getNet]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {$moved == 0 && [string match u_est/* [$inst getName]]} {
        move_pin [$inst findITerm CLK] $raw
        incr moved
      } elseif {$moved == 1 && [string match u_smp/u_cancel/* [$inst getName]]} {
        move_pin [$inst findITerm CLK] $est_tap_net
        incr moved
        break
      }
    }
    if {$moved != 2} {
      utl::error FLW 963 "bad_clocking: flops to move not found"
    }
  }
  clone_wrong {
    set clone ""
    foreach inst [$block getInsts] {
      if {[string match *clone_*u_icg [$inst getName]] && [string match *u_smp* [$inst getName]]} {
        set clone $inst
        break
      }
    }
    move_pin [[must $clone "a clone of a clk_smp gate"] findITerm CLK] $est_tap_net
  }
  default {
    utl::error FLW 963 "bad_clocking: unknown CASE $::env(CASE)"
  }
}
write_db $::env(OUT)
