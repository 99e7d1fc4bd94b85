First routing
=============

Run ``route1``: the database of ``cts1`` through ``make route eco final`` at
8 threads (commits abd0ae1 to the ECO stage's last change). Global routing
took 29 minutes and detailed routing 86 minutes (20.5 GB at its peak).

Global routing
--------------

.. code-block:: text

   M2  31.32%   M3  38.49%   M4  9.33%   M5  9.60%   M6  0.23%   M7  0.22%
   Total 17.21%, overflow 0 on every layer; wire 777,211 um; 132,456 nets

Repair at global route inserted 7 buffers for slew, repaired 19 setup
endpoints (22 Vt swaps, 3 upsizes) and inserted 358 hold buffers, all of
them on scan-chain links.

Detailed routing
----------------

The violations fell from 30,941 after the first pass to 3,156, 1,841, 50
and 8, and three remained through the last of 64 iterations: M4 spacing
between an SRAM's bit-0 read-data net and the neighbouring macro's
obstruction, at the west edge of the estimator's macro column and at the
history SRAMs. 572,326 um of wire and 1,224,178 vias.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_est/u_window/u_sums/u_macro net:u_est/u_window/ring_b_rdata\[0\]
       bbox = (147.1780, 161.9040) - (147.2020, 161.9520) on Layer M4

ECO on the routed database
--------------------------

The ECO stage extracts the routed wires in a session of its own and reads
the result into both corners. Before its repairs:

.. code-block:: text

   eco: before slow  setup slack   -26.6 ps, TNS   -105.9 ps; hold slack   -49.3 ps, TNS   -207.6 ps
   eco: before fast  setup slack   281.4 ps, TNS      0.0 ps; hold slack   -37.9 ps, TNS   -763.3 ps
   eco: before violations: max slew 30, max capacitance 0, max fanout 0

It also renames eight SRAM clock nets that shared their buffers' names, and
moves the two history SRAMs' clocks above u_smp/u_hist/u_count_gate, where
the tree stage had hung them below a clock gate (the equivalence check on
the database after the tree showed it). The first attempt stopped at the
incremental global route with GRT-0116 after 62 new buffers; the stage now
lets that route keep congested tiles and checks the detailed route instead.

With neither repair nor the SRAM clock moves, the stage wrote the routed
database with the nets renamed, and the figures after it equal those
before. ``make final`` then filled the design, wrote the final views and
streamed a GDS of 186 MB (the three SRAM kinds have no layout of their own
and are left empty). The flow's final report reads 1.97% of IR drop on VDD
and 1.69% on VSS with its own feed points.

Clock trees on the routed database
----------------------------------

``make clock-report`` on the final database with its extracted parasitics
(func mode, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_est SS
     - clk_est FF
     - clk_smp SS
     - clk_smp FF
     - Target
   * - Insertion, port to every register
     - 409.1
     - 264.9
     - 442.0
     - 289.6
     - 350
   * - Port to OCC output
     - 135.8
     - 84.2
     - 112.9
     - 70.1
     - 100
   * - Skew up to the clock gates
     - 84.6
     - 58.2
     - 174.2
     - 116.6
     - 30.8
   * - Skew up to the leaf buffers
     - 61.0
     - 47.1
     - 99.7
     - 69.5
     - 55.4
   * - Skew up to the registers
     - 65.3
     - 48.4
     - 97.4
     - 67.2
     - 80

The SLVT share is 27.8% (target 25%). The report's utilization line counted
filler cells (99.0%); it now leaves them out, and the routed areas are in
the freeze record.

Open after this run
-------------------

- Setup at SS misses by 26.6 ps (TNS 106 ps) and hold by 49.3 ps at SS
  and 37.9 ps at FF (TNS 832 ps), since the ECO stage's repair could not
  be routed. A run of the repair on this database reached +4.1 ps of setup
  and +5.0 ps of hold with 61 buffers before routing stopped.
- The detailed route of the ECO stage stops with DRT-1231 on
  ``u_est/u_lanes/g_pair[0].u_pair/g_lane[1].u_lane/ring[330]/SE``, a
  pin that the routing stage had reached.
- Three M4 spacing violations beside the SRAMs, 30 slew violations.
- The two history SRAMs are clocked below a clock gate.

Whole sign-off run
------------------

``signoff run signoff/wrangel_tlc.toml -j 6 --record`` on the final views
of this run took 60 minutes. It passed lock, design, bench, coverage, size,
mutants (26 of 30, 19 of 20), constrained, exceptions, sdc, clocks and
goals. Structure, crossings, placement, macros, grid, antenna, LVS (metal
traced to pins, since the kit has no LVS deck) and corners failed only on
pending rows with no failure left under them; those rows are now removed.
The run was not repeated with the new pending list. What stays open:

.. code-block:: text

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL output 813 is (-7645,7390) ...
   fail macros: 2 of 592 macro inputs differ from the synthesised netlist: u_smp.u_hist.u_ram_b.u_macro/clk, u_smp.u_hist.u_ram_a.u_macro/clk
   fail setup/func/SS: -0.026636 ns, u_est/u_window/step[3] to u_est/u_window/fresh[12]; 8 of 34330 endpoints miss
   fail hold/func/FF: -0.016172 ns, ... to u_smp/u_hist/u_ram_a/u_macro/wd_in[35]; 141 of 34154 endpoints miss
   fail hold/shift/SS: -0.050814 ns, scan_in[11] to u_solver/u_round/coefficient[0]/SI; 44 of 34321 endpoints miss
   fail slew/func/FF: 30 pins over; worst u_smp/u_delay/_815_/B 0.348 ns (at most 0.32)
   fail rules/Metal_Spacing/M4: 3
   fail rule/M6.W.2: 430 ... fail rule/V7.M7.EN.1: 55 (85 of 425 windows drawn)
   fail SS: 30 of 132820 loaded nets have no or partial parasitics: net12587, net12588, ...

Power and IR could not be judged, since the workload that gives their
activity fails on the final netlist. The project's bump-fed analysis of
the routed grid (``make ir-drop``, 50 um pitch, default activity) reads
2.60% on VDD and 3.01% on VSS. The OCC clocking check passes on the final
database (14 groups, 16,982 clock pins), and the shift simulation flushes
all 16 chains of the routed netlist.
