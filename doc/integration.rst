Laon-WPK integration
====================

Laon-WPK is hardened once as the flat ASAP7 block ``wpk`` and placed four
times in the GPU, one copy beside each shader cluster. You receive it as
one hand-off folder, written by ``make handoff`` from the final database of
a layout run. This page describes route-12 with the setup recovery of the
power stage, the layout of the interface repairs (commit ca542af). Its run,
signoff-14, built the layout from a clean clone, passed every own check and
ended SIGNOFF PASS, and the hand-off was written from it. It is release 1.3
(commit bb184ff, runs record release-1.3). The static drop, hold slack, power and
clock arrival below come from signoff-14, the clock spread from the
project's clock report on its final database, and the pin tables and view
figures from its hand-off. The table of registers at the ports was read on route-08,
the layout of release 1.0; the interface repairs changed no register that
faces a port.

Hand-off folder
---------------

.. list-table:: Views of the hand-off
   :header-rows: 1
   :widths: 24 40 36

   * - file
     - contents
     - you use it for
   * - ``wpk.lef``
     - the abstract with the outline, signal pins on M4 and M6 and supply
       pins on M9, every layer blocked but the reserved M7 tracks
     - floorplan, placement and routing of the top level
   * - ``wpk.gds``
     - the layout, with the 33 SRAMs left as empty cells of their three
       masters
     - the chip's GDS merge, DRC and LVS (merge the macros' own layouts
       by cell name)
   * - ``wpk_slow.lib``, ``wpk_fast.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C) and FF
     - top-level synthesis and timing, setup at the slow corner and hold
       at the fast one
   * - ``wpk.v``
     - the final netlist with its scan chains, taps and fillers
     - flat timing, gate-level simulation and LVS of the top level
   * - ``wpk_slow.spef``, ``wpk_fast.spef``
     - the block's extracted wires, with the same total capacitance on
       every net in both files, since one set of extraction rules serves
       both corners
     - flat timing with ``wpk.v``, one copy of the SPEF for each copy of
       the block
   * - ``wpk_func_slow.sdc``, ``wpk_func_fast.sdc``, ``wpk_shift_slow.sdc``,
       ``wpk_shift_fast.sdc``
     - the block's constraints of each mode at each corner, as the timer
       holds them on the final database
     - timing the block in its place, and the port budgets that your side
       must meet
   * - ``wpk_scan_chains.txt``
     - the flops of each chain in order from ``scan_in``
     - scan stitching and test patterns at the top level
   * - ``bus_plan.rst``
     - stations, repeaters, lengths and slack of every bus in the block
     - planning the wires that meet the buses at the pins
   * - ``manifest.csv``
     - size, SHA-256, run and commit of every file above
     - checking what you received

The constraints of the repository read a helper of the sign-off tools to
place each port budget at the mean clock arrival of the registers. The
hand-off's constraints were written back by the timer after it had read
them on the final database, one corner at a time as sign-off does. Each
budget therefore names the register nearest the mean at that corner as its
reference pin, and the files read no other file. That register can differ
from sign-off's choice, since the router's extraction and sign-off's differ
a little. On route-06 and signoff-02 the two registers of the slow corner
were 0.2 ps apart.

Outline and pins
----------------

The block is 529.952 um wide and 183.600 um tall (97,299 um2). The 24
attribute-bank SRAMs fill the north edge, and every signal pin lies in the
southern 98 um of its edge. Signal pins are on M4 and M6 only, each
0.084 um (M4) or 0.069 um (M6) deep from the edge.

