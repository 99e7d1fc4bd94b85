Fourth full pass
================

Run ``route4``: ``make final`` at 12 threads from synthesis to a filled GDS
on the flow of commit 3f970d7 (the RTL of ``route3``), then a whole sign-off
run. Run ``route4w``: the same placement taken again from the clock trees
on the flow of commit 87741da, then a whole sign-off run. Run ``route4wh``:
``route4w``'s routed database taken again from ``hold_vt`` on the flow of
commit d1fdcd7, then a whole sign-off run. All three ran on a machine with
less load than the runs before, so their stage times are not comparable
with those of ``route3``.

Causes and changes
------------------

``route3`` left two targets that the sign-off tool does not judge open:
utilization at 56.6% against 56%, and clock insertion at 381 and 368 ps
against 350, of which 132 and 114 ps lay between the port and the OCC
output (``route3.rst``, ``cts3.rst``). ``route4`` changes three things in
the flow and nothing in the RTL:

- The core is 163.62 um by 245.43 um (3,030 sites by 909 rows; die
  167.62 um by 251.43 um), still 1.5:1 with the long edge west. The routed
  cells and SRAMs of ``route3`` (22,290 um2) fill 55.5% of it.
- Clock nets that drive no register, clock gate or SRAM (port nets and the
  tree above the leaves) route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``),
  whose resistance is 12 ohm/um against 19 on M5 and 46 on M2.
- Each fast port net, from the port buffer to the OCC gate, is on a wide
  non-default rule on M6 and M7 and has no repeater (the clk_est port
  buffer lies 120.1 um from its OCC, the clk_smp one 81.0 um).

