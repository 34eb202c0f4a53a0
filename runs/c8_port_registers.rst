Port registers and far sinks
============================

Sign-off run s2 read 50.6 ps of clock skew at SS on 3 of the 1,267 port
registers, against the specification's 5% of the period (45.45 ps). Run c8
is the clock stage at commit c4e60cf.

Cause
-----

The latest port register of run s2 was ``intake.staging[152]_reg``, at
396.5 ps against the mean of 345.9 ps. Its clock pin hung on
``clock_leaf_100``, a far-sink buffer that the stage had put behind its
branch buffer rather than beside it, so the register sat one buffer stage,
37 ps at SS, deeper than its neighbours. The far-sink pass added
such a stage to every sink more than 30 um from its driver, and the
balancing pass that follows it balances groups of registers to the tree's
latency target, not the port registers to one another.

Fix
---

The far-sink buffers now take their input from the branch buffer's input
net, so a far sink stays at the depth of its neighbours. Below a clock gate
they stay in series, so that the sink stays gated.

After the macros are balanced, the stage finds the port registers by
walking from every ``fill_``, ``req_``, ``job_`` and ``res_`` port through
logic to a register's D pin, or back from an output port, and groups them
by clock net. A group later than the mean by more than the band moves one
buffer stage up its branch, never across a clock gate; an earlier one gets
pad buffers. The band is 22 ps, half the limit, because routing and
extraction moved single registers by up to 20 ps against the stage's
estimate in earlier runs. Up to three rounds run. The stage reports:

::

   clock: far sinks: 114 leaf buffers on 95 tree nets, reach 30 um (35 s)
   clock: port registers, round 1: 1267 at mean 401.1 ps, 1 groups moved up, 5 pad buffers (126 s)
   clock: port registers, round 2: 1267 at mean 401.1 ps, 0 groups moved up, 0 pad buffers (133 s)
   clock: port registers: 1267 at mean 401.1 ps, farthest 20.3 ps (intake.refs0\[504\]_reg) (136 s)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c7
     - c8
   * - Latency target at SS, ps
     - 392.6
     - 394.4
   * - Pad buffers
     - 725
     - 723
   * - Port registers, farthest from their mean at SS (estimate), ps
     - not measured
     - 20.3
   * - Setup WNS after repair, ps
     - -1.4
     - +4.7
   * - Hold WNS at FF, ps
     - +8.7
     - +9.7
   * - Hold buffers
     - 5,721
     - 5,508

The skew that sign-off reads on the routed layout is in the record of run
s3.

A trial, run c9, balanced the port registers to the mean arrival of every
``core_clk`` register instead of their own, with a band of 15 ps, on the
placement of run c8. In the stage's estimate the two means were 0.4 ps
apart (401.1 and 401.5 ps at SS), so the trial moved 12 groups and added 26
pad buffers for nothing: it ended with 742 pad buffers and 5,653 hold
buffers. It was not kept.
