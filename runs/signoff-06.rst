signoff-06: route-08, the first whole run on the RTL after the closure review
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
eb0d1c9, with ``build/`` a link to an empty folder and no other sign-off
command beside it. It built route-08 from synthesis to GDS in about ten
minutes at 8 threads, ran every own check, then the sign-off command in
both modes at every corner.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,328 cells, 31,287 registers, 218 clock gates
   * - placement
     - setup +54.1 ps, hold +1.9 ps, no placement violation
   * - clock tree stage
     - setup +9.8 ps, hold +6.3 ps
   * - route stage
     - global route overflow 3 first, 2 after the hold repair; router
       violations 0, unrouted nets 0
   * - final
     - setup +18.2 ps, hold +8.3 ps; 57,303 um2 of cells, 56.7% at the
       floorplan and 59.8% final; SLVT 9.8% of 125,059 cells
   * - reserved tracks
     - 2,761 tracks clear in the final DEF and GDS
   * - clock report
     - register skew 48.6 ps (SS) and 37.1 ps (FF); SRAM clock pins -17.1 to
       +0.4 ps (SS) and -17.5 to -0.5 ps (FF) of the register mean
   * - floorplan check
     - 9 of 9 (outline, banks, south macros, keep-outs, pins, layers,
       reserved tracks, chains)
   * - scan shift
     - 16 chains, 31,277 flops, each shifts in exactly its length
   * - reset
     - every control output known from the tenth edge after reset
   * - read latency
     - 7 cycles, limit 7
   * - equivalence of the final netlist
     - equivalent, with no allowance for unknown values of the RTL

The make process itself was stopped by mistake four minutes after the
command had started, by a command meant for the make process of
signoff-05. The sign-off command went on and wrote its output to the same
log, so the run lost only make's closing line, and the own checks had
already printed ``signoff: own checks failed: none``.

Sign-off command
----------------

The command passed 22 checks, with three not applicable (antenna, frozen,
rebuilt), in its first 51 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 1362 s
    PASS  lvs          7 of 7 items passed, 1545 s
    PASS  macros       15 of 15 items passed, 1578 s
    PASS  rtl          6 of 6 items passed, 1583 s
    PASS  electrical   13 of 13 items passed, 1896 s
    PASS  slack        42 of 42 items passed, 1914 s
    PASS  corners      11 of 11 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2454 s
    PASS  power        4 of 4 items passed, 2542 s
    PASS  ir           2 of 2 items passed, 3048 s

The others that passed are size, placement, structure, bench, grid,
coverage, crossings, equiv, mutants and parasitics. The RTL match proved
every compare point, with no note of points left to random cycles. The
drop was 1.06% on VDD (7.42 mV) and 0.83% on VSS (5.83 mV), against the
block's share of 1.5%. The timing reports give these worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +20.3
     - +19.3
   * - func
     - TT
     - +122.5
     - +13.3
   * - func
     - FF
     - +177.9
     - +8.1
   * - shift
     - SS
     - +156.3
     - +19.3
   * - shift
     - FF
     - +494.1
     - +8.1

Constraints and clocks
----------------------

The two single-threaded constraint audits of the slow corner ended after
2 h 33 min, and the four checks that wait for them passed::

    PASS  exceptions   3 of 3 items passed, 9369 s
    PASS  constrained  19 of 19 items passed, 9371 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 9371 s
    PASS  sdc          21 of 21 items passed, 9373 s

The clocks check holds the registers on port paths within its window of
the mean arrival, so the port slice's registers sit where the port budgets
expect them.

Not ended
---------

The run was stopped by hand at about 9,380 s, for want of time, while the
routing check had started its tiles. The routing, goals,
faults, record and levels checks did not end, there is no verdict, and
``runs/signoff.csv`` was not written; it still holds signoff-02's figures.
In signoff-02 the routing check ended last, at 10,777 s.

A routing check started on its own beside the whole run (``--only
routing``) lost one tile's router to the kernel for memory (``openroad
exited with -9``), which is no result on the layout. A clocks check started
on its own the same way was stopped unfinished with the whole run.
