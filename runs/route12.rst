Run route12: release 1.2, the solver's pivot capture repaired
=============================================================

Run ``route12`` is the first layout of release 1.2: one ``make signoff``
in a clean clone of commit 9b1a48f, with ``build/`` linked to an empty
folder, the locked files beside it and ``signoff/pending`` empty, at 12
threads, continued at 82cb284 as the build table below gives. Release 1.2
is signed off by run ``route13`` (``runs/route13.rst``), one clean ``make
signoff`` of b883398, whose database equals this run's. ``route12``
differs from ``route11`` (``runs/route11.rst``) in one RTL statement and in
the bench; constraints and flow are those of ``route11``. The layout of
``route11`` was no longer at hand, so the repair was laid out anew rather
than by an ECO on that database.

The repair
----------

The solver held the column-0 pivot D_0 only to be positive and the pivots
of columns 1 to 8 to the floor, but it took the flag that chose between the
two from the column counter. PHASE_PIVOT reads D_0 while that counter
still holds the previous solve's last column, since it is cleared only at
the end of PHASE_PIVOT: 8 after a successful solve, the failing column
after a failed one. Every solve after a successful one therefore held D_0
to the floor. With the floor above the jammer power, as FLOOR_SHIFT 12
puts it in the new ``pivot_floor`` case (D_0 at 2**-13.1 to 2**-14.2 of
the mean diagonal), every second solve failed and its set was lost. The
flag now follows the kind of capture: the PHASE_PIVOT read is the column-0
pivot, a capture from the chain a pivot of columns 1 to 8. The other state
that a solve reads (the mean, the regularisation and floor exponents, the
step counters, the failed flag, the pivot's busy flag and the reciprocal's
done flag) is each set within the solve before its first use.

The bench is at the sign-off tool's limit of twelve runs, so the
``pivot_floor`` case ends the singular run, after that run's own checks,
and ``+test=pivot_floor`` runs it alone. With the old capture it failed
(3 solves and 3 failures against 6 and 0, set 3 in use after six closes,
SOLVE_FAILED raised); with the repair all six solve with the model's sets,
each in use 1,378 to 1,382 clk_est cycles after its close (at most 1,422
counted to the output). The sign-off configuration plants the old capture
as a ``[[fault]]`` that the singular run must catch. The RTL output
comparison now applies the same repair to release 1.0's RTL
(``tests/compare/pivot_first_repair.patch``) and finds all twelve runs
identical (356,110 lines each side); without it the singular run differs,
where the old capture fails the singular window's solve at column 0 and
raises SOLVE_FAILED earlier.

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``, clean clone, ``build/`` linked to an empty
       folder, ``signoff/pending`` empty
     - 9b1a48f
     - 2 h 29 min to the verdict, then the own checks
     - SIGNOFF PASS, 29 checks; ``make own-checks`` FAIL on the scan_en
       window
   * - the same ``make signoff`` in the same build, which redid
       ``hold_vt`` and the stages after it
     - cb15968
     - stopped in ``hold_buffer``
     - the new scan_en step swapped 284 cells, inverters of the logic among
       them; mended in 82cb284
   * - the same, again
     - 82cb284
     - 57 min to the verdict, then the own checks
     - ``route12``: SIGNOFF PASS, 29 checks; ``make own-checks`` PASS

The stamps hash the content of every stage's inputs, and nothing before
``hold_vt`` changed between 9b1a48f and 82cb284, so the stages up to
``route_fix`` of the first build are those that a clean build of 82cb284
makes. A clean build of 82cb284 was not run. The whole flow took 2 h 2 min
to ``final`` on the first build, against 3 h 58 min for ``route11``: the
routing stage took 40 min (67 in ``route11``) and the ECO's whole re-route
about 30 min (62); this run does not show why.

The scan_en window
------------------

The first sign-off passed, but the project's scan_en window check failed:

.. code-block:: text

   scan_en_window: FAIL clk_est scan flop SE fall 11836 pins 3632.0 ps (port to pin 1132.0) window 3555.6 ps margin -76.4 ps at u_coef_tx/coef_bank[246]$_DFF_P_/SE
   scan_en_window:     2649.5 ps  place12162/Y (BUFx5_ASAP7_75t_L)
   scan_en_window:     2730.6 ps  place12147/Y (BUFx3_ASAP7_75t_L)
   ...
   scan_en_window:     3619.2 ps  place12095/Y (BUFx5_ASAP7_75t_L)

Every mode holds scan_en by case analysis, so no stage of the flow times
it, and the repair buffers that placement puts on the net decide its
delay. On this placement they form a chain of twelve LVT and RVT stages of
up to 150 ps each, and the fall reached every domain's scan flops about
1,135 ps after the port, 3 ps later than on ``route11`` for the same
margin lost: ``route11`` had 117.4 ps. The hold_vt stage now ends with a
session (``flow/scan_en_vt.tcl``) that times scan_en under the capture
constraints on the ECO's parasitics and makes SLVT every buffer of the
scan_en network ahead of an SE pin or OCC synchronizer input later than the
clk_est window less 120 ps. A Vt swap changes no pin shape and needs no
routing. On the first build's final database, the twelve buffers of the
chain alone gave +108.4 ps with sign-off's parasitics. In the flow the
step read the latest fall at 3,946.3 ps, 311 ps later than the check reads
with sign-off's parasitics, and swapped 255 buffers. The difference was not
traced; it errs on the safe side and costs 255 SLVT cells.

Sign-off
--------

