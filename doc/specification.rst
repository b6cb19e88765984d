Siguniang-BBF specification
===========================

Siguniang-BBF is the beam-based RF feedback block of the linac timing and
RF-control chip. It serves one RF station of 16 cavities. On each bunch
trigger it closes an outer loop on bunch arrival and bunch compression, and it
runs a two-state Kalman observer (detuning and beam loading) for every cavity.
The block is hardened flat on IHP SG13G2 as the level ``bbf``.

What is seen at the ports and registers is given in the interface
specification. This document gives the arithmetic, the pipelines, the
memories, the clocks and resets, and the physical design.

Release 1.2 adds the axis holds of the outer loop (ENABLE bits 3:2 and
11:10) as a functional ECO on the routed layout of release 1.1. In release 1.1
those bits read 0 and writes to them are ignored. Everything else is the same
in both releases. Release 1.2.1 has the design and layout of release 1.2. It
gives the estimates at an abandoning trigger by edge (Stall), where earlier
releases spoke of the trigger cycle and the one after it, and it replaces the
bench and the timing models.

Release 2.0 is release 1.2's design in a smaller die, implemented anew from
synthesis (Release 2.0 floorplan). Its function and ports are release 1.2's.

Clocks and modes
----------------

============== ============== ======================================================
Clock          Period         Logic
============== ============== ======================================================
``core_clk``   7.5 ns         front end, outer loop, observer, history, compute side
                              of configuration
``fabric_clk`` 20 ns          AHB-Lite slave and the fabric-side registers
============== ============== ======================================================

The two clocks are asynchronous. Each has an active-low reset (``core_rst_n``,
``fabric_rst_n``) that is asserted asynchronously and released through a
two-stage reset synchronizer clocked by its own domain. The AHB slave's
address-phase registers (``held``, ``hreadyout``) are the exception. They are
reset by ``fabric_rst_n`` directly, so that a transfer in the first cycle after
the reset is taken, and their release is timed as a recovery check. The chip
must therefore release ``fabric_rst_n`` synchronously to ``fabric_clk``, as an
AHB reset is.

The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``test_mode`` are 1 and only the scan chains are timed.
``test_mode`` holds every clock gate open and lets the reset ports drive the
internal reset nets directly.

Number formats
--------------

Every sample, coefficient and result is an 18-bit two's complement integer.
Its binary point is given as a number of fraction bits F, so that the value is
the integer divided by 2^F.

======================================= ===== =================================
Quantity                                F     Range
======================================= ===== =================================
field errors, monitor words, states     17    [-1, 1)
matrix, model, projection coefficients  16    [-2, 2)
gains of the observer (K)               16    [-2, 2)
PI gains                                16    [-2, 2)
variances and covariances (P, Q, R, S)  40    [-2^-23, 2^-23)
======================================= ===== =================================

Variances have their own binary point because they are squares of samples.
One least significant bit of a variance is 2^-40, which is 1/64 of the square
of a sample's least significant bit, so a measurement noise below one sample
LSB is still represented.

Multiply-accumulate
-------------------

Each product of two 18-bit operands is exact in 36 bits and is accumulated
exactly in a 48-bit two's complement accumulator. An accumulation starts by
loading an addend (zero when none is named). A product may be added or
subtracted.

A result takes an 18-bit window of the accumulator, given by a right shift s
(0 to 31). It is rounded half-up and saturated:

.. code-block:: none

   r = (acc + 2^(s-1)) >> s          (arithmetic shift; no rounding term when s = 0)
   result = min(max(r, -131072), 131071)

An 18-bit addend is loaded at the result's own binary point, that is as
``addend << s``. The outer loop's integrator is loaded as a full 48-bit addend.

``bbf_mac`` has an operand register stage and three pipeline stages.

===== ==========================================================================
Stage Work
===== ==========================================================================
M1    radix-4 Booth partial products, reduced to two carry-save rows, registered
M2    the two rows merged into the accumulator by a 3:2 compressor and a 48-bit
      parallel-prefix adder, with the load (addend) and hold selects
M3    round half-up and saturate to 18 bits, registered
===== ==========================================================================

M2 is the accumulator loop. It closes in one cycle with no multicycle path and
no retiming across its register, because the products of one sum issue back to
back. A subtraction inverts the sign of every Booth digit. The result register
loads only on the last product of a sum and holds otherwise. The Booth encoder,
the compressor tree and the prefix adder are written out in the RTL. A result
can be used as an operand four cycles after its last product issues.

Reciprocal
----------

``bbf_recip`` inverts one innovation variance per request, with one request
accepted per cycle and a fixed latency of eight cycles. The input S is an
18-bit variance. It returns a mantissa m (18 bits, positive, F = 16) and an
exponent n (0 to 15) with 1/S = m * 2^(n-33) for S in its own integer units.

1. If S < 2 (zero, negative, or below the smallest normalized value), the
   result is m = 131071 and n = 15, and the bad-variance counter increments.
2. Otherwise n is the left shift that brings the leading one of S to bit 16,
   so u = S << n lies in [2^16, 2^17).
3. The seed is read from a 128-entry table indexed by u[15:9]:
   ``seed[i] = floor((2^34 + D) / (2 D))`` with ``D = 2^16 + 512 i + 256``,
   which is 2^33 / D rounded half-up.
4. One Newton step, with every intermediate exact or truncated as written:

   .. code-block:: none

      t  = u * seed                  34 bits
      e  = (2^34 - t) >> 16          truncated, 18 bits unsigned
      y  = seed * e                  35 bits
      m  = min((y + 2^16) >> 17, 131071)

The eight stages are the input register, normalize, seed lookup, the first
multiplier's tree, its adder and the subtraction, the second multiplier's tree,
its adder, and rounding with saturation. The two dependent multiplies take
about 9 ns at the slow corner, so each tree and each adder has its own stage.

Observer
--------

Each cavity's filter has the state x = (d, b), detuning and beam loading, and
one scalar measurement z, the projection of the cavity's reference-subtracted
field error (e_i, e_q). The model coefficients are f11, f12, f21, f22
(transition), h1, h2 (measurement), p_i, p_q (projection), q11, q22 (process
noise) and r (measurement noise). The covariance P is kept as p11, p12, p22.

Program
~~~~~~~

One pass runs the following steps for every cavity. Each line is one result.
An addend in the first column is loaded before the products, ``-`` marks a
subtracted product, and s is the window shift.

==== ======== ============================================== ========== =====
Step Result   Accumulation                                   s          F
==== ======== ============================================== ========== =====
1    xd       f11 d + f12 b                                  16         17
2    xb       f21 d + f22 b                                  16         17
3    a11      f11 p11 + f12 p12                              16         40
4    a12      f11 p12 + f12 p22                              16         40
5    a21      f21 p11 + f22 p12                              16         40
6    a22      f21 p12 + f22 p22                              16         40
7    m11      q11 + a11 f11 + a12 f12                        16         40
8    m12      a11 f21 + a12 f22                              16         40
9    m22      q22 + a21 f21 + a22 f22                        16         40
10   z        p_i e_i + p_q e_q                              16         17
11   y        z - h1 xd - h2 xb                              16         17
12   g1       m11 h1 + m12 h2                                16         40
13   g2       m12 h1 + m22 h2                                16         40
14   sv       r + h1 g1 + h2 g2                              16         40
15   (m, n)   reciprocal of sv                               --         --
16   k1       g1 m                                           17 - n     16
17   k2       g2 m                                           17 - n     16
18   d'       xd + k1 y                                      16         17
19   b'       xb + k2 y                                      16         17
20   p11'     m11 - k1 g1                                    16         40
21   p12'     m12 - k1 g2                                    16         40
22   p22'     m22 - k2 g2                                    16         40
==== ======== ============================================== ========== =====

That is 35 products and one reciprocal for each cavity and bunch. The step
numbers give the data flow, not the issue order: the schedule runs the
covariance branch (steps 3 to 9, 12 to 14) first and lets steps 1, 2, 10 and 11
fill the wait for the reciprocal, so that no value has to live longer than one
slot. The window of
the gain steps follows from the formats: g has F = 40, sv has F = 40, m has
F = 16 with the exponent n, and k has F = 16, so the shift is 33 + 40 - 40 -
16 - n. The estimate of the cavity is (d', b'). The new state (d', b', p11',
p12', p22') is written to the bank that the pass does not read.

Lanes and schedule
~~~~~~~~~~~~~~~~~~

The top parameter ``LANES`` (3, 4 or 6) sets the number of lanes. It is 3 as
built, because the first synthesis gave 42,630 logic cells at three lanes and
48,869 at four, and three is the allowed count nearest the planned 32,000.
Cavity c is served by lane ``c mod LANES`` in slot ``c div LANES``, and a pass
has ``ceil(16 / LANES)`` slots. A lane with no cavity in the last slot is
masked there and writes nothing.

