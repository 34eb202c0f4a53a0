ECO hold margin
===============

Sign-off run s1 read hold on the routed layout of run r2 up to 12.8 ps short
at FF, on 18 endpoints, all of them paths from core data inputs
(``job_data[24]`` to ``intake.staging[152]_reg/D`` the worst), while the
flow's own timing of the same database had read them met. The port budgets
count from the register nearest the mean clock arrival (``at_mean_arrival``
of the sign-off command's SDC helpers). Sign-off picks that register at each
corner in a session of its own; the flow, with both corners loaded, picks
one for both. The input hold budget therefore moved by up to 13 ps between
the two.

Runs
----

Run r3 routed the clock tree of run c7 (commit 9314f31): after repair at
global route, setup WNS +1.1 ps and hold WNS -6.5 ps at FF; detailed routing
ended with 0 violations after 4,477 s, with 0 antenna nets. Its ECO round
was tried twice on that routed database; neither finished, and neither
reached sign-off.

.. list-table::
   :header-rows: 1

   * - Round
     - Hold margin
     - Hold buffers
     - Nets to reroute
     - Outcome
   * - e1
     - 20 ps on every endpoint
     - 8,782 (+2.9% cell area)
     - 22,978
     - stopped before detailed routing: most of the block rerouted to mend
       misses that only the input paths have
   * - e2
     - 10 ps on every endpoint, 20 ps on core inputs by a second
       ``set_input_delay -min`` after the SDC
     - 516, and 5 slew buffers
     - 5,309
     - ended with the session during detailed routing

Round e2 started at setup WNS +11.7 ps and hold WNS -25.4 ps with 10 slew or
capacitance violations. A probe on the routed database of run r3 then found
that the second ``set_input_delay -min`` had also moved the setup view of
the same inputs: ``at_mean_arrival``, called again after the tree, returned
another reference register, and the port's delays were re-issued against
it. With placement parasitics the setup slack from ``job_valid`` to a clock
gate's enable went from -15.1 to -8.2 ps, while the input hold slack from
``job_data`` to ``intake.staging[280]_reg/D`` went from +11.5 to -12.7 ps as
intended. Round e2's setup view of input paths was therefore about 7 ps
optimistic, and sign-off could have read a setup miss that the round did not
see.

Decision
--------

Commit 542b94a moves the margin into the functional SDC. When the flow sets
``::rpe_input_hold_early``, the SDC gives the core inputs' ``-min`` budget
that many picoseconds early, in the same ``set_input_delay`` calls as the
``-max`` budget, so both keep one reference register. Sign-off leaves the
variable unset and reads the specification's 0 ps. The ECO round sets it to
20 ps and keeps the flow's 10 ps hold margin elsewhere.
