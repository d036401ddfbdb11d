route-06: the layout on the denser power grid
=============================================

route-06 is the whole flow from synthesis to GDS at commit 64e986e (RTL of
2340a2f), with the grid that runs record grid-01 chose: M5 straps every
1.8 um, M9 straps every 10.8 um and a stack from M6 to M8 every 0.96 um.
Every other setting is route-05's. It is the layout that signoff-02 judged
and that the views were written from.

Flow figures
------------

::

    place: setup worst slack 18.8 ps, total 0.0 ps
    place: hold worst slack 0.1 ps
    place: 97519 cells, SLVT 7.5%, LVT 12.0%, RVT 80.5%
    place: global route overflow 0
    cts: slow corner setup worst -8.4 ps, total -279.2 ps
    cts: fast corner hold worst 7.3 ps, total 0.0 ps
    route: first global route overflow 1
    route: global route overflow 7
    route: 15967 nets routed again after the hold repair on extracted wires
    route: router violations 0
    route: unrouted nets 0
    final: slow corner setup worst 24.8 ps, total 0.0 ps
    final: fast corner hold worst 7.6 ps, total 0.0 ps
    final: ports without a buffer 0

The global route before detailed routing has an overflow of 1; after the
repair on extracted wires the incremental global route reports 7, and the
router then finishes with no violation. The tightest place is the same as in
route-05: the gcells at (432, 3) um, at the pin edge of a view-constant SRAM
in the south row (121% of what the router can fill).

.. list-table::
   :header-rows: 1

   * -
     - route-05
     - route-06
   * - M5 straps, one pair every (um)
     - 5.4
     - 1.8
   * - setup WNS at SS, flow (ps)
     - 11.4
     - 24.8
   * - hold WNS at FF, flow (ps)
     - 7.6
     - 7.6
   * - setup WNS at SS, sign-off func (ps)
     - 6.9
     - 26.3
   * - hold WNS at FF, sign-off (ps)
     - 7.5
     - 7.5
   * - router violations
     - 0
     - 0
   * - global route overflow, last
     - 2
     - 7
   * - cell area (um2)
     - 57,392
     - 57,098
   * - utilization, final
     - 59.9%
     - 59.6%
   * - SLVT share of cells
     - 13.3%
     - 10.5%

Sign-off timing (signoff-02)
----------------------------

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - func SS
     - 26.3
     - 21.9
   * - func TT
     - 105.9
     - 13.8
   * - func FF
     - 143.5
     - 7.5
   * - shift SS
     - 175.8
     - 21.9
   * - shift TT
     - 387.7
     - 13.8
   * - shift FF
     - 504.1
     - 7.5

Own checks on the final layout
------------------------------

::

    reserved tracks: 2761 tracks over 529.952 um, 40554 merged M7 shapes
    reserved tracks: passed
    clock report: slow registers insertion 416.5 ps mean, 389.1 to 439.0, skew 49.9 ps
    clock report: slow SRAM clock pins from -14.2 to -0.0 ps of the register mean
    clock report: fast SRAM clock pins from -13.8 to -0.1 ps of the register mean
    vt share: passed, SLVT 10.5% of 123664 cells, limit 25%
    utilization: floorplan 56.4% (54015 of 95754 um2, 100179 components)
    utilization: final 59.6% (57098 of 95754 um2, 359216 components)
    scan shift: PASS, every chain shifts its pattern in exactly its length
    xreset: PASS, every control output is known from the tenth edge after reset and the readies rise
    read latency: 7 cycles, limit 7: passed

The chains are route-05's: fifteen in ``clk`` (fourteen of 2,043 flops and
one of 2,031) and one of 86 flops in ``apb_clk``. ``make views`` wrote the
LEF (its reserved M7 tracks open), the netlist, the constraints, and the
Liberty and SPEF of each corner, each corner in a session of its own; the
fast view's ``rdret_valid`` delay from the clock starts at 322 ps against
497 ps in the slow one.
