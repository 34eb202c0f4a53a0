Clock tree trials for release 1.2
=================================

Runs c10 to c24 are clock-stage trials on one placement, the placement of
release 1.1 rebuilt at commit ca75d8a (byte for byte that of run m1). They
rank changes to the tree and to hold repair before any of them is routed.
Each figure is the clock stage's own, with placement parasitics and clock
wires estimated on M5 at SS, so it only ranks the trials. Clock power is
``report_power`` at TT with the timer's default activity on the tree
before timing repair (``Clock`` group), an estimate that read 10.48 mW on
release 1.1's clock stage where sign-off read 10.1 mW on its final layout.
The code of c11, c13, c14, c15 and c18 is in commit f007a2b and was taken
out again in commit 57bf741.

What sets the latency
---------------------

The new tree report ``latency_groups_tree.rpt`` lists each register group
before padding, with the buffers, clock gates and pads on the path of its
first register and its distance from the clock pin. On release 1.1's tree
most registers sit two clock gates and five or six buffers below the pin,
and the path of the latest group (gate ``_86813_``, 439 ps) reads:

::

   buffer_gate.icg          ICGx1    129.9 ps   (port wire from the pin at 89.5, 0 um)
   clkbuf_0_buffer_clk      BUFx12f  179.4
   clock_leaf_48            BUFx8    239.8      (far-sink buffer, 65 um away)
   clock_pad_550, 549, 682  BUFx4    321.0
   _86813_                  ICGx1    348.7
   clkbuf_0__45069_         BUFx12f  383.4
   clkbuf_3_7_0__45069_     BUFx12f  418.2
   clkbuf_4_15__f__45069_   BUFx12f  440.9

The tree builder moves every clock gate to the centre of the net that it
drives, so the root gates, placed beside the pin, end about 100 um up the
die, and the port's wire to them and to the root of the ungated tree costs
106 to 130 ps at SS before the first buffer. Each buffer stage costs 30 to
40 ps, a far-sink stage over 60 to 70 um of wire 55 to 80 ps, and the
builder splits every branch in two at each level. Release 1.1 also carried
1,228 dummy load cells that the builder adds to balance its branches
(0.86 mW), and 701 ``BUFx4`` pad buffers (1.99 mW).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change (on top of the run named)
     - Target
     - Port registers
     - Pads before repair
     - Clock power
   * - m1
     - release 1.1's clock stage
     - 395.6 ps
     - 401.4 ps
     - 693
     - 10.48 mW (after repair)
   * - c12
     - macro clock wires repeated at 30 um; hold runs of delay cells (below)
     - 395.6 ps
     - 401.4 ps
     - 689
     - 10.60 mW
   * - c11
     - c12, root gates put back beside the pin, trunk repeaters every 40 um
     - 425.2 ps
     - 424.7 ps
     - 717
     - not run
   * - c14
     - c11 with repeaters every 80 um
     - 433.2 ps
     - 436.9 ps
     - 888
     - not run
   * - c15
     - c12, root gates ``ICGx5``
     - 400.2 ps
     - 407.7 ps
     - 701
     - not run
   * - c13
     - c12, sink clusters of 30 within 60 um
     - 409.5 ps
     - 413.6 ps
     - 541
     - not run
   * - c16
     - c12, no dummy loads
     - 393.3 ps
     - 400.6 ps
     - 689
     - 9.38 mW
   * - c17
     - c16, ``BUFx2`` pads
     - 393.3 ps
     - 395.5 ps
     - 836
     - 8.89 mW
   * - c18
     - c17, each gate's tree collapsed to two levels under a ``BUFx24``
     - 400.3 ps
     - 438.7 ps
     - 900
     - not run
   * - c20
     - c17, SLVT tree buffers
     - 352.6 ps
     - 351.5 ps
     - 769
     - not run
   * - c21
     - c20, SLVT clock gates
     - 336.1 ps
     - 337.9 ps
     - 684
     - 10.39 mW
   * - c22
     - c21, the 1,648 buffers that clock registers back on LVT
     - 341.0 ps
     - 345.1 ps
     - 690
     - 9.41 mW
   * - c23
     - c22, LVT ``BUFx4`` macro repeaters
     - 341.0 ps
     - 345.1 ps
     - 690
     - not run
   * - c24
     - c22, macro repeaters laid as each macro is hung
     - 341.0 ps
     - 345.1 ps
     - 690
     - not run

Moving the root gates back beside the pin (c11, c14) made every path
longer: the weak ``ICGx1`` then drives the trunk, and each repeater adds a
stage of about 30 ps to a wire whose own delay was small, so the port wire
was not the cost that it looked. A larger root gate (c15) loaded the port's
wire more than it saved. Wider sink clusters (c13) removed a level but
slowed the leaf stage by more. Collapsing each gate's tree under one strong
buffer (c18) put several hundred micrometres of resistive wire on one net,
and its far leaves came out later than through the builder's levels. These
four attempts miss the latency aim; the tree builder's structure stays.

