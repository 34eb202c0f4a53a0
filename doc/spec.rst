Capelin-RPE specification
=========================

Capelin-RPE is the bi-prediction reference-pair pruning and refinement
engine of the 8K encoder. It takes one bi-prediction job at a time from
mode decision, ranks the 16 reference pairs by their unidirectional costs,
fetches interpolated windows for the best one to three pairs, refines each
surviving pair by cross steps that alternate between the two lists, and
returns the best pair with its two vectors and its cost. It is one flat
ASAP7 block, ``rpe``, clocked at 1.10 GHz (909 ps), with eight SRAM macros.
The ports, field layouts and ring bits are in the interface document; this
document gives the function, the structure and the budgets.

The function below is the contract for the C model (``model/``) and the RTL.
Both must agree bit for bit.

The RTL is frozen at commit 7f42375. After it, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, and its commit
names that reason.

Function
--------

Pair ranking
~~~~~~~~~~~~

Pair p = 4i + j combines list-0 reference i with list-1 reference j
(i, j = 0 to 3). A pair is valid when both references are valid. For each
valid pair:

- d = min(7, (\|t0\| + \|t1\|) >> 1), where t0 and t1 are the POC distances,
- w = weight table entry d (5 bits),
- estimate = ((c0 + c1) x w) >> 4, where c0 and c1 are the unidirectional
  costs (the sum is 25 bits, the estimate 26 bits).

The survivors are the n valid pairs with the lowest estimates, where n is
the smaller of the job's survivor count and the number of valid pairs. An
equal estimate goes to the lower pair index. Survivor slot 0 holds the best
pair, slot 1 the next and slot 2 the third. A job with no valid pair has no
survivor (see the result port in the interface document).

Search
~~~~~~

Each survivor keeps an integer displacement (dx0, dy0) of its list-0 vector
and (dx1, dy1) of its list-1 vector, in whole samples, all starting at 0.
Every component stays within -2 to 2.

The cost of a displacement set is

- SAD = sum over the 32 x 32 block of \|((P0 + P1 + 1) >> 1) - O\|, where P0
  and P1 are the window samples of the two lists at the block position plus
  their displacements and O is the original sample (20 bits),
- k = 4 min(3, \|dx0\| + \|dy0\|) + min(3, \|dx1\| + \|dy1\|),
- cost = SAD + ((lambda x MVD table entry k) >> 4) (21 bits).

For list L, block sample (c, r) is window L's sample (c + 2 + dxL,
r + 2 + dyL).

The center cost is the cost at displacement 0 in both lists. Then the
survivor takes up to ``step limit`` cross steps. Step s (from 0) moves
list 0 if s is even and list 1 if s is odd; the other list is fixed. The
candidates are the positions of the moving list:

.. list-table::
   :header-rows: 1

   * - Position
     - Moving displacement
   * - 0, center
     - (dx, dy)
   * - 1, left
     - (dx - 1, dy)
   * - 2, right
     - (dx + 1, dy)
   * - 3, up
     - (dx, dy - 1)
   * - 4, down
     - (dx, dy + 1)

A candidate whose displacement leaves -2 to 2 in either component is not
eligible. The winner is the eligible position with the lowest cost; an equal
cost goes to the lower position index, so the center wins every tie. The
survivor moves to the winner and keeps its cost as the new center cost. The
survivor stops after ``step limit`` steps, or when the center wins a step
and early exit is enabled. With step limit 0 only the center cost is
computed.

Note that with a step limit of at most 4 each list moves at most twice, so
no candidate can leave the bound in a legal configuration. The bound check
is kept because the limits are applied to the transfer, not by the search.

Result
~~~~~~

The job's result is the survivor with the lowest final cost; an equal cost
goes to the lower pair index, whatever the survivors' rank or the order in
which they finish. The result vectors are the reference vectors plus four
times the final displacements (quarter samples, modulo 2^16).

Configuration
~~~~~~~~~~~~~

