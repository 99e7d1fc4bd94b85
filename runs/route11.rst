Run route11: release 1.1, whole sign-off
========================================

Run ``route11`` built release 1.1 with one ``make signoff`` in a clean
clone of commit 864ee3d, with ``build/`` linked to an empty folder, the
locked files beside it and ``signoff/pending`` empty, at 12 threads. It
differs from ``route10`` (``runs/route10.rst``) in one RTL line: the
history unit's source selection ``u_smp.u_hist.source_c1`` keeps its
two-bit encoding (``(* fsm_encoding = "none" *)``), which synthesis had
recoded as a three-bit state machine once the register sat behind its
gate. Constraints and flow are those of ``route10``.

The run took 4 h 42 min to the sign-off verdict, from 14:55 to 19:37:
synthesis 3 min, floorplan 5, placement 17, clock trees 24, routing 67,
the ECO stage 62 (repair, the Vt swap and a whole detailed route along
the guides), the hold stages 51 (36 of them in the hold buffers' detailed
route), finishing and GDS 13, sign-off 39 (the drc check 29 of them,
beside the seed draw below on one core). ``route10`` took 2 h 10 min on
the same flow; the ECO's and the hold buffers' detailed routes account for
most of the difference, and this run does not show why they ran longer.

Sign-off
--------

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1167 s
   PASS  drc          3 of 3 items passed, 1757 s
           note: the deck ran on 85 of the die's 425 windows; --seed draws others
   figures: power_mw=65.605 setup_slack_ns=0.020765 hold_slack_ns=0.005307 die_area_um2=40171 ...
   SIGNOFF PASS wrangel_tlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check now pairs every register and proves every macro input. The
run's ``--record`` renewed ``runs/signoff.csv``.

Results
-------

Sign-off's figures (``scripts/compare_releases.py`` on the report; the
``route9`` and ``route10`` columns are those of their records):

.. list-table::
   :header-rows: 1

   * - Figure
     - route9 (1.0)
     - route10
     - route11 (1.1)
     - Target of 1.1
   * - Power at the workload, TT
     - 96.9 mW
     - 65.8 mW
     - 65.6 mW
     - at most 85.0 mW
   * - Power outside the SRAMs
     - 61.0 mW
     - 50.8 mW
     - 50.5 mW
     - at most 55.0 mW
   * - SRAMs, typical views' per-edge power (estimate)
     - 24.0 mW
     - 3.2 mW
     - 3.2 mW
     -
   * - SRAMs, the specification's figures added by sign-off
     - 11.9 mW
     - 11.9 mW
     - 11.9 mW
     -
   * - Clock network
     - 19.9 mW
     - 12.0 mW
     - 11.8 mW
     -
   * - Flops
     - 19.4 mW
     - 17.6 mW
     - 17.6 mW
     -
   * - Other logic
     - 21.6 mW
     - 21.3 mW
     - 21.1 mW
     -
   * - Leakage
     - 1.42 mW
     - 1.41 mW
     - 1.41 mW
     -
   * - Setup WNS, SS
     - +20.64 ps
     - +10.16 ps
     - +20.77 ps
     - 0
   * - Hold WNS, FF, every mode
     - +5.83 ps
     - +6.72 ps
     - +5.31 ps
     - 0
   * - Die area
     - 41,054.6 um2
     - 40,170.5 um2
     - 40,170.5 um2
     - at most 41,400 um2
   * - Utilization
     - 56.4%
     - 56.7%
     - 56.7%
     - at least 56%
   * - Static IR drop, VDD and VSS
     - 2.14%, 1.89%
     - 0.61%, 0.67%
     - 0.61%, 0.67%
     - at most 3%
   * - Bench: cycles a sample, worst latency, worst solve, FIFO overflows
     - 4.0, 38, 1,383, 0
     - 4.0, 38, 1,383, 0
     - 4.0, 38, 1,383, 0
     - 4.0, 40, 2,000, 0
   * - Mutants caught, all and control
     - 93.3%, 95%
     - 86.7%, 95%
     - 86.7%, 95%
     - 85%, 70%
   * - Line and branch coverage
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 99.8%, 99.7%
     - 90%
   * - Synthesized cells, registers
     - 121,789
     - 120,281
     - 120,296, 16,883
     - 156,000
   * - Wire length
     - 568,940 um
     -
     - 567,663 um
     -

