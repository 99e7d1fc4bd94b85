Eighth full pass: gate pads by their own delay, hold repair per mode
===================================================================

Run ``route8``: ``make final`` at 12 threads from the clock trees onwards,
on the placement of a rebuild of ``route7`` (synthesis to placement on an
empty build folder at commit 8af9f1f, the flow of ``route7``), with the
flow of commit 18f24e7, then a whole sign-off run and ``make own-checks``.

Why
---

``route7`` met every sign-off check, but the skew up to the leaf buffers
stayed at 64.3 and 65.5 ps against the level budget's 55.4, and hold at FF
in shift was met by 0.009 ps only, where the flow's own estimate read
+2.8 ps (runs/route7.rst).

The leaf level was read at the tree stage on the rebuild's padded tree
(placement parasitics, M5 clock wires, SS, late derate). The leaf buffers
of clk_est took their clock from 275.8 to 322.0 ps. The earliest were the
four leaves of ``u_est/u_hold/group_clk[31]``, whose 49 registers spread
over leaves about 60 um wide: a leaf stage of 40 to 52 ps against a median
of 30, and registers at 316 to 328 ps against the target of 343.8. The pad
rule measured a pad below a clock gate by the stage of the leaf buffers
under it, so a gated subtree needed a lag of three quarters of up to
52 ps before it took a pad, and none of these did. Across the tree the
leaf stage followed the leaf's width (correlation 0.84 on clk_est), but
the register spread, 316 to 351 ps, was the larger part.

Changes
-------

Commit 18f24e7:

- ``flow/cts_repair.tcl`` counts a pad below a clock gate as 20 ps
  (``gate_pad_ps`` in ``flow/clock_tree.tcl``), the delay of one BUFx8
  there, so a gated subtree that lags by 15 ps or more takes one.
- ``flow/hold_vt.tcl`` runs once for each mode, shift, capture and func,
  each in a session of its own under the mode's own SDC at both corners
  with the ECO's parasitics. Each session first holds the cells that the
  earlier sessions slowed to its own setup floor (30 ps) on fresh timing,
  so a swap made under shift's scan_clk still meets setup at speed, then
  slows the launching register of every path under 5 ps at FF (10 ps from
  an input port). The seven cells named by hand from ``route5``'s sign-off
  reports are no longer named.

Tree-stage trials
-----------------

Each trial ran the tree and padding sessions on the rebuild's placement at
4 threads; ``scripts/clock_report.tcl`` then read the padded database in
func mode with placement parasitics and M5 clock wires (SS, late derate,
ps, clk_est / clk_smp).

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion
     - Skew to gates
     - to leaf buffers
     - to registers
   * - flow of ``route7``
     - 351.0 / 323.4
     - 34.0 / 52.8
     - 67.8 / 62.2
     - 59.7 / 56.3
   * - leaves at most 25 um across (stock 50)
     - 348.2 / 323.4
     - 34.0 / 52.8
     - 67.8 / 62.2
     - 59.4 / 56.3
   * - gate pad counted as 20 ps (commit 18f24e7)
     - 351.0 / 323.4
     - 34.0 / 52.8
     - 55.7 / 56.7
     - 55.4 / 52.4
   * - the same, in this run at 12 threads
     - 351.0 / 323.4
     - 34.0 / 52.8
     - 55.7 / 49.6
     - 55.4 / 49.4
   * - gate pad counted as 15 ps
     - 353.3 / 331.4
     - 34.0 / 52.8
     - 55.7 / 56.1
     - 55.4 / 54.0
   * - 20 ps, and a pad at half a stage of lag (not three quarters)
     - 355.2 / 336.0
     - 34.0 / 52.8
     - 59.9 / 57.9
     - 58.1 / 58.3

Narrower leaves changed nothing at the leaf level, since the register
spread, not the leaf stage, sets it. The 15 ps count and the lower
threshold overshot more subtrees and raised the insertion.

``route8``
----------

The tree stage reported:

.. code-block:: text

   cts: clk_est pass 4, arrivals 323.4 to 347.8 ps (target 343.8), 0 subtrees padded
   cts: clk_smp pass 5, arrivals 298.2 to 322.0 ps (target 317.5), 0 subtrees padded
   cts: scan_clk pass 2, target 350.0 ps, mean arrivals u_occ_est 330.1, u_occ_smp 350.0, u_pclk_mux 342.8 ps

``route7``'s tree ended at 314.9 to 347.8 and 291.2 to 322.0 ps. Repair
after the tree added 7,586 cells. Global routing ended with no overflow
(16.75% of the resources used, 770 mm of wire) and added 337 hold
buffers. Detailed routing took 21.5 minutes and left no violation. The ECO
(30 minutes):

.. code-block:: text

   eco: before slow  setup slack    17.3 ps, TNS      0.0 ps; hold slack     3.2 ps, TNS      0.0 ps
   eco: before fast  setup slack   264.3 ps, TNS      0.0 ps; hold slack    -7.8 ps, TNS    -65.6 ps
   eco: 5284 of 12023 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 17.3 before, 17.3 after
   eco: after  slow  setup slack    14.6 ps, TNS      0.0 ps; hold slack    22.5 ps, TNS      0.0 ps
   eco: after  fast  setup slack   263.8 ps, TNS      0.0 ps; hold slack     4.1 ps, TNS      0.0 ps

``make final`` took 1 h 22 min from the clock trees to the GDS.

