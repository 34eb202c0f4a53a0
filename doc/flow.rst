Capelin-RPE implementation flow
===============================

The block is implemented flat on ASAP7 by a small Tcl flow in ``flow/``,
driven by ``make``. Each stage from synthesis to ``final`` reads the result
of the stage before it and writes its own, ``build/rpe/STAGE/rpe_STAGE.odb``,
together with its log and reports. The settings of every stage are in
``flow/setup.tcl``, and the constraints of the two modes are
``sdc/rpe_func.sdc`` and ``sdc/rpe_shift.sdc``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
     - Work
   * - ``synth``
     - ``flow/synth.tcl`` (Yosys)
     - ``rpe_synth.v``
     - Flat synthesis, leaf clock gates, flop mapping
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/scan.tcl``
     - ``rpe_floorplan.odb``
     - Scan flops, core size, macro rows, taps, channel blockages, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``rpe_pdn.odb``
     - Power grid and its connectivity check
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan.tcl``
     - ``rpe_place.odb``
     - Global placement, scan chains, repair, legalization, checks
   * - ``clock``
     - ``flow/clock.tcl``, ``flow/shift_hold.tcl``
     - ``rpe_clock.odb``
     - Root gates at the clock pin, large gates split, clock trees of SLVT
       stages over LVT leaf buffers, far sinks buffered, branches balanced,
       functional repair, shift-mode hold
   * - ``route``
     - ``flow/route.tcl``
     - ``rpe_route.odb``
     - Global route, repair with a 5% slew margin, incremental global route,
       fill, detailed route, antenna check and jumper repair
   * - ``eco``
     - ``flow/eco_extract.tcl``, ``flow/eco_repair.tcl``,
       ``flow/eco_route.tcl``
     - ``rpe_eco.odb``
     - Routed parasitics, repair of each mode with them, then the touched
       nets routed again, or the whole block when the routed database reads
       back with router violations
   * - ``swap``
     - ``flow/eco_swap.tcl``
     - ``rpe_swap_shift.odb``
     - Threshold-voltage swaps on the routed database, one session a mode,
       with no wire change
   * - ``final``
     - ``flow/finish.tcl``
     - ``rpe_final.odb``, ``.def``, ``.v``, ``.spef``, ``.sdc``
     - Supply connection, database, DEF, netlist without fill and taps,
       extracted SPEF, SDC, timing report and figures
   * - ``gds``
     - ``flow/stream.py`` (KLayout)
     - ``build/rpe/final/rpe_final.gds``
     - DEF streamed with the platform's layer map and merged with the kit's
       cell layouts
   * - ``views``
     - ``flow/views.tcl``
     - ``build/rpe/views/``: ``rpe.lef``, ``rpe_SS.lib``, ``rpe_FF.lib``
     - Liberty at SS and FF, one corner per OpenROAD session, and the LEF
       abstract from the slow session
   * - ``bumps``
     - ``flow/bumps.tcl``
     - ``signoff/rpe.bumps50.toml``, ``signoff/rpe.bumps55.toml``
     - Feed points of the static drop analysis at the nominal and the widest
       bump pitch
   * - ``signoff``
     - ``Makefile``
     - ``build/signoff/full``, ``build/signoff/ir-wide``,
       ``build/signoff/ir-straps``, ``build/checks``
     - The whole sign-off run with ``--record``, the drop check at the widest
       pitch and with the straps fed, and the project's own scripts

A result named without a folder is in ``build/rpe/STAGE``.

You run the flow from the repository root, for example ``make place``.
``make`` with no target builds through placement, and ``make cts`` is the
same as ``make clock``. The flow uses ``RPE_THREADS`` threads (8 unless you
set it). Each stage from synthesis to ``final`` keeps a stamp with the
SHA-256 of its scripts, its sources and the previous stage's result, and
rewrites the stamp only when a hash differs. A stage is therefore redone
when the content of one of its inputs changes, and a file that is only
touched starts nothing. A comment change in the RTL reruns synthesis, which
writes the same netlist, so the floorplan is kept. The GDS and the views
follow the final database by file date. ``make bumps`` reads the power grid
database alone, and its files are committed, so you run it only after a
change to the grid or to the bump rules.

On 8 threads, synthesis takes about 30 s, the floorplan 5 s, the power grid
45 s, placement 6 minutes (4 of them in timing-driven global placement) and
the clock tree 5 minutes. Detailed routing takes about 75 minutes (run r2).

``make check-floorplan`` holds the placed database and the flow settings to
the floorplan and scan targets, ``make signoff-ci`` runs the sign-off parts
of CI, and ``make ci`` runs ``.ci/run``. ``make picture`` draws
``doc/rpe_layout.png`` from the GDS, and ``make place-picture`` draws
``doc/rpe_place.png`` from the placed database.

Synthesis
---------

Yosys reads the RTL files of ``design.json`` and the kit's LVT Liberty at the
slow corner, with the macros and the clock gate as black boxes. The design is
flattened. Wide adders use Kogge-Stone carry networks, and Yosys maps no
adder to the kit's full-adder cell. ABC maps all logic with its delay script
and a 909 ps target.

Every synchronous reset is folded into its register's enable, and every
enable that serves at least two flops gets a leaf clock gate
(``ICGx1_ASAP7_75t_L``) before the flops are mapped. The gate's test enable
is tied low here and moved to ``scan_en`` by the scan step. Flops are mapped
to ``DFFHQNx1_ASAP7_75t_L`` alone, because its scan twin
``SDFHx1_ASAP7_75t_L`` has the same ``CLK``, ``D`` and ``QN`` pins. Each
register's own output wire is marked before flattening, so that every flop
is named after its RTL register bit (``ring.shadow_reg[5]_reg``) and not
after another name of the same net.

.. list-table:: Synthesis with ``ENGINES`` = 4
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Flops (``DFFHQNx1``)
     - 12,155
     - 3,540.0
   * - Clock gates (``ICGx1``), leaf and root
     - 113
     - 29.7
   * - Full adder and majority cells
     - 3,105
     - 407.4
   * - XOR and XNOR
     - 8,564
     - 1,376.0
   * - Other logic
     - 19,490
     - 2,066.8
   * - Inverters
     - 5,856
     - 256.1
   * - Buffers
     - 3,487
     - 254.3
   * - Ties, one for each constant pin
     - 380
     - 16.6
   * - Total standard cells
     - 53,150
     - 7,947.0

