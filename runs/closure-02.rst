closure-02: reads by comparison, proved counts, the launch port slice and the clock gate cluster
================================================================================================

These runs followed closure-01 on the same outline. Each idea was judged at
placement, after the clock tree or at the first global route, on clones of
the repository with their own build folders (experiments ``exp-*``, run at 4
threads beside each other). The RTL match and the equivalence proof ran on
the netlists of those clones.

Why rtl-03 and rtl-04 failed
----------------------------

closure-01 recorded that reads by comparison made sign-off's RTL match fail
on 150 launch-queue registers, and left the cause open. The runs'
``report.json`` lists their inputs: both took the new netlist from a saved
synthesis folder, but the layout from ``build/wpk/layout/6_final.def`` with
the same checksum as rtl-05 (``e45f9001...``), which was route-06, built from
the RTL of freeze. The match compares the RTL with the synthesized netlist
and with the layout's netlist. The layout's netlist had resolved the x of
the old reads past the end to some value, while the new RTL reads 0 there,
so the 150 registers behind the hand-off reads differed. The failure came
from running the check on a layout of another netlist, not from the design.

Reads by comparison
-------------------

The close queue now reads every entry by comparison with its pointer (the
head, the entry after it and both entries after the pops), and the packer
reads ``slot_q`` and ``fill_q`` by comparison with the hand-off contexts. A
pointer or code past the last entry reads 0. Synthesis gives no warning of
a read past an end (``tools/logs/synth-06.txt``), the bench's index check
still passes in every run, and the equivalence job proves the netlist with
no allowance for unknown values of the RTL.

The first version compared only the reads by the head pointer. Synthesis
then warned of the reads by ``head_next``, so every read of the arrays was
rewritten.

Free-slot counts
----------------

The RTL match of the RTL of freeze rests 41 to 44 compare points of the
free-slot counts on random cycles (signoff-02, signoff-05). The counts are
now written as trees of ripple adders in full-adder logic, so synthesis
keeps each partial sum and the match proves them one by one. With the
total in one step its chain of full adders missed setup by 38.8 ps at
placement in one experiment (exp-ret), so the count now takes three
registered steps: by group of 16 slots, by quarter and in all. ``STATUS``
is read from registers that are at most a few cycles old, as the interface
page says, so the extra cycle changes no rule.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - RTL match (sign-off ``rtl``)
   * - rtl-06
     - commit 5504713: reads by comparison, counts as trees in two steps
     - pass, 6 of 6, every compare point proved, 938 s
   * - rtl-07
     - commit 1ec3622: as rtl-06, launch port slice, counts in three steps
     - pass, 6 of 6, every compare point proved, 974 s

Both ran with ``signoff run --only rtl`` on the clone's synthesized netlist
and the DEF of its own clock tree stage. Equivalence (``make equivalence``, with
no allowance for unknown values) proved both netlists: runs equiv-06 and
equiv-07 (log excerpts in ``tools/logs``).

wave_ready and the launch port slice
------------------------------------

With the reads by comparison (exp-sel) the clock tree stage missed by
24.6 ps and the routed layout by 3.2 ps, all on paths from ``wave_ready``::

    Startpoint: wave_ready (input port clocked by clk)
    Endpoint: u_front.u_launch.sending_id_q[3]$_DFFE_PP_
                          404.7  404.7   clock network delay (propagated)
                          490.0  894.7 v input external delay
                          347.4 1239.4   clock network delay (propagated)
                                  -3.0   slack (VIOLATED)

``wave_ready`` enters 490 ps into the cycle on the east edge. It selected
the next beat of 256 launch data registers, popped the launch queue and
advanced the launch state, and those registers sat 240 to 330 um from the
pin in exp-sel (150 um in route-07). The budget counts from the registers'
mean clock arrival with the late derate, and the capture clock takes the
early derate, which costs about 40 ps on every input path after the tree.
The repair at the clock tree stage then judged each further step not worth
its area, and the route stage's repair could not recover
the wire either.

A port slice now stands between the beats and the pins: the port register
and a skid register (``rtl/wpk_launch.sv``). ``wave_ready`` reaches only
these, the wave-done event and the waves counter, and the beats behind
advance on the skid register's state. Placement guides were tried first
and dropped: regions for the launch and retire registers near the east edge
moved the miss to other paths or crowded the region's edges (table below).

Clock gate cluster and overflow
-------------------------------

The first global route of exp-slice3 overflowed at three gcell edges, two
of them at x = 222.3 um, y = 38.8 to 40.5 um, as in route-07. Their nets
are mostly gated clock roots (``clknet_0_*``), seven of them in one gcell.
The context array's 176 position clock gates stood side by side at x = 212
to 218 um, y = 37 to 44 um, where the placer had put them next to their
enables, and each gate's root net left that cluster for registers spread
over the west half of the band.

Experiments
-----------

Setup and hold at the slow and fast corners in ps, overflow as the gcell
edges over capacity at the route stage's first and last global route.

.. list-table::
   :header-rows: 1

   * - experiment
     - change from the one before it
     - placement setup, hold
     - clock tree setup, hold
     - overflow
     - routed setup, hold
   * - exp-sel
     - reads by comparison, counts as trees (RTL 5504713)
     - +7.6, +3.1
     - -24.6, +7.5
     - 2, 1
     - -3.2, +8.7
   * - exp-vc
     - exp-sel, placement timed against the tree to come
     - -137.2, +2.2
     - stopped
     -
     -
   * - exp-ndr
     - exp-sel, no non-default rule on clock nets
     - as exp-sel
     - -24.6, +7.5
     - 20, stopped
     -
   * - exp-grid
     - exp-sel, M5 straps every 2.7 um
     - +1.7, -5.4
     - -56.0, +5.8
     - 1, 1
     - -43.7, +8.3
   * - exp-skew
     - exp-sel, tree skew limit 70 ps with 30 ps of useful skew
     - as exp-sel
     - -43.5 before repair, stopped
     -
     -
   * - exp-reg
     - exp-sel, launch and retire registers in a region at x 330 to 470 um
     - -104.5, stopped
     -
     -
     -
   * - exp-ret
     - exp-sel, retire registers in a region at x 380 to 475 um
     - -38.8, +1.8
     - -83.4 before repair, stopped
     -
     -
   * - exp-slice
     - port slice, counts in three steps (RTL 1ec3622), slice and retire in
       a region at x 380 to 475 um
     - +33.1, -2.6
     - +8.4, +5.5
     - 34, 29
     - +9.6, +7.4
   * - exp-slice3
     - as exp-slice, no region
     - +54.1, +1.9
     - +9.8, +6.3
     - 3, 2
     - +18.2, +8.3

Only 8 nets of route-07 carried a non-default rule, so exp-ndr could not
have helped. The region of exp-slice crowded its east edge next to the wave
map. exp-slice3 is the flow of commit 1ec3622.

Not checked
-----------

No experiment was routed to GDS or judged by a whole sign-off run. The
routed figures are the route stage's own, before the final stage.
