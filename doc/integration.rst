Capelin-RPE integration notes
=============================

Capelin-RPE is hardened as one flat block, ``rpe``, with no level below it.
You integrate it from its hand-off views and these notes. The ports and
their fields are in the interface document, and the clocks and port budgets
in the specification (sections Clocks and resets, and Port budgets). Every
figure below names the run or the source that produced it.

Hand-off views
--------------

``make views`` writes every view into ``build/rpe/views/`` from the final
database, its DEF and its SPEF (``build/rpe/final/``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - Layout
     - ``rpe.gds``
     - The final DEF streamed with the platform's layer map and merged with
       the kit's cell layouts
   * - Abstract
     - ``rpe.lef``
     - Class ``BLOCK``, 173.664 x 231.12 um, signal pins on the edges,
       VDD and VSS pins on the M9 straps, obstructions over the whole die
       on M1 to M9
   * - Timing at SS
     - ``rpe_SS.lib``
     - Functional mode at the slow corner (0.63 V, 100 C)
   * - Timing at FF
     - ``rpe_FF.lib``
     - Functional mode at the fast corner
   * - Netlist
     - ``rpe.v``
     - The final netlist with the scan chains stitched, without fill and
       tap cells
   * - Parasitics
     - ``rpe.spef``
     - One extraction with the platform's rules, read at both corners,
       because the kit has one rule set
   * - Constraints
     - ``rpe_func.sdc``, ``rpe_shift.sdc``
     - Each mode's constraints read on the final layout and written with
       every port budget resolved to a number and a reference pin

The abstract and both Liberty views are committed as ``views/rpe.lef``,
``views/rpe_SS.lib`` and ``views/rpe_FF.lib``, made by ``make views`` at
commit e2eea56 from the layout of run m4 and committed at d9bb071. Sign-off
compares each of them with the file that ``make views`` builds, so a
committed view that no longer matches the layout fails sign-off. The
sign-off of run m4 passed this ``rebuilt`` check, with the abstract equal
and no entry of either Liberty view different, and ended in ``SIGNOFF
PASS``. The GDS, netlist, SPEF and SDC are not committed, and you rebuild
them with ``make views``.

The kit ships no layout of its ``fakeram_256x128`` and ``fakeram7_64x256``
macros, so the eight macros are empty cells in the GDS. The chip's
stream-out must supply their layout.

Each Liberty view is written by OpenSTA's ``write_timing_model`` in an
OpenROAD session that loads its corner alone, so the fast view never
carries slow-corner delays. The constraints behind the views hold
``scan_en`` and ``scan_mode`` at 0 and leave out ``set_driving_cell``, so
the models cover functional mode only, and the clock port's driver is not
counted into every arc. Every arc counts from the block's clock pin and
therefore includes the block's own insertion delay. For shift-mode timing,
time the netlist with its SPEF and ``rpe_shift.sdc``. The two SDC views
refer to pins inside the block and serve that flat timing alone.

``make check-views`` reads the views back with ``tests/views/run.sh``
(verification document, section View read-back). It holds the abstract to
the frozen die, the pin sides, layers and bit order of the floorplan, the
netlist's ports, the M9 supply pins and the obstructions. It then times
each Liberty view at its own corner in a wrapper and compares it port by
port with the flat block, netlist and SPEF, with the derates and drivers
set aside. Every port's worst setup and hold slack must agree within 2 ps.

Limits of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two properties of ``write_timing_model`` make a model optimistic against
the block's sign-off:

- It leaves out the SDC's derates, so the 5% OCV on cells and nets (10% on
  the macros) is in no arc. A port's setup slack read from a model
  therefore exceeds the block's sign-off slack.
- Each output has one clock-to-output arc, the latest. Output hold read
  from a model counts from the latest arrival instead of the earliest, and
  is optimistic by the spread between the two.

On the final layout of run m4 (``tests/views/run.sh`` in its sign-off),
the model's input setup slack exceeded the sign-off slack by up to 54.0 ps
at SS (``job_valid``) and 32.8 ps at FF (``fill_valid``). Its output hold
slack exceeded the sign-off slack by up to 221.8 ps at SS and 112.0 ps at
FF (``job_ready``), of which the single clock-to-output arc accounts for up
to 213.6 ps at SS and 107.8 ps at FF. ``make check-views`` prints these
figures for the views at hand, on its lines that begin with
``views: note``.

