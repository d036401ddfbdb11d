Laon-WPK design review
======================

The plan's design review, made before design work from the statement of
work and the plan alone, worked concrete cases through it (R1 to R8).
A second reading of the plan and the requirements brought four more cases,
the two protocol models brought four findings of their own, and a reading
of the repository after the first complete sign-off runs brought six more
(C1 to C6), and a reading of route-10's hold buffers, clock tree and
port paths four more (H1 to H4), and the interface repairs after release
1.2 three more (F1 to F3). The table gives each failing case, its severity, the fix and the bench run or model
that covers it. Runs are those of the testbench guide (``+test=NAME``), and
models those of the model guide.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A primitive of 17 quads (9 on one port, 8 on the other) fills one
       context with 16. That context closes holding one port's end mark, and
       the last quad opens another holding the other mark. No context holds
       both, so the primitive never completes and its slot leaks. After 256
       such primitives no slot is offered and the block hangs.
     - critical
     - End marks are kept per slot in the allocator, set by any beat of the
       slot and cleared at grant. An empty marked beat never opens or evicts a
       context. Completion closes the slot's open context.
     - ``ends`` (17, 16 with a later empty marked beat, none, each with slot
       reuse); leak check at the end of every run
   * - R2
     - Port 0's quad fills context A while port 1's quad opens B with the last
       mark, and a retire of an older wave of the slot arrives. An update sized
       for three events loses a close, frees the slot one wave early, and new
       planes overwrite planes that the wave still reads.
     - serious
     - The one-cycle count update takes two closes, a hold drop and a retire on
       one slot (+2 to -2). The closes reach it through a one-cycle pipeline,
       while the slot's arrival hold is still held.
     - ``count`` (retire at -4 to +6 cycles from the beats); model
       ``count_pipeline``
   * - R3
     - A primitive with no quads sends both marks while its setup beats wait
       behind a busy bank. The slot is freed and granted again, and the old
       owner's late last beat marks the new owner's planes as written.
     - serious
     - The arrival hold is dropped only when both marks are in and the planes
       are written.
     - ``planes``; model ``slot_messages``
   * - R4
     - Seven clocked stages between the pins gave 7 cycles at best and 9 with
       bubbles, against a bound of 7 from the request at the pins.
     - serious
     - Latency counts from the first cycle a request is valid at the pins. The
       wave map takes its address from the pins, so the path is 6 cycles, and a
       request meets at most one bubble.
     - ``workload`` prints ``FIGURE read_latency_max_cycles``; ``readpath``
   * - R5
     - A read and a retire taken in one cycle both need the single-port wave
       map, and at full wave rate launches, retires and reads need ten map
       cycles in eight.
     - serious
     - Reads always get the map. Retires use a register copy of the slot
       field. A launch write takes one bubble, never two in a row.
     - ``readpath`` (read and retire in one cycle around a launch);
       ``workload``
   * - R6
     - At interleave equal to ``CONTEXTS`` a filled context was free only two
       cycles later, and one staging buffer freed a context per three cycles,
       so the rate fell to about 1.5 quads per cycle.
     - serious
     - A closed context is copied into a launch queue of about five sixths of
       ``CONTEXTS`` in the next cycle and is free in that cycle. Eviction
       happens only when every context is open.
     - ``workload`` prints ``FIGURE quads_per_kcycle``; ``evict``
   * - R7
     - ``rst_n`` asserts in mid-cycle while ``quad0_valid`` is high. The ready
       register is still 1 at the next edge, so the sender counts a quad that
       the reset discards. The same holds for every ready and valid output.
     - moderate
     - Every ready and valid output is gated by its domain's reset
       synchronizer output, which asserts asynchronously.
     - ``core_reset`` and ``apb_reset`` (five and six phases, port checkers,
       an access on every port in the first cycle after the reset)
   * - R8
     - A core reset alone clears slots and wave IDs while the cluster still
       holds waves. A later retire of such a wave drops the count of the slot's
       new owner and frees it under live quads.
     - serious
     - ``rst_n`` is asserted together with the resets of its neighbours on
       ``clk``. A read or retire of a wave not in flight changes nothing, sets
       an error flag, and the read returns a zero beat.
     - ``errors``; ``core_reset``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With older waves reading bank 0 in every cycle, a slot's only setup beat
       waits for a write buffer. If the planes-written flag were set when the
       beat is accepted, the slot's wave would launch and read the slot's old
       planes.
     - serious
     - The flag is set once every beat up to the last has been written into
       its macro; the last beat waits until no buffer holds an earlier beat of
       the slot. A write kept out by reads for 16 cycles forces a read bubble,
       so it always completes.
     - ``planes``
   * - S2
     - With ``CONTEXTS`` primitives open, port 0's quad fills a context while
       port 1 carries the same primitive's next quad. With no free context,
       port 1 stalls once per wave and the rate misses 1,980 quads per 1,000
       cycles.
     - serious
     - The block holds ``CONTEXTS + 1`` contexts, and a closed context can be
       reopened in its hand-off cycle.
     - ``workload`` (sizes one either side of a wave, on both ports)
   * - S3
     - A primitive without attributes sends no setup beat, so its planes are
       never written, its wave blocks the launch queue and the quad ports stop.
     - serious
     - The interface requires at least one setup beat with ``setup_last`` for
       every granted slot, with a dummy attribute if none is used.
     - ``ends`` (no attributes, and neither attributes nor quads)
   * - S4
     - ``apb_rst_n`` falls close to the ``apb_clk`` edge that accepts a
       view-constant write. Through ordinary logic the asynchronous reset
       reaches only some of the request and held-data flops, and the core
       writes a wrong constant.
     - serious
     - Each reset synchronizer has two outputs. The asynchronous one only gates
       the domain's ready and valid outputs; a copy asserted on clock edges
       drives every internal reset and acceptance enable.
     - ``apb_reset`` (six phases around the accepting edge, every constant
       read back)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Dropping the arrival hold in the cycle of the second end mark frees a
       slot whose last context is still open; the completion close one cycle
       later then lands on a free slot.
     - serious
     - The hold is dropped in the count update of the completion close, or
       later.
     - model ``count_pipeline``; ``count``
   * - M2
     - The cycle in which a freed slot is offered again was ambiguous by one
       cycle.
     - minor
     - The interface gives the cycle relative to the retire's transfer.
     - ``ends`` (all slots granted, so a freed slot is the next offered)
   * - M3
     - With the completion close one cycle after the mark, two closes never meet
       on one slot in one update, so the +2 case is not reachable.
     - none
     - None needed: the update still takes +2 to -2.
     - model ``count_pipeline``
   * - M4
     - A completion close and an eviction of the same context in one cycle left
       the wave's close reason open.
     - minor
     - No eviction is made in a cycle in which another context closes.
     - ``evict``; ``mixed``

