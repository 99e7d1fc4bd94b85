RTL freeze
==========

The RTL is frozen at the state of commit 1d051e7, unchanged since. Later
changes to ``rtl/`` need a reason from a report, a review or a failing
test, named in the commit.

The first full pass (``cts1``, ``route1``) called for no change to the RTL.
The netlist simulation failure that it found was a bench variable (see the
verification plan), the clock insertion and the SLVT share are matters of
the tree and of synthesis, and the SRAM clocks below a clock gate came from
the tree stage.

Outline
-------

Areas of the routed database of ``route1`` (commit 8be6222), fillers left
out:

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
     - Area (um2)
   * - Standard cells (logic, tree, repair)
     - 133,536
     - 18,189
   * - Well taps and ties
     - 4,548
     - 136
   * - SRAMs
     - 7
     - 3,765
   * - Total
     -
     - 22,090

At 56% utilization these need 39,446 um2. A rectangle of 1.5 to 1 with
its long edge west is then 162.2 um wide and 243.2 um tall. The core of the
floorplan is 162 um by 243 um (39,366 um2), which gives 56.1%, so the
outline stands.

Not settled by this pass
------------------------

The ``rtl`` check of the sign-off tool reports 102 register bits of the
canceller's two multipliers (``u_smp/u_cancel/u_multiplier0`` and
``u_multiplier1``) whose next states differ from the RTL, on the database
after the tree, while the equivalence with the synthesised netlist holds
and the bench passes on that netlist from random starts. Whether this is a
difference in the RTL's reading or in the netlist has not been found yet.
If it is the RTL, the fix is a change with this report as its reason.
