Laon-WPK plan
=============

Laon-WPK is the multiview pixel wave packer of one shader cluster. It takes
the quads of one primitive for up to four views (two eyes, each with a
foveal inset) from the rasterizer, packs them into 64-lane waves, and sends
each wave to the shader cluster with the view index of every lane. It also
stores the primitive's plane equations and the per-view constants, and
serves the cluster's interpolator reads from them. The GPU carries four
copies, one per shader cluster, so the block is hardened once as a flat
ASAP7 level named ``wpk`` and placed four times by the top level.

This page is the specification of the block's structure, sizes, floorplan
and clocking. What you see at the ports and registers is specified in the
Laon-WPK interface page, which you need to drive or check the block.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 1.12 GHz (892 ps) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - APB clock ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
   * - scan shift
     - 100 MHz on both clocks (mode ``shift``)
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - peak rate
     - two quads per clock, one wave per eight cycles, at up to ``CONTEXTS`` interleaved primitives
   * - read latency
     - at most 7 cycles from a request at the pins to its data at the pins
   * - outline
     - a rectangle of about 3:1, 56% starting utilization
   * - routing
     - M1 to M7 for signals, every third M7 track left to the top level, M8 and M9 for power
   * - SLVT cells
     - at most 25% of all cells
   * - static IR drop
     - at most 3% per rail

Units
-----

Every unit is one module, in one file of the same name. The memories, clock
gates, synchronizers and reset synchronizers stand behind wrappers
(``wpk_sram_*``, ``wpk_clock_gate``, ``wpk_sync``, ``wpk_reset_sync``).

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - quad input
     - two 64-bit ports, each with a skid register, since ``quad*_ready`` is a
       register; splits the beat into its fields and checks the reserved bits
   * - packer
     - matches each quad's slot against the open contexts, opens, closes or
       evicts contexts, and gives each quad its lane position
   * - context array
     - ``CONTEXTS + 1`` contexts of 16 quad positions of 46 bits (position,
       coverage and view); every position has its own clock gate
   * - launch
     - copies a closed context into the launch queue, takes a wave ID, writes
       the wave map and sends the wave east in three beats through a port
       slice
   * - slot allocator
     - free list of 256 slots, reference counts, end marks, planes-written
       flags and arrival holds; grants slots on ``alloc_``
   * - retire
     - a register copy of each wave's slot, the in-flight set and the free
       wave IDs
   * - setup write
     - takes plane-equation beats at the west edge and carries them along the
       bank row to their bank's write buffer
   * - attribute banks
     - eight banks of three ``fakeram_256x128`` (384 bits, address = slot),
       each with a one-entry write buffer and a station of the bank mux
   * - wave map
     - one ``fakeram7_64x28``, address = wave ID, entry = slot, quad valid
       mask and view mask
   * - read path
     - wave-map lookup, address broadcast, bank mux, view-constant read and
       view selector, return register at the east edge
   * - view constants
     - eight ``fakeram7_128x64``, two per view, written and read from APB
   * - APB slave and core registers
     - APB slave in ``apb_clk``, a request and acknowledge handshake into
       ``clk``, and control, status, error flags and counters in ``clk``

Quad path
---------

A quad beat passes three stages. At Q0 it is held in its port's skid
register. At Q1 the packer matches its slot against every open context,
decides where it goes and updates the contexts' slot, fill count and state.
This decision loop closes in one cycle, since the next cycle's quads depend
on it. At Q2 the quad is written into its position. Port 0's beat is
decided before port 1's, so two quads of one slot in one cycle take
consecutive positions.

A context closes when its sixteenth quad arrives, when its primitive
completes, or when it is evicted. In the cycle after it closes it is copied
into the launch queue, with the writes of that cycle forwarded, and it can
be given to a new primitive in that same cycle.

