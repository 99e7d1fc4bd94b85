Integration notes
=================

The modem places four copies of ``wrangel_tlc``, one in each receive chain.
Each copy is a flat hard block with its own clock ports, resets, APB slave,
interrupt and 16 scan chains. The receive stream enters and leaves on the
west edge, where the RX DFE of the same chain abuts, and the transmit
reference comes in on the north edge from the TX DFE across the modem.
Registers, test ports and pclk are on the south edge.

Figures marked with run ``route13`` come from that run's routed design, its
sign-off and its hand-off views, on the outline that the flow sets.

Placement and pins
------------------

The outline is a 1.5:1 rectangle with the long edge west. The flow sets a
die of 163.674 um by 245.43 um around a core of 159.678 um by 239.49 um. The
LEF abstract of the run that you take is the reference for every pin and
obstruction.

Signal pins lie on the die edge, on M4 on the west edge and on M5 on the
north and south edges, each on a routing track. The east edge has no pins.
Each group is spread evenly over its span, given in um along the edge from
the south-west corner, and buses run in bit order with bit 0 nearest that
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - M4
     - rx_in_tdata[31:0], rx_in_tvalid
     - 10 to 51
   * - West
     - M4
     - clk_smp, rst_smp_n
     - 54 to 64
   * - West
     - M4
     - rx_out_tdata[31:0], rx_out_tvalid
     - 67 to 123
   * - North
     - M5
     - tx_ref_tdata[31:0], tx_ref_tvalid
     - 28 to 64
   * - North
     - M5
     - clk_est, rst_est_n
     - 95 to 100
   * - South
     - M5
     - test_mode, scan_en, scan_in[15:0]
     - 10 to 36
   * - South
     - M5
     - psel, penable, pwrite, paddr[11:0]
     - 39 to 59
   * - South
     - M5
     - pclk, presetn
     - 62 to 67
   * - South
     - M5
     - pwdata[31:0], prdata[31:0], pready, pslverr, irq
     - 69 to 118
   * - South
     - M5
     - scan_clk
     - 118.5 to 120.5
   * - South
     - M5
     - scan_out[15:0]
     - 121 to 159

The RX DFE abuts the west edge and must bring its stream pins to the same
places on M4. The block uses M1 to M7 for signals and M8 and M9 for its
supply mesh, so keep modem signals off the block. The straps of that mesh
are the supply pins in the LEF abstract, VDD and VSS alternating, 1.6 um
wide on an 8 um pitch for each net, and the M9 straps run over the full
height of the core. The modem's bumps, on a 50 um pitch, feed the M9
straps from above.

Clocks
------

In functional operation every clock port takes a free-running clock at its
functional period. The block divides no clock and takes no clock enable,
and clk_smp is the RF synthesizer divider's output itself. The four clocks are asynchronous to
each other in functional operation.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
     - Port to the latest register, SS / FF (run ``route13``)
     - Mean arrival at the registers, SS / FF (run ``route13``)
   * - clk_est
     - 888.889 ps
     - DSP PLL
     - 295.8 / 201.6 ps
     - 272.8 / 185.3 ps
   * - clk_smp
     - 1017.253 ps
     - RF synthesizer divider
     - 257.4 / 173.3 ps
     - 242.4 / 163.0 ps
   * - pclk
     - 5 ns
     - modem
     - 141.9 / 91.0 ps
     - 134.9 / 85.9 ps
   * - scan_clk
     - 10 ns
     - test controller
     - 291.8 / 199.7 ps in shift
     - 263.5 / 179.2 ps in shift, 275.8 / 174.8 ps on the pclk tree in
       capture

These are the figures of the insertion table that ``make views`` writes
(``wrangel_tlc_insertion.tsv``) and of the comments in its SDC files: sign-off's
parasitics, the 5% late derate, and an ideal edge at the clock port, so the
top adds its own clock driver. In capture the fast trees have the insertion
of func.