One sequencer drives every lane through a schedule of 36 issue cycles per slot,
one product per cycle. The schedule is generated, and checked for port and
operand conflicts and result latency, by a script that writes the sequencer's
ROM. The tail of one cavity (steps 16 to 22) issues while the
head of the next one (steps 1 to 14) runs, so two cavities are in flight in
each lane. Lane k runs the schedule k cycles behind lane 0, so the reciprocal,
the history memories and the estimate link see at most one request per cycle.
The control word reaches each lane through the lane's own delay registers.

A pass starts at edge 1 after a trigger when the observer is active. Lane k
acts on step t of slot s in cycle 3 + 36 s + t + k. The stall is decided one
cycle ahead, and the interface specification (Field-error link) gives the last
edge at which each cavity's field word can be taken without a stall. The pass
ends when the last cavity's state is written, and the bank select then flips. A
trigger sampled four or more edges after the last estimate is loaded finds the
pass complete (edge 248 at three lanes without a stall), and an earlier one
abandons it. With words offered from edge 3 the last estimate is first sampled
at edge 29 + 36 x slots + (15 mod LANES) (loaded one edge earlier), which is
245 at three lanes.

A lane with no cavity in the last slot still runs the computation there, but
writes no state, requests no reciprocal, sends no estimate and never stalls for
it.

Stall
~~~~~

Step 10 reads the cavity's field error. If that word has not been taken from
the field-error link, the sequencer stalls. The stall is decided one cycle
ahead, registered, and copied to every lane. In a frozen cycle every lane, the
lanes' delay registers, the reciprocal, the history writes and the estimate
link hold, and no product issues. Each lane memory's ``A_MEN`` is low, so its
output keeps the last word read, and the output register takes that word in
the first free cycle. The port A output register is clocked by the lane's
gated clock and has no enable, so the lane clock gate is part of the freeze as
well as a power measure. Functional operation therefore needs ``scan_en`` and
``test_mode`` low. No read, result or estimate is lost or repeated, and
``est_valid`` is low in every frozen cycle.

When a pass stalls in slot j, the reciprocals of slots 0 to j-1 have been
requested and counted, and none of slot j or later. The new state and the
history words of slots 0 to j-2 have been written. Those of slot j-1 may or
may not have been written, and no estimate of slot j or later is sent.

The bad-variance counter counts only reciprocal requests that were made, in
cycles in which the reciprocal advances.

A pass that has not ended at the next trigger is abandoned. A trigger while a
pass runs abandons it and sets overrun even if the observer becomes inactive
at that trigger, and no new pass then starts. A pass that completes at the
trigger edge is not abandoned. An estimate loaded at the trigger edge (edge 0)
was chosen by the running pass before the trigger was sampled, so it is sent
for the previous bunch. No estimate is loaded at edges 1 and 2, while the
abandon reaches the lanes through their delay registers. The bank does not
flip, the sticky overrun status is set, and a new pass starts for the new
bunch from the same bank. Estimates already sent stay sent.

Lane memory
~~~~~~~~~~~

Each lane has one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A reads the
coefficients and the old bank, and port B writes the new bank. Each slot owns
32 words:

====== =================== ====== ==========================================
Offset Contents            F      Notes
====== =================== ====== ==========================================
0-3    f11, f12, f21, f22  16
4-5    h1, h2              16
6-7    p_i, p_q            16
8-9    q11, q22            40
10     r                   40
11-15  unused
16-20  bank 0: d, b,       17, 40 d and b at F = 17, p at F = 40
       p11, p12, p22
21-23  unused
24-28  bank 1: d, b,       17, 40
       p11, p12, p22
29-31  unused
====== =================== ====== ==========================================

Word address = 32 x slot + offset. Values use data bits 17:0. Bits 31:18 are
written as zero with their mask bits low, and reads are sign-extended from
bit 17. The output of port A is registered directly beside the macro, because
its read access takes 5.3 to 5.5 ns at the slow corner.

History and estimate link
~~~~~~~~~~~~~~~~~~~~~~~~~

``bbf_history`` holds two ``RM_IHPSG13_1P_256x32_c2_bm_bist``: one for
detuning and one for beam loading. The address is 16 x (bunch number mod 16) +
cavity. Bits 17:0 hold the estimate and bits 31:18 the low 14 bits of the
bunch number. Each estimate is written in the cycle in which it is sent on the
estimate link. A host read of a history memory waits for a cycle with no
history write.

Front end
---------

The monitor words are captured at the edge that samples ``bm_trigger`` high.
Field-error words are taken from the valid/ready link. The k-th word taken
after a trigger belongs to cavity k. At acceptance the front end subtracts the
cavity's I and Q references (active copy) and saturates each to 18 bits:
e_i = sat(I - REF_I[c]), e_q = sat(Q - REF_Q[c]). The result is stored in a
16-entry buffer with a valid bit per cavity. Every valid bit clears at a
trigger.

Outer loop
----------

The outer loop runs on each trigger while it is active. With the monitor words
a (arrival) and c (compression), both F = 17:

.. code-block:: none

   ea = sat(a - REF_ARRIVAL)                 ec = sat(c - REF_COMPRESS)
   ua = window16(M11 ea + M12 ec)            up = window16(M21 ea + M22 ec)
   Ia = clamp(Ia + KI_AMPLITUDE ua, ILIMIT_AMPLITUDE << 16)
   Ip = clamp(Ip + KI_PHASE up, ILIMIT_PHASE << 16)
   sp_amplitude = limit(window16(Ia + KP_AMPLITUDE ua), LIMIT_AMPLITUDE)
   sp_phase     = limit(window16(Ip + KP_PHASE up), LIMIT_PHASE)

window16 is the 18-bit result of a shift of 16, rounded half-up and saturated.
The integrators Ia and Ip are 48 bits (F = 33) and are never rounded, so a
small error with a small integral gain is kept. clamp(x, L) limits x to
[-L, L], and limit(x, L) limits the 18-bit output to [-L, L]. The limits are
17-bit unsigned values. Each axis runs on its own ``bbf_mac``.

Cycle by cycle, counted from the edge that samples the trigger (edge 0):

===== ======================================================================
Edge  Registered at this edge
===== ======================================================================
0     monitor words; enables, axis holds and a pending commit applied
1     ea, ec
2     operands M11 and ea (M21 and ea on the phase axis)
3     operands M12 and ec; M1 of the first product
4     M2: zero plus the first product
5     M2: plus the second product
6     M3: ua, up
7     operands KI and u
9     M2: integrator plus KI u; operands KP and u
10    clamped integrator
11    M2: clamped integrator plus KP u
12    M3: the output window
13    output limit: sp_amplitude, sp_phase, sp_valid
===== ======================================================================

``sp_valid`` is first sampled high at edge 14, against a limit of 17. The
integrators are cleared at edge 1 after a trigger that finds the loop inactive,
and by reset.

An axis whose active hold is set (ENABLE bits 11:10, taken at edge 0) skips
its loads at edges 10 and 13, so its integrator and setpoint keep their values
while the other axis runs and ``sp_valid`` still rises at edge 14. A hold has
no effect on the clearing of an inactive loop. The clamp and the output limit compare signed values, so a limit
of 0 forces the value to 0. The outer loop's registers run on their own gated
clock, enabled from the trigger until the output is registered.

Configuration crossing
----------------------

The AHB-Lite slave runs on ``fabric_clk``. An access to a compute-side
register or memory crosses by a four-phase request and acknowledge handshake
through two-stage synchronizers, and the slave inserts wait states meanwhile.
Address, write data and direction are held in registers that have no reset and
are loaded only when a new request starts, so a fabric reset during a
handshake leaves a stable payload. The compute side captures the access when
it first sees the request and always completes it. Read data and the error
flag are returned in registers that are likewise loaded only when an access
completes. The slave raises a new request only when the synchronized acknowledge is low
and the synchronized idle flag of the compute side is high, after every access
and after a fabric reset. The request register is also cleared as
``core_rst_n`` is asserted, so that the compute side never takes a stale
request when its reset ends.

The fabric side learns that the compute domain is in reset through a reset
synchronizer of ``core_rst_n`` in the fabric domain.

Resets
------

A compute reset returns every compute-side register to its reset value: both
loops disabled, both axis holds off, integrators cleared, bank select 0, history write pointer and
bunch number 0, freeze off, commit not pending, staging and active copies
zero, counters zero, and the sticky compute-reset status set. SRAM contents are
not cleared. While the compute domain is in reset, ``fe_ready``, ``sp_valid``
and ``est_valid`` are low, and accesses to compute-side addresses end with an
ERROR response.

A fabric reset returns the AHB slave and the fabric-side registers to their
reset values. The compute domain keeps running on its configuration.

Clock gates
-----------

Each lane, the reciprocal, the outer loop and the staged registers have a clock
gate (``sg13g2_slgcp_1`` behind ``bbf_clock_gate``), six gates at three lanes.
The two axes of the outer loop share one gate. A gate is enabled while its unit
works. ``test_mode`` and ``scan_en`` open every gate through its ``SCE`` input.