.. list-table:: Pins by interface (signoff-14), pin centres
   :header-rows: 1

   * - interface
     - ports
     - edge
     - pins
     - M4, M6
     - y span (um)
   * - rasterizer quads
     - ``quad0_*``, ``quad1_*``
     - west
     - 132
     - 75, 57
     - 21.7 to 60.3
   * - slot grant
     - ``alloc_*``
     - west
     - 10
     - 5, 5
     - 44.9 to 48.5
   * - primitive setup
     - ``setup_*``
     - west
     - 398
     - 232, 166
     - 66.6 to 96.6
   * - configuration
     - ``apb_*`` with ``apb_clk`` and ``apb_rst_n``
     - west
     - 85
     - 57, 28
     - 30.1 to 97.4
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west
     - 2
     - 1, 1
     - 51.1 (``rst_n``), 91.8 (``clk``)
   * - test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - west
     - 34
     - 20, 14
     - 1.2 to 97.2
   * - wave launch
     - ``wave_*``
     - east
     - 260
     - 154, 106
     - 1.7 to 97.2
   * - read request and return
     - ``rdreq_*``, ``rdret_*``
     - east
     - 551
     - 312, 239
     - 1.2 to 97.4
   * - retire
     - ``retire_*``
     - east
     - 8
     - 3, 5
     - 54.0 to 60.4

The west edge holds 661 pins and the east edge 819, 859 of them on M4 and
621 on M6 (table printed by ``scripts/pin_table.py`` from the hand-off
LEF). ``clk`` enters at mid-height. The ports, their widths and formats are
those of the Laon-WPK interface page. Note that the scan
outputs sit on the west edge with the scan inputs.

Placing the copies
------------------

Every third M7 track of the top level belongs to the L2 return bus, which
crosses the copies on M7. Within a copy these tracks stand at
``x = 0.016 + 0.192 k`` um (``k`` = 0 to 2760) from its west edge, 2,761 in
all, and carry no shape of the block. The abstract opens them by cutting
its M7 obstruction into 2,760 strips, each one M7 spacing (0.032 um) clear
of a track's edge. M8 and M9 are blocked over the whole block, so the bus
can enter and leave these tracks only outside the outline.

The reserved tracks of a copy fall on the top level's reserved tracks
(offset 0.016 um, pitch 0.064 um, every third track counted from the die's
west edge) when the copy's lower-left corner stands at an ``x`` that is a
multiple of 0.192 um. Mirroring about the y axis moves a track at ``x`` to
``W - x``. The die width ``W`` is ``0.032 + 0.192 * 2760`` um, so that
``W - 0.016 - 0.192 k = 0.016 + 0.192 (2760 - k)``, and the mirrored tracks
are the same set. The same rule on ``x`` therefore holds for every
orientation that keeps M7 vertical.

.. list-table:: Orientations of a copy
   :header-rows: 1

   * - DEF orientation
     - effect
     - allowed
   * - ``N``
     - as drawn
     - yes, lower-left ``x`` a multiple of 0.192 um
   * - ``FN`` (mirrored about the y axis)
     - west and east edges swap
     - yes, lower-left ``x`` a multiple of 0.192 um
   * - ``FS`` (mirrored about the x axis)
     - the SRAM row goes south, pins at ``183.6 - y``
     - yes, lower-left ``x`` a multiple of 0.192 um
   * - ``S``
     - both of the above
     - yes, lower-left ``x`` a multiple of 0.192 um
   * - ``E``, ``W``, ``FE``, ``FW``
     - turns M7 horizontal
     - no

Power
-----

Cells take power from M1 and M2 rails, joined by M5 and M6 straps and an M8
and M9 mesh, as the Laon-WPK plan describes (Power grid). The M8 straps run
horizontally, 1.6 um wide, one VDD and VSS pair every 10.8 um, and they stay
inside the block. The supply pins are the M9 straps, which run the height
of the block from ``y`` = 1.071 um to 182.529 um. Your grid connects to a
copy only through these M9 shapes.

.. list-table:: Supply pins on M9 (route-10, the same in signoff-14), centres from the copy's west edge
   :header-rows: 1

   * - net
     - shapes
     - width (um)
     - centres as drawn (um)
     - centres mirrored about the y axis (um)
   * - ``VDD``
     - 48
     - 1.6
     - ``11.88 + 10.8 k``, ``k`` = 0 to 47
     - ``10.472 + 10.8 k``, ``k`` = 0 to 47
   * - ``VSS``
     - 49
     - 1.6
     - ``6.48 + 10.8 k``, ``k`` = 0 to 48
     - ``5.072 + 10.8 k``, ``k`` = 0 to 48

