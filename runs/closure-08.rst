closure-08: setup recovery by threshold swaps after the power recovery
======================================================================

signoff-13 left the project's setup goal open: +13.3 ps at func SS from
``rdreq_wave[3]`` into the wave-map SRAM's address, against at least
+25.2 ps. The layout up to the route stage is route-12's, unchanged; only the
power stage changed, so every run below starts from route-12's routed
database.

Cause
-----

The path is the skid bypass from the pins into the wave map. About 210 ps of
its 298 ps at SS are hold cells, in RVT, which the SRAM's 50 ps hold at FF
needs. Read on signoff-13's layout with sign-off's own parasitics (one
``sta`` session a corner, the committed constraints), the address pins had
hold slack to spare at FF while setup was short at SS:

.. list-table::
   :header-rows: 1

   * - wave-map pin
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``addr_in[3]``
     - +13.3
     - +14.8
   * - ``addr_in[5]``
     - +20.2
     - +11.2
   * - ``addr_in[1]``
     - +32.0
     - +6.9

A hold cell costs about 2.6 times its FF delay at SS in RVT, and less at the
lower thresholds. With the six hold cells of ``addr_in[3]``'s path swapped
to their twins in that session (``replace_cell``, same parasitics):

.. list-table::
   :header-rows: 1

   * - hold cells
     - setup at SS (ps)
     - hold at FF (ps)
   * - RVT (as routed)
     - +13.3
     - +14.8
   * - LVT
     - +66.1
     - +0.9
   * - SLVT
     - +95.2
     - -6.6

So the path gains 3 to 4 ps of setup for each ps of hold given up. The twins
share the footprint and pin shapes, so the swap needs no placement or
routing.

The flow also reads port paths higher than sign-off. Its constraints are
read before the parasitics, so their budget reference register is chosen on
unloaded clock wires; in sign-off's parasitics that register arrives 8.6 ps
before sign-off's reference at SS and 5.0 ps before it at FF. Reading the
constraints again after extraction (a probe, not adopted) chose another
register and read ``addr_in[3]`` at +10.0 ps setup and +19.1 ps hold, which
is 4.3 ps optimistic for hold, so the flow keeps its reference and its
setup floor allows for the difference instead.

Fix
---

The power stage now ends with a setup recovery (``flow/power.tcl``). After
the power recovery, every path that ends below 40 ps at the slow corner is
walked from its endpoint, worst path first, and its cells take the next lower
threshold (RVT to LVT, then LVT to SLVT) one at a time until the path
reaches 40 ps. A cell whose pins then see a hold slack below the 5 ps hold
margin, at any corner or mode, takes its master back. Registers may swap as
well: the first run left ``retire_wave[1]`` into ``stage_hit_q`` with every
cell but the capture register in SLVT.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells swapped
     - flow setup (ps)
     - flow hold (ps)
     - sign-off setup (ps)
     - sign-off hold (ps)
     - power (mW)
   * - route-12 / signoff-13
     - none
     - 0
     - +20.8
     - +5.9
     - +13.3
     - +3.8
     - 175.09
   * - exp-vt-setup
     - setup recovery, combinational cells
     - 373 (339 to LVT, 34 to SLVT)
     - +29.3
     - +5.7
     - +22.0
     - +3.8
     -
   * - exp-vt-setup-regs
     - and registers
     - 485 (461 to LVT, 24 to SLVT)
     - +33.2
     - +5.1
     - +25.5
     - +3.8
     - 175.11

The sign-off figures are ``signoff run --only slack`` and ``--only power`` on
each run's final layout, 15 minutes each. In exp-vt-setup-regs the worst
path is still ``retire_wave[1]`` into ``u_front.u_retire.stage_hit_q``,
now SLVT from the port buffer to the register (flow +33.2 ps, sign-off
+25.5 ps), followed by ``wave_ready`` into the launch skid registers at
+26.2 to +26.8 ps. The wave map's address paths left the list of the five
worst. The goal is met by 0.3 ps; further threshold swaps cannot move the
worst path, whose cells are all SLVT.

Not checked here: the drop, DRC, LVS and clock checks of the experiments.
The whole sign-off of the result is runs record signoff-14.
