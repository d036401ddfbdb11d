route-05: hold repaired on extracted wires, and the hand-off views
=================================================================

route-05 is the layout of route-04's netlist, floorplan, placement and tree
with the routing stage of commit 55fa424. It is the layout that the views
were written from.

Cause
-----

In route-04 every setup miss at sign-off was a port path padded with hold
cells that the extracted wires did not need. The hold repair on the global
routes saw these paths 40 to 50 ps shorter than extraction does, and once
padded, setup repair no longer takes the cells out. The same repair also
left the scan link into the gated branch of ``u_west_station`` 13 ps short
of hold in an earlier build, since that branch of the tree comes out later
on extracted wires than on the estimates::

    Startpoint: rdreq_wave[1] (input port clocked by clk)
    Endpoint: u_wave_map.u_sram.u_macro
         1    0.9   15.7   51.6  899.5 v hold64016/Y (BUFx4_ASAP7_75t_R)
         1    0.8   15.6   41.5  941.0 v hold64017/Y (BUFx4_ASAP7_75t_R)
         1    0.7   15.3   41.2  982.2 v hold64018/Y (BUFx4_ASAP7_75t_R)
                                 -13.1   slack (VIOLATED)

and at the fast corner, hold on the same end::

    u_wave_map.u_sram.u_macro/addr_in[1] (fakeram7_64x28)  317.82  368.55   50.72 (MET)

Fix
---

After detailed routing the routing stage extracts the wires and, inside an
incremental global route, repairs hold in both modes, takes out each hold
cell on a path within the setup margin whose hold slack stays at least
10 ps without it, repairs setup and then hold once more. It then takes the
wires off every net of a new, resized or moved cell and routes those nets
again (12,351 nets here, 31 hold cells taken out).

An intermediate build with the removal but without the last setup and hold
repair (route-04's tree, commit 6cd0345) gave -1.0 ps in the flow and
-6.3 ps at sign-off on one endpoint (``retire_wave[1]`` into
``u_front.u_retire.free_q[17]``), with every other slack item met. A
second build with an M4 routing reserve of 5% gave -0.2 ps in the flow and
still an overflow of 2, so that reserve was not kept. The message of
commit 55fa424 gives that build's -0.2 ps; with the kept settings the same
stage gave the 11.4 ps below.

Report lines
------------

::

    route: 31 hold cells taken off paths that miss setup
    route: 12351 nets routed again after the hold repair on extracted wires
    route: router violations 0
    route: unrouted nets 0
    final: slow corner setup worst 11.4 ps, total 0.0 ps
    final: fast corner hold worst 7.6 ps, total 0.0 ps
    final: ports without a buffer 0

The sign-off timing run (``--only slack,electrical,clocks``) on the final
layout::

    PASS  electrical   13 of 13 items passed, 873 s
    PASS  slack        42 of 42 items passed, 878 s

.. list-table::
   :header-rows: 1

   * - sign-off, route-05
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func SS
     - 6.9
     - 0
     - 19.0
   * - func TT
     - 101.9
     - 0
     - 12.5
   * - func FF
     - 151.0
     - 0
     - 7.5
   * - shift SS
     - 186.5
     - 0
     - 19.0
   * - shift TT
     - 401.3
     - 0
     - 12.5
   * - shift FF
     - 507.4
     - 0
     - 7.5

.. list-table::
   :header-rows: 1

   * - 
     - route-04
     - intermediate
     - route-05
   * - setup WNS at SS, flow (ps)
     - -13.1
     - -1.0
     - 11.4
   * - hold WNS at FF, flow (ps)
     - 7.2
     - 7.1
     - 7.6
   * - setup WNS at SS, sign-off (ps)
     - -17.9 (9 endpoints)
     - -6.3 (1 endpoint)
     - 6.9 (met)
   * - hold, sign-off, both modes, three corners
     - met
     - met
     - met, 7.5 ps at FF
   * - router violations
     - 0
     - 0
     - 0
   * - global route overflow
     - 2
     - 2
     - 2
   * - cell area (um2)
     - not kept
     - 57,351
     - 57,392

DRC
---

``signoff run signoff/wpk.toml --only drc`` passed on the final GDS in
20 minutes; no V0.M1.AUX.3 marker is left::

    PASS  drc          3 of 3 items passed, 1203 s
            note: 116962 markers lie in 14 rules that stock blocks break too, and are not judged

Views
-----

``make views`` wrote the abstract, both timing models with their SPEF, the
netlist and the constraints into ``build/wpk/views`` in 45 s. The
reserved-track check passed on the abstract (2,760 M7 strips between 2,761
open tracks). The clock-to-output of ``rdret_valid`` is 492 ps in the slow
model and 312 ps in the fast one, so neither model took the other corner's
values.

Open
----

The global route keeps an overflow of 2: one track over on two horizontal
M4 edges at x = 314.1 to 314.6 um (y = 47.9 and 85.5 um). Detailed routing
closes without a violation, and a 5% reserve on M4 left the two edges as
they were.

The sign-off clock check had not ended when this record was written; the
project's clock report passed on the same layout, with the SRAM clock pins
from -23.8 to +6.6 ps of the register mean at the slow corner and -19.2 to
+1.0 ps at the fast one, and a register skew of 50.4 and 41.1 ps. ``make
checks`` passed (SLVT 13.3% of cells, final utilization 59.9%).