The block's own sign-off holds every port to the specification's outside
budgets with OCV at both corners. If your side of each path meets the
outside budgets below, you need no margin for the block's side. Where you
time through a model instead, either time the boundary paths flat with
``rpe.v``, ``rpe.spef`` and your derates, or take from every setup and
hold slack that you read from a model at least the figures that ``make
check-views`` printed for those views.

Clocks and port budgets
-----------------------

The port budgets count from the mean clock arrival at the registers of
each clock, and sign-off holds every register on the ``core_clk`` ports
(1,267 of them) within 5% of the period (45.45 ps) of that mean at every
corner. Balance the chip's tree so that the registers on the far side of
each core port are clocked at the arrival at the ``core_clk`` pin plus
this mean.

.. list-table:: ``core_clk`` arrival at the registers, ps, sign-off of run m4
   :header-rows: 1

   * - Corner
     - Mean over the registers
     - Port register farthest from the mean
     - Its arrival
     - Distance
   * - SS
     - 292.6
     - ``intake.refs1[499]_reg``
     - 264.9
     - 27.8
   * - TT
     - 228.0
     - ``fill.row[193]_reg``
     - 256.4
     - 28.4
   * - FF
     - 194.2
     - ``fill.row[183]_reg``
     - 224.6
     - 30.4

A chip tree balanced to the arrivals of release 1.1 must be balanced again
to these.

The models carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``core_clk`` and ``ring_clk``. These are not the mean that the budgets
count from, so do not balance to them.

Across every register and macro clock pin, gated branches included, the
trees of the layout of run m4 span these arrivals (``tests/metrics/run.sh``
on its final database):

.. list-table:: Whole-tree arrival, ps, layout of run m4
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
   * - ``core_clk``
     - SS
     - 174.3
     - 358.5
   * - ``core_clk``
     - FF
     - 121.3
     - 245.6
   * - ``ring_clk``
     - SS
     - 126.2
     - 295.9
   * - ``ring_clk``
     - FF
     - 84.0
     - 199.3

``ring_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Its port
budgets also count from the mean arrival at the ring's port registers, but
its insertion delay is small against their 5 ns.

.. list-table:: Outside budgets in functional mode
   :header-rows: 1

   * - Edge
     - Inputs
     - Outputs
     - Clock
     - Outside delay, min and max
     - Left inside
   * - West
     - ``fill_valid``, ``fill_data``, ``req_ready``
     - ``req_valid``, ``req_data``
     - ``core_clk``
     - 0 and 364 ps
     - 545 ps
   * - North
     - ``job_valid``, ``job_first``, ``job_data``
     - ``job_ready``
     - ``core_clk``
     - 0 and 409 ps
     - 500 ps
   * - East
     - ``res_ready``
     - ``res_valid``, ``res_data``
     - ``core_clk``
     - 0 and 455 ps
     - 454 ps
   * - South
     - ``ring_in``, ``ring_shift``, ``ring_update``
     - ``ring_out``
     - ``ring_clk``
     - 0 and 5 ns
     - 5 ns

The same figures hold for inputs and outputs. The minimum of 0 ps means that
an input must not change before the mean arrival, and that an output can
change as early as the mean arrival. The budgets assume that every input,
clocks included, is driven by ``BUFx4_ASAP7_75t_L`` or a stronger cell, and
that no output is loaded with more than 5 fF on the west, north and east
edges or 10 fF on the south edge. The reset pins, ``scan_in`` and
``scan_out`` are bounded to one core period in functional mode and have no
other budget.

In shift mode every port has 5 ns of the 10 ns period. The ring ports,
``ring_rst_n``, ``scan_in[15]`` and ``scan_out[15]`` count from
``ring_clk``, and the rest from ``core_clk``.

Driving the ports
-----------------

