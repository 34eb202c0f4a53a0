ECO round e9 and swap run w2
============================

Round e9 is the ECO round of the flow at commit 5dc8633 on the route stage
of run r7 (:doc:`e8_eco_touched_nets`), whose placement, tree and routing
``make`` kept, since their inputs had not changed. It is the ECO routing
of commit 94eb1f7 again: the whole block is routed anew when the routed
database reads back with flagged nets. Run w2 is the threshold-voltage
swap stage on its database, tried three times (w2a to w2c) as the stage
was mended; the final stage, GDS and views of w2c are the layout of
sign-off run s6 (:doc:`s6_signoff`). Both ran with 8 threads
(``make gds views RPE_THREADS=8``).

ECO round
---------

::

   eco: func start: setup WNS 10.2 ps, hold WNS -16.1 ps, 6 slew and capacitance violations (60 s)
   eco: func end: 786 cells added or changed, setup WNS 10.2 ps, hold WNS 10.0 ps, 0 slew and capacitance violations (113 s)
   eco: shift start: setup WNS 4209.3 ps, hold WNS -11.7 ps, 1 slew and capacitance violations (48 s)
   eco: shift end: 14 cells added or changed, setup WNS 4209.3 ps, hold WNS 10.0 ps, 1 slew and capacitance violations (58 s)
   eco: the router's check flags 1765 signal and clock nets (177 s)
   eco: 1812 nets touched of 64824 routed (180 s)
   eco: the routed database reads back with 1765 flagged nets, so the whole block is routed again (180 s)
   eco: detailed routing left 0 violations (4158 s)
   eco: 0 nets break the antenna rules (4167 s)
   eco: end: setup WNS 20.3 ps, hold WNS -12.4 ps, 1 slew and capacitance violations (4223 s)

The repair sessions gave the figures of round e8 on the same database.
Routing the whole block again took 66 minutes and ended clean, but it
cost the hold that the repair had just made: +10.0 ps in both modes
before, -12.4 ps at FF after, on six scan paths into ``SI`` pins. The
worst, ``intake.staging[54]_reg`` to ``intake.staging[118]_reg/SI``,
runs through two hold buffers to a register whose clock comes 74 ps after
the launching register's (186.7 against 260.4 ps at FF). Why the tree
gives that register so late a clock was not traced.
The new wires, on the clock nets too, moved such arrivals by up to 22 ps.
The slew miss is ``request.step[0]_reg/SI`` at 329.8 ps at SS, on a
20.8 fF scan link from ``request.quiet[9]_reg``, an ``SDFHx1`` (the only
scan flop drive of the kit).

Item 5 of the closure work is not met by this round either: it routes the
whole block, not its touched nets, and its reroute is what made the
misses below.

Swap stage
----------

``w2a``, the stage of commit 5dc8633:

::

   swap: func start: setup WNS 10.5 ps, hold WNS -12.4 ps, 1 slew and capacitance violations (56 s)
   swap: slew round 1: 4 pins over 95% of 320 ps at SS, 0 drivers to SLVT (56 s)
   swap: hold round 1: 10 endpoints under their floor, 13 cells changed, hold WNS -8.4 ps (58 s)
   swap: hold round 2: 6 endpoints under their floor, 0 cells changed, hold WNS -8.4 ps (58 s)
   swap: func end: 13 cells on another threshold voltage, setup WNS 10.5 ps, hold WNS -8.4 ps, 4 slew and capacitance violations (78 s)
   swap: shift start: setup WNS 4188.2 ps, hold WNS -8.4 ps, 1 slew and capacitance violations (51 s)
   swap: slew round 1: 4 pins over 95% of 320 ps at SS, 0 drivers to SLVT (51 s)
   Signal 11 received

The functional session had nothing left to change: the hold paths'
buffers were already RVT, and the slew pins are driven by scan registers,
which the stage did not swap. The shift session crashed: its second
timing query (the paths from ``scan_in``) freed the paths of the first,
whose cells were read afterwards. On earlier layouts the first query had
found no path, so the fault had not shown.

