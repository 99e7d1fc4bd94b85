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
