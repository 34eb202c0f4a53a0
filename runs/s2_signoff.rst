Sign-off after the first ECO round
==================================

Runs r4, e3 and e4 took the flow from synthesis to GDS on a clean build
folder at commit 542b94a, with 8 threads, and run s2 is the whole
``signoff run signoff/rpe.toml --record`` on that layout, in both modes at
SS, TT and FF with extracted parasitics.

Routing and the first ECO round
-------------------------------

Run r4 repeated run r3: after repair at global route, setup WNS +1.1 ps and
hold WNS -6.5 ps; detailed routing ended with 0 violations after 3,713 s,
with 0 antenna nets.

The ECO round read its own extraction of the routed layout: setup WNS
-3.3 ps, hold WNS -16.9 ps with the core inputs taken 20 ps early, and 10
slew or capacitance violations. It inserted 5 slew buffers and 341 hold
buffers, and legalization moved cells on 4,476 nets.

- Round e3 routed those nets by incremental global routing, as the script
  then did. After two hours the router was still in its maze stage
  (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``,
  on one thread), and the round was stopped.
- Round e4 made the same edits and rerouted the whole block: global routing
  in 20 s, detailed routing with 0 violations after 4,161 s in all, 0
  antenna nets. Its own extraction read setup WNS -11.0 ps and hold WNS
  +1.9 ps (-13.2 ps with the core inputs taken 20 ps early), with no slew
  or capacitance violation. ``flow/eco.tcl`` at commit b077457 is the
  script of round e4.

The whole reroute moved wires that the repair had timed, so setup came out
worse than the repair left it.

Sign-off run s2
---------------

Verdict ``SIGNOFF FAIL``: 25 checks passed, 5 were not applicable (no
frozen layout, no antenna rules in the kit, no rebuilt view, no hardened
block, no planted fault), and slack, clocks, electrical and record failed.
Electrical and record failed only on pending rows under which nothing fails
any more (cell slew, clock slew, the shift-mode output path and the
record), and those rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -7.4 / +126.6 / +182.1 ps
   * - Hold slack, func, SS / TT / FF
     - +6.3 / +3.9 / -0.9 ps
   * - Setup slack, shift, SS
     - +4,090 ps
   * - Hold slack, shift, SS / TT / FF
     - -6.6 / -1.8 / -2.6 ps
   * - Clock-pin slew at TT
     - 48.5 ps (limit 60 ps)
   * - Port register skew, core_clk, SS / TT / FF
     - 50.6 / 42.4 / 37.0 ps (limit 45.45 ps)
   * - Router violations, DRC, LVS
     - 0, 0, pass
   * - Static drop, bumps at 50 um, VDD / VSS
     - 1.30% / 1.41%
   * - Power, workload at TT
     - 92.3 mW, of which 60.5 mW macros and 10.2 mW clock
   * - Placed cells, cell area, utilization
     - 64,503, 10,326 um2, 56.2%
   * - Lines and branches covered, mutants caught
     - 100% and 99.7%, 86.7% (26 of 30)

The misses:

- Setup at SS in func mode, 4 endpoints by 14.1 ps in all. The worst,
  ``scheduler.status[3]_reg`` to ``scheduler.group_disp[10]_reg/D``, starts
  with 143 ps of clock-to-output on an ``SDFHx1`` that drives 16 fF with a
  211 ps slew.
- Hold at FF in func mode, 1 endpoint by 0.9 ps, from ``job_data[2]`` to
  ``intake.staging[130]_reg/D``.
- Hold in shift mode at every corner, 2 or 3 endpoints from ``scan_in[11]``
  to ``scan_in[13]`` to the first flops of their chains, at most 6.6 ps at
  SS. The flow repaired shift-mode hold only at the clock stage, with
  placement parasitics; the ECO round timed functional mode alone.
- Port register skew at SS: 3 of the 1,267 registers on core ports are
  clocked more than 5% of the period from the mean arrival, the worst
  ``intake.staging[152]_reg`` at 396.5 ps against 345.9 ps. Their late clock
  is also why the inputs to the intake's staging registers are the ones
  that need hold buffers.

Excerpt of the report (``build/signoff/full``, lines cut at 200
characters)::

   FAIL  slack        31 of 37 items passed, 288 s
           fail setup/func/SS: -0.007387 ns (at least 0), scheduler.status[3]_reg/QN to scheduler.group_disp[10]_reg/D; 4 of 25559 endpoints miss, by 0.01413 ns in all
           fail hold/func/FF: -0.000933 ns (at least 0), job_data[2] to intake.staging[130]_reg/D; 1 of 25535 endpoints miss, by 0.000933 ns in all
           fail hold/shift/SS: -0.006601 ns (at least 0), scan_in[13] to fanout.delay_two[301]_reg/SI; 2 of 25553 endpoints miss, by 0.01172 ns in all
   FAIL  clocks       15 of 17 items passed, 972 s
           fail port_skew/func/SS/core_clk: 0.050567 ns (at most 0.04545), intake.staging[152]_reg/CLK at 0.3965, mean 0.3459; 3 of 1267 port registers over
   PASS  ir           2 of 2 items passed, 703 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed, 357 s
   SIGNOFF FAIL rpe (not signed off): 25 passed; failed: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts on the same layout
------------------------------

The project's scripts ran on the final database of round e4 (``make
signoff``'s steps, run one by one):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``tests/scan/run.sh``
     - PASS: 12,151 scan flops in 16 chains, 784 or 785 stages on
       ``core_clk`` and 389 on ``ring_clk``, each shifted with no wrong bit;
       the 4 flops without scan are reset synchronizer stages
   * - ``tests/xcheck/run.sh``, on the RTL and with ``--netlist``
     - PASS: no control output unknown after reset, from all X and after a
       scan shift on the netlist; both root clock gates closed for 200 idle
       cycles
   * - ``tests/metrics/run.sh``
     - PASS: utilization 56.16%, SLVT 0%, 98.03% of flops behind a clock
       gate; insertion delay of ``core_clk`` 210.4 to 436.6 ps at SS and
       136.5 to 273.6 ps at FF, skew 226.2 and 137.1 ps; ``ring_clk`` 127.1
       to 313.8 ps at SS (skew 186.7 ps)
   * - ``tests/power/run.sh``
     - FAIL: idle 14.95% of full load (limit 14%), partial load 36.35%
       (limit 48%); full load 35.76 mW of standard cells at TT

The skew figures of ``tests/metrics`` span every register and macro clock
pin, the gated branches included, and no limit applies to them; sign-off
judges the port registers' skew, above.

Run s2b
-------

After the pending list was rewritten, ``signoff run signoff/rpe.toml --only
slack,clocks,electrical,record`` on the same layout read::

   PASS  electrical   13 of 13 items passed, 188 s
   OPEN  slack        31 of 36 items passed, 189 s
   OPEN  clocks       15 of 16 items passed, 654 s
   PASS  record       4 of 4 items passed, 0 s

so every item that fails is on the pending list, with its figure.