A mirrored copy's straps lie 1.408 um west of a plain copy's, measured from
each copy's west edge. If your M9 straps continue the block's, the two kinds
of copy need straps at their own positions. For each orientation, the
places that meet both this and the 0.192 um rule repeat every 43.2 um.

Of the 3% static drop allowed per rail, the block takes at most 1.5% from
its M9 pins to its cells, and leaves 1.5% to your grid from the bumps to
those pins. At the typical corner (0.70 V) your share is 10.5 mV.

.. list-table:: Static drop inside the block (signoff-14, typical corner, workload activity)
   :header-rows: 1

   * - rail
     - drop inside the block
     - block's share
     - left to the top level
   * - ``VDD``
     - 1.00% (7.01 mV)
     - 1.5%
     - 1.5%
   * - ``VSS``
     - 0.82% (5.71 mV)
     - 1.5%
     - 1.5%

The drop was computed with ideal supplies at every M9 pin shape. The worst
point lies at the wave-map SRAM near the east edge, at (485.5, 60.0) um
(signoff-14). A copy draws 175.1 mW at the typical corner with the
workload's activity (signoff-14), or about 250 mA at 0.70 V, and four
copies about 1.0 A.

The SRAM macros are the kit's stand-in memories, whose power is not known.
The grid and the drop were sized with the estimates below, each macro
counted as active.

.. list-table:: SRAM power estimates
   :header-rows: 1

   * - macro
     - count
     - each (mW)
     - total (mW)
   * - ``fakeram_256x128``
     - 24
     - 1.5
     - 36.0
   * - ``fakeram7_128x64``
     - 8
     - 0.8
     - 6.4
   * - ``fakeram7_64x28``
     - 1
     - 0.3
     - 0.3
   * - all
     - 33
     -
     - 42.7

Of the 175.1 mW, sign-off counts 146.7 mW in the macros (signoff-14), since
it adds what the stand-ins' Liberty states to these estimates. Replace the
estimates with the supplier's figures when the real memories
are chosen, and check the drop again.

Clocks
------

``clk`` is distributed from the centre of the block as one tree, with the
SRAM clock pins on the register tree. ``apb_clk`` serves only the APB slave
near the west edge. The insertion delay below is the mean arrival of the
clock at the block's registers, midway between early and late, counted
from the ``clk`` or ``apb_clk`` pin. Balance your tree so that a copy's
registers see the edge at the same time as the registers that talk to
them.

.. list-table:: Clock arrival at the registers (signoff-14)
   :header-rows: 1

   * - corner
     - ``clk`` mean (ps)
     - port registers, largest distance from the mean (ps)
     - ``apb_clk`` mean (ps)
   * - SS
     - 435.8
     - 18.4
     - 227.7
   * - TT
     - 347.2
     - 15.9
     - 182.1
   * - FF
     - 300.1
     - 13.8
     - 158.4

.. list-table:: Spread of ``clk`` at the registers, latest arrival (signoff-14)
   :header-rows: 1

   * - corner
     - registers (ps)
     - skew (ps)
     - SRAM clock pins from the register mean (ps)
   * - slow
     - 422.9 to 473.7
     - 50.8
     - -18.6 to -0.1
   * - fast
     - 285.0 to 317.3
     - 32.4
     - -5.9 to +11.3

Every ready and valid output comes from a register, gated by the reset of
its domain. Most inputs go straight to a register, but a few reach far more
logic, and two reach an SRAM directly.