Every cell is LVT. Of the 12,155 flops, 11,916 (98.0%) are behind a clock
gate, counting the root gates of the engine and buffer trees. The floorplan
stage removes the 111 ties that the leaf gates' test enables no longer need.

Floorplan
---------

The floorplan stage first swaps every flop for its scan flop (see Scan
below). The die and core are fixed figures in ``flow/setup.tcl``
(``core_width``, ``core_height``, ``die_margin``), frozen with the RTL, so
that no synthesis or ECO change can move the outline. The stage only
reports the utilization that the netlist gives the fixed core, and ``make
check-floorplan`` fails when the placed die or core differs from them by
one database unit. The figures were derived at RTL freeze from the cell
and macro areas:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Standard-cell area with scan
     - from the netlist, 12,151 flops at 0.3645 um2
     - 8,830 um2
   * - Macro area
     - 6 x 16.72 x 84 + 2 x 33.25 x 46.8
     - 11,539 um2
   * - Core area
     - (cells + macros) / 0.52
     - 39,171 um2
   * - Core width
     - square root of area x 3 / 4, up to a multiple of 0.432 um
     - 171.504 um
   * - Core height
     - width x 4 / 3, up to a multiple of 0.54 um (two rows)
     - 228.960 um
   * - Channel
     - (width - 3 x 16.72 - 33.25) / 4
     - 22.02 um
   * - Lane band
     - height - 2 x 84, less one M4 pitch at most
     - 60.94 um
   * - Die
     - core and 1.08 um (four rows) on every side
     - 173.664 x 231.120 um

The rounding of width and height left the starting utilization at 51.9%
at RTL freeze. The die, 40,137.2 um2, is the specification's outline goal
(``die_area_um2``).

List 0 and ``O_0`` form the north row and list 1 and ``O_1`` the south row.
Each row starts with a channel at the west edge, followed by ``W_0``, a
channel, ``W_1``, a channel, ``W_2``, a channel and the original macro
flush with the east edge. All pins of a macro lie on its west edge on M4, so
every channel serves exactly one macro's pins. The north row is placed R0
and the south row MX, which keeps the pins west. The north row's origin is
rounded down to the M4 pitch so that the pins sit on tracks, and the row ends
24 nm below the core edge.

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
   * - ``W0_0``, ``W0_1``, ``W0_2``
     - R0
     - (23.104, 146.016), (61.847, 146.016), (100.590, 146.016)
   * - ``O_0``
     - R0
     - (139.334, 183.216)
   * - ``W1_0``, ``W1_1``, ``W1_2``
     - MX
     - (23.104, 1.080), (61.847, 1.080), (100.590, 1.080)
   * - ``O_1``
     - MX
     - (139.334, 1.080)

The rows are cut 1 um around every macro, so no cell touches a macro.
Global placement sees each channel beside a macro as a partial blockage of
50%, which leaves room for the macro's pin nets, read registers and hold
buffers. The blockages are soft, because the legalizer takes every blockage
as full and otherwise fails on the cells that global placement put there.
Taps (``TAPCELL_ASAP7_75t_L``) are placed every 25 um, and every row segment,
the short ones in the channels included, ends in a tap on both sides.

Pins are placed in bit order, 0.192 um apart, alternating between two
layers, each group centred on the logic that it serves:

.. list-table:: Pins
   :header-rows: 1

   * - Group
     - Edge
     - Layers
     - Centre
   * - ``fill_*``, then ``req_*`` above it
     - West
     - M4, M6
     - Together on the core's mid-height
   * - ``job_*``
     - North
     - M5, M7
     - Middle channel (between ``W0_1`` and ``W0_2``)
   * - ``res_*``
     - East
     - M4, M6
     - Core mid-height
   * - ``ring_*``
     - South
     - M5, M7
     - Second channel
   * - ``core_clk``, ``core_rst_n``
     - South
     - M5, M7
     - Middle channel
   * - ``scan_*``
     - South
     - M5, M7
     - Fourth channel

Power grid
----------

Supply uses M1, M2 and M5 to M9, and signals stay on M2 to M7. M8 and M9
stand for the chip's grid over the block, and the block's supply pins are
its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails on every row
     - 0.018
     - 0.54
   * - M5
     - Stripes
     - 0.120
     - 5.4
   * - M6
     - Stripes
     - 0.288
     - 5.4
   * - M7
     - Straps
     - 0.544
     - 10.8
   * - M8, M9
     - Straps for the chip grid
     - 1.600
     - 12.6
   * - M5 over macros
     - Straps on the macros' M4 supply strips
     - 0.120
     - 1.056

The macros carry their supply on horizontal M4 strips every 0.768 um. Their
own grid straps these on M5 at 1.056 um, because the core's 5.4 um pitch
leaves too few cuts for 5 mW a macro. The vias between M6 and M7 use a cut
pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because the
generator's default spacing breaks the kit's cut spacing rules there.
``check_power_grid`` must pass on VDD and VSS, or the stage stops.

Placement
---------

Global placement is timing-driven, with the functional constraints at the
slow corner and a target density of 0.56. The cell area of the lane band,
between the two macro rows, is then measured, and the stage stops above 60%.
The scan chains are stitched next, on the global placement. Ports are
buffered, slew, capacitance and fanout are repaired, and the cells are
legalized.

Note that ``buffer_ports`` and ``repair_design`` pass over an input that case
analysis holds. Both modes hold ``scan_mode``, so on the layouts up to run
s5 its port drove its five loads, 145 um away, with no buffer, and their
slew came to 329.7 ps at SS against the 320 ps limit. The stage therefore
frees ``scan_mode`` for those two commands and reads the constraints again
after them, and it stops unless the port then drives its input buffer
alone. The ECO round's functional repair frees it in the same way.
``scan_en`` is held in both modes as well. Its net is buffered and repaired
by the clock stage's shift session, which frees it.

The stage then stops on an illegal macro (unplaced, off the manufacturing
grid, outside the core or overlapping another), on a supply pin left off its
net or a grid that ``check_power_grid`` rejects, and on any endpoint that is
untimed in both modes. The constraints are read with every timer warning
taken as an error, so a name that matches nothing stops the flow.

