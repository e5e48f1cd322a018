route-1: first full pass with the frozen RTL
============================================

Commit 6baba6a, ``make final`` (eight threads) from an empty build folder:
synthesis, floorplan, power grid, scan, placement (place-3 below), clock trees
(cts-2), global route with repair, detailed route, fill, DEF, netlist and GDS.
The RTL is that of commit fd782ce, with the ready fix in symbol_control.

Stage times: synthesis 52 s, floorplan 9 s, power grid 8 s, scan 9 s,
placement 174 s (2.7 GB), clock trees 243 s (2.0 GB).

Placement (place-3)
-------------------

::

    wns max -51.7
    tns max -2203.8
    Design area 22129 um^2 54% utilization.
    Timing Repair Buffer                   6925     674.02
    Total                                 73854   22128.51

The ready fix put the est_sop pins and the registered estimate word back into
the cone of symbol_control that ends in fft_ready (-51.7 ps with ideal clocks).
Placement has no setup repair, and the clock-tree stage met setup again with
placement parasitics (WNS 0.0 ps, hold -1.3 ps at FF).

Global route
------------

Global route found no overflow on any layer, with 21% of the derated
resources in use::

    M2              797280        252893           31.72%             0 /  0 /  0
    M3             1098417        377353           34.35%             0 /  0 /  0
    M4              841988        174725           20.75%             0 /  0 /  0
    M5              921296        109814           11.92%             0 /  0 /  0
    M6              701985        146536           20.87%             0 /  0 /  0
    M7              710651          7141            1.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 748062 um

Repair on global-route parasitics added 185 buffers and 56 hold buffers. The
first try repaired with incremental routing open, as the stock flow does, and
stopped inside repair_timing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (201, 80) usage=65535 limit=3300

The stage now repairs without incremental routing and routes globally again
(11 s). After repair, at SS with global-route parasitics and propagated clocks::

    wns max -23.0
    tns max -120.8
    worst slack min -1.2
    u_engine.u_cmul.real_real_low[22]_reg/D (SDFHx1_ASAP7_75t_L) 1191.11 1214.10  -22.99 (VIOLATED)
    u_engine.u_cmul.real_real_low[21]_reg/D (SDFHx1_ASAP7_75t_L) 1191.08 1208.16  -17.08 (VIOLATED)
    tone_est[5]_reg/D (SDFHx1_ASAP7_75t_L) 1150.01 1155.57   -5.56 (VIOLATED)
    u_engine.g_lane[0].u_lane.total[34]_reg/D (SDFHx1_ASAP7_75t_L) 1216.35 1218.62   -2.27 (VIOLATED)

Fifteen endpoints fail, most of them in the low partial products of the
complex multiplier, where a 16x16 product and its rounding share one stage.
Hold at FF misses by 1.2 ps on a few SI pins.

Detailed route
--------------

The first try ran the router with the stock global-route reserve of 0.25 on
every layer and up to 64 passes, on eight threads and 30 to 35 GB::

    pass 0   26,657 violations   24.5 min
    pass 1    5,016 violations   35.5 min
    pass 2    3,808 violations   28.1 min

Most faults of pass 0 were end-of-line keep-outs and shorts on M2 and spacing on
M3 (8,049 eolKeepOut and 2,450 shorts on M2), while M4 to M7 carried less than a
third of the wire::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Short                0      1   2450     98    960     28    348     46    182
    eolKeepOut           0      0   8049      0   1347      0    812      0    105
    Total wire length on LAYER M2 = 129719 um.
    Total wire length on LAYER M3 = 224777 um.
    Total wire length on LAYER M4 = 115612 um.
    Total wire length on LAYER M5 = 58177 um.

At some 25 minutes a pass and a quarter fewer faults each time, the run would
not end within the time left for this pass, and it was stopped. The route
stage now reserves 0.5 of M2, 0.4 of M3 and 0.15 of M4 to M7 in global
routing. On the clock-tree database that put 36% of the remaining M2 in use,
38% of M3, 24% of M4, 15% of M5, 20% of M6 and 1.5% of M7, with no overflow
(a global route of its own, before repair). It also stops the detailed
router after three passes so that the first pass ends in a known time. It runs on twelve threads.

The second try, on twelve threads (route stage 4,824 s and 37.7 GB in all)::

    pass 0   22,087 violations   16.9 min
    pass 1    3,273 violations   23.7 min
    pass 2    2,485 violations   16.3 min
    pass 3      161 violations   10.4 min
    Total wire length = 610375 um.
    Total wire length on LAYER M2 = 102914 um.
    Total wire length on LAYER M3 = 192110 um.
    Total wire length on LAYER M4 = 132573 um.

