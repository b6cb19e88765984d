Siguniang-BBF interface
=======================

This document specifies everything that is seen at the ports and registers of
``bbf``, fully enough to verify the block from. The arithmetic behind the
values is in the specification (doc/specification.rst).

Ports
-----

Inputs are on the west edge, outputs on the east edge, and the AHB-Lite port
with its clock and reset on the north edge. Every output is driven straight
from a register. Port delays count from the mean clock arrival at the
registers.

==================== ==== ===== ========== ==================================
Port                 Dir  Width Clock      Budget (func)
==================== ==== ===== ========== ==================================
``core_clk``         in   1                west
``core_rst_n``       in   1                west, asynchronous assertion
``bm_trigger``       in   1     core_clk   input 3.4 ns
``bm_arrival``       in   18    core_clk   input 3.4 ns
``bm_compress``      in   18    core_clk   input 3.4 ns
``fe_valid``         in   1     core_clk   input 3.0 ns
``fe_data``          in   36    core_clk   input 3.0 ns (I in 35:18, Q in 17:0)
``fe_ready``         out  1     core_clk   output 3.0 ns
``sp_valid``         out  1     core_clk   output 3.0 ns
``sp_amplitude``     out  18    core_clk   output 3.0 ns
``sp_phase``         out  18    core_clk   output 3.0 ns
``est_valid``        out  1     core_clk   output 3.75 ns
``est_cavity``       out  4     core_clk   output 3.75 ns
``est_detuning``     out  18    core_clk   output 3.75 ns
``est_beamload``     out  18    core_clk   output 3.75 ns
``fabric_clk``       in   1                north
``fabric_rst_n``     in   1     fabric_clk north, asynchronous assertion,
                                           synchronous release (input 9 ns)
``hsel``             in   1     fabric_clk input 9 ns
``haddr``            in   16    fabric_clk input 9 ns
``htrans``           in   2     fabric_clk input 9 ns
``hwrite``           in   1     fabric_clk input 9 ns
``hsize``            in   3     fabric_clk input 9 ns
``hready``           in   1     fabric_clk input 9 ns
``hwdata``           in   32    fabric_clk input 9 ns
``hrdata``           out  32    fabric_clk output 9 ns
``hreadyout``        out  1     fabric_clk output 9 ns
``hresp``            out  1     fabric_clk output 9 ns
``scan_en``          in   1                west, 0 in func
``test_mode``        in   1                west, 0 in func
``scan_in``          in   8                west
``scan_out``         out  8                east
==================== ==== ===== ========== ==================================

A cycle in this document is one ``core_clk`` cycle unless it names the fabric
clock. "Edge t" is the rising edge of ``core_clk`` at which an input is sampled
or an output register is loaded.

Bunch trigger and monitor words
-------------------------------

``bm_trigger`` is high for one cycle per bunch. Every edge that samples it
high is a trigger, and ``bm_arrival`` and ``bm_compress`` are captured at that
edge. Triggers are at least 333 cycles apart in normal operation. A trigger
during a compute reset is ignored. A trigger sampled at the first two
``core_clk`` edges after ``core_rst_n`` rises is ignored, and one at the third
may be when the release meets an edge.

Field-error link
----------------

A word is taken at an edge that samples ``fe_valid`` and ``fe_ready`` both
high. The k-th word taken after a trigger (k = 0 to 15) belongs to cavity k.

``fe_ready`` is low:

- while the compute domain is in reset and until the first trigger after it,
- from the edge that takes the sixteenth word until the next trigger,
- for the three cycles that follow a trigger (it is loaded low at the trigger
  edge and at the next two edges, and can be high from edge 3), so the first
  word of a bunch can be taken at edge 4.

A word taken at the trigger edge belongs to the previous bunch and is
dropped. Words offered beyond the sixteenth are never taken.

The sender sees the same bunch trigger. It must withdraw, by edge 2 after the
trigger, any word of the previous bunch that has not been taken. The guard
cycles make sure that no leftover word is counted as cavity 0 of the new bunch.
The pass does not stall for cavity c if its word is taken by edge 13 + 36 (c
div LANES) + (c mod LANES), moved on by every frozen cycle before it. Each edge
later freezes the pass one cycle more. With fewer than 16 words the pass stalls
at the first missing cavity and is abandoned at the next trigger. No more than
16 words are taken per bunch.

Setpoint link
-------------

While the outer loop is active, each trigger at edge 0 gives one pulse of
``sp_valid`` with the new ``sp_amplitude`` and ``sp_phase``. ``sp_valid`` is
first sampled high at edge 14 (limit 17), for one cycle. The values hold until
the next update, and reset to 0. While the loop is inactive ``sp_valid`` stays
low, the values hold, and both integrators are cleared.