.. list-table:: Placement results
   :header-rows: 1

   * - Figure
     - Value
   * - Lane band density after global placement
     - 50.2%
   * - Lane band density after legalization
     - 50.6%
   * - Setup WNS, functional mode, slow corner, ideal clocks
     - +15.8 ps
   * - Setup TNS
     - 0 ps

The least slack at placement is on the cost compare's penalty registers
(``cost_compare.penalty_bits``) and on the step scheduler's read addresses
(``scheduler.rd_addr0`` and ``rd_addr1``), which close the step loop of the
specification, section Search pipeline.

Scan
----

Every flop is swapped for ``SDFHx1_ASAP7_75t_L`` except the four flops of the
two reset synchronizers. These are found by structure: a flop whose input
comes straight from a reset port, or from such a flop. Every scan flop's
``SE`` and every clock gate's test enable go to ``scan_en``.

After global placement, the ``core_clk`` flops are ordered by clock domain.
The ungated flops come first, then the flops of each clock gate together,
shallow gates before deep ones. Inside a domain the order runs up one
column 10 um wide and down the next. The order is then cut into 15 chains
of equal length, so neighbours in a chain share a clock branch and
shift-mode hold sees the skew between branches only where one domain ends
and the next begins. Chain 15 holds the ``ring_clk`` flops in the same
order. A flop belongs to the clock port found behind its clock gates. No
chain ends on the first stage of a synchronizer (a flop fed straight from a
flop of the other clock). Because ``SDFHx1`` has only ``QN``, every stage
inverts. ``build/rpe/place/scan_chains.txt`` records each chain's clock,
length and output inversion, and then every flop in order with its
inversion relative to ``scan_in``, for the scan flush simulation.

Constraints
-----------

The SDC files are in ps and fF, the units of the kit's Liberty. Port budgets
count from the mean clock arrival at the registers (``at_mean_arrival``), and
the flow reads the constraints again after the clock tree with
``clock_tree_built`` set.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Uncertainty setup, hold
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps

.. list-table:: Ports in functional mode
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input and output delay (max)
   * - West
     - ``fill_valid``, ``fill_data``, ``req_ready``, ``req_valid``, ``req_data``
     - ``core_clk``
     - 364 ps
   * - North
     - ``job_valid``, ``job_first``, ``job_data``, ``job_ready``
     - ``core_clk``
     - 409 ps
   * - East
     - ``res_ready``, ``res_valid``, ``res_data``
     - ``core_clk``
     - 455 ps
   * - South
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - 5 ns

In shift mode every port has 5 ns, against ``ring_clk`` for the ring ports,
``ring_rst_n``, ``scan_in[15]`` and ``scan_out[15]``, and against
``core_clk`` for the rest. The reset pins are timed there as ordinary
inputs, because ``scan_mode`` bypasses their synchronizers. ``job_ready``,
``req_valid`` and ``res_valid`` are gated from the core reset synchronizer's
second stage in every mode, so no path runs from a reset pin to an output
port (the specification, section Clocks and resets). Every input is driven
by ``BUFx4_ASAP7_75t_L``, clocks included. Outputs carry 5 fF on the west,
north and east edges and 10 fF elsewhere. Cells and nets are derated by 5%
early and late, and the macros by 10%, because their only view is typical.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``scan_en`` and ``scan_mode`` held at 0
     - Functional
     - Scan shift and the reset synchronizer bypass are off in functional use
   * - ``scan_en`` and ``scan_mode`` held at 1
     - Shift
     - Every clock gate is open and the reset synchronizers are bypassed
   * - ``set_max_delay`` of one core period, without clock latency, from
       ``scan_in`` and to ``scan_out``
     - Functional
     - The scan ports carry no data, and the specification gives them no
       functional budget
   * - ``set_max_delay`` of one core period and no hold check from
       ``core_rst_n`` and ``ring_rst_n``
     - Functional
     - Asynchronous pins that feed only the first stage of their reset
       synchronizer
   * - ``set_max_delay`` of one core period and no hold check from
       ``ring_clk`` to ``core_config.request_synchronizer.stage1_reg``
     - Both
     - Transfer request into the core's two-stage synchronizer
   * - ``set_max_delay`` of one core period and no hold check from
       ``ring.shadow_reg*`` and ``ring.flag_reg`` to ``core_clk``
     - Both
     - The shadow and its flag change only at a ring edge that takes an
       update, while the request is low, and at the edge that drops the
       request in a ring reset. The core takes them only on a rising
       synchronized request seen out of its own reset, at least seven core
       periods before the ring's next edge
   * - ``set_max_delay`` of one core period and no hold check from
       ``core_clk`` to ``ring.ack_synchronizer.stage1_reg`` and
       ``ring.fetch_synchronizer.stage1_reg``
     - Both
     - Acknowledge and fetch request into the ring's two-stage synchronizers

No clock group or full false path is used, so every crossing keeps a bound.

Clock tree
----------

``flow/clock.tcl`` builds the trees of ``core_clk`` and ``ring_clk`` on the
placed database, with the functional constraints at both corners. Clock
wires are estimated on M5, whose resistance is well below the platform's
clock wire figure. The tree is built of SLVT buffers and clock gates, and
the buffers that clock registers go back to LVT once it is built, so that
SLVT shortens the stages above the registers without carrying their
switching (see Latency below).

The two root gates, which feed the engine tree and the buffer tree, are
found as the clock gates on the ``core_clk`` port net whose outputs reach
other clock gates, and the stage stops unless there are exactly two. They
are placed beside the ``core_clk`` pin on the south edge, but the tree
builder moves every clock gate to the centre of the net that it drives, so
they end about 100 um up the die.

A leaf gate over many registers sits above a deep tree of its own, so its
clock pin is clocked well ahead of its registers and its enable loses that
time. Every leaf gate of more than ``clock_gate_split`` = 250 registers is
therefore split into as many copies as the limit requires, each with the
gate's clock, enable and test enable. The registers are halved along the
longer side of their bounding box, again and again, and each copy is placed
at the centre of its part. A cut along x alone had left one copy over
registers beside two macros 70 um apart. Every clock gate then becomes
``ICGx1_ASAP7_75t_SL``.

