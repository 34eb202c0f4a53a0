Release 1.1 run
===============

The release run is ``signoff run signoff/rpe.toml --release --out
build/signoff/release`` at commit 60b631b, on the same final database, GDS
and views as sign-off run s6 (layout built by the flow at commit 24f7442;
:doc:`s6_signoff`). The working tree then differed from that commit in
documents and run records alone. At a release nothing may be open, and
the pending list was empty.

Verdict
-------

::

   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 628 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_job_cycles=740 synth_cells=53924 die_area_um2=40137 core_area_um2=39268 cell_area_um2=10357 wire_length_um=6.3885e+05 power_mw=91.54 period_ns=0.909 setup_slack_ns=0.012382 hold_slack_ns=0.001979 timed_endpoints=51425 exceptions=20 excepted_endpoints=814 max_delays_ns=10.909
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, levels, faults

All 30 checks that apply passed, ``record`` among them: the run's main
figures are within its tolerance of ``runs/signoff.csv``, written by run
s6. The idle and partial-load power targets are judged by ``tests/power``,
not by the release run; see :doc:`s6_signoff`.
