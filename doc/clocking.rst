Clocks, resets and modes
========================

Wrangel-TLC has two fast clocks, each reaching its registers through its
own on-chip clock controller (OCC), an APB clock and a scan clock. All four
are asynchronous in functional operation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Path to the registers
     - Port edge
   * - clk_est
     - 888.889 ps (1.125 GHz)
     - DSP PLL
     - OCC A (``u_occ_est``)
     - north
   * - clk_smp
     - 1017.253 ps (983.04 MHz)
     - RF synthesizer divider
     - OCC B (``u_occ_smp``)
     - west
   * - pclk
     - 5 ns
     - modem
     - pclk test mux (``u_pclk_mux``)
     - south
   * - scan_clk
     - 10 ns
     - test controller
     - OCC A, OCC B and the pclk test mux
     - south

Each OCC holds a latch-based clock gate (an ICG cell with its test enable
tied low) on its fast clock, and a clock mux built from kit cells. The OCC's
cells are outside the scan and clock-gate rules. With test_mode low the mux
passes the gated fast clock with the gate open. With test_mode and scan_en
high it passes scan_clk. When scan_en falls in test mode, a synchroniser on
the raw fast clock waits two cycles and then opens the gate for exactly two
cycles. The gate is closed whenever the mux select changes, and the tester
holds scan_clk low while scan_en changes, so the mux never switches on a live
edge. The pclk test mux selects scan_clk whenever test_mode is high.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_est, clk_smp and pclk
   * - shift
     - 1
     - 1
     - scan_clk on every tree; clk_est and clk_smp reach only the OCC
       counters
   * - capture
     - 1
     - 0
     - clk_est and clk_smp through the OCC gates, scan_clk on the pclk
       domain

In func and capture, every crossing between clocks is bounded by
``set_max_delay -ignore_clock_latency`` of one clk_est period, with
``set_false_path -hold``. In shift every tree runs on scan_clk, so crossings
are synchronous paths that keep their setup and hold checks. Hold between the
two fast trees in shift is closed by matching the scan_clk paths into both
OCCs and by hold repair. The flow uses one merged SDC with test_mode and
scan_en free, so it repairs func and shift paths together. The merged SDC
does not show every hold path of the three modes (the APB inputs in shift
and capture are timed against scan_clk's mean arrival), so the last repair
on the routed design, which slows the launching register of a short path
by one threshold-voltage flavour, times each mode under its own SDC at FF.

Capture sequence
~~~~~~~~~~~~~~~~

A capture cycle shifts a pattern in with test_mode and scan_en high, stops
scan_clk low, lowers scan_en, lets each OCC give exactly two pulses at its
fast clock's period, gives one scan_clk pulse for the pclk domain and
raises scan_en again. The order, the clock cycles needed before and after
scan_en falls and the least time scan_en stays low are given in the
integration notes, section OCC programming.

Resets
------

Each domain has its own active-low asynchronous reset (rst_smp_n,
rst_est_n, presetn). It is asserted at once and released through a
synchroniser on the domain's clock, and bypassed by test_mode. Other flops
use synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_smp_n
     - The sample path ignores rx_in and tx_ref and holds rx_out_tvalid
       low. Its state and active coefficients clear, so rx_out carries the
       delayed input until the next set arrives. The estimator drops its
       partial sub-block and window and abandons any transfer.
   * - rst_est_n
     - The sample path stops writing the FIFO (not counted as overflow) and
       keeps cancelling with its active set. The estimator restarts from an
       empty window.
   * - presetn
     - The register file returns to its reset values. The fast domains keep
       their live configuration until software applies a new one.

Each domain's reset status is caught asynchronously in the other two
domains, and both of its edges then pass two flops of the receiving clock
before any logic uses it. A status therefore never changes inside a
receiving register's setup window, and a coefficient bank or configuration
word is taken whole or not at all. The FIFO is reset as one unit: each side
holds its pointer at zero while its own reset or the other side's status is
active, and both resume only when both are clear.

After its reset ends, each fast domain asks for the current shadow
configuration, so that it resumes with what software last wrote.

Clock trees
-----------

Each fast tree has at most 350 ps of insertion delay from its port to
every flop and clock gate at SS with the late derate, OCC included, in
every mode, about 333 ps before the derate. The port buffer, the OCC gate
and its mux are allocated up to 100 ps, which leaves about 230 ps below
the OCC. The routed design of run ``route13`` reaches 333.8 ps on clk_est
and 293.3 ps on clk_smp with sign-off's parasitics, of which 88.6 and
79.7 ps lie between the port and the OCC output, and 329.9 and 298.1 ps
from scan_clk in shift (run record ``route13``). The variants of the tree
tried before are in the run records ``cts3`` and ``route5`` to
``route8``.

Each fast tree starts with the project's own trunk from its OCC mux
(``flow/cts.tcl``): a BUFx16f root beside the mux, then inner BUFx16f
buffers found by bisecting the domain's sinks at their median, two cuts a
level and one at the last level where the count needs it, until a group
holds at most 240 sinks. Every group of a level has its buffer at its
sinks' centroid, so all taps lie at the same depth: clk_est has 4 and 16
inner buffers over 32 groups, clk_smp 4 over 16. Each leaf group gets two
kinds of tap on its parent's net: one BUFx16f for its ungated registers,
below which the stock builder grows a subtree, and one BUFx16f for each
cluster of at most eight clock gates within 30 um, which drives the gates
directly. The trunk nets are on the wide rule on M6 and M7, and the
builder below each tap and gate uses SLVT BUFx4 to BUFx12 and M5 wire
estimates. The builder inserts no dummy loads, and its leaf clusters hold
up to 16 registers within 40 um. Left to choose by its buffers' maximum
capacitance, it formed clusters of about eight registers and evened their
loads with dummy cells, and in run ``route9`` its 977 leaf buffers and 1,484
dummy loads drew 11.0 mW of the trees' 19.9 mW at the workload (run
record ``power1``). The builder starts each subtree with a root buffer that drives
only its first level, a stage of about 25 ps that buys nothing below a
tap or a gate, so it is taken out. The builder may clone a clock gate
whose registers spread and move each copy among its share of them; a gate
tap whose gates then end over 60 um away takes its clock one trunk level
higher, through two BUFx16f relays on the way. Fed from the root alone, as
in ``route6``, such a tap's input came 30 to 42 ps before those of the
other clk_smp gate taps on the routed wires, and a relay with one load
takes about 15 to 17 ps there.