The macro clock pins are taken off their nets before the tree is built, and
the tree builder then runs with a ``BUFx12f`` root, ``BUFx4``, ``BUFx8`` and
``BUFx12f`` buffers, all SLVT, sink clustering, and without the clock gates'
insertion delay in the balancing, because its delay buffers lengthened every
branch to the deepest one. It adds no dummy loads: on release 1.1 it had
added 1,228, which the padding below makes needless. The root gates' clock
pins are then moved to the port net, ahead of the root tree, and the tree
buffers that fed them alone are removed.

The tree builder joins the sinks of its last level to the nearest branch
buffer however far they lie. On the first routed layout (run s1) one branch
buffer drove ten registers over 73 um of wire, and their clock pins slewed
106 ps at TT against the 60 ps limit. After the tree is built, every
register or clock gate more than ``clock_leaf_reach_um`` = 30 um from the
buffer or gate that drives its clock net therefore gets a ``BUFx8`` of its
own. The far sinks of a net are halved along the longer side of their box
until each group fits within the reach, and each group's buffer stands at
its centre. Trunk buffers are left where the tree builder spaced them.
Every buffer that drives a register's clock pin then goes back to LVT.

The branches are then balanced by padding. The registers behind one leaf
gate, or the ungated registers on one leaf net, form a group, and the 90th
percentile of the groups' mean late arrival at the slow corner is the
latency target. Each group at least 8 ps short of the target gets a chain of
``BUFx2`` pad buffers at its gate's clock pin or at its leaf net, at most 16
a pass. The first pass counts 28 ps a buffer, and the second corrects the
first with the delay per buffer that the first gave. ``BUFx2`` pads give
about 20 ps each at SS against 25 ps for ``BUFx4``, for three quarters of
the power (run c17). The two flops that drive the root gates' enables are
left early, because those enables are timed against the root gates' early
clock.

Each macro is hung back on the tree of its own gate, through a buffer of its
own beside the driver of the nearest net that is clocked early enough. A
macro's wire from the hanging buffer to its clock pin gets an SLVT
``BUFx8`` repeater every ``clock_macro_reach_um`` = 30 um as it is hung.
Left as one wire, it read 180 ps at FF in the placement estimate and 35 ps
less after routing (run r5), so the macro inputs got hold buffers for skew
that the routed layout did not have. A macro that comes out late, with its
repeaters, is moved to a net nearer the root and its repeaters are laid
again. An early macro is padded, so that each macro is clocked
``clock_macro_lead_ps`` = 40 ps ahead of the latency target. Clocking a
macro early spares the hold buffers that a late macro needs on every input
pin, and the address and data paths into the macros have the slack for it.

``build/rpe/clock/latency_groups_tree.rpt`` lists the mean latency of every
group before padding, with the buffers, clock gates and pads on the clock
path of its first register and that register's distance from the clock
pin. ``latency_groups.rpt`` lists every group and macro after balancing,
and ``rpe_clock_tree.odb`` is the tree before timing repair.

The stage then reads the constraints again with ``clock_tree_built`` set, so
that the port budgets count from the propagated mean arrival. It repairs
setup at the slow corner, then hold at the fast corner (see Hold repair
below), and legalizes. Last, ``flow/shift_hold.tcl`` reads the shift
constraints with ``scan_en`` free, because the timer passes no edge through
a clock gate whose test enable is held at 1. It buffers ``scan_en`` and the
other nets that functional mode holds constant and repairs hold in the same
way.

Latency
~~~~~~~

The latency that the tree can reach follows from the floorplan and the
kit. The clock pin sits at (89.5, 0) um on the south edge. The registers
lie 163 um from it on average and 248 um at most (run c17). The delays
below are the clock stage's estimate at SS:

- The port's wire to the root gates and to the root of the ungated tree,
  driven by the specified ``BUFx4``, with the root gate: 97 to 112 ps.
- A driven buffer stage: 30 to 40 ps on LVT, 24 to 34 ps on SLVT, and 50 to
  70 ps where a far-sink buffer drives 60 to 70 um of wire.
- A clock gate: about 25 ps on SLVT.
- Gate levels: a gated register has the root gate and its leaf gate above
  it; the tree builder, which splits every branch in two, puts two or three
  buffers above the leaf gate and two or three below it.

A gated register therefore needs about 100 + 3 x 30 + 25 + 3 x 30 = 305 ps
in the estimate with SLVT stages, and the farthest groups one stage more.
Release 1.1's tree, all LVT, balanced to 395.6 ps, and sign-off read its
port registers 13% earlier than the estimate (349.0 against 401.4 ps), so
a tree balanced at about 340 ps in the estimate reaches the aim of 300 ps
at sign-off. The target stays at the 90th percentile of the groups, which
the tree of run c22 puts at 341.0 ps with the port registers at 345.1 ps.
Attempts to shorten the structure itself (the root gates at the pin with
repeated trunks, larger root gates, wider sink clusters, gate trees
collapsed to two levels) all made it longer; they are recorded with runs
c11 to c18.

The port registers are balanced to their own mean within a 22 ps band,
half the 5% limit, because routing moved single registers by up to 20 ps
against the estimate; the tree leaves that group about 18 ps wide. An
early group gets pad buffers. A late group keeps its own leaf buffer,
which is made faster: an LVT leaf goes to SLVT, and an SLVT leaf moves one
stage up its branch, never across a clock gate, and only where no
register's clock slew then exceeds the worst before balancing (60.1 ps at
SS in the estimate). The registers never move onto the net above, which
drives buffers across the branch: eight port registers hung there in run
m2 read 159.2 ps of clock slew at TT against the 60 ps limit. In run m3
the stage made seven leaves SLVT and moved two up, and left the port
registers at a mean of 339.1 ps, the farthest 21.8 ps away. Each
hold class then takes the skew that its paths see in the tree, and the
hold repair below gives each pin its own need.

.. list-table:: Clock stage, functional mode, placement parasitics
   :header-rows: 1

   * - Figure
     - Release 1.1 (run m1)
     - Run c24
     - Run m2
     - Runs m3 and m4
   * - Latency target
     - 395.6 ps
     - 341.0 ps
     - 333.7 ps
     - 333.7 ps
   * - Port registers' mean arrival
     - 401.4 ps
     - 345.1 ps
     - 338.0 ps
     - 339.1 ps
   * - Setup WNS, slow corner
     - +8.5 ps
     - -0.8 ps
     - +7.1 ps
     - -3.9 ps
   * - Hold WNS
     - +9.7 ps
     - +10.0 ps
     - +9.6 ps
     - +9.6 ps
   * - Pad buffers
     - 701
     - 698
     - 634
     - 635
   * - Hold buffers, functional session
     - 5,756
     - 3,410
     - 3,409
     - 3,455

