route-03: the CI flow from a clean clone
========================================

The CI entry point (``bash .ci/run``) ran on a clean clone of commit
7a4194a (RTL of 2340a2f), with an empty home and the repository's own
install step, while other work used the machine. It passed in 31 minutes:
function checks, synthesis, the layout to GDS, the early sign-off, the
floorplan and reserved-track checks, the flow gate at each stage and the
equivalence of the final netlist with the RTL.

The retimed launch queue count took the ``wave_ready`` paths out of the
worst list. The last misses are a port path into the wave map and one hold
path at the fast corner, both within 5 ps::

    route: slow corner setup worst -1.7 ps, total -1.7 ps
    route: fast corner hold worst -4.1 ps, total -4.1 ps
    route: router violations 0
    route: unrouted nets 0
    Startpoint: rdreq_wave[1] (input port clocked by clk)
    Endpoint: u_wave_map.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - route-02
     - route-03
   * - setup WNS at SS (ps)
     - -9.6
     - -1.7
   * - hold WNS at FF (ps)
     - 2.4
     - -4.1
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 56,969
     - 57,193

The flow gate let the two misses pass as open items of ``signoff/pending``.
No sign-off run was made on this layout.