Floorplan
---------

The die is a 3:2 landscape rectangle (``BBF_ASPECT_RATIO`` 1.5). The core is
sized so that the synthesized standard cells and the SRAM macros fill 56% of it
(``BBF_CORE_UTILIZATION``). The cells are counted without the buffers that
synthesis made, because the flow removes them, and each flip-flop is counted at
the area of its scan twin, which replaces it after floorplanning. The remaining
44% takes the clock tree, the buffers added by repair and the routing. The
routed block of run r07 filled 64% of its core.

The margin between die and core is at least 17.5 um (``BBF_CORE_MARGIN``),
rounded up to the 0.48 um track grid in x and to whole 3.78 um rows in y. The
die height H then follows from the core area, and the core height is rounded up
to whole rows and the core width to whole tracks. ``floorplan_size.tcl`` does
this from the synthesized netlist at the start of floorplanning and writes its
figures to ``floorplan_size.rpt``. It stops with an error if the core is
narrower than two lane macros and the lane channel.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of the runs r05 and r07. From here on an RTL
change needs a reason from a report, a review or a failing test, written in its
commit message. The outline was sized from the frozen RTL's synthesis (run
r07):

.. code-block:: none

   standard cells      40,084 without synthesis buffers and ties (5,768 flip-flops)
   their area          600,051 um2
   scan twins          83,724 um2 more
   SRAM macros         3 x 702.83 x 136.97 + 2 x 416.64 x 118.78 = 387,777 um2
   core area wanted    (600,051 + 83,724 + 387,777) / 0.56 = 1,913,485 um2
   margin in x         ceil(17.5 / 0.48) x 0.48 = 17.76 um
   margin in y         ceil(17.5 / 3.78) x 3.78 = 18.90 um
   die height H        (1.5 H - 2 x 17.76) x (H - 2 x 18.90) = 1,913,485 um2
                       H = 1160.21 um
   core height         1160.21 - 37.80 = 1122.41 um, rounded up to 297 rows = 1122.66 um
   die height          1122.66 + 37.80 = 1160.46 um
   core width          1.5 x 1160.46 - 35.52 = 1705.17 um, rounded up to 3,553 tracks
                       = 1705.44 um
   die width           1705.44 + 35.52 = 1740.96 um
   lane row            2 x 702.83 + 20 = 1425.66 um, within the core width

============ ===============================================
Result       Value
============ ===============================================
die          1740.96 x 1160.46 um (ratio 1.5002)
core         1705.44 x 1122.66 um at (17.76, 18.90)
core area    1,914,629 um2, 55.97% filled at sizing
============ ===============================================

The sign-off holds the die area to at most 2,020,315 um2, the outline above,
and the flow keeps that die (``BBF_FROZEN_DIE``) for every later netlist.
Synthesis now keeps the lanes' local copies of their control registers apart
and maps register arrays word by word, and its netlist holds 40,565 logic cells
without buffers and 5,774 flip-flops (run r09). Sized alone at 56% it would
need a die of 1746.72 x 1164.24 um. In the frozen core it fills 56.2% at
sizing, which ``floorplan_size.tcl`` still reports beside the outline.

Macros
~~~~~~

``macro_place.tcl`` places the macros at exact positions, flush with the core
edges. They are not snapped to the track grid, because their pins sit on a
0.51 um pitch that cannot all meet the 0.48 um tracks. A place is given as the
lower-left corner of the macro's outline in die coordinates.

==================== ===================================== ============ ================== ======
Memory               Macro                                 Place        Lower-left (um)    Orient
==================== ===================================== ============ ================== ======
lane 0               ``RM_IHPSG13_2P_256x32_c2_bm_bist``,  south-west   (17.76, 18.90)     R180
                     702.83 x 136.97 um
lane 1               ``RM_IHPSG13_2P_256x32_c2_bm_bist``   south        (740.59, 18.90)    MX
lane 2               ``RM_IHPSG13_2P_256x32_c2_bm_bist``   north-west   (17.76, 1004.59)   MY
beam-loading history ``RM_IHPSG13_1P_256x32_c2_bm_bist``,  east, lower  (1306.56, 416.45)  MX
                     416.64 x 118.78 um
detuning history     ``RM_IHPSG13_1P_256x32_c2_bm_bist``   east, upper  (1306.56, 625.23)  R0
==================== ===================================== ============ ================== ======

The places follow from the core edges (17.76 and 1723.20 um in x, 18.90 and
1141.56 um in y) and the channels:

.. code-block:: none

   lane 1 x            17.76 + 702.83 + 20 = 740.59 um       (lane channel BBF_LANE_CHANNEL)
   north lanes y       1141.56 - 136.97 = 1004.59 um
   history x           1723.20 - 416.64 = 1306.56 um
   core middle y       (18.90 + 1141.56) / 2 = 580.23 um
   lower history y     580.23 - 90 / 2 - 118.78 = 416.45 um  (history channel BBF_HISTORY_CHANNEL)
   upper history y     580.23 + 90 / 2 = 625.23 um

Each lane macro has its pins on one long edge, with the used data and control
pins in 453 um of it. The south lanes are flipped to face north, and the west
lanes are mirrored as well, so that the used pins of all three lanes meet near
the middle of the die, where the sequencer and the reciprocal are placed. With
three lanes the north-east place of a fourth lane stays empty, and the AHB-Lite
slave takes that part of the north edge. The history macros face each other
across their channel, in which the estimate logic sits. The front end sits at
the west edge beside its inputs, and the outer loop runs from the west inputs
to the setpoint registers at the east edge. No macro is turned by 90 degrees,
so the Metal4 supply pins of every macro stay vertical and the horizontal
Metal5 straps of the grid can cross them.

Every macro is fixed in place before global placement and has a halo of 10 um
on each side (``BBF_MACRO_HALO``). The 20 um channel between lanes 0 and 1 has
no pins on either side, and a soft placement blockage keeps logic out of it so
that global routing does not overflow at its mouth. The history channel is
90 um wide. At 60 um it overflowed by 2 at its west mouth in global routing
(run r06), and at 90 um global routing ended without overflow (run r07).

Pins
~~~~

``pin_place.tcl`` gives each group of ports a stretch of one die edge. The pins
on the west and east edges are on Metal3 and those on the north edge on Metal2.
The south edge has no pins.

============================ =========================== ================================
Edge                         Stretch (um)                Ports
============================ =========================== ================================
west                         whole edge                  ``core_clk``, ``core_rst_n``,
                                                         ``bm_*``, ``fe_valid``,
                                                         ``fe_data``, ``scan_en``,
                                                         ``test_mode``, ``scan_in`` (86)
east, below the histories    y = 10.00 to 406.45         ``fe_ready``, ``sp_*``,
                                                         ``scan_out`` (46)
east, above the histories    y = 754.01 to 1150.46       ``est_*`` (41)
north, east of lane 2        x = 730.59 to 1720.96       ``fabric_clk``,
                                                         ``fabric_rst_n`` and the
                                                         AHB-Lite port (92)
============================ =========================== ================================

The east stretches keep one halo (10 um) from the history macros and from the
die corners. The lower one ends at 416.45 - 10 = 406.45 um, and the upper one
runs from 625.23 + 118.78 + 10 = 754.01 um to 1160.46 - 10 = 1150.46 um. The
north stretch starts one halo east of lane 2 (720.59 + 10 = 730.59 um) and ends
two halos from the north-east corner (1740.96 - 20 = 1720.96 um).

Power grid
----------

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, over the
full die height (``pdn.tcl``). Each net has a strap every 75.6 um, with the
first VSS strap 13.6 um inside the core edge and each VDD strap 37.8 um east of
a VSS strap. The layout of run r08 has 23 VSS and 22 VDD straps. Metal1 rails
0.44 um wide run along the cell rows and join the straps through a via stack at
each crossing. Horizontal Metal5 straps, 2.2 um wide at a 20 um pitch, cross
each SRAM, join its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 and
rise to the TopMetal1 straps. Their pitch keeps two VDD straps over the
``VDD!`` pins, which end 47 um above the macro's pin edge. Signals are routed
on Metal2 to Metal5 and on no layer above. The block has no ring, and TopMetal2
is left to the chip, whose grid feeds the straps where it crosses them.

The grid is checked against the workload current and the specification's limit
on static drop, 3% of the 1.2 V supply (36 mV) on each rail. The sign-off takes
the straps as ideal supplies, as if the chip's grid fed them along their
length, so the drop that it measures inside the block lies in the rails between
two straps of a net and in the via stacks. With the sheet and via resistances of the kit's
technology LEF and the current spread evenly over the core:

