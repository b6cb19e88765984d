Siguniang-BBF integration notes
===============================

``bbf`` is delivered to the chip's top level as a hard macro on IHP SG13G2. Its
signal pins are on Metal2 and Metal3 at three edges of the die, its supply pins
are TopMetal1 straps over the whole block, and TopMetal2 is left to the chip.
It runs on two asynchronous clocks, ``core_clk`` (7.5 ns) and ``fabric_clk``
(20 ns), each with an active-low reset. The ports and their behaviour are
specified in the interface specification, and the outline, the pin stretches
and the grid are derived in the specification (Floorplan, Power grid).

Views
-----

``make views`` builds the hand-off views from the database of the repair round
(variant ``eco``) into ``build/views/eco/``:

====================== ==============================================================
File                   Contents
====================== ==============================================================
``bbf.gds``            layout, with the kit's SRAM layouts merged in
``bbf.lef``            abstract: outline, signal pins with their antenna gate and
                       diffusion area, supply pins on TopMetal1, obstructions over
                       the layers that the block uses, TopMetal2 free
``bbf_slow.lib``       late timing model at 1.08 V, 125 C
``bbf_slow_min.lib``   early timing model at the same corner
``bbf_typ.lib``        late timing model at 1.20 V, 25 C
``bbf_typ_min.lib``    early timing model at the same corner
``bbf_fast.lib``       late timing model at 1.32 V, -40 C (SRAMs at -55 C, the kit's
                       fast SRAM corner)
``bbf_fast_min.lib``   early timing model at the same corner
``bbf.v``              netlist without fill cells
``bbf_slow.spef``      parasitics at maximum RC (extracted capacitance x 1.12)
``bbf_fast.spef``      parasitics at minimum RC (extracted capacitance x 0.88)
``bbf_func.sdc``       the function-mode constraints that the release's sign-off reads
``bbf_shift.sdc``      the shift-mode constraints that the release's sign-off reads
====================== ==============================================================

Each timing model is written in a session with only its corner loaded, because
with several corners loaded the fast model would take the slow clock-to-output
and hide hold misses at the chip level. Each is timed with the extraction at
its corner's capacitance scale (nominal for the typical model) and with the
clocks propagated, so that the insertion delay inside the block is part of each
arc. The models are written from constraints without the ports' driving cell,
so that the chip's drivers are counted once. The kit's extraction rules are
nominal, and the two SPEF files scale their capacitance as the sign-off does,
with the resistance unchanged.

Timing models
~~~~~~~~~~~~~

OpenROAD's ``write_timing_model`` takes no account of ``set_timing_derate``,
and it writes each clock-to-output arc from the longest path alone, so the
same table serves setup and hold. ``make views-writer-derate`` shows both on a
block of a few cells (``tests/views``): the models written with and without
the derate are the same file, and read in the chip's constraints they give the
flat block's slack without the derate on inputs and the longest path's delay
for output hold. On release 1.1's layout the writer's slow model was more
optimistic than the flat block by 0.108 ns in ``core_clk`` input hold,
0.104 ns in input setup, 0.060 ns in output hold and, for the reset ports'
bound, by the 1.969 ns of ``core_clk`` insertion delay (run r23).

Each corner therefore has two models, which ``scripts/views_models.sh`` makes
from the writer's one. The late model (``bbf_CORNER.lib``) times setup and
the early model (``bbf_CORNER_min.lib``) times hold. Both are timed in a
wrapper of the block's ports with the block's own function-mode constraints,
and the worst slack of every port, clock, edge and analysis (987 in all) is
compared with the flat block's. Each arc is then moved by its difference:

* setup, hold and reset arcs by the difference itself, in both models,
  because the chip's derate does not touch a check,
* clock-to-output arcs by the difference over the derate (1.05 late, 0.95
  early), because the chip derates them as it derates its own cells,
* the early model's clock-to-output arcs down to the shortest path.

One round brings every port within 0.01 ps. A chip reads the pair with
``read_liberty -max`` and ``read_liberty -min`` and must apply the sign-off's
derate, 0.95 early and 1.05 late on cell and net delays and none on checks, to
the block as to its own cells. The check arcs already hold the block's
internal derate. A chip that times without a derate sees the block's
clock-to-output 5% short at the late corner and 5% long at the early one, and
must then add that margin itself (up to 0.22 ns on the slow corner's late
outputs, for ``est_detuning[17]``).

