Sign-off run s6
===============

Run s6 is the whole sign-off on the layout of ECO round e9 with the
threshold-voltage swaps of run w2 (:doc:`e9_eco_whole_block`), built by
the flow at commit 24f7442 on the placement, tree and routing of run r7.
Those three stages were not run again for it: their inputs are the same
at commit 24f7442 as at commit 77d2511, where they ran, and ``make``
redoes a stage only when its inputs' content changes. The views that
``make views`` built were committed at 24f7442, with the pending list
emptied, before the run. The commands were those of ``make signoff``,
started side by side (``flow`` commit 24f7442; the recorded figures were
committed at 60b631b):

::

   signoff run signoff/rpe.toml -D build=build/rpe --record --out build/signoff/full
   signoff run signoff/rpe.toml -D build=build/rpe -D feed=bumps55 --only ir --out build/signoff/ir-wide
   signoff run signoff/rpe.toml -D build=build/rpe -D feed=straps --only ir --out build/signoff/ir-straps
   tests/scan/run.sh build/rpe/final/rpe_final.odb build/rpe/place/scan_chains.txt
   tests/xcheck/run.sh
   tests/xcheck/run.sh --netlist build/rpe/final/rpe_final.odb
   tests/metrics/run.sh --spef build/rpe/final/rpe_final.spef build/rpe/final/rpe_final.odb
   tests/power/run.sh --groups --spef build/rpe/final/rpe_final.spef build/rpe/final/rpe_final.odb
   tests/views/run.sh --out build/checks/views build/rpe/views

Verdict
-------

::

   PASS  electrical   13 of 13 items passed, 197 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 932 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  lvs          7 of 7 items passed, 353 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed (29), and four do not apply to this block: nothing is
frozen, the kit has no antenna rules, there is no hardened block, and no
fault is listed. ``record`` wrote the run's figures to
``runs/signoff.csv`` rather than comparing them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s5 (layout of e7 with the swaps of w1)
     - Run s6 (layout of e9 with the swaps of w2)
   * - Setup, func, SS / TT / FF, ps
     - +16.9 / +114.9 / +162.1
     - +12.4 / +112.8 / +160.6
   * - Hold, func, SS / TT / FF, ps
     - +10.4 / +9.1 / +3.7
     - +10.2 / +10.8 / +2.0
   * - Setup, shift, SS / TT / FF, ps
     - +4,082 at SS
     - +4,060 / +4,226 / +4,322
   * - Hold, shift, SS / TT / FF, ps
     - +10.4 / +9.1 / +3.7
     - +10.2 / +10.8 / +2.0
   * - Port register skew, core_clk, SS / TT / FF, ps (limit 45.45)
     - 29.3 / 22.7 / 19.4
     - 26.7 / 21.2 / 21.3 (mean 349.0 / 264.2 / 217.3)
   * - Clock-pin slew at TT, ps (limit 60)
     - 43.3
     - 36.8
   * - Pins over the slew limit at SS
     - 5 (329.7 ps at ``_46062_/A``, the net of ``scan_mode``)
     - 0 (worst ``_86813_/ENA`` at 300.5 ps)
   * - Power at TT on the workload, clock / leakage / total, mW
     - 10.1 / 1.13 / 91.5
     - 10.1 / 1.13 / 91.5
   * - Static drop, VDD / VSS, bumps at 50 um
     - 1.29% / 1.36%
     - 1.29% / 1.34%
   * - Static drop, VDD / VSS, bumps at 55 um; straps alone
     - 2.05% / 1.58%; 0.81% / 0.73%
     - 2.05% / 1.59%; 0.80% / 0.74%
   * - Cells placed, utilization
     - 65,141, 56.26%
     - 65,029, 56.24%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst setup path at SS runs from ``res_ready`` to the enable of
``_86849_``, as in run s5. The worst hold path at FF, in both modes, is
``intake.staging[54]_reg/QN`` to ``intake.staging[118]_reg/SI`` at
+2.0 ps, the path that the swap stage's last resorts closed (it read
-1.49 ps at sign-off before the clock buffer swap). At SS and TT the worst
hold is a scan link in the row fanout,
``fanout.engine_operands[1].moving_operand[131]_reg`` to ``[130]``.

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
     - PASS: utilization 56.24%, 99.07% of flops gated (12,042 of 12,155),
       3 SLVT and 19 RVT cells of 65,029 (SLVT 0.005%); core_clk
       insertion 196.2 to 421.8 ps at SS, 127.2 to 257.2 ps at FF;
       ring_clk 132.6 to 302.0 ps at SS, 85.1 to 191.6 ps at FF
   * - ``tests/views/run.sh``
     - PASS; each Liberty view within 0.70 ps of the block at its corner
       (setup and hold, SS and FF); model optimism against sign-off up to
       +58.7 ps (SS) and +35.5 ps (FF) in input setup at ``fill_valid``,
       and output hold overstated by up to +123.9 ps (SS) and +55.4 ps
       (FF) at ``job_ready``
   * - sign-off ``ir`` at 55 um and over the straps
     - PASS, PASS
   * - ``tests/power/run.sh --groups``
     - see below

Power by load
-------------

``tests/power/run.sh --groups`` on the final database with its SPEF, at
TT (2,643 s, run side by side with the sign-off runs):

::

   power: run        window_cycles  annotated  cells_mW  macros_mW  share_of_full
   power: workload           14792     100.0%    35.059     24.719         100.0%
   power: idle               18000     100.0%     3.947      1.031          11.3%
   power: idle 11.26% of full load, limit at most 14%: met
   power: partial            15680     100.0%    11.710      8.422          33.4%
   power: partial 33.40% of full load, limit at most 48%: met
   power: idle_still         18000     100.0%     2.500      1.031           7.1%
   power: PASS

The split by group is in the integration notes.

What the run does not show
--------------------------

The run is not the one that the closure work names: ``make signoff`` from
an empty build folder on a clean checkout. Its placement, tree and
routing are those of run r7, made by the same stage inputs, and were not
built again; a clean build takes about five hours on 8 threads and was not
run. The ECO round of this layout routes the whole block again, so item 5
of the closure work (an ECO round that routes only its touched nets) is
still not met.
