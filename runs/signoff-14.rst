signoff-14: whole sign-off of the interface repairs' layout with the setup recovery
===================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit ca542af beside the project's other checkouts, with ``build/`` a link
to an empty folder and no other layout or sign-off job on the machine, from
07:31:10 to 09:09:05 (1 h 37 min 55 s). The flow ended at 07:37:28, the own
checks at 07:47:27, and the sign-off command ran from then on (4,854 s).
Commit ca542af holds the RTL of the interface repairs, route-12's flow up to
routing and the setup recovery of runs record closure-08 in the power stage.
The routed DEF is route-12's; the final DEF has the SHA-256
3b0e7e2a01446b64fbedd8d5f547e230b170721460f7369f9d3493bc9ae0a773, the same
as that of exp-vt-setup-regs in the working copy.

The command ended ``SIGNOFF PASS`` with 28 checks passed, the lock check
among them. This run wrote ``runs/signoff.csv``, so its record check was not
compared. The largest process held 26.3 GB (maximum resident set size
26,347,944 kB). Used memory was sampled every 20 s with ``free`` from
08:04:56 on, while the command timed its clocks and exceptions, and peaked at
33.3 GB at the first sample; the earlier part of the run was not sampled.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,071 cells in sign-off's count, 218 clock gates kept
   * - clock tree stage
     - 7,319 hold buffers; setup 0.0 ps, hold +5.8 ps
   * - route stage
     - global route overflow 0 at all three global routes; setup +20.8 ps,
       hold +5.9 ps, router violations 0
   * - power stage
     - power recovery as before (8,379 cells SLVT to LVT, 9,931 LVT to
       RVT); setup recovery 485 cells (461 to LVT, 24 to SLVT); setup
       +33.2 ps at SS, hold +5.1 ps at FF, no slew or capacitance violation
   * - final
     - 8,688 hold buffers; 56,641 um2 of cells and macros, 56.7% at the
       floorplan and 59.2% final; SLVT 3.8%, LVT 8.7%, RVT 87.6% of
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

The command's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 39 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  bench        16 of 16 items passed, 122 s
    PASS  grid         7 of 7 items passed, 179 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  crossings    7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  macros       15 of 15 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  parasitics   3 of 3 items passed, 940 s
    PASS  electrical   13 of 13 items passed, 941 s
    PASS  corners      11 of 11 items passed, 945 s
    PASS  slack        42 of 42 items passed, 949 s
    PASS  lvs          7 of 7 items passed, 995 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  exceptions   3 of 3 items passed, 4356 s
    PASS  constrained  19 of 19 items passed, 4358 s
    PASS  clocks       16 of 16 items passed, 4358 s
    PASS  sdc          21 of 21 items passed, 4360 s
    PASS  routing      6 of 6 items passed, 4854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against signoff-13 only the threshold of the swapped cells changed, and with
it these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13
     - signoff-14
   * - setup at func SS (ps)
     - +13.3
     - +25.5 (goal at least +25.2)
   * - setup at func TT, FF (ps)
     - +111.8, +159.5
     - +115.4, +161.0
   * - power at TT (mW)
     - 175.09
     - 175.11 (goal under 175.7)
   * - SLVT, LVT share of cells
     - 3.7%, 8.3%
     - 3.8%, 8.7%

Hold (+3.8 ps at FF, +16.4 ps at SS), the drop (1.00% on VDD, 0.82% on
VSS), cell area (19,548 um2), clock arrival and skew, coverage (1,036 of
1,038 lines, 387 of 390 branches) and mutants (29 of 30 and 20 of 20, the
same survivor) are those of signoff-13. The worst setup path runs from
``retire_wave[1]`` into ``u_front.u_retire.stage_hit_q``, with every cell
SLVT. The worst paths of ``clk`` in the functional mode, setup and hold at
SS, TT and FF, are cut from the command's timing reports into
``runs/paths/signoff-14.txt``.

Hand-off
--------

``make handoff RUN=signoff-14`` ran in the same clone after the command. Its
first run stopped at the manifest, since the bus plan page still described
route-12's final DEF (``manifest: FAILED, build/wpk/handoff/bus_plan.rst was
measured on another layout``). After ``make bus-plan-copy`` and
``make bus-plan`` on this layout it ran again and passed (3 min 33 s):
reserved tracks clear in the LEF and GDS, LEF pins 6 of 6 (661 west, 819
east), Liberty 24 of 24 figures within 10 ps at each corner (largest 6.0 ps
slow, hold of ``rdreq_valid``; 1.5 ps fast), manifest of 13 files. The
clone's tracked files changed only in ``runs/signoff.csv`` and
``doc/bus_plan.rst``; the routed picture came out byte for byte the
committed one. The bus plan page was written again in the working copy
from the clone's table, once the run stood in ``runs/runs.csv``.

The release bars were applied afterwards in runs record release-1.3.
