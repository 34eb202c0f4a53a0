Run m1: ``make signoff`` from an empty build folder
===================================================

Run m1 is the whole flow and the whole sign-off from a fresh clone of the
repository at commit 52856d3, with an empty build folder, in one command:

::

   make signoff RPE_THREADS=8

It started at 18:02:48 UTC and the flow's last view was written at
21:33:30; the sign-off steps then ran side by side, as the target runs
them since commit 52856d3, and the last of them, the power script, ended
at 22:21:16, 4 hours 18 minutes after the start (48 minutes of sign-off
steps). The make target exited with status 0. No stage was reused from an
earlier run. The largest process peaked at 37.3 GB of resident memory
(``/usr/bin/time -v``), in the ECO round's detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage's own lines
   * - synthesis, scan, floorplan, power grid
     - 1.6 minutes
     - 53,932 cells after synthesis (Yosys); 12,151 flops swapped to scan
   * - place
     - 7 minutes
     - ``place: func setup WNS 22.7 ps, TNS 0.0 ps``
   * - clock, with the shift-mode hold session
     - 7 minutes
     - ``clock: setup WNS 8.5 ps, TNS 0.0 ps, hold WNS 9.7 ps, 701 pad
       buffers, 5756 hold buffers``
   * - route
     - 90 minutes (detailed routing 85)
     - ``route: after repair: setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 3.0
       ps``; ``detailed routing left 0 violations``
   * - ECO round
     - 96 minutes (whole-block detailed routing 85)
     - 786 and 14 cells added or changed; 1,765 nets flagged, the whole
       block routed again; ``eco: end: setup WNS 20.3 ps, hold WNS -12.4
       ps, 1 slew and capacitance violations``
   * - threshold-voltage swaps
     - 3 minutes
     - ``swap: shift end: 0 cells on another threshold voltage, setup WNS
       4188.2 ps, hold WNS 2.0 ps``
   * - final, GDS, views
     - 6 minutes
     - ``final: setup WNS 10.5 ps, TNS 0.0 ps, hold WNS 2.0 ps, 65029
       cells, 10357 um2``

Every stage gave the lines of the runs that built the layout of sign-off
run s6 (r7, e9 and w2c; :doc:`e8_eco_touched_nets`,
:doc:`e9_eco_whole_block`). The synthesized netlist and the databases of
the place, clock, route, ECO and final stages are byte for byte those of
that layout, and so are the LEF and the Liberty views at SS and at FF,
which equal the committed ones in ``views/``. The GDS has the same size
and differs in 630 bytes, the stream's time stamps. Detailed routing took
longer than in runs r7 and e9 (85 against 79 and 66 minutes) for the same
result; the cause was not traced.

Sign-off
--------

The target's four groups (``build/signoff/logs``):

::

   signoff: done: signoff run signoff/rpe.toml -D build=build/rpe --record --out build/signoff/full
   signoff: done: signoff run signoff/rpe.toml -D build=build/rpe -D feed=bumps55 --only ir --out build/signoff/ir-wide
   signoff: done: signoff run signoff/rpe.toml -D build=build/rpe -D feed=straps --only ir --out build/signoff/ir-straps
   signoff: done: tests/scan/run.sh build/rpe/final/rpe_final.odb build/rpe/place/scan_chains.txt
   signoff: done: tests/xcheck/run.sh
   signoff: done: tests/xcheck/run.sh --netlist build/rpe/final/rpe_final.odb
   signoff: done: tests/metrics/run.sh --spef build/rpe/final/rpe_final.spef build/rpe/final/rpe_final.odb
   signoff: done: tests/views/run.sh --out build/checks/views build/rpe/views
   signoff: done: tests/power/run.sh --spef build/rpe/final/rpe_final.spef build/rpe/final/rpe_final.odb
   signoff: every step passed

The full run:

::

   SIGNOFF PASS rpe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its ``lock`` check does not apply in the clone: the locked original that
it compares ``signoff/rpe.limits.toml`` with is not beside a checkout in
that folder. The same check, run in the project's working checkout at
commit 52856d3 on the same file (``signoff run signoff/rpe.toml --only
lock``), passed with 2 of 2 items. Every other check's items read as in
run s6 (:doc:`s6_signoff`), word for word apart from the output folder's
path, and the 14 recorded figures equal those in ``runs/signoff.csv``,
which ``--record`` rewrote unchanged:

::

   figures: bench_job_cycles=740 synth_cells=53924 die_area_um2=40137 core_area_um2=39268 cell_area_um2=10357 wire_length_um=6.3885e+05 power_mw=91.54 period_ns=0.909 setup_slack_ns=0.012382 hold_slack_ns=0.001979 timed_endpoints=51425 exceptions=20 excepted_endpoints=814 max_delays_ns=10.909

So the figures of run s6 stand for this run too: setup +12.4 / +112.8 /
+160.6 ps at SS / TT / FF, hold +10.2 / +10.8 / +2.0 ps, port register
skew 26.7 / 21.2 / 21.3 ps, clock-pin slew 36.8 ps, no pin over the slew
limit, 91.54 mW at TT on the workload, coverage 100% of lines and 99.7% of
branches, mutants 86.7% (90% of control mutants).

The two extra drop runs each ended with ``ir`` passed, 2 of 2 items:
2.05% (VDD) and 1.59% (VSS) with bumps at 55 um, 0.80% and 0.74% over the
straps alone, as in run s6.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/scan/run.sh``
     - PASS, 16 chains shifted with no wrong bit
   * - ``tests/xcheck/run.sh``, RTL and final netlist
     - PASS, PASS
   * - ``tests/metrics/run.sh``
     - PASS; core_clk insertion 196.2 to 421.8 ps at SS, 127.2 to 257.2 ps
       at FF; ring_clk 132.6 to 302.0 ps at SS, 85.1 to 191.6 ps at FF
   * - ``tests/views/run.sh``
     - PASS, 12 checks; each Liberty view within 0.70 ps of the block at
       its corner (setup and hold, SS and FF)
   * - ``tests/power/run.sh``
     - PASS at TT: idle 11.26% of full load (3.947 of 35.059 mW of
       standard cells, limit 14%), partial load 33.40% (11.710 mW, limit
       48%); 2,866 s. The target runs the script without ``--groups``, so
       the figure with the buses held still (7.13% in run s6) was not
       measured again

What this run settles, and what not
-----------------------------------

It is the build from an empty folder that the closure work asks for: one
command on a clean checkout, every stage run, ``SIGNOFF PASS`` inside the
frozen outline, and every own script passing. It also shows that the flow
repeats exactly at 8 threads. It changes nothing else: the ECO round still
routes the whole block again (attempts e5 to e8 at routing only the
touched nets failed), and the worst hold path is still the +2.0 ps at FF
under the swap stage's own floor of 3 ps.
