Wrangel-TLC interface
=====================

Wrangel-TLC sits between the receive DFE and the modem's receive chain. It
takes the receive and transmit reference streams on clk_smp, returns the
cancelled receive stream on the same clock, and is set up and observed over
APB3 on pclk. The estimator runs on clk_est and is seen from outside only
through the registers and the interrupt. The function behind the ports is
given in the Wrangel-TLC specification, and the test sequence in the
integration notes, section OCC programming.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_smp
     - in
     - 1
     -
     - Sample clock, 983.04 MHz
   * - clk_est
     - in
     - 1
     -
     - Estimator clock, 1.125 GHz
   * - pclk
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - scan_clk
     - in
     - 1
     -
     - Scan clock, 100 MHz
   * - rst_smp_n
     - in
     - 1
     - async
     - Sample path reset, active low
   * - rst_est_n
     - in
     - 1
     - async
     - Estimator reset, active low
   * - presetn
     - in
     - 1
     - async
     - Register file reset, active low
   * - test_mode
     - in
     - 1
     - static
     - Test mode, low in functional operation
   * - scan_en
     - in
     - 1
     - scan_clk
     - Scan enable, low in functional operation
   * - scan_in
     - in
     - 16
     - scan_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - Scan chain outputs, low in the RTL (chains are stitched in layout)
   * - rx_in_tdata
     - in
     - 32
     - clk_smp
     - Receive sample, I in [15:0] and Q in [31:16]
   * - rx_in_tvalid
     - in
     - 1
     - clk_smp
     - Receive sample valid
   * - rx_out_tdata
     - out
     - 32
     - clk_smp
     - Cancelled receive sample, I in [15:0] and Q in [31:16]
   * - rx_out_tvalid
     - out
     - 1
     - clk_smp
     - Cancelled sample valid
   * - tx_ref_tdata
     - in
     - 32
     - clk_smp
     - Transmit reference sample, I in [15:0] and Q in [31:16]
   * - tx_ref_tvalid
     - in
     - 1
     - clk_smp
     - Transmit reference valid
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - paddr
     - in
     - 12
     - pclk
     - APB3 byte address
   * - pwdata
     - in
     - 32
     - pclk
     - APB3 write data
   * - prdata
     - out
     - 32
     - pclk
     - APB3 read data
   * - pready
     - out
     - 1
     - pclk
     - APB3 ready
   * - pslverr
     - out
     - 1
     - pclk
     - APB3 error
   * - irq
     - out
     - 1
     - pclk
     - Interrupt, active high level

Streams
~~~~~~~

Samples are two's complement, with I in [15:0] and Q in [31:16]. The
streams have no tready. A receive sample is accepted if it comes at least
four clk_smp cycles after the previous accepted sample, and is otherwise
dropped and counted. rx_out gives exactly one output for every accepted
input sample, and rx_out_tdata is zero whenever rx_out_tvalid is low. The
slot that each rx_in and tx_ref sample joins, and the latency to rx_out,
are given in the specification, sections Slots and samples and Pipeline
timing. While the sample path is in reset, rx_in and tx_ref are ignored and
rx_out_tvalid is low.

Every output is driven from a flip-flop. prdata, pready and pslverr are
meaningful only in the access phase.

Resets
------

Each of rst_smp_n, rst_est_n and presetn resets its own clock domain. The
domain's reset is asserted as soon as the port falls and released on the
second rising edge of the domain's clock after the port rises. Registers
still reset on that edge, so rx_in and tx_ref samples on it are ignored.
Registers other than the synchronizers reset on a rising edge of their
clock, so the domain's clock must run for a reset to take effect, and
outputs take their reset values on the first edge after the port falls. Any
pulse width is enough while the clock runs. With test_mode high the port drives the
domain's reset directly, without the release delay.

The other two domains see each reset through a status flag. The flag is set
within three cycles of the receiving clock after the port falls, stays set
for at least three of those cycles, and is cleared within three receiving
cycles after the reset is released in its own domain. STATUS shows the
flags of the two fast domains as seen on pclk.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - What you see
   * - rst_smp_n
     - rx_in and tx_ref are ignored, rx_out_tvalid is low and rx_out_tdata
       is zero. The sample path's state, counters and active coefficients
       clear, so after the reset rx_out carries the delayed input with no
       cancellation until a new set arrives. Its live configuration is zero
       until the shadow configuration fetched after the reset becomes
       active. The estimator drops its partial sub-block and window and
       abandons any coefficient transfer. STATUS.SMP_RESET and
       STATUS.SMP_BUSY are set, and the read-back registers keep the last
       snapshot.
   * - rst_est_n
     - The sample path stops writing the FIFO, without counting overflows,
       and keeps cancelling with its active set. The estimator's counters
       clear and it restarts from an empty window. Its live configuration
       returns to zero until the post-reset fetch. STATUS.EST_RESET and
       STATUS.EST_BUSY are set, and the read-back registers keep the last
       snapshot.
   * - presetn
     - pready is low, every register returns to its reset value and irq
       falls. The fast domains keep their live configuration and their
       active coefficients until software applies a new configuration.

