signoff-01: first whole sign-off run
====================================

The first whole run of the sign-off command judged the layout of route-02
(RTL of commit b9f5388, ``CONTEXTS`` 10), in both modes at the slow, typical
and fast corners. It took 69 minutes with ``patience = 3`` and up to 34 GB.
It was run on a saved copy of the synthesized netlist and of the final
database, so that the layout flow could go on beside it::

    signoff run signoff/wpk.toml -D synth_dir=build/runs/route-02/synth \
      -D layout_dir=build/runs/route-02/layout --out build/runs/signoff-01

Verdict: SIGNOFF FAIL, 22 checks passed. The bench, coverage (99.8% of
lines, 98.9% of branches), mutants, gate-level simulation, equivalence, the
RTL match, LVS, routing, the power grid, the constraints and the clocks
passed. The figures it gave: 2,000 quads per 1,000 cycles, a read latency of
7 cycles, 173.9 mW, a static drop of 2.62%.

Report lines
------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    FAIL  structure    5 of 6 items passed, 95 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    PASS  design       14 of 14 items passed, 109 s
    PASS  bench        16 of 16 items passed, 112 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  grid         7 of 7 items passed, 189 s
    FAIL  crossings    1 of 2 items passed, 229 s
            fail unlisted/func: 5125 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_apb_reset.gate_sync (apb_clk), rst_n (asynchronou
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1037 s
    PASS  macros       15 of 15 items passed, 1141 s
    PASS  parasitics   3 of 3 items passed, 1176 s
    FAIL  electrical   6 of 13 items passed, 1176 s
            fail slew/func/SS: 53 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.5491 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0.
            fail slew/func/TT: 2 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.4922 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0.4
            fail slew/func/FF: 2 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.4681 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0.3
            fail slew/shift/SS: 53 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.5491 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0
            fail slew/shift/TT: 2 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.4922 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0.
            fail slew/shift/FF: 2 pins over; worst u_west_station.u_out_gate.u_icg/SE 0.4681 ns (at most 0.32), u_view_constants.u_merged_gate.u_icg/SE 0.
            fail port_buffers: 49 ports meet logic with no buffer or pad between: apb_pready, quad0_data[47], quad0_data[48], quad0_data[50], quad0_data[5
    FAIL  slack        37 of 42 items passed, 1189 s
            fail setup/func/SS: -0.017083 ns (at least 0), wave_ready to u_front.u_launch.u_data_gate.u_icg/ENA; 1 of 65582 endpoints miss, by 0.01708 ns 
            fail hold/func/FF: -0.002103 ns (at least 0), g_bank[5].u_bank.buffer_slot[3]$_DFF_P_/QN to g_bank[5].u_bank.g_macro[0].u_sram.u_macro/addr_in
            fail hold/shift/SS: -0.04022 ns (at least 0), scan_in[5] to u_front.u_quad1.skid_q[55]$_DFF_P_/SI; 10 of 65591 endpoints miss, by 0.2703 ns in
            fail hold/shift/TT: -0.036255 ns (at least 0), scan_in[5] to u_front.u_quad1.skid_q[55]$_DFF_P_/SI; 10 of 65591 endpoints miss, by 0.2399 ns i
            fail hold/shift/FF: -0.040228 ns (at least 0), scan_in[5] to u_front.u_quad1.skid_q[55]$_DFF_P_/SI; 16 of 65591 endpoints miss, by 0.2836 ns i
    PASS  corners      11 of 11 items passed, 1189 s
    PASS  mutants      2 of 2 items passed, 1374 s
    PASS  power        4 of 4 items passed, 1457 s
    PASS  rtl          7 of 7 items passed, 1492 s
    FAIL  drc          3 of 4 items passed, 1599 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (125.58, 54.13) in
    PASS  ir           2 of 2 items passed, 1809 s
    PASS  routing      6 of 6 items passed, 2243 s
    PASS  exceptions   3 of 3 items passed, 4147 s
    PASS  clocks       16 of 16 items passed, 4148 s
    PASS  constrained  19 of 19 items passed, 4148 s
    PASS  sdc          21 of 21 items passed, 4150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 3 items passed, 0 s
            fail ir_drop_pct: 2.6191 (at most 1.5)
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF FAIL wpk (not signed off): 22 passed; failed: structure, crossings, drc, slack, electrical, goals, record; not applicable: frozen, antenna, re

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` have no use: addresses are of
       words, and the slave answers only after the handshake into ``clk``
     - listed under ``[[allow]]`` with that reason
   * - crossings
     - no ``[[crossing]]`` entries yet; and ``rst_n`` reached 5,000
       registers because synthesis merged the test-mode bypass into complex
       gates where ``test_mode`` at 0 no longer cuts it
     - entries for both resets, the handshake synchronizers and the data
       they qualify; the bypass built from kit cells (synth-02)
   * - slack, setup
     - ``wave_ready`` to the enable of the launch data clock gate, 17 ps
     - the gate opens from registered state (synth-02)
   * - slack, hold
     - scan inputs to their first flop in the shift mode (40 ps), and SRAM
       address pins at the fast corner (2 ps)
     - hold repair under the shift constraints and a margin at the SRAM
       inputs, in the layout flow
   * - electrical
     - the clock gates' test enables hang on a weak ``scan_en`` net (549 ps
       of slew), and 49 ports meet logic without a buffer
     - a ``scan_en`` tree that reaches the gates, and buffers kept at every
       port, in the layout flow
   * - drc
     - three ``V0.M1.AUX.3`` markers where the router widened M1 on cell
       pins
     - signals routed on M2 to M7
   * - goals
     - the drop of 2.62% is above the block's own share of 1.5% (the locked
       limit of 3% passed)
     - open: a denser grid or more M9 pins
   * - record
     - no ``runs/signoff.csv`` yet
     - recorded from the first run that passes the other checks