The correction is a constant for each arc, taken at the load of the port
budgets (10 fF on every output), so at another load the slope of each table is
the writer's. The reset ports' recovery arcs are fitted to their bound of
7.5 ns from the port, which ignores clock latency, so they hold no insertion
delay. A chip that times ``core_rst_n`` or ``fabric_rst_n`` against the clock
at the block's pin sees them pessimistic by that delay (1.97 ns for
``core_clk`` and 0.48 ns for ``fabric_clk`` at the slow corner). Their removal
arcs are the writer's, because the block sets no hold requirement on them.

The LEF and the six timing models of the release are also kept in the
repository under ``views/``. The sign-off compares each with the one that
``make views`` builds from the released layout and fails on any difference.
In release 1.2.1 only the timing models changed. The other views come from
release 1.2's layouts, which run r23 rebuilt from an empty build folder: the
LEF and the writer's models that it gave were the same byte for byte as run
r22's, and its GDS checksums are in its record.

Release 1.2 is release 1.1 with the outer loop's axis holds (ENABLE bits 3:2
and 11:10), built as a functional ECO on release 1.1's routed layout.
``make axishold-views`` writes the same set of views from the ECO's database
into ``build/axishold/tree/build/views/axishold/``, and ``views/axishold/``
keeps its LEF and timing models under the same rule. The ECO's sign-off holds
the ports, pin shapes and order, the outline, the TopMetal1 straps and the
clock tree of release 1.1 unchanged, so the LEF of release 1.2 differs only
where the antenna area of a pin's net changed, and a chip can take either
release in the same place.

Views check
~~~~~~~~~~~

``make views-check`` reads both releases' views as the chip would. For each
corner it times the flat block (the final netlist with its SPEF) and then the
abstract with its two timing models alone, both with the same port budgets,
and compares the worst slack of each group of boundary paths. It fails a group
in which the models are more than 5 ps more optimistic than the flat block, or
more pessimistic by over 2% of the period. In run r23 every group of both
releases agreed within 0.5 ps at every corner, so the tables give one figure
for both sides.

.. table:: Boundary slack in ns, release 1.1, flat block and views alike, run r23

   =========================== ======== ======== ========
   Group                       slow     typ      fast
   =========================== ======== ======== ========
   ``core_clk`` input setup    2.562    3.082    3.375
   ``core_clk`` input hold     -1.700   -1.130   -0.822
   ``core_clk`` reset bound    6.997    7.182    7.279
   ``core_clk`` output setup   -1.439   0.418    1.440
   ``core_clk`` output hold    2.362    1.486    1.001
   ``fabric_clk`` input setup  8.946    9.523    9.827
   ``fabric_clk`` input hold   -0.128   -0.116   -0.104
   ``fabric_clk`` reset bound  6.887    7.136    7.271
   ``fabric_clk`` output setup 8.931    9.510    9.823
   ``fabric_clk`` output hold  0.862    0.525    0.339
   =========================== ======== ======== ========

.. table:: Boundary slack in ns, release 1.2, flat block and views alike, run r23

   =========================== ======== ======== ========
   Group                       slow     typ      fast
   =========================== ======== ======== ========
   ``core_clk`` input setup    2.504    3.053    3.359
   ``core_clk`` input hold     -1.705   -1.133   -0.824
   ``core_clk`` reset bound    6.998    7.182    7.279
   ``core_clk`` output setup   -1.396   0.451    1.459
   ``core_clk`` output hold    2.373    1.491    1.003
   ``fabric_clk`` input setup  8.946    9.523    9.827
   ``fabric_clk`` input hold   -0.128   -0.116   -0.104
   ``fabric_clk`` reset bound  6.887    7.136    7.271
   ``fabric_clk`` output setup 8.884    9.489    9.815
   ``fabric_clk`` output hold  0.862    0.525    0.339
   =========================== ======== ======== ========

In this comparison the port budgets count from the clock edge at the block's
pin, without the insertion delay that the budgets below add, so the negative
figures show that delay and not a miss. The sign-off, which counts the budgets
from the mean register arrival, meets every port at every corner. The maximum
delay groups are the reset ports' bound of 7.5 ns.

Outline, pins and layers
------------------------

