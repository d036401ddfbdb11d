route-01: first routed layout, macros apart and repair on global routes
=======================================================================

The first detailed route ran on the best tree of cts-01. It closed in
about a minute with 22 violations, and setup at the slow corner was
-6.0 ps and hold at the fast corner -9.0 ps on extracted wires. No net was
left unrouted.

Cause
-----

Nineteen of the 22 violations, and 5,044 more that the router did not
count as its own, lay where two attribute macros stand back to back. The
row placed each pair against the next with 20 nm between them, so the M4
supply pins along one macro's edge came within 20 nm of the other's, where
the rule asks for 24 nm::

    violation type: Metal Spacing
      srcs: net:VSS inst:g_bank\[0\].u_bank.g_macro\[2\].u_sram.u_macro
      bbox = (47.7220, 97.9680) - (47.7900, 98.0640) on Layer M4

The view-constant macros had the same fault at their middle joint, and
their two rows touched, which gave the three corner-spacing markers. Hold
was 9 ps short on extracted wires because the only repair had run on
placement estimates. The global route kept 1,796 tracks over the capacity
left after a 25% reserve on M2 to M7, though every such edge still had
free tracks.

Fix
---

The floorplan now leaves a joint of 0.216 um between macro pairs and
between the two rows of view-constant macros, which moved every macro by
at most 1.3 um. Setup and hold are repaired again on the global routes,
with the routes redone around the changes. The routing reserve was cut to
10% on M2 to M7, since detailed routing had closed with the 25% reserve
overfull. The new floorplan was placed and built again from synthesis
(the same netlist), so the figures below compare two placements.

.. list-table::
   :header-rows: 1

   * - 
     - route-01
     - route-02
   * - setup WNS at SS after the tree (ps)
     - -35.6
     - -95.1
   * - setup WNS at SS, routed (ps)
     - -6.0
     - -9.6
   * - setup TNS at SS, routed (ps)
     - -6.0
     - -9.6
   * - hold WNS at FF, routed (ps)
     - -9.0
     - 2.4
   * - global route overflow (tracks)
     - 1,796 at a 25% reserve
     - 2 at a 10% reserve
   * - router violations
     - 22
     - 0
   * - violations outside the router's count
     - 5,044
     - 0
   * - unrouted nets
     - 0
     - 0
   * - cell area (um2)
     - 56,233
     - 56,969

The one routed miss of route-02 is the launch data gate's enable, reached
from ``wave_ready`` through five repeaters. The gate is clocked 170 ps
ahead of the registers, so after the 490 ps budget the path has about
150 ps less the gate's setup time::

    Startpoint: wave_ready (input port clocked by clk)
    Endpoint: u_front.u_launch.u_data_gate.u_icg   -9.6   slack (VIOLATED)

The clock report on route-02 fails: the SRAM clock pins arrive 21 to 67 ps
after the register mean at the slow corner and 10 to 50 ps after it at the
fast one, against a window of 30 ps. Each SRAM buffer hangs 100 to 180 um
from the nearest net that feeds ungated leaves, and that wire is the
difference. Register insertion delay is 369 to 461 ps at the slow corner
and 247 to 319 ps at the fast one. Feeding each SRAM buffer from one level
higher in the tree, tried on a copy of the flow, moved the SRAM pins to
-12.9 to +59.0 ps of the mean at the slow corner and cost 37 ps of routed
setup on the same two port paths, so it was not taken. A buffer chain
along the wire, or leaf buffers placed at the bank row before the tree is
balanced, are the next things to try.

Not checked: sign-off itself. The two overflowing global-route edges, at
(254.8, 81) and (254.8, 83) um beside the clock root, stayed at every
reserve from 5% to 25%, and no detailed-route violation came of them. The
same netlist placed on the new floorplan gave -94.2 ps after placement
(-23.0 in place-04), all of it on the two port paths into the launch gate
and the retire stage, so these are sensitive to where the placer puts the
east-edge logic.
