closure-05: hold buffers, the clock tree and the port paths
============================================================

route-10 (commit 655881c) holds 35,128 hold buffers in 136,523 cells, its
register skew is 42.1 ps at SS, and its worst setup paths are input ports
padded for hold. These runs looked for the causes on route-10's own
database, rebuilt in the release run release-1.1, and tried fixes on the
same placement, one at a time, each judged at the clock tree stage and
after routing.

Where the hold buffers stand
----------------------------

A script traced every hold buffer of route-10's final netlist forward,
through further hold buffers, to the pins it feeds (the repair names the
buffers it inserts ``hold*``):

.. list-table::
   :header-rows: 1

   * - pins fed
     - route-10
     - exp-both
   * - scan inputs (``SI``)
     - 27,097
     - 26
   * - SRAM inputs (and output ports)
     - 5,699
     - 4,408
   * - flop ``D``
     - 1,193
     - 1,083
   * - other logic
     - 1,138
     - 899
   * - all
     - 35,128
     - 6,416

Scan links. The chains were stitched by place before the tree, in strips
of the block's height. Of route-10's 31,261 links, 20,666 joined flops on
different leaf nets of the tree, because 1,387 of its 1,523 leaf nets lie
behind the 218 clock gates and each spans a median 51 um (half-perimeter;
17 um for the free leaves), so flops of many leaves lie side by side. The
clock arrivals at the two ends of such a link differ little (a median of
0.0 ps at FF, 90% within 8.5 ps), but the hold check derates both clock
paths below the net where they part, by 5% each way. The hold cells per
link followed that net's height above the registers:

.. list-table::
   :header-rows: 1

   * - the clock paths part
     - links
     - hold cells per link
     - links with none
   * - on the same leaf net
     - 10,595
     - 0.01
     - 98%
   * - 1 level up
     - 1,758
     - 0.04
     - 96%
   * - 2 levels up
     - 243
     - 0.09
     - 90%
   * - 3 levels up
     - 1,213
     - 0.55
     - 46%
   * - 4 levels up
     - 5,163
     - 1.10
     - 16%
   * - 5 levels up
     - 6,241
     - 1.33
     - 9%
   * - 6 and 7 levels up
     - 6,048
     - 2.07
     - 1%

Padding of ends that meet hold. After detailed routing, the router's hold
repair also pads ends that meet the flow's margin narrowly, against
crosstalk that sign-off does not time: route-10's two repairs on extracted
wires inserted 5,932 and 5,249 buffers where 8 ends missed the margin
(``tools/logs`` has no excerpt; the messages are in the route log of
release-1.1).

Fixes
-----

* After the tree, the chains of ``clk`` are ordered along it
  (``scan_order_by_tree`` in ``flow/scan.tcl``): depth first from the root,
  the flops below each net two levels above their clock pins by nearest
  neighbour, then that net's other branches nearest first, and the walk is
  cut into fifteen chains of equal length. A model built from the table
  above predicted 27,349 hold cells on the scan inputs for route-10's
  chains (26,787 delay cells were counted there) and about 690 for this
  order. Grouping one level lower (the leaf nets) or higher gave 150,700 um
  and 567 cells, or 122,700 um and 2,764 cells.
* Every hold repair takes the options of the hold hook
  (``tools/hold_hook.tcl``), which pads only the ends that miss the margin.
* Hold repair uses only the delay cells ``HB1xp67`` and ``HB2xp67``.
* The route stage takes hold cells off paths within 30 ps of setup, not
  only off paths under the 10 ps setup margin, where the extracted wires
  leave at least 10 ps of hold slack without them.

Results
-------

All runs used the synthesized netlist of release-1.1 and the flow's
placement; only the clock tree stage and the stages after it differ. Slack
and overflow are the stages' own: the clock tree stage on placement
estimates, the route stage on extracted wires. Overflow is given at the
route stage's three global routes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers, tree stage
     - hold buffers, routed
     - setup, route stage
     - hold, FF
     - overflow
   * - route-10
     - none
     - 17,566
     - 35,128
     - +21.9 ps
     - +7.4 ps
     - 0, 0, 0
   * - exp-pad
     - hold hook alone
     - 12,298
     - 16,311
     - +14.8 ps
     - +5.1 ps
     - 0, 0, 0
   * - exp-chain
     - chains along the tree alone
     - 6,768
     - 9,499
     - +27.0 ps
     - +7.4 ps
     - 0, 0, 0
   * - exp-both
     - chains and hold hook
     - 6,160
     - 6,416
     - +18.2 ps
     - +5.3 ps
     - 0, 0, 0
   * - exp-hb
     - chains, hold hook, HB1 and HB2 only
     - 6,169
     - 6,450
     - +21.3 ps
     - +5.2 ps
     - 0, 0, 0
   * - route-11
     - as exp-hb, hold cells taken off paths within 30 ps of setup
     - 6,169
     - 6,445
     - +35.7 ps
     - +5.2 ps
     - 0, 0, 0

