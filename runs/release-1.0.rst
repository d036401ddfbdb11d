release-1.0: the release run on commit 85ee2c3
==============================================

Release 1.0 of Laon-WPK is commit 85ee2c3. In a clean clone of that
commit, with ``build/`` a link to an empty folder and nothing else built on
the machine, two commands ran one after the other, with no other job
beside them::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=release-1.0

Both passed, and ``git status`` in the clone showed no changed or
untracked tracked file afterwards. 85ee2c3 differs from bc8bdfd, on which
signoff-09 passed the same bars, in the hand-off manifest's bus plan rule,
the bus plan page (regenerated from signoff-09's layout, with the routed
DEF's checksum) and the runs table; no input of the flow or of the
sign-off command changed.

Times on this machine
---------------------

From the make logs and the files' times (15 cores, 47 GB):

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - time
   * - the flow, synthesis to GDS and picture
     - 20:01:07 to 20:05:01
     - 3 min 54 s
   * - own checks (tracks, clock report, Vt, utilization, floorplan, scan
       shift, reset, read latency, equivalence)
     - to 20:13:04
     - 8 min 3 s
   * - the sign-off command with the release bars
     - to 21:38:15
     - 85 min 11 s (routing check last, at 5,074 s)
   * - ``make signoff`` in all
     - 20:01:07 to 21:38:15
     - 1 h 37 min 8 s
   * - ``make handoff RUN=release-1.0``
     - 21:38:15 to 21:42:43
     - 4 min 28 s

Layout and own checks
---------------------

The final DEF (and the routed DEF, the same file) has the SHA-256
89a1c6117e8457bf52a1afbd6229c03cb819d997705e5899f88881aab782e563, that
of route-08, signoff-08 and signoff-09, and the routed picture was written
again byte for byte.

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - synthesis
     - 87,328 cells, 31,287 registers, 218 clock gates kept
   * - clock tree stage
     - setup +9.8 ps, hold +6.3 ps, placement violations 0
   * - route stage
     - setup +18.2 ps, hold +8.3 ps, router violations 0, unrouted nets 0;
       global route overflow 3 first and 2 after the hold repair (the open
       item ``flow_route_overflow``)
   * - reserved tracks
     - 2,761 tracks clear in the final DEF and GDS
   * - clock report
     - register skew 48.6 ps (SS) and 37.1 ps (FF); SRAM clock pins -17.1
       to +0.4 ps (SS) and -17.5 to -0.5 ps (FF) of the register mean
   * - Vt and utilization
     - SLVT 9.8% of 125,059 cells; 56.7% at the floorplan, 59.8% final
   * - scan shift
     - 16 chains, 31,277 flops, each shifts in exactly its length
   * - reset
     - every control output known from the tenth edge after reset
   * - read latency
     - 7 cycles, limit 7
   * - equivalence of the final netlist
     - equivalent, registers free, ``scan_en`` held at 0, with no
       allowance for unknown values of the RTL

The make log closed the own checks with ``signoff: own checks failed:
none``.

Sign-off command
----------------

The command's verdict lines, in the order printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 71 s
    PASS  placement    4 of 4 items passed, 80 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  crossings    7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 739 s
    PASS  rtl          6 of 6 items passed, 795 s
    PASS  lvs          7 of 7 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  macros       15 of 15 items passed, 913 s
    PASS  electrical   13 of 13 items passed, 1013 s
    PASS  parasitics   3 of 3 items passed, 1022 s
    PASS  corners      11 of 11 items passed, 1029 s
    PASS  slack        42 of 42 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1187 s
    PASS  power        4 of 4 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1549 s
    PASS  exceptions   3 of 3 items passed, 4617 s
    PASS  constrained  19 of 19 items passed, 4617 s
    PASS  clocks       16 of 16 items passed, 4618 s
    PASS  sdc          21 of 21 items passed, 4619 s
    PASS  routing      6 of 6 items passed, 5074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks failed: none; the command exited with 0

The report gives the verdict PASS with the release flag set and no check
left out. Every figure of the report equals signoff-09's but the RTL
simulation's run time, and the record check found the 15 figures of
``runs/signoff.csv`` (written by signoff-08) again.

.. list-table:: Figures of release-1.0
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +20.3 / +122.5 / +177.9 ps
   * - setup slack, shift SS / FF
     - +156.3 / +494.1 ps
   * - hold slack, SS / TT / FF (both modes)
     - +19.3 / +13.3 / +8.1 ps
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 401.6 / 321.7 / 279.6 ps; port registers within 19.0 ps; skew 38.4 ps
   * - static drop
     - 1.06% VDD (7.42 mV), 0.83% VSS (5.83 mV)
   * - power, workload at TT
     - 174.2 mW, 146.7 mW of it in the macros
   * - cells
     - 87,295 synthesized, 125,059 placed; cell area 20,209.7 um2
   * - die
     - 529.952 x 183.600 um, 97,299 um2; 59.8% of the core used
   * - wire
     - 1.84 m, 1,602,214 vias, router violations 0
   * - timed endpoints
     - 135,094, of them 8,684 under 19 exceptions
   * - bench
     - 2,000 quads per 1,000 cycles, read latency 7 cycles; lines 99.8%,
       branches 99.0%, mutants 93.3% (control 100%)
   * - DRC
     - 0 judged markers on 202 of the die's 1,007 windows

The command's notes are those of signoff-08: equivalence and the RTL match
compare with ``scan_en`` at 0 and leave the 16 ``scan_out`` ports out; DRC
runs on 202 of the 1,007 windows; LVS traces metal and vias to the cells'
pins with the SRAMs taken as their LEF pins (the kit has no LVS deck);
power and drop rest on the SRAM estimates and on activity without cell
delays; the two mutant survivors are the known misses of the testbench
guide. The project's own target of no global route overflow is not met
(``signoff/pending``); the command does not judge it.

Hand-off
--------

``make handoff RUN=release-1.0`` wrote the views and passed every check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reserved tracks
     - 2,761 tracks clear in the LEF (2,760 M7 strips) and the GDS (40,180
       merged M7 shapes)
   * - LEF pins
     - 6 of 6 items, with 1,480 ports and pins, 661 west and 819 east, 852
       on M4 and 628 on M6, and ``VDD`` 48 and ``VSS`` 49 shapes on M9
   * - Liberty, slow
     - 24 of 24 figures within 10 ps, largest 5.4 ps (hold of
       ``rdreq_valid``, the model the more cautious)
   * - Liberty, fast
     - 24 of 24 figures within 10 ps, largest 3.0 ps (hold of
       ``rdreq_valid``)
   * - manifest
     - the bus plan measured on this layout (same routed DEF as signoff-09);
       13 files, run release-1.0, commit 85ee2c3

The manifest (``build/wpk/handoff/manifest.csv``, written by
``scripts/manifest.py``), file, bytes and SHA-256::

    wpk.gds              243,659,784  c18ed785a28c5d1ed608c59118af8931b007c87b63f78d7d042cb7cb6dd8d87e
    wpk.lef                  339,726  64c658261f81eb06b96a5c7344e402519a1b89d8c10b66b24c4fea8a9967c770
    wpk_slow.lib           3,724,912  073b97ee3c363e7eece80d8ba4d62f78a91052c773a94ea9cd846bab8a57cbc0
    wpk_fast.lib           3,784,503  9590755186b4bfba2ce0b44d5244448e55bf86ce502a26b3b6f7625c7e82a986
    wpk_slow.spef        268,522,905  f8c48e7ef6d271e05959e4c2532f0c417193f13ceab5b104f629a6d4947b81a5
    wpk_fast.spef        268,523,086  b3a5083da06b2eba08896cf3000f3ed2ed3aacf4876ec3279d2b352d43cd8e8c
    wpk.v                 26,610,731  9c99f8f48313970ecb65aa070951504385d92e64c516562ba145cb52e99aed80
    wpk_func_slow.sdc        759,689  8840b1e506ddb8ebea0bc56016dde10cace0f7f03fb96227f796627968e9a0d2
    wpk_func_fast.sdc        756,911  a7b299f70cec0caefd6dcea12cff9c16c8db54cf5b11bacc3d4cd1da5b4d8b3b
    wpk_shift_slow.sdc       758,401  ee4018a675529b5a350d7ea0e2384452677f8826526940e4e90f1fee87d4f24b
    wpk_shift_fast.sdc       755,623  bd7709b114798c73b474bc346c4ee30f243484b4cb72d95bc2561eb059290908
    wpk_scan_chains.txt    1,816,000  205cf435567ca12537f5f3ac0438183ff3b66331e449cd0d0d7c2bdc9085bf72
    bus_plan.rst              12,349  be016430e563bda2fd3137f68ed11aaef4859b69009a3ce82bed885943f6abdf

The twelve files other than the bus plan equal, byte for byte, those
that signoff-09's hand-off wrote from the same layout at bc8bdfd before
its manifest failed (runs record signoff-09).

Not checked here
----------------

The hand-off was not read by a top-level flow: no top level places the
four copies in this repository. The GDS holds the SRAMs as empty cells of
their three masters, to be merged with the macros' own layouts at the top.
