Release 1.1's hold cells and the flow's hold margins
====================================================

Run r11 rebuilt release 1.1 from an empty build folder in a clone at
commit ca75d8a, ``make final RPE_THREADS=8``, to give release 1.2 its
comparison on release 1.1's own final database. Every stage gave the lines
of run m1 again:

::

   route: after repair: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 3.0 ps (233 s)
   route: detailed routing left 0 violations (5078 s)
   eco: end: setup WNS 20.3 ps, hold WNS -12.4 ps, 1 slew and capacitance violations (4642 s)
   final: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 2.0 ps, 65029 cells, 10357 um2 (103 s)

A timing-only sign-off run on its final database (``signoff run
signoff/rpe.toml --only timing``, ``SIGNOFF PARTIAL`` as ``--only``
leaves the other checks out) read ``setup_slack_ns=0.012382
hold_slack_ns=0.001979``, the figures of run m1.

Hold cells of the final layout
------------------------------

``flow/hold_classes.tcl`` (commit 0f77707, which reads all three threshold
voltages) sorted the final database's hold cells by the worst path through
each, at FF with the final SPEF. The stage column counts the cells that the
route stage and the ECO round added:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Of which clock stage
     - Of which later stages
     - Paths
   * - Core inputs
     - 2,646
     - 2,115
     - 531
     - 520
   * - Register to register across clock branches
     - 1,893
     - 1,629
     - 264
     - 1,129
   * - Scan-in
     - 1,440
     - 1,196
     - 244
     - 916
   * - Macro inputs
     - 845
     - 801
     - 44
     - 219
   * - The row fanout's copies
     - 19
     - 15
     - 4
     - 10
   * - Shift mode only
     - 13
     - 13
     - 0
     - 8
   * - On no timed hold path
     - 14
     - 0
     - 14
     - 0
   * - Total
     - 6,870
     -
     - 1,101
     -

Release 1.1's final layout holds 6,870 hold cells, so release 1.2's aim is
at most 3,435. Run c24's clock stage alone holds 4,040.

Stage views against sign-off
----------------------------

``flow/hold_margin.py`` compared each stage's view of release 1.1 with
that sign-off run, by endpoint, in both modes; the flow document gives the
table (section Repair margins). The script first stopped on the sign-off
table's other rows (``a row of unknown shape: 'sdc create_clock ...'``),
since the table also holds the constraints as read, clock sinks, macro arcs
and pulse widths; it now passes those over and still stops on a slack or
worst row of an unknown kind, as it did on a copy with one ``slack min``
row changed to ``slack mid``.

99% of the near endpoints read at most 8.4 ps more in a stage's view than
at sign-off, but the worst read 22 to 30 ps more. Split by the start of
sign-off's worst path, the port paths' p99 is 10.1 to 13.4 ps and their
worst 25.5 to 30.2 ps; the register paths' p99 is 7.1 to 8.3 ps and their
worst 22.7 to 25.5 ps. The swap stage's view reads at most 2.1 ps more.

A margin of 31 ps, the clock stage's worst of both modes, was tried on the
tree of run c24 (the repair alone, on ``rpe_clock_tree.odb``):

::

   hold: round 1: runs on 15772 pins, 17649 delay cells so far, 143 cut for setup (63 s)
   RESULT setup -20.5 hold 30.2 insts 81513 pads 698 delay_cells 18376 resizer_hold 289

against 3,410 cells at 10 ps, 2,702 at 5 ps and 2,168 at 0 ps. The flow
keeps 10 ps and takes only the swap stage's floor from the comparison
(5.1 ps). The outliers' causes, the reference register of the port
budgets and the swing of the whole-block reroute, are not yet fixed, so
the derivation that the margins should rest on is not met.
