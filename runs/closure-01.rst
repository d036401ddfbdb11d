closure-01: index reads, the RTL match, the clock tree repair and overflow
==========================================================================

These runs followed a reading of the repository at the layout of route-06.
They judged each idea at synthesis, at the clock tree stage or at the first
global route, on copies of the flow under ``build/exp`` and on saved
netlists under ``build/runs``. Experiments ran at 7 or 8 threads beside each
other, so their figures are close to, but not equal to, those of the flow at
its own 8 threads.

Free-slot counts
----------------

Sign-off's RTL match of signoff-02 left 44 of 96,982 compare points to
random cycles, all of them the free-slot counts of the slot allocator
(``group_free_q`` and ``status_free_slots``). The RTL wrote each count as a
chain of 16 increments, and synthesis built adder trees that share no
partial sum with that chain, so the match could not split the proof. A
change wrote the counts as trees of two-input sums with kept partial sums.
That did not help: in run rtl-05 the match still left 49 points of these
counts to random cycles (41 bits of ``group_free_q``, 8 of
``status_free_slots``). A likely cause, not verified, is that the match's
reading of the RTL joins the chained sums into one multi-operand sum, which
leaves the kept partial sums of the netlist without a partner. Run rtl-03 had listed none of them,
but it had stopped at its first differences with a smaller effort. The
change also cost setup (below), so the counts are back to the RTL of freeze
and their points rest on random cycles, which found no difference.

Reads past the end
------------------

Synthesis warned that four reads of 11-entry arrays can pass the end: the
close queue's entries by its head pointer, and the packer's ``slot_q`` and
``fill_q`` by the hand-off contexts. The first change selected each entry by
comparison, with 0 for a code of 11 to 15. Synthesis gave no warning, and
equivalence proved the netlist with no allowance for unknown values. The RTL
match then failed::

    FAIL  rtl          5 of 6 items passed, 1570 s
      fail registers: 150 of 30729 registers' next states differ from the RTL:
      u_front.u_launch_queue.g_entry[0].entry_q[0], ... and 145 more

The 150 registers are the reason, fill and slot fields of the ten launch
queue entries, which take the hand-off values. The match compares next
states from any state of the registers, where a head pointer or context code
of 11 to 15 can occur. A standalone synthesis of the close queue gave the
comparison's 0 in all 2,000 states tried, with the head pointer past the end
in half of them, so the difference comes from the flat build. Synthesis in
its provable mode (run rtl-04) failed the same way. The cause was not found
in the time, so the reads stay as written and are listed in
``signoff/pending``. The bench's index check shows that no code past the end
occurs in any run.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - RTL match
   * - signoff-02
     - reads as written, counts as chains
     - pass, 44 points on random cycles
   * - rtl-03
     - reads by comparison, counts as trees
     - fail, 150 registers differ, 2 undecided
   * - rtl-04
     - as rtl-03, provable mode
     - fail, 150 registers differ
   * - rtl-05
     - reads as written, counts as trees
     - pass, 49 points on random cycles

Equivalence without allowance
-----------------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - unknown values of the RTL
     - result
   * - reads as selects (synth-03)
     - held to any value
     - equivalent
   * - reads as written (synth-05)
     - held to any value
     - no answer: no relation between the registers found
   * - reads as written (synth-05)
     - held to any value, resets named, 4 reset cycles
     - no answer after 20 minutes
   * - reads as written (synth-05, route-07)
     - the reads' own x may match any value
     - equivalent

The equivalence job therefore gives the reads past the end their allowance
and no other unknown value.

Clock tree repair
-----------------

After the clock tree of route-06 the slow corner missed setup by 8.4 ps,
from ``wave_ready`` into the launch data registers. The tree clocked those
gated registers about 70 ps before the mean arrival that the port budget
counts from (342 ps against 411 ps), and after routing they sat at the mean
(418.8 ps against 416.5 ps). The repair stopped with::

    Room was not short (36032 um^2 free, 191.7 % of the cells): further steps
    gained less than they cost. At this slack 1 % of the period is worth
    16.0 % of area.

The repair priced 1% of period at up to 20% of area. At 50% the stage of
the netlist with reads by comparison went from -31.6 ps after the tree to
+1.3 ps (experiment cts-b), and its route (experiment r1) ended at +10.9 ps
setup and +8.6 ps hold with no router violation. With the RTL of freeze the
same price left the stage at -18.0 ps from -28.9 ps right after the tree
(experiment x1 and route-07): the worst paths still end at port-facing
registers that the stage's wire estimate clocks early, and the repair again
judged further steps not worth their cost. Timing route-07's clock tree database on global
routes instead of the placement estimate (experiment ctsest) read -71.4 ps
against -16.5 ps, so an estimate closer to the routes would show a larger
miss at this stage, not a smaller one; the route stage's repair on global
routes closes it (route-07: +7.6 ps after routing). The stage's miss stays
in ``signoff/pending``.

signoff-03, stopped
-------------------

``make signoff --record`` at commit 8979b48 (free-slot counts with kept
partial sums) ran the flow and all own checks, which passed, and was
stopped once the sign-off command had started. Its flow missed setup after
routing::

    cts: setup worst slack -53.3 ps, total -4394.9 ps
    final: setup worst slack -10.4 ps, total -41.6 ps

The worst path ran from ``retire_wave`` into ``u_retire.stage_hit_q``, and
a repair on the extracted wires at a price of 100% of area for 1% of period
gained nothing. The free-slot counts went back to the RTL of freeze, and
signoff-04 started at commit 156b9ca.

Global route overflow
---------------------

.. list-table::
   :header-rows: 1

   * - experiment
     - change
     - setup after the tree (ps)
     - overflow, first and last
     - tightest place
   * - route-06
     - view-constant rows on the south edge, 10 um channels
     - -8.4
     - 1, 7
     - constant pin edge at (432, 3) um
   * - cts-b, r1
     - rows 4.32 um up, 14 um channels, strip below kept clear
     - +1.3
     - 1, 3
     - one M4 edge at (208, 44) um, clock roots and buses
   * - e1
     - as cts-b, placement density 0.55 for 0.62
     - -30.4
     - 3, 3
     - constant pin edge at (429, 31) um
   * - e3
     - outer constant columns facing outwards, one 24 um channel
     - -17.1
     - 1, not run
     - mid-die at (227, 40) um
   * - r2
     - as cts-b, global route without timing weights
     - +1.3
     - 1, not run
     - wave map pin edge
   * - signoff-03
     - as cts-b, counts with kept partial sums
     - -53.3
     - 3, 1
     - not read
   * - x1, route-07
     - as cts-b, RTL of freeze
     - -18.0
     - 10, 5
     - not read

In route-07, nine of the ten edges of the first global route stand in one
column at x = 222.3 to 222.9 um, between y = 36 and 50 um, with
horizontal demand over capacity by one track each. Their nets are mostly
roots of gated clock branches (``clknet_0_*``) and unnamed data nets
crossing from the west half into the middle of the band; which bus they
belong to was not traced.

Lifting the view-constant rows and widening their channels cleared the hot
spot at their pin edge. What stays are single gcell edges over the adjusted
capacity, with free tracks left, at places that move with each change, and
with the RTL of freeze there are ten of them at the first global route. Lower density and the outward-facing columns cost setup after
the tree. The layout keeps the settings of cts-b, and the overflow stands in
``signoff/pending``.

Not checked
-----------

The experiments were not routed in detail, except r1. No sign-off check ran
on them.