Trials on the functional database of w2a, in a session of their own (not
committed): the six launching registers to RVT took the worst hold from
-8.4 to -1.5 ps, with setup unchanged and each register keeping over
100 ps of setup at its data pin; ``request.quiet[9]_reg`` to SLVT took
the slew pin under the limit, with 63.9 ps of hold left on that path.
Changing the capturing register ``intake.staging[118]_reg`` gave nothing
(-3.0 ps as RVT or SLVT). ``HB2xp67`` has the footprint of ``BUFx2`` but
not its output pin: the routed access points of ``hold12900`` and
``hold9521`` lie at x = 0.171 um in the cell, where ``HB2xp67``'s ``Y``
starts at 0.202 um, so that swap would open the nets.

``w2b``, with the freed-path fix and the two register swaps (launching
register to RVT, scan driver to SLVT): hold -1.5 ps at FF in both modes,
setup +10.5 ps, no slew pin over the limit. Sign-off's ``slack`` on the
layout built from it (``--only slack``, own folder) read the same figure:
``hold/func/FF`` and ``hold/shift/FF`` at -0.00149 ns, one endpoint each,
``intake.staging[54]_reg/QN`` to ``intake.staging[118]_reg/SI``; its
``electrical`` passed, and failed only on the pending row for the
``scan_mode`` slew, which no longer had a failing pin.

The clock of ``intake.staging[118]_reg`` comes from ``clock_leaf_36``, a
``BUFx8`` that drives that register alone, with 62.6 ps of delay at FF:
one of the buffers that the clock stage gives sinks far from their tree
net (:doc:`c7_far_clock_sinks`).

``w2c``, commit 24f7442, with that buffer to SLVT as the last resort:

::

   swap: func start: setup WNS 10.5 ps, hold WNS -12.4 ps, 1 slew and capacitance violations (78 s)
   swap: slew round 1: 4 pins over 95% of 320 ps at SS, 2 drivers to SLVT (79 s)
   swap: slew round 2: 2 pins over 95% of 320 ps at SS, 0 drivers to SLVT (80 s)
   swap: hold round 1: 10 endpoints under their floor, 13 cells changed, hold WNS -8.4 ps (81 s)
   swap: hold round 2: 6 endpoints under their floor, 6 cells changed, hold WNS -1.5 ps (81 s)
   swap: hold round 3: 2 endpoints under their floor, 1 cells changed, hold WNS 2.0 ps (82 s)
   swap: hold round 4: 2 endpoints under their floor, 0 cells changed, hold WNS 2.0 ps (82 s)
   swap: func end: 22 cells on another threshold voltage, setup WNS 10.5 ps, hold WNS 2.0 ps, 2 slew and capacitance violations (110 s)
   swap: shift start: setup WNS 4188.2 ps, hold WNS 2.0 ps, 0 slew and capacitance violations (79 s)
   swap: shift end: 0 cells on another threshold voltage, setup WNS 4188.2 ps, hold WNS 2.0 ps, 2 slew and capacitance violations (104 s)

The closing counts of 2 slew violations are against the session's own
limit of 95% of 320 ps, which reading the constraints again does not
clear; the shift session's start, at the Liberty limit, reads none. The
22 cells are listed in ``build/rpe/swap/swapped_func.txt``: 2 scan
registers to SLVT (``request.quiet[9]_reg``,
``engines[1].position.lane_magnitude[131]_reg``), 6 launching registers
and 13 buffers and gates to RVT, and ``clock_leaf_36`` to SLVT. The
worst hold path is still the one into ``intake.staging[118]_reg/SI``, at
+2.0 ps, under the stage's floor of 3 ps.

::

   final: wns_ps 10.5, tns_ps 0.0, hold_wns_ps 2.0, cells 65029,
          cell_area_um2 10356.6, utilization_pct 55.8

Sign-off's ``slack`` and ``clocks`` on this layout (``--only``, own
folders, before the views were committed) passed: setup +12.4 ps, hold
+2.0 ps, 36 of 36 items; clocks 16 of 16.

What this shows
---------------

The place-stage fix of commit 94eb1f7 holds on a final layout: no
``scan_mode`` load is over the slew limit (see :doc:`s6_signoff`). The
whole-block reroute of the ECO round is the weak step: it undid 22 ps of
the round's hold repair here, as it cost 9.2 ps of setup in run e7, and the
swap stage closes what it leaves with 2.0 ps of hold to spare, below its
own floor. A round that routes only its touched nets (item 5) would remove
that step; four attempts at it have failed (runs e5 to e8).
