Hold buffers by path
====================

Runs c4 to c7 left 5,700 to 7,000 hold buffers, about a tenth of the placed
cells, and about 4,000 of them sat on buffer and inverter inputs whose
paths had not been traced. ``flow/hold_classes.tcl`` now sorts every hold
buffer of a database by the worst hold path through it, at FF, and splits
each path's need for delay into clock skew, the 5% derates below the
common clock pin, library hold time, the 8 ps uncertainty and the 10 ps
margin, less the path's own delay. It ran on the clock-stage database of
run c8 (placement parasitics) and on the route-stage database of run r5
(extracted), both at commit c4e60cf::

   RPE_HOLD_DATABASE=build/rpe/clock/rpe_clock.odb RPE_HOLD_PARASITICS=placement \
   RPE_HOLD_FUNCTIONAL=build/rpe/clock/rpe_clock_func.odb RPE_HOLD_CLOCK=build/rpe/clock/rpe_clock.odb \
   RPE_HOLD_REPORT=hold_classes.rpt openroad -no_init -exit flow/hold_classes.tcl

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - c8, buffers (paths)
     - r5, buffers
     - Mean need at FF in c8, ps
   * - Core inputs (``fill_``, ``job_``, ``res_`` ports to registers)
     - 2,762 (494)
     - 2,762
     - 48.5
   * - Register to register across clock branches
     - 1,034 (717)
     - 1,232
     - 11.9
   * - Scan-in (Q to SI of the next flop of a chain)
     - 870 (574)
     - 1,008
     - 11.7
   * - Macro inputs
     - 819 (134)
     - 816
     - 90.4
   * - The row fanout's copies
     - 23 (21)
     - 53
     - 7.1
   * - Shift mode only
     - 7 (3)
     - 7
     -
   * - Register to register on one branch
     - 0
     - 0
     -
   * - Total
     - 5,515
     - 5,878
     -

Of the 2,784 chains in c8, 1,440 hold one buffer and 4 hold more than
five. The 4,100 buffers that drive another buffer or inverter are the
links of these chains (2,731) and the last buffers ahead of the flow's
port buffers (1,402); every one of them is now on a traced path.

Cause of the largest class
--------------------------

The core inputs' budgets count from one register near the mean clock
arrival. The input delay starts at that register's early clock arrival,
and the capture register's clock is taken late, with no common clock pin,
so no pessimism is given back. The worst path in c8:

::

    1.1  213.1 ^ cost_compare.penalty0[92]_reg/CLK   (reference, early)
    0.0  213.1 v input external delay
    ... hold11773 hold9971 hold6586 hold9972 input5872 hold9973 hold6587 hold9974 ...
    2.5  265.2 ^ fill.row[197]_reg/CLK                (capture, late)
    8.0  273.2   clock uncertainty
    5.6  278.8   library hold time
         17.2   slack (MET)

Over the 494 paths the mean need of 48.5 ps is 18.8 ps of clock skew
between the reference and the capture registers, 23.5 ps of derate (5% on
each side of about 235 ps of latency at FF), 4.3 ps of library hold, 8 ps
of uncertainty and the 10 ps margin, less 16.2 ps of path delay. The
buffers give 63.4 ps, 15 ps more than the need, because most paths got two
runs of buffers, one on each side of the port buffer. About 380 of the
2,762 are therefore surplus.

Scaled from each path's need (an estimate, not a repair run), the class
would take 1,948 buffers at a 0 ps margin, 1,851 with half the derate,
which a tree of half the latency would give, and 1,593 with no capture
register later than the reference.

Macros
------

The macro class needs 90 ps a path in the clock stage but 31 ps after
routing, so 816 buffers stand where 334 would do. The clock stage's
estimate puts a 179.7 ps wire on the unbuffered net from ``clock_pad_708``
to ``window_buffer.W1_0.ram/clk`` at FF, where the extracted wire of run
r5 gives the pin 215.2 ps in all. The macro clock nets need buffering in
the clock stage, so that its estimate holds.

Attempt
-------

The first attempt aimed at the skew part of the core-input need. Run c9
balanced the port registers to the mean arrival of every ``core_clk``
register, the reference that the budgets count from, instead of to their
own mean (see :doc:`c8_port_registers`). In the clock stage's estimate the
two means were 0.4 ps apart at SS, so the trial changed nothing that
mattered:

.. list-table::
   :header-rows: 1

   * - Figure
     - c8
     - c9
   * - Pad buffers
     - 723
     - 742
   * - Hold buffers
     - 5,508
     - 5,653

The 18.8 ps of skew is measured at FF, where the reference register lies
early in the tree's relative arrivals, while the stage balances at SS. No
second or third attempt has run: a tree of about half the latency, and
buffered macro clock nets with a hold repair of the core inputs at one
point of each path, are the next two. The class is not fixed, and the count
stands at 5,508 in the clock stage of run c8.

Clock power
-----------

With the timer's default activity at TT (an estimate, not the workload's
activity), the clock group is 11.06 mW in c8 and 10.90 mW in r5, and the
hold buffers draw 0.80 and 0.89 mW. Sign-off run s2 read 10.2 mW of clock
power with the workload's activity; run s3 gives the figure on this
layout.