The OCC is moved to its domain's register centroid, its gate is SLVT and
its mux is upsized, and the trunk's root stands beside the mux: the mux,
the kit's strongest AO22, took 41 ps driving the stock builder's root
buffers over 45 um of wire. The OCC's own six registers (pulse counter,
pulse enable, scan_en synchroniser) feed only the OCC gate's enable and the
mux select, which are timed against the undelayed port clock, so they hang
on one BUFx4 beside them on the port net, which weighs less there than
their six clock pins.
Clock nets that drive no register, clock gate or SRAM (the port nets, the
trunk and the subtrees above the leaves) route on M6 and M7, whose
resistance is 12 ohm/um against 19 on M5. Each fast port net, from the
port buffer to the OCC gate, and the scan_clk net from its port buffer to
the two OCC muxes and the pclk test mux's buffer are on the wide rule. Double
width (64 nm) is illegal there, since the kit forbids an M6 or M7
width that is an even multiple of the 32 nm minimum (rules M6.W.3 and
M7.W.3), so the rule is 96 nm wide with 72 nm spacing. Sign-off's
extraction does not credit the width: its rules hold one width a layer,
and on ``route6`` a 40 um piece of the 96 nm scan_clk net on M7 read
501.6 ohm, 12.5 ohm/um, the minimum-width value. The rule's wider spacing
is all that the sign-off parasitics see of it.