Inputs are on the west edge and outputs on the east edge, on Metal3. The
AHB-Lite port with ``fabric_clk`` and ``fabric_rst_n`` is on the north edge, on
Metal2. The south edge has no pins. The stretch of edge that each group of
ports takes is given in the specification (Floorplan), and the LEF gives each
pin's place.

Inside the block the cells use Metal1 and signals are routed on Metal2 to
Metal5. TopMetal1 carries the supply straps. The abstract covers Metal1 to
TopMetal1 over the whole block apart from the pins, so the chip must not route
across the block on these layers. TopMetal2 is free for the chip's signals and
supply grid over the whole block. The block has no power ring.

The layout has filler cells in the rows but no density fill on any layer
(``bbf.gds`` has no fill shapes), and the kit's density rules and its extra
DRC rules were not run on the block: the sign-off leaves them out at this
size. The chip's fill step must cover the block's area, and the fill's
coupling capacitance is in none of the views: the SPEF files, the timing
models and the sign-off's slack (setup +0.469 ns at the slow corner, hold
+0.047 ns at the fast corner, run r19) are without it.

The abstract gives each signal pin the antenna values of the block's side of
its net, taken from the cells' LEF: ``ANTENNAGATEAREA``, the gate area of the
cell inputs on the net, and ``ANTENNADIFFAREA``, the diffusion of the net's
driver and of any antenna diode on it. The chip's antenna check and repair
then see the gate behind each input and the driver behind each output;
OpenROAD's ``write_abstract_lef`` writes no such values, and
``scripts/lef_antenna.tcl`` adds them, stopping the views if a cell pin on a
port's net has no value in the cells' LEF or an output has no driver. On the
released layout (run r19) the 144 inputs carry 0.109 to 1.451 um2 of gate
(``core_clk`` and ``fabric_clk`` the most, each at the root buffer of its
tree), ``scan_in[2]`` and ``scan_in[4]`` also carry the 2.015 um2 of the
antenna diode that the repair round put on them, and the 121 outputs carry
0.707 to 1.414 um2 of diffusion. ``htrans[0]`` is read nowhere in the block
(the slave tells only idle and busy from non-sequential and sequential
transfers, by ``htrans[1]``) and has no value. The area of the block's own
wire on each port net (``ANTENNAPARTIALMETALAREA``) is not given: the block's
antenna check counts that wire against the block's gates, but the chip's wire
on the same layer adds to it, so the chip should keep a margin on the input
ratios or place a diode beside each input pin.

Supply
------

``VDD`` and ``VSS`` are vertical TopMetal1 straps 2.2 um wide over the full die
height, and each strap is a pin of the abstract. Each net has a strap every
75.6 um. The 23 VSS straps start at x = 31.36 um and the 22 VDD straps at
x = 69.16 um (released layout, run r16). The supply is 1.2 V, and the timing
models cover 1.08 V to 1.32 V.

The chip feeds the straps from its TopMetal2 grid, which runs across the block
and joins each TopMetal1 strap of its own net with TopVia2 cuts where it
crosses it. The block needs this grid over its whole area:

