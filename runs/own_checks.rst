Own checks on bad inputs
========================

Each check that the project writes was run once on an input made wrong on
purpose, in a scratch copy, and failed as it should. The bad inputs were not
committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``model/check_model.py``
     - A copy with the cross-modulation at 0.02 in place of 0.01
     - Both bias checks failed (0.52 and 0.02), exit 1
   * - ``model/check_model.py``
     - A copy of case ``delay_0`` with rx_in_tvalid cleared at cycle 1000
     - The reproduction check failed, exit 1
   * - ``model/gen_sincos.py --check``
     - An edited ``rtl/sincos_rom.sv``
     - The table differs from the formula, exit 1
   * - ``flow/check_sdc.tcl``
     - An SDC naming a port that does not exist
     - The name matches nothing, stage failed
   * - ``scripts/check_floorplan.tcl``
     - A placed database with one history SRAM turned to R0 and unfixed
     - Three findings (orientation, pin side, fixed status)
   * - ``scripts/occ_sim.sh``
     - An OCC whose gate takes scan_en on its test enable; a pclk mux with
       scan_clk cut
     - Three pulses in 50 of 100 captures and a 4.9% runt; no pulse in
       shift
   * - ``scripts/occ_sim_routed.sh``
     - The slow SDF with the CLK to GCLK rise of ``u_occ_est/u_gate`` 300 ps
       longer; the same gate left out of the SDF; a netlist copy with that
       gate's SE on scan_en
     - A 151.4 ps high phase and the port delay 300 ps off the STA figure;
       the gate named as a cell without delays; three or more pulses in 35
       of 100 captures at SS and 40 at FF
   * - ``scripts/check_occ_clocking.tcl``
     - A netlist with an OCC gate's SE on scan_en; a database with one flop
       on the raw clk_est port and one on the other domain's clock; a
       database with the tree builder's clone of a clk_smp gate on a clk_est
       tap
     - Both flops, the gate and the clone with its registers named, exit 1
   * - ``scripts/fourstate_sim.sh``
     - ``apb_regs.sv`` without the reset of its IRQ status
     - prdata unknown when 0x008 is read
   * - ``scripts/scan_shift_sim.py``
     - A netlist with chain 9 cut in the middle
     - 570 of 1,130 bits wrong on chain 9, exit 1
   * - ``scripts/clock_report.tcl``
     - A placed database with a third of the cells swapped to SLVT and the
       core narrowed by 20 um
     - 16 FAIL lines in capture mode, exit 1
   * - ``scripts/clock_report.tcl``, judging the specification's targets
       and utilization as a floor
     - The final database of ``route8``, whose core is larger than the
       outline at 56%; not a made-up input
     - ``FAIL utilization, cells, taps and macros over the core 54.9 %
       (floor 56.0)`` in func mode, exit 1, with insertion and register
       skew passing and the level figures printed against their
       allocations
   * - ``make own-checks``
     - The final database of ``route4wh``, whose clock report misses the
       insertion and level-skew limits; not a made-up input
     - ``own-checks: FAIL: clock_report``, exit 1, with the other five
       scripts passing
   * - ``flow/eco.tcl``
     - The flow's example design gcd on asap7, routed, with its
       ``5_3_fillcell.odb`` removed; the same with detailed routing cut to
       one iteration
     - FLW-0940 (input missing); FLW-0941 with 9 routing violations left
   * - ``flow/eco.tcl``, SPEF names and flat names
     - ``route9``'s routed database with the clone rename taken out; the
       same database with an instance renamed ``stray_gate/u_icg``
     - ``FLW-0949 eco: 20 names of 5_4_eco_before.spef not found in the
       design at corner slow``; FLW-0948 naming the stray instance
   * - ``scripts/scan_en_window.tcl``
     - ``route9``'s final database with every window scaled to 0.95
       (``SCAN_EN_WINDOW_SCALE``); the same with a SPEF cut to its header
       and one net
     - ``scan_en_window: FAIL 1 of 14 arrivals outside their windows``
       (the clk_est scan flops 116.5 ps outside); 455 of 17,838 pins on the
       scan_en network named as read without parasitics
   * - ``scripts/compare_rtl.py``
     - A copy of the RTL with rx_out_tdata[0] inverted; the same bit
       inverted only while rx_out_tvalid is low, which the testbench
       passes; yosys left off the PATH; a 1 s time-out
     - ``compare_rtl: FAIL`` at the first clk_smp line in 12 of 12 runs,
       in both copies; ``FAIL, yosys is not installed``; ``FAIL ... bench
       timed out after 1 s``
   * - ``scripts/power_breakdown.py``
     - ``route9``'s sign-off folder with the activity file missing, an
       unparsed line in the instance table and in the activity file, the
       report's total raised by 0.15 mW, 0.2 mW moved between classes, and
       the netlist cut twice
     - A message and exit 1 on each of the seven inputs
   * - ``flow/route_fix.tcl``
     - ``route3``'s ECO database with ``ROUTE_FIX_NETS`` naming a net that
       does not exist
     - FLW-0951, exit 2
   * - Testbench, latency
     - A stand-in design with 41 cycles of latency
     - BENCH FAIL on the 40-cycle bound
   * - Testbench, transmit history
     - The kit's SRAM model, which ORs each write into the old word
     - BENCH FAIL at output 1324 of the workload
   * - Testbench, reset and transfer sweep
     - Expected sets altered, reset offsets all on one side of the
       transfer, a stale word before each gap
     - BENCH FAIL naming the set, the sweep or the first wrong output
   * - Testbench, paused apply and fetch sweep
     - The apply lost, expected NCO words swapped, the write sweep started
       late
     - BENCH FAIL at output 1324, on the NCO word, or on the missing wait
       states

The testbench's own checks of apply limits, FLL correction and case files
were seen to fail in the same way; the bench's second round lists fifteen
such inputs in all.

On ``route6``'s final database ``scripts/check_occ_clocking.tcl`` failed
on a correct input: the tree builder had cloned a clock gate as
``clone_1_u_smp/u_timer/u_slot_gate/u_icg``, whose name matched no entry of
the script's table of domains. The script now takes a clone's expected
clock from the gate it was cloned from, and passes on that database. After
the change the bad inputs of its row above were made again from
``route6``'s final database by ``tests/occ/bad_clocking.tcl``, which moves
the pins in an odb session and writes a copy: ``u_occ_est/u_gate`` with SE on scan_en, one clk_est flop on the
raw port and one clk_smp flop on a clk_est tap, and
``clone_1_u_smp/u_timer/u_slot_gate/u_icg`` on a clk_est tap. Each failed
with exit 1, naming the gate, the two flops, and the clone with its
registers.
