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
DR9   The lane-count rule could choose 5 lanes   medium   Only 3, 4 and 6 lanes.                           first synthesis, run r01
DR10  Newton step in one cycle: slack about      high     Eight stages, each multiplier's tree and adder   placed timing at the slow
      -2.4 ns                                             registered.                                      corner, run r05
DR11  Early SRAM clock does not cover the SRAM   low      One delay cell budgeted per driven SRAM input.   sign-off hold at every
      input hold                                                                                           corner, runs r08 and r10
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

Three-lane floorplan
--------------------

The first synthesis set ``LANES`` to 3 (run r01), which changes the SRAM
count and the floorplan. The same kind of reading was applied to the new
arrangement: pass time, link margins, edge lengths and pin counts, and the
distances that the estimate and lane paths cross.

===== ========================================== ======== ================================================ ============================
Item  Case worked                                Severity Outcome                                          Covered by
===== ========================================== ======== ================================================ ============================
LC1   Six slots: the last estimate leaves at     --       No fault: 245 cycles against 332.                ``test=workload``
      edge 29 + 36 x 6 = 245
LC2   Field word of cavity 15 (slot 5, lane 0)   --       No fault: a sender that starts at edge 4 with    ``test=stall``,
      is needed by cycle 14 + 180 = 194                   one word per cycle delivers it at edge 19; a     ``test=workload``
                                                          later word stalls the pass, within the
                                                          87-cycle margin.
LC3   Edge lengths: the south row of two         --       No fault: 1425.7 um of the 1705 um core, with    floorplan check in CI
      lane macros and a 20 um channel; the                about 280 um to spare; the history pair and its
      history pair with its 90 um channel on              channel take 327.6 um of the 1123 um core
      the east edge                                       height, leaving about 400 um above and below
                                                          for the 46 and 41 east pins.
LC4   North edge without a fourth lane macro     low      The AHB-Lite pins take the north edge east of    floorplan check in CI
                                                          lane 2 (about 990 um) instead of the short
                                                          stretch beside two macros.
LC5   Estimates cross from the lanes in the west medium   The history macros stay on the east edge beside  placed and routed timing at
      half to the history macros at the east              the estimate pins, so the estimate registers     the slow corner, run r07
      edge (about 1000 um)                                and the history inputs are close; the crossing
                                                          falls on the lane-to-estimate register path.
===== ========================================== ======== ================================================ ============================

Closure
-------

The first full sign-off runs (r07, r08) showed five more faults, each traced to
its cause in run r09. The whole-chain runs r10 to r12 showed three more.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
CL1   Flat synthesis folds the lanes' stall,     high     The copies are marked keep in the RTL, and       sign-off ``rtl`` and
      run and flush copies into one flop that             synthesis moves the mark onto their flops;       ``equiv``, run r10;
      drives every lane across the die                    register arrays are mapped word by word, so      ``synth_kept_registers.txt``
                                                          that flops keep their RTL names.
CL2   The flow times at nominal capacitance with medium   Estimates and extraction at the sign-off's       run r09 (flow and sign-off
      2 ohm vias, 0.3 ns more optimistic than             corners (x1.12 slow, x0.88 fast, vias from       on one layout)
      the sign-off at the slow corner                     the technology LEF).
CL3   A read-select net between two gates 284 um medium   Slew and capacitance repaired 20% under their    sign-off ``electrical``,
      apart routes round the detuning SRAM                limits at every stage, and design repair after   run r10
      (1,016 um) and misses the slew limit                the clock tree; the repair round buffers any
                                                          driver still over a limit.
CL4   The scan output gate beside the chain's    low      The gate stands beside its ``scan_out`` pin.     sign-off ``electrical``,
      last flop drives the wire to the pin                                                                 shift mode, run r10
      alone (311.5 fF on 300)
CL5   A larger netlist would resize the outline  low      The die fixed at RTL freeze is a flow setting.   sign-off goal
      after RTL freeze                                                                                     ``die_area_um2``, run r10
CL6   A setpoint register's net routes 1,353 um  medium   The repair round also reads the routed           sign-off ``electrical``,
      round the history macros and reaches                extraction with the capacitance 25% up and       runs r12 to r17
      300.7 fF on a 300 fF limit, which the               buffers every driver that misses a limit there.
      repair round's estimates did not see
CL7   A hold buffer on a scan input port keeps   medium   Diodes and reroute repeat until the antenna      sign-off ``antenna``,
      an antenna ratio of 315.5 (limit 200)               check is clean, and the round fails otherwise.   runs r12 to r19
      after one round of diodes