``-droute_end_iter 3`` ends after pass 3, the fourth. The 161 faults left are
mostly end-of-line keep-outs, spacing and shorts on M1 to M3, clustered
around (116, 125) um in the operand register file.

Final stage
-----------

Fill (fillers of each Vt, 602,783 of them), DEF, netlist and GDS took 80 s
and 11 s. The flow's own extraction, before sign-off::

    worst slack max 50.7
    worst slack min -43.8
    Design area 23142 um^2 56% utilization.
    Timing Repair Buffer                   9811     983.58
    Clock buffer                           2526     636.07
    Sequential cell                       13552    4939.62

Sign-off's own extraction (signoff-1) gives -11.6 ps of setup at SS, 62 ps
below the flow's report, and sign-off's figure stands. Why the two differ has
not been looked into yet.
The layout picture is ``route-1.png``.

Sign-off run signoff-1
----------------------

``signoff run signoff/eddy_dfs.toml -j 10 --record`` on the final database,
both modes, 1,243 s (12.3 GB peak). SIGNOFF FAIL before the pending rows were written::

    SIGNOFF FAIL eddy_dfs (not signed off): 20 passed; failed: rtl, routing, ir, drc, lvs, slack, clocks, electrical

    fail setup/func/SS: -0.011637 ns (at least 0), u_engine.read_data[38]_reg/QN to u_engine.u_cmul.real_real_low[22]_reg/D; 3 of 28387 endpoints miss
    fail hold/func/FF: -0.004709 ns (at least 0), load_data[56]_reg/QN to u_engine.read_data[41]_reg/SI; 7 of 28382 endpoints miss
    fail hold/shift/SS: -0.13589 ns (at least 0), u_config_sync.held_data[4]_reg/QN to config_word[4]_reg/D; 20 of 28403 endpoints miss
    fail slew/func/TT: 108.97 ps (at most 60), u_tone_buffer.return_odd[2]_reg/CLK; 47 of 13552 pins over
    fail slew/func/SS: 65 pins over; worst u_symbol_control.entry_packet[55]_reg/SI 0.365 ns (at most 0.32)
    fail drop/VSS: 4.0051 % (at most 3), 28 mV at u_channel_store.u_bank0.u_ram (10.52, 187.56)
    fail shorts: 14 shorts: VDD to _008885_ to _009102_, VSS to net6734, ...
    fail registers: 2647 of 13487 registers' next states differ from the RTL

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
equiv, structure, crossings, placement, macros, grid, power (70.3 mW at the
typical corner), corners, parasitics, constrained, exceptions, sdc, goals.
The clocks check's port-register skew items passed in both modes; only clock
slew at TT failed. Not applicable: antenna (the kit has no antenna rules),
frozen, rebuilt, levels, faults, and record, whose figures this run wrote to
runs/signoff.csv.

Own checks on the final database and netlist (``make own-checks``)::

    PASS utilization_pct 55.97 55.0..57.0
    PASS slvt_cells_pct 12.21 <=35.0
    PASS clk_insertion_slow_ps 258.6 <=300.0
    FAIL clk_skew_slow_ps 67.2 <=40.0
    FAIL sram_clock_lead_fast_ps -13.1 >=22.0
    PASS shift_tree_offset_slow_ps 139.1 <=5000.0
    PASS reset_x_control_outputs_unknown 0 0
    PASS scan_flops 13547 13547
    PASS scan_shift 0 0

The scan simulation shifted through all 16 chains (846 to 847 flops) in
242 s, and the reset simulation ran in 11 s. ``make test-own-checks`` then
ran each check on its bad input against this database and saw every one fail
as it should (343 s, 2.3 GB).

With signoff/pending written, ``signoff run signoff/eddy_dfs.toml --only
rtl,routing,ir,drc,lvs,slack,clocks,electrical`` gave all eight checks OPEN::

    SIGNOFF PARTIAL eddy_dfs (not signed off): 0 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical

What is open
------------

Each failing item stands in signoff/pending with its cause. In order of the
work they call for:

- Setup at SS in the complex multiplier's low partial products (-11.6 ps) and
  hold at FF (-4.7 ps): a repair step on extracted parasitics after routing,
  as an ECO stage.
- Hold in shift mode across cfg_clk and clk (-136 ps): the flow repairs hold
  with the functional constraints only, where these paths are false.
- The router's faults: let it run to zero instead of stopping after pass 3.
- SI slew after the chain reorder, clock slew behind the tone buffer's gates
  at TT, VSS drop next to the north-west SRAM, clock skew (67 ps) and the SRAM
  clock lead (-13 ps at FF).
- The rtl check's register correspondence.