While ``job_valid`` is low, ``job_first`` and ``job_data`` can carry any
value and can change in every cycle. While ``fill_valid`` is low,
``fill_data`` can do the same. The block ignores them in those cycles, so
the upstream needs to hold nothing. Holding them still saves the power of
the port logic behind them (see Power below).

The fill bus has no back-pressure. The interpolator must send each row of
an accepted request once, and the last row within 512 ``core_clk`` cycles
of the request's acceptance. ``res_valid`` stays high with ``res_data``
constant until the result is taken. ``scan_en`` and ``scan_mode`` must be
low in functional operation.

Configuration ring
------------------

The ring is a 191-bit chain on ``ring_clk`` (interface document, section
Configuration ring). You program it in three steps:

1. Hold ``ring_shift`` high for 191 ``ring_clk`` edges and present bit 0
   first on ``ring_in``. ``ring_out`` shows the chain's bit 0, so the old
   contents come out in the same order while the new ones go in.
2. Drop ``ring_shift``, then raise ``ring_update``. The first edge at which
   ``ring_update`` is high after a low one copies bits 189 to 0 into the
   shadow and starts the transfer, and the core has the new configuration
   within 3 ``ring_clk`` periods. ``ring_shift`` and ``ring_update`` must
   never be high in the same cycle.
3. To read back, shift 191 bits again and write the same values. Bit 190
   is set when an update was ignored because a transfer was still in
   progress. Write 0 into it to clear it.

Updates at least 6 ``ring_clk`` periods apart are accepted. After a core
release the core's fetch takes the ring like an update made when
``job_ready`` rises, and an update while a transfer waits for a core in
reset is ignored. Read bit 190 back after each update to see that it was
taken. The read-back shows the chain, not the core's configuration, so the
limits that the core applies on the way in (a survivor count of 0 taken as
1, a step limit above 4 taken as 4) do not appear. A job runs under the
configuration that was current when its beat 0 was accepted, so an update
never changes a job in flight.

``ring_clk`` can stop while neither reset is asserted. An update sampled
before the stop still lands, and the core's fetch after a core release
waits until the clock runs again.

Resets
------

Each reset pin passes through a two-stage synchronizer on its own clock,
for both assertion and release. Both clocks must therefore run while a
reset is asserted, and each reset must be held for at least 8 cycles of
its clock. The edges at which the ports and the logic of a domain enter and
leave reset are given in the interface document, section Resets. In
functional mode the reset pins are asynchronous, and their hold is not
checked.

At power-up, assert both resets with both clocks running, release
``ring_rst_n``, program the ring and update it, then release
``core_rst_n``. The core then starts with your configuration. The
transfer of that update waits for the core's release, and any further
update until then is ignored and sets bit 190. At its release the core
acknowledges the waiting transfer without taking it, and its own fetch then
brings your configuration within the time given for ``job_ready`` below.
If you release the core first, it starts with the reset values of the ring,
and your update takes effect for the jobs whose beat 0 is accepted after it
lands.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the job queue, the search, the results and every
outstanding request, so jobs and results in flight are lost and must be
sent again. It also clears the core's configuration. On release the core
asks the ring for its shadow. If the shadow has been updated since the last
ring reset, the core loads it, with the limits above, and otherwise it
loads the reset values. The ring answers only while ``ring_clk`` runs and
the ring is out of reset. An update that meets this transfer is ignored
and sets bit 190, like any update during a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset
     - After the release
   * - ``job_ready``
     - Low
     - Rises once the configuration has landed, within 8 ``ring_clk``
       periods of the core's release, or of the ring's release if that is
       later. The intake drops beats until one with ``job_first`` high.
   * - ``req_valid``
     - Low
     - Stays low until ``fill_valid`` has been low for 512 consecutive
       cycles, and then until a job has been ranked
   * - ``req_data``
     - Keeps the value it has after the third edge after the pin falls,
       unknown after power-up
     - Valid only with ``req_valid``
   * - ``res_valid``
     - Low, and a waiting result is lost
     - Low until the first new job's result
   * - ``res_data``
     - Keeps the value it has after the third edge after the pin falls,
       unknown after power-up
     - Valid only with ``res_valid``
   * - ``fill_valid``, ``fill_data``
     - Rows are dropped from the third edge after the pin falls
     - A row is written only when its tag matches an outstanding request,
       so rows of requests lost in the reset are dropped
   * - ``job_valid``, ``req_ready``, ``res_ready``
     - Ignored
     - Taken as usual

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset sets the chain to its reset values (interface document,
section Configuration ring), clears the shadow's valid flag and any
transfer in progress, and keeps the shadow. The core, its configuration and
every job are untouched. From the third edge after the pin falls,
``ring_out`` shows 0, and ``ring_shift`` and ``ring_update`` are ignored
until the ring leaves reset. A transfer interrupted by a ring reset lands
whole or not at all, because the core takes the shadow and its flag only on
a request that rises while the core is out of reset, and the ring changes
neither of them around that capture.

