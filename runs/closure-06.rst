closure-06: power at TT, the threshold swap after routing
=========================================================

signoff-11 (route-11, commit 587889c) passed every check but the project's
power goal: 176.01 mW at TT against 175.7 mW (route-10: 175.76 mW). These
runs looked for where route-11's power went and recovered it on route-11's
own routed design.

Where the power went
--------------------

Sign-off's power check writes a table of every instance's internal,
switching and leakage power. A script summed the tables of release-1.1
(route-10) and signoff-11 by kind of cell. The command's figure stands
42.7 mW above the table's sum in both runs, a share that the table does not
carry; the difference between the two runs is the same, 0.25 mW:

.. list-table::
   :header-rows: 1

   * - kind
     - route-10 (mW)
     - route-11 (mW)
     - change
   * - SRAMs
     - 103.96
     - 103.96
     - 0
   * - flops
     - 13.30
     - 13.40
     - +0.09 (output switching +0.06)
   * - clock tree
     - 6.76
     - 6.81
     - +0.05
   * - logic
     - 8.65
     - 8.88
     - +0.24 (setup repair's ``rebuffer*`` cells +0.20)
   * - clock gates
     - 0.11
     - 0.11
     - 0
   * - hold buffers
     - 0.28
     - 0.15
     - -0.13
   * - all cells
     - 133.06
     - 133.31
     - +0.25

The links of the chains in tree order load the flops' ``QN`` nets with
twice the wire, and the setup repair's buffers came out larger. Leakage is
4.60 mW, of which the SRAMs take 4.25 mW and the SLVT logic 0.18 mW; the
kit's SLVT cells leak ten times their LVT twins and take about 15% more
internal energy a transition (``BUFx4``: 0.47 against 0.40 at TT), and the
LVT cells 8% more than RVT.

The power stage
---------------

A new stage after routing (``flow/power.tcl``) swaps cells to a higher
threshold where setup has slack to spare. A cell and its twins of the other
thresholds share one footprint and one set of pin shapes in the kit's LEF
(only the implant layers differ), so the swap needs no placement and no
routing. Cells with a pin on a clock net keep theirs, so the tree and its
arrivals stay as built. Timing covers both modes at both corners on the
extracted wires.

Two steps run, SLVT to LVT and then LVT to RVT. Each ranks the cells with
at least 40 ps of setup slack by slack and swaps them in batches of 1,000.
After each batch, a swapped cell on any path below 35 ps, or driving a net
that breaks a slew or capacitance limit, takes its master back, and timing
is read again until nothing is left to undo. The stage fails if the worst
hold gets worse than before and below the hold margin, or if the limits
break.

exp-vt: the stage on route-11's routed design (copied from signoff-11's
build), then the final views, then ``signoff run signoff/wpk.toml --only
power,timing`` into its own folder. The stage took 48 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - tried
     - swapped
     - worst setup at SS after (flow)
   * - SLVT to LVT
     - 13,246
     - 11,543
     - 35.1 ps
   * - LVT to RVT
     - 21,080
     - 12,746
     - 35.1 ps

The stage's log before and after: setup at SS 35.7 to 35.1 ps, hold at SS
15.5 ps and at FF 5.2 ps unchanged, shift mode at SS 201.3 to 118.4 ps, no
slew or capacitance violation.

Sign-off on exp-vt: power 4 of 4 items, electrical 13 of 13, slack 42 of
42, corners 11 of 11, all passed. The sum of the power table fell by
0.42 mW (internal -0.25, switching -0.03, leakage -0.15), which puts the
command's figure near 175.59 mW. The run was stopped while the timing
audit was still running, so it wrote no report with that figure; the
signoff-12 record measures it. The worst path of ``clk`` at SS in the
run's timing report is +31.7 ps (from ``wave_ready`` to the launch skid
register, against sign-off's port budget), 6.2 ps less than signoff-11;
hold at FF +4.6 ps (+4.8). Sign-off reads this port path 3.4 ps below the
flow's figure, since its budget takes another register as the clock's
mean arrival.

The stage also took the cells of port paths that had slack against their
budgets: in the hand-off of release-1.2 the gated valid outputs leave their
pins 29 to 43 ps later at SS than in release 1.1 (runs record release-1.2).
A separate margin for port paths would keep that time for the top level;
it was not tried.

Not tried: downsizing the setup repair's buffers, which changes footprints
and needs placement and routing again; cells on the clock tree, which
would move its arrivals and the hold repair with them.