.. code-block:: text

   PASS  faults       1 of 1 items passed, 99 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   SIGNOFF PASS wrangel_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own-checks: scan_en_window: scan_en_window: PASS
   own-checks: compare_rtl: compare_rtl: 12 runs, 356110 lines each side, identical, in 74 s
   own-checks: PASS

The faults check planted the old pivot capture and the singular run caught
it (``BENCH FAIL output 1837 ...``, set 2 missing). The run's ``--record``
renewed ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route11 (1.1)
     - route12, first sign-off
     - route12 (1.2)
     - Target
   * - Power at the workload, TT
     - 65.6 mW
     - 65.7 mW
     - 65.8 mW
     - at most 85.0 mW
   * - Power outside the SRAMs
     - 50.5 mW
     - 50.7 mW
     - 50.7 mW
     - at most 55.0 mW
   * - Clock network, flops, other logic
     - 11.8, 17.6, 21.1 mW
     - 11.9, 17.6, 21.2 mW
     - 11.9, 17.6, 21.2 mW
     -
   * - Leakage
     - 1.41 mW
     - 1.408 mW
     - 1.414 mW
     -
   * - Setup WNS, SS
     - +20.77 ps
     - +14.75 ps
     - +14.75 ps
     - 0
   * - Hold WNS, FF, every mode
     - +5.31 ps
     - +5.62 ps
     - +5.62 ps
     - 0
   * - Static IR drop, VDD and VSS
     - 0.61%, 0.67%
     - 0.61%, 0.72%
     - 0.61%, 0.72%
     - at most 3%
   * - Insertion, port to every flop and gate, SS
     - 322.0, 304.0 ps
     - 333.8, 293.3 ps
     - 333.8, 293.3 ps
     - at most 350 ps
   * - Register skew, SS
     - 63.5, 65.3 ps
     - 71.0, 59.5 ps
     - 71.0, 59.5 ps
     - at most 80 ps
   * - SLVT share
     - 24.0%
     - 24.0%
     - 24.2%
     - at most 25%
   * - scan_en window, worst margin
     - 117.4 ps
     - -76.4 ps
     - +108.0 ps
     - at least 0
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 85%, 70%
   * - Line and branch coverage
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 90%
   * - Synthesized cells
     - 120,296
     - 120,255
     - 120,255
     - 156,000
   * - Wire length
     - 567,663 um
     - 569,481 um
     - 569,481 um
     -

The worst setup path at SS runs from the solver's workspace read to the
rounding unit's exponent scan, an SRAM path on the typical-only view with
a 10% derate, so it is an estimate. The RTL change touches only the pivot
flag's input, and the new placement and tree built on it give the other
differences from ``route11``.

Hand-off views
--------------

``make views`` on the final database took 504 s and its read-back passes.
The timing models now take the driver's slew at every input port
(``scripts/views_liberty.tcl``, commit d854426). ``route11``'s models,
written with an ideal edge at the ports, read the APB inputs' setup at SS
12.49 ps better than nominal flat timing, against a tolerance of 10 ps.
Worst difference from nominal flat slack of each judged interface at SS in
func:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, top less flat (ps)
     - Hold, top less flat (ps)
     - Tolerance (ps)
   * - rx_in
     - +2.67
     - +3.22
     - 10
   * - tx_ref
     - +2.58
     - +3.26
     - 10
   * - apb_in
     - +0.47
     - +3.21
     - 10
   * - rx_out
     - -9.82
     - not judged (+28.19)
     - 15
   * - apb_out
     - -9.89
     - not judged (+23.80)
     - 15

DRC windows
-----------

The sign-off run's drc check ran the deck on 85 of the die's 425 windows
(seed 0). ``scripts/drc_seed_cover.py predict`` chose 30 seeds, seed 0
among them, whose draws together reach every window of this layout; the
other 29 ran as ``signoff run signoff/wrangel_tlc.toml --only drc --seed
SEED -j 3``, each with its own ``--out``, four or five at a time on the
final GDS of ``route12`` (MD5 b7c6f938f50626bbf2da929d828a3d62). Each
gave ``PASS drc 3 of 3 items passed`` in 965 to 1,207 s. The script's
check then held every clipped window file of the 30 runs to the window of
its seed's draw:

.. code-block:: text

   drc_seed_cover: seed 0: 85 windows matched, 85 of 425 together
   drc_seed_cover: seed 4565: 85 windows matched, 162 of 425 together
   drc_seed_cover: seed 5556: 85 windows matched, 223 of 425 together
   ...
   drc_seed_cover: seed 154: 85 windows matched, 424 of 425 together
   drc_seed_cover: seed 454: 85 windows matched, 425 of 425 together
   drc_seed_cover: PASS, all 425 windows checked

The seeds in the order of the cover, with the windows that each adds:
4565 (77), 5556 (61), 12330 (46), 1070 (33), 1585 (26), 2436 (15),
7244 (11), 1214 (8), 702 and 8836 (6), 4035 and 14621 (5), 5633 and
15362 (4), 792, 919, 1377, 4776, 15668 and 19864 (3), 629, 748, 3377,
3996, 7600 and 17456 (2), 114, 154 and 454 (1). The deck found no
violation in any window of the layout.

Not checked
-----------

- This build of 9b1a48f was continued from ``hold_vt`` as described
  above; the clean build of the release is ``route13``.
- Mutants 19, 22, 25, 29 and 100 (control) survive as in ``route11``. The
  new case was added for the pivot test alone and no survivor gained a
  test.
- No ``signoff run --release`` was run on this build; ``route13`` has one.
