Capelin-RPE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later cases were worked through the plan and
the requirements in the same way. Each row gives the failing case, its
severity, the fix in the specification, and the test or run that covers it.
Runs are named as in ``design.json`` (``test=NAME`` of the testbench) or by
their make target.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A ring update between overlapping jobs ranks job N + 1 under the old
       weights and refines it under the new lambda; a survivor count raised
       from 1 to 3 makes the scheduler read slots that were never requested.
     - high
     - The core takes the shadow at once into its current configuration;
       each job keeps the configuration current when its beat 0 was
       accepted.
     - ``test=config``
   * - D2
     - A fill row on the list-1 macros at pass cycle 12 delays only the
       list-1 read, and every later row pairs the wrong fixed and moving
       rows.
     - high
     - A fill write leaves a bubble in a valid-token read pipeline: no
       command issues in that cycle, every stage captures only valid rows,
       and no read register captures a macro's output after a write.
     - ``test=fill``, ``test=workload``
   * - D3
     - After a core reset in mid-job, the intake takes the rest of the old
       job as the start of a new one.
     - high
     - ``job_first`` marks beat 0; after a reset the intake drops beats until
       one carries it. The ports are gated by the synchronized reset.
     - ``test=core_reset``
   * - D4
     - The root-gated trees get no clock during reset, so their flops keep
       unknown values into the first job.
     - medium
     - The root gates are open while the reset is asserted, and a reset
       lasts at least 8 cycles.
     - Four-state reset simulation from all unknown (``tests/xcheck/run.sh``)
   * - D5
     - After a core reset alone, ``job_ready`` waits for firmware to
       reprogram the ring.
     - medium
     - On release the core asks the ring for its shadow through a
       synchronizer, and the ring always answers.
     - ``test=core_reset``, ``test=ring_reset``
   * - D6
     - An update right after a ring reset transfers a cleared chain:
       survivor count 0 wraps into a fourth slot, step limits 5 to 7 leave
       the window.
     - medium
     - The chain resets to legal values, and the core limits every transfer
       (survivor count 0 to 1, step limit above 4 to 4).
     - ``test=config``, ``test=ring_reset``
   * - D7
     - With each macro row packed at the west, the lane columns sit in about
       80 x 50 um at 70% or more.
     - high
     - Each macro row spans the full width with a channel west of each
       macro, so the lane columns span the core width.
     - CI floorplan check (lane-region density at most 60% after global
       placement)
   * - D8
     - Bumps allowed 70.7 um apart and one M4 supply strip per window macro
       give more than 3% static drop.
     - high
     - Bumps on a 50 um pitch as pad footprints on the M9 straps, and macro
       supply strips strapped on M5 at about 1 um pitch.
     - Sign-off IR check, not run yet
   * - R1
     - A ring reset, then later a core reset alone, leaves ``job_ready`` low
       for good if the ring answers the core's request only with a valid
       shadow.
     - high
     - The ring answers every request with the shadow and its valid flag; a
       clear flag makes the core load the reset values.
     - ``test=ring_reset``
   * - R2
     - An asynchronously asserted reset drops ``job_ready`` or ``req_valid``
       inside a neighbour's setup window.
     - high
     - The reset synchronizer synchronizes assertion as well as release, and
       that one reset gates the ports, the logic and the clock-gate enables.
     - ``test=core_reset`` (ports quiet from the second edge)
   * - R3
     - Two survivors with equal final cost: the lowest pair index and the
       rank order give different results.
     - medium
     - Equal final costs go to the lower pair index.
     - ``test=ties``
   * - R4
     - A job with no valid pair has no survivor, so no compare occurs and
       the queue blocks.
     - high
     - Such a job makes no request and returns one result, in order, with
       the no-pair bit set.
     - ``test=ties``
   * - R5
     - A ring reset clears the shadow-valid flag and the transfer request
       on one edge while a transfer waits for a core in reset. A core that
       leaves reset just then captures the request that its synchronizer
       still shows, with the flag changing inside its capture window, and
       can load part of the shadow and part of the reset values.
     - high
     - The core takes a transfer only on a request that rises while it is
       out of reset. A request already high at its release is acknowledged
       and fetched again.
     - ``test=crossing`` (capture window and waiting transfer, 23 release
       points across the ring reset)

Power and area recovery
-----------------------

These rows were worked through the recovery plan for release 1.2, which
takes back the power and area that release 1.1 spends in its clock tree and
its hold repair.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Release 1.1's figures come from different stages and tools (the
       clock stage's hold-buffer count, placement estimates of pads and
       latency, two clock power figures), so an unchanged tree could show a
       gain or a loss.
     - high
     - One source per figure, the same for both releases: hold buffers
       counted by class on the final database, sign-off's mean
       port-register arrival and clock power, the metrics and power scripts
       of ``make signoff``. Clock-stage figures only rank trials.
     - Release 1.1's hold cells counted on its own final database (run
       r11, 6,870); the release table from the two clean runs (not yet run
       for release 1.2)
   * - J2
     - A hold margin taken from one layout ignores the reroute after it:
       the route stage's extraction moved hold by -16.1 ps and the ECO
       round's whole-block reroute by -22.4 ps at FF.
     - high
     - Each stage's margin from the worst endpoint between its own view and
       sign-off's on the final layout, in both modes; the ECO margin at
       least 10 ps while the round reroutes the whole block; the swap floor
       3 ps plus the measured difference.
     - ``flow/hold_margin.py`` on release 1.1's final layout (run r11, swap
       floor 5.1 ps); on the release layout not yet run
   * - J3
     - A hold run at the most-shared point breaks the setup of other loads
       (the worst setup path, ``res_ready`` to a clock-gate enable, has
       12.4 ps) and a run on the port side of the valid gate toggles on
       every idle bus word.
     - high
     - A run gets no more delay than its need plus the margin, is shared
       only among loads whose setup slack covers it, and a core input's run
       stands on the register side of the valid gate.
     - Runs of delay cells at each register pin (runs c12 and c19); setup
       WNS at SS and idle power by group on the release layout
   * - J4
     - The latency aim was set before it was derived; half of release 1.1's
       target is below what the tree can reach.
     - medium
     - Derive the reachable latency from the floorplan first; the aim is
       sign-off's mean register arrival at SS at most 300 ps, with SLVT
       clock cells allowed within the SLVT share.
     - The derivation in the flow document, section Clock tree; runs c11
       to c20
   * - J5
     - Downsizing on the routed database changes footprints and pins, so
       it needs new wires and the whole-block reroute with its hold swing.
     - medium
     - Sizing recovery only in the ECO round's functional session before
       its routing; leakage recovery only by threshold-voltage swap.
     - No sizing recovery step was added

Budgets held without margin
---------------------------

- Job budget: 96 + 408 + 248 + 20 = 772 cycles against 780. The
  ``test=workload`` run measures it.
- Step loop: 10 of 10 cycles with one survivor. The address path from the
  scheduler to the farthest macro is timed from the first placement.
- Root gates must close after the last job's final compare, not at its last
  read, or the last job of a burst loses its result.