Because the flag is cleared, a core reset that follows a ring reset loads
the reset values, not the configuration in use. After every ring reset,
program the ring and update it before the next core reset.

Test mode
---------

The block has 16 scan chains. ``scan_mode`` is held high for the whole
test, and bypasses both reset synchronizers, so each domain's logic takes
its reset straight from its pin. The reset of ``job_ready``, ``req_valid``
and ``res_valid`` still comes from the synchronizer's second stage.
``scan_en`` high shifts the chains and opens every
clock gate through its test enable. With ``scan_en`` low the gates follow
their functional enables. Both clocks shift at 100 MHz, the period of the
shift-mode constraints. Sign-off times functional mode (both pins low) and
shift mode (both high), and no separate capture mode.

.. list-table:: Scan chains, run s2
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 0 to 14
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to
       ``scan_out[14]``
     - 784 or 785 flops
   * - 15
     - ``ring_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 389 flops

Run s2 had 12,151 scan flops (``tests/scan/run.sh`` on the final database
of run e4). The four reset synchronizer flops have no scan, and the eight
macros are on no chain. The ``core_clk`` flops are ordered by clock-gate
domain and by placement, then cut into 15 chains of equal length.

The kit's scan flop has only an inverted output, so every stage inverts and
a chain of odd length returns its pattern inverted. The placement stage
records each chain's clock, length and inversion, and every flop in order,
in ``build/rpe/place/scan_chains.txt``. Your pattern generation needs that
record with ``rpe.v``.

Power
-----

Power is measured by ``tests/power/run.sh`` on the final database with its
SPEF, at TT, from the activity of the testbench on the final netlist
(verification document, section Power at idle and partial load). This
command rebuilds every figure below:

::

   tests/power/run.sh --spef build/rpe/final/rpe_final.spef --groups build/rpe/final/rpe_final.odb

Each figure comes from a window of one bench run. The window lengths are
the bench's own, the same on the RTL and on every netlist of it.

.. list-table:: Activity
   :header-rows: 1

   * - Load
     - Bench run
     - Window
     - Core cycles
   * - Full load
     - ``test=workload``, the sustained workload (24 jobs, three survivors,
       step limit 4, early exit off)
     - From the fourth result taken to the last
     - 14,792
   * - Partial load
     - ``test=partial``, one job per 2,240 cycles, early exit on (8 jobs)
     - From beat 0 of the first job to beat 0 of the last
     - 15,680
   * - Idle
     - ``test=idle``, no job and a quiet ring, with new random words on the
       job and fill buses in every cycle
     - From four ``ring_clk`` periods after the configuration update
     - 18,000
   * - Idle, buses still
     - ``test=idle +still_buses`` (run ``idle_still``), the buses held at
       their last value
     - As idle
     - 18,000

.. list-table:: Power at TT, mW, layout of run m4
   :header-rows: 1

   * - Load
     - Clock
     - Registers
     - Combinational
     - Macros (estimate)
     - Of which leakage
     - Standard cells
     - Share of full load
   * - Full load
     - 9.10
     - 11.69
     - 11.04
     - 24.72
     - 0.12
     - 31.84
     - 100.00%
   * - Partial load
     - 3.42
     - 3.00
     - 3.15
     - 8.42
     - 0.13
     - 9.57
     - 30.05%
   * - Idle
     - 1.54
     - 0.18
     - 0.47
     - 1.03
     - 0.16
     - 2.19
     - 6.88%
   * - Idle, buses still
     - 1.54
     - 0.18
     - 0.08
     - 1.03
     - 0.16
     - 1.80
     - 5.64%

