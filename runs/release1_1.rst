Release 1.1
===========

Release 1.1 is the power recovery of release 1.0. Its design is commit
864ee3d (RTL, constraints and flow), laid out as run ``route11``
(``runs/route11.rst``), with SIGNOFF PASS and passing own checks. An
earlier candidate, commit 8e9528f laid out as run ``route10``
(``runs/route10.rst``), met the power targets but failed sign-off's rtl
check, because synthesis recoded a register of the transmit history behind
its new gate; 1.1 keeps that register's encoding in the RTL (commit
b500074), and nothing else differs.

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
     - ``route10``: SIGNOFF FAIL, 27 passed, rtl failed; ``make
       own-checks`` passes
   * - ``make signoff``, new clean clone, ``build/`` linked to an empty
       folder, ``signoff/pending`` empty
     - 864ee3d
     - 4 h 42 min to the verdict, then the own checks
     - ``route11``: SIGNOFF PASS, 28 checks; ``make own-checks`` passes
   * - ``signoff run signoff/wrangel_tlc.toml --release -j 8``
     - 864ee3d, with the renewed ``runs/signoff.csv`` of 5c55f9d
     - 46 min at 8 cores (19:38 to 20:24), beside the views and the seed draw
     - ``SIGNOFF PASS wrangel_tlc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the record check among the passes
   * - ``make views``
     - 864ee3d
     - 30 min (19:38 to 20:08) at two sessions, beside the release run
     - every view built; read-back FAIL on one figure, below
   * - drc check with other seeds (``make drc-seeds``)
     - 5c55f9d
     - the seed draw 160 s; seed runs see below
     - 30 seeds reach all 425 windows; only the default seed has a finished run in this record
   * - ``.ci/run``, clean clone, empty HOME
     - 5c55f9d
     - about 29 min (20:25 to 20:54), beside two drc seed runs
     - ``ci: PASS``

The release run, the views and the seed runs read the build of
``route11``. Commits after 864ee3d change the sign-off record
(``runs/signoff.csv``), scripts that read the finished build
(``scripts/drc_seed_cover.py``) and documents; none is an input of a
layout stage.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0 (``route9``)
     - 1.1 (``route11``)
   * - Power at the workload, TT, sign-off's figure
     - at most 85.0 mW
     - 96.9 mW
     - 65.6 mW
   * - Power outside the SRAMs (power less the macro class)
     - at most 55.0 mW
     - 61.0 mW
     - 50.5 mW
   * - Setup WNS, every mode and corner
     - 0
     - +20.64 ps at SS
     - +20.77 ps at SS
   * - Hold WNS, every mode and corner
     - 0
     - +5.83 ps at FF
     - +5.31 ps at FF
   * - Die area, utilization
     - at most 41,400 um2, at least 56%
     - 41,054.6 um2, 56.4%
     - 40,170.5 um2, 56.7%
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 2.14%, 1.89%
     - 0.61%, 0.67%
   * - SLVT share
     - at most 25%
     - 24.0%
     - 24.0%
   * - Clock insertion, port to every flop and gate, SS
     - at most 350 ps
     - 321.3, 298.6 ps; scan_clk 309.6, 320.8 ps
     - 322.0 ps clk_est, 304.0 ps clk_smp (SS, every mode)
   * - Register skew, SS
     - at most 80 ps
     - 67.8, 60.2 ps
     - 63.5 ps clk_est, 65.3 ps clk_smp (SS, every mode)
   * - Bench: cycles a sample, latency, solve, FIFO overflows
     - 4.0, 40, 2,000, 0
     - 4.0, 38, 1,383, 0
     - 4.0, 38, 1,383, 0
   * - Scan chains
     - 16, balanced
     - 16, shift simulation passes
     - 16, shift simulation passes
   * - OCC simulations and OCC clocking check
     - pass
     - pass
     - pass
   * - Mutants, all and control
     - 85%, 70%
     - 93.3%, 95%
     - 86.7%, 95%
   * - Line and branch coverage
     - 90%
     - 99.8%, 99.7%
     - 99.8%, 99.7%

The SRAM figures rest on typical views that charge about 2.69 pJ on every
clock edge whatever the enables. A compiled SRAM with its enable low draws
far less, so the 20.8 mW that the SRAM gates save on these views is less
on silicon; the target outside the SRAMs does not rest on them. The power
by unit and class before and after is in ``runs/route11.rst``, and the
changes behind it in ``runs/power1.rst``, ``runs/cts4.rst`` and
``runs/route10.rst``.

DRC windows
-----------

Sign-off's drc check clips the die into 17 by 25 windows and runs the
deck on 85 of them, drawn by its seed and weighted by the signal wires in
each window, so windows over the SRAMs, which hold little but pins, come
in few draws. ``scripts/drc_seed_cover.py predict`` takes the command's
own draw function on ``route11``'s final database for seeds 0 to 19,999
(160 s) and picks, after the default seed, the seed that adds the most
windows until every window is drawn: 30 seeds (0, 186, 12434, 5556,
12233, 12450, 5016, 1046, 3415, 3959, 15206, 1214, 1488, 2334, 830, 972,
1698, 11044, 17356, 69, 215, 443, 610, 1377, 1474, 1692, 10529, 10736,
16315, 73), adding 85, 76, 60, 47, 35 and then 25 windows or fewer each.
``make drc-seeds`` runs them all with the sign-off command, each with its
own folder, and ``drc_seed_cover.py check`` holds each run's clipped
window files to the windows drawn in their places and fails unless the
runs together checked all 425.

On ``route11``'s sign-off folder (seed 0), the check matched all 85
clipped files to the predicted draw and failed, as it must, with 85 of
425 windows checked. Given the seed-0 folder as if it were seed 186, it
failed on the first file, which does not match seed 186's first window.

The 29 other seeds take about 17 minutes each on three cores. Only
seed 0, the sign-off run's, is finished in this record, and it passed.
Seeds 186 and 12434 were started after the release run and stopped
unfinished, after 10 of their 85 windows, to give CI the cores. So finding 5 of the 1.0 review, that
every window be checked at least once, is not met on ``route11``: 85 of
425 windows are checked. The seed set that reaches every window is known
and committed as a make target.

Views read-back
---------------

``make views`` built every view of ``route11``. The read-back failed on
one figure in two modes: at SS in func and capture, the Liberty model
gives the APB inputs 12.49 ps more setup slack than nominal flat timing,
against the read-back's tolerance of 10 ps (4.25 ps at FF). The model is
optimistic there, so the modem's top must keep 12.5 ps of setup margin
on the APB inputs at SS or time them flat. Every other figure passed or
is a note as in 1.0. The cause was not found in this record.

Open
----

- Views read-back: the APB input setup figure at SS, above.
- DRC windows: 85 of 425 checked on ``route11``; the 29 further seeds are
  listed above and not run.
- Mutants 25 (the estimator feed's rounding) and 29 (the receive delay's
  in_flight held at 0) survive, as do 19, 22 and 100, whose equivalence is
  argued in the verification plan and not proved. The testbench is
  locked, so none has gained a test.
- The SRAM power figures rest on typical views (above).
- The ring candidate of ``runs/power1.rst`` (MAC operands that toggle
  while the result is unused, about 10.3 mW on route9) was not attempted.