Hold repair
~~~~~~~~~~~

Hold is repaired first with runs of delay cells, each right ahead of one
failing register, clock-gate or macro data pin (``repair_hold_at_pins`` in
``flow/helpers.tcl``). Every cell of a run then delays only that pin's
paths, a core input's run stands after the gate that masks the bus with its
valid, so it stays still on idle bus words, and no path gets runs at two
points. The runs are made of the kit's ``HB4xp67`` to ``HB1xp67`` delay
cells, 31.6 to 12.5 ps at FF, chosen so that each pin ends with slack
between the hold margin and the margin plus ``hold_margin_step_ps`` = 6 ps,
one step of the cells; where no cell is short enough, one ``HB1xp67`` is
used. A run is cut to what the pin's setup slack at SS covers beyond the
setup margin. Up to three rounds run, each on fresh parasitics, and the
resizer's own hold repair then takes what setup left, at the same margin.
The same repair runs in the shift session, at the route stage and in the
ECO round, and after the resizer any pin that it left (RSZ-0064) gets a run
that setup does not limit.

Repair margins
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Used by
   * - ``setup_margin_ps``
     - 15 ps
     - Setup repair at the clock and route stages
   * - ``eco_setup_margin_ps``
     - 8 ps
     - Setup repair in the ECO round, on the routed parasitics, set in
       ``flow/eco_repair.tcl``
   * - ``hold_margin_ps``
     - 10 ps
     - Hold repair at the clock stage, in both modes, at the route stage and
       in the ECO round
   * - ``::rpe_input_hold_early``
     - 20 ps
     - Hold repair of the core data inputs in the ECO round, set by
       ``flow/eco_repair.tcl`` before it reads ``sdc/rpe_func.sdc``
   * - ``slew_margin_percent``
     - 5%
     - Electrical repair at the route stage, and the swap stage's slew
       rounds
   * - ``eco_slew_margin_percent``
     - 20%
     - Electrical repair in the ECO round, set in ``flow/eco_repair.tcl``

The ECO round repairs the core data inputs' hold as if they came 20 ps
early. Their budgets count from the register nearest the mean clock
arrival, which sign-off picks at each corner in a session of its own and
the flow once for both corners, so on the first routed layout (run s1)
sign-off read input hold up to 13 ps worse than the flow. The functional
SDC takes the margin in the same ``set_input_delay`` calls that give the
setup budgets, so that both keep one reference register; sign-off leaves
the variable unset and reads 0 ps. A 20 ps margin on every endpoint took
8,782 hold buffers (round e1 in ``runs/``).

The setup margin is derived from a comparison of the flow's own timing
with sign-off's, endpoint by endpoint, on the same layout.
``flow/setup_margin.py`` times the clock stage's database with placement
parasitics and the route stage's database with global routing again, each
through ``flow/compare_slack.tcl``, and joins them with sign-off's setup
slack in functional mode at SS by endpoint pin. Over the endpoints whose
sign-off slack is within 100 ps of sign-off's worst, it takes the flow's
slack less sign-off's, so that a positive figure means the flow was
optimistic::

   python3 flow/setup_margin.py --signoff SIGNOFF_FOLDER/timing/func/SS \
      --stage clock build/rpe/clock/rpe_clock.odb placement \
      --stage route build/rpe/route/rpe_route.odb global --out OUT

On the layout of run r5 and sign-off run s3 (771 near endpoints):

.. list-table::
   :header-rows: 1

   * - Stage
     - Median
     - 99th percentile
     - Worst
   * - Clock, placement parasitics
     - +4.5 ps
     - +37.5 ps
     - +83.8 ps
   * - Route, global routing
     - -9.9 ps
     - +3.9 ps
     - +19.3 ps

The route stage's view is the one that the last setup repair before
detailed routing works on. It was optimistic by at most 3.9 ps on 99% of
the near endpoints and by 19.3 ps on the worst. Run e4 had shown a further
11 ps lost where the ECO round rerouted the whole block. A margin of 15 ps
covers both the 99th percentile and that loss, and run s3 met setup at SS
with 9.3 ps to spare. The clock stage's estimate is too optimistic (38 ps
at the 99th percentile, mostly on long register paths) for its margin to
matter: the route stage repairs again. The port paths read 45 ps worse at
global route than at sign-off, because the route stage of run r5 picked the
budgets' reference register before any wire was estimated (see the record
of run e6). From commit 54dfde2 the route stage reads its constraints again
after each parasitics estimate, and the final stage after it reads the
extracted parasitics.

The ECO round repairs setup to 8 ps rather than 0 ps, because when the
routed database reads back with router violations the round routes the
whole block again after its edits (see ECO round), and the sign-off
command's notes on closing (section "asap7, at 20,000 cells and more")
give slack within 7 ps after such a reroute. In run e7 that did not hold:
hold repair left setup at +4.4 ps, under the margin, and the reroute lost
a further 9.2 ps (sign-off read -8.0 ps at SS in run s4). The
threshold-voltage swap stage after the round closes such a remainder
without new wires (run s5: +16.9 ps). In run e9 the whole-block reroute
cost hold instead: the round ended its repair at +10.0 ps of hold in both
modes and read -12.4 ps at FF after routing again, on six scan paths into
``SI`` pins, where the new wires and the rerouted clock nets moved the
arrivals; the swap stage's last resorts took that to +2.0 ps (run w2).

The hold margin is checked in the same way, one mode at a time.
``flow/hold_margin.py`` times each stage's database on hold paths
through ``flow/compare_slack.tcl``, with the mode's constraints as the flow
reads them, and joins the result with sign-off's hold slack at FF in that
mode by endpoint pin::

   python3 flow/hold_margin.py --mode func --signoff SIGNOFF_FOLDER/timing/func/FF \
      --stage clock build/rpe/clock/rpe_clock.odb placement \
      --stage route build/rpe/route/rpe_route.odb global \
      --stage eco build/rpe/route/rpe_route.odb build/rpe/eco/rpe_start.spef \
      --stage swap build/rpe/swap/rpe_swap_shift.odb build/rpe/eco/rpe_end.spef --out OUT