The specification allows 350 ps from each fast port to every flop and
clock gate at SS, OCC included, with the BUFx2_ASAP7_75t_R driver that it
gives every input. With that driver the block reaches 333.8 ps on clk_est
and 293.3 ps on clk_smp in func and capture, and 329.9 and 298.1 ps from
scan_clk in shift (run ``route13``). Of this, the driver, the port buffer,
the OCC gate and its mux take 88.6 ps on clk_est and 79.7 ps on clk_smp.

The port budgets count from the register nearest the mean arrival, which the
views' SDC names with ``-reference_pin``, not from the clock pin. A register
outside the block that exchanges data with the stream ports should
therefore take clk_smp at the block's clk_smp pin arrival plus the mean
arrival of the table. For the RX DFE and the TX DFE this is 242.4 ps at SS
and 163.0 ps at FF (run ``route13``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - rx_in_tdata, rx_in_tvalid
     - clk_smp
     - 410 ps input delay
   * - rx_out_tdata, rx_out_tvalid
     - clk_smp
     - 410 ps output delay
   * - tx_ref_tdata, tx_ref_tvalid
     - clk_smp
     - 560 ps input delay
   * - APB and irq
     - pclk
     - 2.5 ns input and output delay
   * - scan_in, scan_out, scan_en
     - scan_clk
     - 2.5 ns input and output delay
   * - rst_smp_n, rst_est_n, presetn
     - none
     - one period of the domain's clock, no hold check

Inputs are characterised with a BUFx2_ASAP7_75t_R driver and outputs with a
4 fF load. Every output comes from a flip-flop, and no port reaches another
port through logic.

Crossings
~~~~~~~~~

The block constrains and checks its own crossings, and no port on one
clock reaches a port on another through it, so you can treat the four
clocks as asynchronous at the top. Do not time these as synchronous paths:

- the three reset ports, which are asserted asynchronously and released
  through a synchronizer inside the block
- test_mode, which is static in each mode
- scan_en into the OCCs, where a synchronizer on each fast clock takes it,
  since scan_en is timed against scan_clk only
- scan_in outside shift, which no flop takes then
- irq into an interrupt controller on another clock, which needs a
  synchronizer at the top

Resets
------

Each domain has its own active-low reset (rst_smp_n, rst_est_n, presetn),
asserted at once and released through two flops of the domain's clock. The
other flops reset synchronously, so a domain's clock must run for its reset
to take effect. Any pulse width is enough while it runs, and the three
resets may be asserted and released in any order. The Wrangel-TLC interface
description, section Resets, gives what follows a reset in full. At the
ports, a reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - rst_smp_n
     - rx_in and tx_ref are ignored, and rx_out_tvalid is low with
       rx_out_tdata zero. After the reset rx_out carries the delayed input
       without cancellation until the estimator delivers a new set. APB
       commands to the sample path complete with PSLVERR while its reset
       flag is set.
   * - rst_est_n
     - The streams keep flowing with the active coefficient set. APB
       commands to the estimator complete with PSLVERR while its reset flag
       is set.
   * - presetn
     - The APB slave holds pready low, irq falls and every register returns
       to its reset value. The streams keep flowing with the live
       configuration and coefficient set.

Registers and interrupt
-----------------------

Each instance decodes paddr[11:0] in full, so give each one a 4 KB window.
The register map, the commands and their wait states are in the Wrangel-TLC
interface description, section Registers. A command to a fast domain is
held with wait states until that domain answers, so the APB interconnect
must accept pready low. irq is an active-high level on pclk.

Power and supply
----------------

Power was analysed at TT and 0.7 V in func mode, with the switching activity
of the testbench's sustained workload run (run ``route13``).

.. list-table::
   :header-rows: 1

   * - Power at the workload, TT (run ``route13``)
     - One instance
     - Four instances
   * - Total
     - 65.7 mW
     - 263.0 mW
   * - Clock trees
     - 11.9 mW
     - 47.6 mW
   * - SRAMs, typical views' internal power on each clock edge (estimate)
     - 3.2 mW
     - 12.6 mW
   * - SRAMs, the specification's figure for each SRAM, added by sign-off
     - 11.9 mW
     - 47.6 mW
   * - Leakage
     - 1.4 mW
     - 5.6 mW

The two SRAM rows are separate parts of the total and do not overlap. The
first is the power that the kit's typical views charge, about 2.69 pJ on
every rising edge of each SRAM clock, whatever its enables. Each SRAM clock
pin has a clock gate on the SRAM's enable, so only the accessed cycles are
charged. The second is the specification's own allowance for each SRAM
(2.0 mW for each fakeram_256x64, 1.2 mW for each fakeram7_128x64 and
1.5 mW for the fakeregfile_64x64), which sign-off adds to each instance for
the power and IR analysis. Budget both.

One instance draws about 94 mA at 0.7 V (run ``route13``). The
specification allows 3% of static IR drop per rail, counted from the bump
to the cell. Sign-off holds the block's M9 straps at the supply and
measures the drop below them, so the drops of the block and of the modem's
grid add, and the grid from the bumps down to the block's M9 straps may use
only the rest.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block, below its M9 straps (run ``route13``)
     - Left for the modem's grid (run ``route13``)
   * - VDD
     - 3% (21.0 mV)
     - 0.61% (4.29 mV)
     - 2.39% (16.71 mV)
   * - VSS
     - 3% (21.0 mV)
     - 0.72% (5.02 mV)
     - 2.28% (15.98 mV)

The worst drop on both rails lies at a clock tree pad at (113.9, 151.2) um
(run ``route13``). The remaining share must hold at each
instance's straps with all four instances at the workload.

Estimates
~~~~~~~~~

The SRAMs have only typical Liberty views. Timing through them carries a
10% derate each way, so every slack on an SRAM path is an estimate, and
the worst setup path of sign-off, from the solver's workspace read to the
rounding unit's exponent scan at +14.75 ps at SS (run ``route13``), is one
of them. The SRAMs' power, and with it the
total power and the IR drop above, rest on the same views. The kit has no
LVS deck, so sign-off checks the layout against the netlist by tracing
metal to the pins (opens, shorts and pin labels), not by extracting
devices. The SRAMs have no layout of their own in the kit and are empty
cells in the GDS. Two of the SRAM kinds (fakeregfile_64x64 and
fakeram7_128x64) are simulated with the project's own behavioural models
written from their LEF pins.

OCC programming
---------------

Each fast clock reaches its registers through its own on-chip clock
controller, OCC A (``u_occ_est``) for clk_est and OCC B (``u_occ_smp``) for
clk_smp. An OCC holds a latch-based clock gate on the fast clock, a mux that
selects scan_clk while test_mode and scan_en are both high, and six flops
on the raw fast clock: a two-flop synchronizer for scan_en, a three-flop
delay line behind it and the pulse enable. Its gate opens whenever
test_mode is low. In test mode it opens only for the two pulses of a
capture. The pclk tree has a plain mux that selects scan_clk whenever
test_mode is high. Both OCCs take the same test_mode and scan_en, and there
is no enable for one domain alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk_est and clk_smp trees
     - pclk tree
   * - func
     - 0
     - 0
     - their own clocks
     - pclk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - two pulses of their own clocks after scan_en falls
     - scan_clk

Entering test mode
~~~~~~~~~~~~~~~~~~

1. Hold scan_en and scan_clk low, with rst_smp_n, rst_est_n and presetn
   high.
2. Raise test_mode in a low phase of pclk. Each OCC gate closes through its
   latch, and the pclk tree moves to scan_clk while both of its clocks are
   low. The OCC simulation raises test_mode 100 ps after
   a falling edge of pclk.
3. After at least one cycle of each fast clock, raise scan_en. The OCC
   muxes move to scan_clk while both of their inputs are low. The OCC
   simulation allows 5 ns.

Raise test_mode before scan_en. With scan_en high first, every functional
clock gate opens and the scan flops shift while the fast clocks still run,
and test_mode would then switch the OCC muxes away from a live clock. Note
that test_mode is asynchronous to the fast clocks, so a change close to a
rising edge can shorten that one pulse of the fast clock. No state depends
on it, because the shift then loads every scan flop, and on the way out
the domains are held in reset.

Shift
~~~~~

Shift all 16 chains together on scan_clk at up to 100 MHz. The chains hold
11 x 1,076 flops on clk_est, 4 x 1,074 on clk_smp and one of 701 on pclk
(run ``route13``), so a load takes 1,076 cycles. The shift simulation of
run ``route13`` flushed a pattern through all 16 chains of the final
netlist. The flops are SDFH cells, which have only an inverted output, so a
chain may invert. One of the 16 chains (7, the pclk chain) inverts in run
``route13``, so take each chain's parity from the chain table of the
netlist that you receive.

The fast clocks reach only the OCCs' own flops during shift, so they may run
or stop. Change scan_en only while scan_clk is low and at least 7.5 ns
before the next scan_clk rising edge. The block is built for scan_en
arriving at most 2.5 ns after a scan_clk edge on a 10 ns period.

Capture
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Rule
   * - 1
     - Run each fast clock with scan_en high
     - at least 6 cycles before step 2, so that the synchronizer and the
       delay line hold the high level
   * - 2
     - Stop scan_clk low and lower scan_en
     - scan_clk low since its last falling edge
   * - 3
     - Keep clk_est and clk_smp running at their functional periods
     - at least 8 cycles of clk_smp (8.14 ns), in which each OCC gives
       exactly two pulses
   * - 4
     - Give one scan_clk pulse, with scan_en still low
     - the pclk domain captures
   * - 5
     - Raise scan_en with scan_clk low
     - at least 7.5 ns before the next scan_clk rising edge

When scan_en falls, the synchronizer passes it on the second rising edge of
the raw fast clock, and the delay line then opens the gate for the fifth and
sixth rising edges after the fall. If the synchronizer's first flop resolves
late, both pulses move one edge later. The two pulses are therefore
consecutive cycles of the fast clock, one functional period apart, and the
first comes at least four periods after scan_en falls (3.56 ns on clk_est),
which gives scan_en that long to settle at the scan flops. The gate closes
during the low phase after the second pulse, and by the eighth edge the
OCC's flops are steady. Both fast clocks must be at their functional periods
in this window, because the pulses are cycles of the clock itself.

Sign-off does not time scan_en, because every mode holds it by case
analysis. The project's scan_en window check times it instead on the final
layout at SS, with the 5% late derate and sign-off's extracted parasitics,
from the scan_en port to the SE pin of every scan flop and clock gate and
to the synchronizer of each OCC. Each arrival is held to the window of the
cell's domain. For clk_est and clk_smp the window is the four periods of
the OCC's own clock from the fall to the first capture pulse. For the pclk
domain it is the eight clk_smp cycles of step 3 before the scan_clk pulse.
Each arrival includes the 2.5 ns input delay that the capture constraints
give scan_en against scan_clk. The window already starts at the fall at the
port, so this makes the margins smaller than they are. The check leaves out
the capture clock's insertion delay at the flop, which adds to the margin,
and the setup time of the SE pin, which takes from it. Run ``route13`` gave
the following falling arrivals.

.. list-table::
   :header-rows: 1

   * - Domain
     - Pins
     - Count
     - Latest fall (ps)
     - Window (ps)
     - Margin (ps)
   * - clk_est
     - scan flop SE
     - 11,836
     - 3,447.5
     - 3,555.6
     - 108.0
   * - clk_est
     - clock gate SE
     - 79
     - 3,188.9
     - 3,555.6
     - 366.7
   * - clk_est
     - OCC A synchronizer
     - 1
     - 3,062.0
     - 3,555.6
     - 493.6
   * - clk_smp
     - scan flop SE
     - 4,296
     - 3,450.5
     - 4,069.0
     - 618.5
   * - clk_smp
     - clock gate SE
     - 60
     - 3,134.4
     - 4,069.0
     - 934.6
   * - clk_smp
     - OCC B synchronizer
     - 1
     - 2,986.5
     - 4,069.0
     - 1,082.5
   * - pclk
     - scan flop SE
     - 701
     - 3,449.8
     - 8,138.0
     - 4,688.2

The latest fall reaches a clk_est scan flop in the coefficient sender
947.5 ps after the port, through twelve buffers that the flow made SLVT
for this path. The rising edge is held to one scan_clk period and arrives
by 3,461.0 ps, with at least 6,539 ps of margin. scan_en also reaches eight
SRAM enable pins, the chip enables of the six single-port SRAMs and both
enables of the FIFO, where the fall arrives by 3,237.4 ps. These pins are
reported but not judged.

scan_en must therefore stay low for at least 8 cycles of clk_smp and the
high phase of the scan_clk pulse, about 13.1 ns at 100 MHz. scan_clk must be
low when scan_en rises, because the OCC muxes would otherwise pass a rising
edge to the fast trees. The OCC simulation keeps scan_en low for 19 ns
(9 ns, then a 10 ns scan_clk cycle).

In capture the pclk domain runs on scan_clk through the test mux and
captures on the single pulse of step 4, at scan_clk's period and not at
speed. Without that pulse it sees no edge with scan_en low and shifts out
what was shifted in. The APB ports are timed against scan_clk in capture.

The two fast domains pulse asynchronously to each other, each with one edge
of uncertainty, so a register that takes data from the other fast domain
may capture either value when both domains capture in the same cycle. Mask
those endpoints in such patterns, or capture one fast domain at a time.
Crossings to and from the pclk domain capture deterministic values, because
the scan_clk pulse comes after both pairs of fast pulses.

Capturing one fast domain
~~~~~~~~~~~~~~~~~~~~~~~~~

There is no per-domain enable, so hold the other fast clock low from before
scan_en falls until scan_en is high again. That OCC's synchronizer then
sees no change, its gate stays closed and its domain gets no edge. Its
registers keep their shifted-in values and launch nothing, and the crossing
endpoints of the capturing domain see stable data. Restart the held clock
only while scan_en is high, and give it the 6 cycles of step 1 before the
next capture in which it takes part. If it restarts while scan_en is still
low, its OCC sees the old fall late and gives its two pulses then, outside
the pattern. To capture the pclk domain alone, hold both fast clocks low and
give only the scan_clk pulse. The OCC simulation runs both fast clocks
throughout, so the held-clock case is read from the RTL and was not
simulated.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

test_mode bypasses the three reset synchronizers, so each reset port drives
its domain's reset directly and sets the reset status catches of the other
two domains at once. The registers reset synchronously, so a low port does
not disturb the chains in shift, but hold all three ports high during shift
unless the pattern tests a reset. A pattern may hold a port low through a
capture. Change a reset port only in shift, with scan_clk low and at least
three scan_clk cycles before scan_en falls (one for the status catch, two
for its synchronizer), and hold it through the capture, because the
constraints give it one period of its domain and no hold check. The reset
synchronizers, the status catches and the OCCs' flops are the only flops
outside the chains. In test mode presetn has no release delay, and an APB
access right after it rises is served without wait states.

Leaving test mode
~~~~~~~~~~~~~~~~~

The state after a test is not a functional state, so every domain must be
reset on the way out.

1. Assert rst_smp_n, rst_est_n and presetn.
2. Lower test_mode with scan_clk low and in a low phase of pclk, then
   lower scan_en.
   Each OCC gate opens through its latch, and the muxes return to the
   functional clocks while their inputs are low. The OCC simulation lowers
   scan_en 5 ns after test_mode.
3. Release the resets with all clocks running. The synchronizers hold each
   domain in reset for two more edges of its clock.

Software then writes the configuration again, since presetn has cleared it.

OCC simulation
~~~~~~~~~~~~~~

The OCC testbench drives both OCCs and the pclk mux with 50% duty-cycle
clocks. It checks that the functional clocks pass unchanged before and
after test mode, and in between it runs 100 captures with four shift pulses
each, a 9 ns wait and one scan_clk pulse, with scan_en falling at 20 phases
of each fast clock. It checks every
edge count, the spacing of the two pulses (one period within 1 ps) and the
narrowest high and low phase of every output against 45% of its period. The
routed version takes the OCCs, the pclk mux and the 21 buffers in front of
them from the final database with their SDF at SS and FF, and its delays
agree with static timing within 1 ps. Both ran in ``make own-checks`` of run
``route13``.

.. list-table::
   :header-rows: 1

   * - Simulation (run ``route13``)
     - Captures with two pulses, clk_est / clk_smp
     - clk_est, narrowest high / low
     - clk_smp, narrowest high / low
     - Result
   * - RTL, no delays
     - 100 / 100
     - 444.4 ps (50.0%) / 444.4 ps (50.0%)
     - 508.6 ps (50.0%) / 508.6 ps (50.0%)
     - PASS
   * - Routed, SS
     - 100 / 100
     - 452.8 ps (50.9%) / 436.1 ps (49.1%)
     - 515.9 ps (50.7%) / 501.3 ps (49.3%)
     - PASS
   * - Routed, FF
     - 100 / 100
     - 447.7 ps (50.4%) / 441.2 ps (49.6%)
     - 510.8 ps (50.2%) / 506.4 ps (49.8%)
     - PASS

No capture gave zero, one or three pulses, and the pclk tree's narrowest
phase was 2,494.2 ps (49.9%) at SS (run ``route13``). The netlist check of
the same run found every flop, clock gate and SRAM clock pin of each fast
domain behind its own OCC and both OCC gates' test enables tied low.

Hand-off views
--------------

``make views`` builds every view from the final database of one run, so
take them together. It then reads each view back, and it fails if any
check fails. The table gives the read-back of run ``route13``, for which
``make views`` took 607 s at VIEWS_JOBS=6.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Read back (run ``route13``)
   * - GDS
     - the routed and filled layout, with the SRAMs as empty cells
     - the same file as sign-off judged
   * - LEF
     - the abstract for placement and routing in the modem
     - 222 signal pins, matching the netlist's ports, with VDD on 30
       pin shapes on M8 and 20 on M9 and VSS on 30 and 20
   * - Liberty
     - timing models at SS and FF for func and for capture
     - every judged interface within its tolerance of flat slack
   * - Netlist
     - the scan-inserted netlist, with a table of the 16 scan chains
       (domain, length and parity)
     - a pattern shifted through every chain of the table
   * - SPEF
     - parasitics at SS and FF
     - the same files as sign-off used
   * - SDC
     - the block's constraints for func, shift and capture, with a table
       of insertion and mean arrival per clock, mode and corner
     - all three read with 0 warnings

Each Liberty model is timed as one instance in a small top and compared,
port group by port group, with the block's flat slack without derates. The
models' input margins are taken with the slew that the specification's
BUFx2_ASAP7_75t_R driver gives at each input port, and the top adds the
driver's delay, so the inputs read within 3.3 ps of that flat timing and the
outputs' setup within 9.9 ps (run ``route13``). The reset and scan ports are
not judged. At the outputs the models read 12.0 to 28.2 ps more hold slack
than flat timing without derates, and up to 33.9 ps more than flat timing
with derates, so output hold is not judged and must not be taken from the
models.