The FIFO between the domains is reset as one unit. After a reset of either
fast domain both FIFO pointers restart from zero, no word written before the
reset is read after it, and no overflow is counted for words lost in the
reset. The write side resumes at most about 12 clk_smp cycles after the
later of the two domains leaves reset, which is before the first estimator
word of a restarted sample path is ready.

Registers
---------

The registers are on APB3 with 32-bit data, and paddr[11:0] is decoded in
full. The block decodes an access in its setup phase and takes pwdata again
on the completing edge of a write, so paddr, pwrite and pwdata must stay
stable for the whole access, as APB3 requires. A plain register access
completes without wait states. A write takes effect on the completing pclk
edge, and a read returns the register as it stood in the setup phase. Bits
not listed read as zero and are ignored on write, except in COMMAND. A
write to a read-only register is ignored and completes without error, and
prdata is zero for every write and every access that ends in an error.

An access that starts during the release of the register file's reset (up
to two pclk cycles after presetn rises) is held with wait states and then
served normally. In test mode there is no such delay.

Errors
~~~~~~

An access ends with PSLVERR only in the cases below. It then has no
effect, and a read returns zero.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Access
     - Response
   * - Address not in the register map, that is every word not listed
       (0x014, 0x218 and 0x300, for example)
     - PSLVERR without wait states
   * - paddr[1:0] not zero
     - PSLVERR without wait states
   * - Write to COMMAND with pwdata[31:4] not zero, or with no bit or more
       than one bit of pwdata[3:0] set
     - PSLVERR without wait states
   * - Write to COMMAND naming a fast domain whose reset flag is set when
       the access starts
     - PSLVERR without wait states
   * - Write to COMMAND whose domain's reset flag becomes set before the
       domain's acknowledge has reached pclk
     - PSLVERR after wait states

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x544C0106
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     - see fields
     - Domain reset and configuration state
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - Interrupt events
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Interrupt enables, same bits as IRQ_STATUS
   * - 0x010
     - COMMAND
     - WO
     - 0x00000000
     - Apply and snapshot commands, reads zero
   * - 0x100
     - SMP_CONTROL
     - RW, held
     - 0x00000000
     - Sample path switches and FLL gains
   * - 0x104
     - NCO_BASE
     - RW, held
     - 0x00000000
     - [23:0] NCO base frequency word
   * - 0x108
     - TX_DELAY
     - RW, held
     - 0x00000000
     - [9:0] transmit delay D in slots
   * - 0x10C
     - ENV_SHIFT
     - RW, held
     - 0x00000000
     - [3:0] envelope shift
   * - 0x110 to 0x124
     - FILTER_TAP0 to FILTER_TAP5
     - RW, held
     - 0x00000000
     - [15:0] jammer filter tap h_i at 0x110 + 4*i
   * - 0x180
     - EST_CONTROL
     - RW, held
     - 0x00000000
     - Estimator switch and solver shifts
   * - 0x200
     - SMP_RX_SAMPLES
     - RO
     - 0x00000000
     - [31:0] accepted receive samples
   * - 0x204
     - SMP_RX_DROPS
     - RO
     - 0x00000000
     - [15:0] dropped receive samples
   * - 0x208
     - SMP_FIFO_OVERFLOWS
     - RO
     - 0x00000000
     - [15:0] estimator words lost to a full FIFO
   * - 0x20C
     - SMP_FLL_CORR
     - RO
     - 0x00000000
     - FLL correction, 24-bit signed, sign-extended to 32 bits
   * - 0x210
     - SMP_COEF_SETS
     - RO
     - 0x00000000
     - [15:0] coefficient sets taken into use
   * - 0x214
     - SMP_COEF_SHIFT
     - RO
     - 0x00000000
     - [4:0] shift cs of the active set
   * - 0x220 to 0x23C
     - SMP_COEF0 to SMP_COEF7
     - RO
     - 0x00000000
     - Active coefficient c_k at 0x220 + 4*k
   * - 0x280
     - EST_SUBBLOCKS
     - RO
     - 0x00000000
     - [31:0] closed sub-blocks
   * - 0x284
     - EST_SOLVES_OK
     - RO
     - 0x00000000
     - [15:0] successful solves
   * - 0x288
     - EST_SOLVES_FAILED
     - RO
     - 0x00000000
     - [15:0] failed solves
   * - 0x28C
     - EST_SOLVE_CYCLES_MAX
     - RO
     - 0x00000000
     - [15:0] longest time from a sub-block close to the acknowledge of
       the new set, in clk_est cycles
   * - 0x290
     - EST_FIFO_PEAK
     - RO
     - 0x00000000
     - [6:0] highest FIFO occupancy seen by the estimator, 0 to 64