For scan shift, give ``--mode shift`` and the folder ``timing/shift/FF``.
The script takes the flow's slack less sign-off's over every endpoint that
both time, and again over the near endpoints, whose flow slack is at most
40 ps, because hold repair leaves its endpoints close to its margin. On
release 1.1's final layout, rebuilt at commit ca75d8a (run r11), against
a timing-only sign-off run on it (hold +2.0 ps at FF in both modes, as in
run m1), every one of the 25,674 functional and 25,708 shift endpoints
matched:

.. list-table:: Flow's hold slack less sign-off's, near endpoints, FF
   :header-rows: 1

   * - Stage's view
     - p99, func / shift
     - Worst, func / shift
     - Worst endpoint
   * - Clock, placement parasitics
     - +7.8 / +7.8 ps
     - +27.7 / +30.2 ps
     - ``intake.staging[26]_reg/D``
   * - Route, global routing
     - +8.4 / +8.4 ps
     - +29.5 / +26.0 ps
     - ``intake.staging[26]_reg/D``, ``intake.staging[20]_reg/D``
   * - ECO round, routed parasitics before its reroute
     - +7.1 / +7.1 ps
     - +25.5 / +26.5 ps
     - ``intake.staging[20]_reg/D``
   * - Swaps, the ECO round's end parasitics
     - +0.0 / +2.1 ps
     - +0.0 / +2.1 ps
     - ``fill.row[256]_reg/D`` and others

The swap stage's view is sign-off's to within 2.1 ps, so its floor is
3 + 2.1 = 5.1 ps. For the other stages the worst endpoint reads 22 to
30 ps more than sign-off, on core-input registers, whose budgets count from
a reference register that each session picks for itself, and on register
paths too (``fanout.engine_operands[1].original_operand[271]_reg/D``
+25.1 ps from the clock stage, ``intake.staging[118]_reg/SI`` +22.7 ps
from the ECO round through its whole-block reroute), while 99% of the near
endpoints read at most 8.4 ps more. A margin of 31 ps at the clock stage,
the worst of both modes, was tried on the tree of run c24: the stage put
18,376 delay cells on 15,772 pins and ended at setup -20.5 ps. A margin set
by the worst endpoint is therefore not used. The stages keep 10 ps, the
ECO round's core inputs their 20 ps on top, and the swap stage closes what
the reroute leaves; the outliers' causes are open (see the README).

Repair after routing keeps 5% below the slew limit, because on the first
routed layout sign-off's extraction read 12 pins 1% over the limit that the flow's
repair had met. The ECO round keeps 20% below it, because it repairs on
the route stage's wires and then routes the whole block again, after which
only threshold-voltage swaps can mend slew. In run m3, with 5% there, the
reroute took a scan input from 286.1 to 330.0 ps at SS and a hold cell's
output from 290.2 to 325.8 ps, against 320 ps, and sign-off failed on
both. On that routed database 172 pins at SS lie above 80% of the limit.

Routing
-------

``flow/route.tcl`` reads the clock-tree database with the functional
constraints at both corners. Global routing uses M2 to M7 for signals and
M4 to M7 for clocks, with the platform's 25% resource reduction on every
signal layer and up to 30 congestion iterations, and the router stops the
stage on overflow. On the global routes, slew, capacitance and fanout are
repaired with the slew margin, then setup and hold, and the cells are
legalized. The changed nets are routed again by incremental global routing.
The constraints are read again after each parasitics estimate, so that the
port budgets' reference register is picked with the wires.
Fill and decap cells go in before detailed routing, so that the router sees
them. They come in LVT and in SLVT, because the filler placer fills a gap
beside a cell only with fill of the cell's implant, and the clock tree is
SLVT.

After detailed routing the stage counts the router's violations
(``build/rpe/route/drc.rpt``) and checks antennas. If any net breaks an
antenna rule, jumpers are inserted, the design is routed in detail again
and the antennas are checked again. The routed database is written before
the stage's figures (``route.rpt``).

ECO round
---------

The ECO round finishes the routed database in four sessions, so that each
one reads only what it needs:

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Writes
   * - ``flow/eco_extract.tcl``
     - ``rpe_route.odb``
     - ``rpe_start.spef``
   * - ``flow/eco_repair.tcl`` with ``RPE_ECO_MODE=func``
     - ``rpe_route.odb``, ``rpe_start.spef``, ``sdc/rpe_func.sdc``
     - ``rpe_eco_func.odb``, ``routed_pins.txt``
   * - ``flow/eco_repair.tcl`` with ``RPE_ECO_MODE=shift``
     - ``rpe_eco_func.odb``, ``rpe_start.spef``, ``sdc/rpe_shift.sdc``
     - ``rpe_eco_shift.odb``
   * - ``flow/eco_route.tcl``
     - ``rpe_eco_shift.odb``, ``routed_pins.txt``
     - ``rpe_eco.odb``, ``rpe_end.spef``, ``eco.rpt``

Extraction runs in a session of its own, because it drops the router's
patches from the database in memory, and a database written after it would
lose them. Each repair session loads both corners and one mode, and reads
the routed parasitics at both corners. A cell that the functional session
added has no parasitics in the shift session and counts as pin loads only.

The functional session repairs slew and capacitance with the slew margin,
then setup to an 8 ps margin, then hold with the 10 ps hold margin, by
runs of delay cells at the pins first and the resizer after them (see
Clock tree, Hold repair). The shift session repairs hold alone, with
``scan_en`` free, as the clock stage does. Buffer removal is left out of
setup repair, because on a routed database the resizer's estimate for it
stopped in the global router with a segmentation fault (run e5). Hold pins
that the resizer leaves (RSZ-0064) get a run that setup does not limit.
Each session writes its end figures to ``eco_func.rpt`` or
``eco_shift.rpt``. The routing session reports functional hold before and
after its routing, and lists the nets that the edits touched in
``touched_nets.txt``. The shift-mode hold after routing is the first line
of the swap stage's shift session. Each session then
legalizes with every cell that it did not add, resize or move held
``LOCKED``, so that only its own cells move, and falls back to legalizing
with every cell free when no site is found.

