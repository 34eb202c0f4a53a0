ECO round with only the touched nets routed
===========================================

Run e6 is the ECO stage of commit 6d8c53d and after on the routed database
of run r5 (route stage of commit c4e60cf: 0 router violations, 0 antenna
nets). The stage now repairs both modes with the routed parasitics, each in
a session of its own, and routes again only the nets that the repair
touched (see the flow document, section ECO round).

The reference register
----------------------

The first try read the functional constraints before the routed
parasitics. The port budgets' reference register is picked from the clock
arrivals that the timer has when the SDC is read, so it was picked without
wires, about 30 ps off the mean at SS, and the session started from a
setup WNS of -37.5 ps and hold WNS of -5.4 ps. With the constraints read
again after the parasitics, the same database reads:

::

   eco: func start: setup WNS 9.6 ps, hold WNS -39.0 ps, 3 slew and capacitance violations (61 s)
   eco: func end: 892 cells added or changed, setup WNS 9.6 ps, hold WNS 10.0 ps, 0 slew and capacitance violations (99 s)
   eco: shift start: setup WNS 4223.3 ps, hold WNS -14.6 ps, 3 slew and capacitance violations (49 s)
   eco: shift end: 14 cells added or changed, setup WNS 4223.3 ps, hold WNS 10.0 ps, 3 slew and capacitance violations (60 s)

The hold WNS of the functional session includes the 20 ps by which the
core inputs are repaired early. The functional session inserted one slew
buffer and 623 hold buffers and found no setup violation; the shift
session inserted 14 hold buffers. The three slew violations that the shift
session still reads are 0.5 ps over the 320 ps limit at SS on the net of
``intake.staging[193]_reg/QN``, which the functional session had already
repaired; the shift session reads it with the route stage's parasitics,
which no longer fit the repaired net.

The route stage reads its constraints before global routing too, so its
repair worked with a reference register picked without wires. That is not
yet changed, because it would start the route stage again.

The router's violations on the reloaded database
------------------------------------------------

Run e5 had shown that the detailed router, started again on a routed
database read from disk, reports 500 to 600 violations even with no edit.
``drt::check_drc`` runs the router's own checks on the wires as they stand,
without routing. On the database of run r5, whose route stage had ended
with 0 violations, it reports 688:

.. list-table::
   :header-rows: 1

   * - Violation
     - Count
     - Layers
   * - End-of-line keep-out (LEF58)
     - 463
     - M2 251, M3 172, M4 31, M5 9
   * - Metal spacing
     - 130
     - M2 76, M3 43, M1 to M5 11
   * - End-of-line spacing (LEF58)
     - 45
     - M2 to M5
   * - Corner spacing
     - 38
     - M2 to M5
   * - Minimum width
     - 11
     - M2 to M4
   * - Short
     - 1
     - M4

They are spread over the whole die and every one is between routed
wires. A typical one is ``net7276``, whose M4 jog of 0.072 um between two
stacked vias carries a patch rectangle that the router wrote with it:

::

   violation type: Lef58EolKeepOut
      srcs: net:net7276
      bbox = (5.5730, 87.7920) - (5.6050, 87.8160) on Layer M4

   - net7276 ( hold11182 A ) ( hold7297 Y ) + USE SIGNAL
     + ROUTED M3 ( 5625 86049 ) ( * 87804 )
     NEW M4 ( 5553 87804 ) ( 5625 * )
     ...
     NEW M4 ( 5625 87804 ) RECT ( 20 -12 29 12 )  ;

So the wires read back are not what the router had in memory when it
reported 0, and a net without guides, as every untouched net is in the ECO
session, is left as it is. The ECO's routing session therefore runs the
check first and routes every flagged net again with the touched ones. Why
the written wires differ was not traced further; sign-off's DRC of run s2
passed a layout written the same way.

Routing
-------

On the repaired database the check flagged 1,635 signal and clock nets,
and 1,831 nets were routed again in all, of 63,962:

::

   eco: the router's check flags 1635 signal and clock nets (178 s)
   eco: 1831 nets touched of 63962 routed (181 s)

The first routing attempt stopped 40 minutes in, in the third pass:

::

   [ERROR DRT-1231] Pin cost_compare.costs\[3\]_reg/SI does not have access point

The pin's net, ``_00095_``, had neither been touched nor flagged. The
session now routes such a net again too and starts over. The second
attempt got past that point, and its passes ended with:

.. list-table::
   :header-rows: 1

   * - Pass
     - Route stage, run r5
     - ECO round, run e6
   * - 0
     - 17,956
     - 4,699
   * - 1
     - 2,536
     - 720
   * - 2
     - 1,599
     - 652
   * - 3
     - 73
     - 560
   * - 4
     - 2
     - 558
   * - 5
     - 2
     - 558
   * - last
     - 0
     - stopped after pass 5

The ECO round stood still at 558, as run e5 had at 528 to 563, and it was
stopped. Routing the check's 1,635 flagged nets again did not change the
outcome, so the stubborn violations are not those that the check finds on
the database read back, and which nets they lie on is not known: the
router writes its report only at its end. The cause is still open.

What the round left
-------------------

No ECO database was written. The stage now stops detailed routing after 8
passes and, when violations remain, passes the route stage's database on
unchanged and writes ``eco_applied 0`` in ``eco.rpt``. Sign-off run s3
therefore judges the route stage's layout of run r5, without the ECO's 623
functional and 14 shift-mode hold buffers.

.. list-table::
   :header-rows: 1

   * - Attempt at an ECO that routes only the touched nets
     - Run
     - Outcome
   * - Incremental global routing of 4,476 touched nets
     - e3
     - still in the maze stage after two hours
   * - Named edits, touched nets routed, untouched nets without guides
     - e5
     - 613 after the first pass, 563 in the second; stopped
   * - Both modes repaired on routed parasitics, touched nets and the
       nets that the router's check flags routed, access-point retry
     - e6
     - 558 from the fourth pass on; stopped
