signoff-11: whole sign-off run on route-11 from a clean clone
=============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit 587889c, with ``build/`` a link to an empty folder and no other job
on the machine, from 08:14:20 to 09:38:07 (1 h 23 min 47 s). The flow ended
at 08:18:34, the own checks at 08:26:33, and the sign-off command's last
check (routing) 4,251 s after it started. Its largest process held 26.1 GB
resident, and the machine's used memory peaked at 38.4 GB of the 20 s
samples. Commit 587889c holds the fixes of runs record closure-05 and the
project's goals for that work. The layout is route-11: the final DEF has the
SHA-256 d0d3af4bea3ceddc96aeefe0c81e571c44614a8dc820eb0b5ae63d1cf441f1a7,
the placed picture is byte for byte that of route-10 (the same placement),
and the routed picture is new.

The command failed one goal, power at TT: 176.01 mW against the goal of
175.7 mW (route-10: 175.76 mW). Every other check, goal and own check
passed. The layout is therefore not signed off, and release 1.1 stays the
release.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,295 cells, 31,287 registers, 218 clock gates kept (RTL unchanged)
   * - clock tree stage
     - chains of ``clk`` ordered along the tree (31,191 flops, 148,345 um of
       links, 7 buffers taken out); 6,169 hold buffers; setup +4.6 ps, hold
       +5.5 ps, placement violations 0
   * - route stage
     - global route overflow 0 at the first global route, 0 after the
       repairs and 0 at the incremental one; 5 hold cells taken off paths
       within 30 ps of setup; setup +35.7 ps, hold +5.2 ps, router
       violations 0, unrouted nets 0
   * - final
     - 6,445 hold buffers; 56,722 um2 of cells, 56.7% at the floorplan and
       59.2% final; SLVT 14.7% of 107,829 cells
   * - reserved tracks
     - 2,761 tracks clear in the final DEF and GDS
   * - clock report
     - register skew 48.5 ps (SS, 422.1 to 470.6 ps) and 45.1 ps (FF);
       SRAM clock pins -22.4 to +0.4 ps (SS) and -13.0 to +7.1 ps (FF) of
       the register mean
   * - floorplan check
     - 9 of 9 (on the placed DEF and the chains as placement stitched them)
   * - scan shift
     - 16 chains, 31,277 flops, each shifts in exactly its length; chain 14
       inverts, the others do not
   * - reset
     - every control output known from the tenth edge after reset
   * - read latency
     - 7 cycles, limit 7
   * - equivalence of the final netlist
     - equivalent, registers free, ``scan_en`` held at 0, with no allowance
       for unknown values of the RTL

The make log closed the own checks with ``signoff: own checks failed:
none``.

Sign-off command
----------------

The command's verdict lines, in the order printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  bench        16 of 16 items passed, 96 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  crossings    7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  lvs          7 of 7 items passed, 719 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  rtl          6 of 6 items passed, 789 s
    PASS  mutants      2 of 2 items passed, 836 s
    PASS  macros       15 of 15 items passed, 883 s
    PASS  electrical   13 of 13 items passed, 896 s
    PASS  parasitics   3 of 3 items passed, 902 s
    PASS  slack        42 of 42 items passed, 909 s
    PASS  corners      11 of 11 items passed, 909 s
    PASS  power        4 of 4 items passed, 1035 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  exceptions   3 of 3 items passed, 3770 s
    PASS  constrained  19 of 19 items passed, 3770 s
    PASS  clocks       16 of 16 items passed, 3770 s
    PASS  sdc          21 of 21 items passed, 3772 s
    PASS  routing      6 of 6 items passed, 4251 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wpk (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail power_mw: 176.01 (at most 175.7)

Figures
-------

``runs/signoff.csv`` now holds this run's figures. Against signoff-10
(route-10, the layout of release 1.1):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-11
   * - setup slack, worst (func SS)
     - +25.2 ps
     - +37.9 ps
   * - hold slack, worst (FF, both modes)
     - +7.2 ps
     - +4.8 ps
   * - hold slack at SS
     - +19.4 ps
     - +15.4 ps
   * - cell area (sign-off's count)
     - 21,220.2 um2
     - 19,629.7 um2
   * - cells placed
     - 136,523
     - 107,829
   * - wire
     - 1.87 m
     - 1.97 m
   * - power at TT with the workload's activity
     - 175.8 mW (146.7 mW in the macros)
     - 176.0 mW (146.7 mW in the macros)
   * - static drop, VDD and VSS
     - 1.00% and 0.82%
     - 1.00% (7.01 mV) and 0.82% (5.73 mV), both worst at the wave-map SRAM
   * - ``clk`` mean arrival at SS, TT, FF
     - 431.2, 342.8, 296.3 ps
     - 429.7, 341.3, 294.8 ps
   * - port registers, largest distance from that mean
     - 15.4 ps (SS)
     - 20.1 ps, against the bound of 44.6 ps
   * - clock skew (the command's own figure)
     - 46.7 ps
     - 40.1 ps
   * - clock slew at TT
     - 41.5 ps
     - 43.1 ps

Power rose by 0.25 mW although 28,683 fewer hold buffers are placed: the
switching power of the nets rose by 0.18 mW and the combinational cells'
power by 0.11 mW, with 5.6% more wire (the chains' links alone doubled, by
76,000 um, and every link hangs on a functional ``QN`` net) and more SLVT
cells from the setup repair (14.7% against 12.1%). The drop, the macros'
power and every clock figure stayed within a few ps or tenths of a percent.

Worst paths
-----------

The worst paths of ``clk`` in the functional mode, setup and hold at SS, TT
and FF, are cut from the command's timing reports into
``runs/paths/signoff-11.txt``:

.. list-table::
   :header-rows: 1

   * - corner, check
     - slack
     - path
   * - SS, setup
     - +37.9 ps
     - ``rdreq_valid`` to ``u_read_path.request_views[2]``
   * - SS, hold
     - +15.4 ps
     - ``u_front.u_packer.write0_select[7]`` to ``write0_select[6]``
   * - TT, setup
     - +130.4 ps
     - ``wave_ready`` to ``u_front.u_launch.skid_data_q[229]``
   * - TT, hold
     - +9.3 ps
     - ``u_front.u_packer.write0_select[7]`` to ``write0_select[6]``
   * - FF, setup
     - +170.4 ps
     - ``wave_ready`` to ``u_front.u_launch.skid_data_q[249]``
   * - FF, hold
     - +4.8 ps
     - ``quad1_data[51]`` to ``u_front.u_quad1.head_q[51]``

Not checked
-----------

The drc check judged the command's own windows of the die, as in
signoff-10. No hand-off was written from this layout, and the bus plan page
still describes route-10.
