Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_est / clk_smp (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth1
     - f80cbd0
     - synthesis, L = 8
     - 
     - 
     - 
     - 
     - 
     - 16,300
     - synth1_lane_count.rst
   * - place1
     - 70434a5
     - detailed placement, L = 6
     - -268 / -79
     - -24.0 / -8.0
     - not judged
     - not run
     - 
     - 16,668
     - place1.rst
   * - place2
     - 15bc8d7
     - detailed placement, scan stitched
     - -73.7 / -20.0
     - -0.62 / -0.07
     - not judged
     - not run
     - 
     - 16,426
     - place2.rst
   * - place3
     - 1d051e7
     - detailed placement, scan stitched
     - +52.0 / +33.9
     - 0 / 0
     - not judged
     - not run
     - 
     - 16,613
     - place3.rst
   * - cts1
     - abd0ae1
     - clock trees, hold repair
     - +9.9 (all clocks)
     - 0
     - +4.1 ps, 10,885 buffers
     - not run
     -
     - 18,295
     - cts1.rst
   * - route1
     - 8be6222
     - routed, filled, GDS
     - -26.6 (SS, all clocks)
     - -0.11
     - -49.3 ps SS, -37.9 ps FF
     - 0
     - 3
     - 18,189
     - route1.rst, freeze.rst
   * - cts2
     - eaa0784
     - clock trees only, five variants
     - not timed
     -
     -
     -
     -
     -
     - cts2.rst
   * - eco1
     - before 7cd008a
     - ECO repair on route1, not routed
     - +4.1 (SS, before routing)
     -
     - +5.0 ps, 59 buffers
     - 
     - stopped (DRT-1231)
     -
     - eco1.rst
   * - route2
     - 7cd008a
     - routed, filled, GDS, whole sign-off
     - +26.6 (SS, all clocks)
     - 0
     - -13.1 ps FF func, -14.5 ps FF shift
     - 0
     - 0
     - 18,291
     - route2.rst
   * - rtlcheck1
     - 37c2cd0
     - trace of the rtl check on route2
     -
     -
     -
     -
     -
     -
     - rtlcheck1.rst
   * - eco2
     - 99edfdd
     - ECO repair on route2, whole reroute, whole sign-off
     - +21.9 (SS, all clocks)
     - 0
     - -9.8 ps FF capture, on port paths only but one
     - 0
     - 0
     - 18,378
     - eco2.rst
   * - route3
     - 7960dc2
     - routed, filled, GDS, whole sign-off
     - +8.0 (SS, all clocks)
     - 0
     - -2.3 ps FF, 2 endpoints
     - 0
     - 0 (one M4 marker in sign-off's routing check)
     - 18,397
     - route3.rst
   * - route3vt
     - fd32536
     - route3 with the hold_vt stage, finishing, whole sign-off
     - +8.0 (SS, all clocks)
     - 0
     - -0.2 ps FF shift, 1 endpoint
     - 0
     - 0 (one M4 marker in sign-off's routing check)
     - 18,397
     - route3.rst
   * - route3rf
     - f6261a3
     - route3 with route_fix and hold_vt on port buffers, finishing, whole sign-off (again at 764b818 with the new bench)
     - +8.0 (SS, all clocks)
     - 0
     - +0.5 ps FF capture
     - 0
     - 0, SIGNOFF PASS
     - 18,397
     - route3.rst
   * - cts3
     - 6e07ef5 (branch route4)
     - clock tree trials from route3's placement, padded, not repaired
     - 
     - 
     - 
     - 
     - 
     - 
     - cts3.rst
   * - route4
     - 3f970d7
     - make final at 12 threads from synthesis: core 163.62 x 245.43 um, clock nets above the leaves on M6/M7, port nets on a 64 nm rule; whole sign-off
     - +18.3 (SS, all clocks)
     - 0
     - +0.2 ps FF capture
     - 0
     - 20 M6.W.3 markers of the 64 nm rule, SIGNOFF FAIL
     - 18,323
     - route4.rst
   * - route4w
     - 87741da
     - route4's placement again from the clock trees with a 96 nm port rule; whole sign-off
     - +17.7 (SS, all clocks)
     - 0
     - -0.15 ps FF capture, pwdata[9]
     - 0
     - 0, SIGNOFF FAIL on the one hold endpoint
     - 18,323
     - route4.rst
   * - route4wh
     - d1fdcd7
     - route4w again from hold_vt, port paths taken under 15 ps; whole sign-off
     - +17.7 (SS, all clocks)
     - 0
     - +1.7 ps FF capture
     - 0
     - 0, SIGNOFF PASS
     - 18,323
     - route4.rst
   * - route5
     - e752e42
     - route4's placement again from the clock trees: OCC gates on SLVT, root buffers beside the OCC muxes, the OCC registers' delay chains cut; whole sign-off
     - +13.1 (SS, all clocks)
     - 0
     - -6.6 ps SS shift, pwdata[3]
     - 0
     - 0; clock slew 135 ps on 12 OCC register pins, SIGNOFF FAIL
     - 18,313
     - route5.rst
   * - route5b
     - cae78c7
     - route5 again from the clock trees, one BUFx4 for the OCC registers, named APB input cells slowed; whole sign-off
     - +21.9 (SS, all clocks)
     - 0
     - +2.6 ps FF capture
     - 0
     - 0, SIGNOFF PASS
     - 18,320
     - route5.rst
   * - route6
     - 1e16a36
     - route5b's placement again from the clock trees: the project's own trunk from each OCC, the builder below its taps and gates; whole sign-off
     - +11.5 (SS, all clocks)
     - 0
     - +4.3 ps FF capture
     - 0
     - 0, SIGNOFF PASS
     - 18,108
     - route6.rst
   * - route7
     - 9071e90
     - synthesis onwards on an empty build: scan_clk port under the estimator's OCC, SLVT clock gates, far gate tap through two relays; whole sign-off
     - +18.7 (SS, all clocks)
     - 0
     - +0.009 ps FF shift
     - 0
     - 0, SIGNOFF PASS
     - 18,163
     - route7.rst
   * - route8
     - f63b791
     - route7's flow again from the clock trees on a rebuild of its placement: a pad below a clock gate counted as one BUFx8, hold repair per mode; whole sign-off
     - +14.65 (SS, all clocks)
     - 0
     - +1.93 ps FF shift
     - 0
     - 0, SIGNOFF PASS
     - 18,155
     - route8.rst
   * - route9
     - 1317d5d, 4849972
     - synthesis onwards in a clean clone on the outline at 56% (die 41,054.6 um2); hold buffers on port paths added after the first sign-off; whole sign-off and own checks
     - +20.64 (SS, all clocks)
     - 0
     - +5.83 ps FF, every mode
     - 0
     - 0, SIGNOFF PASS
     - 18,150
     - route9.rst
   * - route10
     - 8e9528f (flow of 27f5bd2)
     - power recovery of release 1.1: SRAM and register gates, a tree without dummy loads and with 16-register leaves, the core 2.2% smaller (die 40,170.5 um2); one clean make signoff; power 65.8 mW against 96.9
     - +10.16 (SS, all clocks)
     - 0
     - +6.72 ps FF, every mode
     - 0
     - 0, SIGNOFF FAIL on the rtl check's register pairing
     - 17,802
     - route10.rst
   * - route11
     - 864ee3d
     - release 1.1: route10's design with the history selection kept in its RTL encoding; one clean make signoff, then --release; power 65.6 mW
     - +20.77 (SS, all clocks)
     - 0
     - +5.31 ps FF, every mode
     - 0
     - 0, SIGNOFF PASS (deck on 85 of 425 windows)
     - 17,786
     - route11.rst
   * - route12
     - 82cb284 (first sign-off at 9b1a48f)
     - release 1.2: the solver's pivot capture repaired, a new case in the bench, scan_en buffers made SLVT in hold_vt; make signoff, continued from hold_vt
     - +14.75 (SS, all clocks)
     - 0
     - +5.62 ps FF, every mode
     - 0
     - 0, SIGNOFF PASS (deck on 85 of 425 windows; all 425 with 29 more seeds)
     - 17,790
     - route12.rst
   * - route13
     - b883398 (design of 82cb284)
     - sign-off of release 1.2: one clean make signoff, database equal to route12's; views rebuilt and read back; --release
     - +14.75 (SS, all clocks)
     - 0
     - +5.62 ps FF, every mode
     - 0
     - 0, SIGNOFF PASS (deck on 85 of 425 windows; route12's seed runs cover all 425 on the same shapes)
     - 17,790
     - route13.rst
   * - route14
     - 3df980b (design of 82cb284)
     - one clean make signoff with three new bench tests and planted faults; database equal to route13's
     - +14.75 (SS, all clocks)
     - 0
     - +5.62 ps FF, every mode
     - 0
     - 0, SIGNOFF PASS (deck on 85 of 425 windows; route12's seed runs cover all 425 on the same shapes)
     - 17,790
     - route14.rst