Each job runs under the configuration that was current when its beat 0 was
accepted: lambda, the weight table, the MVD bits table, the survivor count
(1 to 3 after the limits), the step limit (0 to 4 after the limits) and the
early-exit enable. The interface document gives the ring, its transfer and
the limits applied to a transfer.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rpe``
     - Top; parameter ``ENGINES`` (2 to 4) sets the number of position engines
   * - ``rpe_job_intake``
     - Job port, beat assembly, two-entry job queue with a configuration copy per entry
   * - ``rpe_pair_ranker``
     - 16 estimates and the best one to three pairs
   * - ``rpe_window_request``
     - Request port, outstanding-request table and fill row accounting
   * - ``rpe_fill_writer``
     - Fill bus capture, tag decode and buffer writes
   * - ``rpe_window_buffer``
     - Six ``rpe_sram_window`` wrappers and their read registers
   * - ``rpe_original_buffer``
     - Two ``rpe_sram_original`` wrappers and their read registers
   * - ``rpe_row_fanout``
     - Row-delay stages, list select, column shift and engine operand registers
   * - ``rpe_position_engine``
     - 32 lanes of rounded average and absolute difference, adder tree, SAD accumulator
   * - ``rpe_cost_compare``
     - Cost add and the compare of the center and the candidates
   * - ``rpe_step_scheduler``
     - Survivor and step sequencing, early exit, the displacement bound and read commands
   * - ``rpe_result``
     - Final choice between survivors and the result port
   * - ``rpe_ring``
     - Configuration chain, shadow and transfer, on ``ring_clk``
   * - ``rpe_config``
     - Core configuration and its transfer acknowledge
   * - ``rpe_clock_gate``
     - Wrapper of the kit's integrated clock gate
   * - ``rpe_sync``
     - Two-stage synchronizer
   * - ``rpe_reset_sync``
     - Reset synchronizer with scan bypass

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``W0_0`` to ``W0_2``, ``W1_0`` to ``W1_2``
     - ``fakeram_256x128``
     - Macro ``WL_k`` holds samples 12k to 12k + 11 of each list-L window row
       in bits 119:0. Word = 128 x half + 36 x slot + row.
   * - ``O_0``, ``O_1``
     - ``fakeram7_64x256``
     - ``O_0`` holds original samples 0 to 15 and ``O_1`` samples 16 to 31,
       in bits 159:0. Word = 32 x half + row.

Every macro has one port. A fill row is written to the three macros of its
list (or both original macros) in one cycle. Every macro output is captured
by a read register next to its pins before any logic. The project's own
behavioural models (``tb/models/``) write plainly, give read data one cycle
after the address, and give unknown data after a write or a cycle without an
access, so the design can rely on neither.

Search pipeline
~~~~~~~~~~~~~~~

The step scheduler issues one read command per cycle. A command reads one
moving-list row, and can also read one fixed-list row and one original row.
A command carries a valid bit, so a cycle in which a fill row is written
issues no command and leaves a bubble that travels down the pipeline. Every
stage captures only valid data, the row-delay stages shift only on a valid
moving row, and the accumulators add only valid rows. A fill row therefore
never shifts the streams against each other, and no read register captures
the word that a macro gives after a write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Read command at the macros
   * - 1
     - Macro output captured in the read registers
   * - 2
     - List select, row delay, column shift; engine operand registers
   * - 3
     - Rounded average and absolute difference
   * - 4 to 5
     - Adder tree, 32 to 1
   * - 6
     - SAD accumulate; the SAD is valid in cycle 7 after the last row
   * - 7
     - Cost add (the penalties are computed at the start of the step)
   * - 8
     - Compare of the center and the candidates
   * - 9
     - Scheduler update and bound check
   * - 10
     - First read command of the next step

A step pass reads 34 moving rows, window rows dy + 1 to dy + 34 of the
moving list, and from its third command on one fixed row (window row
r + 2 + dy of the fixed list) and original row r for r = 0 to 31. When the
moving row for block row r + 1 arrives, the row-delay stages hold the rows
for block rows r (one stage) and r - 1 (two stages) of the left/right and up
positions:

.. list-table::
   :header-rows: 1

   * - Position
     - Moving row source
     - Column offset
   * - 1, left
     - one row delay
     - 2 + dx - 1
   * - 2, right
     - one row delay
     - 2 + dx + 1
   * - 3, up
     - two row delays
     - 2 + dx
   * - 4, down
     - newest row
     - 2 + dx

