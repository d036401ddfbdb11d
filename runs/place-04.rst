place-04: placement after the reset retiming
============================================

The netlist was synthesized again after the RTL took ``CONTEXTS`` of 10,
the three-stage core reset synchronizer and the retimed front unit
(83,011 cells, 30,729 registers, 50,320 um2), and placed with the layout
flow unchanged. The die came out at 529.952 x 183.060 um, 5.4 um lower than
in place-03, and the placed design holds 94,002 cells at 57% utilization.

Cause
-----

The ``rst_n`` paths that bounded place-02 and place-03 now have two
periods and meet with 1,337 ps to spare. The worst ends are an input path
and a launch queue entry, both within 23 ps::

    Startpoint: retire_wave[0] (input port clocked by clk)
    Endpoint: u_front.u_retire.stage_hit_q$_DFF_P_      -23.0   slack (VIOLATED)
    Endpoint: u_front.u_launch_queue.waves_q[1]$_DFF_P_  -9.0   slack (VIOLATED)

The retire path takes 450 ps of input budget and then a chain of seven
inverters that timing repair put on the port's fanout before the
in-flight lookup. Hold is timed with ideal clocks here, so its worst end
is a write-data pin of a view-constant macro, whose 50 ps hold time a
single register and inverter do not cover::

    Startpoint: u_view_constants.merged[44]$_DFF_P_
    Endpoint: u_view_constants.g_macro[1].u_sram.u_macro   -7.3   slack (VIOLATED)

Global routing ended without overflow, at 21.3% of the routing resources.

Fix
---

None at this stage. The clock tree sets the real launch and capture times,
and the hold misses into the macros are repaired behind it with delay
buffers at the fast corner.

.. list-table::
   :header-rows: 1

   * - after placement
     - place-03
     - place-04
   * - cells
     - 106,896
     - 94,002
   * - WNS at SS (ps)
     - -45.2
     - -23.0
   * - TNS at SS (ps)
     - -155
     - -32.0
   * - hold WNS at FF, ideal clocks (ps)
     - 0.8
     - -7.3
   * - SLVT share
     - 6.6%
     - 5.6%
   * - global route overflow
     - 0
     - 0

Not checked: the scan-inserted netlist's equivalence with the new RTL.