.. code-block:: none

   workload current    41.1 mW / 1.2 V = 34.3 mA                         (run r08)
   current density     34.3 mA / 1,914,629 um2 = 17.9 nA/um2
   rail current        75.6 um x 7.56 um (two rows) x 17.9 nA/um2 = 10.2 uA between two straps
   rail                0.135 ohm/sq x 75.6 um / 0.44 um = 23.2 ohm
                       drop at mid-span 10.2 uA x 23.2 ohm / 8 = 0.03 mV
   via stack           Via1 to Via4 as 1 x 5 cuts of 20 ohm, TopVia1 as 2 cuts of 4 ohm
                       4 x 4 + 2 = 18 ohm, drop 10.2 uA x 18 ohm = 0.18 mV
   mean drop           0.21 mV, 0.018% of 1.2 V
   strap current       34.3 mA / 22 VDD straps = 1.56 mA
   strap               0.021 ohm/sq x 1160.46 um / 2.2 um = 11.1 ohm
                       fed at both ends only: 1.56 mA x 11.1 ohm / 8 = 2.2 mV (0.18%)
                       fed at one end only: 1.56 mA x 11.1 ohm / 2 = 8.6 mV (0.72%)
   strap current limit 15 mA/um x 2.2 um = 33 mA

The sign-off of run r08 measured a mean drop of 0.23 mV, close to the estimate,
and a worst drop of 0.09% on each rail (1.02 mV on VDD, 1.11 mV on VSS) where
registers and clock buffers are dense. Both terms of the estimate grow with the
pitch, the via term in proportion and the rail term with its square, but at
about 1/170 of the limit a much sparser grid would still meet it inside the
block. The straps are also where the chip's current enters, however, and even a
chip grid that fed them only at their ends would stay far inside the 2.91% that
the block leaves to it, with each strap carrying about a twentieth of its
current limit. The width and pitch are therefore kept at the values of the kit
platform's grid in the flow, 2.2 um at 75.6 um, and a wider or denser grid
would gain little.

Clock tree
----------

The flow's tree builder clusters the registers eight to a leaf buffer
(``CTS_CLUSTER_SIZE``), because the library's default maximum fanout is 8, and
places a buffer every 100 um on long clock wires (``CTS_BUF_DISTANCE``). In the
released layout (run r16) ``core_clk`` reaches 5,644 registers and
``fabric_clk`` 130, so the trees need at least 706 and 17 leaf buffers. That
layout has 871 leaf nets, each driven by an ``sg13g2_buf_16`` and 553 of them
with eight registers.
The registers behind the six clock gates are leaves of the ``core_clk`` tree.
The insertion delay and its spread at each corner are listed in the integration
notes (Clocks and port timing).

The tree builder does not hold the levels above the leaves to the fanout limit.
It hung 16 leaf buffers on each first-level buffer of ``fabric_clk`` (run r10).
After the SRAM clock pins are attached, ``cts_repair.tcl`` therefore splits
every clock net with more than eight loads into groups of at most eight by
place, each behind a new buffer of the driver's size, so that every branch of
that level gains the same delay (``clock_fanout.tcl``). Antenna diodes are not
counted. In run r16 it split the two ``fabric_clk`` nets into four, and the
repair round, which runs the same procedure, found nothing left.

The flow's own repair after the tree is switched off
(``SKIP_CTS_REPAIR_TIMING``) and ``cts_repair.tcl`` does it after the SRAM
clock pins are attached: slew and capacitance first, then setup with 0.1 ns to
spare and hold, at the slow and fast corners.

SRAM clocks
~~~~~~~~~~~

The eight SRAM clock pins (``A_CLK`` and ``B_CLK`` of each lane macro,
``A_CLK`` of each history macro) are on ``core_clk`` without a gate.
``cts_prepare.tcl`` takes them off the clock net before the tree is built,
because the tree builder would give them a tree of their own, balanced only
coarsely against the registers. After the tree is built, ``cts_repair.tcl``
hangs each pin on a buffer of its own. Among the tree nets that drive register
leaf buffers and have fewer than eight loads, the one with a leaf buffer
nearest to the pin feeds a copy of that leaf buffer, placed beside it, and the
copy drives the pin. The pin is then clocked at the level of the registers, and
its long wire loads only its buffer. In the released layout (run r16) the SRAM
clock pins arrived between 0.029 ns before and 0.095 ns after the mean of their
registers at the slow corner, and up to 0.099 ns after it at the fast corner
(``sram_clock.tcl``).

Routing moved the hold slack of the SRAM inputs by up to 0.24 ns against the
tree's estimate (run r06), so the flow's constraints give the SRAM clock pins
0.3 ns of hold uncertainty.

Scan chains
-----------

Every flip-flop is replaced by its scan twin after floorplanning
(``scan_replace.tcl``), and the chains are stitched by placement before the
clock tree (``scan_stitch.tcl``). The ``core_clk`` flip-flops are cut into
seven chains of equal length in bands from south to north, which take the
``scan_in`` pins in the same order. Within a band the chain runs in a
serpentine of columns from west to east, each column about twice the mean
spacing of the band's flip-flops wide. The 130 ``fabric_clk`` flip-flops form
chain 7 over the whole slave. A synchronizer first stage is moved away from the
end of its chain, so that it does not drive ``scan_out``.

=========== ============== ====================== ===============================
Chains      Clock          Flip-flops (run r16)   Ports
=========== ============== ====================== ===============================
0, 3        ``core_clk``   807 each               ``scan_in[k]``, ``scan_out[k]``
1, 2, 4-6   ``core_clk``   806 each               ``scan_in[k]``, ``scan_out[k]``
7           ``fabric_clk`` 130                    ``scan_in[7]``, ``scan_out[7]``
=========== ============== ====================== ===============================

The 5,644 ``core_clk`` flip-flops of run r16 give 5,644 / 7 = 806.3 per chain.
The timing of the scan ports in shift mode is given in the integration notes
(Clocks and port timing).

Each ``scan_in`` drives an ``sg13g2_buf_2`` beside its pin. Each chain ends in
an ``sg13g2_and2_1`` with ``scan_en`` and an ``sg13g2_buf_2``, both beside the
``scan_out`` pin, so that ``scan_out`` is low while ``scan_en`` is low. The
gate stands beside the pin so that the long wire from the chain's last
flip-flop is an ordinary data net, which repair buffers with that flip-flop's
other loads. Beside the flip-flop the gate drove that wire alone and loaded its
output with 311.5 fF against the 300 fF allowed in the sign-off's shift mode
(run r08). ``scan_en`` and ``test_mode`` each drive an ``sg13g2_buf_4`` beside
their pins, and the design repair after stitching builds their trees, because
the flow's port buffering skips inputs under case analysis.

Parasitics and repair margins
-----------------------------

The sign-off extracts the routed block once with the kit's OpenRCX rules, which
are nominal, and times the slow corner with that capacitance times 1.12 and the
fast corner with it times 0.88. Resistance is not scaled, and the vias keep the
resistance of the technology LEF (20 ohm for Via1 to Via4, 4 ohm for TopVia1,
2.2 ohm for TopVia2). The flow takes the same values at each stage
(``bbf_rc.tcl``). Its estimates before routing use the platform's wire values
with each corner's capacitance scale and the technology's vias, where the
platform alone would use one nominal set with 2 ohm vias. After routing, its
extraction with the same rules is read again for each corner with the scaled
capacitance (``final_corners.tcl``). Repair therefore sees what the sign-off
measures.

Slew and capacitance are repaired 20% under their limits (``SLEW_MARGIN``,
``CAP_MARGIN``), because detailed routing makes some nets longer than their
global route. In run r08 a read-select net was routed 1,016 um long where
global routing had about 600 um, and its slew reached 4.41 ns against a limit
of 2.507 ns. Antenna diodes are placed against ratios 20% under the limits for
the same reason, and setup and hold are repaired with 0.05 ns to spare
(``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``).

Release 2.0 floorplan
---------------------

Release 2.0 is a derivative of release 1.2 in a smaller outline. It has release
1.2's RTL, function, pin sides, clocks, modes and limits, and a die of at most
1,717,267 um2, 15% under release 1.2's 2,020,314 um2. Its netlist is a new
synthesis of release 1.2's RTL with the flow's settings, and its layout is
made from the floorplan to the GDS for the outline below
(``flow/compact/config.mk``, the flow variants ``compact_base`` and, after
the repair round, ``compact``). Synthesis, the parasitics and repair margins,
scan, the clock tree, the power grid and routing take release 1.1's settings,
which the sections above give. The outline, the macro places, the pins and the
placement density are derived here.

Outline
~~~~~~~

The die is the largest 3:2 rectangle within the die area goal whose core,
inside release 1.1's margins, is whole rows high and whole tracks wide
(``flow/compact/floorplan_size.tcl``). The rows are counted down from the
height that the goal allows at the ratio, and the tracks down from 1.5 times
the die height that follows, so the die cannot exceed the goal. Release 1.2's
synthesized netlist then fills the core as follows:

