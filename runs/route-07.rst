route-07: the layout of the whole sign-off run signoff-04
=========================================================

route-07 is the layout that ``make signoff SIGNOFF_FLAGS=--record`` built
from a clean clone of commit 156b9ca, with ``build/`` a link to an empty
folder, as the first part of signoff-04. The RTL is that of freeze (commit
2340a2f). Against route-06 it has the fixed outline, the view-constant rows
4.32 um off the south edge with 14 um channels, and the clock tree repair
at 50% of area for 1% of period (runs record closure-01).

Flow figures
------------

::

    synth: 86122 cells, 30729 of them registers, area 50531.2
    place: setup worst slack 18.9 ps, total 0.0 ps
    place: hold worst slack -0.9 ps
    place: 97613 cells, SLVT 7.7%, LVT 10.9%, RVT 81.4%
    place: global route overflow 0
    cts: slow corner setup worst -18.0 ps, total -2062.2 ps
    cts: fast corner hold worst 6.8 ps, total 0.0 ps
    route: first global route overflow 10
    route: global route overflow 5
    route: 12108 nets routed again after the hold repair on extracted wires
    route: router violations 0
    route: unrouted nets 0
    final: slow corner setup worst 6.0 ps, total 0.0 ps
    final: fast corner hold worst 7.7 ps, total 0.0 ps
    final: ports without a buffer 0

The same settings at 7 threads (experiment x1) gave the same figures to the
route stage, so the thread count does not move this layout.

.. list-table::
   :header-rows: 1

   * -
     - route-06
     - route-07
   * - setup WNS at SS after the clock tree (ps)
     - -8.4
     - -18.0
   * - setup WNS at SS, final (ps)
     - 24.8
     - 6.0
   * - hold WNS at FF, final (ps)
     - 7.6
     - 7.7
   * - global route overflow, first and last
     - 1, 7
     - 10, 5
   * - router violations
     - 0
     - 0
   * - cell area (um2)
     - 57,098
     - 57,357
   * - utilization, floorplan and final
     - 56.4%, 59.6%
     - 56.4%, 59.9%
   * - SLVT share of cells
     - 10.5%
     - 15.9%

Setup after routing fell from +24.8 ps to +6.0 ps. The five worst paths all
run from ``wave_ready`` into the launch data registers (``wave_data_q``),
within 1 ps of each other. Which part of the floorplan change costs them
time was not analysed.

Own checks on the final layout
------------------------------

::

    reserved tracks: 2761 tracks over 529.952 um, 42826 merged M7 shapes
    reserved tracks: passed
    clock report: slow registers insertion 402.4 ps mean, 374.1 to 429.9, skew 55.8 ps
    clock report: slow SRAM clock pins from -16.3 to +17.6 ps of the register mean
    clock report: fast SRAM clock pins from -14.9 to +3.5 ps of the register mean
    vt share: passed, SLVT 15.9% of 121582 cells, limit 25%
    utilization: floorplan 56.4% (54014 of 95754 um2, 100124 components)
    utilization: final 59.9% (57357 of 95754 um2, 351046 components)

Not checked here
----------------

The sign-off figures of this layout are in the record of signoff-04.
