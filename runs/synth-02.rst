synth-02: the reset bypass as kit cells
=======================================

The first whole sign-off run (signoff-01) found ``rst_n`` reaching about
5,000 registers of ``clk`` in the functional mode. Synthesis had merged the
``test_mode`` bypass of the reset synchronizers into complex gates of the
logic that the resets drive, where holding ``test_mode`` at 0 no longer cuts
the raw reset. The bypass was then written with kit cells (an ``INVx1`` and
two ``AO22x1``) inside the synchronizer wrapper.

Cause
-----

With the select in a kit cell on the internal reset itself, one gate drove
the synchronous reset of 30,729 registers. Synthesis judged that net by its
estimate of the layout: 87,891 cells, and the clock of 892 ps missed by
502 ps. It then found the clock out of reach and aimed at what was in reach.
The log lines are kept with the tools (``tools/logs/synth-02.txt``).

It relaxed the whole clock, and paths far from the reset,
such as the 32-bit event counters, came out as ripple chains 449 ps short.

Fix
---

The internal reset takes the bypass one flop early: the select feeds the
last retiming flop, and a register drives the many loads. In test mode the
internal reset then follows ``rst_n`` at the next clock edge. The same run
also took the launch data clock gate's enable from registered state, since
route-02 missed setup by 9.6 ps from ``wave_ready`` to that gate.

.. list-table::
   :header-rows: 1

   * - synthesis at the slow corner
     - commit b9f5388 (select merged)
     - commit feb2dc8 (select on the reset)
     - commit 207679b (select ahead of the flop)
   * - cells
     - 83,011
     - 87,891
     - 85,806
   * - registers
     - 30,729
     - 30,729
     - 30,729
   * - clock missed by, estimate (ps)
     - none reported
     - 502
     - 3

All three were made with ``make synth`` (8 threads for the last, 4 for the
second) from the commit named.