.. code-block:: none

   standard cells      40,826 without synthesis buffers and ties (5,778 flip-flops)
   their area          605,394.5 um2
   scan twins          83,868.8 um2 more
   SRAM macros         387,776.9 um2
   die area goal       1,717,267 um2
   die height at goal  sqrt(1,717,267 / 1.5) = 1069.97 um
   core height         floor((1069.97 - 2 x 18.90) / 3.78) = 273 rows = 1031.94 um
   die height          1031.94 + 37.80 = 1069.74 um
   core width          floor((1.5 x 1069.74 - 2 x 17.76) / 0.48) = 3,268 tracks = 1568.64 um
   die width           1568.64 + 35.52 = 1604.16 um
   die area            1604.16 x 1069.74 = 1,716,034 um2, 1,233 um2 under the goal
   starting fill       (605,394.5 + 83,868.8 + 387,776.9) / 1,618,742 = 66.54%

============ ===============================================
Result       Value
============ ===============================================
die          1604.16 x 1069.74 um (ratio 1.4996)
core         1568.64 x 1031.94 um at (17.76, 18.90)
core area    1,618,742 um2, 66.54% filled at sizing
============ ===============================================

``BBF_CORE_UTILIZATION`` is 66 in this configuration. It sizes nothing here
and is only the figure that the floorplan check holds the starting fill to
(66 within 2 points). The core edges are 17.76 and 1586.40 um in x and 18.90
and 1050.84 um in y, and the core's middle is at y = 534.87 um.

Where the logic goes
~~~~~~~~~~~~~~~~~~~~

The places follow the data flow. The front end takes its inputs at the west
edge. The three lanes work from their RAMs with the shared sequencer and
reciprocal between them. The outer loop runs from the west inputs to the
setpoint registers at the east edge. The estimates go to the history RAMs and
out of the estimate link at the east edge, and the AHB-Lite slave is at the
north edge. The areas below come from Yosys's generic mapping of the RTL
units, so they are shares, not the placed area:

* A lane's MAC is about 22,000 um2, of which the Booth compressor tree is
  15,300. The operand register takes the SRAM read data from the output
  register beside the macro's pins, and the accumulator feedback (3:2
  compressor and 48-bit prefix adder) closes inside the MAC in one cycle.
  Each lane's MAC cone therefore sits in front of the used 453 um of its own
  macro's pin edge, within about 250 um of the read port, and its feedback
  loop stays inside that cluster.
* The reciprocal (about 28,000 um2) and the sequencer (about 8,000 um2) serve
  all three lanes. They sit near the centroid of the three lanes' used pin
  midpoints, about (782, 409) um, above the strip between the south lanes.
  From there the sequencer's control word and the registered trigger
  and stall reach each lane's own delay registers. The longest of these hops
  runs about 800 to 900 um of routed wire, to lane 2's and lane 1's address
  and control pins, one register to the next. With one repeater that costs
  0.5 to 0.7 ns at the slow corner against a 7.5 ns period.
* The front end (about 55,000 um2) sits at the west edge between the two west
  lanes, beside its inputs.
* The outer loop (two MACs, about 44,000 um2) runs from the west inputs to
  the setpoint pins on the east edge above the upper history macro.
* The configuration registers (the largest unit, about 5,000 cells), which
  hold the outer loop's gains and limits, and the AHB-Lite slave take the
  north-east part of the core. Their region is 856 um wide and 330 um high,
  east of lane 2 and above the upper history macro.
* The estimate logic sits in the channel between the history macros, and the
  estimate pins are on the east edge at the channel's mouth.

Macros
~~~~~~

``flow/compact/macro_place.tcl`` finds the macros by master and places them
exactly, as in release 1.1:

==================== ============ ================== ======
Memory               Place        Lower-left (um)    Orient
==================== ============ ================== ======
lane 0               south-west   (17.76, 18.90)     R180
lane 1               south-east   (883.57, 18.90)    R180
lane 2               north-west   (17.76, 913.87)    MY
beam-loading history east, lower  (1169.76, 358.84)  MX
detuning history     east, upper  (1169.76, 592.12)  R0
==================== ============ ================== ======

.. code-block:: none

   lane 1 x            1586.40 - 702.83 = 883.57 um          (flush with the east core edge)
   strip between lanes 883.57 - 720.59 = 162.98 um, 142.98 um between halos
   lane 2 y            1050.84 - 136.97 = 913.87 um
   history x           1586.40 - 416.64 = 1169.76 um
   channel halo edges  534.87 - 110 / 2 + 10 = 489.87 um, down to the row edge 487.62 um
                       534.87 + 110 / 2 - 10 = 579.87 um, up to the row edge 582.12 um
   lower history y     487.62 - 10 - 118.78 = 358.84 um      (BBF_HISTORY_CHANNEL 110)
   upper history y     582.12 + 10 = 592.12 um
   channel             592.12 - 477.62 = 114.50 um, 25 whole rows between the halos

The south lanes face north and lane 2 faces south. Each lane macro has its
pins on one long edge, with the used data and control pins in 453 um of it,
and every lane is mirrored so that this part lies at its east end: x = 274.6
to 711.3 um for lanes 0 and 2, and 1140.7 to 1577.1 um for lane 1. No macro is
turned by 90 degrees, so the Metal4 supply pins stay vertical under the Metal5
straps. Every macro has
a halo of 10 um (``BBF_MACRO_HALO``), which keeps cells out and leaves 23
Metal3 tracks for the pin escapes. The tie cells and hold buffers of the pins
go into the rows beyond it. The history channel is widened from its nominal
110 um until the outer edges of the halos lie on row edges, so that no row in
it is cut by a halo.

Three places differ from release 1.1, and each has a reason in the data flow
or in a run:

* Lane 1 sits flush with the south-east corner rather than 20 um east of
  lane 0. In release 1.1 the south-east corner east of lane 1 held no cells in
  the placed layout (run r16): nothing in the design pulls logic toward the
  far end of a lane's unused pins. Here the 163 um between the south lanes is
  open to placement beside lane 0's used pin end.
* Lane 1's used pins lie at its east end. In run r24 they faced lane 0's
  across the strip, as in release 1.1, and both lanes' pin-end logic, register
  files and MACs crowded the region above the strip, where the sequencer and
  the reciprocal also sit. Global routing went round it (338 nets over three
  times their length) and setup missed by 3.2 ns. With lane 1 mirrored the
  two south lanes' used pins are 430 um apart.
* The estimate pins sit on the east edge at the mouth of the history channel,
  and the setpoint, ready and scan-out pins above the upper history macro. The
  estimate registers drive their pins straight along the channel, where in
  release 1.1 those wires went round the upper macro. The outer loop's output
  registers sit beside the configuration registers that hold its gains and
  limits, and lane 1's pin-end logic has the south-east to itself. The
  channel is 114.5 um rather than 90 um (see Routing demand).

Pins
~~~~

``flow/compact/pin_place.tcl`` finds the stretches from the placed macros.
Each stretch keeps one halo (10 um) from a macro and from the die corners,
and the north stretch two halos from the north-east corner, as in release
1.1.

============================ ====================== ================================
Edge                         Stretch (um)           Ports
============================ ====================== ================================
west, between lanes 0 and 2  y = 165.87 to 903.87   ``core_clk``, ``core_rst_n``,
                                                    ``bm_*``, ``fe_valid``,
                                                    ``fe_data``, ``scan_en``,
                                                    ``test_mode``, ``scan_in`` (86)
east, history channel        y = 487.62 to 582.12   ``est_*`` (41)
east, above the histories    y = 720.90 to 1059.74  ``fe_ready``, ``sp_*``,
                                                    ``scan_out`` (46)
north, east of lane 2        x = 730.59 to 1584.16  ``fabric_clk``,
                                                    ``fabric_rst_n`` and the
                                                    AHB-Lite port (92)
============================ ====================== ================================

The west pins no longer take the whole edge. A pin beside a west lane would
have to route round the macro through the die margin, so the stretch ends one
halo from each west lane (8.6 um a pin). The east stretches give 2.3 um and
7.4 um a pin and the north stretch 9.3 um. The east edge beside lane 1 and
the lower history macro has no pins.

Routing demand
~~~~~~~~~~~~~~

Signals use Metal2 to Metal5. Metal2 and Metal4 run vertically on a 0.48 um
pitch and Metal3 and Metal5 horizontally on 0.42 um. Global routing keeps
0.35, 0.5, 0.85 and 0.85 of their tracks (the adjustments of 0.65, 0.5, 0.15
and 0.15 in ``fastroute.tcl``). A vertical cut is therefore crossed by
1/0.42 x (0.5 + 0.85) = 3.21 horizontal tracks per um, and a horizontal cut
by 1/0.48 x (0.35 + 0.85) = 2.50 vertical tracks per um. The SRAMs block
Metal1 to Metal4 over their whole area, so only Metal5 crosses a macro, east
to west. Release 1.1 used 54% and 55% of Metal2's and Metal3's kept tracks
and 13% and 15% of Metal4's and Metal5's, without overflow (release 1.1's layout as
rebuilt in run r23).