CL8   The tree builder hangs 16 first-level      low      The tree stage splits every clock net over the   sign-off ``electrical``
      buffers on each ``fabric_clk`` root                 limit into groups of eight by place, each        (fanout), runs r16 to
      buffer (fanout limit 8)                             behind a buffer of the driver's size; the        r19
                                                          repair round repeats the split as a check.
CL9   The abstract LEF gives no antenna values,  medium   The views stage gives each signal pin the gate   ``lef_antenna.tcl`` stops
      so the chip's antenna check would pass              and diffusion area of its net from the cells'    on a missing value, runs
      any wire into an input pin                          LEF; the block's own wire area is not given.     r19 (release 1.1)
===== ========================================== ======== ================================================ ============================

Axis-hold ECO
-------------

Cases found while the axis holds of release 1.2 were specified, tested and
built into release 1.1's layout.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
AH1   An axis held across an inactive period     low      Specified: the setpoint steps to the new value   ``test=integrator`` (case
      keeps its old setpoint over a cleared               at the first update after the hold ends.         ``hold``), model tests
      integrator, so its setpoint steps when the
      hold ends
AH2   A hold write cannot be placed in the       low      The same-cycle rule is checked in the control    ``tests/unit/control``
      trigger's exact cycle from the AHB side,            unit bench at every offset from -3 to 3 cycles.  (commit bench),
      because the crossing's wait states vary             From release 1.2.1 the top-level bench finds     ``test=integrator``,
                                                          the landing edge at each clock phase and places  run r23
                                                          six writes in each of the cycle before, the
                                                          trigger's cycle and the cycle after (finding
                                                          RV2).
AH3   An added register on a full clock leaf     low      Each added register goes on the nearest leaf     sign-off ``electrical``,
      breaks the fanout limit of 8 (a leaf                beside its own that has room.                    ``frozen`` (clock tree),
      reached 10 in the first trial)                                                                       run r21
AH4   A pin swap on an unchanged gate stops the  medium   The transplant's repair swaps no pins and keeps  run r21
      incremental global router (GRT-0703)                the release's buffers.
AH5   The transplanted cones route with detours  medium   The repair round of every build runs twice on    sign-off ``slack``,
      in the placed and routed block: -2.278 ns           the transplant's extraction, with the cells      ``electrical``, run r21
      at the slow corner and 3.48 ns of slew on           that it does not resize locked in place.
      a nor4 after the first route, where the
      placement estimate had met the clock
===== ========================================== ======== ================================================ ============================

Review of release 1.2
---------------------

Cases found when release 1.2's bench and hand-off views were read again. They
are closed in release 1.2.1, which changes neither design nor layout.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
RV1   Other mutant draws find holes in the       medium   Better tests in the top-level bench for nine     mutant draws with seeds 2
      top-level bench: ``--seed 2`` caught 24 of          survivors (case ``extremes``, late first words   and 3 on both benches,
      30 on the patched bench                             in ``test=framing``, reset release and           run r23
                                                          ``test_mode`` checks, ``hrdata`` hold, lane
                                                          aliases, odd monitor words). The six left are
                                                          listed with their reasons.
RV2   A hold write in the trigger's own cycle    low      The bench reads the landing edge off the staged  ``test=integrator`` on the
      is reached only by the control unit bench           write rule at each clock phase and places six    patched bench, run r23
                                                          writes in each of the three cycles round a
                                                          trigger.
RV3   The timing models carry no on-chip         medium   Each arc is fitted to the flat block's slack     ``make views-check``,
      variation derate: input hold reads                  with the derate, in a late and an early model    run r23
      0.108 ns more slack than the flat block             for each corner.
RV4   Clock-to-output arcs are written from the  medium   The early model's clock-to-output arcs are       ``make views-check``,
      longest path, so output hold reads the              fitted to the shortest path.                     run r23
      longest path's delay (0.060 ns optimistic)
RV5   The reset ports' bound of 7.5 ns is not    low      Their recovery arcs are fitted to the bound and  ``make views-check``
      judged on the views, and the writer's arc           judged with every other group.                   (maximum delay groups),
      subtracts the insertion delay from it                                                                run r23
      (1.969 ns optimistic)
RV6   The specification spoke of the trigger     low      The specification gives the rule by edge: an     ``test=framing``, run r23
      cycle for estimates at an abandoning                estimate loaded at edge 0 counts for the
      trigger. The bench, given late first                previous bunch, none is loaded at edges 1 and 2.
      words, counted the running pass's estimate
      at edge 0 against the new bunch
RV7   A bench change would rebuild release 1.2's low      The patch is split into ``rtl.patch``, which     run r23 (layouts and views
      layout, because the whole patch was one             alone enters the layout's stage keys, and        of r22 rebuilt equal)
      stage key                                           ``verification.patch``.
