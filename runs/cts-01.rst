cts-01: first clock trees on the place-04 database
==================================================

These runs built the clock tree stage on the place-04 placement, one
change at a time, and judged each by the slack after the tree and its
repair, timed on placement estimates with propagated clocks and the port
budgets counted from the mean register arrival. ``clk`` runs as a trunk of
buffers from its west pin at mid-height to the centre of the block, and
the tree is built below it. The 33 SRAM clock pins are taken off the clock
net before the tree, and each gets a buffer of its own at the pin, fed from
the nearest net that feeds ungated leaves, so that it sits at the depth of
the leaves.

Cause
-----

With the gated nets named to the tree builder as trees of their own, the
branches behind the 217 clock gates were not balanced against the rest,
and the registers spread over hundreds of picoseconds (setup -228 ps and
hold -349 ps before repair). Built as one tree from the trunk's last net,
the branches are balanced, and the builder puts the skew at 26 ps.

The timer still sees the registers 96 ps apart, most of it the 5% derate
on an insertion delay of 450 to 475 ps. Port paths have no common clock
path to credit, since the budgets refer to a register's clock pin, so every
input path lost about a tenth of the insertion delay. The worst ends were
all ports (``wave_ready`` into the launch data gate's enable, and
``retire_wave`` into the retire stage)::

    Startpoint: wave_ready (input port clocked by clk)
    Endpoint: u_front.u_launch.u_data_gate.u_icg      -73.8   slack (VIOLATED)
     511.8  511.8   clock network delay (propagated)
     336.6 1228.6   clock network delay (propagated)

Hold repair with the platform's cell list stopped at its buffer cap
after 19,297 buffers and left -46.4 ps, mostly on scan paths
between branches.

Fix
---

The delay cells (``HB1xp67`` to ``HB4xp67``) are freed for hold repair
alone, which then met hold with 10,814 buffers. The trunk was cut from six
``BUFx16f`` stages to three ``BUFx24`` stages about 130 um apart, the
tree takes SLVT buffers, and the net from the pin to the first trunk
buffer is kept from the builder, which had buffered it again. That took
the insertion delay to 355 to 381 ps and the worst slack to -35.6 ps. A
tree that waits for late inputs changed nothing and was left out.

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - gates apart
     - one tree
     - delay cells
     - repair pricing
     - short trunk, SLVT tree
   * - insertion delay, slow (ps)
     - not read
     - 449 to 475
     - 449 to 475
     - 449 to 475
     - 355 to 381
   * - setup WNS, slow (ps)
     - -192.3
     - -73.8
     - -73.8
     - -67.4
     - -35.6
   * - setup TNS, slow (ps)
     - -179,689
     - -4,910
     - -5,029
     - -2,978
     - -377
   * - hold WNS (ps)
     - -336.0
     - -46.4
     - 1.1
     - 6.4
     - 6.4
   * - buffers of the hold repair
     - not read
     - 19,297 (cap)
     - 10,814
     - 7,456
     - 10,317

Not checked: the SRAM clock arrivals against their registers, which the
clock report measures only on the routed layout.