The block holds ``CONTEXTS + 1`` contexts. At an interleave of ``CONTEXTS``
primitives, each has an open context and one is free. When a primitive's
context fills with port 0's quad while port 1 carries the next quad of the
same primitive, the free context takes that quad in the same cycle. Without
it port 1 would stall once per wave at full interleave, and more than 20
such stalls in 1,000 cycles would miss the rate.

Eviction order. A quad whose slot has no open context, when no context is
free and none is closed, evicts the least recently written open context.
The packer keeps an age order of the contexts for this. The evicted context
closes as a partial wave, and the quad is placed in a later cycle.

End of primitive. Every primitive ends with one end mark on each quad port.
The marks are kept per slot in the allocator, set by any beat of that slot,
and cleared at grant, because the two marks often fall into different
contexts. The primitive is complete when both have arrived. The completion
closes the slot's open context one cycle after the beat that brought the
second mark. That cycle is free of new quads of the slot, because both ports
have finished it.

Slot life and the reference count
---------------------------------

A grant sets the slot's count to 1 (the arrival hold). Each context close
adds 1 in the cycle in which it closes. The arrival hold is dropped once the
primitive is complete and its planes are written. Each retire drops 1. A
count that reaches 0 frees the slot. The update itself is one cycle, so the
events of one cycle never wait for those of the last. The events reach it
through short pipelines that keep the 256-way slot match off the adder
path: full and eviction closes, end marks and completion closes one cycle
late, and a retire's reference two cycles after its transfer, through the
register copy of the wave's slot. Every close happens while the slot's
arrival hold is still held, so no count reaches 0 before its increments
land. The offer register takes a freed slot in the cycle after the update,
and a slot freed by a retire is offered again four cycles after the
retire's transfer.

.. list-table:: Events on one slot in one cycle
   :header-rows: 1

   * - event
     - change
     - how many per cycle
   * - context close (full, completion or eviction)
     - +1
     - up to two on one slot
   * - arrival hold dropped
     - -1
     - one
   * - retire of one of its waves
     - -1
     - one

The update is one cycle and takes every combination, from +2 to -2. A slot
is referenced by its arrival hold, by at most ``CONTEXTS + 1`` contexts, by
at most 14 queued waves and by at most 64 waves in flight, so even at a
``CONTEXTS`` of 16 the count never exceeds 96 and a 7-bit count suffices.

Planes written. The flag is set when every accepted beat of the slot up to
and including the one with ``setup_last`` has been written into its memory.
The setup path holds the last beat until no write buffer holds an earlier
beat of the same slot, so the write of the last beat is the moment at which
all are in. A flag set at acceptance would let a wave launch while its
planes still wait behind reads of their bank.

Launch
------

Closes bunch at full interleave. With ``CONTEXTS`` primitives sent
round-robin, all contexts can close within ``CONTEXTS / 2`` cycles, two per
cycle, while the launch port drains one wave per three cycles. The queue
therefore holds ``CONTEXTS - CONTEXTS / 6`` waves, rounded up: 9 at the
delivered ``CONTEXTS`` of 10, and at most 14 at 16. Waves leave in the order in which they closed. The head
waits for its slot's planes-written flag and for a free wave ID, and takes
the wave-map write in a cycle in which no read is accepted.

The beats reach the pins through a port slice of two registers, the port
register and a skid register. ``wave_ready`` arrives 490 ps into the cycle
at the east edge, so it drives only the slice, the wave-done event and the
waves counter. The beats behind the slice move on whenever the skid register
is empty, which is a registered condition, so the launch queue's pop and the
beat selects never wait for the port. A beat reaches the pins one cycle
later than it would without the slice, and the port still takes a beat in
every cycle in which ``wave_ready`` is high. A wave counts as in flight, and
as launched, when its last beat is taken at the pins.

Setup writes and banks
----------------------

A plane-equation beat is taken into a pin register at the west edge, passes
two pipeline stations along the bank row, and waits in its bank's one-entry
write buffer for a cycle in which the bank is not read. Reads always win and
keep their fixed latency. A buffer that has waited 16 cycles asks for a read
bubble, which the read path grants like a launch bubble, so a write
completes even when older waves read its bank in every cycle.