===== ========================================== ======== ================================================ ============================

Review of release 2.0's floorplan
---------------------------------

Cases worked through the specification's Release 2.0 floorplan and its scripts
before the first placement, with figures from the kit's LEF and Liberty files.
Nothing was run on the design for them. Outline, macro places, pin stretches,
the grid's straps and drop, the SRAM read paths, the port budgets, the
``fe_ready`` path and the accumulator loop were also worked and passed.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
CR1   The strip between the south lanes is a     medium   A blockage of 50% density over the strip in run  global route, runs r24
      dead end: 250 to 350 nets of about 700              r24, a full keep-out in detailed placement (run  and r25
      cells cross its 163 um mouth (407                   r27), left the strip lightly used while the
      tracks, 60 to 86%)                                  region above it, where both south lanes' used
                                                          pins met, made global routing go round. Run r25
                                                          mirrors lane 1 so that its used pins lie 430 um
                                                          from lane 0's, and the strip has no blockage.
CR2   One delay cell per SRAM input is two to    medium   The budget is three cells per input and the tie  hold at every corner in the
      three times short of the kit's hold times,          cells are counted. Blockages of 50% over the     derivative's sign-off, run
      and the pins' tie cells were not counted            first four rows beyond each lane's used pins     r25; floorplan check of
      (about 19,300 um2 in all)                           were to keep room; the detailed placer keeps     placed and routed fill;
                                                          them empty, and run r27 found them not needed.   blockages, run r27
CR3   The routing-use factor was the wrong way   low      Corrected to 0.92 x 1.24 = 1.14 (62% and 63%),   global route, run r24
      round (1.27), and the history mouth                 and the mouth to about 110 nets (30%).
      counted the 152 macro nets that stay in
      the channel
CR4   The sequencer's hop to the lanes was a     low      Given as 800 to 870 um routed, 0.5 to 0.7 ns,    setup at the slow corner,
      straight-line 550 um, and the centroid              and the centroid's position corrected.           run r25
      lies west of the strip, not above it
CR5   Tie cells and hold buffers were placed in  low      The text puts them in the rows beyond the halo.  text only
      the halo, which keeps cells out
CR6   The history macros' short ``VDD!`` pins    low      The straps over them were read on the            power grid and IR drop in
      end 38.8 um from the pin edge, so the               floorplan: two VDD straps over each history      the derivative's sign-off,
      20 um strap pitch does not guarantee two            macro's pins, two or three over each lane's.     run r25
      VDD straps over them
CR7   The history macros' halos cut two rows of  low      The channel widens from 110 um until the halos   floorplan, run r24
      the channel (23 whole rows)                         end on row edges: 114.5 um, 25 whole rows.
CR8   The north pin stretch ends two halos from  low      Text corrected.                                  text only
      the corner, not one, and the clock trunk
      was given as the core width (1,570 um)
      rather than the path (about 2,100 um)
===== ========================================== ======== ================================================ ============================

Review of release 3.0's plan
----------------------------

Cases worked through the specification's Release 3.0 section before the first
placement of its final settings, with figures from the kit's Liberty files and
release 2.0's timing at 6.667 ns. The SRAM read share, the SRAM inputs' setup
with the lead, their hold at the fast corner, the crossing and reset bounds,
the output budgets and the grid's drop at the higher clock rate were also
worked and held.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
FR1   The accumulator loop has +0.003 ns on      high     Repair runs at 6.667 ns at every stage. Run r29  sign-off ``slack``, run r30
      release 2.0's routed database, under the            measured the loop at -0.15 ns at global route
      flow's margins and the 0.24 ns that                 and +0.36 ns routed and extracted, so global
      routing has moved slack by                          route reads it about 0.5 ns pessimistic. It is
                                                          judged routed; the RTL stays unless a routed
                                                          run misses there.
FR2   Synthesis's target of 6.667 was read as    medium   Text corrected: ABC takes the number in          synthesis log, run r29
      6.667 ns, which leaves out uncertainty,             picoseconds, so 6.667, like release 2.0's 7.5,
      setup and derate                                    asks its area script for its fastest mapping.
FR3   No room budget for a netlist sized at      medium   The floorplan check holds the starting fill to   floorplan check of the
      6.667 ns: the starting fill is held to              66% within 2 and the placed fill to 78% at       placed and routed
      66% within 2 and the placed fill to 78%             most, as for release 2.0.                        databases, runs r29, r30