* History channel: the two macros' used signals are 8 address bits, 32
  write data bits (18 value bits and 14 bunch bits), 32 read data bits and
  4 controls each, 152 nets. They end on the history unit and the estimate
  registers inside the channel. The nets that cross its west mouth are the 41
  estimate sources from the lanes, the configuration side's address, read
  data and handshake (about 45), the bunch number (14) and the clocks, resets
  and scan, about 110 in all. The 114.5 um mouth has 368 tracks, 30% used, and
  along the channel about 150 nets use 43% of its tracks. The channel was 90
  um in release 1.1, where it overflowed at 60 um (run r06). The wider channel
  keeps that margin at the higher density and gives 25 rows, 39,400 um2
  between the halos, for the history unit (about 7,500 um2), the estimate
  registers and the pins' hold buffers and tie cells (about 5,800 um2).
* Strip between the south lanes: 407 tracks cross its 163 um mouth, and
  every wire of the strip's cells goes through it. At the full placement
  density it holds about 700 cells with 180 to 340 external nets (Rent's
  rule, p = 0.6 to 0.7), 45 to 85% of the tracks if each crossed once. In run
  r24 a partial blockage held it to half density and the strip stayed lightly
  used while the region above it overflowed, so the strip now has none and
  global routing judges its mouth.
* Lane pin edges: 453 um of used pins at a 0.51 um pitch each, about 66
  signal nets and 180 tie cells, against 1,132 kept vertical tracks across
  the halo (22%).
* The upper east stretch carries the 46 setpoint, ready and scan-out wires
  over 339 um of edge (1,088 tracks). The estimate stretch carries 41 wires
  over 94.5 um (303 tracks).
* Over the whole core the wire length is expected to shrink by about 8%, the
  square root of the 15% smaller die, while the routable area outside the
  macros shrinks from 1,526,852 to 1,230,965 um2. Each layer's use then rises
  by about 0.92 x 1.24 = 1.14 over release 1.1's, to about 62% and 63% on
  Metal2 and Metal3.

Placement density
~~~~~~~~~~~~~~~~~

The macros and their halos take 432,712 um2 of the core, which leaves
1,186,030 um2 for standard cells. The netlist after scan replacement, with
tap and tie cells, is 722,307 um2, 60.9% of that room. Release 1.1's repair in
placement added 5.4% of area (720,765 to 759,972 um2, release 1.1's layout as
rebuilt in run r23), which brings it to about 64%. The
placement density is set to 0.68 (``PLACE_DENSITY``). That is 4 points above
the placed fill, so the placer spreads the cells over nearly all the free area
and does not pack clusters to a density that leaves no room for the clock
tree's buffers and hold repair. Release 1.1 set 0.62 against its 49% and left
the south-east corner empty.

Blockages of 50% density cover the first four rows (15.12 um,
``BBF_PIN_EDGE_DEPTH``) beyond the halo of each lane's used pins
(``BBF_PIN_EDGE_DENSITY``, ``flow/compact/macro_place.tcl``). The script finds
the used pins as those on nets to logic. They were meant to keep those rows
at half density for the pins' tie cells and hold buffers (see Clock tree and
hold at the higher density). Global placement honours the density, but the
detailed placer reads every blockage that is not soft as a full keep-out, so
in release 2.0's layout the four rows hold no cell at all (3 x 6,602 um2), and
the tie cells and hold buffers stand beyond them. Run r27 took the floorplan
to global route without the blockages: routing was as clean, the wire 0.2%
shorter, setup after the repair 21 ps better and the hold buffers fewer and
nearer their pins, so the layout does not need them. Release 2.0 keeps them,
since its layout is signed off with them (run record r27).

After placement, release 1.1 grew by the clock tree, the repair rounds and
hold buffers to 64% of its core. The same absolute growth, 117,000 um2, brings
this core to about 71% of the free area and 76% of the core with the macros.
The floorplan check holds the placed cells and macros to at most 78% of the
core, 2 points over that estimate, as release 1.1's check held 66% over its
64%.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is release 1.1's (``pdn.tcl``): 21 VDD and 21 VSS TopMetal1 straps,
2.2 um wide at a 75.6 um pitch, and Metal5 straps over the SRAMs. The chip's
TopMetal2 straps, one VDD and one VSS every 100 um from y = 80 and 30 um, cross
them at 210 VDD and 231 VSS feed points
(``signoff/bbf_compact_power_sources.toml``, written by
``scripts/power_sources.tcl``). With release 1.1's workload current on the
smaller core:

