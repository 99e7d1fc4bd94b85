Ninth full pass: the outline at 56%
===================================

Run ``route9``: ``make signoff`` at 12 threads in a clean clone of commit
1317d5d with ``build/`` linked to an empty folder, from synthesis to the
whole sign-off and ``make own-checks``. The clone was brought to commit
5cf5796 before its own-checks step, which changed no stage input (the
stamps of every stage stayed). A second ``make signoff`` in the same build,
at commit 4849972, ran the new hold-buffer stage, the finishing stage,
sign-off and the own checks again.

Why
---

The limits gained a goal of at most 41,400 um2 of die, the outline at 56%
of the 22,056 um2 of routed cells, taps and SRAMs of ``route8``. ``route8``
passed sign-off on a die of 42,144.7 um2 (54.9% utilization), so the goal
failed on it. The project's clock report also judged the level split of
the skew, an allocation for building the tree, as if it were a target, and
judged utilization as a ceiling.

Changes
-------

- Commit 1317d5d: core 161.46 um by 242.19 um (2,990 sites by 897 rows),
  die 165.456 um by 248.13 um (41,054 um2). The floorplan script finds the
  north and east edges from the core, so the SRAMs, channels, pins and
  trunk follow without other edits. Every pin segment still fits its edge.
- Commit ecbdb9a: the clock report judges the specification's targets
  (insertion to every flop and clock gate, OCC included, register skew,
  SLVT share, utilization of at least 56%) and prints the level figures,
  the port-to-OCC share and the port-register offsets against their
  allocations.
- Commit 4849972: the hold-buffer stage, after the first sign-off below.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route8``
     - ``route9``
   * - Placed WNS at SS with OCV, clk_est / clk_smp (``make place-timing``)
     - +40.1 / +3.5 ps
     - +51.8 / -11.4 ps (3 endpoints)
   * - Utilization after global placement
     -
     - 52.5%
   * - Densest region after global placement (MAC lanes, window)
     - 56.4% (``place3``)
     - 56.4%
   * - Tree stage arrivals, clk_est / clk_smp
     - 323.4 to 347.8 / 298.2 to 322.0 ps
     - 318.9 to 345.9 / 299.2 to 323.4 ps
   * - Cells added by repair after the tree
     - 7,586
     - 7,306
   * - Setup and hold after the tree (flow's view)
     -
     - +1.15 ps, +4.66 ps
   * - Global route overflow, resources used, wire
     - 0, 16.75%, 770 mm
     - 0, 17.20%, 768 mm
   * - Hold buffers at global route
     - 337
     - 251
   * - Detailed routing violations
     - 0
     - 0

The three placed misses on clk_smp start at
``u_smp/u_cancel/slot_phase[0]`` and end in the canceller's multipliers
after 25 or 26 levels, within the stage limit of -51 ps, and repair after
the tree met them. Every region stayed under 65% (sample path 46.9%,
solver 47.7%, registers 44.9%).

The ECO read:

.. code-block:: text

   eco: before slow  setup slack    20.8 ps, TNS      0.0 ps; hold slack     1.4 ps, TNS      0.0 ps
   eco: before fast  setup slack   272.4 ps, TNS      0.0 ps; hold slack   -11.1 ps, TNS   -132.5 ps
   eco: 5269 of 11904 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 20.8 before, 20.8 after
   eco: after  slow  setup slack    20.6 ps, TNS      0.0 ps; hold slack    23.8 ps, TNS      0.0 ps
   eco: after  fast  setup slack   272.2 ps, TNS      0.0 ps; hold slack     3.3 ps, TNS      0.0 ps

First sign-off
--------------

The first ``make signoff`` took 2 h 8 min from the empty folder. Sign-off
ended ``SIGNOFF FAIL wrangel_tlc (not signed off): 27 passed; failed:
slack``, with two hold misses at FF, both from input ports:

.. code-block:: text

   fail hold/shift/FF: -0.000262 ns (at least 0), rx_in_tdata[0] to u_smp/u_timer/rx_data_port[0]$_DFF_P_/D; 1 of 34302 endpoints miss
   fail hold/capture/FF: -0.001552 ns (at least 0), psel to u_regs/active$_SDFFE_PP0P_/D; 1 of 33850 endpoints miss

The goals check passed with the die at 41,054.6 um2. The own checks all
passed, the clock report among them with 56.4% utilization.

The port buffers on both paths are RVT already, so ``hold_vt`` could not
slow them: its shift session read -2.7 ps before and slowed four other
port buffers and one register, and 67 endpoints stayed under the margin.
In shift the inputs are timed against scan_clk's mean arrival over all
three trees, and the clk_smp tree takes scan_clk about 23 ps after the
clk_est tree (mean arrivals 350.4 and 327.4 ps at the tree stage), so
every clk_smp port register lies later than the reference and its hold
slack is smaller by as much. ``route8`` had the same structure and kept
1.93 ps.

The fix is a stage after ``hold_vt`` (``flow/hold_buffer.tcl``, commit
4849972). A session for each of shift and capture lists the paths from an
input port under 10 ps of hold at FF under the mode's own constraints,
and one more session puts a BUFx2 RVT (about 12 ps at FF) ahead of each
endpoint for each 10 ps missing, legalises the buffers around the locked
cells, and routes the touched nets again. The listing reads about 1.6 ps
below sign-off (-1.87 ps against -0.26 ps on ``rx_in_tdata[0]``), so a
margin of 10 ps leaves room on both.

Second sign-off
---------------

The second ``make signoff`` (45 min) ran only the hold-buffer stage
(15 min), the finishing stage, sign-off and the own checks:

.. code-block:: text

   hold_buffer: shift, 67 port paths under 10 ps
   hold_buffer: capture, 21 port paths under 10 ps
   hold_buffer: u_smp/u_timer/rx_data_port[0]$_DFF_P_/D, -1.87 ps, 2 buffers
   hold_buffer: u_regs/active$_SDFFE_PP0P_/D, -1.73 ps, 2 buffers
   hold_buffer: 78 buffers ahead of 72 endpoints
   hold_buffer: 150 nets to route again
   hold_buffer: detailed route left 0 violations, 0 nets over the antenna ratio

The incremental route of the 150 nets ran without DRT-1231 and took
6.3 minutes. Sign-off then ended ``SIGNOFF PASS wrangel_tlc: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``, and
``make own-checks`` passed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``route8``
     - ``route9``, first
     - ``route9``, second
   * - Die area (goal at most 41,400 um2)
     - 42,144.7 um2
     - 41,054.6 um2
     - 41,054.6 um2
   * - Utilization
     - 54.9%
     - 56.4%
     - 56.4%
   * - Setup, SS
     - +14.65 ps
     - +20.64 ps
     - +20.64 ps
   * - Hold, FF shift
     - +1.93 ps
     - -0.26 ps
     - +5.83 ps
   * - Hold, FF capture
     - +3.66 ps
     - -1.55 ps
     - +5.83 ps
   * - Hold, FF func
     - +5.53 ps
     - +5.83 ps
     - +5.83 ps
   * - Clock slew, TT
     - 51.9 ps
     - 40.2 ps
     - 40.2 ps
   * - Power at the workload, TT (clock)
     - 97.0 mW (20.0)
     - 96.9 mW (19.9)
     - 96.9 mW (19.9)
   * - Static IR drop, VDD and VSS
     - 2.34%, 1.98%
     - 2.14%, 1.89%
     - 2.14%, 1.89%
   * - Cell area
     - 18,155 um2
     - 18,144 um2
     - 18,150 um2

The worst hold path at FF is now the same in every mode,
``u_smp_cfg/live_control[40]`` to ``u_smp_cfg/pending_control[40]`` on its
scan input, and no path from an input port is among the 15 worst of any
mode. Flat timing in the views' read-back gives the port paths at FF in
func 22.2 ps (rx_in), 19.8 ps (tx_ref) and 19.8 ps (APB inputs) of hold.
The worst setup path is the solver's workspace read
(``u_solver/u_work/u_macro/rd_out[55]`` to
``u_solver/u_round/coefficient[26]``), whose SRAM carries the 10% derate
of its typical-only view, so its slack is an estimate.

The clock report on the final database with sign-off's parasitics (SS,
ps, clk_est / clk_smp). Insertion, register skew, SLVT share and
utilization are judged; the rest are allocations, printed only.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Bound
     - ``route8``
     - ``route9``
   * - Insertion to every flop and gate, func and capture
     - 350
     - 324.3 / 302.1
     - 321.3 / 298.6
   * - Insertion from scan_clk in shift
     - 350
     - 313.5 / 326.4
     - 309.6 / 320.8
   * - Register skew, every mode
     - 80
     - 67.5 / 62.6
     - 67.8 / 60.2
   * - Port to the OCC output (allocation)
     - 100
     - 89.1 / 80.3
     - 87.6 / 80.0
   * - scan_clk to the OCC output in shift (allocation)
     - 100
     - not read
     - 75.7 / 102.0
   * - Skew up to the gates (allocation)
     - 30.8
     - 22.8 / 37.8
     - 24.1 / 37.4
   * - Skew up to the leaf buffers (allocation)
     - 55.4
     - 63.4 / 66.9
     - 62.5 / 65.8
   * - Port registers from the mean, clk_smp (allocation)
     - 25
     - 12.5
     - 7.7
   * - SLVT share, utilization
     - at most 25%, at least 56%
     - 24.0%, 54.9%
     - 24.0%, 56.4%

