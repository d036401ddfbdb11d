release-1.2: the power stage released
=====================================

Release 1.2 of Laon-WPK is commit 75cdbf4: route-11's route with the power
stage after it, the layout of signoff-12, with that run's record in
``runs/signoff.csv`` and the bus plan page measured on its final database.
In a clean clone of that commit, with ``build/`` a link to an empty folder
and no other job on the machine, two commands ran one after the other from
13:24:49::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=release-1.2

Both passed, and ``git status`` in the clone showed no changed file
afterwards.

Times and memory
----------------

From the make logs, the files' times and ``/usr/bin/time -v`` around each
command (15 cores, 47 GB). Used memory was sampled every 20 s with
``free`` during ``make signoff``.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - time
   * - the flow, synthesis to GDS and picture
     - 13:24:49 to 13:29:01
     - 4 min 12 s
   * - own checks (tracks, clock report, Vt, utilization, floorplan, scan
       shift, reset, read latency, equivalence)
     - to 13:36:38
     - 7 min 37 s
   * - the sign-off command with the release bars
     - to 14:43:56
     - 67 min 18 s (routing check last, at 4,002 s)
   * - ``make signoff`` in all
     - 13:24:49 to 14:43:56
     - 1 h 19 min 7 s
   * - ``make handoff RUN=release-1.2``
     - 14:43:56 to 14:47:47
     - 3 min 51 s

The largest process of ``make signoff`` held 26.4 GB resident (maximum
resident set size 26,376,192 kB). The machine's used memory peaked at
38.2 GB of the samples, at 13:45:30, while the command ran its bench and
gate-level checks. ``make handoff`` peaked at 2.3 GB.

Sign-off
--------

The final DEF has the SHA-256
9702ce95760030fca98f8de442bf24ccc709b9b40332ea93546b13dc46ce5dc8, that of
signoff-12 and exp-vt; the routed DEF, before the power stage, is
route-11's (d0d3af4b...). The routed picture is byte for byte the
committed one. Every own check passed (``signoff: own checks failed:
none``): reserved tracks in the DEF and GDS, the clock report, the Vt share
(SLVT 4.0% of 107,829 cells), utilization (59.2% final), the floorplan
check (9 of 9), the scan shift through all 16 chains, the four-state reset
simulation, the read latency (7 cycles) and equivalence of the final
netlist with the RTL. The command's lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 62 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  crossings    7 of 7 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  rtl          6 of 6 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  macros       15 of 15 items passed, 734 s
    PASS  electrical   13 of 13 items passed, 780 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  slack        42 of 42 items passed, 788 s
    PASS  corners      11 of 11 items passed, 788 s
    PASS  power        4 of 4 items passed, 925 s
    PASS  drc          3 of 3 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  clocks       16 of 16 items passed, 3630 s
    PASS  constrained  19 of 19 items passed, 3630 s
    PASS  exceptions   3 of 3 items passed, 3630 s
    PASS  sdc          21 of 21 items passed, 3631 s
    PASS  routing      6 of 6 items passed, 4002 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run's figures to ``runs/signoff.csv`` (written by
signoff-12) within 2%. Of the 94 figures of the command's report, every one
equals signoff-12's but the RTL simulation's time: power 175.59 mW at TT
(goal at most 175.7), setup +31.7 ps (func SS; goal at least +25.2), hold
+4.6 ps (FF), drop 1.00% on VDD and 0.82% on VSS, cell area 19,629.7 um2,
107,829 cells. The clocks check put the port registers of ``clk`` at most
15.3 ps from their mean arrival at SS, against a bound of 44.6 ps (5% of
the period). The drc check judged 202 of the die's 1,007 windows, as in
signoff-12.

The worst paths of ``clk`` in the functional mode, setup and hold at SS, TT
and FF, are cut from the command's timing reports into
``runs/paths/release-1.2.txt``; they are line for line those of signoff-12.
Setup is +31.7 ps at SS from ``wave_ready`` to the launch skid register
(+119.0 ps at TT, +167.3 ps at FF), and hold +15.4 ps at SS and +4.6 ps at
FF, from ``quad1_data[51]`` to ``u_front.u_quad1.head_q[51]`` at FF.

Hand-off
--------

``make handoff RUN=release-1.2`` passed every check of its own:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reserved tracks
     - 2,761 tracks clear in the LEF (2,760 M7 strips) and the GDS
   * - LEF pins
     - 6 of 6 (1,480 ports by name and direction, VDD on 48 and VSS on 49
       M9 shapes, 661 west and 819 east, 852 on M4 and 628 on M6, ``clk``
       at 91.788 um)
   * - Liberty, slow
     - 24 of 24 figures within 10 ps, largest 6.1 ps (hold of
       ``rdreq_valid``, the model the more cautious)
   * - Liberty, fast
     - 24 of 24 figures within 10 ps, largest 2.3 ps (hold of
       ``rdreq_valid``)
   * - manifest
     - 13 files, run release-1.2, commit 75cdbf4; the bus plan page was
       measured on the same final DEF (signoff-12)

At the slow corner the gated valid outputs leave their pins later than in
release 1.1: ``rdret_valid`` at 686.2 ps (642.8), ``wave_valid`` at
681.1 ps (652.3) and ``alloc_valid`` at 785.0 ps (741.7), by the flat
timer in the hand-off's check. The power stage swapped cells on the reset
gate's paths to these outputs, which had slack against the port budgets;
sign-off's port checks pass, but the top level gets 29 to 43 ps less
of those cycles than release 1.1 gave it.
