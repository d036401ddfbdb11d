closure-07: layout of the slot offer and APB handshake repairs
==============================================================

Commit 62ef3cd changed three small pieces of RTL after the freeze: the
standing ``alloc_`` offer under ``ALLOC_HOLD``, the APB slave's end of an
access, and the core registers' read data during a reset. The layout was
built again from that RTL. The same flow on release 1.2's RTL gave release
1.2's figures again (route stage +35.7 ps, overflow 0 at every global
route), while the new RTL gave a layout that
failed at once (run exp-relayout)::

    place: setup worst slack -13.9 ps, total ...
    route: first global route overflow 10
    route: global route overflow 8
    route: setup worst slack -6.9 ps, total -18.2 ps

All runs below are route stages on the RTL of 62ef3cd, alone or two at a
time on the machine with 8 threads each; the power figures come from
sign-off's power check (``signoff run --only power``) on the run's final
layout.

The retire unit
---------------

The worst paths ran from ``wave_ready`` and ``retire_wave`` into the retire
unit's in-flight bits and stage registers, whose clocks arrived 79 ps before
the ports' reference. The placer had put the unit half-way to the slot
allocator: its cells' centre moved from x = 386 um in release 1.2 to
x = 184 um, and the 64 in-flight bits from 411 um to 227 um, 300 um from
the ``wave_ready`` pin. The unit stands between the east ports and the
allocator, and with only wire length to go by the first placement can
fall either way.

A fence 125 um from the east edge now holds the registers that take the
ports (in-flight bits, free IDs, stage registers, ready). A fence around
the whole unit (exp-fence-unit) overflowed inside itself, since the
register copy of the slots and its 64-way read crowd a small box, and a
wider one (exp-fence-wide) ended at +18.2 ps with an overflow of 5. The
register copy and the release registers are
left free. The remaining overflow, a few global cells at the packer's east
side (x = 200 to 216 um), went with a routability target of 0.85 instead
of 0.9 (exp-route85).

The clock tree and power
------------------------

exp-fence-unit read 175.87 mW at TT and exp-route85 177.04 mW, against the
goal of 175.7 mW (exp-fence-unit's run also failed one pin's slew, 0.329 ns
against 0.32 ns). The instance table put the difference in the clock tree:
2,654 tree cells and 7.10 mW, then 3,017 cells and 8.35 mW. The tree
builder keeps back about 49 ps of ``-max_skew`` for what routing adds
(``CTS-0911``), so with the limit at 30 ps it balanced to no skew at all.
How many delay buffers that takes depends on the placement: 1,969 on
release 1.2's, 2,601 to 3,410 on the new RTL's, with up to 15 levels
against 10. At 45 ps the builder made 1,978 buffers and 10 levels on
exp-route85's placement (exp-skew45), and the clock report still holds
every SRAM clock pin within 30 ps of the register mean (-18.6 to -0.1 ps
at SS). route-12 reads 175.09 mW, of which the tree takes 2,027 cells and
6.43 mW.

The wave map's port paths
-------------------------

exp-skew45 ended at +1.2 ps, from ``rdreq_wave`` into the wave-map SRAM's
address. That path starts at the budget's reference register and ends at
the SRAM's early clock, and it carries the hold padding for the SRAM's
50 ps hold at FF, which costs two to three times its FF delay at SS. Two
changes went in:

* A last setup repair of only the failing paths' cells, on the extracted
  wires, with a 30 ps margin (tools hook ``-few_cells``). The flow's own
  repair weighs every cell's area against the period and stopped at
  +1.0 ps; the last repair resized 16 cells and reached +17.7 ps, but the
  hold repair after it padded the same paths again.
* On the extracted wires the hold repair now keeps the constraints' 8 ps
  at the SRAM clock pins. The extra 8 ps there was set because the SRAM
  inputs read shorter once the routes are extracted, which no longer holds
  after extraction, and it made each last repair pad back what the route
  stage had taken off.

Raising the flow's setup margin to 30 ps instead made every repair resize
more cells and ended worse (exp-margin30 +0.2 ps, exp-route-margin30
+2.5 ps).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route setup (ps)
     - hold (ps)
     - overflow
     - tree cells
     - power (mW)
   * - exp-relayout
     - release 1.2's flow
     - -6.9
     - 5.1
     - 10
     - 3,410
     -
   * - exp-fence-unit
     - whole retire unit fenced, 32 x 16.2 um
     - +22.6
     - 5.4
     - 9
     - 2,601
     - 175.87
   * - exp-fence-wide
     - the same, 48 x 21.6 um
     - +18.2
     - 5.2
     - 5
     -
     -
   * - exp-fence-regs
     - port registers fenced, 24 x 10.8 um
     - +9.6
     - 6.1
     - 1
     - 2,688
     -
   * - exp-route85
     - and routability target 0.85
     - +14.9
     - 5.4
     - 0
     - 2,965
     - 177.04
   * - exp-margin30
     - and setup margin 30 ps in every repair
     - +0.2
     - 5.6
     - 1
     - 2,713
     -
   * - exp-route-margin30
     - exp-route85 with 30 ps in the route stage's repairs
     - +2.5
     - 5.3
     - 0
     - 2,965
     -
   * - exp-skew45
     - exp-route85 with tree skew limit 45 ps
     - +1.2
     - 5.9
     - 0
     - 1,978
     -
   * - exp-route85-last
     - exp-route85 with the last repair and extracted-wire hold
     - +20.6
     - 5.4
     - 0
     - 2,965
     -
   * - route-12
     - exp-skew45 with the last repair and extracted-wire hold
     - +20.8
     - 5.9
     - 0
     - 1,978
     - 175.09

route-12 is commit dfcc26c's layout; a full ``make finish`` of that commit
repeated its routed DEF and SPEF bit for bit.

Figures of route-12
-------------------

Sign-off's timing checks on route-12 read the wave map's port path lower
than the flow, as they read the port paths before (their budget reference
is another register): setup +13.3 ps at func SS from ``rdreq_wave[3]`` into
the wave-map SRAM (flow +20.8 ps), hold +3.8 ps at FF, electrical 13 of 13.
That misses the project's setup goal of at least +25.2 ps, set against
route-10, by 11.9 ps. The three attempts above on this layout (the retire
fence and routability, larger repair margins, the last repair with
extracted-wire hold) left the wave map's setup and hold margins used up
together, and the goal stands in ``signoff/pending`` with this figure.

The placement's own hold reads -0.2 ps on SRAM write-data inputs, timed
with ideal clocks before the tree exists; the flow repairs hold from the
clock tree stage on (+5.8 ps there, +5.9 ps after routing). The flow gate
judges it, and it stands in ``signoff/pending`` as
``flow_place_hold_slack``.

Not checked here: the experiments' drop, DRC and LVS, and the power of the
runs without a figure above. The whole sign-off of the result is runs
record signoff-13.
