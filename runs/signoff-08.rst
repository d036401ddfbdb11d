signoff-08: whole sign-off run on route-08 from a clean clone
=============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of
commit 586f224, with ``build/`` a link to an empty folder on a machine with
nothing else built, and no other job beside the sign-off command. The RTL
and the layout scripts are those of route-08: the final DEF has the same
SHA-256 (89a1c611...) as route-08's, and the routed picture was written
again byte for byte. ``make finish THREADS=8`` built the layout first, in
about ten minutes from synthesis to GDS, and ``make signoff`` then found
its stages up to date, ran the own checks in about 24 minutes, and started
the command.

Flow and own checks
-------------------

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - route stage
     - global route overflow 3 first, 2 after the hold repair; router
       violations 0, unrouted nets 0 (same layout as route-08)
   * - final
     - 57,303 um2 of cells, 56.7% at the floorplan and 59.8% final; SLVT
       9.8% of 125,059 cells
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

The make log closed the own checks with ``signoff: own checks failed:
none``.

Sign-off command
----------------

The command passed these checks in its first 48 minutes, with three not
applicable (rebuilt, frozen, antenna)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 98 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  structure    7 of 7 items passed, 197 s
    PASS  placement    4 of 4 items passed, 209 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  grid         7 of 7 items passed, 317 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  crossings    7 of 7 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  gatesim      24 of 24 items passed, 1589 s
    PASS  rtl          6 of 6 items passed, 1821 s
    PASS  electrical   13 of 13 items passed, 1879 s
    PASS  parasitics   3 of 3 items passed, 1882 s
    PASS  macros       15 of 15 items passed, 1893 s
    PASS  slack        42 of 42 items passed, 1903 s
    PASS  corners      11 of 11 items passed, 1906 s
    PASS  lvs          7 of 7 items passed, 2116 s
    PASS  power        4 of 4 items passed, 2223 s
    PASS  drc          3 of 3 items passed, 2467 s
    PASS  ir           2 of 2 items passed, 2884 s

The notes that came with them say what the checks left out: equivalence
and the RTL match compared with ``scan_en`` at 0 and left the 16
``scan_out`` ports out; DRC ran on 202 of the die's 1,007 windows; LVS
traced metal and vias to the cells' pins, with the SRAMs taken as their LEF
pins; power and drop rest on the SRAM estimates and on activity without
cell delays. The two mutant survivors are the known misses of the
testbench guide.

An earlier run, signoff-07, at commit 67282cd (the same RTL, scripts and
layout), was cut off with its machine after 25 checks had passed, while the
constraint audits and the routing check ran. It left no verdict and no
figures.

The constraint audits and the routing check ended later, and the run
closed with the verdict::

    PASS  exceptions   3 of 3 items passed, 8755 s
    PASS  clocks       16 of 16 items passed, 8757 s
    PASS  constrained  19 of 19 items passed, 8757 s
    PASS  sdc          21 of 21 items passed, 8760 s
    PASS  routing      6 of 6 items passed, 9830 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS wpk: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: own checks failed: none; the command exited with 0

The routing check notes that nets with a non-default rule were held to the
LEF's spacing, not to that rule's. ``runs/signoff.csv`` holds the run's
figures: setup slack +20.3 ps, hold slack +8.1 ps, 174.2 mW, 87,295
synthesized cells, 1.84 m of wire, 135,094 timed endpoints.

.. list-table:: Worst slack (ps) per mode and corner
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

The mean ``clk`` arrival at the registers is 401.6, 321.7 and 279.6 ps at
SS, TT and FF, and the port registers lie within 19.0 ps of it. The
project's own target of no global route overflow is not met (3 and 2 gcell
edges, ``signoff/pending``); the command does not judge it.
