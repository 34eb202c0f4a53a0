Sign-off of the route stage's layout
====================================

Runs c8 and r5 took the flow from synthesis to detailed routing at commit
c4e60cf (8 threads), and the ECO round of run e6 (commits 3f4000f and
ada1a84) stood still in detailed routing, so no ECO database was written
(see :doc:`e6_eco_touched_nets`). The final stage, the GDS and the views
were then made from the route stage's database, as the ECO stage now does
when its routing does not converge. Run s3 is the whole
``signoff run signoff/rpe.toml --record`` on that layout, with the two
extra drop runs and the project's own scripts, all started by hand with
the commands of ``make signoff``, in parallel.

Verdict ``SIGNOFF FAIL``: 26 checks passed, 5 were not applicable (no
frozen layout, no antenna rules in the kit, no hardened block, no planted
fault, the record is written and not compared), and slack, clocks and
electrical failed. Clocks failed only on the pending row of the port skew,
under which nothing fails any more; the row was removed, as was the row of
setup at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - s2 (layout of e4)
     - s3 (layout of r5)
   * - Setup slack, func, SS / TT / FF, ps
     - -7.4 / +126.6 / +182.1
     - +9.3 / +134.9 / +199.7
   * - Hold slack, func, SS / TT / FF, ps
     - +6.3 / +3.9 / -0.9
     - -19.2 / -15.4 / -17.7
   * - Hold slack, shift, SS / TT / FF, ps
     - -6.6 / -1.8 / -2.6
     - -19.2 / -15.4 / -17.7
   * - Port register skew, core_clk, SS / TT / FF, ps (limit 45.45)
     - 50.6 / 42.4 / 37.0
     - 34.7 / 26.0 / 21.0
   * - Mean clock arrival at the registers, core_clk, SS, ps
     - 345.9
     - 346.9
   * - Clock-pin slew at TT, ps (limit 60)
     - 48.5
     - 42.3
   * - Pins over the slew limit at SS
     - 0
     - 3 (338.7 ps at ``intake.staging[239]_reg/SI``)
   * - Standard-cell area, um2
     - 10,326
     - 10,245
   * - Power at TT on the workload, clock / total, mW
     - 10.2 / 92.3
     - 10.2 / 92.0
   * - Static drop, VDD / VSS, bumps at 50 um
     - 1.30% / 1.41%
     - 1.30% / 1.38%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Setup at SS passes with 9.3 ps: the scan flops can now be sized, and the
route stage repaired with a 15 ps margin. The worst setup path is
``job_valid`` to the enable of the leaf gate ``_85881_``. The port register
skew is within the limit at every corner: the far-sink buffers hang beside
their branch buffers and the port registers are balanced as one group
(:doc:`c8_port_registers`).

Every hold miss is on a core input (``job_data`` to the intake's staging
registers) or, in shift mode, also on ``scan_in[8]`` and ``scan_in[14]``.
The route stage repaired hold against a reference register that its
session picked before any wire was estimated, and the ECO round, which
reads the constraints again after the routed parasitics and took hold to
+10 ps in both modes, could not be routed. The three slew misses are the
same kind: the ECO's repair of them was not applied.

Own scripts on the same layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/scan/run.sh``
     - PASS, 16 chains shifted
   * - ``tests/xcheck/run.sh``, RTL and final netlist
     - PASS, PASS
   * - ``tests/metrics/run.sh``
     - PASS: utilization 55.95%, 98.03% of flops gated, no SLVT cell;
       core_clk insertion 207.7 to 432.1 ps at SS, 133.7 to 277.1 ps at FF
   * - ``tests/views/run.sh``
     - PASS, 12 of 12 steps; each Liberty view within 0.93 ps of the block
       at its corner
   * - ``signoff ... -D feed=bumps55 --only ir``
     - PASS
   * - ``signoff ... -D feed=straps --only ir``
     - PASS
   * - ``tests/power/run.sh --groups``
     - see below
