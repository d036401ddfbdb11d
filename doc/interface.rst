Laon-WPK interface
==================

Laon-WPK packs the quads of one primitive, from up to four views, into
64-lane waves for one shader cluster. This page gives everything that can
be seen at its ports and registers, so that you can drive the block and
check it without reading the RTL. Bit fields are little-endian: ``[a:b]``
counts from bit 0 of the named signal. All times are in cycles of the
clock that the interface uses.

Clocks and transfers
--------------------

Every interface but APB runs on ``clk`` (892 ps). APB runs on ``apb_clk``
(10 ns), which is asynchronous to ``clk``.

A valid/ready transfer happens at a rising edge of ``clk`` at which both
``valid`` and ``ready`` are 1. The sender must hold ``valid`` and its data
until the transfer. Every ``ready`` and ``valid`` output of the block comes
straight from a register, gated only by the reset of its own domain, so it
never depends on an input in the same cycle. ``rdret_`` has no ready: the
cluster always accepts a read return.

Ports
-----

The parameter ``CONTEXTS`` sets how many primitives may interleave at full
rate. It is 10 in the delivered block.

.. list-table:: West edge
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``quad0_valid``, ``quad1_valid``
     - in
     - 1
     - quad beat valid
   * - ``quad0_ready``, ``quad1_ready``
     - out
     - 1
     - quad beat accepted
   * - ``quad0_data``, ``quad1_data``
     - in
     - 64
     - quad beat (see `Quad beat`_)
   * - ``alloc_valid``
     - out
     - 1
     - a free slot is offered
   * - ``alloc_slot``
     - out
     - 8
     - the offered slot
   * - ``alloc_ready``
     - in
     - 1
     - primitive setup takes the slot
   * - ``setup_valid``
     - in
     - 1
     - plane-equation beat valid
   * - ``setup_ready``
     - out
     - 1
     - plane-equation beat accepted
   * - ``setup_slot``
     - in
     - 8
     - slot written
   * - ``setup_attr``
     - in
     - 3
     - attribute written (0 to 7)
   * - ``setup_last``
     - in
     - 1
     - last beat of this slot
   * - ``setup_data``
     - in
     - 384
     - plane equations of one attribute (see `Plane-equation beat`_)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_paddr``
     - in
     - 14
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - APB read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

.. list-table:: East edge
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``wave_valid``
     - out
     - 1
     - wave beat valid
   * - ``wave_ready``
     - in
     - 1
     - wave beat accepted
   * - ``wave_data``
     - out
     - 256
     - wave beat (see `Wave launch`_)
   * - ``wave_first``, ``wave_last``
     - out
     - 1
     - first and last beat of a wave
   * - ``rdreq_valid``
     - in
     - 1
     - read request valid
   * - ``rdreq_ready``
     - out
     - 1
     - read request accepted
   * - ``rdreq_wave``
     - in
     - 6
     - wave ID read
   * - ``rdreq_kind``
     - in
     - 1
     - 0 attribute, 1 view constant
   * - ``rdreq_index``
     - in
     - 7
     - attribute (``[2:0]``, upper bits 0) or constant index
   * - ``rdreq_comp``
     - in
     - 2
     - constant component (x, y, z, w)
   * - ``rdreq_group``
     - in
     - 2
     - quad group: quads ``4*group`` to ``4*group+3``
   * - ``rdreq_views``
     - in
     - 8
     - view of each quad of the group, 2 bits each, quad 0 of the group in ``[1:0]``
   * - ``rdret_valid``
     - out
     - 1
     - read data valid
   * - ``rdret_data``
     - out
     - 512
     - read data
   * - ``rdret_wave``, ``rdret_kind``, ``rdret_group``
     - out
     - 6, 1, 2
     - the request's fields, returned with its data
   * - ``rdret_error``
     - out
     - 1
     - the request named a wave not in flight, or a view outside the wave
   * - ``retire_valid``
     - in
     - 1
     - wave retire valid
   * - ``retire_ready``
     - out
     - 1
     - wave retire accepted
   * - ``retire_wave``
     - in
     - 6
     - wave ID retired

Primitive life
--------------

A primitive is handled under an attribute slot (0 to 255), in this order:

1. The block offers a free slot on ``alloc_``. Primitive setup takes it.
   At that transfer the slot's reference count becomes 1 (the arrival
   hold), its two end marks and its planes-written flag are cleared.
2. Primitive setup writes the slot's plane equations on ``setup_``, one beat
   per attribute, in any order. Every granted slot gets at least one beat,
   and its last beat has ``setup_last`` set. A primitive that uses no
   attribute still sends one beat with ``setup_last`` (any attribute, any
   data). Without it the slot's waves never launch.