The routing session first checks the wires as they were read back with
the detailed router's own rules (``drt::check_drc``). When the check flags
no net, it routes only the touched nets, as below. When it flags any, the
session routes the whole block again: it destroys every signal and clock
wire, gives every net new guides by global routing with the route stage's
settings, and routes in detail with no pass limit, as the route stage does.
Routing only the touched nets around the flagged wires did not converge in
runs e5 and e6 (558 violations left), and the route stage's settings routed
the whole block clean in runs e4 and r5. Otherwise the session compares
each net's pins, with their cells' masters and places, with the snapshot
that the functional session wrote before it changed anything. The wires of
every net whose pins differ, and of every net that the check flags, are
destroyed. The check is needed because the routed database, read again,
holds violations that the route stage's router did not report at its end:
688 on run r5, 463 of them end-of-line keep-outs on M2 to M5 at short jogs
between stacked vias, and 130 metal spacing. Without the check, the ECO's
detailed routing started from 500 to 600 such violations on nets that had
no guides and did not mend them in its first passes (run e5). Run d1
traced this on windows of the layouts of runs r6 and e7. The check's
markers follow its own tiling of the die rather than the wires, and the
touched nets converged on the windows once every net kept the guides of
the new global routing. That scheme failed on the whole block in run e8:
the detailed router stopped three times with DRT-1231 on pins of untouched
nets (1, 4 and 3 pins) after about 50 minutes each, so the session above
is the one that the flow keeps. The aim of an ECO round that routes only
its touched nets and so keeps the timing of every other net is not met
after these four attempts (runs e5 to e8): the whole-block reroute cost
22 ps of hold at FF in run e9 and again in run m1 (+10.0 to -12.4 ps), which
the swap stage wins back to +2.0 ps.
Global routing then runs on the whole block, which takes about 20 s, and
the guides of every net that was not touched are dropped again, because the
detailed router routes every net that has guides from scratch, wires or
not. Fill goes in, the touched nets are routed in detail, and the antennas
are checked as in the route stage.

The detailed router can stop with DRT-1231 on a pin of a net that was not
touched and that it found no access point for (``cost_compare.costs[3]_reg/SI``
in run e6, after 40 minutes). The session then adds that pin's net to the
touched nets, gives it guides and routes again, at most three times. It
keeps each such pin in ``no_access_pins.txt`` in the stage's folder with
the SHA-256 of the routed database, so that a later run on the same
database routes those nets from the start.

When only the touched nets are routed, detailed routing stops after
``eco_route_iterations`` passes (8). When violations remain, the session drops the round's edits and copies the
route stage's database to ``rpe_eco.odb`` unchanged, writes
``eco_applied 0`` in ``eco.rpt`` and ends, so that the final stage never
reads a layout with router violations. On run r5 the round stood still at
558 violations from its fourth pass (run e6), so the final stage of that
run reads the route stage's layout, without the ECO's hold repair. The session writes the database before
extraction and reports the slack on fresh parasitics.

Threshold-voltage swaps
-----------------------

The kit's LVT, RVT and SLVT cells of one function share one layout apart
from the implant layers, so a swap between them changes no pin and no
wire, and the ECO round's extracted parasitics still hold. Synthesis,
placement, the tree and every repair use LVT alone; ``flow/eco_swap.tcl``
is the only step that uses the other two. It runs after the ECO round, one
session a mode (``RPE_SWAP_MODE``), reading all three threshold voltages
at both corners, the routed database, ``rpe_end.spef`` and the mode's
constraints after the parasitics.

- Functional session: each LVT cell on a setup path within 8 ps goes to
  SLVT, in up to six rounds. The margin is that of the ECO round's setup
  repair; sign-off read the worst setup path of run s4 3.2 ps worse than
  the flow. Registers, clock gates, latches and every cell on a clock net
  keep their master, so that no clock arrival or register timing check
  moves.
- Both sessions: the driver of each pin over 95% of the slew limit at SS
  goes to SLVT, in each mode, because case analysis decides which arcs
  reach a pin. A pin that a port drives has no driver cell and stays as it
  is. On each hold path under a floor of 5.1 ps (3 ps plus the 2.1 ps
  by which this stage's view read over sign-off's on release 1.1's final
  layout, see Repair margins), the SLVT swaps are undone, and LVT cells whose worst setup path in the mode keeps more
  than 28 ps go to RVT. The kit's RVT views at SS lack some arcs of the
  XOR, XNOR and half-adder cells (STA-1111), so those keep LVT. In shift
  mode the paths from ``scan_in`` keep a floor of 8 ps, because sign-off
  picks the input budgets' reference register at each corner alone and
  read one such path at -0.003 ps where the flow read more than 3 ps (run
  s4). Those paths' cells, the port's input and hold buffers, serve them
  alone.
- Last resorts, for what the rules above leave (added at commit 24f7442,
  run w2 on the ECO database of run e9). A scan register that drives a
  pin over the slew margin goes to SLVT, for a stronger output, when its
  output keeps 23 ps of hold slack (the floor and 20 ps). Where a hold
  round changes no cell, the launching registers of the paths under the
  floor go to RVT, for a later clock-to-output, when each of their timed
  pins keeps 28 ps of setup slack. Where that changes nothing either, the
  clock buffer that drives a capturing register alone goes to SLVT, so
  that this one register's clock comes earlier; the register must keep
  28 ps of setup at its inputs and 23 ps of hold at its outputs, and no
  other register's clock moves. The three flavours of ``SDFHx1`` differ
  at the clock pin by 0.04 fF at most in the FF views (0.52 fF RVT, 0.54
  LVT, 0.56 SLVT), so a register swap moves no clock arrival by more than
  a fraction of a picosecond; the session's closing timing and sign-off
  read the result. These swaps are never undone by the hold rounds.
- The hold rounds take the cells of each timing query before the next
  one, since a query frees the paths of the one before; the shift session
  of run w2's first try crashed (signal 11) on freed paths.

Each session reads its constraints again before its closing figures,
because in one trial the timer's incremental update after RVT swaps read
a functional setup WNS of -873.9 ps where a new session on the written
database read +14.1 ps. Each writes the cells that end on another master
to ``swapped_func.txt`` or ``swapped_shift.txt`` in ``build/rpe/swap``.

