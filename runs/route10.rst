Run route10: power recovery, whole sign-off
===========================================

Run ``route10`` built the power changes of release 1.1 with one
``make signoff`` in a clean clone of commit 8e9528f (flow of 27f5bd2), with
``build/`` linked to an empty folder and the locked files beside it, at 12
threads: 2 h 10 min, from 10:04 to 12:14, with the drc runs of the 1.0
record beside it on three cores. The changes are the SRAM gates, the
register gates of the sample path and the other units, the tree builder
without dummy loads and with leaf clusters of up to 16 registers, the pad
for registers that the builder leaves a level up, the core 2.2% smaller,
and the ECO stage's clone rename (run records ``power1``, ``cts4`` and
``eco3``). Each RTL change names the candidate of ``power1`` that called
for it in its commit.

An earlier clean build of commit 8c77e8e, without the pad for those
registers, was stopped at global routing: its tree-stage clock report read
72.8 ps of clk_est register skew (56.3 ps on ``route9``'s tree, which
reached 67.8 ps when routed), because 12 registers hung on inner buffers of
the builder's subtrees came 30 to 50 ps before the rest.

Sign-off
--------

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 738 s
           fail registers: 33 of 16878 registers' next states differ from the RTL: u_smp.u_hist.source_c1[0],
                u_smp.u_hist.delayed_sample[0], u_smp.u_hist.delayed_sample[10], ... and 28 more
           error macros: 1 of 592 macro inputs are undecided, with differences elsewhere: u_solver.u_work.u_macro/addr_in[4]
           note: 1 registers of the RTL have no partner: u_smp.u_hist.source_c1[1]
           note: 2 registers of the final netlist have no partner: u_smp.u_hist.source_c1[2], u_smp.u_hist.source_c1[3]
   SIGNOFF FAIL wrangel_tlc (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``make own-checks`` passed, and the rtl check
proved all 68 outputs equal to the RTL. The failure is in its register
pairing. The history unit's source_c1 selects where the delayed sample
comes from, and in 1.1 it loads only with the slot's first sample, behind a
new gate. Synthesis then took it for a state machine and recoded its two
bits as three (bits 0, 2 and 3 in the netlist), so the check found one RTL
register and two netlist registers without a partner, and the 33 next
states that read them differ. The macro input left undecided is the
solver workspace's address bit 4, which the check does not settle while
those differences stand. The run's ``--record`` wrote its figures to the
clone's ``runs/signoff.csv``; they are not committed, since this design is
not signed off.

The RTL now keeps source_c1 in its own encoding
(``(* fsm_encoding = "none" *)``). A synthesis of that RTL gives
``source_c1[0]`` and ``source_c1[1]`` again. No layout of it has been
built, so the rtl rows stand in ``signoff/pending`` and release 1.1 is not
signed off. ``signoff run signoff/wrangel_tlc.toml --only rtl`` on this
layout with that list gives the same two items and ``open: rtl``.

Results against release 1.0
---------------------------

Sign-off's figures (``scripts/compare_releases.py`` on the two reports):

.. list-table::
   :header-rows: 1

   * - Figure
     - route9 (1.0)
     - route10
     - Target of 1.1
   * - Power at the workload, TT
     - 96.9 mW
     - 65.8 mW
     - at most 85.0 mW
   * - Power outside the SRAMs
     - 61.0 mW
     - 50.8 mW
     - at most 55.0 mW
   * - SRAMs, typical views' per-edge power (estimate)
     - 24.0 mW
     - 3.2 mW
     -
   * - SRAMs, the specification's figures added by sign-off
     - 11.9 mW
     - 11.9 mW
     -
   * - Clock network
     - 19.9 mW
     - 12.0 mW
     -
   * - Flops
     - 19.4 mW
     - 17.6 mW
     -
   * - Other logic
     - 21.6 mW
     - 21.3 mW
     -
   * - Leakage
     - 1.42 mW
     - 1.41 mW
     -
   * - Setup WNS, SS
     - +20.64 ps
     - +10.16 ps
     - 0
   * - Hold WNS, FF, every mode
     - +5.83 ps
     - +6.72 ps
     - 0
   * - Die area
     - 41,054.6 um2
     - 40,170.5 um2
     - at most 41,400 um2
   * - Utilization
     - 56.4%
     - 56.7%
     - at least 56%
   * - Static IR drop, VDD and VSS
     - 2.14%, 1.89%
     - 0.61%, 0.67%
     - at most 3%
   * - Bench: cycles a sample, worst latency, worst solve, FIFO overflows
     - 4.0, 38, 1,383, 0
     - 4.0, 38, 1,383, 0
     - 4.0, 40, 2,000, 0
   * - Mutants caught, all and control
     - 93.3%, 95%
     - 86.7%, 95%
     - 85%, 70%
   * - Line and branch coverage
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 90%

The SRAM figures are the kit's typical views, which charge about 2.69 pJ
on every clock edge whatever the enables. A compiled SRAM with its enable
low draws far less than that, so on silicon gating an idle SRAM's clock
saves less than the 20.9 mW these views show. The target outside the
SRAMs does not rest on them, and it is met by 4.2 mW. Of the 10.2 mW saved
there, the clock trees give 7.9 mW: the leaf buffers 4.6 (409 where
``route9`` had 977), the dummy loads 2.1, the builder's other buffers 1.1.
The flops give 1.8 mW, and the solver's and the handshake's logic 1.3 mW.
The IR drop is lowest at the FIFO's SRAM, as in ``route9``, now that its
two clocks run only when it is accessed.

The own checks on the final database, at SS and FF in func, shift and
capture:

.. list-table::
   :header-rows: 1

   * - Check
     - route9 (1.0)
     - route10
   * - Insertion, port to every flop and gate, SS
     - 321.3 ps clk_est, 298.6 ps clk_smp
     - 320.4 ps clk_est, 290.5 ps clk_smp
   * - Insertion from scan_clk in shift, SS
     - 309.6 and 320.8 ps
     - 314.4 and 295.2 ps
   * - Register skew, SS and FF
     - 67.8 and 60.2 ps, 43.8 and 45.6 ps
     - 62.0 and 59.6 ps, 43.5 and 37.0 ps
   * - SLVT share
     - 24.0%
     - 24.0%
   * - scan_en window, worst margin (clk_est scan flops)
     - 61.3 ps
     - 69.4 ps
   * - OCC simulations, OCC clocking, shift through 16 chains, four-state
     - pass
     - pass
   * - RTL outputs against 4849972, 12 bench runs
     -
     - identical, 337,483 lines each side

Power by unit and class
-----------------------

``scripts/power_breakdown.py`` on the two sign-off folders (mW at the
workload; cells in parentheses):

.. list-table::
   :header-rows: 1

   * - Unit
     - route9 (1.0)
     - route10
   * - SRAMs, typical views (7)
     - 24.05
     - 3.16
   * - MAC lanes
     - 14.86
     - 14.79
   * - Canceller
     - 7.08
     - 6.87
   * - Jammer filter
     - 4.37
     - 4.31
   * - Constant-term lanes
     - 3.35
     - 3.34
   * - Solver, logic
     - 2.88
     - 1.97
   * - Down-mixer
     - 1.92
     - 1.97
   * - Envelope line
     - 0.90
     - 0.64
   * - Coefficient handshake
     - 0.44
     - 0.05
   * - Builder's leaf buffers
     - 8.89 (977)
     - 4.29 (409)
   * - Builder's other buffers
     - 4.94 (1,145)
     - 3.85 (1,227)
   * - Dummy loads
     - 2.10 (1,484)
     - 0
   * - Delay pads
     - 2.14 (276)
     - 2.01 (333)
   * - Trunk and taps
     - 1.64
     - 1.62
   * - Clock gates
     - 0.11 (95)
     - 0.17 (141)
   * - Hold buffers
     - 0.90 (9,153)
     - 0.89 (9,816)

Views
-----

``make views`` ran on this run's final database after sign-off; its
result is in the release record of 1.1 (``runs/release1_1.rst``).

Not checked
-----------

- The rtl check failed as above, so this layout is not signed off, and no
  ``signoff run --release`` was made on it.
- The drc check ran on 85 of the die's 425 windows (default seed); no other
  seed was run on this layout.
- The mutant draw caught 26 of 30, one above the bar of 85%, and 19 of 20
  in control logic. The survivors are the reset-status and pre-products
  mutants that 1.0's draw also left (19 and 22), one in the FIFO word's
  rounding (25), one that holds the receive delay's in_flight at 0 (29) and
  the solver's window condition in control logic (100). The testbench is
  locked, so none of them has gained a test, and 25 and 29 are not argued
  equivalent anywhere.