.. code-block:: none

   workload current    41.1 mW / 1.2 V = 34.3 mA                         (release 1.1, run r16)
   current density     34.3 mA / 1,618,742 um2 = 21.2 nA/um2 (1.18 times release 1.1's)
   rail between straps 75.6 um x 7.56 um x 21.2 nA/um2 = 12.1 uA
                       rail 23.2 ohm, drop 12.1 uA x 23.2 ohm / 8 = 0.04 mV
   via stack           18 ohm, drop 12.1 uA x 18 ohm = 0.22 mV
   strap               34.3 mA / 21 straps = 1.63 mA, 0.158 mA per 100 um between feed points
                       0.021 ohm/sq x 100 um / 2.2 um = 0.95 ohm, drop 0.158 mA x 0.95 / 8 = 0.02 mV
   estimate            0.28 mV, 0.02% of 1.2 V

Release 1.1 measured a worst drop of 0.112% on VSS with its feed points (run
r20). Scaled by the current density, release 2.0 should read about 0.13%,
against the 3% limit.

The short ``VDD!`` pins of a history macro end 38.8 um from its pin edge, not
47 um as on a lane macro, so the 20 um pitch of the Metal5 straps does not by
itself put two VDD straps over them. At the places above it does: the
floorplan has VDD straps at y = 453.84 and 473.84 um over the lower macro's
pins (438.80 to 477.62 um) and at 607.12 and 627.12 um over the upper one's
(592.12 to 630.95 um). Each lane macro has two or three.

Clock tree and hold at the higher density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree settings are release 1.1's. From the west clock pin to the farthest
leaves in the north-east the tree runs about 2,100 um of Manhattan path, where
release 1.1's ran about 2,300 um, so the insertion delay should fall a
little. The leaf buffers (871 ``sg13g2_buf_16`` in release 1.1, 39,500 um2)
are part of the growth counted under Placement density.

The hold buffers of the SRAM inputs must find room among denser cells. The
kit's hold times at the address and data inputs are 0.34 to 0.40 ns at the
fast corner and 0.85 to 1.03 ns at the slow one. With the 0.3 ns of hold
uncertainty at the SRAM clock pins, the 0.05 ns margin and the pins' clock
arriving up to 0.1 ns after their registers, an input needs 0.7 to 1.25 ns
more than a scan flip-flop gives, about three ``sg13g2_dlygate4sd3_1`` cells.
The about 240 timed SRAM inputs then take about 730 delay cells (11,900 um2),
and the tied pins about 1,020 tie cells (7,400 um2). In front of a lane's used
pins that is about 7,900 um2, about seven rows of its 453 um at the placement
density, and in the history channel about 5,800 um2. The blockages of the
first four rows beyond each lane's used pins were meant to keep that room;
they keep the rows empty instead (Placement density), and the buffers and
tie cells found room beyond them. The extra 8,000 um2 over release 1.1's growth brings the routed
fill to about 76.3% of the core.

Release 3.0
-----------

Release 3.0 is the 150 MHz grade of release 2.0. It has release 1.2's RTL,
function and ports, release 2.0's outline, footprint and pin places, and
``core_clk`` at 6.667 ns in function mode. ``fabric_clk`` stays at 20 ns and
the shift mode at 40 ns. The clock uncertainty (0.22 ns for setup), the 5%
derates and the port budgets in nanoseconds are release 2.0's, because the
neighbours' delays are wire and logic that do not shrink with the clock. The
crossing and reset bounds shrink to one compute period (6.667 ns), and the
bench runs at 6.667 ns, where the outer-loop latency and the pass are held to
the same counts of cycles as before.

The constraints take the compute period from ``BBF_CORE_PERIOD`` (6.667 in
release 3.0's flow and sign-off), and 7.5 ns when it is not set. The crossing
and reset bounds are that period in both modes. In shift mode ``test_mode``
lets the reset ports drive the reset nets directly, and their tree of about
3 ns fits the bound.

Budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path at the slow corner has the period less the 0.22 ns
uncertainty and the capture register's setup time, which is 0.30 to 0.36 ns
for an ``sg13g2_sdfrbpq_1`` at the slews of the routed block. Every delay,
clock paths included, is derated by 5%, so a launch clock that arrives late
and a capture clock that arrives early lose a tenth of their uncommon tree
delay. With about 2.2 ns of insertion delay and branches that part at the
root, that is about 0.22 ns. The budgets below are for the slow corner.

The lane SRAM read sets the period. The two-port macro's clock-to-output
(``A_CLK`` to ``A_DOUT``) is 5.25 to 5.57 ns over the Liberty's range of clock
slew and load, and 5.30 ns at the routed block's 0.056 ns clock slew and 9 fF.
Derated, that is 5.57 ns. The wire to the first register and the skew between
the macro's clock pin and that register's therefore share

  6.667 - 0.22 - 0.351 - 5.568 = 0.528 ns

where 0.351 ns is the capture register's setup. At 7.5 ns the same path had
1.36 ns. Over the Liberty's range the share is 0.25 to 0.59 ns. The history
macro's clock-to-output is 5.13 to 5.44 ns, about 0.15 ns less, so its read
has about 0.68 ns. A read register must therefore stand within about 150 um of
its macro's data pins, with one buffer at most, and its clock must not arrive
before the macro's.

The SRAM inputs' setup times at the slow corner are at most 0.97 ns (``A_MEN``,
``A_WEN``), and the address, data and mask pins have none (the Liberty's values
are negative). Those pins are held by their hold times instead, 0.85 to 1.38 ns
at the slow corner and 0.18 to 0.64 ns at the fast one. Allowing 1.0 ns of
setup, the 0.22 ns uncertainty and the derate, the launch register's
clock-to-output, the logic and the wire to an SRAM input have
(6.667 - 0.22 - 1.0) / 1.05 = 5.19 ns, less any time by which the macro's clock
leads that register's.

The accumulator loop of every multiply-accumulate (M2) closes in one cycle,
with no multicycle path and no retiming across its register. In release 2.0's
sign-off its worst slack was +0.836 ns at 7.5 ns, and on release 2.0's
routed database at 6.667 ns it is +0.003 ns. Its budget is the register path's
6.667 - 0.22 - 0.36 = 6.09 ns of clock-to-output and logic, which release
2.0's sizing meets with nothing to spare. The outer loop's accumulators
(``u_outer.u_mac_amplitude``, ``u_outer.u_mac_phase``) have the same loop and
count in the same class.

The port budgets count from the mean clock arrival at the registers
(integration notes, Clocks and port timing). A clock gate sits near the root of
the tree, so its clock arrives about 1.6 ns before that mean. An input
that reaches a gate's enable, such as ``bm_trigger`` into the staged
registers' gate (``u_regs.u_staged_gate``), has

  6.667 - 3.4 - 0.22 - 0.23 - 1.63 = 1.19 ns

from the pin to the gate, where 0.23 ns is the gate's setup and 1.63 ns the
lead of its early clock on the mean arrival in release 2.0. At 7.5 ns it had
2.02 ns. The
estimate and setpoint outputs have the period less the 3.75 ns and 3.0 ns
budgets and the uncertainty, 2.70 and 3.45 ns from the mean arrival, for the
register's clock-to-output and the wire to the pin.

Release 2.0 at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's routed database, timed by the sign-off with release 3.0's
constraints (6.667 ns, its derates and uncertainty), misses setup at 40 of
11,986 endpoints by 5.50 ns in all. The classes are those of
``scripts/timing_classes.py``. The first column is release 2.0's sign-off at
7.5 ns (run r28).

============================= ========= ========== ========== ======= ========
Class                         Endpoints 7.5 ns WNS 6.667 WNS  Failing TNS (ns)
============================= ========= ========== ========== ======= ========
configuration read            126       +0.232     -0.601     24      -3.730
clock gate enable             6         +0.282     -0.551     1       -0.551
other inputs (``fe_valid``)   147       +0.501     -0.332     1       -0.332
SRAM read                     86        +0.670     -0.163     4       -0.415
trigger and stall fan-out     2,599     +0.738     -0.095     9       -0.462
register to register          8,108     +0.823     -0.010     1       -0.010
accumulator loop (M2)         480       +0.836     +0.003     0       0
estimate and setpoint outputs 78        +1.041     +0.208     0       0
SRAM inputs                   251       +2.004     +1.171     0       0
other outputs                 35        +3.682     +2.849     0       0
history read                  70        +3.707     +2.874     0       0
============================= ========= ========== ========== ======= ========

The configuration read (the register file's read multiplexer into
``read_value`` and ``response_data``) and the ``bm_trigger`` path into the
staged registers' gate lead. On both, release 2.0's repair had sized for
7.5 ns. The worst configuration read leaves a lane's ``run`` flip-flop (a
``sg13g2_sdfrbpq_1`` driving 121 fF at a 0.76 ns slew) and crosses a
``sg13g2_nand2_1`` that drives 183 fF. The gate path passes eight buffers of
the ``apply`` fan-out to the staged registers before it reaches the gate's
enable. The lane 1 SRAM read misses by 0.163 ns, because the macro's clock
arrives 0.227 ns after its read registers' (early against late) and the read
data crosses two buffers (0.45 ns) to registers that release 2.0's blockages
had pushed away from the pins.

Plan
~~~~

Release 3.0 is closed by physical means on release 1.2's RTL. Its RTL is
unchanged unless a placed run shows a path that they cannot close.

- Floorplan: release 2.0's outline, macro places, pin places and placement
  density, without the blockages beyond the lanes' used pins, which the
  detailed placer reads as full keep-outs (run r27). The read registers and the
  hold buffers of the SRAM inputs can then stand next to the pins.
- Synthesis is given 6.667 as its clock target (``ABC_CLOCK_PERIOD_IN_PS``),
  where release 2.0's was 7.5. ABC reads the number in picoseconds, so either
  asks its area script for the fastest mapping it finds, and the two netlists
  differ only by that mapping's search.
- Repair runs at 6.667 ns at every stage: after placement, after the tree
  (with 0.1 ns to spare), after global routing and in the repair round on the
  routed database. A path whose driver is under-sized for the shorter period
  (the configuration read, the ``apply`` fan-out, ``fe_valid``) is sized and
  buffered there. A clock gate's enable cell is moved to the head of its
  inputs' buffer chains before the repair after the tree
  (``gate_enables.tcl``, ``BBF_CTS_EDITS_TCL``), because the repair left the
  staged registers' gate four buffers down the ``apply`` fan-out (run r29).
- The accumulator loop reads about 0.5 ns worse at global route than routed
  and extracted (run r29), so it is judged on the routed database. The RTL
  stays unless a routed run misses there.
- SRAM clocks: each SRAM clock pin hangs one tree level above the register
  leaf nets (``BBF_SRAM_CLOCK_LEAD`` = 1), so that the macro is clocked ahead
  of the registers that capture its read data. The lane's read registers sit
  behind its clock gate and the macro's clock must stay ungated, so the lead is
  a target on the timed result, not on the tree's levels: at every corner each
  SRAM clock pin arrives no later than the mean of the registers that launch
  into it or capture from it, as ``sram_clock.tcl`` reports. This gives the
  read path the time that the inputs can spare, because the SRAM inputs have
  more than 1.1 ns of slack, and it eases hold at the SRAM inputs.
- The flow's own reports are held against the sign-off's before their slack
  is relied on (run record of the first release 3.0 run).

Release 3.1
-----------

Release 3.1 is release 3.0 at release 2.0's power. It has release 3.0's
function, ports, outline, pin places and period, and its outputs are release
3.0's in every cycle except in the three cases below, in which release 3.0
breaks a rule of this specification. The specification's limit for the
workload's power (``test=workload`` at the typical corner) is 41.6 mW, where
release 3.0 takes 46.30 mW (run r33) and release 2.0 took 41.67 mW at 7.5 ns.
Every other limit is release 3.0's.

Differences from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bad-variance count
  Release 3.1 counts a bad variance (below 2) at the edge at which the
  reciprocal takes the request, in a cycle in which the pass runs and is not
  frozen. Release 3.0 counts it at the reciprocal's output, eight stages
  later. Those stages hold while the pass is frozen, and their clock stops when
  no pass runs, so release 3.0's RECIP_COUNT lacks the requests of slot j-1
  while a pass stalls in slot j, and counts them when a pass next advances,
  also after a clear written while the observer was off (Stall).
Newest bunch of a pass that completes at the trigger edge
  Release 3.1 registers the bunch number and history flag of the pass that
  finishes together with its completion. Release 3.0 takes them one edge after
  the finish, so when the pass completes at the trigger edge, HISTORY bits
  29:16 and bit 15 follow the new pass's number and freeze instead.