The column offset o selects window samples o to o + 31 for lanes 0 to 31.
The fixed list uses offset 2 + dx of its own displacement. A center pass
reads 32 rows: moving window row r + 2 + dy with the fixed and original
rows for block row r in the same command, and engine 0 takes the newest row
at offset 2 + dx. Rows and offsets outside the window belong only to
positions that are not eligible. Their rows are clamped into the window,
their samples outside it are taken as zero, and their costs are ignored.

With E engines, a step takes ceil(4 / E) passes, and engine e computes
position q E + e + 1 in pass q. With four engines a step is one pass.

Throughput
----------

At 8K60 with 4:2:0 sampling the encoder has 8,980 core cycles per 128 x 128
CTU, and mode decision sends at most 11 bi-prediction jobs per CTU, so a job
may take at most 780 cycles on average (11 x 780 = 8,580). Each of the
chip's two encoder pipes has its own instance of the block.

The budget of one job with three survivors, step limit 4 and early exit off
is:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - 3 center passes of 32 commands
     - 96
   * - 12 step passes of 34 commands
     - 408
   * - Fill writes: 6 windows of 36 rows and one original of 32 rows
     - 248
   * - Changeover between jobs
     - at most 20
   * - Total
     - at most 772 (limit 780)

A fill write costs one command cycle because a macro has one port. The job
queue holds the current and the next job, so the ranking, the requests and
the fill of job N + 1 run during the search of job N, into the other half of
every buffer, and the fill writes of job N + 1 are the stalls counted in
job N's budget.

The budget holds only if the loop of a step is hidden. The first command of
a step depends on the decision of the step before it, 10 cycles after its
last command (see Search pipeline). The scheduler therefore interleaves the
passes of the survivors round-robin. With three survivors the loop is hidden
by two other passes of 34 cycles; with one survivor it is exposed and a step
costs 44 cycles.

The number of position engines is set by parameter ``ENGINES`` (2 to 4).
With four engines a step is one pass. With two engines a step takes two
passes of 34 commands, so a job takes about 1,180 cycles and mode decision
may send at most 7 jobs per CTU.

Size
~~~~

The first synthesis of each size, with the flow's synthesis script
(``flow/synth.tcl``, LVT at SS, before scan), gave:

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Cells
     - Standard-cell area (um2)
     - Passes per step
   * - 2
     - 42,162
     - 5,972
     - 2
   * - 3
     - 48,250
     - 6,953
     - 2
   * - 4
     - 53,158
     - 7,700
     - 1

