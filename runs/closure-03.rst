closure-03: global route overflow after the clock tree
======================================================

route-08 (commit eb0d1c9) reports a global route overflow of 3 at the route
stage's first global route and 2 after the hold repair. The placement
stage's global route, before the clock tree, reports 0. These runs looked
for the cause and tried four further kinds of fix. None reached 0 at both
global routes. route-08 stays the layout for sign-off, and the item stays
in ``signoff/pending`` with its figure and cause.

What the overflow is
--------------------

Each overflowing gcell edge carries one track more than its adjusted
capacity, which is 90% of the tracks on M2 to M7 (``route_adjustment`` in
``flow/settings.tcl``). The router removes overflow in rounds and stops
once every edge that is still over the adjusted capacity has free tracks
left; in route-08 it stopped after round 24 of the 100 allowed, with 3
edges over (``tools/logs/route-09.txt``). The detailed router then routes
them with no violation.

Two of route-08's edges lie at x = 222.3 um, y = 38.8 to 40.5 um. Of the
22 and 15 nets through them, 10 and 8 are clock nets, 7 in each the root
net of a gated clock. Those root buffers stand in two groups, at x = 206
to 215 um and 258 to 265 um, y = 37 to 42 um, next to their clock gates,
and each root net reaches 4 to 6 leaf buffers spread over about 50 by
50 um (one spans 133 um). The third edge, at
(461.7, 53.0) um, carries signal nets only.

Method
------

The experiments ran on a clone of commit 67282cd (the layout inputs of
eb0d1c9) with its own build folder, from route-08's power grid or clock
tree database, at four to seven threads beside each other. Each was judged
at the route stage: overflow at its first and last global route, slack as
the route stage reports it, and the share of the die where the global
router's estimate exceeds what detailed routing can fill (its own measure,
printed with every global route).

Routability-driven placement
----------------------------

Global placement reads the global route and makes room where demand is
high. Unasked, it does so only when the routes are badly overfull, which
the placement stage's route (overflow 0) never is. With a target ratio of
demand to capacity below 1, it also spreads cells where demand is high but
within capacity, which leaves room for the clock tree to come.

Clock gate copies
-----------------

The tree builder can copy a clock gate for each group of its registers, so
that each copy's gated net stays local and the ungated tree carries the
clock across the block. It made 569 to 707 copies. The equivalence run on
the final netlist of exp-rd90-clone ended without a proof: it found no
relation between the registers (``tools/logs/route-09.txt``). The copies
are therefore not taken into the flow.

Clock layers
------------

exp-clk57 kept clock nets off M4 (clock layers M5 to M7), which leaves M6
as the only horizontal clock layer.

Results
-------

Setup and hold in ps at the slow and fast corners, overflow as the gcell
edges over adjusted capacity at the route stage's first and last global
route, and the share of the die above what detailed routing can fill at
the last one. exp-rd-default is exp-ov's reproduction of route-08 with the
placer's option for routability given and no target: it equals route-08
in every figure.

.. list-table::
   :header-rows: 1

   * - experiment
     - change from route-08
     - placement setup, hold
     - clock tree setup, hold
     - overflow
     - die above
     - route setup, hold
   * - route-08
     - none
     - +54.1, +1.9
     - +9.8, +6.3
     - 3, 2
     - 3.6%
     - +18.2, +8.3
   * - exp-rd-default
     - routability option, no target
     - +54.1, +1.9
     - +9.8, +6.3
     - 3, 2
     - 3.6%
     - +18.2, +8.3
   * - exp-clone
     - clock gate copies
     - as route-08
     - +3.2, +6.0
     - 10, 7
     - 3.5%
     - +15.0, +7.0
   * - exp-clk57
     - clock nets on M5 to M7
     - +23.6, +3.0
     - +10.1, +5.3
     - 4, 2
     - 3.9%
     - +31.4, +7.6
   * - exp-rd90
     - routability target 0.9
     - +50.2, +1.7
     - +0.8, +7.3
     - 0, 3
     - 0.9%
     - +4.4, +8.2
   * - exp-rd80
     - routability target 0.8
     - +43.6, +2.0
     - +3.0, +7.1
     - 3, 0
     - 0.8%
     - +21.2, +9.2
   * - exp-rd90-clone
     - target 0.9, clock gate copies
     - +50.2, +1.7
     - +19.1, +5.9
     - 1, 1
     - 0.7%
     - +3.3, +8.7
   * - exp-rd85-clone
     - target 0.85, clock gate copies
     - +20.4, +2.0
     - +4.5, +6.7
     - 5, 1
     - 0.5%
     - +9.8, +7.5
   * - exp-rd90s-clone
     - target 0.9, steeper swelling of cells (3 for 2), clock gate copies
     - +14.6, +0.2
     - +3.8, +6.1
     - 0, 1
     - 0.3%
     - +21.4, +7.5
   * - exp-icgpad
     - target 0.9, six free sites each side of every clock gate
     - -13.9, -1.9
     - -65.4, +7.1
     - 3, stopped
     -
     -