.. list-table:: Registers at the ports (route-08)
   :header-rows: 1
   :widths: 30 70

   * - ports
     - what they face inside
   * - ``quad0_*``, ``quad1_*`` in
     - the port's skid and head registers and their clock-gate enables,
       and registers of the slot allocator
   * - ``quad0_ready``, ``quad1_ready``
     - the port's ready register, gated by the core reset
   * - ``alloc_slot``, ``alloc_valid``
     - the slot allocator's offer register, ``alloc_valid`` gated by the
       core reset
   * - ``alloc_ready``
     - 3,092 registers of the slot allocator and one of the setup write
   * - ``setup_*`` in, ``setup_ready``
     - the pin registers of the setup write and their clock gate, and its
       ready register
   * - ``apb_*``
     - the APB slave's registers, ``apb_pready`` gated by the APB reset
   * - ``wave_*`` out
     - the port register of the launch's port slice, ``wave_valid`` gated by
       the core reset
   * - ``wave_ready``
     - the port slice (its port and skid registers, 530 bits by the bus plan),
       the 64 registers of the in-flight set and the waves event
   * - ``rdreq_*``
     - the request registers of the read path, and the wave-map SRAM's
       address (``rdreq_wave``) and chip enable (``rdreq_valid``)
   * - ``rdret_*``
     - the return registers at the east edge, ``rdret_valid`` gated by the
       core reset
   * - ``retire_*`` in, ``retire_ready``
     - the retire set's registers

The gated ready and valid outputs reach their pins later than the others,
since the reset gate crosses the die from the west edge. At the slow corner
the latest of ``rdret_valid``, ``wave_valid`` and ``alloc_valid`` leave
their pins 686.0, 695.3 and 778.7 ps after the ``clk`` edge at the pin
(signoff-14 hand-off, on-chip variation included), against 642.8, 652.3
and 741.7 ps in release 1.1, since the power stage takes cells on these
paths to a higher threshold where they have slack against the port
budgets.

Timing at the top level
-----------------------

The block meets the port budgets of the Laon-WPK plan (Port budgets), which
count from the mean arrival above. Your paths to and from a copy get the
rest of each cycle. The Liberty views hold the same timing as arcs, with
the clock tree inside them, so you add no latency for a copy when you time
with them.

The SRAMs have one Liberty view, typical at 0.7 V and 25 C. The slow and
fast corners time them with that view, with the macro delays scaled by 1.10
(late) and 0.90 (early) and their setup and hold checks unscaled. Setup
slack at SS and hold slack at FF, and the timing of the slow and fast
Liberty views, are therefore estimates for paths that start or end at an
SRAM pin.

The views were made with the functional constraints and no driving cells,
one corner a session. Keep these points in mind when you use them:

* The clock-to-output arcs carry no on-chip variation, while the setup and
  hold arcs already carry the block's own (5% on cells and wires, 10% on the
  SRAMs). Derate the copies' cell delays as you derate your own cells, for
  example with a global ``set_timing_derate``, and do not derate their
  timing checks.
* The models keep the arcs to ``scan_out``, which the block's functional
  constraints cut. Cut them in your functional constraints too.
* There is no Liberty view of the shift mode. Time shift at the top level
  with the netlist, the SPEF and the shift constraints.

The hand-off's own check holds each model to the flat block. It times the
final netlist with the hand-off's SPEF and functional constraints in the
open timer, and compares six ports at both corners.

.. list-table:: Liberty views against the flat block (signoff-14 hand-off)
   :header-rows: 1

   * - corner
     - figures within 10 ps
     - largest difference (ps)
     - where
   * - slow
     - 24 of 24
     - 6.0
     - hold of ``rdreq_valid``, the model the more cautious
   * - fast
     - 24 of 24
     - 1.5
     - late clock-to-output of ``wave_valid``, the model the earlier

The check loads each output with 10 fF plus the capacitance that the model
gives the output pin itself (0.25 fF on ``alloc_valid``, 0.23 fF on
``rdret_valid`` and 0.40 fF on ``wave_valid`` in the slow view), as your
timer will.

Leave at least 10 ps of hold slack at every port of a copy when you time
with the Liberty views, beyond your own hold uncertainty. That is the
check's tolerance, and it bounds how far a model may differ from the block.
Inside the block the least hold slack is 3.8 ps at the fast corner
(signoff-14).

