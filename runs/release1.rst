Release 1.0
===========

Release 1.0 is the design of commit 4849972 (RTL, constraints and flow),
laid out and signed off as run ``route9`` (``runs/route9.rst``). The
documents of the release follow in later commits, which change no stage
input, up to commit 0828983. The repository keeps no tag, so the release
is named by these commits.

Build
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff``, clean clone, ``build/`` linked to an empty folder
     - 1317d5d (own checks at 5cf5796)
     - 2 h 8 min
     - SIGNOFF FAIL on two hold misses at FF (-0.26 ps in shift,
       -1.55 ps in capture); own checks pass
   * - ``make signoff`` again in the same build, after the hold-buffer stage
       was added
     - 4849972
     - 45 min (hold buffers 15, finishing stage 5, sign-off 17, own
       checks 8)
     - SIGNOFF PASS, 28 checks; ``make own-checks`` passes
   * - ``make signoff``, new clean clone, ``build/`` linked to an empty
       folder
     - 370c0bf (flow of 4849972)
     - 2 h 26 min, beside the release run and CI
     - SIGNOFF PASS, 28 checks, every figure as the second pass;
       ``make own-checks`` passes
   * - ``make views``
     - 4849972
     - 12.6 min at two sessions
     - every view built and read back, ``views_readback: PASS``
   * - ``signoff run signoff/wrangel_tlc.toml --release -j 12``
     - 87dbb12
     - 18.8 min
     - ``SIGNOFF PASS wrangel_tlc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``, the record check among the
       passes (19 of 19 figures as ``runs/signoff.csv`` holds them)
   * - ``.ci/run``, clean clone, empty HOME, beside a layout run
     - 4d10bd2
     - 11.6 min
     - ``ci: PASS``

The release run reads the same build, with ``signoff/pending`` empty.
Commits after 4d10bd2 change documents only.

Sign-off
--------

``SIGNOFF PASS wrangel_tlc: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with ``--record`` renewing
``runs/signoff.csv``. The die is 41,054.6 um2 against the goal of 41,400,
and the core is 56.4% filled. Setup is met by 20.64 ps at SS (an SRAM
read path, an estimate) and hold by 5.83 ps at FF in every mode. Power
at the workload is 96.9 mW at TT, and the static IR drop 2.14% on VDD and
1.89% on VSS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ``route9``
   * - Four-state reset simulation
     - pass, no unknown control output after reset
   * - OCC simulation on RTL
     - pass, exactly two pulses in each of 100 captures on each OCC, with
       scan_en falling in 20 phase bins of each fast clock
   * - OCC simulation with routed delays, SS and FF
     - pass
   * - OCC clocking check on the netlist
     - pass, 16,973 clock pins in 14 groups, none misclocked
   * - Shift simulation through the 16 chains of the final netlist
     - pass
   * - Clock report, func, shift and capture at SS and FF
     - pass: insertion 321.3 and 298.6 ps (309.6 and 320.8 ps from
       scan_clk in shift), register skew 67.8 and 60.2 ps, SLVT 24.0%,
       utilization 56.4%

Mutants and coverage
--------------------

Sign-off's draw of mutants caught 28 of 30 (93.3%, bar 85%) and 19 of 20
in control logic (95%, bar 70%). Line coverage is 99.8% and branch
coverage 99.7% (bar 90%). The surviving mutants are argued equivalent in
the verification plan; the tool's own proof of them is undecided at its
time limit, and no other proof was made.

Views
-----

``make views`` read back every view: the LEF's 222 signal pins match the
netlist's ports, with VDD on 30 M8 and 20 M9 pin shapes and VSS on 31 and
20; each of the three SDCs reads with no warning; each Liberty model,
timed as one instance of a small top, is within tolerance of flat timing
on every judged interface; the chain table's 16 chains shift a pattern
through the netlist. The models give output hold 12.7 to 28.4 ps more
slack than flat timing without derates (up to 33.6 ps more than flat
timing with them), because OpenSTA writes one clock-to-output arc an output,
from the latest path, and they carry no on-chip variation, so the top
must time output hold flat or keep that margin.

Not checked
-----------

- Sign-off's rtl check proves the next state of 51,223 of its 51,244
  compare points. The other 21, ring registers of the constant-term lanes
  (``u_est.u_const.u_pair.g_lane[0].u_lane.ring[434]`` and 20 more), rest
  on 64 random runs of 20,000 cycles with no difference, which the check
  notes as "not a full proof".
- Sign-off's drc check ran the deck on 85 of the die's 425 windows of
  about 10 um, drawn by its default seed. The runs with other seeds are in
  the section DRC windows below.

- The views and the release run were made on the two-pass build; the
  rebuild from empty gave the same sign-off figures and was not read
  again by them.
- LVS traces metal to pins; the kit has no LVS deck, and no device is
  extracted.
- The SRAMs have typical-only views, so every path through them and the
  power and IR figures that include them are estimates.
- The Liberty models are judged against flat slack without on-chip
  variation, and output hold is not judged.
- In a clean clone outside this workspace the lock check reads N/A.

DRC windows
-----------

The drc check clips the die into 17 by 25 windows of 9.73 um by 9.93 um and
runs the deck on 85 of them, drawn by the seed. To see how many windows
different seeds reach, 52 seeds (0 to 51) were started on ``route9``'s GDS
with ``signoff run signoff/wrangel_tlc.toml --only drc --seed N`` and
stopped once the windows were clipped, and the windows of each draw were
read from its clipped GDS files. Together the 52 draws reached 369 of the
425 windows, and the last 30 seeds added 17. The seeds that add most to
the default draw were then run in full, each on three cores in 16 to 18
minutes:

.. list-table::
   :header-rows: 1

   * - Seeds run in full
     - Windows checked together
     - Result
   * - 0 (the default), 1, 2, 3, 22, 50, 33, 5, 44, 42, 43, 38
     - 355 of 425
     - every run passed, 0 markers outside the rules that stock blocks
       break (16 to 19 such rules, 33,008 to 36,627 markers a run, not
       judged)

The 70 windows left unchecked lie mostly over the two SRAM columns, the
transmit history at the west edge above y = 149 um and the estimator's
SRAMs at the east edge above y = 119 um, where the black-box SRAMs leave
little but their pins to check, and a few lie along the south edge. The
draws favour windows with cells in them, and 56 windows were not drawn by
any of the 52 seeds, so no set of seeds tried here checks every window.
