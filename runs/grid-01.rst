grid-01: the power grid's pitches, ranked by an estimate of the static drop
===========================================================================

signoff-01 measured a static drop of 2.62% on the routed layout, against
the block's own share of 1.5% (the plan, power grid). grid-01 finds where
that drop arises and which change to the grid takes it below the share.

Method
------

``make grid-drop`` (``scripts/grid_drop.tcl``) takes the grid off a placed
database, lays it again from ``flow/grid.tcl`` with the settings that
``GRID_OVERRIDES`` changes, and runs the flow's own drop analysis at the
typical corner with vector-free activity. The database was the placement
of commit 1569ede from a clean-clone CI run (97,263 cells). With the grid
of that commit the estimate gave 2.56% on VDD and 2.69% on VSS, close to
signoff-01's 2.62%, so it ranks the variants; the sign-off figure of the
chosen grid is the one that counts (see the README's table).

Where the drop arises
---------------------

Of 111,353 supply pins, 96% are within 4 mV of the supply. The worst are
two groups: cells of one adder tree of the slot allocator near
(128, 35) um, on the M1 and M2 rails halfway between two M5 straps of the
same net 5.4 um apart, and the view-constant SRAMs along the south edge.
Denser M9 or more stacks from M6 to M8 hardly moved the figure; halving
the distance that current runs along the rails did.

Variants
--------

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M9 pitch (um)
     - M6-M8 stack every
     - VDD worst (%)
     - VSS worst (%)
   * - 5.4
     - 21.6
     - 10 groups
     - 2.56
     - 2.69
   * - 5.4
     - 10.8
     - 10 groups
     - 2.46
     - 2.64
   * - 5.4
     - 21.6
     - 5 groups
     - 2.45
     - 2.63
   * - 2.7
     - 21.6
     - 10 groups
     - 1.52
     - 1.48
   * - 2.7
     - 10.8
     - 5 groups
     - 1.29
     - 1.37
   * - 1.8
     - 21.6
     - 10 groups
     - 1.17
     - 1.12
   * - 1.8
     - 10.8
     - 10 groups
     - 1.06
     - 1.06
   * - 1.8
     - 10.8
     - 5 groups
     - 0.94
     - 1.00

A group is three M7 tracks (0.192 um), so a stack stands every 1.92 um or
0.96 um along each M8 strap.

Cost in routing
---------------

The global router on the same placement, with each grid laid again
(``make grid-drop GRID_ROUTE=1``; capacity and use of the signal layers,
and the gcell edges over their adjusted capacity):

.. list-table::
   :header-rows: 1

   * - grid
     - M3 capacity
     - M4 capacity
     - M5 capacity
     - M5 use
     - edges over
   * - 5.4 / 21.6 / 10
     - 2,452,082
     - 1,764,291
     - 2,699,788
     - 19.3%
     - 4
   * - 2.7 / 10.8 / 5
     - 2,352,437
     - 1,717,820
     - 2,439,066
     - 19.5%
     - 0
   * - 1.8 / 10.8 / 5
     - 2,253,451
     - 1,672,778
     - 2,208,678
     - 19.3%
     - 2

M5 is the least used signal layer after M7, and the stacks from the rails
to the M5 straps take about 5% of M3 and M4, so the densest grid costs no
congestion that the router does not absorb.

Decision
--------

The grid takes M5 straps every 1.8 um, M9 straps every 10.8 um and a stack
from M6 to M8 every 0.96 um (``flow/settings.tcl``). route-06 is the layout
with that grid.
