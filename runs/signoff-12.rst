signoff-12: whole sign-off run with the power stage, from a clean clone
======================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit b2142f2, with ``build/`` a link to an empty folder and no other job
on the machine, from 11:53:55 to 13:15:02 (1 h 21 min 7 s). The flow ended
at 11:58:15, the own checks at 12:06:02, and the sign-off command's last
check (routing) 4,103 s after it started. Its largest process held 25.7 GB
resident (``/usr/bin/time -v``: 25,686,320 kB), and the machine's used
memory peaked at 40.0 GB of the 20 s samples, at 12:12:35. Commit b2142f2
adds the power stage of runs record closure-06 to route-11's flow. The
routed DEF is route-11's (SHA-256 d0d3af4b...); the final DEF, after the
power stage, has the SHA-256
9702ce95760030fca98f8de442bf24ccc709b9b40332ea93546b13dc46ce5dc8, the same
as exp-vt's. The placed and routed pictures are byte for byte route-11's,
since the stage changes only the cells' thresholds.

The command passed every check and every goal: ``SIGNOFF PASS``. This run
wrote ``runs/signoff.csv``, so its record check was not compared.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,295 cells, 31,287 registers, 218 clock gates kept (RTL unchanged)
   * - clock tree stage
     - 6,169 hold buffers; setup +4.6 ps, hold +5.5 ps, placement
       violations 0
   * - route stage
     - global route overflow 0 at the first global route, 0 after the
       repairs and 0 at the incremental one; 5 hold cells taken off paths
       within 30 ps of setup; setup +35.7 ps, hold +5.2 ps, router
       violations 0, unrouted nets 0
   * - power stage
     - 11,543 cells SLVT to LVT, 12,746 LVT to RVT (24,289 swaps); setup
       +35.7 to +35.1 ps at SS, hold unchanged (+15.5 ps SS, +5.2 ps FF), no
       slew or capacitance violation
   * - final
     - 6,445 hold buffers; 56,722 um2 of cells, 56.7% at the floorplan and
       59.2% final; SLVT 4.0%, LVT 8.9%, RVT 87.1% of 107,829 cells
   * - reserved tracks
     - 2,761 tracks clear in the final DEF and GDS
   * - clock report
     - register skew 48.5 ps (SS, 422.1 to 470.6 ps) and 45.1 ps (FF);
       SRAM clock pins -22.4 to +0.4 ps (SS) and -13.0 to +7.1 ps (FF) of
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
    PASS  size         2 of 2 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    7 of 7 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  gatesim      24 of 24 items passed, 565 s
    PASS  lvs          7 of 7 items passed, 646 s
    PASS  macros       15 of 15 items passed, 678 s
    PASS  rtl          6 of 6 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  electrical   13 of 13 items passed, 768 s
    PASS  parasitics   3 of 3 items passed, 774 s
    PASS  corners      11 of 11 items passed, 776 s
    PASS  slack        42 of 42 items passed, 778 s
    PASS  power        4 of 4 items passed, 932 s
    PASS  drc          3 of 3 items passed, 978 s
    PASS  ir           2 of 2 items passed, 1180 s
    PASS  exceptions   3 of 3 items passed, 3696 s
    PASS  constrained  19 of 19 items passed, 3696 s
    PASS  clocks       16 of 16 items passed, 3696 s
    PASS  sdc          21 of 21 items passed, 3697 s
    PASS  routing      6 of 6 items passed, 4103 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

``runs/signoff.csv`` now holds this run's figures. Against signoff-11 (the
same route without the power stage):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11
     - signoff-12
   * - power at TT with the workload's activity (goal at most 175.7 mW)
     - 176.01 mW
     - 175.59 mW
   * - internal, switching, leakage
     - 116.84, 11.87, 4.60 mW
     - 116.59, 11.84, 4.46 mW
   * - setup slack, worst (func SS; goal at least +25.2 ps)
     - +37.9 ps
     - +31.7 ps
   * - hold slack, worst (FF, both modes)
     - +4.8 ps
     - +4.6 ps
   * - hold slack at SS
     - +15.4 ps
     - +15.4 ps
   * - cell area (sign-off's count)
     - 19,629.7 um2
     - 19,629.7 um2
   * - cells placed
     - 107,829
     - 107,829
   * - static drop, VDD and VSS
     - 1.00% (7.01 mV) and 0.82% (5.73 mV)
     - 1.00% (7.01 mV) and 0.82% (5.73 mV)
   * - ``clk`` mean arrival at SS, TT, FF
     - 429.7, 341.3, 294.8 ps
     - 429.7, 341.3, 294.8 ps
   * - port registers of ``clk``, largest distance from that mean (func)
     - not taken from signoff-11's report
     - 15.3 ps (SS), 12.7 ps (TT), 12.2 ps (FF), against 44.6 ps
   * - clock skew (the command's own figure)
     - 40.1 ps
     - 40.1 ps
   * - clock slew at TT
     - 43.1 ps
     - 43.1 ps

The thresholds changed no clock figure, since no cell with a pin on a clock
net was swapped. Setup at SS lost 6.2 ps on the port path from
``wave_ready``, whose budget sign-off takes from another register than the
flow does (runs record closure-06); the flow's own figure lost 0.6 ps.

Worst paths
-----------

The worst paths of ``clk`` in the functional mode, setup and hold at SS, TT
and FF, are cut from the command's timing reports into
``runs/paths/signoff-12.txt``:

.. list-table::
   :header-rows: 1

   * - corner, check
     - slack
     - path
   * - SS, setup
     - +31.7 ps
     - ``wave_ready`` to ``u_front.u_launch.skid_data_q[13]``
   * - SS, hold
     - +15.4 ps
     - ``u_front.u_packer.write0_select[7]`` to ``write0_select[6]``
   * - TT, setup
     - +119.0 ps
     - ``wave_ready`` to ``u_front.u_launch.out_data_q[226]``
   * - TT, hold
     - +9.3 ps
     - ``u_front.u_packer.write0_select[7]`` to ``write0_select[6]``
   * - FF, setup
     - +167.3 ps
     - ``wave_ready`` to ``u_front.u_launch.skid_data_q[224]``
   * - FF, hold
     - +4.6 ps
     - ``quad1_data[51]`` to ``u_front.u_quad1.head_q[51]``

Not checked
-----------

The drc check judged the command's own windows of the die (202 of 1,007),
as in earlier runs. The hand-off of this layout is written by the release
run, release-1.2.