FR4   The SRAM lead "one level above the         medium   The lead is stated as a timed target: every      ``sram_clock.tcl`` on the
      registers" cannot be built against the              SRAM clock pin no later than the mean of its     clock tree and the routed
      lane's read registers, which sit behind             registers at every corner. Run r29 measured the  database, runs r29, r30
      its clock gate                                      pins 0.19 to 0.30 ns ahead at the slow corner
                                                          with the lead and up to 0.23 ns ahead, one
                                                          pin late, without it.
FR5   ``bm_trigger`` into the staged registers'  medium   The enable inputs of every clock gate are moved  sign-off ``slack``, runs r30
      gate has 1.19 ns, and its enable sits at            to the head of their buffer chains after the     and r31
      the end of the ``apply`` fan-out's buffer           tree (``gate_enables.tcl``). Only this gate has
      tree                                                a port in its enable's cone.
FR6   The SRAM address and data setup times      low      Text corrected: those pins have no setup time    text only
      were read as positive                               and are hold-critical.
FR7   35 endpoints were missing from the class   low      The other outputs' row added.                    text only
      table
FR8   The bound in shift mode was not stated     low      Stated: 6.667 ns in both modes, against a reset  sign-off ``slack``, shift
                                                          tree of about 3 ns.                              mode
FR9   At 20 / 6.667 the bench's two clocks hold  medium   The integrator run failed at 6.667 ns (run r29)  bench at 6.667 ns and
      nearly one phase relation                           because its landing calibration assumed phases   7.3 ns, runs r32, r33
                                                          that repeat every three fabric cycles. It now
                                                          bounds each hold write's landing at the write's
                                                          own delay from the last core edge (BR rows).
FR10  The SRAM Liberty has no minimum period     low      Open. The kit's data sheet gives a one-cycle     not covered
      and the data sheet none, so the macro's             access and no cycle time, so nothing checks the
      cycle time at 150 MHz is not checked                macro at 150 MHz beyond its pulse widths.
===== ========================================== ======== ================================================ ============================

Review of release 3.0's bench repair
------------------------------------

Cases worked through the new calibration and placed hold writes of
``test=integrator``, with only the interface specification, the verification
document's section Hold write in the trigger's cycle and the old and new bench
code, by reading and by a script model of the calibration and placement (not
of the RTL): the landing at the synchronizer's boundary, the monitor's race at
an address phase on a core edge, drift during the calibration, triggers at the
6.667 ns spacing, each place at 7.5, 6.667 and 7.3 ns, and the gate-level
netlists. The bound logic, the wrap bounds, ``calibration_fault``, the trigger
timing, ``base`` and the offsets, the place mapping and the moved writes were
worked and held. No finding lets a design fault pass. The bench that the
release run r33 signed off is the one reviewed, so the findings on the bench
code stay open for its next change.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
BR1   The 7-wait-state check counts the first    medium   Open in the bench. The plan states that the      integrator runs at 6.0 to
      cycle of an ERROR response, so a design             eight idle fabric cycles keep the crossing free  10.0 ns, r32; every watched
      that takes the specification's full seven           and the count is only a backstop. Next bench     write within the limit
      wait states fails on a refused                      change: leave the error cycle out of the count.
      calibration write; a crossing one fabric
      cycle late at a 5-wait phase passes it
BR2   The plan gave the design's request-edge    low      Text corrected: the guard keeps the monitor's    text only
      coincidence as the guard's reason; the              race out, and the design's coincidence is
      guard tests the address phase, and at               measured at its exact delay, inside the guard
      7.3 ns, seed 5, a write falls exactly on            only at 6.667 ns.
      the request-edge coincidence (1900 ps)
BR3   "Fifth core edge at or after" gives        low      Text corrected to "after", with the old-value    text only
      offset 7 at 4 ps and 6.668 ns, where the            rule.
      rule and the table give 8
BR4   The shared crossing of staged and ENABLE   low      Stated as an assumption under Not verified. The  Not verified; fault
      writes is not in the interface                      interface specification does not change in this  ``hold_taken_late``
      specification; a design that decodes                release. Such a design fails the placed writes,
      ENABLE a cycle later fails every write              as ``hold_taken_late`` does, and none passes.
      placed in the cycle before
BR5   The comment in ``wait_write_slot`` says    low      Open in the bench: the comment goes at its next  not covered
      ``$realtime`` is rounded to whole ns,               change. The monitor's delays are read in ps.
      while the monitor reads it in ps
BR6   The calibration bisects near the landing,  low      Open in the bench. The commit rule far from the  ``test=commit,seed=4``
      so staged writes landing several edges              trigger is held by ``test=commit``. Next bench
      from the trigger are no longer sampled as           change: confirming samples at n-3 and n+2 as
      the old sweep of eight offsets did                  well.