exp-both ran at 4 and at 8 threads with the same results. The sign-off
command's slack and electrical checks (``--only``) on exp-both's final
layout passed, with setup +21.6 ps (func SS, ``rdreq_valid`` to
``u_read_path.request_kind``) and hold +3.1 ps (FF, a bank output register
to the west station), 2.2 ps under the route stage's hold: without the
padding, sign-off's hold keeps about 3 ps of the flow's 5 ps margin. In
route-11 the route stage took 5 hold cells off the ``accept`` paths; its
worst setup paths are now ``rdreq_valid`` to ``request_views`` (+35.7 ps)
and ``rdreq_wave`` into the wave-map SRAM (+39.7 ps). The chains of
exp-both and route-11 hold 148,345 um of links, against 71,971 um in
route-10, and 24 of the 31,277 scan inputs have hold buffers, 26 in all
(exp-both's final netlist).
The remaining hold buffers stand mostly before the SRAM inputs, whose hold
time is 50 ps at every corner; the plan's review foresaw about three delay
cells per SRAM input.

The port paths
--------------

The worst setup paths of route-10 and of exp-both run from ``rdreq_`` pins
into the wave-map SRAM and the request registers. On route-10's
``rdreq_wave[1]`` path the input budget starts at the mean register arrival
with its late derate (446.1 ps), and the SRAM captures at its own early
arrival (382.0 ps), so the derates alone cost about 60 ps at SS. At FF the
same path must hold for the SRAM's 50 ps, the constraints' 8 ps and the
flow's 8 ps more at SRAM pins, the 5 ps margin and about 30 ps of derates
over the whole tree, since the budget's reference register shares no clock
path with the SRAM to credit. The hold cells that give that delay at FF
take two to three times as much at SS. In exp-both the request registers'
enable, ``accept``, carries three hold buffers for the SRAM's chip enable,
which then sit on the enables' setup paths; route-11 takes them off where
the extracted wires leave hold to spare (above).

Three more changes at these causes were tried and not taken:

.. list-table::
   :header-rows: 1

   * - run
     - change from exp-both
     - result
   * - exp-fields, exp-fields-30, exp-fields-hb
     - the request fields load in every cycle, without ``accept`` as
       their enable (RTL; the bench passed); the second also with a setup
       margin of 30 ps, the third with HB1 and HB2 only
     - tree-stage hold buffers 4,503, 3,563 and 4,547, but the route
       stage's first global route overflowed at 4, 5 and 5 edges on the
       new netlist's placement; setup +9.5 ps in the first
   * - exp-map-clock
     - the wave-map SRAM clocked without a buffer of its own, one buffer
       earlier
     - hold -2.4 ps after the tree stage (the repair left
       ``u_wave_map.u_sram.u_macro/addr_in[3]`` at -10.4 ps), overflow 2,
       2, 0
   * - exp-margin, exp-route-margin
     - setup margin 30 ps at every stage, or at the route stage alone
     - setup +0.1 ps (``rdreq_wave[4]`` through an ``HB4xp67`` of
       105.7 ps) and overflow 1, 0, 0; or +14.7 ps and overflow 0, 2, 0

The request fields without an enable remain the fix at the cause for the
``accept`` paths; it needs a placement that routes, which three draws of
its netlist did not give.

The tree
--------

The clock report on exp-both's routed layout gives a register skew of
41.5 ps at SS and 42.4 ps at FF (route-10: 42.1 and 41.6 ps). On the
placement estimates after the tree stage the same measure gave 24.2 ps at
SS and 37.6 ps at FF, and the tree builder reported 23.0 ps, so routing
adds about 17 ps at SS, and the tree balanced at SS is 13 ps looser at FF.
On route-10 the registers behind clock gates arrive 12.4 ps later than the
free ones on average (447.3 against 434.9 ps at SS), and those in the
middle of the block (x = 180 to 360 um) about 15 ps later than those near
the west and east edges. Three attempts at the target of 30 ps failed:

.. list-table::
   :header-rows: 1

   * - run
     - change from exp-both
     - result
   * - exp-skew
     - the tree's skew limit 15 ps instead of 30
     - the same tree and results as exp-both
   * - exp-slew
     - the tree's slew aim 75 ps instead of 60
     - insertion 404.6 to 433.9 ps against 386.8 to 409.8 ps, the
       builder's skew 29.3 ps, first global route overflow 2
   * - exp-even
     - the router's own evening of a routed tree, limit 20 ps, on
       exp-both's routed database
     - its first round left the skew at 64.9 ps by its own measure (54.8
       before) and was taken back; the tree stayed as it was

route-11, with the same tree, reads 48.5 ps at SS and 45.1 ps at FF in
the clock report of signoff-11 (latest register 470.6 ps); the difference
from exp-both was not traced. The register skew target stays open, at
41.5 ps at best: the tree builder already
meets its own estimate, and the gap lies between that estimate and the
routed wires, and between the gated and free branches.

Power
-----

Sign-off of route-11 (signoff-11) put its power at TT at 176.0 mW, 0.25 mW
over route-10's and over the goal of 175.7 mW, although 28,683 fewer hold
buffers are placed: the wire grew by 5.6%, the chains' links by
76,374 um on functional ``QN`` nets, and the setup repair left more SLVT
cells (14.7% against 12.1%). exp-recover added the router's power recovery
on all paths with slack to the route stage of route-11, before its last
setup repair: it changed no cell, while the nets it touched, routed again,
overflowed at two edges of the incremental global route. exp-chain-3
grouped the chains three levels up, for shorter links: 128,731 um and
6,531 hold buffers, but the route stage's first global route overflowed at
one edge (setup +21.8 ps), and its power was not measured. A swap of Vt by
slack was not tried.

The worst setup and hold paths of ``clk`` at the route stage of route-11,
at both corners, are cut from the flow's reports into
``runs/paths/route-11.txt``; those of sign-off are in the runs record
signoff-11.

Not checked
-----------

Figures are the stages' own; no run of this record went through sign-off
but route-11's (runs record signoff-11). Each change was tried on one
placement draw, so differences of a few ps in setup are within what a new
draw moves. The chain order was not tried with other grouping levels in
the flow, only in the model.