Each axis can be held alone, so that commissioning can set up the other one.
While the loop is active and the amplitude hold (ENABLE bit 10) is set, the
amplitude integrator and ``sp_amplitude`` keep their values, and the phase
hold (bit 11) does the same for the phase axis. Every ``sp_valid`` pulse still
carries both values, and an axis that is not held runs as before. When a hold
ends, the axis continues from the integrator that it held. While the loop is
inactive both integrators are cleared whatever the hold bits are, so an axis
that stays held across an inactive period keeps its old setpoint over a cleared
integrator, and its setpoint steps to the new value at the first update after
the hold ends.

Estimate link
-------------

While the observer is active, each trigger starts a pass that gives, for every
cavity, one cycle of ``est_valid`` with ``est_cavity``, ``est_detuning`` (d')
and ``est_beamload`` (b'). Cavities come in the order in which their updates
finish. The order is free (the built schedule sends them in cavity order).
``est_valid`` is low in every frozen cycle and in every cycle without a new
estimate. The estimates of a bunch are all first sampled by edge 332 after its
trigger when the field words arrive in time (measured figure ``pass_cycles``).
The link has no ready signal. ``est_cavity``, ``est_detuning`` and
``est_beamload`` have no reset value and are defined only while ``est_valid``
is high.

AHB-Lite slave
--------------

The slave serves single word transfers (``hsize`` = 2) on ``fabric_clk``. It
ignores ``hburst``, ``hprot`` and ``hmastlock``, which are not ports. An
address phase is taken at an edge with ``hsel``, ``htrans[1]`` and ``hready``
high. Every transfer has at least one wait state. An ERROR response takes two
cycles with ``hresp`` high, ``hreadyout`` low in the first and high in the
second. ``hreadyout`` is high and ``hresp`` low during reset, and ``hrdata``
resets to 0.

Fabric-side registers end at edge E+2 for an address phase taken at edge E. An
ERROR response decided on the fabric side has ``hresp`` high from E+1 and ends
at E+3. The fabric side decides a wrong size or alignment, an unmapped address
and a compute domain in reset. A refused lane-memory access or staged write is
decided on the compute side, and it ends one fabric cycle after a compute-side
access with OKAY would. Compute-side registers end after five to seven wait
states, depending on the phase of the two clocks. An access that follows
another compute-side access first waits for the previous handshake to end,
which gives about nine fabric cycles per access. Lane and history accesses add
the observer's latency. An access in the first cycle after a fabric reset takes
three wait states (fabric side) or exactly eight (compute side), and a
fabric-side access in the second cycle one wait state more than given above.
Every register ignores ``hwdata`` during a read data phase.

A transfer ends with ERROR, and changes nothing, when:

- ``hsize`` is not a word or ``haddr[1:0]`` is not zero,
- the address is not mapped,
- it addresses the compute side while the compute domain is in reset,
- it addresses a lane memory while the observer is requested or active
  (ENABLE bit 1 or bit 9) or a pass is busy,
- it writes a staged register while a commit is pending.

A write to a read-only field is ignored. Reads of fields marked ``--`` return 0.
A write to a history memory address is ignored and ends with OKAY.

Register map
------------

Byte addresses on ``haddr[15:0]``. S18 is an 18-bit signed value in bits 17:0,
sign-extended on read; U17 is an unsigned value in bits 16:0.

Fabric side
~~~~~~~~~~~

======= ========== ==== ============================================= ===========
Address Name       Type Contents                                      Reset
======= ========== ==== ============================================= ===========
0x0000  ID         RO   0x42424601                                    --
0x0004  SCRATCH    RW   32 bits, no function                          0
0x0008  LINK       RO   bit 0: compute domain out of reset            --
======= ========== ==== ============================================= ===========

Compute side
~~~~~~~~~~~~

======= ============ ===== ============================================= ===========
Address Name         Type  Contents                                      Reset
======= ============ ===== ============================================= ===========
0x0100  ENABLE       RW    bit 0 outer loop, bit 1 observer, bit 2       0
                           amplitude hold, bit 3 phase hold (requested);
                           bits 11:8 the same, as active (RO)
0x0104  COMMIT       W/RO  write (any value): request a commit;          0
                           read: bit 0 pending
0x0108  STATUS       W1C   bit 0 compute reset seen (sticky),            0x1
                           bit 1 overrun (sticky), bit 2 pass busy (RO),
                           bit 3 bank that the next pass reads (RO)
0x010C  RECIP_COUNT  RW    bits 15:0 bad variances, saturating; any      0
                           write clears, and a bad variance in the same
                           cycle is counted after the clear
0x0110  HISTORY      RW    bit 0 freeze request, bit 1 freeze active     0
                           (RO), bit 15 newest valid (RO), bits 29:16
                           newest bunch number (RO)
0x0114  BUNCH        RO    bits 13:0 number of the next pass             0
======= ============ ===== ============================================= ===========

Staged registers (read returns the staging copy; all reset to 0):

============= ================== ===== ======================================
Address       Name               Type  Contents
============= ================== ===== ======================================
0x0200        REF_ARRIVAL        S18   F = 17
0x0204        REF_COMPRESS       S18   F = 17
0x0208-0x0214 M11, M12, M21, M22 S18   decoupling matrix, F = 16
0x0218        KP_AMPLITUDE       S18   F = 16
0x021C        KI_AMPLITUDE       S18   F = 16
0x0220        KP_PHASE           S18   F = 16
0x0224        KI_PHASE           S18   F = 16
0x0228        LIMIT_AMPLITUDE    U17   output limit, F = 17
0x022C        LIMIT_PHASE        U17   output limit, F = 17
0x0230        ILIMIT_AMPLITUDE   U17   integrator limit, F = 17
0x0234        ILIMIT_PHASE       U17   integrator limit, F = 17
0x0300 + 8c   REF_I[c]           S18   cavity c, F = 17
0x0304 + 8c   REF_Q[c]           S18   cavity c, F = 17
============= ================== ===== ======================================

Memories:

============================= ===== ============================================
Address                       Type  Contents
============================= ===== ============================================
0x1000 + 0x400 l + 4 w        S18   lane l (0 to LANES-1), word w (0 to 255)
0x4000 + 4 w                  RO    detuning history word w
0x4400 + 4 w                  RO    beam-loading history word w
============================= ===== ============================================

A lane memory write changes bits 17:0 only. A history word holds the bunch
number's low 14 bits in 31:18 and the estimate in 17:0, and is read as stored.
Cavity c's model lives in lane ``c mod LANES`` at word ``32 (c div LANES)`` plus
the offset given in the specification (Lane memory).

Enables, commit and freeze
--------------------------

The requested enables, a pending commit and the freeze request are applied at
a trigger:

- at each trigger the active enables and holds take the requested values,
  and that trigger's bunch runs with them;
- at the first trigger after a commit request the staging copy moves to the
  active copy, the pending bit clears, and that trigger's bunch uses the new
  set;
- at each trigger the active freeze takes the freeze request, and a pass that
  starts with freeze active writes no history.

Without triggers none of these changes, so an active observer keeps the lane
memories refused, and a pending commit the staged registers, until a trigger or
a compute reset.

A register write that reaches the compute side in the same cycle as a trigger
is applied after it, that is at the next trigger. A commit write in the same
cycle as a trigger leaves a commit pending for the next trigger, also when that
trigger applies an earlier one. A staged write in the same cycle as the trigger
that applies a pending commit ends with ERROR. An overrun in the same cycle as
a write of 1 to STATUS bit 1 leaves the bit set. While a commit is pending,
writes to staged registers end with ERROR and leave the staging copy unchanged,
so one bunch never mixes two sets. A commit request while one is pending
changes nothing.

While a loop is inactive its valid output stays low. An inactive outer loop
holds both integrators at zero.

The newest bunch number is that of the last pass that completed with history
writes on. Bit 15 is set from the first such pass until a compute reset. A pass
takes its bunch number when it starts. The number counts every pass started
since the compute reset, abandoned passes included.

``limit(x, L)`` gives -L on the negative side, so with L = 131071 the output
never reaches -131072.

Requests that meet
------------------

=========================================== ======================================================
Case                                        Outcome
=========================================== ======================================================
host history read and history write         the write goes first, the read waits
lane memory access and an active observer   ERROR, memory unchanged
commit write and trigger in one cycle       the commit applies at the next trigger
enable write and trigger in one cycle       the enable applies at the next trigger
hold write and trigger in one cycle         the hold applies at the next trigger; that
                                            trigger's bunch runs with the old hold
stall and trigger                           the pass is abandoned, overrun set, new pass starts
staged write while commit pending           ERROR, staging copy unchanged
compute reset during a compute-side access  the access ends with ERROR, or with OKAY when the
                                            compute side answered before the reset was seen; a
                                            write may or may not have taken effect
fabric reset during a compute-side access   the compute side completes the access with the
                                            payload it captured; the response is lost
access in the first cycle after fabric      held with wait states and served once the slave's
reset ends                                  internal reset ends
access in the first cycle after compute     ERROR while the fabric side still sees the compute
reset ends                                  domain in reset, served normally after
=========================================== ======================================================

Resets
------

A compute reset alone: the compute side returns to its reset values (see the
specification, Resets). ``fe_ready``, ``sp_valid`` and ``est_valid`` are low
from the assertion until the first trigger after release, STATUS bit 0 is set,
and lane and history memory contents stay. Compute-side accesses end with
ERROR while the fabric side sees the compute domain in reset. The bank select
returns to 0, so the host reloads the state before enabling the observer.
The requested and active holds return to 0 with the enables, so a loop enabled
after the reset runs both axes.

A fabric reset alone: the fabric side returns to its reset values, an AHB
transfer in flight is lost, and the compute domain keeps running with its
configuration.