Closure review
--------------

These findings came from a reading of the repository at the layout of
route-06. Each fix went in after RTL freeze, and the runs records
closure-01 to closure-04 give the experiments behind them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Synthesis warned that four reads of 11-entry arrays in the close queue
       and the packer could index past the end. The equivalence job then let
       an unknown value of the RTL match anything, and sign-off's RTL match
       left 44 of 96,982 compare points to random cycles. Those 44 were the
       free-slot counts, whose netlist adder trees share no partial sum with
       the RTL's chain of increments.
     - moderate
     - Every read of those arrays selects by comparison, with 0 past the
       last entry, and the equivalence job gives unknown values no
       allowance. The free-slot counts are trees of full adders in three
       registered steps. The earlier report that reads by comparison failed
       the RTL match came from running the match against a layout of the
       old netlist (runs record closure-02).
     - bench index check (testbench guide); ``make equivalence`` (equiv-07);
       sign-off ``rtl`` with every compare point proved (rtl-07)
   * - C2
     - The first global route of route-06 overflowed by 1 at the pin edge of
       a view-constant SRAM on the core's south edge, and by 7 after the hold
       repair, since the lower macros' pins could escape only northwards.
     - moderate
     - The view-constant rows stand 4.32 um off the south edge with 14 um pin
       channels, inside the fixed outline, and their pin edge no longer
       overflows. The single edges that stayed over (runs records
       closure-02 and closure-03) stood where a gcell edge split an M5
       strap pair, every 34.2 um, and beside a spot where the tree builder
       had drawn 88 clock gates. The M5 pitch is now three gcells with each
       pair inside one, each clock gate is fixed on its own 5.4 um square
       near its registers before the tree, and placement makes room where
       the routes' demand exceeds 0.9 of capacity. All three global routes
       of the route stage end with no overflow (runs record closure-04).
     - flow gate on all three global routes of the route stage; route-10,
       closure-04
   * - C3
     - The floorplan derived the die height from the cell area, so any
       netlist change moved the frozen outline.
     - moderate
     - The die is set to 529.952 x 183.600 um in the settings, derived once in
       the plan. Utilization is a check of the project's own script.
     - utilization script; sign-off goal ``die_area_um2``
   * - C4
     - Setup after the clock tree stage missed by 8.4 ps (route-06), 18.0 ps
       (route-07) and 24.6 ps (exp-sel), always from ``wave_ready``. That
       input enters 490 ps into the cycle on the east edge and selected the
       next beat of 256 launch registers, popped the launch queue and
       advanced the launch state, up to 330 um from the pin. The repair
       judged each further step not worth its area.
     - moderate
     - A port slice of two registers stands between the beats and the pins,
       so ``wave_ready`` reaches only the slice, the wave-done event and the
       waves counter. The clock tree stage meets setup (runs record
       closure-02).
     - flow gate at the clock tree stage; bench runs ``workload`` and
       ``mixed`` for the wave port
   * - C5
     - Run records and the top Makefile named tools outside ``tools/``, and
       build folders were named after a role.
     - minor
     - Tool words moved into ``tools/`` (a log excerpt, the ``equivalence``
       target). Build folders are named after runs.
     - reading of the repository
   * - C6
     - ``make ci`` ended by printing a fixed count of passed steps.
     - minor
     - Each step that passes is listed as it ends, and the last line prints
       that list.
     - ``make ci``

