Routed ECO with a whole reroute
===============================

Run ``eco2``: ``flow/eco.tcl`` on the filled database of ``route2`` with
``ECO_REPAIR=1 ECO_REROUTE=all`` and a hold margin of 5 ps, at 6 threads,
followed by the finishing stage and a whole sign-off run (``signoff run``,
6 jobs). The flow files were those of commit 99edfdd.

Repair and routing
------------------

On the extracted parasitics the repair found no setup miss and 1,282 hold
endpoints under the 5 ps margin, and inserted 186 hold buffers. Every
signal wire was then removed and the design routed again along the
existing guides. The route took 1 h 19 min (17 min of pin access) and
ended with no violation, after 30,474 in the first pass. The whole stage
took 1 h 54 min.

.. code-block:: text

   eco: before slow  setup slack    26.4 ps, TNS      0.0 ps; hold slack    -3.0 ps, TNS    -18.0 ps
   eco: before fast  setup slack   277.9 ps, TNS      0.0 ps; hold slack   -13.2 ps, TNS   -507.9 ps
   eco: detailed route left 0 violations (0 before), 0 nets over the antenna ratio
   eco: 4615 of 12653 candidates swapped to LVT, 0 restored; SLVT share 24.0%; setup slack 26.4 before, 26.6 after
   eco: after  slow  setup slack    21.9 ps, TNS      0.0 ps; hold slack    10.5 ps, TNS      0.0 ps
   eco: after  fast  setup slack   280.2 ps, TNS      0.0 ps; hold slack    -0.4 ps, TNS     -0.4 ps

The new routes moved hold by up to 5.4 ps against the repair's estimate,
which left one endpoint at -0.4 ps.

Sign-off
--------

The whole run took 72 min and passed every check except ``rtl`` (the
seven merged registers of ``rtlcheck1``, unchanged RTL) and hold. DRC,
LVS, routing, electrical, gate-level simulation and equivalence pass on the
rerouted database. Of the violating paths in the sign-off's hold reports,
all but one start at an input port (``rx_in_*``, ``pwdata*`` and, in shift,
two ``scan_in`` ports). The one register path is the ring register that the
ECO left at -0.4 ps. The worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst hold (ps)
     - Endpoints
     - Worst path
   * - func FF
     - -1.3
     - 4
     - ``rx_in_tdata[11]`` to ``u_smp/u_timer/rx_data_port[11]``
   * - shift SS
     - -2.6
     - 12
     - ``pwdata[20]`` to ``u_regs/shadow_control[34]``
   * - shift FF
     - -5.1
     - 24
     - ``rx_in_tdata[11]`` to ``u_smp/u_timer/rx_data_port[11]``
   * - capture TT
     - -2.6
     - 12
     - ``pwdata[20]`` to ``u_regs/shadow_control[34]``
   * - capture FF
     - -9.8
     - 21
     - ``pwdata[20]`` to ``u_regs/shadow_control[34]``

Against ``route2`` (-14.5 ps in shift, 282 endpoints, nearly all between
registers) the register paths meet hold but for that one. Setup is met
everywhere (+21.9 ps at SS).

Cause of the port misses
------------------------

In shift and capture the mode constraints time the APB ports, and in shift
every functional port, against the mean scan_clk arrival, because the
trees then run on scan_clk. The flow's constraints time these ports
against their functional clocks (pclk, clk_smp), so no repair stage sees
the scan_clk reference. In capture the scan_clk reaches only the pclk tree,
through the delay stages that balance it in shift, so the reference
register and the capturing register share less of their clock path, and
the 5% derates on the rest cost the APB ports more than in func.

Two ways to show the repair these paths were tried in separate sessions on
this database, and neither went into the flow:

- Adding the scan_clk references for the minimum delays (``-add_delay``)
  to the flow's constraints reads ``rx_in_tdata[11]`` at -7.2 ps at FF
  (shift sign-off -5.1 ps), so it covers shift, but ``pwdata[20]`` at
  +6.4 ps (capture sign-off -9.8 ps), since the reference register it picks
  lies in a fast tree. The capture case needs a reference register in the
  pclk tree.
- Applying each test mode's case analysis in the ECO for one more hold
  repair fails on removing the references afterwards: the constraint
  wrapper refuses, because OpenSTA crashes later when an input delay with a
  reference pin is deleted.

The fix that remains is in the flow's constraints, from the next
synthesis on: scan_clk references for the minimum delays of the functional
ports, with a pclk-tree register as the reference for the APB ports.

Result for the flow
-------------------

The whole reroute after the repair is the only ECO route that has finished
on this design, so the ECO stage now runs it (``ECO_REROUTE=all``), with a
hold margin of 10 ps to cover the reroute's change.
