release-1.3: the interface repairs released
===========================================

Release 1.3 of Laon-WPK is commit bb184ff: the RTL of the interface repairs,
route-12's route with the power stage and its setup recovery after it, the
layout of signoff-14, with that run's record in ``runs/signoff.csv`` and the
bus plan page measured on its final database. In a clean clone of that
commit, with ``build/`` a link to an empty folder and no other job on the
machine, two commands ran one after the other::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff RUN=release-1.3

Both passed, and ``git status`` in the clone showed no changed file
afterwards.

.. list-table::
   :header-rows: 1

   * - step
     - from, to
     - time
   * - ``make signoff SIGNOFF_FLAGS=--release`` (flow, own checks and the
       command with the release bars)
     - 09:34:35 to 11:19:10
     - 1 h 44 min 35 s (routing check last, at 5,135 s)
   * - ``make handoff RUN=release-1.3``
     - 12:13:39 to 12:18:59
     - 5 min 20 s

The largest process held 26.5 GB resident (maximum resident set size
26,517,700 kB), and the machine's used memory, sampled every 20 s with
``free``, peaked at 39.4 GB at 10:01:20.

The final DEF has the SHA-256
3b0e7e2a01446b64fbedd8d5f547e230b170721460f7369f9d3493bc9ae0a773, that of
signoff-14. Every own check passed (``signoff: own checks failed: none``).
The command ended ``SIGNOFF PASS wpk: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, with the lock check 3 of 3 and the record
check 17 of 17 against signoff-14's figures. The hand-off passed its checks:
reserved tracks clear in the LEF and GDS, LEF pins 6 of 6, Liberty 24 of 24
figures within 10 ps at each corner, manifest of 13 files naming run
release-1.3 and commit bb184ff.

The figures are those of signoff-14: setup +25.5 ps at func SS, hold
+3.8 ps at FF, power 175.11 mW at TT, drop 1.00% on VDD and 0.82% on VSS,
SLVT 3.8% of 110,111 cells. The items that stay open are listed in the
README (Open items).
