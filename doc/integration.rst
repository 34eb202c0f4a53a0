Capelin-RPE integration notes
=============================

Capelin-RPE is hardened as one flat block, ``rpe``, with no level below it.
These notes state what the chip must provide to the block and what the
block hands to the chip. The ports, their timing budgets and the clocks are
in the specification (sections Clocks and resets, and Port budgets).

Hand-off views
--------------

``make views`` builds every view from the final database.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/rpe``
   * - Layout
     - ``final/rpe_final.gds``
   * - Abstract
     - ``views/rpe.lef``
   * - Timing at SS and at FF
     - ``views/rpe_SS.lib``, ``views/rpe_FF.lib``
   * - Netlist
     - ``final/rpe_final.v``
   * - Parasitics
     - ``final/rpe_final.spef``
   * - Constraints
     - ``final/rpe_final.sdc``

Each Liberty view is written in an OpenROAD session that loads its corner
alone, so the fast view never carries slow-corner delays. The constraints
behind the views leave out ``set_driving_cell``, so the clock port's driver
is not counted into every arc. The views carry the clock insertion delay of
the final layout, and the chip's tree is balanced to them.

Supply and bumps
----------------

The block's M8 and M9 straps stand for the chip's grid over the block, and
the chip connects to them. The chip must place the bumps of each rail on a
square pitch of 50 um over the block, never wider than 55 um in either
direction, with the VSS array offset by half a pitch diagonally from the VDD
array. Each bump's pad, 16 um square, must land on the M9 straps of its
rail.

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
     - 1.30%
     - 1.41%
     - s2
   * - Bumps at 55 um
     - 2.04%
     - 1.57%
     - s2
   * - M9 straps (block alone)
     - 0.94%
     - 0.67%
     - s2
On the layout of run s2 the block's own share, fed over the straps, is at
most 0.94%, within its 1.5%. The chip grid's share, the difference between
the bump runs and the strap run, is at most 0.74% at the nominal pitch
(VSS) and 1.10% at the widest (VDD), within its 1.5%. The whole path stays
at most 2.04%, against the 3% limit.