===================== ==========================================================
Chip grid             Value
===================== ==========================================================
straps                horizontal TopMetal2 (the layer's preferred direction)
width                 5.0 um
pitch                 one VDD and one VSS strap every 100 um, 50 um apart
feed points           each crossing with a TopMetal1 strap of the same net
===================== ==========================================================

At 5.0 um a strap is the widest TopMetal2 line that keeps the kit's minimum
spacing of 2.0 um (a wider line needs 5.0 um along a parallel run of over
50 um), and it is the width of the kit platform's supply ring. It carries about
3 mA here, against 80 mA at the kit's current limit of 16 mA/um. The two straps
take 10 um of each 100 um of TopMetal2 over the block, and the rest is free for
the chip's signals.

The sign-off feeds each net at these crossings and nowhere else, with the
chip's straps placed at VSS y = 30 um and VDD y = 80 um above the block's lower
edge and every 100 um from there: 12 VSS and 11 VDD straps, 276 feed points on
VSS and 242 on VDD, each at the middle of its TopMetal1 strap.
``scripts/power_sources.tcl`` writes them from the released database into the
sign-off's configuration. A chip grid at other heights over the block was not
measured.

The specification's limit on static drop is 3% on each rail, from the chip's
supply to the cells. Run r20 measured the block's part, fed at the crossings,
on the released layout at 41.1 mW on the workload (34.2 mA):

==== ============ ================ =====================
Rail Worst drop   Share of 1.2 V   Left to the chip
==== ============ ================ =====================
VDD  0.96 mV      0.080%           2.920% (35.0 mV)
VSS  1.35 mV      0.112%           2.888% (34.7 mV)
==== ============ ================ =====================

Fed along the whole of each strap, as in runs r17 and r19, the block's part was
0.94 mV on VDD and 1.33 mV on VSS, so the straps between the crossings add
0.02 mV; the rails and via stacks make the rest.

The chip's share covers its TopMetal2 straps and TopVia2 cuts over the block,
its grid beyond the block, the package and the supply. Over the block, with the
current of run r20 drawn evenly along each strap:

.. code-block:: none

   strap current       34.2 mA / 11 VDD straps = 3.11 mA (VSS: 12 straps, 2.85 mA)
   strap               0.0145 ohm/sq x 1740.96 um / 5.0 um = 5.05 ohm
                       fed at both block edges: 3.11 mA x 5.05 ohm / 8 = 1.96 mV (VSS 1.80 mV)
                       fed at one block edge: 3.11 mA x 5.05 ohm / 2 = 7.86 mV (VSS 7.20 mV)
   crossing            2 TopVia2 cuts of 2.2 ohm = 1.1 ohm
                       34.2 mA / 242 = 0.14 mA, 0.16 mV (VSS: 276 crossings, 0.14 mV)
   beyond the block    fed at both edges: 35.0 - 1.96 - 0.16 = 32.9 mV (2.74%), VSS 32.7 mV (2.73%)
                       fed at one edge: 35.0 - 7.86 - 0.16 = 27.0 mV (2.25%), VSS 27.3 mV (2.28%)

The chip's grid beyond the block, the package and the supply must therefore
hold their drop up to the edges of the block within 2.74% on VDD and 2.73% on
VSS where the straps are fed at both edges, or within 2.25% and 2.28% where
they are fed at one. A chip without TopMetal2 straps over the block that fed
the TopMetal1 straps only at their two ends would add 0.18% in the straps alone
(the specification, Power grid).

Clocks and port timing
----------------------

``core_clk`` and ``fabric_clk`` are asynchronous to each other. Every crossing
inside the block ends in a two-stage synchronizer or on data that a
synchronized handshake holds stable, so the chip needs no phase relation
between them. The block holds the delay of each crossing path within 7.5 ns.

The insertion delay below is the mean latency from the block's clock pin to its
registers' clock pins, as the sign-off of run r17 (release 1.0) measured it, and run r19 the same, with
the earliest port register in parentheses. Over all registers the arrivals
spread by 0.37 ns at the slow corner.

.. table:: Clock insertion delay in ns, runs r17 and r19 (sign-off, function mode)

   ============== ========= ===================== ===================== =====================
   Clock          Registers slow, 1.08 V, 125 C   typ, 1.20 V, 25 C     fast, 1.32 V, -40 C
   ============== ========= ===================== ===================== =====================
   ``core_clk``   5,644     2.14 (2.00)           1.37 (1.28)           0.95 (0.88)
   ``fabric_clk`` 130       0.59 (0.58)           0.37 (0.36)           0.25 (0.24)
   ============== ========= ===================== ===================== =====================

The chip's clock tree should treat each clock pin of the block as a sink that
reaches its registers this much later.

Port budgets count from the mean clock arrival at the block's registers, that
is from the clock edge at the block's pin plus the insertion delay above. An
input must be at its pin no later than its budget after that arrival. An output
is at its pin early enough to leave the chip its budget before the next
arrival. Every port is held with 0 ns against the same arrival, so an input
must not change before the clock reaches the registers, and an output does not
change before it.

============== ==== ========================================= ======================
Clock          Dir  Ports                                     Budget
============== ==== ========================================= ======================
``core_clk``   in   ``bm_trigger``, ``bm_arrival``,           3.4 ns
                    ``bm_compress``
``core_clk``   in   ``fe_valid``, ``fe_data``                 3.0 ns
``core_clk``   out  ``fe_ready``                              3.0 ns
``core_clk``   out  ``sp_valid``, ``sp_amplitude``,           3.0 ns
                    ``sp_phase``
``core_clk``   out  ``est_valid``, ``est_cavity``,            3.75 ns
                    ``est_detuning``, ``est_beamload``
``fabric_clk`` in   ``hsel``, ``haddr``, ``htrans``,          9.0 ns
                    ``hwrite``, ``hsize``, ``hready``,
                    ``hwdata``
``fabric_clk`` out  ``hrdata``, ``hreadyout``, ``hresp``      9.0 ns
``core_clk``   both ``scan_in[6:0]``, ``scan_out[6:0]``       10.0 ns, shift mode
``fabric_clk`` both ``scan_in[7]``, ``scan_out[7]``           10.0 ns, shift mode
============== ==== ========================================= ======================

At the slow corner, for example, ``bm_arrival`` must reach its pin within
2.14 + 3.4 = 5.54 ns of the ``core_clk`` edge at the block's pin, and
``sp_phase`` is at its pin within 2.14 + 7.5 - 3.0 = 6.64 ns of the edge that
launched it. The setpoint outputs are driven by registers at the east edge. The
estimate outputs leave the chip 3.75 ns, because the feed-forward block is far.
In function mode the scan inputs have no setup check, because they carry no
data.

The block was closed with an ``sg13g2_buf_4`` driving each input and 10 fF on
each output, with clock uncertainty of 0.22 ns (``core_clk``) and 0.6 ns
(``fabric_clk``, and both clocks in shift mode) for setup and 0.05 ns for hold,
and with derates of 0.95 and 1.05. The timing models leave the input drivers to
the chip.

Neither reset port has a budget. The block holds the path from each reset port
to its reset pins within 7.5 ns. ``core_rst_n`` can be asserted and released at
any time, because every register that it resets leaves reset through a
synchronizer. ``fabric_rst_n`` can be asserted at any time but must be released
synchronously to ``fabric_clk``, as an AHB reset is. It resets the slave's
address-phase registers directly, so that a transfer in the first cycle after
the reset is taken, and their release is timed as a recovery check.

Resets
------

``core_rst_n`` alone resets the compute side at once and holds it while low.
Its release passes a two-stage synchronizer on ``core_clk``, and a second one
on ``fabric_clk`` tells the AHB slave. From the assertion until the first
trigger after the release, ``fe_ready``, ``sp_valid`` and ``est_valid`` are
low, and a trigger during the reset is ignored. A trigger sampled at the first
two ``core_clk`` edges after ``core_rst_n`` rises is ignored, and one at the
third may be when the release meets an edge. The compute side comes back with
both loops disabled, the integrators cleared, bank select 0 and STATUS bit 0
set. The lane and history memories keep their contents, so the host reloads the
observer's state before enabling it. The AHB slave keeps working. While it sees
the compute domain in reset (LINK bit 0 low), compute-side accesses end with
ERROR. An access in flight at the assertion ends with ERROR, or with OKAY when
the compute side answered first, and a write in it may or may not have taken
effect.

``fabric_rst_n`` alone resets the AHB slave and the fabric-side registers.
During the reset ``hreadyout`` is high, ``hresp`` low and ``hrdata`` 0. A
transfer in flight loses its response, and the compute side completes an access
that it had already captured. A transfer in the first cycle after the release
is held with wait states and then served, with three wait states on the fabric
side or eight on the compute side. The compute domain keeps running on its
configuration, and its links are not disturbed.

With ``test_mode`` high the reset ports drive the internal reset nets directly,
without the synchronizers. The register-level detail is in the interface
specification (Resets, Requests that meet).

Test
----

Every flip-flop is a scan flip-flop. ``scan_in[6:0]`` and ``scan_out[6:0]``
carry the seven ``core_clk`` chains of 807 or 806 flip-flops, and
``scan_in[7]`` and ``scan_out[7]`` the ``fabric_clk`` chain of 130 (run r16).
How the chains are ordered is described in the specification (Scan chains), and
the flow writes the order of each chain into its reports (``scan_chains.txt``).
In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. A full load takes 807 shift cycles, 32.28 us. Only shifting is timed.
Both reset ports must be held high while shifting, because ``test_mode``
connects them to the reset nets. ``test_mode`` also opens every clock gate.
``scan_out`` is low while ``scan_en`` is low.

The SRAMs' BIST ports are tied off, so the memories are tested through their
functional ports from the AHB-Lite slave.

Functional operation needs ``scan_en`` and ``test_mode`` low, because the
lanes' clock gates are part of the stall freeze.

Release 2.0
-----------

Release 2.0 is the compact derivative of release 1.2: the same RTL, function,
ports, pin sides, clocks, modes and port timing in a smaller outline. It is
built by ``make compact-eco-gds`` and its views by ``make compact-views``, into
``build/axishold/tree/build/views/compact/``, and the LEF and the six timing
models are committed in ``views/compact/``. Everything in the sections above
holds for it except the figures below. The specification derives its outline,
macro places and pin stretches (Release 2.0 floorplan).

================================ =================================== ===================================
Figure                           Release 1.2                         Release 2.0
================================ =================================== ===================================
die                              1740.96 x 1160.46 um, 2,020,314 um2 1604.16 x 1069.74 um, 1,716,034 um2
core                             1705.44 x 1122.66 um at             1568.64 x 1031.94 um at
                                 (17.76, 18.90)                      (17.76, 18.90)
west pins (inputs)               whole edge                          y = 165.87 to 903.87 um
east pins, estimates             y = 754.01 to 1150.46 um            y = 487.62 to 582.12 um
east pins, setpoints, ready,     y = 10.00 to 406.45 um              y = 720.90 to 1059.74 um
scan out
north pins (AHB-Lite)            x = 730.59 to 1720.96 um            x = 730.59 to 1584.16 um
TopMetal1 VSS straps             23 from x = 31.36 um                21 from x = 31.36 to 1543.36 um
TopMetal1 VDD straps             22 from x = 69.16 um                21 from x = 69.16 to 1581.16 um
chip TopMetal2 straps over it    12 VSS, 11 VDD                      11 VSS (y = 30 to 1030 um),
                                                                     10 VDD (y = 80 to 980 um)
feed points                      276 VSS, 242 VDD                    231 VSS, 210 VDD
================================ =================================== ===================================

The LEF gives each pin's place. The pitches of the straps and of the chip's
grid are those of release 1.2, so the chip's grid over the block is the same
pattern, cut to the smaller die, and ``signoff/bbf_compact_power_sources.toml``
holds its feed points. The block's own drop, fed at those points on the
workload (41.67 mW, 34.7 mA, run r25), was 1.14 mV on VDD (0.095%) and 1.57 mV
on VSS (0.131%). Over the block, with the same arithmetic as for release 1.2:

.. code-block:: none

   strap current       34.7 mA / 10 VDD straps = 3.47 mA (VSS: 11 straps, 3.16 mA)
   strap               0.0145 ohm/sq x 1604.16 um / 5.0 um = 4.65 ohm
                       fed at both block edges: 3.47 mA x 4.65 ohm / 8 = 2.02 mV (VSS 1.84 mV)
                       fed at one block edge: 3.47 mA x 4.65 ohm / 2 = 8.07 mV (VSS 7.35 mV)
   crossing            34.7 mA / 210 x 1.1 ohm = 0.18 mV (VSS: 231 crossings, 0.17 mV)
   beyond the block    fed at both edges: 36.0 - 1.14 - 2.02 - 0.18 = 32.7 mV (2.72%), VSS 32.4 mV (2.70%)
                       fed at one edge: 36.0 - 1.14 - 8.07 - 0.18 = 26.6 mV (2.22%), VSS 26.9 mV (2.24%)

The boundary timing of release 2.0 differs from release 1.2's because the
paths to the pins changed. ``make views-check`` reads release 2.0's models
against its own flat block with the others, and found every group within
0.5 ps at each corner (run r25). The clock's mean arrival at the registers is
2.212 ns at the slow corner, 1.410 ns at the typical and 0.969 ns at the fast
one (release 1.2: 2.138 ns slow), and the chip's tree must allow for it as for
release 1.2.

Release 3.0
-----------

Release 3.0 is the 150 MHz grade of release 2.0. It has release 2.0's function,
ports, outline, LEF footprint and pin places, so the chip can take either
release in the same slot, and ``core_clk`` runs at 6.667 ns. It is built by
``make fast-eco-gds`` and its views by ``make fast-views``, into
``build/axishold/tree/build/views/fast/``, and the LEF and the six timing
models are committed in ``views/fast/``. Everything in the Release 2.0 section
holds for it except what follows.

No pin moved. The floorplan places every signal pin from release 2.0's LEF,
and the floorplan check compares all 265 with it. The port budgets in
nanoseconds are release 2.0's, counted from the mean clock arrival at the
registers, which is earlier in release 3.0:

.. table:: Clock insertion delay in ns, run r30 (sign-off, function mode)

   ============== ===================== ===================== =====================
   Clock          slow, 1.08 V, 125 C   typ, 1.20 V, 25 C     fast, 1.32 V, -40 C
   ============== ===================== ===================== =====================
   ``core_clk``   2.019 (1.845)         1.289 (1.172)         0.886 (0.805)
   ``fabric_clk`` 0.716                 0.457                 0.313
   ============== ===================== ===================== =====================

At the slow corner ``bm_arrival`` must reach its pin within 2.019 + 3.4 =
5.42 ns of the ``core_clk`` edge at the block's pin, and ``sp_phase`` is at its
pin within 2.019 + 6.667 - 3.0 = 5.69 ns of the edge that launched it. The
crossing and reset paths are held within 6.667 ns. The timing models in
``views/fast/`` are written at 6.667 ns, and ``make views-check`` found every
group within 0.5 ps of the flat block at each corner (runs r30 and r32).

``scan_en`` is timed in release 3.0's shift mode, and the view
``bbf_shift.sdc`` of releases 3.0 and 3.1 gives it that budget. The tester must
drive it within 1 ns of the mean ``core_clk`` arrival at the registers, 3.02 ns
after the ``core_clk`` edge at the block's pin at the slow corner, and hold it
for 0 ns after that arrival. Its paths into the ``fabric_clk`` registers of the
slave and chain 7 are held by the crossing bound of 6.667 ns, which leaves
0.716 ns at the slow corner (run r32), so the two shift clocks need no fixed
phase. ``scan_out[7]`` is gated by ``scan_en`` and read against ``fabric_clk``,
so it must be sampled only with ``scan_en`` steady, as a tester does in shift.
``test_mode`` is taken as static for the whole test. To reach this, two
scripted stages follow the repair round on the routed database (run record
r32). The branch round splits the scan-enable branch to the six clock gates,
which the repair round's antenna diodes had left at 0.34 pF on a 0.300 pF
buffer, between two buffers of three gates each, and a fanout-12 net between
two of four loads. The scan-enable round sizes 60 buffers of the ``scan_en``
tree from ``sg13g2_buf_1`` to ``sg13g2_buf_4``. Neither changes a pin, the
outline or the function. The timing models moved by up to 26 ps, at
``hwdata[0]``'s setup arc at the slow corner (0.359 to 0.385 ns), and every
port budget is still met. Releases 1.1 to 2.0 keep ``scan_en`` untimed, with
the budget of the Test section.

Power on the workload at the typical corner is 46.30 mW at 150 MHz, against
41.67 mW for release 2.0 at 133 MHz. The block's own static drop, fed at the
chip grid's crossings as for release 2.0, was 0.107% on VDD and 0.128% on VSS
(runs r30 and r32), so the arithmetic of the Release 2.0 section leaves the chip grid
the same share, scaled by the 11% more current.

Release 3.1
-----------

Release 3.1 is release 3.0 at release 2.0's power, with release 3.0's function,
ports, outline, LEF footprint and pin places, and the three mends of the
specification (Release 3.1, Differences from release 3.0). It is signed off
by run r38, and its views in ``views/low_power/`` are those of run r38. On the
workload at the typical corner it takes 30.23 mW, against 46.30 mW for release
3.0, and its static drop is 0.133% (run r38). Its clock tree of 8x buffers
reaches the registers at a mean of 2.43 ns at the slow corner in run r38's
sign-off, against 2.02 ns for release 3.0, so an input's budget counts from a
later clock arrival and the timing models move with it. Its ``bbf_shift.sdc``
times ``scan_en`` with the 1 ns budget of release 3.0.

In release 3.1 a compute reset acts on the SRAMs' enable, write and address
inputs only at ``core_clk`` edges. The access of the first edge after an
assertion completes, possibly with changed write data, and no other word
changes. Releases 1.1 to 3.0 can write another word of a lane or history
memory, a model coefficient among them, when ``core_rst_n`` falls inside the
macro's setup time during an access. With those releases the host should reload
a whole lane memory, not only the observer's state, after a compute reset that
may have met an access.