In ``route4`` the wide rule was double width (64 nm) and double spacing.
Sign-off's DRC check found 20 markers of M6.W.3 ("M6 vertical width may
not be an even integer multiple of its minimum width"), in pairs at both
ends of short 64 nm M6 pieces on the two port nets. The kit's M6 and M7
minimum is 32 nm, so double width is illegal on both layers. ``route4w``
uses three times the minimum (96 nm), the narrowest legal width above
double, with 72 nm spacing, which the layers' spacing tables ask of any
wire wider than 33 nm (``flow/cts.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``route4`` (min)
     - ``route4w`` (min)
     - Result (``route4``)
   * - Synthesis
     - 2.3
     - (kept)
     - ABC 1.8 min in 12 groups
   * - Floorplan
     - 3.0
     - (kept)
     - grid check passes
   * - Global placement
     - 7.2
     - (kept)
     -
   * - Repair and detailed placement
     - 5.1
     - (kept)
     -
   * - Clock trees and repair
     - 19.8
     - 18.8
     - 9,965 repair cells (10,308 in ``route3``)
   * - Global route and repair
     - 12.4
     - 13.0
     - no overflow, 16.8% of capacity; setup -36.7 ps on 38 endpoints
       before repair, +1.1 ps after; 350 hold buffers (431)
   * - Detailed route
     - 28.2
     - 26.6
     - pin access 4.8 min, no violation
   * - ECO
     - 39.1
     - 47.5
     - whole reroute 23.2 min, no violation
   * - Routing fix, hold by threshold voltage
     - 2.9
     - 4.3
     - no net named; one register slowed
   * - Finishing and GDS
     - 7.4
     - 9.4
     -

ECO
---

``route4``:

.. code-block:: text

   eco: before slow  setup slack    18.0 ps, TNS      0.0 ps; hold slack    -2.8 ps, TNS     -4.5 ps
   eco: before fast  setup slack   266.1 ps, TNS      0.0 ps; hold slack    -4.8 ps, TNS    -17.7 ps
   eco: 4604 of 12414 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 18.0 before, 18.0 after
   eco: after  slow  setup slack    18.3 ps, TNS      0.0 ps; hold slack    16.5 ps, TNS      0.0 ps
   eco: after  fast  setup slack   272.7 ps, TNS      0.0 ps; hold slack     3.8 ps, TNS      0.0 ps

Against ``route3`` the routed design came to the ECO with setup met
(+18.0 ps against -31.4) and a quarter of the hold to repair (-17.7 ps of
TNS at FF against -78.6). After the whole reroute the worst FF hold
endpoint read +3.8 ps; ``hold_vt`` slowed its launching register
(``u_est/u_const/u_pair/g_lane[1].u_lane/ring[218]``) from LVT to RVT.

Sign-off of ``route4``
----------------------

``signoff run signoff/wrangel_tlc.toml -j 12 --record`` (commit 3f970d7,
24 minutes) passes every check but DRC:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 654 s
   FAIL  drc          3 of 4 items passed, 984 s
           fail rule/M6.W.3: 20 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (108.72, 166.48) in wrangel_tlc, (108.91, 166.48) in wrangel_tlc, (31.04, 75.86) in wrangel_tlc and 17 more; stock blocks have none
   PASS  routing      6 of 6 items passed, 1423 s
   SIGNOFF FAIL wrangel_tlc (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +18.3 ps at SS (+8.0 in ``route3``) and hold +0.2 ps at FF in
capture (+0.5), +6.1 ps in func and shift. Power at the workload is
95.4 mW. The OCC simulation with routed delays and the 16-chain shift
simulation pass on its final database.

Clock trees
-----------

``make clock-report`` on the final databases with sign-off's SS and FF
parasitics, func mode at SS with the late derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``route3``
     - ``route4``
     - ``route4w``
   * - Insertion clk_est / clk_smp (ps)
     - 350
     - 381.0 / 367.8
     - 357.8 / 343.9
     - 356.9 / 344.4
   * - Port to OCC output (ps)
     - 100
     - 132.1 / 113.5
     - 112.3 / 97.8
     - 110.9 / 98.4
   * - Skew up to the gates (ps)
     - 30.8
     - 62.1 / 88.0
     - 68.3 / 94.1
     - 68.0 / 94.0
   * - Skew up to the leaf buffers (ps)
     - 55.4
     - 58.6 / 59.7
     - 59.8 / 59.9
     - 59.4 / 59.8
   * - Skew up to the registers (ps)
     - 80
     - 63.1 / 60.6
     - 60.4 / 56.9
     - 62.0 / 57.0
   * - Utilization, cells and SRAMs over the core
     - 56%
     - 56.6%
     - 55.3%
     - 55.3%

In ``route4w`` the port-to-OCC stretch is 21.2 and 15.1 ps shorter than in
``route3`` and the insertion 24.1 and 23.4 ps, which is what the clock
layers and the port rule were for; against the 64 nm rule of ``route4``
the 96 nm one changes the stretch by -1.4 and +0.6 ps. clk_smp now meets
350 ps; clk_est misses it by 6.9 ps. The skew up to the clock gates grew by
6 ps on each domain against ``route3``, for a reason not looked into, and
is still two to three times its share of the budget. In
shift the insertion from scan_clk reads 387.7 and 375.7 ps. The SLVT share
is 24.0%. ``scripts/clock_layers.py`` on the final database of ``route4w``
measures the routed clock nets: of the 16.7 mm of wire in the 684 nets
above the leaves, 89% lies on M6 and M7, and 96% of the 38.8 mm in the
1,849 leaf nets on M2 to M4.

.. code-block:: text

   clock_layers: upper 684 nets, 16712 um: M2 150, M3 435, M4 627, M5 652, M6 5532, M7 9317
   clock_layers: leaf 1849 nets, 38785 um: M2 10717, M3 20591, M4 5990, M5 186, M6 360, M7 940

``route4w``
-----------

Against ``route4`` the global route read -42.9 ps of setup before repair
on 42 endpoints (-36.7 on 38) and +0.9 ps after, with 423 hold buffers.
Detailed routing left no violation. The ECO:

.. code-block:: text

   eco: before slow  setup slack    22.2 ps, TNS      0.0 ps; hold slack    -1.7 ps, TNS     -1.7 ps
   eco: before fast  setup slack   271.6 ps, TNS      0.0 ps; hold slack    -4.5 ps, TNS    -12.1 ps
   eco: 4604 of 12572 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 22.2 before, 22.2 after
   eco: after  slow  setup slack    17.7 ps, TNS      0.0 ps; hold slack    17.0 ps, TNS      0.0 ps
   eco: after  fast  setup slack   269.2 ps, TNS      0.0 ps; hold slack     1.2 ps, TNS      0.0 ps

``hold_vt`` slowed two lane registers from LVT to RVT. The whole sign-off
run (commit 87741da, -j 12, ``--record``, 29 minutes) passes DRC now and
every other check but one hold endpoint:

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 887 s
           fail hold/capture/FF: -0.000149 ns (at least 0), pwdata[9] to u_regs/est_shadow[6]$_SDFFE_PN0P_/D; 1 of 33849 endpoints miss, by 0.000149 ns in all
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  routing      6 of 6 items passed, 1726 s
   SIGNOFF FAIL wrangel_tlc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +17.7 ps at SS and power at the workload 95.4 mW. The OCC
simulation with routed delays and the 16-chain shift simulation pass on
its final database.

In capture the APB inputs are timed on scan_clk, which reaches the pclk
tree through seven delay buffers and the pclk mux, about 200 ps of derated
clock path; the flow's merged constraints time them on pclk. The same path
read +11.7 ps in the flow's constraints at FF with sign-off's parasitics,
so ``hold_vt`` (margin 5 ps) did not take it. ``hold_vt`` now takes every
path from an input port under 15 ps (``HOLD_VT_PORT_MARGIN``) and slows
the port's input buffer one flavour; here that is ``input226``, a BUFx2
LVT.

``route4wh``
------------

``make final`` on the build of ``route4w`` redid ``hold_vt`` and the
finishing stage only. The first try stopped on an assertion in OpenSTA's
``getProperty``: the stage read the start points of the first path search
after a second search had freed its path ends. It now reads them at once
(commit d1fdcd7). The stage then slowed ``input226`` besides the two lane
registers:

.. code-block:: text

   hold_vt: input226 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   hold_vt: round 1, 59 endpoints under 5.0 ps (15.0 ps from ports), 3 registers and port buffers slowed, 0 restored
   hold_vt: round 2, 55 endpoints under 5.0 ps (15.0 ps from ports), 0 registers and port buffers slowed, 0 restored

The 55 endpoints of the second round start at cells with no slower flavour
(RVT already) or at ports whose first cell is not a buffer, so the stage
changed nothing more. Its second count rests on OpenSTA's incremental
timing after the swaps, which ``route3`` found misleading; the figures
below come from sign-off.

The whole sign-off run (commit d1fdcd7, -j 12, ``--record``, 28 minutes)
passes every check:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  routing      6 of 6 items passed, 1676 s
   SIGNOFF PASS wrangel_tlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func and capture
     - +17.7
     - +185.2
     - +269.2
   * - Setup, shift
     - +290.9
     - +483.5
     - +553.6
   * - Hold, func
     - +27.5
     - +15.2
     - +5.2
   * - Hold, shift
     - +10.2
     - +9.9
     - +5.2
   * - Hold, capture
     - +24.7
     - +11.2
     - +1.7

Power at the workload is 95.4 mW (clock 18.2 mW, SRAMs 35.9 mW) and the
static IR drop 2.34%. Mutants are caught 28 of 30 and 19 of 20 in control
logic. Hold at FF in capture is met by 1.7 ps only. On the final database
the OCC simulation with routed delays passes at SS and FF and the shift
simulation flushes a pattern through all 16 chains. The clock figures
above were measured on ``route4w``'s final database; ``route4wh`` changed
no clock cell or wire. The layout picture (``doc/layout_route.png``) is
``route4wh``'s final database.

