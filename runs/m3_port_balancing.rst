Run m3: port-register balancing behind the leaf buffers
=======================================================

Run m3 lays out the same RTL as run m2 (the configuration crossing repair,
design review row R5) after one change to the clock stage (commit
c3d371a). Run m2's sign-off had failed on the clock-pin slew alone: the
stage that balances the port registers moved a late group of eight
``intake.refs0`` registers onto a level-2 net that drives 14 leaf buffers,
and sign-off read 159.2 ps there at TT against 60 ps
(:doc:`m2_crossing_layout`).

The clock stage now keeps each late group behind its own leaf buffer and
makes that buffer faster: an LVT leaf goes to SLVT, and an SLVT leaf moves
one stage up its branch, never across a clock gate, and only where no
register's clock slew then exceeds the worst before balancing. The stage
was first judged on its own on run m2's placement database, in a scratch
build folder; its lines there were the same as in the run below, up to
the stage's final timing report, after which the session stopped on a
line of the script that had been edited while it ran.

It ran in the release clone, on the build folder of run m2, on 12 threads:

::

   make views RPE_THREADS=12        # commit c3d371a
   make signoff RPE_THREADS=12      # commit 8508027, the same build folder

No input of synthesis, floorplan, power grid or placement had changed, so
``make views`` started at the clock stage and reused run m2's placement.
Between the two commands only the views and a document were committed
(8508027), so ``make signoff`` ran the sign-off steps alone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage's own lines
   * - clock, with the shift-mode hold session
     - 6.5 minutes in all
     - ``worst register clock slew before port balancing 60.1 ps at the
       slow corner``; ``port registers, round 1: 1267 at mean 338.3 ps, 5
       leaf buffers to SLVT, 0 leaf buffers moved up``; ``round 2: ... 2
       leaf buffers moved up``; ``round 3: 1267 at mean 339.1 ps, 2 leaf
       buffers to SLVT, ... 1 pad buffers``; ``port registers: 1267 at mean
       339.1 ps, farthest 21.8 ps``; ``worst register clock slew after port
       balancing 60.1 ps``; ``clock: setup WNS -3.9 ps, TNS -3.9 ps, hold
       WNS 9.6 ps, 635 pad buffers, 3455 hold buffers``
   * - route
     - 62 minutes (detailed routing 57)
     - ``route: after repair: setup WNS 13.1 ps, TNS 0.0 ps, hold WNS 7.2
       ps``; ``detailed routing left 0 violations``
   * - ECO round
     - 61 minutes (whole-block detailed routing 54)
     - ``func end: 1656 cells added or changed``; ``the router's check
       flags 2685 signal and clock nets``; ``eco: end: setup WNS -16.1 ps,
       hold WNS 2.3 ps, 17 slew and capacitance violations``
   * - threshold-voltage swaps
     - 3 minutes
     - ``swap: slew round 2: 5 pins over 95% of 320 ps at SS, 0 drivers to
       SLVT``; ``swap: func end: 391 cells on another threshold voltage,
       setup WNS 8.8 ps, hold WNS 5.8 ps, 5 slew and capacitance
       violations``; shift session: ``hold WNS -0.9 ps`` with ``scan_en``
       free
   * - final, GDS, views
     - 5 minutes
     - ``final: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 5.8 ps, 62207
       cells, 10048 um2``

The clock stage's setup WNS after legalization, -3.9 ps, is on the
``fill_valid`` input paths, as in run m2 (+7.1 ps there); the route stage's
repair took it to +13.1 ps.

The shift session of the swap stage times with ``scan_en`` free. With
``scan_en`` held at 1, as sign-off holds it, a timing session on the final
database at FF alone read shift hold at +11.9 ps; sign-off read +5.3 ps at
FF on ``scan_in[14]``.

Sign-off
--------

::

   FAIL  electrical   11 of 13 items passed, 169 s
           fail slew/func/SS: 2 pins over; worst engines[2].position.lane_magnitude[202]_reg/SI 0.33 ns (at most 0.32), hold_delay10934/Y 0.3258 ns (at most 0.32)
           fail slew/shift/SS: the same two pins
   FAIL  clocks       16 of 17 items passed, 946 s
           fail pending/slew/*/TT: nothing fails under the pending row rpe:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL rpe (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

The clock-pin slew is closed: 41.97 ps at TT at worst, on 12,155 pins, in
both modes; ``clocks`` failed only on the pending row that still named
it. The port registers stayed within the limit: 28.3, 25.7 and 27.7 ps of
skew at SS, TT and FF against 45.45 ps, at a mean of 295.8, 230.8 and
196.9 ps.

Two data pins broke the slew limit at SS:

- ``engines[2].position.lane_magnitude[202]_reg/SI`` at 330.0 ps, on net
  ``_10087_``, driven by ``lane_magnitude[169]_reg/QN`` (an SDFHx1, which
  the swap stage had already put on SLVT) with 28.7 fF of load. On the
  route stage's wires, which the ECO round's repair reads, the same pin
  had 286.1 ps with the register on LVT.
- ``hold_delay10934/Y`` at 325.8 ps, an ``HB1xp67`` hold cell that drives
  a window buffer's ``wd_in[104]``, 19.8 fF. On the route stage's wires it
  had 290.2 ps.

The ECO round repairs slew to 5% under the limit (304 ps) on the route
stage's wires, and then routes the whole block again, because the routed
database reads back with router violations. That reroute moved these two
pins up by 12% and 15%, and after it only threshold-voltage swaps
remain, which cannot make an SDFHx1 on SLVT stronger or speed a hold cell
without taking its hold. Run m4 repairs slew in the ECO round to 20%
under the limit (commit e2eea56): on run m3's routed database, 172 pins
at SS lie above that line, against 25 above 304 ps.

Other figures of the sign-off, all passing:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func
     - +7.6 ps
     - +127.7 ps
     - +185.9 ps
   * - Hold WNS, func
     - +20.1 ps
     - +13.2 ps
     - +5.8 ps
   * - Hold WNS, shift
     - +4.9 ps
     - +7.4 ps
     - +5.3 ps

The workload at TT drew 88.72 mW; static drop was 1.32% (VDD) and 1.26%
(VSS) with bumps at 50 um. Every one of the project's own scripts that
``make signoff`` runs passed. The run's ``--record`` wrote its figures to
``runs/signoff.csv`` of the clone; they are not committed, since run m3's
layout is not the candidate.

Not checked
-----------

The power script's figures and the held-still power run on this layout
were made but are not recorded here, since the layout is replaced by run
m4's.
