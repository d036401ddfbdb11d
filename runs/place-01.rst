place-01: first placement of the synthesized netlist
====================================================

The first run of the layout flow on the full netlist (93,225 cells,
31,851 registers) went through floorplan, power grid, scan insertion and
placement. The floorplan came out at 529.952 x 188.460 um (2.81:1) with
56% utilization after the scan swap. Sixteen chains were stitched: fifteen
of 2,105 to 2,118 flops in ``clk`` and one of 86 in ``apb_clk``.

Cause
-----

Setup at the slow corner is dominated by two reset paths that cannot be
met. Synthesis merged the ``test_mode`` bypass of the reset synchronizers
into complex gates (``OA222x2``), where the case analysis on ``test_mode``
no longer blocks the arc from the reset pin. The paths then run from
``apb_rst_n`` to ``apb_pready`` and from ``rst_n`` to the ready and valid
outputs, under the 892 ps ``set_max_delay`` from the reset pins less the
port's output delay::

    Startpoint: apb_rst_n (input port)
    Endpoint: apb_pready (output port clocked by apb_clk)
       892.0  892.0   max_delay
     -4000.0 -3108.0   output external delay
              -3210.9   slack (VIOLATED)

    Startpoint: rst_n (input port)
    Endpoint: wave_valid (output port clocked by clk)
               -190.2   slack (VIOLATED)

Timing repair judged the target out of reach from the worst end and took
few steps, so the register paths kept most of their misses. The worst of
them in ``clk`` were in the retire free list and the slot allocator::

    u_front.u_retire.free_q[50]$_DFF_P_/D                  -287.40 (VIOLATED)
    u_front.u_slot_allocator.spare_slot_q[2]$_DFFE_PP_/D   -268.09 (VIOLATED)
    u_front.u_slot_allocator.offer_slot_q[2]$_DFFE_PP_/D   -258.46 (VIOLATED)

Global routing ended without overflow (75,122 tracks over at the first
routes), but its tightest area, over the south-east view-constant macro
at (486.8, 2.3) um, is at 118% of what detailed routing can fill, and 3.6%
of the die is above 100%.

Fix
---

The reset paths are a matter of the constraints or of the reset
synchronizer, not of the layout: the functional mode needs the bypass cut
from the reset pins, as synthesis already does, or a bypass cell that the
case analysis can block. To see what the rest of the design needs, the
same placed database was repaired once more in a separate session with
the paths from ``rst_n`` and ``apb_rst_n`` to the outputs cut. That
exception was not added to the flow.

.. list-table::
   :header-rows: 1

   * - setup at the slow corner
     - place-01
     - reset-to-output paths cut, repaired again
   * - WNS (ps)
     - -3210.9 (``clk`` registers -287.4)
     - -43.2
   * - TNS (ps)
     - -40,008
     - -375
   * - failing endpoints
     - 792
     - 25

The remaining misses after the second repair are in the slot allocator
(``offer_slot_q``, ``spare_slot_q``, ``status_free_slots``), the retire
stage and the ``wave_valid`` and ``rdret_valid`` outputs. Hold at the fast
corner was -2.2 ps at one SRAM write-data pin with ideal clocks.

Not checked: routing, clock tree, and the SLVT share after the second
repair, which swapped the threshold voltage of 26,129 cells.
