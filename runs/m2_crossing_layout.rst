Run m2: the configuration crossing repair laid out
==================================================

Run m2 lays out the RTL with the configuration crossing repair (commit
d54ea9b, design review row R5) with the flow at the head of the repository:
the clock tree of SLVT buffers and clock gates, the macro clock repeaters
and the hold repair by delay-cell runs at register pins
(:doc:`c10_clock_recovery`). It is the candidate layout of release 1.2,
whose sign-off failed on one check.

It ran in a fresh clone with an empty build folder, on 12 threads:

::

   make views RPE_THREADS=12        # commits 8f0d80f, then 4df9781
   make signoff RPE_THREADS=12      # commit 6b111ab, the same build folder

The run was first started as ``make signoff`` at 8f0d80f and stopped
during the clock stage, so that the views could be committed before
sign-off compared them; ``make views`` then reused the synthesis,
floorplan, power grid and placement that it had built.

Between the two commands only the views, the placement picture and a
review row were committed (6b111ab), none of them an input of a flow
stage, so ``make signoff`` found every stage up to date and ran the
sign-off steps alone. The views had to be committed first because sign-off
compares the committed views with the ones just built (``rebuilt``).

Two stops
---------

The first attempt at commit 090e4aa stopped in the route stage's filler
placement:

::

   [ERROR DPL-0050] No fillers found for SLVTN.

The filler placer fills a gap beside a cell with fill of the cell's
implant, and the clock tree is now SLVT. The fill list now holds the SLVT
fill and decap cells beside the LVT ones (commit 8f0d80f), and the flow
was started again from an empty build folder.

The second, ``make views`` at 8f0d80f, stopped in the ECO round's routing
session, before any routing:

::

   Error: eco_route.tcl, 51 eco: the router's check names net result.moved$func$rtl/rpe_result.v:72$1019.$result[5], which the database does not hold

The router's report names the net as ``...rtl\/rpe_result.v...\[5\]``,
with the backslashes that the database holds, and reading the line as a
Tcl list dropped them. The session now splits the line on blanks (commit
4df9781), and ``make views`` at 4df9781 went on from the route stage's
database, since no input of the earlier stages had changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage's own lines
   * - place
     - 7.8 minutes
     - ``place: func setup WNS -24.4 ps, TNS -175.9 ps``
   * - clock, with the shift-mode hold session
     - 5.0 and 1.8 minutes
     - ``clock: latency target 333.7 ps``; ``port registers: 1267 at mean
       338.0 ps, farthest 22.0 ps``; ``clock: setup WNS 7.1 ps, TNS 0.0
       ps, hold WNS 9.6 ps, 634 pad buffers, 3409 hold buffers``;
       shift session: 575 buffers on 62 nets for slew while shifting, 24
       delay cells for hold, ``shift: legalized: hold WNS 9.9 ps``
   * - route
     - 54 minutes (detailed routing 49)
     - ``route: after repair: setup WNS 6.1 ps, TNS 0.0 ps, hold WNS 3.6
       ps``; ``detailed routing left 0 violations``
   * - ECO round
     - 58 minutes (whole-block detailed routing 49)
     - ``func end: 1640 cells added or changed``, ``shift end: 10 cells
       added or changed``; ``the router's check flags 2546 signal and clock
       nets``; ``eco: end: setup WNS 1.0 ps, hold WNS -0.8 ps, 12 slew and
       capacitance violations``
   * - threshold-voltage swaps
     - 3 minutes
     - ``swap: func end: 211 cells on another threshold voltage, setup WNS
       13.5 ps, hold WNS 5.2 ps``; ``swap: shift end: 0 cells on another
       threshold voltage, setup WNS 4204.2 ps, hold WNS 5.2 ps``
   * - final, GDS, views
     - 6 minutes
     - ``final: setup WNS 13.5 ps, TNS 0.0 ps, hold WNS 5.2 ps, 62115
       cells, 10040 um2``

The largest process peaked at 37.3 GB of resident memory
(``/usr/bin/time -v``), in the ECO round's detailed routing.

ECO round: touched nets and hold swing
--------------------------------------

The repair sessions edited 2,717 nets (``build/rpe/eco/touched_nets.txt``).
The routed database, read back, showed violations under the router's own
check on 2,546 nets, so the round routed the whole block again, as in
release 1.1. The functional hold swing of that reroute:

.. list-table::
   :header-rows: 1

   * - Point
     - Functional hold WNS at FF
   * - end of the ECO repair session
     - +10.0 ps
   * - after the whole-block reroute
     - -0.8 ps
   * - after the threshold-voltage swaps (58 cells for hold)
     - +5.2 ps

