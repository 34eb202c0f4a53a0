Run m4: the ECO round's slew margin
===================================

Run m4 lays out the same RTL as runs m2 and m3 (the configuration crossing
repair, design review row R5) with the clock stage of run m3 and one change
to the ECO round (commit e2eea56). Run m3's sign-off had closed the
clock-pin slew but failed on two data pins over the slew limit at SS, each
pushed there by the ECO round's whole-block reroute
(:doc:`m3_port_balancing`). The ECO round's electrical repair now keeps
20% below the slew limit instead of 5%.

It ran in the release clone, on the build folder of run m3, on 12 threads:

::

   make views RPE_THREADS=12        # commit e2eea56
   make signoff RPE_THREADS=12      # commit e7914ef, the same build folder

Only the ECO round's script had changed, so ``make views`` reused run
m3's synthesis, placement, clock tree and route stage, and started at the
ECO round. Between the two commands the views were committed (d9bb071)
and the pending list emptied (e7914ef), neither an input of a flow stage.
A first ``make signoff`` at d9bb071 was stopped within its first minute,
because the pending list still held the clock-pin slew row that run m3
had closed, and sign-off fails a row under which nothing fails.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Stage's own lines
   * - ECO round
     - 56 minutes (whole-block detailed routing 48)
     - ``func end: 1716 cells added or changed, setup WNS -5.6 ps, hold
       WNS 10.0 ps`` (1,656 in run m3); ``the router's check flags 2777
       signal and clock nets``; ``eco: end: setup WNS -14.8 ps, hold WNS
       5.3 ps, 5 slew and capacitance violations`` (17 in run m3)
   * - threshold-voltage swaps
     - 4 minutes
     - ``swap: slew round 1: 5 pins over 95% of 320 ps at SS, 4 drivers to
       SLVT``; ``slew round 2: 1 pins over 95% of 320 ps at SS``; ``swap:
       func end: 319 cells on another threshold voltage, setup WNS 16.8 ps,
       hold WNS 5.3 ps``; ``swap: shift end: ... hold WNS 5.3 ps``
   * - final, GDS, views
     - 4 minutes
     - ``final: setup WNS 16.8 ps, TNS 0.0 ps, hold WNS 5.3 ps, 62230
       cells, 10052 um2``

The functional hold swing of the whole-block reroute was +10.0 to +5.3
ps at FF, against +10.0 to +2.3 ps in run m3 and to -0.8 ps in run m2.

Sign-off
--------

``make signoff RPE_THREADS=12`` at commit e7914ef ran the sign-off steps
side by side on the same build folder. The sign-off run ended:

::

   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  clocks       16 of 16 items passed, 1019 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every one of the project's own scripts passed (``signoff: every step
passed``): scan, the four-state reset check on the RTL and on the netlist,
metrics, power, view read-back, and the drop runs at the widest bump pitch
and over the straps. Then, at commit 77f9638, the release run passed on
the same database (:doc:`release_1_2`).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func (worst of register and output paths)
     - +15.5 ps
     - +141.2 ps
     - +191.5 ps
   * - Hold WNS, func
     - +20.8 ps
     - +13.2 ps
     - +5.3 ps
   * - Hold WNS, shift
     - +15.9 ps
     - +13.2 ps
     - +5.3 ps
   * - Mean ``core_clk`` port-register arrival
     - 292.6 ps
     - 228.0 ps
     - 194.2 ps
   * - Port-register skew against the 45.45 ps limit
     - 27.8 ps
     - 28.4 ps
     - 30.4 ps

The worst paths: setup at SS, ``intake.beat[0]_reg`` to the output
``job_ready``, +15.5 ps (+22.1 ps to a register, ``job_valid`` to
``intake.refs0[446]_reg/D``); hold at FF, ``intake.staging[108]_reg`` to
``intake.refs1[108]_reg/D``, +5.3 ps. The clock-pin slew is at most 42.4
ps at TT, on ``fanout.select_active[3]_reg/CLK``. The worst cell slew is
319.2 ps at SS on ``buffer_gate.icg/ENA``, 0.8 ps under the limit; the
two pins of run m3 are no longer among the worst. The workload at TT draws
88.73 mW, of which 60.55 mW in the macros, 8.33 mW in the clock network
and 1.15 mW of leakage. Static drop is 1.31% (VDD) and 1.26% (VSS) with
bumps at 50 um, 2.03% and 1.60% at 55 um, and 1.12% and 0.63% over the
straps alone. The view read-back passed with the models within 0.68 ps of
the block with derates and drivers set aside, and noted their optimism
against sign-off: input setup by up to 54.0 ps at SS (``job_valid``) and
32.8 ps at FF (``fill_valid``), output hold by up to 221.8 ps at SS and
112.0 ps at FF (``job_ready``), of which the single clock-to-output arc
accounts for 213.6 and 107.8 ps.

The power script, as ``make signoff`` ran it, read the standard cells at
31.84 mW at full load, 2.19 mW idle (6.88%) and 9.57 mW at partial load
(30.05%), in 2,734 s. A second run with ``--groups`` (3,026 s, beside the
sign-off steps) read idle with the buses held still at 1.80 mW (5.64%).
Its largest idle part is the ungated ``core_clk`` tree, 1.63 mW, with its
balancing pad buffers at 0.89 mW (490 cells). The groups are in the
integration notes, section Power.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run m1
     - Run m4
   * - Placed cells in the final layout
     - 65,029
     - 62,230
   * - Standard-cell area
     - 10,357 um2
     - 10,052 um2
   * - Clock stage: pad buffers, hold cells
     - 701, 5,756
     - 635, 3,455
   * - Flow's final setup and hold WNS
     - +10.5 ps, +2.0 ps
     - +16.8 ps, +5.3 ps
   * - Sign-off setup WNS at SS, hold WNS at FF
     - +12.4 ps, +2.0 ps
     - +15.5 ps, +5.3 ps

Not checked
-----------

The hold cells of the final layout were not counted by class, and the
stage views were not compared with sign-off's on this layout
(``flow/hold_margin.py``), as they were for release 1.1 in
:doc:`h2_hold_margins`. The layout was built on one build folder over
runs m2, m3 and m4; a rebuild of commit e7914ef from an empty folder was
not run. The run was made on 12 threads, so a rebuild must use 12 to
repeat it.
