signoff-04: the first whole sign-off from a clean checkout, stopped by memory
============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
156b9ca, with ``build/`` a link to an empty folder, from synthesis to GDS
(layout route-07). At that commit the target started the sign-off command
in the background and ran the own checks beside it. All own checks passed::

    reserved tracks: passed
    clock report: passed
    vt share: passed, SLVT 15.9% of 121582 cells, limit 25%
    utilization: passed
    check: ... 9 of 9 (utilization, outline, banks, south_macros, keepouts,
           pins, layers, reserved_tracks, chains)
    scan shift: PASS, every chain shifts its pattern in exactly its length
    xreset: PASS, every control output is known from the tenth edge after reset and the readies rise
    read latency: 7 cycles, limit 7: passed
    equivalence: EQUIVALENT (the reads past the end of rtl_index_reads held to any value)
    signoff: own checks failed: none; the command exited with 137

The command had passed eleven checks when the kernel killed it for want of
memory, about ten minutes after its start, at 17 GB of its own::

    PASS  lock  size  design  placement  structure  bench  grid  coverage
    PASS  crossings  equiv
    N/A   rebuilt  frozen  antenna

Beside it ran the own checks (the four-state simulation, two Verilator
builds and the equivalence proof), a CI rehearsal with its own layout flow,
and a hand-off build, so no verdict was printed and no record was written.
The timing it had written by then gave the worst setup slack at the slow
corner of the functional mode as +9.4 ps and the worst hold slack as
+7.6 ps at the fast corner (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run folder).

Fix
---

``make signoff`` runs the command after the own checks again, alone. The
next whole run must also be kept free of other large jobs.

A partial run on the same layout followed, in the time left: see
signoff-04b below.

signoff-04b
-----------

In the same clone and build folder, with nothing else running, a partial
run judged the layout again::

    signoff run signoff/wpk.toml --only slack,electrical,clocks,power,ir,drc,lvs,goals \
      --out build/runs/signoff-04b

A partial run signs nothing off. Its lines, as printed::

    PASS  lvs          7 of 7 items passed, 1063 s
    PASS  electrical   13 of 13 items passed, 1561 s
    PASS  power        4 of 4 items passed, 1567 s
    PASS  slack        42 of 42 items passed, 1573 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  ir           2 of 2 items passed, 2201 s
The clocks check had not ended when this record was written.
.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02 (route-06)
     - signoff-04b (route-07)
   * - setup WNS, func SS (ps)
     - 26.3
     - 9.4
   * - setup WNS, func TT and FF (ps)
     - 105.9, 143.5
     - 91.2, 129.8
   * - hold WNS, FF, both modes (ps)
     - 7.5
     - 7.6
   * - hold WNS, SS (ps)
     - 21.9
     - 17.8
   * - static drop, VDD and VSS
     - 0.82%, 1.07%
     - 1.06% (7.43 mV), 0.83% (5.83 mV)
   * - worst drop point
     - wave-map SRAM
     - wave-map SRAM, (485.5, 60.0) um
   * - DRC windows drawn
     - 202 of 1,007
     - 202 of 1,007

The command's notes were those of signoff-02: the SRAMs are black boxes
taken as their LEF pins in LVS, which traced metal to the cells' pins since
the kit has no LVS deck; the DRC deck ran on 202 of the die's 1,007 windows
and did not judge 213,614 markers in 15 rules that stock blocks break too;
the drop and the power of the SRAMs are estimates from the specification's
figures.

Not run on route-07: the routing, macro, RTL-match, gate-level simulation, mutant,
parasitics and corner checks, the constraint audits (sdc, constrained,
exceptions) and the record.