BR7   The check of at least 12 usable samples    low      Open in the bench. In every run at 7.5 ns with   integrator runs at 7.5 ns,
      counts samples, not delays, so at 7.5 ns            seeds 1 to 11 all three delays were resolved     seeds 1 to 11, r32
      twelve samples at one phase would pass              and each place got each delay twice. Next bench
      with the other two unresolved                       change: count distinct delays too.
===== ========================================== ======== ================================================ ============================

Review of release 3.1's power plan
----------------------------------

The plan of the specification (Release 3.1) was reviewed before any change,
with only the requirements, the specification and the interface
specification. The cases worked were each changed register and SRAM access at
the reset of each domain, a stall, an abandoned pass, a configuration commit,
the hold write in a trigger's cycle, AHB-Lite reads of gated registers, scan
shift and capture through every new gate, the enable path into each new gate
at 6.667 ns at the slow corner, and each estimated saving against the
breakdown. The reset, stall, abandon, commit, hold-write, AHB-Lite and scan
cases were found sound, provided each gate's enable is its registers' load
condition. No newly gated register can be read by the host.

===== ========================================== ======== ================================================ ============================
Item  Failing case                               Severity Fix                                              Covered by
===== ========================================== ======== ================================================ ============================
RV1   A bank gate drives 18 to 36 registers      high     The tree builder balances each gate's clock pin  sign-off timing, func and
      through a subtree of its own, so its                against its unit's leaves. After the tree of run shift, slow and fast; scan
      registers could be clocked a gate and a             r35 the gates' clock pins arrive 0.4 to 0.5 ns   shift simulation
      buffer after their unit's other registers,          ahead of the leaves, lane 0's file entries
      costing setup on paths out of them and              within 0.02 ns of the lane's other registers and
      hold on paths into them, in shift too               the field entries 0.16 ns after the front end's
                                                          word registers. The paths are timed with that
                                                          skew
RV2   Hold repair for that skew and the gated    medium   The estimate is now taken on the attempt's       power estimate at global
      subtrees' buffers are left out of the               database after global routing, with its hold     route (r35); power check;
      power and area estimates                            buffers and subtrees (Attempts). The tree stage  floorplan check
                                                          inserted 426 hold buffers against release 3.0's
                                                          393
RV3   A tree of 8x buffers is deeper and slower, medium   At 100 um between buffers the tree reached 2.95  sign-off timing by class;
      so the derate on its delay, the gate-               ns and the accumulator loops lost 0.3 ns (r34).  integration notes
      enable budgets and the port budgets' mean           At 200 um it reaches 2.72 ns against 2.32 ns,
      arrival all move                                    and the loops are within 0.08 ns of release
                                                          3.0's at global route (r35). The integration
                                                          notes give the new insertion delay
RV4   Each SRAM clock buffer is now 8x, and a    medium   The SRAM read class has +0.287 ns at global      sign-off timing (SRAM read);
      slower A_CLK slew comes straight out of             route against release 3.0's +0.262 ns (r35). No  sram_clock.tcl at every
      the 0.53 ns that the read keeps                     newly gated register launches into or captures   corner
                                                          from a lane macro, so the SRAM clock check's
                                                          means are those of release 3.0's registers
RV5   The tree's -7.0 mW rests on an assumed     medium   Each attempt's power is estimated on its         power estimate at global
      halving, without the slews of a real tree           database after global routing from the           route; power check
      or the registers' clock pins                        workload's activity, by a method that gives the
                                                          sign-off's clock and register figures on release
                                                          3.0 (Attempts)
RV6   The lane gates' base of 4.25 mW counted    low      The plan takes the 1,092 gated registers' 3.3 mW text only
      the operand registers, which load in every          and saves 85% of it, and the operands leave the
      lane cycle, and the reserve counted them            reserve
      again
RV7   Table and text gave different savings, the low      One set of figures is used, the fallbacks are    text only
      share of the clock was 41% and the tree's           recomputed, the share is 42% and the trees have
      cells 1,480                                         1,489 cells
RV8   The plan did not say which clock each gate low      The plan names the clock of each set of gates    lockstep comparison on every
      takes, and it claimed reset enables for             and states that each enable is its registers'    bench run; four-state reset
      gates whose enables come from lane                  load condition. A lane's gates sit behind the    simulation
      registers                                           lane gate, which is closed during a reset
RV9   "From scan_en or test_mode" could be read  low      The plan states ``scan_en | test_mode``, as for  scan shift simulation;
      as either input alone                               release 3.0's gates                              test=scan_gates
===== ========================================== ======== ================================================ ============================
