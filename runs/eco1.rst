ECO trials on the first routed design
=====================================

Run ``eco1``: ``flow/eco.tcl`` on the routed database of ``route1``
(``5_3_fillcell.odb``, 8 threads), with repair on extracted parasitics, the
SRAM reclock and the SLVT swap switched on. Figures are from the stage's own
log lines.

What the repair does
--------------------

Extraction now runs on a copy of the database in which the nets that share
an instance's name and the port buffers named after a bus bit
(``input_scan_in[3]12596``) are renamed. Before that, 30 nets around those
buffers had no parasitics, and the worst shift hold path read -49.3 ps at
SS. With parasitics on every net it reads -3.9 ps.

.. code-block:: text

   eco: before slow  setup slack   -26.6 ps, TNS   -105.9 ps; hold slack    -3.9 ps, TNS    -15.4 ps
   eco: before fast  setup slack   279.0 ps, TNS      0.0 ps; hold slack   -16.2 ps, TNS   -628.7 ps
   eco: u_smp/u_hist/u_ram_a/u_macro/clk now clocked from clknet_leaf_2_smp_clk, above u_smp/u_hist/u_count_gate/u_icg

Setup repair needed one threshold-voltage swap (WNS to +4.1 ps at SS) and
hold repair 59 buffers (WNS to +5.0 ps with the 5 ps margin). Swapping SLVT
cells whose output slack exceeds 200 ps to LVT, in order of slack, took the
SLVT share from 27.8% to 24.0% (5,104 cells); the worst setup slack stayed
at -26.6 ps before repair, and no swapped cell fell below 100 ps and had to
go back. This swap changes no pin shape, so it needs no routing.

Incremental detailed route
--------------------------

Every incremental detailed route of the repaired database stopped with
DRT-1231, a pin without an access point, on a scan pin in the estimator
whose net the ECO had not touched:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Stopped on
   * - Changed nets only
     - 1,616
     - ``g_pair[0]...g_lane[1]...ring[330]`` SE, in the first optimization pass
   * - Same, after removing that net's wires
     - 1,617
     - ``head[7]`` SE and ``g_pair[2]...ring[261]`` SE
   * - Also every signal net of the 35,010 cells within 2 um of a changed cell
     - 39,885
     - ``taps_copy[57]`` SI and ``u_const...ring[133]`` SI, in the third
       optimization pass

Each round costs 14 minutes of pin access before routing starts. Removing
the named nets' wires cured each pin named, but the next round stopped on
others, so the retry is limited to two rounds and the repair stays off in
the flow (``ECO_REPAIR=0``). The stage keeps the renames, the SRAM reclock
and the SLVT swap, which need no routing.

Hold without routing
--------------------

A trial on the final database of ``route2`` swapped cells on hold-missing
paths to slower flavours (SLVT to LVT, LVT to RVT), at most one per path and
pass, where the cell kept 60 ps of setup slack. It swapped 60 cells in two
passes and left the worst hold at -13.1 ps, on a scan connection from a
register output to the next register's scan input. The worst setup slack
then read -3,062 ps, which was not explained then, so the swap was dropped
from the stage. The third pass traced such figures to OpenSTA's incremental
update after a master swap in the same session: a fresh session on the
written database showed setup unchanged (``route3.rst``).

Open
----

A whole detailed route along the existing guides after the repair
(``ECO_REROUTE=all``) avoids the incremental pin access, at the cost of
about 75 minutes of routing. Its first trial, on this database, was stopped
by mistake as its detailed route began; a second, on the database of
``route2``, had not finished when this record was written.
