SPEF names of the builder's clone in the ECO stage
==================================================

In the rebuild of ``route9`` from an empty folder the ECO stage read two
SPEFs in which two objects of the tree builder's clone of the slot timer's
clock gate were not found:

.. code-block:: text

   [WARNING STA-1650] ... clone_1_u_smp/u_timer/u_slot_gate/u_icg not found.
   [WARNING STA-1650] ... clonenet_1_u_smp/u_timer/slot_clk not found.

``logs/5_4_eco.log`` holds 32 such lines on ``5_4_eco_before.spef`` (16 a
corner) and 44 on ``5_4_eco.spef``, with 8 and 8 STA-1648 lines on the
clone's pins. The builder names the clone and its output net with a bare
slash, but ``clone_1_u_smp`` is no level of the hierarchy, which the
database still holds. The SPEF reader takes each slash for a level, finds
no ``clone_1_u_smp``, and its escaped fallback does not match the stored
name either. The 32 registers below the clone were timed without the wires
of their gated clock. The hold, hold-buffer and final-report stages, the
clock report and the routed OCC simulation read the same names and logged
the same warnings.

The ECO stage now moves the builder's prefix below the hierarchy before
its first extraction (``u_smp/u_timer/u_slot_gate/clone_1_u_icg`` and
``u_smp/u_timer/clonenet_1_slot_clk``), stops with FLW-0948 on any other
name with a slash under no module instance, and stops with FLW-0949 when a
SPEF read leaves a name unmatched. The later stages and sign-off inherit
the new names. The OCC clocking check strips a clone prefix at the start of
a name or after a slash.

The read was repeated on ``route9``'s routed database in a session that ran
the ECO script up to its report before repair, with the old script on the
old SPEF and the new script on its own extraction:

.. list-table::
   :header-rows: 1

   * - Before repair
     - Old names
     - New names
   * - STA-1650 and STA-1648 on the ECO's read
     - 32 and 8
     - 0 and 0
   * - Hold WNS and TNS at FF, whole design
     - -11.1 ps, -132.5 ps
     - -4.9 ps, -8.6 ps
   * - Endpoints under 0 ps at FF, launched below the clone
     - 30
     - 1
   * - Late clock at ``transmit_sample[28]``, SS
     - 261.6 ps
     - 275.3 ps
   * - Setup WNS, SS and FF
     - 20.8 and 272.4 ps
     - 20.8 and 272.4 ps

Without the wires the registers' clock read 11 to 14 ps early, so 30 of the
35 endpoints that missed hold at FF before repair were not real misses, and
the stage repaired them with buffers that were not needed. How many of
``route9``'s 851 hold buffers that accounts for was not counted. The whole
ECO stage with the new names first ran in the release build of 1.1.