The SRAM figures are the kit's typical views, which charge about 2.69 pJ
on every clock edge whatever the enables; a compiled SRAM with its enable
low draws far less, so on silicon the SRAM gates save less than the
20.8 mW these views show. The target outside the SRAMs does not rest on
them, and it is met by 4.5 mW. The worst setup path at SS is again an SRAM
read path, which rests on the typical views with a 10% derate, so it is an
estimate.

The own checks on the final database, at SS and FF in func, shift and
capture (``make own-checks``, PASS):

.. list-table::
   :header-rows: 1

   * - Check
     - route10
     - route11
   * - Insertion, port to every flop and gate, SS
     - 320.4 ps clk_est, 290.5 ps clk_smp
     - 322.0 ps clk_est, 304.0 ps clk_smp
   * - Register skew, SS and FF
     - 62.0 and 59.6 ps, 43.5 and 37.0 ps
     - 63.5 and 65.3 ps, 42.5 and 40.3 ps
   * - SLVT share
     - 24.0%
     - 24.0%
   * - scan_en window, worst margin (clk_est scan flops)
     - 69.4 ps
     - 117.4 ps
   * - OCC simulations, OCC clocking, shift through 16 chains, four-state
     - pass
     - pass
   * - RTL outputs against 4849972, 12 bench runs
     - identical, 337,483 lines each side
     - identical, 337,483 lines each side

Power by unit
-------------

``scripts/power_breakdown.py`` on this run's sign-off folder (mW at the
workload; cells in parentheses), beside ``route9`` and ``route10`` from
their records:

.. list-table::
   :header-rows: 1

   * - Unit
     - route9 (1.0)
     - route10
     - route11 (1.1)
   * - SRAMs, typical views (7)
     - 24.05
     - 3.16
     - 3.16
   * - MAC lanes
     - 14.86
     - 14.79
     - 14.81
   * - Canceller
     - 7.08
     - 6.87
     - 6.85
   * - Jammer filter
     - 4.37
     - 4.31
     - 4.31
   * - Constant-term lanes
     - 3.35
     - 3.34
     - 3.34
   * - Solver, logic
     - 2.88
     - 1.97
     - 1.97
   * - Down-mixer
     - 1.92
     - 1.97
     - 1.96
   * - Envelope line
     - 0.90
     - 0.64
     - 0.64
   * - Coefficient handshake
     - 0.44
     - 0.05
     - 0.05
   * - Builder's leaf buffers
     - 8.89 (977)
     - 4.29 (409)
     - 4.61 (435)
   * - Builder's other buffers
     - 4.94 (1,145)
     - 3.85 (1,227)
     - 3.46 (1,203)
   * - Dummy loads
     - 2.10 (1,484)
     - 0
     - 0
   * - Delay pads
     - 2.14 (276)
     - 2.01 (333)
     - 1.91 (340)
   * - Trunk and taps
     - 1.64
     - 1.62
     - 1.67
   * - Clock gates
     - 0.11 (95)
     - 0.17 (141)
     - 0.17 (141)
   * - Hold buffers
     - 0.90 (9,153)
     - 0.89 (9,816)
     - 0.81 (9,748)

The script's totals match the report within 0.1 mW (53.705 mW in its
table plus the 11.9 mW of SRAM figures, against 65.605 mW).

Not checked
-----------

- The drc check of the sign-off run ran the deck on 85 of the die's 425
  windows (default seed). The runs with other seeds are in the release
  record of 1.1 (``runs/release1_1.rst``).
- The mutant draw caught 26 of 30 and 19 of 20 in control logic, with the
  same survivors as ``route10`` (19, 22, 25, 29 and 100 in control logic).
  The testbench is locked, so none has gained a test, and 25 and 29 are
  not argued equivalent anywhere.