"RW, held" marks the shadow configuration registers. A write to them can be
held with wait states, as described under `Configuration`_. The registers
from 0x200 on hold the last snapshot. They change only when a snapshot
command completes without error, and only presetn clears them.

ID reads 0x544C in [31:16], the register map version 1 in [15:8] and the
number of MAC lanes (the package parameter LANES, 6) in [7:0].

Fields
~~~~~~

The fields' function is given in the specification, in the sections named,
and the slot from which each sample-path field acts on a sample in its
section Pipeline timing.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Field
   * - STATUS
     - 0
     - SMP_RESET: the sample path's reset flag on pclk. presetn does not
       clear it.
   * -
     - 1
     - EST_RESET: the estimator's reset flag on pclk. presetn does not
       clear it.
   * -
     - 2
     - SMP_BUSY: the sample path is in reset, or has not received its
       configuration since its reset, or a configuration transfer to it
       is in progress. presetn clears it unless the flag is set.
   * -
     - 3
     - EST_BUSY: the same for the estimator
   * -
     - 4
     - SOLVING: the solver is working on a set, synchronized to pclk and
       for information only
   * - IRQ_STATUS, IRQ_ENABLE
     - 0
     - COEF_SET: the sample path took a new coefficient set into use
   * -
     - 1
     - SOLVE_FAILED: a solve failed and the previous set was kept
   * -
     - 2
     - FIFO_OVERFLOW: an estimator word was lost to a full FIFO
   * -
     - 3
     - RX_DROP: a receive sample was dropped
   * - COMMAND
     - 0
     - APPLY_SMP: send the sample path's shadow configuration
   * -
     - 1
     - APPLY_EST: send the estimator's shadow configuration
   * -
     - 2
     - SNAPSHOT_SMP: copy the sample path status into 0x200 to 0x23C
   * -
     - 3
     - SNAPSHOT_EST: copy the estimator status into 0x280 to 0x290
   * - SMP_CONTROL
     - 0
     - CANCEL_ENABLE: subtract the modelled product (Canceller)
   * -
     - 1
     - FLL_ENABLE: let the FLL update its correction (FLL)
   * -
     - 12:8
     - FLL_KP_SHIFT, 0 to 31 (FLL)
   * -
     - 20:16
     - FLL_KI_SHIFT, 0 to 31 (FLL)
   * - NCO_BASE
     - 23:0
     - NCO base frequency word (NCO and down-mixer)
   * - TX_DELAY
     - 9:0
     - transmit delay D, 0 to 1,023 slots (Transmit history and envelope)
   * - ENV_SHIFT
     - 3:0
     - envelope shift, 0 to 15 (Transmit history and envelope)
   * - FILTER_TAP0 to FILTER_TAP5
     - 15:0
     - signed taps h0 to h5, h5 the centre tap (Jammer filter)
   * - EST_CONTROL
     - 0
     - EST_ENABLE: the estimator runs, and while it is clear the estimator
       restarts (Restart)
   * -
     - 12:8
     - REG_SHIFT, 0 to 31, regularisation of the diagonal (LDL solver)
   * -
     - 20:16
     - FLOOR_SHIFT, 0 to 31, pivot floor (LDL solver)
   * - SMP_COEF0 to SMP_COEF7
     - 31:0
     - c_k, real part in [15:0] and imaginary part in [31:16]
       (Coefficient rounding)

The read-back counters behave as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - At its limit
     - Counter cleared by
   * - SMP_RX_SAMPLES
     - wraps
     - rst_smp_n
   * - SMP_RX_DROPS, SMP_FIFO_OVERFLOWS
     - stays at 65,535
     - rst_smp_n
   * - SMP_COEF_SETS
     - wraps
     - rst_smp_n
   * - EST_SUBBLOCKS, EST_SOLVES_OK, EST_SOLVES_FAILED
     - wraps
     - rst_est_n
   * - EST_SOLVE_CYCLES_MAX
     - a time above 65,535 cycles reads 65,535
     - rst_est_n
   * - EST_FIFO_PEAK
     - 64 at most
     - rst_est_n