At FF every insertion figure is under 216 ps and every register skew
under 46 ps. The four-state simulation, the OCC simulation on RTL and with
routed delays at SS and FF, the OCC clocking check and the shift
simulation through all 16 chains pass. The layout picture
(``doc/layout_route.png``) is this run's final database.

What stands
-----------

- The level split overruns its allocation at the leaf buffers of both
  trees, for the cause given in ``route8``: the pads below the trunk are
  set on placement estimates. A clock ECO on routed parasitics is not
  built.
- It overruns at the clk_smp gates too (37.4 ps). The gates' late arrivals
  at SS, read on the final database with sign-off's SS parasitics, run
  from 171.3 ps (``u_smp/u_env/u_near_gate``) to 198.4 ps
  (``u_smp/u_timer/u_slot_gate``). The builder cloned the slot timer's
  gate to the north edge, and the gate tap ``clock_gate_tap_smp_12_0``
  then serves the gate at y = 40 um, its clone at y = 237 um and the
  filter's three gates at y = 150 um through two relays, so its far end
  comes 12 ps after the latest gate on any other tap (186 ps).
- scan_clk takes 102.0 ps to the clk_smp OCC's output in shift, over the
  100 ps allocation, with the port under the estimator's OCC; the
  insertion from scan_clk, 320.8 ps, meets its target.

Rebuild from an empty folder
----------------------------

A single ``make signoff`` at 12 threads in a new clean clone of commit
370c0bf (the flow of 4849972), with ``build/`` linked to an empty folder,
took 2 h 26 min beside the release run and CI. It ended ``SIGNOFF PASS
wrangel_tlc: 28 passed`` and ``own-checks: PASS``, and every sign-off
figure equals the second pass above but the RTL simulation's run time;
``runs/signoff.csv`` came out unchanged.
