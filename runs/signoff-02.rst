signoff-02: whole sign-off run on route-06
==========================================

The second whole run of the sign-off command judged the layout of route-06
(commit 64e986e, RTL of 2340a2f, ``CONTEXTS`` 10) in both modes at the
slow, typical and fast corners, and wrote the figures to
``runs/signoff.csv`` (``--record``). It ran on saved copies of the
synthesized netlist and the final layout, beside other work::

    signoff run signoff/wpk.toml -D synth_dir=build/runs/route-06/synth \
      -D layout_dir=build/runs/route-06/layout --record --out build/runs/signoff-02

It took 3 hours (10,777 s to its last check, ``patience = 3``); the two
single-threaded constraint audits of the slow corner took most of that,
and the routing check re-ran two of its tiles in smaller windows before it
passed.

Verdict: SIGNOFF FAIL, 27 checks passed, and the only two failures were
``signoff/pending`` rows under which nothing failed any more: the static
drop met the block's share (1.07% against 1.5%), and the run wrote the
record. Both rows were then taken out. Every check that judges the design
passed: bench, coverage, mutants, gate-level simulation, equivalence, the
RTL match, structure, crossings, placement, the power grid, routing, LVS,
DRC, parasitics, slack, electrical, clocks, the constraints, power and the
drop.

After the rows were taken out, a partial run on the same copies checked
the goals and the record again (``--only bench,power,ir,goals,record``,
``--out build/runs/signoff-02b``, 34 minutes). A partial run signs nothing
off::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  power        4 of 4 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 2005 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       4 of 4 items passed, 0 s
    figures: bench_quads_per_kcycle=2000 bench_read_latency_max_cycles=7 power_mw=174.99

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02
     - signoff-01 (route-02)
   * - quads per 1,000 cycles (bench ``workload``)
     - 2,000
     - 2,000
   * - read latency, largest (cycles)
     - 7
     - 7
   * - setup slack, worst of all modes and corners (ps)
     - 26.3 (func SS)
     - -17.1
   * - hold slack, worst (ps)
     - 7.5 (func and shift FF)
     - -40.2
   * - power (mW, typical corner, workload activity)
     - 175.0
     - 173.9
   * - static drop, worst rail
     - 1.07% (VSS; VDD 0.82%)
     - 2.62%
   * - synthesized cells (sign-off's count)
     - 86,089
     -
   * - core area (um2)
     - 95,754
     -
   * - signal wire length (um)
     - 1,840,060
     -

Limits of what ran
------------------

These are the command's own notes, kept here as it gave them:

* DRC ran the deck on 202 of the die's 1,007 windows, drawn by the seed;
  208,160 markers lie in 15 rules that stock blocks also break and are not
  judged. LVS traced the GDS's metal and vias to the cells' pins; the kit has
  no LVS deck and no device was extracted. The SRAMs are black boxes taken
  as their LEF pins.
* The RTL match is not a full proof: 44 of 96,982 compare points (bits of
  ``u_front.u_slot_allocator.group_free_q``) rest on 20,000 random cycles.
  Equivalence with scan held off (``scan_en`` = 0) passed; the scan outputs
  are not compared, and the project's scan-shift check covers the chains.
* Two mutants survive (see the testbench guide, known misses).
* Paths through the SRAMs use their typical-only timing views; the SRAMs'
  power is the specification's per-macro figure.

Report lines
------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 138 s
    PASS  structure    7 of 7 items passed, 178 s
            note: unread inputs that are listed: 3
    PASS  bench        16 of 16 items passed, 180 s
    PASS  placement    4 of 4 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  grid         7 of 7 items passed, 294 s
    PASS  crossings    7 of 7 items passed, 436 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 455 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  mutants      2 of 2 items passed, 816 s
            note: survivor 8 (all): rtl/wpk_read_path.sv:138: u_front.u_launch.map_write_request stuck at 1 in 'bubble & map_write_request', in the logic of u_front.u_launch.map_write_grant
            note: survivor 15 (all): rtl/wpk_apb_slave.sv:72: the case match for 'if (apb_psel) begin' stuck at 1, in the logic of u_apb_slave.ready
    PASS  gatesim      24 of 24 items passed, 1263 s
    PASS  lvs          7 of 7 items passed, 1629 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  parasitics   3 of 3 items passed, 2059 s
    PASS  electrical   13 of 13 items passed, 2059 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        42 of 42 items passed, 2084 s
            note: paths that touch fakeram7_128x64, fakeram7_64x28, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2086 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       15 of 15 items passed, 2357 s
    PASS  power        4 of 4 items passed, 2410 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128, fakeram7_128x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  drc          3 of 3 items passed, 2590 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x28, fakeram_256x128
            note: the deck ran on 202 of the die's 1007 windows; --seed draws others
            note: 208160 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 2639 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 44 of 96982 compare points rest on 20000 random cycles (u_front.u_slot_allocator.group_free_q[0][1], u_front.u_slot_allocator.group_free_q[0][2], u_front.u_slot_all
    PASS  ir           2 of 2 items passed, 2921 s
            note: static, with ideal supplies: VDD over its 48 pin shapes on M9; VSS over its 49 pin shapes on M9
    PASS  exceptions   3 of 3 items passed, 9526 s
    PASS  constrained  19 of 19 items passed, 9528 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
    PASS  clocks       16 of 16 items passed, 9528 s
    PASS  sdc          21 of 21 items passed, 9531 s
    PASS  routing      6 of 6 items passed, 10777 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/ir_drop_pct: nothing fails under the pending row wpk:goals:ir_drop_pct: remove the row
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row wpk:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL wpk (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