Read path
---------

.. list-table:: Read pipeline, request taken at cycle 0
   :header-rows: 1

   * - cycle
     - east end
     - along the bank row
   * - 0
     - request valid at the pins; the wave map takes the wave ID straight
       from the pins as its address
     -
   * - 1
     - map entry out; slot, masks and the in-flight bit registered
     -
   * - 2
     - address driven west; the view-constant macros take the constant index
     - banks take the address
   * - 3
     - constant component selected and registered
     - bank output registered at its bank, first stage of the bank mux
   * - 4
     - view selector
     - mid-row station
   * - 5
     - return register takes the data
     -
   * - 6
     - data valid at ``rdret_``
     -

A request taken at once therefore returns in 6 cycles. A request that meets
a bubble waits one cycle and returns in 7, within the bound of 7. Bubbles
are never back to back. They cost one accepted read per launched wave, per
APB constant access, and per starved setup write. At the peak of one wave
per eight cycles the read port accepts seven requests in eight cycles.

Clocks, resets and test
-----------------------

``clk`` enters at mid-height on the west edge, runs as a trunk to the
centre of the block and is distributed from there as a tree. The SRAM clock
pins hang on the register tree, not on a tree of their own, so that the
macros and the registers around them share their insertion delay.
``apb_clk`` serves only the APB slave near the west edge. The two domains
meet only in the APB handshake: a request level and an acknowledge level,
each through a two-flop synchronizer, the address and write data held
stable while the request is up, and the read data and error bit held while
the acknowledge is up. The slave ends an access on the acknowledge alone,
and the core in reset acknowledges every request with the error bit set.
A core reset that meets an answer already acknowledged keeps its read data
and raises only the error bit, so the slave takes either the whole answer
or an error.

Each domain has one reset synchronizer with two outputs. The first is
asserted asynchronously and released after two clock edges, and only gates
the domain's ready and valid outputs, so that no transfer completes at the
edge at which a reset arrives. The second passes three more flops, so it is
asserted and released on clock edges, and drives every synchronous reset
and acceptance enable of the domain. The three stages give the gate two
clock periods to cross the die from the west-edge reset pin to the east-edge
outputs (less their 490 ps budget) before the logic behind them is cleared,
where one period left only 402 ps for 530 um. A reset that arrives close to
a clock edge can then never clear only
some of a request's registers. Under ``test_mode`` the gate follows the
reset pin and the internal reset takes it at the next clock edge. The bypass
selects are kit cells, since synthesis otherwise merges them into the logic
that the resets drive, where holding ``test_mode`` at 0 no longer cuts the
raw reset. The internal reset takes its bypass ahead of its last flop, so
that a register drives its 30,000 loads. The synchronizers are not on scan
chains.

A core reset alone clears contexts, the launch queue, slots, wave IDs,
write buffers, the read pipeline and the core registers. It is asserted
together with the resets of the rasterizer, primitive setup and shader
cluster. An APB reset alone abandons the access in progress and leaves the
core running. An APB access that waits on a core in reset ends with
``apb_pslverr``.

Every register except those in the reset synchronizers is a scan flop
(``SDFHx*``). Flops are swapped after the floorplan and stitched by location
after the first placement into sixteen chains: fifteen in ``clk`` and one in
``apb_clk``. Once the clock tree is built, the flops of ``clk`` are chained
again in the tree's own order, depth first, and cut into fifteen chains of
equal length. The flops below one net two levels above their clock pins
follow each other by place, so that a shift runs between clock paths that
part at most two levels above the registers and needs no hold delay. A
shift between branches that part higher needs one or two delay cells,
because the derates act on both clock paths below the parting, and with
the chains in place order two thirds of the links were such shifts
(runs record closure-05). No chain ends on a synchronizer's first stage.
Clock gates are ``ICGx*`` cells with their test enable on ``scan_en``.

