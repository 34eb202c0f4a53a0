Second ECO round
================

Sign-off run s2 left setup misses on 4 endpoints at SS, one hold miss at FF
and shift-mode hold misses on three scan inputs (:doc:`s2_signoff`). Run e5
is the second ECO round on the first round's database (run e4), at commit
2c015c5 and after.

Attempts with the resizer's repair
----------------------------------

The first attempts ran the first round's repair again (``repair_design``,
``repair_timing -setup``, ``repair_timing -hold``) and routed the touched
nets incrementally. None got past the repair:

.. list-table::
   :header-rows: 1

   * - Session set-up
     - Where it stopped
   * - Incremental global route started before the repair
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'scheduler.status\[3\]_reg/QN' ... found route to 1 pins, expected
       3``
   * - No global route; setup repair as in the first round
     - segmentation fault in ``GlobalRouter::getPinGridPositions`` under
       ``Resizer::estimateSlewsAfterBufferRemoval``
   * - No global route; setup repair with ``-skip_buffer_removal``
     - segmentation fault in ``GlobalRouter::addDirtyNet`` under
       ``dbInst::swapMaster`` from a size-up move
   * - A full global route before the repair
     - RSZ-0074 on the same net
   * - ``estimate_parasitics -placement``, then the SPEF read again
     - segmentation fault in ``GlobalRouter::getPinGridPositions``

The same repair on the route stage's database (round e4) did not stop; it
inserted buffers and swapped pins but resized no cell. Why the resizer asks
the global router on this database was not traced. A resize done directly
on the database (``dbInst::swapMaster``) in a probe session passed, with and
without a global route.

Scripted edits
--------------

The round therefore applies named edits, read from run s2's timing
reports (``flow/eco2_edits.tcl``):

- ``scheduler.status[3]_reg`` from ``SDFHx1`` to ``SDFHx3``: all four setup
  misses start there, where the flop drives 16 fF at a 211 ps slew. The
  flow's repair cannot resize it, because the scan flops are on its
  don't-use list so that synthesis and repair never pick them.
- Two ``BUFx2`` ahead of ``intake.staging[130]_reg/D`` (hold at FF, -0.9 ps)
  and ahead of the SI pins of the first flops of the chains from
  ``scan_in[11]``, ``scan_in[12]`` and ``scan_in[13]`` (shift-mode hold, at
  most -6.6 ps).

Legalization left 17 nets touched; global routing took 5 s. Detailed routing did
not converge:

- its first pass (pass 0) ended after 20 minutes with 613 violations: 430
  M2 and 98 M1 metal spacing, 35 shorts, 24 end-of-line keep-outs and a
  few others, where only 17 nets had been unrouted;
- its second pass had 563 violations at 60% after another 12 minutes, and
  the round was stopped there, at the time that a sign-off run and the
  records of this session still needed.

A control run then applied no edit at all: the same script on the same
database, with 0 nets touched, global routing, fill and detailed routing.
Its first pass showed 231 violations at 30%, as the run with the edits did
(257 at 30%), and ended with 528, against 613 with the edits. The violations therefore come from running the detailed
router again on the reloaded routed database, not from the edits, while
sign-off's DRC passes the same layout's GDS (run s2). Why the router
finds them was not traced. ``flow/finish.tcl`` therefore still reads the
first round's database, so that ``make signoff`` rebuilds the layout that
run s2 signed off, and the misses of run s2 stay open.
