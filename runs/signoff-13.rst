signoff-13: whole sign-off of the interface repairs' layout, from a clean clone
===============================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit e662200, with ``build/`` a link to an empty folder and no other
layout or sign-off job on the machine, from 03:17:06 to 05:14:28
(1 h 57 min 23 s). The flow ended at 03:23:06, the own checks at 03:33:17, and
the sign-off command ran from then on. Memory was not sampled in this run.
Commit e662200 holds the RTL of the interface repairs (commit 62ef3cd) and
the flow of runs record closure-07; its layout is route-12, and the final
DEF has the SHA-256
a4af7136b0cacb841eb187c5e64ac86671910a720518b75a5c34b6ce397cb7ab, the same
as that of a ``make finish`` of commit dfcc26c in the working copy.

The command ended ``SIGNOFF OPEN``: every check passed but the goals,
whose only miss is the setup goal that ``signoff/pending`` lists. The clone
sits outside the folder that holds the lock, so the lock check was not
applicable there; ``signoff run --only lock`` in the working copy of the
same commit passed (3 of 3). This run wrote ``runs/signoff.csv``, so its
record check was not compared.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,104 cells, 218 clock gates kept
   * - placement
     - 137 retire registers fenced; setup +25.2 ps, hold -0.2 ps (ideal
       clocks, listed in ``signoff/pending``), overflow 0
   * - clock tree stage
     - 1,978 tree buffers, 7,319 hold buffers; setup 0.0 ps, hold
       +5.8 ps, placement violations 0
   * - route stage
     - global route overflow 0 at the first global route, 0 after the
       repairs and 0 at the incremental one; 32 hold cells taken off paths
       within 30 ps of setup; setup +20.8 ps, hold +5.9 ps, router
       violations 0, unrouted nets 0
   * - power stage
     - 8,379 cells SLVT to LVT, 9,931 LVT to RVT (18,310 swaps); setup
       +20.8 ps at SS unchanged, hold +16.2 ps SS and +5.9 ps FF, no slew
       or capacitance violation
   * - final
     - 8,688 hold buffers; 56,641 um2 of cells and macros, 56.7% at the
       floorplan and 59.2% final; SLVT 3.7%, LVT 8.3%, RVT 88.0% of
       110,111 cells
   * - reserved tracks
     - 2,761 tracks clear in the final DEF and GDS
   * - clock report
     - register skew 50.8 ps (SS, 422.9 to 473.7 ps) and 32.4 ps (FF);
       SRAM clock pins -18.6 to -0.1 ps (SS) and -5.9 to +11.3 ps (FF) of
       the register mean
   * - floorplan check
     - 9 of 9
   * - scan shift
     - 16 chains, 31,277 flops, each shifts in exactly its length; chain 14
       inverts, the others do not
   * - reset
     - every control output known from the tenth edge after reset
   * - read latency
     - 7 cycles, limit 7
   * - equivalence
     - final netlist equal to the RTL, no allowance for unknown values

The sign-off command
--------------------

The command's lines, but the lock line (not applicable in the clone, as
above)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  crossings    7 of 7 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 590 s
    PASS  macros       15 of 15 items passed, 755 s
    PASS  lvs          7 of 7 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 960 s
    PASS  rtl          6 of 6 items passed, 1118 s
    PASS  parasitics   3 of 3 items passed, 1374 s
    PASS  electrical   13 of 13 items passed, 1374 s
    PASS  slack        42 of 42 items passed, 1382 s
    PASS  corners      11 of 11 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1383 s
    PASS  power        4 of 4 items passed, 1475 s
    PASS  ir           2 of 2 items passed, 1810 s
    PASS  exceptions   3 of 3 items passed, 5484 s
    PASS  constrained  19 of 19 items passed, 5485 s
    PASS  clocks       16 of 16 items passed, 5485 s
    PASS  sdc          21 of 21 items passed, 5487 s
    PASS  routing      6 of 6 items passed, 6016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
            fail setup_slack_ns: 0.01327 (at least 0.0252) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN wpk (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +13.3 ps at func SS, from ``rdreq_wave[3]`` into the wave-map
SRAM's address; the flow read the same layout's worst path at +20.8 ps.
Hold is +3.8 ps at FF and +16.4 ps at SS in both modes. Power at TT is
175.09 mW, the drop 1.00% on VDD and 0.82% on VSS at the wave-map SRAM.
Coverage reads 1,036 of 1,038 lines and 387 of 390 branches, and the mutant
check caught 29 of 30 and 20 of 20 (three proved equivalent); the survivor
is the wave-map write in every bubble of the testbench guide's known misses.

The worst paths of ``clk`` in the functional mode, setup and hold at SS, TT
and FF, are cut from the command's timing reports into
``runs/paths/signoff-13.txt``.

Hand-off
--------

``make handoff RUN=signoff-13`` ran in the same clone after the command
(5 min 47 s), with the bus plan page of this layout copied in: reserved
tracks clear in the LEF and GDS, LEF pins 6 of 6 (661 west, 819 east),
Liberty 24 of 24 figures within 10 ps at each corner (largest 6.0 ps slow,
hold of ``rdreq_valid``; 1.5 ps fast), manifest of 13 files. The clone's
tracked files changed only where the flow and the bus plan write them (the
routed picture and ``doc/bus_plan.rst``, both committed from this run).

The release bars were not applied, and no release was made.
