First clock trees
=================

Run ``cts1``: the placed database of commit c96c2bd (RTL and flow as in
``place3``, 8 threads, 118,493 cells after placement) through ``make cts``
at commit abd0ae1. Figures are from ``make clock-report`` on the database
after the tree and its repair, with placement parasitics and M5 wire
estimates for the clock nets.

Style of tree
-------------

Both styles were built from the same placed database and measured before
padding and repair (func mode, SS, ps).

.. list-table::
   :header-rows: 1

   * - Style
     - clk_est insertion
     - clk_est register skew
     - clk_smp insertion
     - clk_smp register skew
   * - Own two-level trunk, stock builder below
     - 432
     - 136
     - 393
     - 133
   * - Stock builder from each OCC
     - 416
     - 87
     - 465
     - 91

The trunk's taps sit at cluster centres of 240 sinks, and the builder
balances each tap's subtree on its own, which leaves the taps 50 to 60 ps
apart. The stock builder was kept. Padding of shallow subtrees then
narrowed the register arrivals from 55 to 33 ps on clk_est and from 61 to
27 ps on clk_smp.

Hold after the tree
-------------------

The first repair, with a hold margin of 15 ps, found 15,322 endpoints and
was stopped after 11,500 buffers with 35 ns of hold TNS left. The worst
endpoints were crossings in shift, where the pclk tree on scan_clk arrived
about 260 ps before the fast trees:

.. code-block:: text

   hold: scan_clk>scan_clk:D   2324 worst -214.3  u_regs/shadow_control[15]/QN -> u_smp_cfg/pending_control[15]/D
   hold: scan_clk>scan_clk:SI 11943 worst -104.8  scan_in[0] -> u_smp/u_timer/rx_data_port[1]/SI
   hold: clk_est>clk_est:SI    9017 worst  -43.6

Three changes followed. Delay stages ahead of each mux's scan_clk input now
bring the three trees' mean scan_clk arrivals to 465, 477 and 469 ps. Scan
inputs get port buffers, since the repair adds no delay on a port's own
net. The margin is 5 ps over the constraints' 10 ps of hold uncertainty;
with 15 ps, 28,301 endpoints needed repair against 8,682 that missed.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless marked)
     - clk_est
     - clk_smp
     - Target
   * - Insertion, port to every register
     - 421.4
     - 472.3
     - 350
   * - Insertion at FF
     - 272.1
     - 304.7
     - 350
   * - Port to OCC output
     - 142.7
     - 119.4
     - 100
   * - Skew up to the registers
     - 67.1
     - 72.5
     - 80
   * - Skew up to the clock gates
     - 87.6
     - 173.8
     - 30.8
   * - Port register offset from the mean
     - none on ports
     - 1.4
     - 25

Repair after the tree added 10,885 hold buffers (3.7% of area) and resized
one cell for setup. The stage ends with setup WNS +9.9 ps and hold WNS
+4.1 ps over all clocks and both corners, 133,172 cells, 56.0%
utilization, and 27.9% of cells in SLVT (target 25%). The shift-mode
insertion, from the scan_clk port, is 479 and 498 ps at SS.

Open
----

Insertion misses 350 ps by 71 and 122 ps, and the skew up to the clock
gates misses its level budget: the gates hang at different depths of one
stock tree. The port-to-OCC stretch alone takes 119 to 143 ps, against 100
ps for the port buffer, OCC gate and mux. The SLVT share comes from
synthesis, which maps 30% of the cells to SLVT.