Resets
------

Each domain has one reset, asserted asynchronously and released through a
synchronizer of two clock edges inside the block. As soon as a reset is
asserted, the ready and valid outputs of its domain are forced to 0. Hold
``rst_n`` asserted over at least two rising edges of ``clk``, and
``apb_rst_n`` over at least two of ``apb_clk``. Hold ``test_mode`` and
``scan_en`` at 0 in functional use, since ``test_mode`` bypasses both
synchronizers.

At power-up, assert both resets with both clocks running. Keep ``rst_n``
asserted until ``apb_rst_n`` has been asserted for at least four
``apb_clk`` edges (40 ns at 100 MHz), so that the APB slave's request to
the core is known before the core leaves reset. Assert ``rst_n`` of a copy
together with the resets of its rasterizer, primitive setup and shader
cluster.

.. list-table:: Resets alone
   :header-rows: 1
   :widths: 18 48 34

   * - reset
     - what it does
     - what it leaves
   * - ``rst_n``
     - clears contexts, the launch queue, all slots, wave IDs, the read
       pipeline, write buffers, ``CONTROL``, ``ERROR`` and the counters. A
       wave cut part way is lost, and an APB access that waits on the core
       ends with ``apb_pslverr``.
     - plane equations and view constants in the SRAMs
   * - ``apb_rst_n``
     - abandons the APB access in progress
     - all core state and traffic

The readies of ``quad0_``, ``quad1_``, ``setup_``, ``rdreq_`` and
``retire_``, and ``alloc_valid``, rise at most six ``clk`` edges after
``rst_n`` rises. An APB access that starts at the fourth ``apb_clk`` edge
after ``apb_rst_n`` rises, or later, is served normally. The Laon-WPK
interface page (Resets) gives the remaining cases.

View constants
--------------

The view constants live in eight SRAMs of each copy. Neither reset changes
them, and their contents are unknown after power-up, so you must load them
through each copy's APB port before its cluster reads a constant. A word
holds one FP32 value.

.. list-table:: View-constant addresses
   :header-rows: 1

   * - field
     - ``apb_paddr`` bits
     - values
   * - base
     - ``[13]`` set
     - ``0x2000`` to ``0x3FFC``
   * - view
     - ``[12:11]``
     - 0 to 3
   * - constant
     - ``[10:4]``
     - 0 to 127
   * - component (x, y, z, w)
     - ``[3:2]``
     - 0 to 3

A full load is 2,048 words. Each access ends within eight ``apb_clk``
cycles, so a copy is loaded in at most 164 us at 100 MHz. Each copy has its
own APB port, so the four can be loaded side by side. Each access takes one
cycle of ``rdreq_ready`` from the cluster, or two for a write while constant
reads keep its SRAM busy. A read of a constant taken before a write's bubble
returns the old value, and one taken after it the new value.

Scan
----

Every register but those of the two reset synchronizers is a scan flop.
``scan_en`` at 1 shifts the sixteen chains from ``scan_in[i]`` to
``scan_out[i]``, and ``test_mode`` at 1 hands both resets to the tester.
Both clocks shift at 100 MHz, and each scan port has a budget of 3,000 ps in
the shift mode. Each chain holds the registers of one clock only.

.. list-table:: Scan chains (signoff-14)
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - output against input
   * - 0 to 13
     - ``clk``
     - 2,080
     - true
   * - 14
     - ``clk``
     - 2,071
     - inverted
   * - 15
     - ``apb_clk``
     - 86
     - true

A chain inverts once for each flop and for each inverter that the layout
put on its links, so the parity belongs to the layout run. The chains of
``clk`` follow the clock tree: the flops below each net two levels above
the registers are ordered by place, and the tree is walked depth first, so
the order changes with every new tree. The chain file of the hand-off lists
the flops of each chain from its ``scan_in`` on.