The figures come from ``tests/power/run.sh --groups --spef
build/rpe/final/rpe_final.spef build/rpe/final/rpe_final.odb`` on the final
database of run m4 (layout built at commit e2eea56), which took
3,026 s. Standard-cell power is the sum of the clock, register and
combinational groups, and the leakage column is the part of it that the
timer reports as leakage. The specification limits idle standard-cell power
to 14% of full load and partial-load power to 48%. On this layout idle is
6.88% and partial load 30.05%, so both limits are met. The ungated
``core_clk`` tree takes 1.63 mW of idle (74.7%), most of it in its
balancing buffers (``clock_pad*``, 490 cells, 0.89 mW, 40.5% of idle) and
its leaf buffers (``clkbuf_leaf*``, 58 cells, 0.37 mW). The next largest
idle parts are the input buffers of the fill and job ports (0.16 mW and
0.15 mW).

The macros have a typical view only, so the macro column is an estimate.
The sign-off of run m4 reported 88.73 mW for the workload at TT, of which
60.55 mW in the macros and 8.33 mW in the clock network, from its own
simulation of the workload on the final netlist.

The idle run changes the job and fill buses in every cycle, as the
interface allows, so its figure includes the port logic behind them. The
``idle_still`` run gives the idle power of an upstream that holds its buses
still while their valid is low.

Supply and bumps
----------------

The block's M8 and M9 straps stand for the chip's grid over the block, and
the chip connects to them. The abstract gives their places as the VDD and
VSS pins on M9.

.. list-table:: Straps (``flow/setup.tcl``)
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - VDD to VSS spacing
     - Pitch of each rail
   * - M8
     - Horizontal
     - 1.6 um
     - 0.4 um
     - 12.6 um
   * - M9
     - Vertical
     - 1.6 um
     - 0.4 um
     - 12.6 um

The chip must place the bumps of each rail on a square pitch of 50 um over
the block, never wider than 55 um in either direction, with the VSS array
offset by half a pitch diagonally from the VDD array. Each bump's pad, 16 um
square, must land on the M9 straps of its rail. At 50 um, 15 bumps of each
rail fall on the block, and at 55 um 12 (``signoff/rpe.bumps50.toml`` and
``signoff/rpe.bumps55.toml``).

Static drop budget
------------------

The specification allows 3% of the supply (21 mV at 0.7 V) of static drop on
each rail, from the bump to the cells. The chip grid and the block share it
as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Measured by
   * - Chip grid: bump, pad footprint and M9 straps
     - 1.5%
     - The difference between the two runs below
   * - Block grid: from the M9 straps to the cells
     - 1.5%
     - The sign-off drop check fed over the whole M9 straps
       (``-D feed=straps``)
   * - Whole path
     - 3%
     - The sign-off drop check fed at the bumps' pad footprints
       (``-D feed=bumps50``, and ``bumps55`` at the widest pitch)

``flow/bumps.tcl`` (``make bumps``) writes the feed points of each pitch
into ``signoff/rpe.bumps50.toml`` and ``signoff/rpe.bumps55.toml``, one point
every 2 um of strap under each pad. Every analysis uses the workload's
activity, 5 mW for each window macro and 4 mW for each original macro.

.. list-table::
   :header-rows: 1

   * - Feed
     - VDD
     - VSS
     - Run
   * - Bumps at 50 um
     - 1.31%
     - 1.26%
     - m4
   * - Bumps at 55 um
     - 2.03%
     - 1.60%
     - m4
   * - M9 straps (block alone)
     - 1.12%
     - 0.63%
     - m4

On the layout of run m4 the block's own share, fed over the straps, is at
most 1.12%, within its 1.5%. The chip grid's share, the difference between
the bump runs and the strap run, is at most 0.63% at the nominal pitch
(VSS) and 0.97% at the widest (VSS), within its 1.5%. The whole path stays
at most 2.03%, against the 3% limit.
