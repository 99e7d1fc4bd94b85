Power at the tree stage
=======================

Run ``cts4`` judged the power changes of release 1.1 at the tree stage,
before any of them was routed. Each trial built the design to the end of
the tree stage (``4_1_cts.odb``, after timing repair and detailed placement)
and read it with ``scripts/power_estimate.tcl``: typical libraries,
wires estimated from the placement (clock nets on M5), and the pin activity
of ``route9``'s sign-off workload by pin name. Pins that the activity does
not name, new tree buffers among them, take the activity that OpenSTA
propagates. The clock report ran on the same databases with estimated
wires. The same method on ``route9``'s own tree-stage database gives
86.0 mW against sign-off's 85.0 mW for the instances on the routed design
(62.0 against 61.0 mW outside the SRAMs).

The estimate keeps two things of ``route9``. A register put behind a new
gate keeps its old clock-pin activity, so the new register gates are not
credited, and every SRAM clock pin keeps its full clock rate, so the SRAM
gates are not credited either. The SRAM saving follows from the power
record (``power1``, 20.9 mW on the typical views), and only sign-off's
workload on the final netlist measures the rest.

.. list-table:: Tree-stage estimates at the workload, TT (mW), and clock report at SS with estimated wires
   :header-rows: 1

   * - Trial
     - Clock
     - Flops
     - Logic
     - Outside SRAMs
     - Insertion clk_est, clk_smp (shift)
     - Register skew clk_est
     - Utilization
   * - ``route9``'s tree
     - 21.2
     - 19.5
     - 21.3
     - 62.0
     - 347.6, 363.4 ps
     - 56.3 ps
     - 55.6%
   * - B: SRAM gates, no dummy loads
     - 17.3
     - 19.5
     - 21.8
     - 58.6
     - 347.1, 363.7 ps
     - 68.9 ps
     - 55.1%
   * - A: as B, leaf clusters of up to 16 within 40 um
     - 13.8
     - 19.5
     - 21.7
     - 55.0
     - 354.5, 363.7 ps
     - 58.3 ps
     - 54.9%
   * - A with the register gates of both units
     - 13.1
     - 18.8
     - 21.4
     - 53.3
     - 367.1, 378.4 ps
     - 79.5 ps
     - 54.9%
   * - The same on a core 2.2% smaller
     - 12.6
     - 19.0
     - 21.2
     - 52.8
     - 363.2, 344.7 ps
     - 78.2 ps
     - 55.9%

Dropping the dummy loads took 3.9 mW off the clock trees, and the larger
leaf clusters 3.5 mW more: A has 524 leaf buffers where B has 980. Setup
stood at +15.7 ps (A) and +16.1 ps (B) after the stage's repair, and hold
at +4.5 and +4.9 ps, against +1.2 and +4.7 ps on ``route9``'s tree. On
``route9`` the clock report's insertion fell by 26 to 43 ps from the tree
stage's estimate to the routed design with sign-off's parasitics, and its
register skew rose by 11.5 ps.

With the register gates, the latest clk_est register before any pad sat at
358.2 ps, against 340.7 ps on ``route9``. It was the coefficient bank,
261 flops behind one new gate, which took two builder levels below the
gate:

.. code-block:: text

   357.4 u_coef_tx/coef_bank[256]  <- clkbuf_leaf_8_u_coef_tx/bank_clk (BUFx8)
         <- clkbuf_1_1__f_u_coef_tx/bank_clk (BUFx8) <- u_coef_tx/u_bank_gate/u_icg (ICGx5)

The pads then raised the other subtrees towards it (98 subtrees in the
first pass against 53), which lifted the insertion and the skew. The bank
now loads through three gates of 87 registers each, within the limit of
about 128 flops a gate that the clocking document sets, and that change was
first built in the release run. The smaller core raised the utilization at
the tree stage from 54.9% to 55.9%. On ``route9`` it rose by 0.8 points
from the tree stage to the routed design.

Not checked at this stage: the SRAM gates' enables and the new register
gates' enables were timed only in the stage's own repair, and no trial was
routed.