Memory accesses at a compute reset
  Every enable, write enable and address input of the five SRAMs comes from
  registers that a reset changes only at a ``core_clk`` edge (``host_pending``
  and the observer's ``run``, each lane's ``stall``, ``run``, ``flush`` and
  control stages, and the history's write copy ``est_write``, ``read_pending``,
  the pass's bunch number and history flag). A reset asserted between two
  edges therefore lets the access of the next edge complete, and no other word
  changes. In release 3.0 these inputs change as the reset is asserted, and an
  assertion inside a macro's setup time can write a word other than the one in
  flight. The lanes' ``flush`` copies are set during a reset, which opens the
  lane clocks so that the control stages clear. These registers take the reset
  at the first ``core_clk`` edge after the assertion, and the compute side
  leaves the reset only two edges after ``core_rst_n`` rises, so they are clear
  by then even if ``core_clk`` stops during the reset.

The lockstep comparison (verification plan, Release 3.1) stops at any other
difference.

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

Release 3.0's signed-off database (run r33) takes 46.30 mW on the workload:
36.57 mW internal, 9.72 mW switching and 0.01 mW leakage. The sign-off's power
check divides it into clock network 19.60 mW, registers 16.37 mW, logic
4.08 mW and SRAM macros 6.25 mW. Nearly all of it is dynamic, so it follows
the clock.

The table sums the power check's per-instance figures by unit
(``scripts/power_breakdown.py``). A register, clock gate or SRAM belongs to
its unit by name. A cell of a clock tree belongs to the tree, and any other
cell to the unit of the nearest register or SRAM that it feeds. The lane
figures are for lane 0, and the other lanes are within 0.4 mW of them.

========================================== ===== ========== =====
Unit                                       Cells Power (mW) Share
========================================== ===== ========== =====
``core_clk`` tree above the gates            329       9.18 19.8%
``core_clk`` tree below the gates          1,107       9.92 21.4%
``fabric_clk`` tree                           53       0.47  1.0%
Front end field entries                    2,274       3.08  6.7%
Front end, other                           1,550       1.07  2.3%
Lane SRAM (each)                              14       2.01  4.3%
Lane register files and operand registers  2,070       1.44  3.1%
Lane multiplier                            2,188       1.21  2.6%
Lane accumulator                           1,743       0.74  1.6%
Lane pipeline and other registers            477       0.55  1.2%
Reciprocal                                 4,920       1.16  2.5%
Sequencer                                    605       0.72  1.6%
History and its two SRAMs                    690       1.01  2.2%
Configuration registers and AHB-Lite slave 8,281       1.17  2.5%
Outer loop                                 7,813       0.16  0.4%
Observer host port                           320       0.38  0.8%
Scan-enable tree                           1,058       0.00  0.0%
========================================== ===== ========== =====

The clock network is 42% of the total. The ``core_clk`` and ``fabric_clk``
trees have 1,489 cells, of which 1,239 are ``sg13g2_buf_16`` (19.2 mW), although
under the library's fanout limit of eight a leaf buffer drives at most eight
registers of about 3 fF each. A 16x buffer takes 0.073 pJ of internal energy
for each transition at the typical corner and has 17.0 fF of input
capacitance. An 8x buffer takes 0.037 pJ and has 8.6 fF.

The workload's activity explains the register items. The shares below are of
the ``core_clk`` cycles from the compute reset's release to the end of the run
(44,570 cycles), counted on the RTL by ``tests/lockstep/run.sh --counts``. They
equal the power check's annotation where both give them.

- The lane clock gates pass 56.6% of the edges and the reciprocal's 55.1%.
  The outer loop's gate passes 2.9% and the staged registers' 0.1%.
- The 576 field-entry registers of the front end take every edge, at 5.3 uW
  each, but each 36-bit entry loads in 0.22% of the cycles, once for each
  bunch.
- Each lane has 364 registers in its register files (16 entries of 18 bits)
  and its field error, reciprocal and detuning registers. They take every edge
  of the lane clock, but each loads in 1.3% to 16.7% of the cycles (3.5% on
  average) while that clock runs.
- Each lane SRAM's port A is enabled in 39.6% of the cycles (17,649 in lane 0,
  126 of them host accesses) and port B in 5.6 to 6.7%. Of lane 0's 17,523
  reads, 17,424 are loaded into a register file two lane cycles later. The
  other 99, one for each pass, are the pass's last read, whose load takes
  place at the next pass's first edge, so every read's data is used. The
  history SRAMs are enabled in 3.6% of the cycles.

Plan
~~~~

Three measures act on the causes above. Each estimate is taken against
release 3.0's table, and where two measures act on the same buffers, the
second is counted after the first.

================================== ========================================= ==========
Measure                            Cause                                     Estimate
================================== ========================================= ==========
Clock tree of 8x buffers           1,239 16x buffers, 12.7 mW internal       -7.0 mW
Gates on the field entries         576 registers that take every edge        -3.5 mW
Gates on the lane register files   1,092 registers at 56.6% that load rarely -3.0 mW
Total                                                                        -13.5 mW
================================== ========================================= ==========

Clock tree of 8x buffers
  The tree builder is given ``sg13g2_buf_8`` as its only buffer
  (``CTS_BUF_LIST``). The 16x buffers switch at 0.47 transitions per
  nanosecond on average, so halving their internal energy saves 6.3 mW, and
  halving their input capacitance removes 10.4 pF from the tree's nets, about
  1 mW. A tree of smaller buffers needs more of them and more levels, which
  the estimate allows 0.3 mW for. The tree's slew must stay within the 150 ps
  of release 3.0's sign-off.
Gates on the field entries
  Each of the 16 entries has its own clock gate (``bbf_clock_gate``) on
  ``core_clk``, enabled by the cycle that loads it (``word_valid`` and its
  ``word_cavity``). This saves the registers' 3.0 mW and about 0.55 mW of
  their 72 leaf buffers at 8x, less about 0.05 mW for 16 gates that take
  every edge.
Gates on the lane register files
  In each lane, every entry of both register files, the field error pair, the
  lane's copy of the reciprocal (m and n) and the detuning get a clock gate on
  the lane clock, 19 gates a lane. The 1,092 registers take 3.3 mW, of which
  about 85% is saved (2.8 mW), with about 0.3 mW of their 137 leaf buffers at
  8x, less about 0.1 mW for 57 gates at 56.6%. The operand registers of the
  multipliers load in every lane cycle and are not gated.

Each gate's enable is the load condition of its registers, and each gated
register keeps that condition in front of it. A gate that ``test_mode`` or
``scan_en`` opens (its ``SCE`` input is ``scan_en | test_mode``, as for the six
gates of release 3.0) therefore loads nothing, and the function does not depend
on whether a gate is open. The newly gated registers had no reset in release
3.0 and have none now. The field gates' enables come from ``word_valid``,
which is reset, and the lane gates' from the lane's control stages, which are
reset and sit behind the lane gate, which is closed during a reset. A gate is
placed beside its registers before the tree is built
(``flow/low_power/gate_place.tcl``), and the tree builder balances its clock
pin against the leaves of its unit, so that its registers are clocked with
their neighbours (Attempts below). Its enable comes from registers on the same
clock.

The estimate is 32.8 mW, 8.8 mW under the limit. If the tree of 8x buffers
fails, the two sets of gates at 16x leaves give about 39.5 mW, and if both
sets of gates fail, the tree gives about 39.3 mW. Left in reserve are cells
sized down off the critical paths after closure, from the logic's 4.1 mW. The
SRAMs are left as they are, because their reads are used.

Attempts
~~~~~~~~

An attempt is judged after global routing, on the workload's power and the
setup slack by path class (``scripts/timing_classes.py``), before it is
routed. The power there is estimated by ``scripts/power_estimate.sh``. The
workload runs on the attempt's RTL to give each gate's clock edges, the ports
and named registers take the sign-off's annotation of release 3.0's workload,
and OpenSTA propagates the rest with placement parasitics. On release 3.0's
signed-off database with its extraction, the method gives the sign-off's clock
(19.61 against 19.60 mW), register (16.34 against 16.37 mW) and SRAM figures,
but 10.99 mW of logic against 4.08 mW, because propagated activity overstates
the logic's toggles. The logic figure is therefore scaled by 4.08 / 10.99, and
the estimate is the sum of the four groups.

=========================== ======== ======== ===== ======= ====== ===========
Attempt (global route)      Clock mW Regs mW  Logic SRAM mW Total  Setup WNS,
                                              mW                   TNS (ns)
=========================== ======== ======== ===== ======= ====== ===========
Release 3.0 (run r33)       19.73    16.35    4.13  6.25    46.46  -0.152,
                                                                   -0.35
8x tree, 100 um (r34)       9.12     10.06    4.14  6.25    29.57  -0.445,
                                                                   -13.45
8x tree, 200 um (r35)       8.61     10.06    4.10  6.25    29.01  -0.229,
                                                                   -3.91
=========================== ======== ======== ===== ======= ====== ===========

The first tree, with release 3.0's 100 um between buffers, took twelve levels
and 2.95 ns to its deepest register, where release 3.0's took 2.32 ns, and the
derate on that delay cost the accumulator loops 0.3 ns (run r34). At 200 um
the tree has 2.72 ns and the loops are within 0.08 ns of release 3.0's at the
same stage (run r35), which release 3.0 closed by routing and the repair
round.