The shift-mode hold after the reroute is read from the swap stage's shift
session, after the functional swaps: +5.2 ps. In release 1.1 (run m1) the
same reroute took functional hold from +10.0 to -12.4 ps, and the swaps
ended at +2.0 ps.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run m1
     - Run m2
   * - Placed cells in the final layout
     - 65,029
     - 62,115
   * - Standard-cell area
     - 10,357 um2
     - 10,040 um2
   * - Clock stage: pad buffers, hold cells
     - 701, 5,756 (+13 in the shift session)
     - 634, 3,409 (+24 in the shift session)
   * - Clock stage latency target at SS
     - 395.6 ps (run r11)
     - 333.7 ps
   * - ECO round: cells added or changed, func and shift
     - 786 and 14
     - 1,640 and 10
   * - Flow's final setup and hold WNS
     - +10.5 ps, +2.0 ps
     - +13.5 ps, +5.2 ps
   * - Flow wall time to the views
     - 3 hours 31 minutes on 8 threads
     - about 2 hours 20 minutes on 12 threads, from the stage times
       above

Sign-off
--------

``make signoff RPE_THREADS=12`` at commit 6b111ab ran the sign-off steps
side by side. Every one of the project's own scripts passed (scan,
four-state reset check on the RTL and the netlist, metrics, power, view
read-back, and the drop runs at the widest bump pitch and over the
straps). The sign-off run itself ended:

::

   FAIL  clocks       14 of 16 items passed, 959 s
   SIGNOFF FAIL rpe (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The two failed items are one fault seen in both modes:

::

   fail slew/func/TT | 159.18 ps (at most 60), intake.refs0[509]_reg/CLK; 8 of 12155 pins over

The eight pins are the clock pins of ``intake.refs0[419]`` to ``[422]``,
``[483]``, ``[484]``, ``[486]`` and ``[509]``, which hang on the level-2
net ``clknet_2_3_0__44798_``: one ``BUFx12f_ASAP7_75t_SL`` at (51, 197)
drives 14 leaf buffers and these eight registers at x = 80 to 84 um, about
30 um to the right of it, with 18.7 fF of wire on the net. The clock stage
put them there: a port-register group more than 22 ps late is moved one
buffer stage up its branch (``port registers, round 1: ... 5 groups moved
up``), and no step checks the slew that the group then sees. This is the only
step that moves a register's clock pin above a leaf net; the database of
the tree before that step is not kept, so the move itself was not seen. The fix,
keeping such groups off a net that drives buffers and giving them a
stronger leaf buffer, changes the clock stage, and was not made in this
run; the item stands in ``signoff/pending``.

Other figures of the run, all passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func
     - +12.9 ps
     - +137.2 ps
     - +188.4 ps
   * - Hold WNS, func
     - +20.1 ps
     - +13.3 ps
     - +5.2 ps
   * - Hold WNS, shift
     - +6.3 ps
     - +13.3 ps
     - +5.2 ps
   * - Mean ``core_clk`` port-register arrival
     - 295.9 ps
     - 231.0 ps
     - 197.1 ps
   * - Port-register skew against the 45.45 ps limit
     - 30.3 ps
     - 25.6 ps
     - 27.2 ps

The worst functional paths: setup at SS, ``job_valid`` to a clock-gate
enable (``_86262_/ENA``), +12.9 ps; hold at FF,
``request.window_open[5]_reg`` to ``request.window_open[4]_reg/SI``, a scan
link, +5.2 ps. The workload at TT draws 88.7 mW, of which 60.6 mW in the
macros, 8.33 mW in the clock network and 1.15 mW of leakage. Static drop
is 1.32% (VDD) and 1.25% (VSS) with bumps at 50 um, 2.03% and 1.60% at
55 um, and 1.12% and 0.62% over the straps alone. The view read-back
passed with the models within 0.68 ps of the block with derates and
drivers set aside, and noted their optimism against sign-off: input setup
by up to 53.4 ps at SS and 34.4 ps at FF, output hold by up to 199.1 ps at
SS and 100.3 ps at FF.

The power script, as ``make signoff`` ran it, read the standard cells at
31.80 mW at full load, 2.16 mW idle (6.80%) and 9.54 mW at partial load
(29.99%), against 35.06, 3.95 (11.26%) and 11.71 mW (33.40%) on release
1.1's layout, in 2,643 s. A second run with ``--groups`` (2,972 s, beside
the sign-off steps) read idle with the buses held still at 1.79 mW
(5.64%). Its largest idle part is the ungated ``core_clk`` tree, with its
balancing pad buffers at 0.89 mW (490 cells). The groups are in the
integration notes, section Power.

Not checked
-----------

The hold cells of the final layout were not counted by class, and the
stage views were not compared with sign-off's on this layout
(``flow/hold_margin.py``), as they were for release 1.1 in
:doc:`h2_hold_margins`. The run was made on 12 threads, where release 1.1
was built on 8, so a rebuild must use 12 to repeat it.
