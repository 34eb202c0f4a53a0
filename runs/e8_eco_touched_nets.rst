Route r7 and ECO round e8
=========================

Run r7 is the whole flow from placement at commit 77d2511, started on the
synthesis, floorplan and power grid of run r6. It is the second attempt at
the ``scan_mode`` slew of runs s4 and s5: the place stage frees
``scan_mode`` from case analysis for ``buffer_ports`` and ``repair_design``
(commit 94eb1f7). Round e8 is the first ECO round on the whole block that
keeps every net's guides and routes only the touched nets (commit 84efc5d,
from the findings of :doc:`d1_router_check`). It failed, and the run
stopped there, so no final layout, views or sign-off came of it.

Placement, clock tree and route stage
-------------------------------------

::

   place: scan_mode port net: 1 load pins (390 s)
   place: func setup WNS 22.7 ps, TNS 0.0 ps (491 s)
   clock: setup WNS 8.5 ps, TNS 0.0 ps, hold WNS 9.7 ps, 701 pad buffers, 5756 hold buffers (313 s)
   route: after global routing: setup WNS -27.4 ps, TNS -167.1 ps, hold WNS -4.1 ps (97 s)
   route: after repair: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 3.0 ps (238 s)
   route: detailed routing left 0 violations (5084 s)
   route: 0 nets break the antenna rules (5094 s)

The ``scan_mode`` port now drives one ``BUFx2`` beside it (``input6266``),
and on the placed database the timer reads no ``scan_mode`` load over the
slew limit, where the placement of run s5 read five at 397 ps with the
same estimate. The same check on the placement of run s5 stops the stage
(``the scan_mode port drives 5 pins, not its port buffer alone``). The
clock stage gave the figures of runs c10 and r6. The route stage's
database of this run, extracted with the platform's rules and timed at SS
in both modes, has six pins over the slew limit and none of them on the
``scan_mode`` net (``scan_mode`` itself carries 0.6 fF). The worst is
``engines[0].position.lane_magnitude[231]_reg/SI`` at 359.7 ps, and these
six are the ones that the ECO round's functional session repaired. Whether
the fix holds on a final layout and at sign-off was not measured, since
the run ended before one.

ECO round
---------

::

   eco: func start: setup WNS 10.2 ps, hold WNS -16.1 ps, 6 slew and capacitance violations (75 s)
   eco: func end: 786 cells added or changed, setup WNS 10.2 ps, hold WNS 10.0 ps, 0 slew and capacitance violations (146 s)
   eco: shift start: setup WNS 4209.3 ps, hold WNS -11.7 ps, 1 slew and capacitance violations (68 s)
   eco: shift end: 14 cells added or changed, setup WNS 4209.3 ps, hold WNS 10.0 ps, 1 slew and capacitance violations (82 s)
   eco: 1549 nets touched of 64824 routed (24 s)
   eco: pin request.window_full\[7\]_reg/SI has no access point, so its net net12206 is routed again (3049 s)
   eco: pin intake.staging_config\[90\]_reg/D has no access point, so its net core_config.config_current\[90\] is routed again (5954 s)
   Error: eco_route.tcl, 117 eco: detailed routing stopped: DRT-1231

Unlike run e7, hold repair cost no setup (10.2 ps before and after). The
slew miss of the shift session is ``_86850_/ENA`` at 322.0 ps, on a net
that the functional session had split, read with the route stage's
parasitics of the whole net. It led to the slew rounds of the swap stage
running in both modes (commit 77d2511).

Detailed routing of the touched nets, with every net's guides kept, went
2,128, 718 violations in its first two passes (20 minutes each) and then
stopped with DRT-1231 on a pin of a net that it had not touched. The
session added that net and started over: 2,853 and 1,438, then four such
pins. The third attempt went 3,523 and 2,108 and stopped on three pins,
and the session ended with the error after 99 minutes. On the windows
of run d1 no pin stopped the router. The cause on the whole block was not
traced. A likely one is that the kept guides let the router move the
wires of untouched nets, whose pins it then finds no access point for.

Item 5 of the closure work, an ECO round that routes only its touched
nets and ends with 0 violations, is still not met. This was the fourth
attempt (runs e5, e6, e7 and e8). The flow went back to the routing
session of commit 94eb1f7, which routes the whole block again when the
routed database reads back with flagged nets (run e7: 0 violations in 81
minutes). A fix would add every pin that DRT-1231 names, not only the
first, or mark the untouched nets' wires as fixed for the router. Neither
was run.
