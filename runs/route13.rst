Run route13: release 1.2 from one clean make signoff
=====================================================

Run ``route13`` is the sign-off of release 1.2: one ``make signoff`` of
commit b883398 in a clean clone, with ``build/`` linked to an empty folder,
the locked files copied in (``signoff lock``: LOCK PASS, none missing or
changed) and ``signoff/pending`` empty as the commit has it, at 12 threads.
The RTL, constraints, tests and flow of b883398 are those of 82cb284; the
commits between them change documents and run records only.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Saved at (UTC, 2026-12-24)
   * - start
     - 15:21:39
   * - ``synth``, ``floorplan``, ``global_place``, ``place``
     - 15:23, 15:26, 15:32, 15:37
   * - ``cts``, ``route``
     - 15:51, 16:33
   * - ``eco``, ``route_fix``, ``hold_vt``, ``hold_buffer``, ``final``
     - 17:05, 17:08, 17:17, 17:34, 17:34
   * - sign-off verdict (``report.json``)
     - 18:04:45
   * - ``make own-checks`` ended
     - about 18:15

The flow took 2 h 13 min to ``final``, 2 h 43 min to the verdict and
2 h 54 min in all (``time``: real 173 m 36 s). Another job, the 30-minute
DRC window count on ``route12``'s GDS on one core, ran beside it at the
start.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 880 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 987 s
   PASS  exceptions   3 of 3 items passed, 1105 s
   SIGNOFF PASS wrangel_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own-checks: scan_en_window: scan_en_window: PASS
   own-checks: compare_rtl: compare_rtl: 12 runs, 356110 lines each side, identical, in 81 s
   own-checks: PASS
   signoff: command exit 0, own scripts exit 0

The run's ``--record`` left ``runs/signoff.csv`` unchanged.

The database against route12
----------------------------

``route12`` (``runs/route12.rst``) was the build of 9b1a48f continued from
``hold_vt`` at 82cb284. Every stage database of this run, from
``floorplan.odb`` to ``final.odb``, has the same MD5 as that build's; the
final database's is below. The two final GDS files differ only in the dates of
their 241 BGNLIB and BGNSTR records: with those dates zeroed, the record
streams have the same MD5 (0059330f3b934863a0adb7e950f3c36d). Sign-off's
extraction differs only in the date line of the SPEF.

.. code-block:: text

   29336afebb970cbad185aa06d80882c5  route12  final.odb
   29336afebb970cbad185aa06d80882c5  route13  final.odb

Of the 123 figures in the two sign-off reports, only ``rtl_simulation_s``
differs (19.5 s and 21.8 s, a run time). The own checks give the same
figures: scan_en margin +108.0 ps at ``u_coef_tx/coef_bank[246]``'s SE
pin, the clock report's insertion, skew, SLVT share and utilization, and
the OCC and shift simulations. The flow's scan_en step again swapped 255
buffers to SLVT.

The DRC seed runs of ``route12`` (29 seeds besides the sign-off's seed 0,
all 425 windows, each ``PASS drc``) ran on a GDS with the same shapes as
this run's, so they stand for ``route13``; they were not run again on
this run's file.

Results
-------

From this run's sign-off report and own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - route13
     - Target
   * - Power at the workload, TT
     - 65.75 mW
     - at most 85.0 mW
   * - Power outside the SRAMs
     - 50.70 mW
     - at most 55.0 mW
   * - Clock network, flops, other logic, leakage
     - 11.90, 17.57, 21.23, 1.414 mW
     -
   * - Setup WNS, SS (func and capture; shift +317.18 ps)
     - +14.75 ps
     - 0
   * - Hold WNS, FF, every mode
     - +5.62 ps
     - 0
   * - Static IR drop, worst rail
     - 0.72% (5.02 mV)
     - at most 3%
   * - Insertion, port to every flop and gate, SS
     - 333.8 ps clk_est, 293.3 ps clk_smp
     - at most 350 ps
   * - Register skew, SS
     - 71.0 ps, 59.5 ps
     - at most 80 ps
   * - Clock slew
     - 47.7 ps
     - at most 60 ps
   * - SLVT share, utilization
     - 24.2%, 56.7%
     - at most 25%, at least 56%
   * - Die area
     - 40,170.5 um2
     - at most 41,400 um2
   * - scan_en window, worst margin
     - +108.0 ps
     - at least 0
   * - Bench: cycles a sample, worst latency, solve, FIFO overflows
     - 4.0, 38, 1,383, 0
     - 4.0, 40, 2,000, 0
   * - Line and branch coverage
     - 99.8%, 99.7%
     - 90%
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 85%, 70%
   * - Synthesized cells, placed cells
     - 120,255, 131,155
     - 156,000
   * - Wire length, vias
     - 569,481 um, 1,211,735
     -
   * - Routing violations, DRC deck
     - 0, 0
     - 0

Sign-off's rtl check notes that 26 of 51,255 compare points (ring registers
of the constant-term lanes) rest on 20,000 random cycles and are not fully
proved.

Hand-off views and release run
------------------------------

Both ran on this build after the verdict, side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make views VIEWS_JOBS=6``
     - 607 s (18:19 to 18:29)
     - ``views_readback: PASS``; the Liberty models, LEF, netlist, SDCs,
       chain table and insertion table are byte for byte those of
       ``route12``'s views, and the GDS and SPEFs differ only in dates
   * - ``signoff run signoff/wrangel_tlc.toml --release -j 8 --out
       build/release_check``
     - 29 min at 8 cores (18:19 to 18:48)
     - ``SIGNOFF PASS wrangel_tlc: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels``, the record check (19 items) among the
       passes

``make picture`` on this run's final database gives the same pixels as
``route12``'s picture (ImageMagick ``compare -metric AE``: 0); the README's
layout picture is this run's.

Not checked
-----------

- The DRC seed runs were made on ``route12``'s GDS, whose shapes equal
  this run's; they were not repeated on this run's file.
- Mutants 19, 22, 25, 29 and 100 (control) survive; 19, 22 and 100 are
  argued equivalent in the verification plan, not proved, and 25 and 29
  have no test.
