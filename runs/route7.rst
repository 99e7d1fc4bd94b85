Seventh full pass: scan_clk port place, SLVT clock gates, relays
=================================================================

Run ``route7``: ``make final`` at 12 threads on an empty build folder
(synthesis onwards) on the flow of commit 9071e90, then a whole sign-off
run and ``make own-checks``. Tree variants were first judged at the tree
stage in scratch builds from ``route6``'s placed database and from this
run's own; they are below.

Why
---

``route6`` met every sign-off check but left three figures of the clock
plan unmet (runs/route6.rst, "What stands"): the insertion from scan_clk in
shift (365.3 and 370.2 ps against 350), the clk_smp gates (51.5 ps against
the 30.8 ps share of the level budget, two of them 35 and 25 ps early) and
the skew up to the leaf buffers (70.4 and 68.5 ps against 55.4). The
scan_clk path to each OCC mux took 125 and 141 ps against 92 and 79 from
the fast ports: the scan_clk port stood at 63 um on the south edge, about
188 um of wire from the estimator's OCC.

Changes
-------

Commits 551bbed, f4d9f7b and 9071e90, in ``flow/floorplan.tcl``,
``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/clock_tree.tcl``:

- The scan_clk port stands at 119.5 um on the south edge, about under the
  estimator's OCC; pclk and presetn stay at 62 to 67 um.
- Both OCC muxes take scan_clk straight off the port net, without a
  buffer of their own; only the pclk mux keeps one.
- The functional clock gates are ICGx5 on SLVT (``gate_cell`` in
  ``flow/clock_tree.tcl``). At the tree stage on ``route6``'s placement
  this took 7.2 ps (clk_est) and 12.7 ps (clk_smp) off the gate stage.
- A far gate tap (gates more than 60 um from their tap after the builder)
  keeps its feed from the trunk's root, now through two BUFx16f relays on
  the trunk's wide rule (``CTS_FAR_TAP_RELAYS``, default 2), so that its
  gates no longer arrive 25 to 35 ps before the others.
- The scan_clk balance takes back a tree's delay stages unless they halve
  its distance from the target. The first tree stage of this run gave the
  clk_est tree a BUFx4 stage of 40 ps behind the long port net, which left
  it 19.9 ps late where it had been 20.1 ps early.

Tree-stage trials
-----------------

Each trial ran the tree and padding sessions on a placed database;
``scripts/clock_report.tcl`` then read the padded database in func mode
with placement parasitics and M5 clock wires (SS, late derate, ps,
clk_est / clk_smp). These estimates read about 25 ps above the routed
design with sign-off's parasitics (``route6``: 358.5 against 332.5 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Insertion
     - Skew to gates
     - to leaf buffers
     - to registers
   * - flow of ``route6``
     - ``route6``
     - 358.5 / 335.6
     - 35.1 / 46.9
     - 70.0 / 65.5
     - 61.4 / 61.2
   * - A: gate subtrees flattened, far tap not raised, SLVT gates
     - ``route6``
     - 351.3 / 312.2
     - 35.2 / 57.0
     - 69.6 / 65.5
     - 61.5 / 59.0
   * - B: as A, not flattened
     - ``route6``
     - 351.3 / 320.0
     - 35.2 / 57.0
     - 69.6 / 59.5
     - not read
   * - D: far tap through two relays, SLVT gates (commit 551bbed)
     - ``route6``
     - 351.3 / 320.8
     - 35.2 / 42.7
     - not read
     - not read
   * - D, before the balance fix
     - ``route7``
     - 350.9 / 323.4
     - 34.0 / 52.8
     - 67.8 / 62.2
     - 59.7 / 56.3
   * - E: as D, leaf buffers sized by their register load
     - ``route7``
     - not read
     - not read
     - 67.8 / 63.8
     - not read

Flattening the gate subtrees lowered only the clk_smp insertion, which
the scan_clk balance gives back in shift, and raised the clk_smp leaf
skew by 6 ps, so it was dropped. Sizing the leaf buffers by their load
gained nothing and was dropped too.

The leaf level was read on ``route6``'s final database with sign-off's
parasitics: a gated subtree has few heavy leaves (a gate drives four leaf
buffers of about 25 registers each, a stage of about 50 ps), a register
tap has a first level with about 14 light leaves (about 30 ps a stage).
The leaf buffers of clk_est arrive from 250.8 to 301.5 ps; the pads below
the trunk equalise registers, not leaf buffers, so the two kinds of leaf
part by their stage difference.