A restart of the estimator (EST_ENABLE clear or a sample path reset) keeps
the estimator's counters. The values reach the registers only through a
snapshot.

A write to COMMAND must set exactly one bit of [3:0] and no other bit, as
listed under `Errors`_.

Configuration
~~~~~~~~~~~~~

Software writes the shadow registers and then applies them with
COMMAND.APPLY_SMP or COMMAND.APPLY_EST. The apply sends every shadow field
of that domain across, so a partly written set is never used. The access is
held with wait states until the domain acknowledges that it has copied the
values, at least four wait states (four in the testbench runs reset_smp and
reset_est). The copied values then become active:

- in the sample path at the next slot boundary, at most four clk_smp cycles
  after the copy while samples flow (slots start with the first receive
  sample after the sample path's reset, so until then the values wait)
- in the estimator at the next sub-block close, or in the cycle after the
  copy while the active EST_ENABLE is clear.

An estimator apply therefore completes even when the stream pauses, and the
values wait in the estimator until the sub-block ends. A second estimator
apply before that close replaces the waiting values. Note that clearing
EST_ENABLE also waits for a close while the estimator is enabled. That close
is counted in EST_SUBBLOCKS, but its sub-block is neither added to the
window nor solved.

After its reset ends, each fast domain fetches the shadow configuration, in
the same way as an apply, so it resumes with what software last wrote. The
fetch needs no software action, and it also runs when the domain's reset
ended while presetn was low. Until the fetch has arrived the domain runs
with all fields zero. STATUS.SMP_BUSY or STATUS.EST_BUSY stays set until
then, at most 15 pclk cycles after the reset port rises.

While a configuration transfer to a domain is in progress, from the pclk
cycle in which it starts until the domain's acknowledge reaches pclk, a
write to that domain's shadow registers is held with wait states, so the
domain never copies a word that is changing. Reads of shadow registers are
never held, and writes to the other domain's shadow registers are not held.

Snapshot
~~~~~~~~

COMMAND.SNAPSHOT_SMP and COMMAND.SNAPSHOT_EST copy the domain's counters
and, for the sample path, the active coefficient set into the read-back
registers. All values of one snapshot are taken on the same edge of the
domain's clock. The access is held with wait states until the copy has
arrived on pclk, at least four wait states (four in the testbench runs
reset_smp and reset_est).

Commands and domain resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A command that needs a fast domain completes only when that domain
acknowledges. If the domain's reset flag is set when the command starts, or
becomes set before the acknowledge has reached pclk, the command completes
with PSLVERR and has no effect. The read-back registers then keep their
values, and an apply changes nothing that the post-reset fetch does not
deliver anyway. The domain never acknowledges while it is in reset, so a
reset that is asserted before the domain acknowledges always gives PSLVERR.

Interrupts
~~~~~~~~~~

Each event sets its IRQ_STATUS bit within five pclk cycles. An event that
comes while an earlier event of the same kind is still being passed to pclk
waits for that handshake and sets the bit within 15 pclk cycles. A bit
stays set until software writes a one to it, and several events of one kind
in that time set it once. irq is high while any bit of IRQ_STATUS AND IRQ_ENABLE is
set, and follows a change of either register one pclk cycle later. Events
that occur while their own domain's reset flag is set on pclk are not
recorded.

Where requests meet
-------------------

Shadow registers and transfers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Shadow write while a transfer to that domain is in progress
     - The write is held and completes after the acknowledge. The domain
       receives the new value with the next transfer.
   * - Shadow write while a post-reset fetch to that domain waits to start
     - The write completes without wait states, and the fetch, which
       starts after it, carries the new value.
   * - Shadow write and the start of a fetch to that domain in the same
       pclk cycle
     - Order is free. Either the write completes first and the fetch
       carries the new value, or the write is held until the fetch is
       acknowledged and the fetch carries the old one.
   * - Shadow write while the domain is in reset
     - The write completes. If a transfer to that domain was in progress,
       the write is held until three pclk cycles after the reset flag
       abandoned it. The transfer after the reset carries the new value.
   * - APPLY for a domain while a transfer to it (a fetch) is in progress
     - The apply waits until that transfer is acknowledged, then makes its
       own transfer.
   * - A post-reset fetch and an APPLY for the same domain, both waiting
       to start
     - One transfer serves both, and the apply completes on its
       acknowledge.
   * - Two APPLY commands to the same domain back to back
     - Each makes its own transfer. In the estimator the second replaces
       the first if no sub-block closed in between. In the sample path the
       second replaces the first if both arrive within one slot.
   * - APPLY_EST while a copied estimator configuration waits for a close
     - The new values replace the waiting ones, and the command completes
       without waiting for the close.
   * - A configuration and a coefficient set reaching the sample path for
       the same slot boundary
     - Both take effect at that boundary, independently of each other.

Snapshots
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - SNAPSHOT and a configuration transfer to the same domain at the
       same time
     - Independent, order is free.
   * - SNAPSHOT_SMP taken on the clk_smp edge on which a coefficient set is
       taken into use
     - The snapshot holds either the old set with the old SMP_COEF_SETS or
       the new set with the new count, never a mix.
   * - SNAPSHOT_EST taken on the clk_est edge of a sub-block close or a
       solve's end
     - The snapshot holds every counter from before that edge or every
       counter from after it.

Resets and commands
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APPLY or SNAPSHOT while the domain's reset flag is set
     - PSLVERR without wait states, no effect.
   * - Domain reset during an APPLY or SNAPSHOT, asserted before the
       domain acknowledges
     - PSLVERR, no effect.
   * - Domain reset during an APPLY or SNAPSHOT, asserted after the domain
       acknowledged but before pclk completes the access
     - Order is free: OKAY with the effect, or PSLVERR. In both cases the
       live configuration after the reset is the shadow configuration, and
       a snapshot that completes with OKAY holds values from before the
       reset.
   * - Fast domain reset while its own fetch is in progress
     - The fetch is abandoned, and the domain fetches again after the
       reset.
   * - rst_smp_n and rst_est_n together, or overlapping in any order
     - Each domain behaves as for its own reset. The FIFO resumes only
       when both are clear, and each domain fetches its configuration
       after its own reset ends. The order of the releases is free.
   * - presetn and a fast domain's reset overlapping, in any order
     - The fast domain fetches once both have ended. The fetch carries the
       shadow registers as they stand when it starts, so their reset
       values unless software has written them since presetn ended.
   * - rst_est_n during a coefficient transfer
     - Order is free. The sample path keeps its active set or takes the
       new set whole.
   * - rst_smp_n during a coefficient transfer
     - The transfer is abandoned and the sample path's active set clears.
       The next set comes from the first sub-block that closes after the
       restart.
   * - presetn during a held access
     - The access ends without a response. The fast domain ignores the
       abandoned request and keeps its live configuration. Values that it
       had already copied still become active, in the sample path at the
       next slot boundary and in the estimator at the next close. If the
       master still drives psel when the register file leaves reset, that
       access is decoded again as a new one.
   * - Access in the first pclk cycle after a fast domain's reset flag
       clears
     - A shadow write may be held while the post-reset fetch runs. APPLY
       completes with OKAY, served either by the fetch or by its own
       transfer after it. SNAPSHOT is served normally.
   * - Access in the first pclk cycle after presetn rises
     - Held with wait states until the register file leaves reset two
       pclk cycles later (two wait states in the testbench run reset_apb),
       then served normally. In test mode it is served without wait
       states.

Interrupt bits
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of IRQ_STATUS in the cycle in which an event arrives
     - The read returns the bits set before the access started. The new
       bit is kept and seen by the next read.
   * - Write of one to an IRQ_STATUS bit in the cycle in which that event
       arrives
     - The event wins and the bit stays set.
   * - Write of IRQ_ENABLE in the cycle in which an event arrives
     - Both take effect, and irq follows one pclk cycle later.
   * - Event within five pclk cycles before presetn, or while presetn is
       low
     - Order is free: the bit may be set once the reset ends, or not.

Streams and FIFO
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Receive sample less than four clk_smp cycles after the previous
       accepted one
     - Dropped, counted in SMP_RX_DROPS and signalled by RX_DROP. A
       dropped sample does not restart the four-cycle spacing.
   * - Estimator word offered while the FIFO is full, with the estimator
       taking a word in the same cycle
     - The offered word is dropped and counted in SMP_FIFO_OVERFLOWS. A
       word taken by the estimator frees its place for the sample path on
       the third or fourth clk_smp edge after the take. The FIFO holds 64
       words.

Test mode
---------

With test_mode and scan_en high, every register runs on scan_clk. With
test_mode high and scan_en low, each fast domain gets exactly two pulses of
its own clock some cycles after scan_en falls, and the pclk domain runs on
scan_clk, so the APB ports work on scan_clk. The tester's sequence and
timing are given in the integration notes, section OCC programming. In the
RTL scan_out is tied low and scan_in is not used.
