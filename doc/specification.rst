Siguniang-BBF specification
===========================

Siguniang-BBF is the beam-based RF feedback block of the linac timing and
RF-control chip. It serves one RF station of 16 cavities. On each bunch
trigger it closes an outer loop on bunch arrival and bunch compression, and it
runs a two-state Kalman observer (detuning and beam loading) for every cavity.
The block is hardened flat on IHP SG13G2 as the level ``bbf``.

What is seen at the ports and registers is given in the interface
specification (doc/interface.rst). This document gives the arithmetic, the
pipelines, the memories, the clocks and resets, and the floorplan.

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
two-stage reset synchronizer clocked by its own domain.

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
acts on step t of slot s in cycle 3 + 36 s + t + k. A field word does not
stall the pass if ``field_valid`` of cavity c is set by cycle
14 + 36 (c div LANES) + (c mod LANES), because the stall is decided one cycle
ahead. The pass ends when the last cavity's state is written, and the bank
select then flips. With words offered from edge 3 the last estimate is sent at
edge 29 + 36 x slots + (15 mod LANES), which is 245 at three lanes.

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
trigger edge is not abandoned. No estimate goes out in the trigger cycle or the
one after it. The bank does not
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
0     monitor words; enables and a pending commit applied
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
and by reset. The clamp and the output limit compare signed values, so a limit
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
loops disabled, integrators cleared, bank select 0, history write pointer and
bunch number 0, freeze off, commit not pending, staging and active copies
zero, counters zero, and the sticky compute-reset status set. SRAM contents are
not cleared. While the compute domain is in reset, ``fe_ready``, ``sp_valid``
and ``est_valid`` are low, and accesses to compute-side addresses end with an
ERROR response.

A fabric reset returns the AHB slave and the fabric-side registers to their
reset values. The compute domain keeps running on its configuration.

Clock gates
-----------

Each lane, the reciprocal, each outer-loop axis and the staged registers have a
clock gate (``sg13g2_slgcp_1`` behind ``bbf_clock_gate``). A gate is enabled
while its unit works. ``test_mode`` and ``scan_en`` open every gate.

Floorplan
---------

The die is a 3:2 landscape rectangle. The core inside it is sized so that the
synthesized standard cells, counted at the area of their scan twins and
without the synthesis buffers, and the SRAM macros fill 56% of it:

.. code-block:: none

   core area = (cell area + scan increase + macro area) / 0.56
   die width = 1.5 x die height,  core = die less a margin of about 17.8 um (x) and 18.9 um (y)

The margin is rounded up to the placement grid (0.48 um) and to whole rows
(3.78 um), and the die to the same grids.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of the runs r05 and r07. From here on an RTL
change needs a reason from a report, a review or a failing test, written in its
commit message. The outline is fixed from the frozen RTL's synthesis:

========================================= ===========================
Item                                      Value
========================================= ===========================
standard cells without synthesis buffers  40,084 (5,768 flip-flops)
their area                                600,051 um2
scan twins' extra area                    83,724 um2
SRAM macros (3 two-port, 2 single-port)   387,777 um2
core area at 56%                          1,913,485 um2 wanted,
                                          1,914,629 um2 drawn
core                                      1705.44 x 1122.66 um at
                                          (17.76, 18.90)
die                                       1740.96 x 1160.46 um
                                          (ratio 1.5002)
========================================= ===========================

=========================== ======== =========== ==========================================
Macro                       Count    Size (um)   Place
=========================== ======== =========== ==========================================
``RM_IHPSG13_2P_256x32``    3        702.83 x    lane 0 south-west (R180), lane 1 south,
                                     136.97      east of lane 0 after a 20 um channel (MX),
                                                 lane 2 north-west (MY)
``RM_IHPSG13_1P_256x32``    2        416.64 x    east edge, one above the other with a 60 um
                                     118.78      channel, pins facing each other (MX below,
                                                 R0 above)
=========================== ======== =========== ==========================================

Every macro keeps its pins on its long edge facing into the core, without
rotation, so that its Metal4 supply pins stay vertical and Metal5 can cross
them. The used data and control pins of each lane macro lie in the part of its
pin edge that faces the middle of the die, where the sequencer and the
reciprocal are placed. The front end sits at the west edge beside its inputs,
and the outer loop runs from the west inputs to the setpoint registers at the
east edge. The estimate logic sits in the channel between the history macros.
Each macro has a 10 um halo, and the channel between the two south lane macros
has a soft placement blockage.

Inputs are on the west edge and outputs on the east edge. The setpoint,
``fe_ready`` and scan outputs leave below the history macros and the estimates
above them. The AHB-Lite port with its clock and reset takes the north edge
east of lane 2.

Power grid
----------

The grid has Metal1 rails and TopMetal1 straps (2.2 um wide at a 75.6 um
pitch) over the whole core, which are the block's supply pins. Metal5 straps
(2.2 um at a 20 um pitch) cross each SRAM and join its ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins on Metal4. Signals use Metal1 to Metal5 and no
layer above. TopMetal2 belongs to the chip. The static drop must stay within
3% on each rail.
