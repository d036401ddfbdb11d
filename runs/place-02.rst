place-02 and place-03: reset bound per domain, wave map moved
=============================================================

Both runs place the netlist of place-01 again, after the constraints bound
``apb_rst_n`` by one ``apb_clk`` period instead of one core period. The
layout flow was unchanged in place-02. In place-03 the wave map was moved
from 10 um to 36 um off the east edge, in line with the east column of
view-constant macros, because place-02's tightest routing area lay beside
it.

Cause
-----

With the APB reset path no longer out of reach, timing repair ran in full.
The worst ends are now the core reset's paths from ``rst_n`` through the
reset synchronizer's asynchronous clear to the gated outputs on the east
edge, which cross the whole die within 402 ps (892 ps less the 490 ps
output budget)::

    Startpoint: rst_n (input port)
    Endpoint: rdret_valid (output port clocked by clk)       -45.2   slack (VIOLATED)
    Endpoint: wave_valid (output port clocked by clk)        -37.4   slack (VIOLATED)
    Endpoint: retire_ready (output port clocked by clk)      -24.1   slack (VIOLATED)

The register paths left are in the retire stage and the slot allocator,
within 12 ps::

    u_front.u_retire.free_q[50] to status_waves_held[5]      -11.8
    u_front.u_slot_allocator.count_q[19][4] to spare_slot_q[2] -9.2

Global routing ends without overflow in both runs. Its tightest area was
beside the wave map in place-02, at (503.9, 53.6) um and 122% of what
detailed routing can fill, and moved to the foot of the bank row at
(393.3, 90.1) um and 119% in place-03. In both 4.4% of the die is above
100%, mostly in the horizontal direction, where the east-west buses run.

.. list-table::
   :header-rows: 1

   * - slow corner, after placement
     - place-01
     - place-02
     - place-03
   * - WNS (ps)
     - -3210.9
     - -27.7
     - -45.2
   * - TNS (ps)
     - -40,008
     - -247
     - -155
   * - hold WNS at FF (ps)
     - -2.2
     - 0.3
     - 0.8
   * - SLVT share
     - 12.8%
     - 7.3%
     - 6.6%
   * - die above 100% routing demand
     - 3.6%
     - 4.4%
     - 4.4%

The difference in WNS between place-02 and place-03 lies on the ``rst_n``
paths, whose length the wave map does not change, and is within the
spread between placements. The map stays at 36 um, which keeps its pins
clear of the crowd at the east pins.

Not checked: a routability-driven global placement gave the same result
as the default, so it was left out. Routing and the clock tree were not run.