Shallow subtrees are then padded below the trunk, never on it: at a
register tap's net or at a clock gate's output, with copies of the tap or
with BUFx8 below a gate, towards the latest register arrival of the domain
before any pad, until the rest lie within about three quarters of a stage.
A pad below a gate counts as 20 ps, the delay of one BUFx8 there, so a
gated subtree that lags by 15 ps or more takes one. Counted as the stage of
the leaf buffers below the gate, up to 52 ps on leaves about 60 um wide, it
left gated subtrees 15 to 30 ps early, and these set the earliest leaf
buffers of each domain in the tree stage's estimate (run record
``route8``). The stock builder
alone from each OCC mux stays as an option (``CTS_STYLE=stock``), the tree
of the runs up to ``route5b``: its latency balancer delays the gates of
shallow subtrees on the way down, so the gates' arrivals spread as much as
their subtrees' depths.

In shift every tree runs on scan_clk, so the trees' scan_clk arrivals must
match to keep the hold repair of crossings small. The scan_clk port lies on
the south edge at 119.5 um, about under the estimator's OCC, whose tree is
the later one: at 63 um, in ``route6``, its path ran 188 um to the
estimator's OCC mux and took 124.1 ps at SS, which held the insertion from
scan_clk at 365.3 ps. The two OCC muxes take scan_clk off the port net
without a buffer of their own (12 ps each in ``route6``), the pclk test
mux through one, and BUFx4 delay stages of about 26 ps are added ahead of
the earlier muxes, as many whole stages as fit into each tree's lag behind
the latest tree's mean arrival, which stays the target (in ``route5b`` a
target that moved with each pass overshot by 26 ps on every tree). Without this, the pclk tree
arrived about 260 ps before the fast trees, and 2,300 crossing endpoints
missed hold in shift by up to 214 ps. The functional clocks are not changed
by these stages.

Skew is at most 80 ps at SS. The 5% derate on the unshared part of two
clock paths costs up to 28 ps of it, which leaves 52 ps of physical skew.
That is split level by level, as in Table II of *Clock Distribution and Skew
Tuning of a 300 MHz Microprocessor*: 20 ps over the trunk from the OCC to the
clock gates, 16 ps from the gates to the leaf buffers and 16 ps from the leaf
buffers to the flops. Clock gates serve register groups of at most about 128
flops. Before the tree is built, each functional clock gate is moved to the
centroid of its registers and sized to ICGx5 on SLVT: in the tree stage's
estimate on ``route6``'s placement the latest registers came 7.2 ps
(clk_est) and 12.7 ps (clk_smp) earlier than with LVT gates, and the 92
gates add less than 0.1 points to the SLVT share. A gate left at one end of a
long group drives a long root wire, and its subtree then sets the latest
arrival of the whole domain. Each SRAM clock pin has a clock gate of its
own in the SRAM's wrapper, enabled by the SRAM's enable, so the SRAM is
clocked only in the cycles it is accessed. The gate stands beside the
clock pin in place of a buffer, because the pin's 25 fF would unbalance a
shared leaf. It hangs on the free clock above any other unit's clock gate,
because an SRAM below another unit's gate misses every access that falls
in that gate's idle cycles (run record ``route1``), and it is padded to its
partner registers' mean arrival. Registers on
port paths sit within 25 ps of their domain's mean arrival, which keeps them
inside the sign-off limit of 5% of the period or 30 ps.

The split, and the 100 ps from the port to the OCC output, are allocations
for building the tree. The targets are the register skew and the
insertion, and the clock report prints the level figures without judging
them. On ``route13`` at SS with the derates the skew at the registers is
71.0 ps on clk_est and 59.5 ps on clk_smp. The clk_est gates lie within
97.8 ps and the clk_smp gates within 61.7 ps, both over the trunk's
allocation of 30.8 ps, and the leaf buffers within 66.2 and 55.2 ps, the
first over their allocation of 55.4 ps. The gates' spread comes mostly from
the pads below the trunk: without the delay buffers and pads above each,
the 79 clk_est gates take their clock from 191.4 to 228.7 ps and the 60
clk_smp gates from 164.7 to 197.3 ps (late arrival, SS). The pads are set
on placement estimates, and on the routed wires the registers below a leaf
spread about 17 ps more than the tree stage estimated (41 ps against 24 on
clk_est in ``route8``), so the leaf buffers above them part by as much. In
shift, scan_clk takes 84.5 and 84.2 ps to the two OCC outputs, within the
allocation of 100 ps.