3. The rasterizer sends the primitive's quads on both quad ports, in any
   mix, each port ending with exactly one beat that carries the end mark.
   A primitive with no quads still sends both end marks, on empty beats.
4. The block packs the quads into waves. Each closed wave adds 1 to the
   slot's count.
5. When both end marks have arrived and the planes are written, the arrival
   hold is dropped (count minus 1), in the same count update as the
   completion close of the slot's last context, or later, never before it.
6. The cluster reads the wave's planes and view constants, and then retires
   it (count minus 1).
7. When the count reaches 0 the slot is free. It is offered again from the
   second cycle after the update that freed it.

Quad beat
---------

.. list-table:: ``quad0_data`` and ``quad1_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[15:0]``
     - coverage
     - 4x sample coverage: bit ``4*p+s`` is sample ``s`` of pixel ``p`` (pixel 0 top left, 1 top right, 2 bottom left, 3 bottom right)
   * - ``[29:16]``
     - x
     - quad column (pixel x divided by 2)
   * - ``[43:30]``
     - y
     - quad row (pixel y divided by 2)
   * - ``[45:44]``
     - view
     - view index: 0 left eye, 1 right eye, 2 left foveal inset, 3 right foveal inset
   * - ``[53:46]``
     - slot
     - attribute slot of the primitive
   * - ``[54]``
     - end
     - end mark: last beat of this primitive on this port
   * - ``[63:55]``
     - reserved
     - must be 0; a beat with any bit set here is taken, sets ``ERROR.QUAD_FORMAT`` and is otherwise handled as if the bits were 0

A beat with coverage 0 is empty: it fills no lane, never opens or evicts a
context, and is used only to carry an end mark. An empty beat without an end
mark for a granted slot is taken and has no effect.

A beat whose slot is not granted, or whose port has already delivered that
slot's end mark, is taken, dropped and sets ``ERROR.QUAD_SLOT``. A quad beat
taken in the same cycle as its slot's ``alloc_`` transfer counts as granted.

Packing rules
~~~~~~~~~~~~~

The block has ``CONTEXTS + 1`` wave-assembly contexts. A context is free,
open (collecting quads of one slot) or closed (waiting to be copied into the
launch queue). Each slot has at most one open context at a time.

* Within one cycle, the beat of port 0 is handled before that of port 1.
  Lanes are filled in order of placement: quad position ``n`` of a wave is
  the ``n``-th quad placed in it, and its pixels are lanes ``4n`` to
  ``4n+3``. Each port's quads of one slot are placed in the order of that
  port, but a quad that waits for a context can be overtaken by a later quad
  of the same slot on the other port, so the two ports' quads may
  interleave in another order than that of their arrival.
* A non-empty quad goes to its slot's open context. If there is none, a
  free context is opened for the slot.
* A context closes when its sixteenth quad arrives (reason full), when its
  primitive completes (reason completion), or when it is evicted (reason
  eviction). Completion closes the slot's open context one cycle after the
  beat that brought the second end mark.
* Two quads of one slot in one cycle go to one context, or, when the first
  fills it, the second opens a new one. Both are taken in that cycle if a
  free context exists.
* A quad that finds no open context for its slot and no free context waits
  on its port, and so does every later beat of that port. If no context is
  closed or closing in that cycle either, the least recently written open
  context is evicted, closed as a partial wave, and the quad is placed in a
  later cycle. A context that takes a quad in that cycle is never the
  victim, and port 1's write counts as later than port 0's. At most one
  context is evicted per cycle, and never in a cycle in which another
  context closes, so a wave has exactly one close reason.
* While port 0 waits for a context, port 1's beat is still handled if it
  needs none.
* A closed context is copied into the launch queue in the cycle after it
  closes and is free again in that cycle. At most two contexts are copied
  per cycle; a third, and any context that finds the launch queue full,
  stays closed until there is room.
