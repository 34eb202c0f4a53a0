Release 1.2 run
===============

The release run is ``signoff run signoff/rpe.toml -D build=build/rpe
--release --out build/signoff/release`` at commit 77f9638, on the same
final database, GDS and views as sign-off run m4 (layout built by the flow
at commit e2eea56; :doc:`m4_eco_slew_margin`). The working tree was that
commit unchanged; it differs from the sign-off's commit e7914ef in run
records, a document and the layout picture alone. At a release nothing
may be open, and the pending list was empty.

Verdict
-------

::

   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  clocks       16 of 16 items passed, 730 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_job_cycles=740 synth_cells=53645 die_area_um2=40137 core_area_um2=39268 cell_area_um2=10052 wire_length_um=6.2306e+05 power_mw=88.727 period_ns=0.909 setup_slack_ns=0.01553 hold_slack_ns=0.005343 timed_endpoints=51425 exceptions=20 excepted_endpoints=814 max_delays_ns=10.909
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, levels, faults

All 30 checks that apply passed, ``record`` among them: the run's main
figures are within its tolerance of ``runs/signoff.csv``, written by run
m4. The idle and partial-load power targets are judged by ``tests/power``,
not by the release run; see :doc:`m4_eco_slew_margin`. The run took 14.5
minutes, beside the last of the power script's runs.
