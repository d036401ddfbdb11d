release-1.1: route-10 released
==============================

Release 1.1 of Laon-WPK is commit 0ec3854, the layout route-10 with the
record of signoff-10. In a clean clone of that commit, with ``build/`` a
link to an empty folder and no other job on the machine, two commands ran
one after the other from 05:35:57::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=release-1.1

Both passed, and ``git status`` in the clone showed no changed file
afterwards. A first release run of the same layout, at commit 6bd4f61, had
run out of memory; it is recorded below.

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
     - 05:35:57 to 05:40:09
     - 4 min 12 s
   * - own checks (tracks, clock report, Vt, utilization, floorplan, scan
       shift, reset, read latency, equivalence)
     - to 05:48:53
     - 8 min 44 s
   * - the sign-off command with the release bars
     - to 07:11:52
     - 83 min 0 s (routing check last, at 4,930 s)
   * - ``make signoff`` in all
     - 05:35:57 to 07:11:52
     - 1 h 35 min 55 s
   * - ``make handoff RUN=release-1.1``
     - 07:11:52 to 07:16:46
     - 4 min 54 s

The largest process of ``make signoff`` held 26.8 GB resident (maximum
resident set size 26,836,480 kB). The machine's used memory peaked at
36.9 GB of the samples, at 05:55:18, while the command ran its bench and
gate-level checks, and stayed under 34 GB after 06:00.

Sign-off
--------

The final DEF (and the routed DEF) has the SHA-256
9328294e539fd800daedb8016d4838b5a8821ff0936857e7b373aa31539fd7e4, that of
route-10 and signoff-10. Every own check passed (``signoff: own checks
failed: none``): reserved tracks in the DEF and GDS, the clock report, the
Vt share (SLVT 12.1% of 136,523 cells), utilization (60.9% final), the
floorplan check (9 of 9), the scan shift through all 16 chains, the
four-state reset simulation, the read latency (7 cycles) and equivalence
of the final netlist with the RTL. The command's lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  bench        16 of 16 items passed, 131 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  crossings    7 of 7 items passed, 239 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 908 s
    PASS  rtl          6 of 6 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  electrical   13 of 13 items passed, 1043 s
    PASS  parasitics   3 of 3 items passed, 1045 s
    PASS  lvs          7 of 7 items passed, 1051 s
    PASS  corners      11 of 11 items passed, 1053 s
    PASS  slack        42 of 42 items passed, 1055 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  power        4 of 4 items passed, 1366 s
    PASS  macros       15 of 15 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1753 s
    PASS  exceptions   3 of 3 items passed, 4263 s
    PASS  constrained  19 of 19 items passed, 4264 s
    PASS  clocks       16 of 16 items passed, 4264 s
    PASS  sdc          21 of 21 items passed, 4266 s
    PASS  routing      6 of 6 items passed, 4930 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check held the run's figures to ``runs/signoff.csv`` (written by
signoff-10) within 2%, and every figure equals signoff-10's: setup +25.2 ps
(func SS), hold +7.2 ps (FF), 175.8 mW, drop 1.00% on VDD and 0.82% on VSS,
cell area 21,220.2 um2. The clocks check put the port registers of ``clk``
at most 15.4 ps from their mean arrival at SS, against a bound of 44.6 ps
(5% of the period). The drc check judged 202 of the die's 1,007 windows, as
in signoff-10.

The worst paths of ``clk`` in the functional mode, setup and hold at SS and
FF, are cut from the command's timing reports into
``runs/paths/release-1.1.txt``:

.. list-table::
   :header-rows: 1

   * - corner, check
     - slack
     - path
   * - SS, setup
     - +25.2 ps
     - ``rdreq_valid`` to ``u_read_path.request_kind`` through two hold
       buffers before and two after the enable logic
   * - SS, hold
     - +19.4 ps
     - ``u_core_reset.gate_sync`` to ``u_core_reset.reset_meta``
   * - FF, setup
     - +166.4 ps
     - ``wave_ready`` to ``u_front.u_launch.skid_id_q[3]``
   * - FF, hold
     - +7.2 ps
     - ``u_front.u_launch_queue.g_entry[2].entry_q[7]`` to ``entry_q[5]``,
       a scan link

Hand-off
--------

``make handoff RUN=release-1.1`` passed every check of its own:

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
     - 24 of 24 figures within 10 ps, largest 5.2 ps (hold of
       ``rdreq_valid``, the model the more cautious)
   * - Liberty, fast
     - 24 of 24 figures within 10 ps, largest 2.6 ps (hold of
       ``rdreq_valid``)
   * - manifest
     - 13 files, run release-1.1, commit 0ec3854; the bus plan page was
       measured on the same routed DEF (signoff-10)

First attempt, at commit 6bd4f61
--------------------------------

Release 1.1 was to be commit 6bd4f61, the layout route-10 with the record
of signoff-10. In a clean clone of that commit, with ``build/`` a link to
an empty folder, the two release commands ran one after the other from
03:01:22::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=release-1.1

The flow and every own check passed, as in signoff-10 (``signoff: own
checks failed: none``), and the sign-off command passed its first ten
checks (lock, size, structure, design, bench, placement, grid, coverage,
crossings, equiv; rebuilt, frozen and antenna not applicable). 230 s in,
the machine ran out of memory and the kernel killed the command's main
process (17 GB resident), so the command exited with 137 and ``make
signoff`` failed at 03:25:19. No release bar was judged after that point,
and no SIGNOFF PASS was printed, so no release was made from that run.

signoff-10 had run the same command on the same layout in 82 minutes
without running out of memory, and that run too had no other job beside
it. The cause was not found. The run at 0ec3854 above ran with the same
thread count and no limit on the command's parallel jobs, and its used
memory stayed under 37 GB.

Its hand-off
~~~~~~~~~~~~

``make handoff RUN=release-1.1`` then ran in the same clone from 03:25:19
to 03:29:18 and passed every check of its own on route-10:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reserved tracks
     - 2,761 tracks clear in the LEF and the GDS
   * - LEF pins
     - 6 of 6 (1,480 ports by name and direction, supply on M9, 661 west
       and 819 east, 852 on M4 and 628 on M6, ``clk`` at mid-height)
   * - Liberty, slow
     - 24 of 24 figures within 10 ps, largest 5.2 ps (hold of
       ``rdreq_valid``, the model the more cautious)
   * - Liberty, fast
     - 24 of 24 figures within 10 ps, largest 2.6 ps (hold of
       ``rdreq_valid``)
   * - manifest
     - 13 files, run release-1.1, commit 6bd4f61; the bus plan page was
       measured on the same routed DEF (signoff-10)

That hand-off was of a layout that had passed sign-off in signoff-10, but
not of a release, since the release bars were not applied to it.