Release review
--------------

This finding came from the first run with the release bars, signoff-09.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The hand-off manifest held the bus plan page to the name of the run
       it was measured on. A release run builds the signed-off layout again
       under a new name, so no committed page could name it, and the
       hand-off of signoff-09 failed at the manifest with every view check
       passed.
     - moderate
     - The bus plan page records the SHA-256 of the routed DEF it was
       measured on, and the manifest compares it with the hand-off layout's
       routed DEF. It fails on a page without the checksum, on another
       layout and without a DEF.
     - scripts guide (Hand-off); ``make handoff`` of release-1.0

Clock tree and hold review
--------------------------

These findings came from a reading of route-10's final netlist, clock
arrivals and worst paths (runs record closure-05), and H5 from the power
tables of release-1.1 and signoff-11 (runs record closure-06).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - 27,097 of route-10's 35,128 hold buffers stood before scan inputs.
       The chains were stitched by place before the tree, and two thirds of
       the links joined flops whose clock paths part four to seven levels
       above the registers, most of them behind different clock gates;
       the derates on both paths below the parting needed one or two delay
       cells per link.
     - moderate
     - After the tree, the chains of ``clk`` follow it depth first, with
       the flops below each net two levels up ordered by place. 24 scan
       inputs keep hold buffers; the links' wire doubles (148,345 um).
     - closure-05 (exp-chain, exp-both, route-11); signoff-11
   * - H2
     - After detailed routing the router's hold repair padded 11,181 ends
       that already met the flow's margin, against crosstalk that sign-off
       does not time.
     - minor
     - The hold hook pads only the ends that miss the margin. Sign-off's
       hold then keeps about 3 ps of the 5 ps margin.
     - closure-05 (exp-pad, exp-both); signoff-11
   * - H3
     - The worst setup paths were input ports padded for hold: the
       wave-map SRAM's 50 ps hold time, 16 ps of uncertainty, the margin
       and the derates over the whole tree, against a budget with a
       minimum delay of 0 from the register mean, took up to 200 ps at SS
       (seven cells, one ``HB4xp67`` alone 106 ps). The enable of the
       request registers shared the SRAM's enable padding.
     - moderate
     - Hold repair uses ``HB1xp67`` and ``HB2xp67`` only, and the route
       stage takes hold cells off paths within 30 ps of setup. Loading the
       request fields without an enable removes the shared padding in the
       RTL, but three placements of that netlist overflowed; it is not
       taken. An earlier clock at the wave-map SRAM left hold failing.
     - closure-05 (exp-hb, route-11, exp-fields, exp-map-clock); signoff-11
   * - H4
     - The register skew is 42.1 ps at SS against the tree's own aim of
       30 ps. The builder meets its estimate (23 ps), the routed wires add
       about 17 ps, the gated branches arrive 12 ps after the free ones on
       average, and the tree balanced at SS is looser at FF.
     - minor
     - None taken. A tighter skew limit changed nothing, a higher slew aim
       lengthened the tree, and the router's evening of the routed tree
       made it worse and was taken back. The target stays open.
     - closure-05 (exp-skew, exp-slew, exp-even); clock report
   * - H5
     - Route-11's power at TT, 176.01 mW, missed the project's goal of
       175.7 mW by 0.3 mW: the chain links in tree order load the flops'
       ``QN`` nets with twice the wire, and the setup repair's buffers came
       out larger (+0.20 mW), while 13,246 SLVT cells off the clock nets had
       40 ps or more of setup slack and leaked and switched at SLVT's cost.
     - minor
     - A power stage after routing swaps cells off the clock nets to a
       higher threshold, SLVT to LVT and LVT to RVT, where no path through
       them falls below 35 ps at SS; the twins share footprint and pins, so
       nothing is placed or routed again.
     - closure-06 (exp-vt); signoff-12, release-1.2

