Run route14: sign-off of commit 3df980b from one make signoff
==============================================================

Run ``route14`` is one ``make signoff`` of commit 3df980b, with ``build/``
linked to an empty folder, the locked files in place (``signoff lock``:
LOCK PASS, none missing or changed) and ``signoff/pending`` empty as the
commit has it, at 12 threads. The RTL, constraints and flow of 3df980b are
those of release 1.2 (b883398, design of 82cb284). It adds three bench tests
and three planted faults (verification plan, Planted faults): the
``fll_strong`` case of the fll run, the tap switch sweep of the apb run and
the reset of both fast domains inside presetn in the reset_apb run, with the
models' expected outputs for them.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Saved at (UTC, 2026-12-25)
   * - start
     - 13:23:54
   * - ``synth``, ``floorplan``, ``global_place``, ``place``
     - 13:25, 13:28, 13:34, 13:37
   * - ``cts``, ``route``
     - 13:50, 14:35
   * - ``eco``, ``route_fix``, ``hold_vt``, ``hold_buffer``, ``final``
     - 15:11, 15:13, 15:22, 15:41, 15:42
   * - sign-off verdict (``report.json``)
     - 16:15:12
   * - ``make own-checks`` ended
     - about 16:29

The flow took 2 h 19 min to ``final``, 2 h 51 min to the verdict and about
3 h 5 min in all, with nothing else running on the machine.

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 101 s
   PASS  coverage     8 of 8 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  drc          3 of 3 items passed, 921 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 1431 s
   PASS  faults       4 of 4 items passed, 152 s
           note: the project is over 3 GB, so its copies lack 58 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF PASS wrangel_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own-checks: scan_en_window: scan_en_window: PASS
   own-checks: compare_rtl: compare_rtl: 12 runs, 369870 lines each side, identical, in 123 s
   own-checks: PASS
   signoff: command exit 0, own scripts exit 0

The faults check planted each of the four ``[[fault]]`` entries and saw the
run named for it fail: ``pivot_first_column`` the singular run,
``downmix_jammer_bit14`` the fll run, ``smp_cfg_midslot`` the apb run and
``est_event_reset`` the reset_apb run. The run's ``--record`` left
``runs/signoff.csv`` unchanged.

The database against route13
----------------------------

The flow's inputs are those of ``route13``, and its final database has the
same MD5 as ``route13``'s:

.. code-block:: text

   29336afebb970cbad185aa06d80882c5  route13  final.odb
   29336afebb970cbad185aa06d80882c5  route14  final.odb

Every layout figure of the sign-off report equals ``route13``'s (setup
+14.75 ps at SS, hold +5.62 ps at FF, 65.75 mW at the workload, IR drop
0.72%, clock slew 47.7 ps, SLVT share 24.2%, utilization 56.7%, 131,155
placed cells, 569,481 um of wire, 1,211,735 vias, no routing or deck
violation), as do the own checks' figures: scan_en margin +108.0 ps at
``u_coef_tx/coef_bank[246]``'s SE pin, insertion 333.8 ps (clk_est) and
293.3 ps (clk_smp) and skew 71.0 and 59.5 ps at SS in func mode, and the
OCC and shift simulations. The flow's scan_en step again swapped 255
buffers to SLVT. As the database is ``route13``'s, so is the layout
picture; ``make picture`` was not run again.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route13
     - route14
   * - Cycles a sample, worst latency, solve, FIFO overflows
     - 4.0, 38, 1,383, 0
     - 4.0, 38, 1,383, 0
   * - Line and branch coverage
     - 99.8% (2,069 of 2,073), 99.7% (1,014 of 1,017)
     - 99.8% (2,069 of 2,073), 99.7% (1,014 of 1,017)
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - RTL simulation time of the twelve runs (``rtl_simulation_s``)
     - 21.8 s
     - 24.0 s
   * - RTL output comparison against 1.0
     - 356,110 lines each side
     - 369,870 lines each side

The new cases lengthen the fll, apb and reset_apb runs, which accounts for
the 13,760 more compared lines; every line is identical to release 1.0's
output with the pivot-capture repair applied.

CI
--

After the sign-off, ``.ci/run`` of 3df980b in a clean clone with an empty
HOME, at the default CI_THREADS=8 and CI_SIGNOFF_CORES=6, passed in 990 s
on an otherwise idle machine: design, bench (53 s), coverage and mutants
(306 s) with the same figures as above, the flow through global placement
in 12 min 57 s, the early sign-off on the placed database and the floorplan
check. The lock check reads N/A there, as in any clone outside this
workspace.

Not checked
-----------

- The hand-off views and ``signoff run --release`` were not run on this
  build; the database, and so the layout the views are written from, is
  ``route13``'s, where both passed.
- The DRC seed runs were made on ``route12``'s GDS, whose shapes equal
  ``route13``'s; they were not repeated here.
- Mutants 19, 22, 25, 29 and 100 (control) survive; 19, 22 and 100 are
  argued equivalent in the verification plan, not proved, and 25 and 29
  have no test.