On this run's tree the shift estimate reads 342.5 ps for the clk_est tree
(scan_clk to its OCC 96.6 ps) and 363.8 ps for the clk_smp tree (129.4 ps;
its leg from the port is now about 156 um, the longer of the two).

``route7``
----------

The tree stage reported:

.. code-block:: text

   cts: clk_est trunk of 3 levels (splits 2 2 1), 20 inner buffers, 32 leaf groups
   cts: clk_smp trunk of 2 levels (splits 2 2), 4 inner buffers, 16 leaf groups
   cts: 140 root buffers of the builder below taps and gates removed
   cts: clock_gate_tap_smp_12_0, gates up to 116 um away, fed from clock_root_smp through 2 relays in place of clock_branch_smp_1_3
   cts: clk_est pass 4, arrivals 314.9 to 347.8 ps (target 343.8), 0 subtrees padded
   cts: clk_smp pass 5, arrivals 291.2 to 322.0 ps (target 317.5), 0 subtrees padded
   cts: scan_clk pass 2, target 349.8 ps, mean arrivals u_occ_est 329.7, u_occ_smp 349.8, u_pclk_mux 342.8 ps
   cts: scan_clk, u_occ_est at 369.7 ps with 1 stages, 19.8 ps from the target against 20.1 before: stages taken back

Repair after the tree added 7,618 cells. Global routing ended with no
overflow on any layer (16.8% of the resources used, 770 mm of wire) and
added 323 hold buffers. Detailed routing took 23 minutes and left no
violation. The ECO (30 minutes):

.. code-block:: text

   eco: before slow  setup slack    15.5 ps, TNS      0.0 ps; hold slack    10.2 ps, TNS      0.0 ps
   eco: before fast  setup slack   266.3 ps, TNS      0.0 ps; hold slack    -8.3 ps, TNS    -76.2 ps
   eco: 5321 of 12014 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 15.5 before, 15.5 after
   eco: after  slow  setup slack    18.7 ps, TNS      0.0 ps; hold slack    21.6 ps, TNS      0.0 ps
   eco: after  fast  setup slack   267.1 ps, TNS      0.0 ps; hold slack     2.8 ps, TNS      0.0 ps

``make final`` took 1 h 38 min from synthesis to the GDS on an empty build
folder.

The whole sign-off run (commit 9071e90, -j 12, ``--record``, 21 minutes)
ended ``SIGNOFF PASS wrangel_tlc: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Setup +18.7 ps (SS); hold, worst
+0.009 ps at FF in shift (+2.5 ps FF capture, +5.0 ps FF func, +21.6 ps SS
shift); clock slew 53.1 ps (limit 60); power at the workload 97.1 mW
(clock 20.1 mW); static IR drop 2.34% VDD, 1.98% VSS; cell area 18,163 um2.

The clock report on the final database with sign-off's parasitics
(``make own-checks``; SS, ps, clk_est / clk_smp):

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Limit
     - ``route6``
     - ``route7``
   * - Insertion, func and capture
     - 350
     - 332.5 / 308.9
     - 324.9 / 302.0
   * - Skew up to the gates
     - 30.8
     - 23.0 / 51.5
     - 23.9 / 38.4
   * - Skew up to the leaf buffers
     - 55.4
     - 70.4 / 68.5
     - 64.3 / 65.5
   * - Skew up to the registers
     - 80
     - 71.2 / 65.8
     - 67.9 / 61.4
   * - Insertion from scan_clk in shift
     - 350
     - 365.3 / 370.2
     - 313.6 / 326.2
   * - SLVT share, utilization
     - 25%, 56%
     - 24.0%, 54.8%
     - 24.0%, 54.9%

At FF every insertion figure is under 225 ps and every register skew
under 51 ps; the clk_smp gates read 30.2 ps. The four-state simulation,
the OCC simulation on RTL and with routed delays, the OCC clocking check
and the shift simulation pass; the clock report fails on the three SS
figures above the limits. The layout picture (``doc/layout_route.png``) is
``route7``'s final database.

What stands
-----------

- The skew up to the leaf buffers, 64.3 and 65.5 ps against 55.4: heavy
  leaves below gates against light leaves below register taps, as read
  above; not mended.
- The clk_smp gates, 38.4 ps against 30.8 (was 51.5).
- Hold at FF in shift is met by 0.009 ps only; the flow's own estimate
  read +2.8 ps. Any change to the routed database needs a hold pass.
- The scan_clk insertion now meets 350 ps in both trees.
