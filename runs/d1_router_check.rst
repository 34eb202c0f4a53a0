Run d1: the routed database read back
=====================================

Up to commit 84efc5d the ECO round's routing session checked the routed
database, as read back, with the detailed router's own check
(``drt::check_drc``), and routed the whole block again when the check
flagged any net. In run e7 it flagged 1,602 nets, and the reroute took 81
minutes and cost 9.2 ps of setup (:doc:`e7_eco_whole_block`). Routing only
the touched nets had stood still at 528 to 558 violations in runs e5 and
e6. Run d1 traced both to their cause. It read the route stage's database
of run r6 and the repaired database of run e7 (``rpe_eco_shift.odb``) and
ran the check and the ECO routing on windows of about 21 by 21 um cut from
them, with the power grid clipped and the rows rebuilt. The probe scripts
ran in a scratch folder and are not part of the flow. No whole-block
routing was run.

The check
---------

Both sessions use the same routing layers and the same default vias, and
set no via-in-pin or access-point option. ``write_db`` and ``read_db`` keep
every wire, every patch shape and all 608,273 guides of run r6. What
differs is the check itself. Its markers depend on how it tiles the die
(tiles of 3.99 um) and not on the wires:

.. list-table::
   :header-rows: 1

   * - Window of run r6, no edit
     - Markers
   * - 80-100 x 120-140 um
     - 16
   * - same, tile origin moved by 0.285 um
     - 1
   * - 60-100 x 100-140 um
     - 54
   * - same, tile origin moved
     - 25, none at a place of the first 54
   * - net3690 at (87.36, 139.66), window starting at y = 136.15 um
     - 6
   * - same, window starting at y = 136.17 um
     - 0

At net3690 the wire is one clean M2 rectangle of 64 by 18 nm. The two
windows differ only in whether the tile over 131.7 to 135.7 um is checked.
Of the 741 keep-out, metal spacing, corner and end-of-line markers on M2 to
M6 in the check of run e7, 689 lie within 60 nm of a tile edge, where about
3% would by chance. Run straight after a detailed routing that ended at 0
violations, in the same session, the check gave 4 markers, and it missed
spots that the router flagged. Of the 1,644 nets that run e7 routed again,
1,375 had changed pins and 269 came from the check alone. The check on the
whole block also reached 35.5 GB of memory at 4 threads, and was stopped.

Routing the touched nets
------------------------

The ECO routing of runs e5 and e6 dropped the guides of every net that it
had not touched. The router mends a spot where a touched net's new wire
meets an untouched one only by moving a net that has guides, so such
spots stayed. The windows were routed three ways: with the untouched
nets' guides dropped (the flow up to commit 84efc5d), with the guides that
the route stage stored, and with the new guides that the ECO's global
routing gives every net (the flow from commit 84efc5d). The figures are the
router's violations after each pass.

.. list-table::
   :header-rows: 1

   * - Window, um
     - Touched nets
     - Untouched guides dropped
     - Stored guides
     - New guides kept
   * - 79.8-100.9 x 119.7-140.8
     - 6
     - 9, 2, 2, 2, 2
     - 9, 2, 2, 0
     - not run
   * - 83.8-104.9 x 209.8-230.9
     - 212
     - 36, 7, 4, 4
     - 51, 11, 5, 0
     - 51, 11, 5, 0 (6 of 774 untouched nets moved)
   * - 83.8-104.9 x 126.0-147.1
     - 20
     - 11, 1, 1, 1
     - 7, 1, 1, 0
     - 6, 1, 1, 0 (2 moved)
   * - 0-21.1 x 104.9-126.0
     - 139
     - not run
     - not run
     - 107, 31, 14, 0 (7 of 1,650 moved)

The violations left with the guides dropped were shorts between new
hold-buffer nets and untouched wires, and M2 metal spacing to the VDD rail
at a minimum-area patch (``_45069__copy1`` at (84.84, 123.94), 27 nm from
the rail). With all guides kept, the router left 1,239 of 1,241 untouched
nets of one window unchanged to the byte and moved the 2 that it flagged,
so the router does not route every net with guides again from scratch,
as the flow had assumed since run e5. The patched ECO script, run end to end on two windows with
an empty constraint file, ended at 0 violations, and its result read back
in a new session gave 0 in the router's first pass, while the check still
gave 4. The script as it was, on the last window, flagged 89 nets and
routed 1,384 of the window's 1,789 nets again.

What followed
-------------

Commit 84efc5d changed the ECO routing to this scheme: no check, the new
guides kept for every net, the touched nets routed with a limit of 8
passes, and the whole block routed again only when that left violations.
Its first run on the whole block, run e8, stopped three times with
DRT-1231 on pins of nets that it had not touched, and the stage failed
(:doc:`e8_eco_touched_nets`). The routing session of commit 94eb1f7 is
back in the flow. Not tested in run d1: a second run of each window, and
the check's own mechanism, since the router's source is not installed. A
window drops the nets that cross its edges, so its counts are smaller than
on the block, and it did not show the access-point stops of the whole
block.
