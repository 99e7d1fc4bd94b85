Release 1.1
===========

Release 1.1 is the power recovery of release 1.0. Its candidate design is
commit 8e9528f (flow of 27f5bd2), laid out as run ``route10``
(``runs/route10.rst``). It is not signed off: sign-off's rtl check failed on
its register pairing in the transmit history, and the RTL fix that follows
(commit b500074) has not been laid out.

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``, clean clone, ``build/`` linked to an empty folder
     - 8c77e8e
     - stopped at global routing
     - tree-stage register skew 72.8 ps on clk_est; the pad for registers
       a level up followed (27f5bd2)
   * - ``make signoff``, new clean clone, ``build/`` linked to an empty
       folder
     - 8e9528f
     - 2 h 10 min
     - SIGNOFF FAIL, 27 passed, rtl failed; ``make own-checks`` passes
   * - ``make views``
     - 8e9528f
     - 12 min
     - every view built and read back, ``views_readback: PASS``
   * - ``.ci/run``, clean clone, empty HOME, beside the layout run at four
       and three cores
     - 52d5879
     - 9 min 46 s
     - ``ci: PASS``

No ``signoff run --release`` was made, since the rtl check fails and
``signoff/pending`` lists it. ``runs/signoff.csv`` still holds release
1.0's figures.

Targets
-------

Power at the workload is 65.8 mW against the target of 85.0 mW, and
50.8 mW outside the SRAMs against 55.0 mW. Every other target of 1.0 is
held on ``route10`` as sign-off and the own checks measure it: setup
+10.16 ps at SS, hold +6.72 ps at FF in every mode, die 40,170.5 um2,
utilization 56.7%, SLVT 24.0%, IR drop 0.61% and 0.67%, insertion at most
320.4 ps and register skew at most 62.0 ps, the bench goals, 16 balanced
chains, the OCC simulations and the OCC clocking check, mutants and
coverage at their bars. The figures before and after, by unit and class,
are in ``runs/route10.rst``.

Open
----

- The rtl check (``signoff/pending``): synthesis recoded
  ``u_smp.u_hist.source_c1`` as a three-bit state machine once it sat
  behind its gate. The RTL now keeps its encoding, seen in synthesis only.
  The next step is one ``make signoff`` from an empty folder at the current
  commit, then ``signoff run --release`` and ``make views``.
- The SRAM power figures rest on typical views that charge every clock
  edge, so the 20.9 mW saved by the SRAM gates is an estimate that
  overstates the saving on silicon.
- The drc check ran the deck on 85 of ``route10``'s 425 windows; the seed
  runs of ``runs/release1.rst`` were made on ``route9`` only.