A first whole sign-off run on this database (hold repair of commit
18f24e7) passed, with hold at FF met by 1.93 ps in shift
(``rx_in_tdata[8]`` to ``u_smp/u_timer/rx_data_port[8]``), 3.66 ps in
capture (``pwdata[23]`` to ``u_regs/shadow_control[37]``) and 5.53 ps in
func. Both short paths start at an input port whose buffer is RVT
already, so slowing it by a flavour is not possible. The shift session of
``flow/hold_vt.tcl`` had read only 3.3 ps: under shift's case analysis
scan_en holds every functional clock gate's test enable at 1, OpenSTA then
passes no clock edge through the gate, and the gated registers were
untimed in that session. Commit f63b791 releases scan_en there and holds
the scan flops' SE pins at 1 instead; the session then read 2.7 ps and
slowed two more launching registers. The stage and the finishing stage
were run again with it:

.. code-block:: text

   hold_vt: shift, before, hold slack 2.7 ps fast, 22.7 ps slow; setup slack 291.2 ps
   hold_vt: shift, round 1, 7 endpoints under 5.0 ps (10.0 ps from ports), 2 registers and port buffers slowed, 0 restored
   hold_vt: capture, 2 cells slowed in earlier modes kept, 0 restored for setup
   hold_vt: capture, before, hold slack 3.9 ps fast, 24.7 ps slow; setup slack 14.7 ps
   hold_vt: capture, round 1, 10 endpoints under 5.0 ps (10.0 ps from ports), 1 registers and port buffers slowed, 0 restored
   hold_vt: func, 3 cells slowed in earlier modes kept, 0 restored for setup
   hold_vt: func, round 1, 0 endpoints under 5.0 ps (10.0 ps from ports), 0 registers and port buffers slowed, 0 restored

In func, test_mode low holds the OCC gates' enable in the same way, so the
fast registers are untimed in the func session; the capture session times
the same clock and data paths at speed.

The whole sign-off run after it (commit f63b791, -j 12, ``--record``,
21 minutes) ended ``SIGNOFF PASS wrangel_tlc: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, with the same figures
as the first run: the three slowed registers lie on none of the worst
paths.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``route7``
     - ``route8``
   * - Setup, SS
     - +18.7 ps
     - +14.65 ps
   * - Hold, FF shift
     - +0.009 ps
     - +1.93 ps
   * - Hold, FF capture
     - +2.5 ps
     - +3.66 ps
   * - Hold, FF func
     - +5.0 ps
     - +5.53 ps
   * - Clock slew, TT
     - 53.1 ps
     - 51.9 ps
   * - Power at the workload, TT (clock)
     - 97.1 mW (20.1)
     - 97.0 mW (20.0)
   * - Static IR drop, VDD and VSS
     - 2.34%, 1.98%
     - 2.34%, 1.98%
   * - Cell area
     - 18,163 um2
     - 18,155 um2

The worst setup path is the solver's workspace read
(``u_solver/u_work/u_macro/rd_out[55]`` to
``u_solver/u_round/coefficient[28]``), whose SRAM carries the 10% derate
of its typical-only view, so its slack is an estimate.

The clock report on the final database with sign-off's parasitics
(``make own-checks``; SS, ps, clk_est / clk_smp):

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Limit
     - ``route7``
     - ``route8``
   * - Insertion, func and capture
     - 350
     - 324.9 / 302.0
     - 324.3 / 302.1
   * - Port to the OCC output
     - 100
     - not read
     - 89.1 / 80.3
   * - Skew up to the gates
     - 30.8
     - 23.9 / 38.4
     - 22.8 / 37.8
   * - Skew up to the leaf buffers
     - 55.4
     - 64.3 / 65.5
     - 63.4 / 66.9
   * - Skew up to the registers
     - 80
     - 67.9 / 61.4
     - 67.5 / 62.6
   * - Insertion from scan_clk in shift
     - 350
     - 313.6 / 326.2
     - 313.5 / 326.4
   * - SLVT share, utilization
     - 25%, 56%
     - 24.0%, 54.9%
     - 24.0%, 54.9%

At FF every insertion figure is under 225 ps, the clk_smp gates read
29.7 ps and every register skew is under 50 ps. The four-state
simulation, the OCC simulation on RTL and with routed delays, the OCC
clocking check and the shift simulation through all 16 chains pass; the
clock report fails on the three SS figures above their limits. The layout
picture (``doc/layout_route.png``) is ``route8``'s final database.

The gate pad gained at the tree stage (leaf buffers 55.7 / 49.6 against
67.8 / 62.2 ps) but not on the routed wires. The leaf buffers were read
again on the final database with sign-off's parasitics: clk_est's leaf
buffers take their clock from 249.7 to 292.0 ps and its registers from
283.2 to 324.3 ps, a spread of 41 ps where the tree stage had estimated
24. The earliest clk_est leaves are now those of
``u_est_cfg/snapshot_clk``, the latest those of register taps with several
pads. On clk_smp one pad below a gate drives 32 registers as its own leaf
and takes its clock at 229.1 ps, 17 ps before the next leaf buffer. The
pads are sized on placement estimates, and routing moves the arrivals of
padded and unpadded subtrees by different amounts.

What stands
-----------

- The skew up to the leaf buffers, 63.4 and 66.9 ps against 55.4, and up
  to the clk_smp gates, 37.8 ps against 30.8. Closing it needs the pads
  set on routed parasitics, as a clock ECO on the routed database; that
  is not built.
- Hold at FF is met by 1.93 ps in shift and 3.66 ps in capture, on paths
  from input ports whose buffers are RVT already; more margin there needs
  a delay cell and new routing.
- The func session of the hold repair does not time the fast registers
  (see above); the capture session stands in for it.
