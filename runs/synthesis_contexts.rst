First synthesis and the size of CONTEXTS
========================================

The first complete RTL was synthesized at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, RVT and LVT cells, register names
and polarity kept, and flip-flops limited to those with a scan twin. The
sizing parameter was set on the command line only, so the RTL still holds
its own value of 12. Each run used a clean export of one commit
(``git archive``), so that no uncommitted edit entered the figures.

The slack columns come from two timings of each netlist. The estimate
includes wires, port buffers and the buffering of high-fanout nets that
layout will add, and is the closer one to a placed design. The unbuffered
timing takes wires by fan-out and leaves nets of 40 to 260 loads as they
are, so it is pessimistic, but it shows the structure of each path. Both
count the 892 ps clock less 27 ps of uncertainty and a 5% late derate, with
ideal clocks.

Cell counts against CONTEXTS
----------------------------

At commit bd337a8, which shares the context array's write data per context:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
     - flip-flops
     - buffers
     - cell area (um2)
     - with macros (um2)
     - worst slack, estimate (ps)
     - worst slack, unbuffered (ps)
   * - 8
     - 75,555
     - 27,269
     - 240
     - 13,018
     - 48,867
     - -51
     - -286
   * - 9
     - 76,696
     - 28,037
     - 209
     - 13,300
     - 49,149
     - -20
     - -253
   * - 10
     - 81,890
     - 30,310
     - 292
     - 14,318
     - 50,168
     - -78
     - -271
   * - 11
     - 83,483
     - 31,080
     - 386
     - 14,707
     - 50,557
     - -74
     - -264
   * - 12
     - 84,520
     - 31,851
     - 350
     - 14,975
     - 50,825
     - -62
     - -226

At commit 80b2068 (the RTL of 2c7689d), before that change:

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - cells
     - flip-flops
     - buffers
     - cell area (um2)
     - with macros (um2)
     - worst slack, estimate (ps)
     - worst slack, unbuffered (ps)
   * - 7
     - 76,279
     - 24,988
     - 216
     - 12,683
     - 48,533
     - -58
     - -480
   * - 8
     - 81,948
     - 27,269
     - 278
     - 13,718
     - 49,568
     - -50
     - -330
   * - 10
     - 89,074
     - 30,310
     - 249
     - 15,166
     - 51,015
     - -49
     - -177
   * - 12
     - 93,225
     - 31,851
     - 358
     - 15,985
     - 51,835
     - -56
     - -320

Cells include the 33 macros and two tie cells. Every count holds 165 to 249
instantiated clock gates and no SLVT cell. The step between values is uneven,
because the launch queue grows two entries of about 750 bits at a time: it
holds 8 entries at CONTEXTS 8 and 9, and 10 from 10 to 12.

At bd337a8 the value nearest the estimate of 80,000 cells is 10, with
81,890 cells (81,596 without buffers and ties), 2.4% over. 9 gives 76,696,
4.1% under. The change of bd337a8 alone took 8,700 cells off CONTEXTS 12,
and moved the nearest value from 8 to 10, so the choice must be made again
if the RTL changes its size by more than about 2,000 cells.

Threshold voltage mix
---------------------

At CONTEXTS 12 (80b2068) a run with SLVT cells allowed as well gave 7.9% SLVT
cells, 93,853 cells and a worse estimated slack (-77 ps against -56 ps). The
slow paths are limited by fan-out and depth, not by cell speed, so synthesis
uses RVT and LVT only and leaves the SLVT budget of 25% to layout repair.

Worst paths
-----------

At bd337a8, CONTEXTS 12, the estimate puts these paths last:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_front.u_retire.stage_wave_q[5]``
     - ``u_front.u_slot_allocator.count_q[231][6]``
     - -62
   * - ``u_front.u_quad1.head_q[53]``
     - ``u_front.u_packer.u_close_queue.context_q[6][2]``
     - -58
   * - ``u_front.u_slot_allocator.offer_slot_q[6]``
     - ``u_front.u_slot_allocator.offer_slot_q[2]``
     - -54
   * - ``u_front.u_launch.sending_q``
     - ``wave_valid``
     - -39

The reference count update ends in a ripple of five full adders behind the
256-way slot match, and the packer writes its close-order queue in the same
cycle as the context decision. In the unbuffered timing the launch queue's
head select (fan-out up to 97) and the APB address decode into the core
counters (a crossing bounded to 892 ps) come within 25 ps of the worst
(-226 ps, in the packer). The RTL is being changed for these paths.

The estimate also showed about -100 ps on paths from ``apb_rst_n`` into the
APB slave. Timing the netlist itself gives them 5.8 ns of slack, since they
end on ``apb_clk`` registers at 10 ns, so they are left out of the tables.

Equivalence
-----------

Two netlists were proved equal to their RTL: CONTEXTS 12 at 80b2068 and
CONTEXTS 10 at bd337a8, each in under a minute on 8 threads. The check held
``scan_en`` at 0, left the scan outputs out, counted both clocks, and did not
look for glitches on clocks and resets. It let an unknown value of the RTL
match any value, because the close-order queue and the packer read arrays of
13 entries with an index that can pass the end.

Commands
--------

Each figure was made in a clean export of its commit, with the build folder
of the repository:

.. code-block:: sh

   git archive COMMIT | tar -x -C EXPORT && cd EXPORT
   make -f tools/tools.mk synth CONTEXTS=N SYNTH_DIR=BUILD/wpk/synth/head_bd337a8_contexts_N
   make -f tools/tools.mk synth CONTEXTS=N SYNTH_DIR=BUILD/wpk/synth/contexts_N_RVT_LVT
   make -f tools/tools.mk synth CONTEXTS=12 SYNTH_VT="RVT LVT SLVT" SYNTH_DIR=BUILD/wpk/synth/contexts_12_RVT_LVT_SLVT
   make -f tools/tools.mk equivalence SYNTH_DIR=BUILD/wpk/synth/head_bd337a8_contexts_10 \
     EQUIVALENCE_DIR=BUILD/wpk/equivalence/head_bd337a8_contexts_10

The first synth line is for bd337a8, the next two for 80b2068. At those
commits the equivalence target and its variables had the equivalence tool's
name in place of ``equivalence``. The top
Makefile could not yet be used, since two of the fragments it includes were
not written. Cell counts and areas are summed from the synthesis cell report.

Not checked
-----------

No netlist was placed, so all slacks are estimates before the clock tree,
scan and repair. Hold was not timed. The shift mode was not synthesized.