Interface repairs
-----------------

These cases were worked at the ports and against the crossing rule after
release 1.2, and L1 to L3 from the layout of the repaired RTL (runs records
closure-07 and closure-08).

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``alloc_valid`` rises with slot 0 while setup holds ``alloc_ready``
       at 0; a write of ``CONTROL`` = 2 lands and ``alloc_valid`` falls with
       no transfer. A setup unit that takes the slot in the next cycle, with
       its first plane beat, gets no grant and its beat sets
       ``ERROR.SETUP_SLOT``.
     - serious
     - A standing offer keeps its valid under ``ALLOC_HOLD`` until it is
       taken; only later offers are held.
     - ``registers``; the ``alloc_`` checker allows no withdrawn valid
   * - F2
     - A ``CONTROL`` = 3 write, then ``rst_n`` over 7 edges: the slave sees
       the core's reset in ``WAIT`` and ends the access with
       ``apb_pslverr``, but the request has already crossed and the core,
       out of reset, writes ``CONTROL``. View-constant writes started in a
       reset of 7 to 10 edges land the same way.
     - serious
     - The slave ends an access on the acknowledge alone; the core in reset
       acknowledges every request with its error bit set.
     - ``core_reset`` (writes across 4- to 10-edge resets)
   * - F3
     - A read's answer is acknowledged, and a core reset then clears the
       read data while the acknowledge stays up; the slave, which takes the
       data unsynchronized two to three ``apb_clk`` edges later, can take a
       mix of the old word and zeros with no error.
     - moderate
     - A reset keeps the read data of an acknowledged answer and raises
       only the error bit.
     - read data checker bound into the core registers; ``core_reset``
   * - L1
     - With the repaired RTL the placer drew the retire unit's in-flight
       bits 300 um from ``wave_ready``; setup -6.9 ps and overflow 10.
     - moderate
     - A fence 125 um from the east edge holds the registers that take the
       east ports; routability target 0.85.
     - closure-07 (exp-fence-regs, exp-route85); route-12
   * - L2
     - The tree builder balanced to no skew under a 30 ps limit and built
       up to 3,410 buffers, 15 levels deep; power 177.04 mW at TT.
     - minor
     - Tree skew limit 45 ps: 1,978 buffers, 175.09 mW; SRAM clock pins
       stay within 30 ps of the register mean.
     - closure-07 (exp-skew45); route-12, signoff-13
   * - L3
     - Sign-off read +13.3 ps at SS from ``rdreq_wave[3]`` into the
       wave-map SRAM, under the project's goal of +25.2 ps, while the same
       address pins held +7 to +15 ps of hold at FF. About 210 ps of the
       path are RVT hold cells, which cost 2.6 times their FF delay at SS.
     - moderate
     - The power stage ends with a setup recovery: cells of paths below
       40 ps take a lower threshold one at a time while their hold stays
       above the 5 ps margin.
     - closure-08 (exp-vt-setup-regs); signoff-14