Every routed experiment ended with no violation from the detailed router.
The routability target took the share of the die above what detailed
routing can fill from 3.6% to 0.3 to 0.9%, but one to five edges stayed
over at one of the two global routes in each run, at places that moved
from run to run (x = 183, 209, 222, 291, 359, 413 and 428 um). The count
follows no trend with the target: 0.8 gave 3 and 0, 0.85 gave 5 and 1,
0.9 gave 0 and 3. The padding of clock gates lengthened their enable paths
and was stopped after the clock tree stage.

Spreading the cells under an overflowing edge
---------------------------------------------

A script took the congestion report of a global route, padded every cell
within 0.6 or 1.2 um of each edge over capacity by two or four sites,
legalized, and routed again, up to four rounds, on exp-rd90-clone's clock
tree database. With a full global route after each round the single edge
at (183.0, 25.7) um stayed over in all four rounds (12 to 31 cells moved
each time); with only the moved cells' nets routed again, the count went
from 1 to 3, 4 and 2. The nets through that edge pass it; they do not end
there, so moving the cells under it does not lower its demand.

Scan chains ordered by leaf clock net
-------------------------------------

Of route-08's 87,328 cells, 24,034 are hold buffers, and 11,895 of them are
the last buffer before a scan input. Shift paths between flops
on different leaf clock nets need them, since the hold check counts the
skew and the derated clock paths after the leaves part. A script ordered
each chain again after the tree was built, with the flops of one leaf net
next to each other (chains kept their flops), on route-08's placement
(exp-scan) and on exp-rd90-clone's (exp-scan-clone). It took the links between
leaves from 20,613 to 6,305 and the hold buffers of the clock tree stage
from 11,095 to 5,431, but the links grew from 74,400 um to 184,200 um of
wire, the global route overflowed at 14 and 19 edges (140 with clock gate
copies), and the share above what detailed routing can fill rose to 7.3%.
The runs were stopped in detailed routing. A second version
(exp-scan-nn), on exp-rd90's placement, walked each leaf group by nearest
neighbour from the last flop placed: 6,563 links between leaves, 142,500 um
of links, 6,044 hold buffers at the clock tree stage and 5,687 more at the
route stage, a first overflow of 4 and 2.4% of the die above what detailed
routing can fill (0.9% in exp-rd90 with the chains as placed). It was
stopped after its first global route. Neither script was taken into the
flow.

Decision
--------

Together with closure-02 (clock gates moved, a coarser M5 grid, no
non-default rule on clock nets, padding and regions for the launch queue),
each kind of fix has been tried on its own grounds and none reached 0 at
both global routes. As the statement of work allows for a target that
three different, well-founded attempts have missed (Verification and
sign-off), the item stays in ``signoff/pending`` with route-08's figure
and this cause, and sign-off goes on from route-08. The layout for the
release is route-08 unless a later fix reaches 0 at both global routes and
passes a whole sign-off.

What could still be tried: a proof of the clock gate copies, with which
exp-rd90-clone kept +19.1 ps at the clock tree stage, and chains whose
membership, not only order, follows the leaf clock nets.

Not checked
-----------

No experiment went to GDS or through any sign-off check. Slack figures are
the route stage's own. exp-rd90-clone's final stage gave +3.3 ps setup
(on input paths from ``rdreq_wave`` to the wave map SRAM) and +8.7 ps hold.