Hand-off files
--------------

``flow/finish.tcl`` reads the swap stage's database with all three
threshold voltages, connects every supply pin and writes the final database
and its DEF before extraction, which drops the router's patches. The
netlist leaves out fill and tap cells. Parasitics are extracted with the
platform's rules into one SPEF, because the kit has one rule set, and the
timer reads it back at both corners. The stage then writes the functional
constraints as read, reports both corners and records the slack, cell
count, areas and utilization in ``build/rpe/final/final.rpt``.

``flow/stream.py`` reads the DEF with the layer map and reader settings of
the platform's KLayout technology and merges the kit's cell layouts. It
names every LEF by its full path, because the technology finds them
relative to the DEF's folder and a DEF read from elsewhere loses its vias
with only a warning. It stops on a cell without a layout. The kit ships no
layout of its fakeram macros, so they stay empty cells in the GDS.

``flow/views.tcl`` runs once for each corner (``RPE_VIEW_CORNER`` is
``slow`` or ``fast``) and loads that corner alone, because with both loaded
every view takes the slow clock-to-output. It writes
``build/rpe/views/rpe_model_SS.sdc`` or ``rpe_model_FF.sdc``, the functional
constraints without ``set_driving_cell``, because the timing model would
otherwise count the input driver into every arc. It reads the final
database and SPEF and writes the Liberty view of its corner, and the slow
session also writes the LEF abstract. ``flow/view_constraints.tcl`` runs
once for each mode (``RPE_VIEW_MODE`` is ``func`` or ``shift``), reads the
final database and SPEF at both corners and then the mode's SDC, and
writes it with every budget resolved against the final layout's reference
register. ``make views`` writes these with the GDS, netlist and SPEF in
``build/rpe/views``, and ``make check-views`` reads them back (verification
document, section View read-back). The integration notes list the views.

``flow/bumps.tcl`` places each rail's bumps on a square array over the die,
VSS half a pitch diagonally from VDD, and writes one feed point every 2 um
of M9 strap under each 16 um pad. ``make bumps`` writes the files for the
nominal 50 um pitch and for the widest, 55 um (see the integration notes,
section Static drop budget).

Sign-off
--------

``make signoff`` builds the GDS and the views, then runs:

.. list-table::
   :header-rows: 1

   * - Command
     - Output
     - Judges
   * - ``signoff run signoff/rpe.toml --record``
     - ``build/signoff/full``, ``runs/signoff.csv``
     - Every check, with the drop fed at the bumps on a 50 um pitch
   * - ``signoff run ... -D feed=bumps55 --only ir``
     - ``build/signoff/ir-wide``
     - The drop at the widest bump pitch
   * - ``signoff run ... -D feed=straps --only ir``
     - ``build/signoff/ir-straps``
     - The drop of the block's own grid, fed over its M9 straps
   * - ``tests/scan/run.sh``
     - ``build/checks/``
     - Scan flush of the final database against the chain record
   * - ``tests/xcheck/run.sh``, and again with ``--netlist``
     - ``build/checks/``
     - Four-state reset check on the RTL and on the final database
   * - ``tests/metrics/run.sh --spef``, ``tests/power/run.sh --spef``
     - ``build/checks/``
     - Layout metrics and power ratios on the final database and SPEF

The steps run in four groups side by side: the full run, the power script
(the longest of the scripts), the two drop runs one after the other, and
the remaining scripts one after the other. Each step writes its log to
``build/signoff/logs``, every step runs even when another fails, and the
target fails when any step did, naming it. The project's own scripts are
described in the verification document, section Own checks. The whole
target takes hours and is not run in CI: in run m2, from an empty build
folder on 12 threads, the flow took about 2 hours 20 minutes and the
sign-off steps 44 minutes.

Checks in CI
------------

``.ci/run`` installs the plain tools it calls where they are missing, and
stops at once when Yosys, OpenROAD, ``signoff`` or the ASAP7 platform is
missing. It then runs, in this order:

- ``make signoff-bench``, the ``signoff`` checks of the lock, the design,
  the testbench, coverage and mutants,
- ``make place``, the flow through placement with the stops above,
- ``make signoff-early``, the early sign-off run on the placed database,
- ``make check-floorplan``, which runs ``tests/check_floorplan.tcl``.

The floorplan check holds the flow settings (52% utilization, 4 : 3 outline,
signal layers M2 to M7), the starting utilization, the macro rows,
orientations and pin side, equal channels of at least 10 um under their soft
blockages, the 1 um keep-out around every macro, the side, layer and bit
order of every pin, the 16 scan chains and their clocks, the supply layers,
the lane band density, and the frozen outline: the die must be exactly
0 0 173.664 231.12 um and the core 1.08 1.08 172.584 230.04 um.

Each of these stops was made to fail once on a damaged copy in a scratch
folder, with these lines:

.. list-table::
   :header-rows: 1

   * - Damage
     - Failure
   * - ``W0_1`` rotated R180
     - ``FAIL macros: ... W0_1 is R180, not R0, W0_1 pin rd_out[0] does
       not face west``, exit code 1
   * - An instance name misspelt in the SDC
     - ``[WARNING STA-0349] instance 'ring.flags_reg' not found.``, taken as
       an error
   * - The job port's input delays removed
     - ``672 endpoints are untimed in every mode``
   * - A macro moved onto another
     - ``window_buffer.W0_1.ram overlaps window_buffer.W0_0.ram``
   * - One macro VDD pin cut off
     - ``1 supply pins are not connected``
   * - The placed database of run e4 with its die widened to 174.096 um
     - ``FAIL frozen_outline``, ``FAIL (2 checks)`` (the pins on the east
       edge moved off it too)

Known limits
------------

- The macros have a typical view only, so every figure that involves them is
  an estimate.
- The power grid generator leaves out some M2 to M5 vias where a row ends
  at a macro's keep-out (PDN-0195), and reports M5 straps at the east edge
  of the original macros that end too close to the M4 strip ends for a via
  (PDN-0110). Both grids still pass ``check_power_grid``.
- Hold repair at the clock stage still needs thousands of buffers (5,721 in
  run c7), and their cause has not been traced.
- Clock tree, routing, the ECO round and sign-off on the layout are not run
  in CI.