``ENGINES`` is 4. Three engines come nearest the planned 50,000 cells, but
a step then still takes two passes, so a job takes about 1,180 cycles like
two engines do and the 780-cycle limit is missed, while the third engine
adds 6,000 cells that buy no throughput. Four engines are the only size that
meets the throughput limit, and the count is within the planned size's
range (the specification's ceiling is 100,000). The block is not cut to
reach a cell count.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - 300 ps
     - 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold,
with 5% on-chip variation on cells and nets.

The only signals that cross between the clocks are the ring's transfer
request, the core's acknowledge and the core's fetch request, each through
a two-stage synchronizer (``rpe_sync``), and the shadow and its valid flag.
The ring changes the shadow and the flag only at the edge that takes an
update, and clears the flag in a ring reset at the edge that drops the
request. The request rises at the edge that takes the update, or later while
the core still acknowledges the previous transfer. The core captures the
shadow and the flag only on a rising synchronized request seen while it is
out of its own reset, two to four core periods after the request rose. The
ring's next edge then comes at least seven core periods after the capture,
because a ring period (10 ns) is eleven core periods (909 ps). Each crossing
is therefore constrained with a maximum delay of one core period, without
clock latency, and has no hold check.

Each reset pin passes through ``rpe_reset_sync``, which synchronizes both
its assertion and its release, so no neighbouring block sees an asynchronous
edge on ``job_ready``, ``req_valid`` or ``res_valid``. In scan mode the
synchronizer is bypassed so that the resets of the logic can be controlled
from the pins. The three ports are gated from the synchronizer's second
stage in every mode, so no path runs from a reset pin to an output port
while the synchronizer is bypassed.

Clock gating and power
----------------------

Two root clock gates sit next to the clock root. One drives the engine tree
(the row fanout and the engines), the other the buffer tree (the read
registers and the macros' clocks). Their enables come from flops on the
ungated root clock, because they are timed against the early root clock.
Both trees are open while the core reset is asserted, so the synchronous
resets reach every flop, and while any job is queued, searched or waiting
for its result. They close after the last job's final compare, not at its
last read. The buffer tree also stays open while any request is
outstanding, because the fill bus can't be held off.

Synthesis puts every register group with an enable behind a leaf clock
gate. The specification requires at least 92% of the flops behind a gate.
Idle engines are isolated by holding their operand registers, never by logic
in the SAD path.

The power limits are relative to full load (the ``workload`` run): at most
14% when idle (no job, quiet ring) and at most 48% at partial load (one job
per 2,240 cycles, early exit on), both for standard-cell power.

Test
----

Full scan uses 16 chains, 15 on ``core_clk`` and one on ``ring_clk``. The
flops of ``core_clk`` are ordered by clock-gate domain, the ungated root
first and shallow gates before deep ones, and by placement inside each
domain, then cut into 15 chains of equal length. Neighbours in a chain then
share a clock branch, so shift-mode hold sees the skew between branches only
where one domain ends and the next begins.

``scan_en`` drives every clock gate's test enable, and ``scan_mode``
bypasses the reset synchronizers. The reset synchronizer flops are the only
flops without scan. No chain ends on a synchronizer's first stage. The
ASAP7 scan flop has only an inverted output, so every stage of a chain
inverts, and the chain flush accounts for it.

Floorplan
---------

The outline is a rectangle with height to width 4 : 3, long edges west and
east, sized for 52% starting utilization:

- core area = (standard-cell area with scan + 11,539 um2 of macros) / 0.52,
- with 8,830 um2 of cells this is 39,171 um2, which gives a core of
  171.5 x 229.0 um after rounding to the row and track grid.

The list-0 window macros and ``O_0`` form a row along the north edge, the
list-1 macros and ``O_1`` a mirrored row along the south edge. Each row
spans the full width: a channel at the west edge, then ``W_0``, a channel,
``W_1``, a channel, ``W_2``, a channel and the original macro flush with
the east edge, so each channel is (171.5 - 3 x 16.72 - 33.25) / 4 = 22.0 um
wide. Every macro has its pins on its west edge (M4) and faces the channel
to its west. The band between the rows is 229.0 - 2 x 84 = 60.9 um high and
holds the row fanout and the four engines as 32 lane columns in sample order
across the width, under the macros that feed them. The cost compare,
scheduler and result sit toward the east end, the job intake under the
north pins, the ring and reset synchronizers above the south pins, and the
fill capture and request register in the west channel beside their pins.
The lane band's cell density must stay under 60% after global placement.
The derivation with the flow's figures is in the implementation flow
document, section Floorplan.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``fill_*``, ``req_*`` (427 pins)
     - M4, M6
   * - North
     - ``job_*`` (131 pins)
     - M5, M7
   * - East
     - ``res_*`` (98 pins)
     - M4, M6
   * - South
     - ``ring_*``, ``scan_*``, ``core_clk``, ``core_rst_n``
     - M5, M7

Signals route on M2 to M7. M8 and M9 carry the chip's grid over the block.

Port budgets
~~~~~~~~~~~~

Port paths are kept short: each input is captured by a register, at most
through the logic of its enable, and each output comes from a register,
gated only by the synchronized reset. The outside delays are the specification's, counted
from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside the 909 ps period
   * - ``fill_*``, ``req_*``
     - 364 ps (40%)
     - 545 ps
   * - ``job_*``
     - 409 ps (45%)
     - 500 ps
   * - ``res_*``
     - 455 ps (50%)
     - 454 ps
   * - ``ring_*``
     - 5 ns of the 10 ns ring period
     - 5 ns

The 454 ps left inside for the result port must cover the register's
clock-to-output (about 70 ps at SS), the buffering to the east edge and the
setup uncertainty, so the result register is placed near the east pins.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 stripes, M7 straps, and M8 and M9
straps that stand for the chip's grid over the block. The macros carry their
supply on M4 strips, which are strapped on M5. For the static drop
analysis each rail's bumps lie on a 50 um pitch over the block, taken as pad
footprints on the M9 straps, with 5 mW for each window macro and 4 mW for
each original macro at one access per cycle. The 3% limit covers the chip
grid over the block and the block's own grid together. The integration
notes state the bump rule that the chip must meet and share the 3% between
the two.
