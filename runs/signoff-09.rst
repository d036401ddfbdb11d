signoff-09: the release bars on commit bc8bdfd
==============================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a clean clone of
commit bc8bdfd (the commit that recorded signoff-08), with ``build/`` a
link to an empty folder on a machine with nothing else built. It was the
first run of the sign-off command with the release bars, in which nothing
may be open. The clone's tracked files were unchanged at the end.

Times on this machine, from the make log and the files' times: the flow
from synthesis to GDS 3 min 34 s (18:16:10 to 18:19:44), the own checks
7 min 54 s, the sign-off command 4,680 s, 90 min 8 s in all. The final DEF
has the SHA-256 89a1c611... of route-08 and signoff-08.

Result
------

The flow printed the figures of route-08 (clock tree stage setup +9.8 ps,
hold +6.3 ps; route stage setup +18.2 ps, hold +8.3 ps, router violations
0, unrouted nets 0), and the own checks closed with ``signoff: own checks
failed: none``. The command ended::

    PASS  exceptions   3 of 3 items passed, 4229 s
    PASS  clocks       16 of 16 items passed, 4230 s
    PASS  constrained  19 of 19 items passed, 4230 s
    PASS  sdc          21 of 21 items passed, 4231 s
    PASS  routing      6 of 6 items passed, 4680 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS wpk: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: own checks failed: none; the command exited with 0

Every check that signoff-08 passed passed again with the same items, and
the record check compared 15 figures with ``runs/signoff.csv`` (written by
signoff-08) and found each equal: setup slack +20.3 ps (func SS), hold
slack +8.1 ps (FF), 174.2 mW, 87,295 synthesized cells, 1.84 m of wire,
135,094 timed endpoints, 8,684 excepted endpoints. The drop was 1.06% on
VDD and 0.83% on VSS, and DRC ran on the same 202 of 1,007 windows.

Hand-off
--------

``make handoff RUN=release-1.0`` then ran in the same clone on this layout
(4 min 13 s, beside the command's constraint audits). The LEF, Liberty,
SPEF, constraints, netlist and chains were written and every view check
passed (reserved tracks in the LEF and GDS, LEF pins 6 of 6, Liberty 24 of
24 figures within 10 ps at each corner, largest 5.4 ps slow and 3.0 ps
fast), but the manifest failed::

    manifest: FAILED, build/wpk/handoff/bus_plan.rst was measured on signoff-08, not release-1.0; run make bus-plan first

The check held the bus plan page to a run name. A release run builds the
signed-off layout again under a new name, so no committed bus plan page
could name it, and the hand-off of a release could never pass from a clean
clone. The manifest now holds the page to the routed DEF's SHA-256, which
the page records (commit 1745210; the scripts guide, Hand-off, gives the
three bad inputs on which it fails). The bus plan was regenerated from this
run's layout (commit 85ee2c3, figures unchanged from signoff-08), and the
release run was made on that commit (runs record release-1.0).