* Contexts that close in one cycle are queued in this order: completion
  closes (port 0's beat first), then the context filled by port 0, then the
  one filled by port 1.

Throughput. Both quad ports take a beat in every cycle (two quads per
clock, one wave per eight cycles) while these conditions hold:

* At most ``CONTEXTS`` primitives are interleaved. A primitive counts from
  its first quad beat until the third cycle after its last beat is taken.
* Each primitive's ``setup_last`` beat is taken before its first wave
  reaches the head of the launch queue, since that wave waits there for its
  planes.
* ``wave_ready`` and ``retire_`` keep pace.

The spare context is what lets a primitive whose quads straddle a wave
boundary open its next context while all the others are open.

Plane-equation beat
-------------------

One beat carries the plane equations of one attribute of one slot: 384 bits,
three FP32 coefficients (a, b, c, so that the value at pixel centre (x, y) is
a*x + b*y + c) for each of the four components.

.. list-table:: ``setup_data``
   :header-rows: 1

   * - bits
     - field
   * - ``[95:0]``
     - component x: a ``[31:0]``, b ``[63:32]``, c ``[95:64]``
   * - ``[191:96]``
     - component y
   * - ``[287:192]``
     - component z
   * - ``[383:288]``
     - component w

The block stores the 384 bits as given and returns them unchanged on an
attribute read; it does no arithmetic on them.

* A beat for a slot that is not granted, or that arrives after that slot's
  ``setup_last`` beat, is taken, dropped and sets ``ERROR.SETUP_SLOT``.
* A second beat for the same slot and attribute overwrites the first.
* The slot's planes-written flag is set once every accepted beat of the
  slot, up to and including the ``setup_last`` beat, has been written into
  its memory. A wave of the slot is not launched before that.
* Writes wait for cycles in which their bank is not read. A write that has
  been kept out by reads for 16 cycles makes the block hold ``rdreq_ready``
  low for one cycle (see `Read request`_), so a write leaves its bank's
  buffer within 20 cycles of entering it, even when reads hit its bank in
  every cycle. A beat enters the buffer three or four cycles after it is
  taken, once the bank's earlier beat has been written.
* Beats for different attributes are taken at one per cycle, except the
  beat after a ``setup_last`` beat, which is taken once every earlier beat
  of that slot has been written. Beats for one attribute, after the first
  two, follow the write of the one before.
* The slot checks are made when a beat leaves the pin register, so a beat
  taken in the same cycle as its slot's ``alloc_`` transfer counts as
  granted.

Wave launch
-----------

A wave leaves in three beats on ``wave_``: ``wave_first`` marks beat 0 and
``wave_last`` beat 2. Waves leave in the order in which their contexts
closed. The wave at the head of the launch queue waits for its slot's
planes-written flag, for a free wave ID and for ``CONTROL.LAUNCH_HOLD`` to be
0; the waves behind it wait too. Once beat 0 has been offered, the three
beats follow as fast as ``wave_ready`` allows, and ``wave_valid`` never drops
before the transfer of the beat offered.

The 768 bits of a wave are sent as beat ``b`` = bits ``[256*b+255:256*b]``:

.. list-table:: Wave image
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - wave ID (0 to 63)
   * - ``[13:6]``
     - slot
   * - ``[29:14]``
     - quad valid mask: bit ``n`` set if quad position ``n`` holds a quad
   * - ``[31:30]``
     - close reason: 0 full, 1 eviction, 2 completion (3 is never sent)
   * - ``[46*n+77:46*n+32]``
     - quad position ``n`` (0 to 15): x ``[13:0]``, y ``[27:14]``, coverage
       ``[43:28]``, view ``[45:44]``, each as in the quad beat; all zero if
       the position holds no quad

The wave ID is taken from the 64 free IDs when the wave is offered. The wave
is in flight from the transfer of its last beat until its retire is taken.
A read or retire taken at the edge of the last beat's transfer finds the
wave not yet in flight.

Read request
------------

A read names a wave in flight. It is taken at a transfer on ``rdreq_``.

``rdreq_ready`` is 1 in every cycle except:

* at most one cycle per launched wave, in which the wave map is written;
* at most one cycle per APB access to the view-constant store, and two for
  a constant write while constant reads keep its macro busy at other
  addresses (the write first reads the word that holds the partner
  component);
* at most one cycle for a plane-equation write that has waited 16 cycles;
* while ``rst_n`` is asserted and until the core reset has ended.

One bubble serves every reason that is pending at the time. ``rdreq_ready``
is never 0 for two cycles in a row outside reset, so a request waits at most
one cycle. Two kinds of read are served:

* Attribute read (``rdreq_kind`` 0): returns the 384 bits that were written
  for attribute ``rdreq_index[2:0]`` of the wave's slot in ``rdret_data[383:0]``;
  ``rdret_data[511:384]`` is 0. ``rdreq_comp``, ``rdreq_group`` and
  ``rdreq_views`` are returned or ignored.
* View-constant read (``rdreq_kind`` 1): returns component ``rdreq_comp`` of
  constant ``rdreq_index`` for sixteen lanes. Lane ``l`` (0 to 15, lanes
  ``4j`` to ``4j+3`` belong to quad ``j`` of the group) gets
  ``rdret_data[32*l+31:32*l]`` = the constant of view ``rdreq_views[2j+1:2j]``.
  Lanes of a quad position that holds no quad in the wave return 0.

A request whose wave is not in flight returns a beat with all data 0 and
``rdret_error`` 1, sets ``ERROR.READ_WAVE`` and changes nothing else. A
constant read that names, for a quad that the wave holds, a view that no quad
of the wave has, returns 0 in that quad's lanes, sets ``rdret_error`` and
``ERROR.READ_VIEW``. A read of a wave not in flight sets only
``ERROR.READ_WAVE``. Attribute reads ignore ``rdreq_index[6:3]``. The planes of an attribute that was never written for
the slot are unknown.

Read return
-----------

A request taken at the edge that ends cycle ``c`` returns its data with
``rdret_valid`` in cycle ``c+6``, with ``rdret_wave``, ``rdret_kind`` and
``rdret_group`` equal to the request's. Returns come in request order, one
per cycle at most. Read latency counts from the first cycle in which a
request is valid at the pins to the cycle in which its data is valid at the
pins: 6 cycles for a request taken at once, 7 for one that meets a bubble.
``rdret_data`` and its sideband keep their last values while ``rdret_valid``
is 0.

Wave retire
-----------

A retire is taken at a transfer on ``retire_``; ``retire_ready`` is 1 in
every cycle outside reset. It frees the wave ID at once, so the ID can be
given to a new wave from the next cycle, and drops one reference from the
wave's slot in the count update two edges after the transfer.
A retire of a wave not in flight changes nothing and sets
``ERROR.RETIRE_WAVE``.

The cluster must retire a wave only after all its reads have returned, and
may read only waves in flight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads for one context in one cycle
     - port 0's quad takes the lower position
   * - a context filled by two quads of one cycle
     - both placed; it closes full; the slot's next quad opens a new context
   * - port 0's quad fills a context and port 1's quad is of the same slot
     - port 1's quad opens a new context in the same cycle (the spare)
   * - end marks of both ports in one cycle, or the second mark on a quad that
       fills its context
     - the primitive completes; a context still open for it closes one cycle
       later with reason completion
   * - closes, completion and a retire on one slot in one cycle
     - all are counted in that cycle's update (from +2 to -2)
   * - read of a bank against a setup write to it
     - the read wins and keeps its latency; the write waits (at most 16 cycles
       before it forces a bubble)
   * - read against a launch write of the wave map
     - the map write takes a cycle with ``rdreq_ready`` low
   * - a read and a retire of different waves in one cycle
     - both taken; the read uses the wave map, the retire a register copy
   * - a read and a retire of the same wave in one cycle
     - both taken; the read is served as in flight (the cluster must not do this)
   * - retire that frees a slot, and a grant in the same cycle
     - the retire's reference is dropped in the update two edges after its
       transfer, and the freed slot is offered from the second cycle after that
       update
   * - APB constant write against a constant read of the same constant
     - the write takes a bubble cycle; a read taken before the bubble returns
       the old value, a read taken after it the new one
   * - APB access while the core is in reset
     - ends with ``apb_pslverr`` 1 and has no effect; one whose setup phase
       falls less than one ``apb_clk`` cycle before ``rst_n`` rises may
       instead end normally and take effect

Registers
---------

APB (AMBA 3 APB): a transfer ends in the cycle with ``apb_psel``,
``apb_penable`` and ``apb_pready`` all 1. ``apb_pready`` is 0 while the access
is carried into ``clk`` and back; an access ends within eight ``apb_clk``
cycles of its setup phase. The slave answers an unmapped address itself, and
an access to a mapped address while it sees the core in reset ends with
``apb_pslverr`` 1 without reaching the core. Addresses
are byte addresses of 32-bit words; ``apb_paddr[1:0]`` is ignored. An
unmapped address reads 0, ignores writes and ends with ``apb_pslverr`` 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``[7:0]`` ``CONTEXTS``, ``[15:8]`` launch queue depth, ``[23:16]`` 0x57 (ASCII W)
   * - ``0x004``
     - ``CONTROL``
     - RW, reset 0
     - ``[0]`` ``LAUNCH_HOLD``: no wave leaves the launch queue while 1, and at most one wave already on its way to the port may still be offered; ``[1]`` ``ALLOC_HOLD``: no new slot is offered while 1 (an offer already on ``alloc_`` stays until it is taken)
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[8:0]`` free slots (0 to 256), ``[15:9]`` waves holding an ID (0 to 64), ``[20:16]`` open or closed contexts, ``[25:21]`` waves in the launch queue, ``[31]`` idle: all four at rest (256, 0, 0, 0)
   * - ``0x00C``
     - ``ERROR``
     - W1C, reset 0
     - ``[0]`` ``QUAD_SLOT``, ``[1]`` ``QUAD_FORMAT``, ``[2]`` ``SETUP_SLOT``, ``[3]`` ``READ_WAVE``, ``[4]`` ``READ_VIEW``, ``[5]`` ``RETIRE_WAVE``
   * - ``0x010``
     - ``QUADS``
     - RO, a write clears
     - non-empty quads placed
   * - ``0x014``
     - ``WAVES``
     - RO, a write clears
     - waves launched (last beat taken)
   * - ``0x018``
     - ``EVICTIONS``
     - RO, a write clears
     - contexts closed by eviction
   * - ``0x01C``
     - ``READS``
     - RO, a write clears
     - read requests taken
   * - ``0x2000`` to ``0x3FFC``
     - view constants
     - RW
     - view ``paddr[12:11]``, constant ``paddr[10:4]``, component ``paddr[3:2]``: one FP32 value

Bits that the table does not list read 0 and ignore writes. Writes to
``ID`` and ``STATUS`` are ignored and end normally. The counters
are 32 bits and wrap; a write clears a counter, and an event in the same
cycle still counts. An ``ERROR`` bit whose event comes in the same cycle as
its clear stays set. ``STATUS``, ``ERROR`` and the counters are
read from ``clk`` registers, so a value is at most a few cycles old. A
view-constant access takes one read bubble on ``rdreq_``. View-constant
contents are unknown after power-up and are not changed by either reset.

Resets
------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a synchronizer of two ``clk`` or ``apb_clk`` cycles. Under
``test_mode`` the synchronizers are bypassed: the ready and valid outputs
follow the reset pin at once, and the internal state is reset from the
next clock edge.

Every ready and valid output of a domain is forced to 0 as soon as its reset
is asserted, without waiting for a clock edge, so no transfer completes at
or after the edge at which a reset arrives. In the layout this takes at most
two periods of the domain's clock, less the port's output budget. Hold
``rst_n`` asserted over at least two rising edges of ``clk``, and
``apb_rst_n`` over at least two of ``apb_clk``. Internal state is then
cleared from the fourth clock edge after the reset arrives, so no transfer
is taken by logic that is already in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_n`` alone
     - contexts, the launch queue, all slots (free, counts 0, marks and flags
       cleared), wave IDs (all free), the read pipeline, write buffers,
       ``CONTROL``, ``ERROR`` and the counters. A wave cut part way is not
       finished. An APB access that waits on the core ends with
       ``apb_pslverr`` 1. A view-constant write that so ends may or may not
       have been written.
     - plane equations and view constants in the memories
   * - ``apb_rst_n`` alone
     - the APB slave; an access in progress is abandoned
     - all core state and traffic; a core write that the slave had already
       handed over completes
   * - both
     - everything above
     -

``rst_n`` is asserted together with the resets of the rasterizer, primitive
setup and shader cluster, which share ``clk``: the cluster's waves are lost
with it.

At power-up both resets are asserted with both clocks running, and
``rst_n`` stays asserted until ``apb_rst_n`` has been asserted for at least
four ``apb_clk`` edges (40 ns at 100 MHz). The APB slave's request to the
core is then known before the core leaves reset.

After a reset ends:

* ``rst_n``: the ready outputs of ``quad0_``, ``quad1_``, ``setup_``,
  ``rdreq_`` and ``retire_``, and ``alloc_valid``, rise at most six ``clk``
  edges after ``rst_n`` rises. A transfer offered in the first cycle in
  which a ready is 1 is taken. A read or retire then names a wave that is
  not in flight. An APB access that starts within four ``apb_clk`` cycles
  after ``rst_n`` rises may end either with ``apb_pslverr`` 1 and no
  effect, or normally.
* ``apb_rst_n``: an access that starts at the fourth ``apb_clk`` edge after
  ``apb_rst_n`` rises, or later, is served normally.

Test
----

``test_mode`` 1 bypasses both reset synchronizers (see `Resets`_), so the
tester controls both resets directly. ``scan_en`` 1 shifts the sixteen chains
``scan_in[i]`` to ``scan_out[i]``. The chain order and lengths are given in
the plan. In functional use both are held at 0.