.. list-table:: Scan chains of route-05
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 13
     - ``clk``
     - 2,043
   * - 14
     - ``clk``
     - 2,031
   * - 15
     - ``apb_clk``
     - 86

Each ``SDFHx*`` stage drives its successor from ``QN``, so a chain inverts
once for each flop, less the inverters that the layout puts on its links.
The scan shift check flushes every chain of the final netlist.

Sizes
-----

.. list-table:: Area
   :header-rows: 1

   * - part
     - count
     - area (um2)
   * - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 24
     - 33,707
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 8
     - 2,889
   * - ``fakeram7_64x28`` (14.63 x 6.0 um)
     - 1
     - 88
   * - registers, scan flops at 0.36 um2 (estimate)
     - about 30,000
     - about 11,000
   * - logic, clock gates and buffers (estimate)
     -
     - about 5,000
   * - total
     -
     - about 52,700

At a starting utilization of 56% the core needs about 94,000 um2, or about
530 x 177 um at 3:1. ``CONTEXTS`` was planned at 12. The first complete
synthesis gave 84,520 cells at 12, 81,890 at 10 and 76,696 at 9 (runs record
of synthesis, commit bd337a8), so the block is built with ``CONTEXTS`` = 10,
the value nearest the planned 80,000 cells.

Floorplan
---------

The 24 ``fakeram_256x128`` stand in one row along the north edge, banks 0
to 7 from west to east, three macros a bank. Their pins are all on one
side, so they are placed in mirrored pairs, each pair's pin edges facing a
channel of about 10 um. The 24 macros are 401 um wide and the twelve
channels 120 um, which sets the core width of about 530 um. Below the row
lies a standard-cell band about 90 um tall.

Outline. The outline was fixed at RTL freeze from the netlist of commit
2340a2f and does not move with later netlists. That netlist holds
36,685 um2 of macros and 16,921 um2 of cells counted as scan flops, so
53,606 um2 in all. At 56% this needs a core of 95,725 um2. The die width is
529.952 um (see the reserved tracks below) and the core stands 1.08 um
inside the die on every side, so the core is 527.792 um wide and needs
181.37 um of height, rounded up to 672 rows of 0.27 um (181.44 um). The die
is therefore 529.952 x 183.600 um (97,299 um2, aspect 2.89). The layout
settings give these two figures, and the utilization script holds the
floorplan of every later netlist to 56% within one point.

The quad input, the packer and the context array sit in the west half of
the band, with the allocator and setup write next to them. The launch, the
wave map, the read control, the view-constant macros (two rows of four
near the south edge) and the return registers sit in the east third. The
view-constant rows stand 4.32 um off the core's south edge and their pin
channels are 14 um wide, since with the rows on the edge the lower macros'
pins could escape only northwards and the channel's mouth overflowed. The
long buses run east-west on M4 and M6 over and along the bank row. The
channels and vertical hops use M3, M5 and the two free tracks in three of M7.

Placement and clock gates. Global placement makes room where the global
routes' demand exceeds 0.85 of their capacity, for the clock tree and hold
buffers that come later. The retire unit's registers that take
``wave_ready`` and ``retire_wave`` are fenced 125 um from the east edge,
level with those pins, since the unit also feeds the slot allocator at the
west end and the placer can draw it half-way there (runs record
closure-07). Before the clock tree is built, each clock gate
is fixed on the free 5.4 um square nearest the centre of its registers,
one gate to a square: left free, the tree builder moved the context
array's 176 position gates to two spots, since their registers span the
array's bit slices, and the root nets crowded the routes there (runs
record closure-04).

Pins. The rasterizer, setup, APB, clock, reset and test pins are on the west
edge, and every shader-cluster port on the east edge, on M4 and M6.

Reserved tracks. Every third M7 track, counted from the die's west edge
(track index divisible by three on the 64 nm grid that starts at 16 nm),
belongs to the top level's L2 return bus and carries no shape of this
block. The flow blocks those tracks before routing, and a project script
shows that they are clear. The reserved tracks stand at
``x = 0.016 + 0.192 k`` um. When the top level mirrors the block, track
``x`` goes to ``W - x``, so the set is the same only if the die width ``W``
is ``0.032 + 0.192 n`` um. The die is therefore 529.952 um wide
(``n`` = 2760).

