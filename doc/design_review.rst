Design review
=============

The plan was reviewed against the requirements before design work, and a
second reading of the plan followed. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``test=stall``) and run on the
RTL in the project's bench.

First review
------------

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
DR1   One binary point for variances and their   high     Each program step has its own window. Variances  ``test=variance``; model
      reciprocal: 1/S saturates, or R rounds to           have F = 40. The reciprocal returns a mantissa   test against a
      zero                                                and an exponent that sets the gain window.       double-precision filter
DR2   A stall loses an SRAM read or a reciprocal high     Stall decided a cycle ahead, registered, copied  ``test=stall``
      result                                              to every lane; A_MEN low in a frozen cycle.
DR3   No framing on the field-error link: 15 or  high     ``fe_ready`` low from the 16th word to the next  ``test=framing``
      17 words shift every later cavity                   trigger and in reset; abandoned pass with
                                                          overrun status.
DR4   Loops run on reset values and unwritten    high     Enables reset to 0 and applied at a trigger;     ``test=core_reset``
      memory after a reset                                valid outputs low while inactive; sticky
                                                          compute-reset status.
DR5   Lane memory access waits for a pass, or    medium   Lane memories only while the observer is         ``test=lane_access``
      forever during a stall                              inactive and idle, else ERROR at once.
DR6   Configuration takes effect over several    medium   Staging copy moved to the active copy at the     ``test=commit``
      triggers                                            first trigger after a commit.
DR7   History cannot be read as a consistent set medium   Freeze applied at a trigger, newest bunch        ``test=history``
                                                          number, bunch tag in bits 31:18.
DR8   Fabric reset during a handshake: an old    medium   Compute side captures the payload when it first  ``test=fabric_reset``
      write completes a new read                          sees the request; the slave waits for the
                                                          acknowledge to be low after a reset.
DR9   The lane-count rule could choose 5 lanes   medium   Only 3, 4 and 6 lanes.                           first synthesis, recorded
                                                                                                           in runs/
DR10  Newton step in one cycle: slack about      high     Eight stages, each multiplier's tree and adder   placed timing at the slow
      -2.4 ns                                             registered.                                      corner, runs/
DR11  Early SRAM clock does not cover the SRAM   low      One delay cell budgeted per driven SRAM input.   hold at both corners after
      input hold                                                                                           the clock tree (open)
DR12  The 3:2 rule applied to the core           low      The die is 3:2 and the core lies inside it.      floorplan check in CI
DR13  Integrator rounded to 18 bits each bunch   lesser   48-bit integrator, clamped.                      ``test=integrator``
DR14  Estimates repeat or go to the wrong cavity lesser   Estimate link frozen with the stall; empty       ``test=stall``
                                                          slots masked.
DR15  Reciprocal of zero, negative or tiny       lesser   Largest result and a status counter.             ``test=variance``; model
      variance undefined                                                                                   test
===== ========================================== ======== ================================================ ============================

Second reading
--------------

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
SR1   A late word 15 still offered at the next   high     ``fe_ready`` is low at the trigger edge and the  ``test=framing``
      trigger becomes cavity 0 of the new bunch           two edges after it, and the sender withdraws an
      and shifts every later bunch                        untaken word by edge 2 (interface
                                                          specification, Field-error link).
SR2   An AHB access in the first cycle after     high     The address phase is captured in registers that  ``test=fabric_reset``
      fabric reset is lost but answered OKAY              the synchronized reset does not hold, and the
                                                          slave inserts wait states until its reset ends.
SR3   Writes after a commit and before the       high     Writes to staged registers end with ERROR while  ``test=commit``
      trigger mix two parameter sets in a bunch           a commit is pending.
SR4   A fabric reset during a handshake turns    high     Payload registers have no reset and load only    ``test=fabric_reset``
      an access into a corrupt write                      when a new request starts.
SR5   A stall repeats an estimate on the         medium   ``est_valid`` is low in every frozen cycle; a    ``test=stall``
      valid-only estimate link                            pending estimate is sent once, in the first free
                                                          cycle.
===== ========================================== ======== ================================================ ============================
