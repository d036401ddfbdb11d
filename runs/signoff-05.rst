signoff-05: route-07 again, stopped by the kernel for memory
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran alone in a clean clone of commit
cc94581 (the RTL of freeze), with ``build/`` a link to an empty folder. The
flow rebuilt route-07 exactly: placement +18.9 ps setup and -0.9 ps hold,
-18.0 ps after the clock tree stage, +6.0 ps setup and +7.7 ps hold after
routing, router violations 0, global route overflow 10 first and 5 last.
Every own check passed (``signoff: own checks failed: none``).

The command then passed 26 checks, with three not applicable, over about
2 h 25 min::

    PASS  lvs          7 of 7 items passed, 1893 s
    PASS  slack        42 of 42 items passed, 1905 s
    PASS  rtl          7 of 7 items passed, 2481 s
            note: not a full proof: 41 of 96982 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2809 s
    PASS  ir           2 of 2 items passed, 3025 s
    PASS  exceptions   3 of 3 items passed, 8000 s
    PASS  constrained  19 of 19 items passed, 8001 s
    PASS  clocks       16 of 16 items passed, 8002 s
    PASS  sdc          21 of 21 items passed, 8006 s

Its timing reports give +9.4 ps of setup (func, SS) and +7.6 ps of hold
(FF, both modes), as in signoff-04b.

It had not ended the routing, goals, faults, record and levels checks when
the kernel stopped it for want of memory: the sign-off command of
signoff-06 had started beside it. Those checks, the verdict and the
figures of the record are missing, and ``runs/signoff.csv`` was not
written. The run stands as a check of the constraints, clocks and
exceptions on route-07, which no earlier run had completed.

The RTL of this run is superseded (runs record closure-02), so the run was
not repeated. A whole run must never start beside another one: their
commands together need more than this machine's 47 GB.