Power grid
----------

Cells take power from M1 and M2 rails, joined by M5 and M6 straps and an M8
and M9 mesh. Via stacks through M7 stand only between reserved tracks, on
minimum-width M7 landings. The supply pins are on M9. The SRAMs get macro
grids on their VDD and VSS pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - one pair of VDD and VSS every (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 (a rail at every row edge)
   * - M5
     - vertical
     - 0.12
     - 1.71 (three gcells of the global router)
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M8
     - horizontal, over M6 straps of the same net
     - 1.6
     - 10.8
   * - M9 (the supply pins)
     - vertical
     - 1.6
     - 10.8

A stack from M6 to M8 stands every 0.96 um along each M8 strap, on the
first free track of every fifth group of three M7 tracks. Most of the block's
drop arises along the rails between two M5 straps of one net, so the M5
pitch sets it: the estimates of runs record grid-01 gave 2.6% with M5 every
5.4 um and 1.0% with M5 every 1.8 um. The pitch is now 1.71 um, three of
the global router's 0.57 um gcells, with each VSS and VDD pair (0.312 um)
inside one gcell: at 1.8 um the pairs drifted across the gcells, and the
gcell edges that split a pair were those that overflowed (runs record
closure-04).

Of the 3% static drop allowed per rail, the block takes at most half at its
M9 pins, and leaves the rest to the top level's grid, since the drops of the
two levels add. The SRAM powers used are 1.5 mW per ``fakeram_256x128``,
0.8 mW per ``fakeram7_128x64`` and 0.3 mW for the wave map, 42.7 mW in all,
each counted as active.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - input, output delay (ps)
   * - rasterizer quads
     - ``quad0_*``, ``quad1_*``
     - west
     - 360, 360
   * - primitive setup
     - ``setup_*``, ``alloc_*``
     - west
     - 400, 400
   * - configuration
     - ``apb_p*``
     - west
     - 4,000, 4,000 on ``apb_clk``
   * - read requests and retire
     - ``rdreq_*``, ``retire_*``
     - east
     - 450, 450
   * - wave launch and read return
     - ``wave_*``, ``rdret_*``
     - east
     - 490, 490
   * - scan
     - ``scan_in*``, ``scan_out*``
     - west
     - 3,000 in ``shift``

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. The
wave map takes its address straight from the ``rdreq_wave`` pins, so that
path has 442 ps less the macro's 50 ps setup time.

Verification
------------

The testbench is written from the interface page and checks every port
against a reference model; its runs and the findings that each covers are
listed in the testbench guide and in the design review table. Two Murphi
models check the slot and wave protocol before and alongside the RTL; the
model guide says what they cover and leave out.

RTL freeze
----------

The RTL is frozen at commit 2340a2f. The last changes before the freeze came
from the first whole sign-off run and the routes that followed it (the
reset bypass, the launch data clock gate and the launch queue's count; see
the runs records signoff-01 and synth-02). A later change to the RTL needs
a reason from a report, a review or a failing test, and goes through the
same review as the plan.

Three changes followed the review of the closure (design review C1 and C4,
runs record closure-02). The close queue and the packer read their 11-entry
arrays by comparison, so no index leaves its array. The free-slot counts are
trees of full adders in three registered steps, so that the RTL match proves
every compare point. The launch port has the slice described under Launch,
since the wave_ready paths missed setup after the clock tree.

Three repairs followed from failing cases at the ports and against the
crossing rule (design review F1 to F3, runs record closure-07): a standing
``alloc_`` offer stays until it is taken under ``ALLOC_HOLD``, the APB slave
ends an access on the acknowledge alone, and a core reset keeps the read
data of an acknowledged answer. The layout was built again from that RTL.
