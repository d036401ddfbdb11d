route-04: the sign-off faults fixed in the flow
===============================================

signoff-01 failed these layout items: one DRC rule, slew, port buffers,
hold in the shift mode and hold into an SRAM at the fast corner, and the
project's clock report failed on the SRAM clock pins. The last route of the
old flow on the new RTL (the reset bypass of synth-02 and the launch queue
count) also missed setup by 11.1 ps, and left 4 router violations and a
global route overflow of 3. Each fault was traced to the flow and fixed
there. The block was synthesized again with ``make synth`` at commit 6f62064
(86,122 cells) and laid out with the flow of commit 6cd0345, less the
removal of hold cells, which route-05 added.

Cause
-----

The signal layers started on M1. The router ran M1 wires onto the cell
pins, and the M1 around their vias no longer had the width of the V0 cut
below, which broke V0.M1.AUX.3 inside an ``AO21x1`` and two ``OR2x2``. The
kit's own flow starts signals on M2.

No step of the flow buffered the ports, so 49 of them met logic directly.
``scan_en`` got its tree only from the repair after placement, on placement
estimates. Later repairs, hold cells and the routes stretched it to 549 ps
at a clock gate's ``SE`` pin, and nothing repaired slew after the clock
tree::

    u_west_station.u_out_gate.u_icg/SE      0.320000    0.549120   -0.229120 (VIOLATED)
    hold79624/Y                             0.320000    0.416901   -0.096901 (VIOLATED)

Hold was repaired in the functional mode alone, which cuts the scan ports,
so the paths from ``scan_in`` straight to the first flop of each chain were
never padded (-40 ps in the shift mode). The SRAM clock pins were hung
after the tree on a buffer at each pin, fed over 100 to 180 um of wire from
the nearest net above the leaves, which left them 21 to 67 ps after the
register mean at the slow corner.

Fix
---

* Signals are routed on M2 to M7.
* Placement runs ``buffer_ports`` with ``scan_en`` and ``test_mode`` freed
  from their case analysis, and buffers any port it leaves out. After the
  repairs on the global routes, a port that a repair left bare is buffered
  again, and the final stage fails on any port without a buffer.
* Slew and load are repaired on the global routes with the test controls
  freed, with a 15% slew margin, and again after the hold repair.
* Hold is repaired with the shift constraints loaded as a second mode at
  both corners, and with the SRAM clock pins' hold uncertainty raised from
  8 to 16 ps meanwhile.
* Each SRAM clock pin gets its buffer at the pin before the tree is built,
  so the tree builder balances the buffers against the registers.

The first column takes the router and flow figures from the last route of
the old flow, the sign-off faults from signoff-01 and the clock figures
from route-02. The clock report of route-04 was read on a build with the
same tree.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - route-04
   * - setup WNS at SS, flow (ps)
     - -11.1
     - -13.1
   * - hold WNS at FF, flow (ps)
     - 2.7
     - 7.2
   * - router violations
     - 4
     - 0
   * - global route overflow
     - 3
     - 2
   * - SRAM clock pins from the register mean, SS (ps)
     - +21 to +67
     - -22 to +8 (clock report passed)
   * - register skew at SS, clock report (ps)
     - 92.5
     - 45.0
   * - ports without a buffer
     - 49 (sign-off)
     - 0
   * - sign-off electrical
     - 53 slew faults, 49 bare ports
     - passed
   * - sign-off slack
     - shift hold -40 ps, func FF hold -2.1 ps
     - only setup at SS, -17.9 ps on 9 endpoints

The sign-off timing run (``--only slack,electrical,clocks``) passed 41 of
42 slack items and all 13 electrical ones. Its clock check was stopped
before it ended. The nine setup misses were port paths into the wave map
SRAM and the retire stage, each padded with hold cells::

    fail setup/func/SS: -0.017912 ns (at least 0), retire_wave[1] to u_front.u_retire.stage_hit_q$_DFF_P_/D; 9 of 65582 endpoints miss, by 0.08862 ns in all

On the extracted wires the same ends had 43 to 51 ps of hold slack at the
fast corner, so the hold repair on global-route estimates had padded them
far beyond their need.

Not checked here: DRC and the global route overflow of 2, both taken up in
route-05.
