RTL freeze
==========

The RTL was frozen at the state of commit 1d051e7. Later changes to
``rtl/`` need a reason from a report, a review or a failing test, named in
the commit. One such change followed, described below.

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

Changes after the freeze
------------------------

The ``rtl`` check of ``route2`` found 164 register bits and 8 SRAM inputs
whose next states it could not pair with the RTL, while every bench run
passed on that netlist. They trace to seven registers that synthesis merged
into an equal register, removed as a constant, or absorbed into a lookup
(run record ``rtlcheck1``). With that report as the reason, commit 93418d6
removes each pair in the RTL without a change of function:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``canceller.sv``
     - The first operand select is ``slot_phase[1]``, which it always equalled
   * - ``fll.sv``
     - The proportional step keeps 32 bits and takes its sign from the
       integral step
   * - ``fp_recip.sv``
     - The divisor's leading one is a constant, not a register bit
   * - ``window_unit.sv``
     - Only the low 48 bits of the fresh sum are registered; the sign comes
       from the kept sign copy
   * - ``est_fifo.sv``
     - Both Gray pointers hold six bits, and bit 6 of the binary count goes
       to the synchronisers
   * - ``solver.sv``
     - The chain tag of a Y issue is taken from its valid bit, and the row
       offset of the lower triangle is computed as ``n(n+1)/2``

The bench passes on the changed RTL (18 of 18 items, workload figures
unchanged). ``route3`` is the first run on it.