SLVT buffers and gates (c20, c21) cut every stage by about 6 ps and the
target by 57 ps, but the tree then drew 10.39 mW, no less than release
1.1's, because SLVT cells draw more internal power. The buffers that clock
registers carry most of the switching, so c22 puts those back on LVT and
keeps SLVT on the stages above them and on the clock gates: 4.9 ps of
latency for 0.98 mW. Dummy loads off (c16) saved 1,228 cells and 1.2 mW,
and ``BUFx2`` pads (c17) gave 19.6 ps a buffer against 25.2 ps, so more
of them, but 1.46 against 1.99 mW. Run c23 took the macros' repeaters to LVT ``BUFx4``, since they add
nothing to the registers' latency, but each repeater then cost about 30 ps
and the macros came out up to 82 ps behind the registers' target, against
a lead of 40 ps. Run c24 goes back to SLVT ``BUFx8`` repeaters and lays
them while each macro is hung, so that the check that moves a late macro
to an earlier net sees them: the macros then lie from 40.5 ps ahead of the
registers' target to 15.7 ps behind it (``window_buffer.W0_0.ram``, 211 um
from the pin), and the stage reads ``setup WNS -0.8 ps, TNS -0.8 ps, hold
WNS 10.0 ps, 698 pad buffers, 3410 hold buffers``. Setup is repaired
again at the route stage.

Sign-off read release 1.1's port registers at 349.0 ps where its clock
stage read 401.4 ps. Scaled the same way, c22 would give about 300 ps at
sign-off and about 9.1 mW of clock power; both figures come only from the
release layout's sign-off.

Hold repair
-----------

Run c10 added the hold runs but stopped in the first round, because
``find_timing_paths`` with a group path count of one million exceeded Tcl's
list length (``max length of a Tcl list (536870909 elements) exceeded``).
The repair now reads every register, clock-gate and macro data pin's slack
from the timer instead (38,105 pins, 12 s). On the tree of run c12:

::

   hold: round 1: runs on 3006 pins, 3417 delay cells so far, 70 cut for setup (85 s)
   hold: round 2: runs on 291 pins, 3708 delay cells so far, 139 cut for setup (108 s)
   hold: round 3: runs on 2 pins, 3710 delay cells so far, 209 cut for setup (134 s)
   RESULT setup 11.3 hold 9.9 ... delay_cells 3710 resizer_hold 132

Release 1.1's clock stage had put 5,756 resizer buffers on the same tree
(5,769 with its shift session). Run c19, the whole stage with the tree of
c17, gave ``setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 9.8 ps, 844 pad buffers,
3722 hold buffers`` and a shift session of 413 delay cells, against 13 for
release 1.1, whose shared runs had also mended most scan paths. Run c19
gave the same figures again once the trial settings were taken out of
the code.

Hold buffers by class
---------------------

``flow/hold_classes.tcl`` sorted the hold cells of the clock stage, after
its shift session, by the worst hold path through each, at FF with
placement parasitics, on release 1.1's clock stage (rebuilt at commit
ca75d8a) and on run c24's (commit ea37ea8, rebuilt in its own folder):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1, cells (paths)
     - Run c24, cells (paths)
   * - Core inputs
     - 2,115 (474)
     - 1,099 (661)
   * - Register to register across clock branches
     - 1,636 (1,010)
     - 1,489 (1,308)
   * - Scan-in
     - 1,185 (795)
     - 740 (721)
   * - Macro inputs
     - 805 (216)
     - 76 (76)
   * - The row fanout's copies
     - 15 (9)
     - 6 (4)
   * - Shift mode only
     - 13 (8)
     - 630 (624)
   * - Total
     - 5,769
     - 4,040

The macro class falls with the macros' repeaters and their lead; the core
inputs and scan-in classes fall with one run per pin of longer cells. The
cross-branch class is skew: with the capture clock no later than the launch
clock, the script counts 48 cells for it. The shift-only class is new. Its
630 cells sit on the ``D`` pins of core-input registers, whose shift-mode
input budgets count from a mean clock arrival that the shift session reads
8.2 ps later than the functional one, so each of those pins needs one more
short cell in that mode; in release 1.1 the resizer's runs, longer than the
need, had covered it. Those cells also leave the core inputs 12 ps over
their functional margin (mean slack 23.9 ps at FF).

The clock stage's margin sets much of the count. On the tree of run c24,
the stage's functional session put 3,410 cells at a 10 ps margin and 2,702
at 5 ps (setup +0.1 ps, hold +4.8 ps after legalization) and 2,168 at 0 ps.
The margin is
derived in the flow document.

Global routing and the ECO round's repair
-----------------------------------------

Run g1 took the clock stage of run c24, rebuilt at commit ea37ea8 in a
build folder of its own, through the route stage's global routing and
repair, and stopped before detailed routing:

::

   route: after global routing: setup WNS -25.6 ps, TNS -423.5 ps, hold WNS -10.2 ps (108 s)
   hold: round 1: runs on 352 pins, 352 delay cells so far, 0 cut for setup (255 s)
   hold: round 2: runs on 10 pins, 362 delay cells so far, 0 cut for setup (279 s)
   route: after repair: setup WNS 16.0 ps, TNS 0.0 ps, hold WNS 10.0 ps (327 s)

Global routing left no overflow, at 23.61% of the resources against 24.20%
for release 1.1's route stage, which had ended its repair at setup +9.7 ps
and hold +3.0 ps.

Run e10 ran the ECO round's extraction and repair sessions of commit
ea37ea8 on release 1.1's routed database (its route stage rebuilt at commit
ca75d8a, which again left 0 router violations), without routing, to try the
new repair on routed parasitics. The functional session put 1,024 delay
cells on 801 pins and ended at setup +10.2 ps and hold +10.0 ps; the shift
session added 10. The counts belong to release 1.1's database and say
nothing of release 1.2's.

Not run
-------

No trial was routed in detail, so router violations, the ECO round's
reroute and sign-off of the new tree are not known. The figures of the
release come from the clean run.
