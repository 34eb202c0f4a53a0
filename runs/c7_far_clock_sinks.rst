Far clock sinks
===============

Sign-off run s1 found 89 register clock pins slewing 106 ps at TT, against
the specification's 60 ps. All of them were read registers of the original
buffers, in the 22 um column between the east window macros and the
original macros.

Cause
-----

The pin with the worst slew, ``original_buffer.read_data[31]_reg/CLK``, hung
on a net of the tree builder's last level, read from the routed database of
run r2:

::

   driver clkbuf_4_3_0__44684_ BUFx12f_ASAP7_75t_L at 128412 100980
   net clknet_4_3_0__44684_ loads 10
   x 118422 .. 133218  y 100980 .. 173880

One branch buffer drove ten registers spread over 73 um up the column. The
tree builder joins the sinks of its last level to the nearest branch buffer
however far they lie. The placement estimate of that pin's slew was 12 ps,
so the stage could not see the fault before routing.

Fix
---

After the tree is built, every register or clock gate that lies more than
30 um from the buffer or gate that drives its clock gets a ``BUFx8`` of its
own. The far sinks of one net are halved along the longer side of their box
until each group fits in the 30 um reach, and each group's buffer is placed
at its centre. Trunk buffers are left alone. Large leaf gates are now split
by halving their registers along the longer side of the box too, where a
cut along x alone had left one copy over registers beside both original
macros.

A first version of the pass also buffered trunk nets. On the placement of
run r2 it added 261 buffers, and the latency target rose from 374.5 to
446.4 ps, so the pass was limited to registers and clock gates.

Results
-------

The trial ran the clock stage on the placement of run r2, and run c7 is the
clock stage of this flow state on its own placement (commit 8dddc4f).

.. list-table::
   :header-rows: 1

   * - Figure
     - c6
     - Trial
     - c7
   * - Leaf buffers
     - none
     - 112 on 81 nets
     - 122 on 99 nets
   * - Latency target at SS, ps
     - 374.5
     - 391.1
     - 392.6
   * - Pad buffers
     - 602
     - 737
     - 725
   * - Setup WNS after repair, ps
     - -8.8
     - -2.6
     - -1.4
   * - Hold WNS at FF, ps
     - +9.6
     - +8.8
     - +8.7
   * - Hold buffers
     - 7,018
     - 6,347
     - 5,721

The clock-pin slew is judged only on the routed layout, by sign-off run s2.
