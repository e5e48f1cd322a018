release-6: useful skew before the repair in eco round 3, on release-4's build
=============================================================================

Commit 6daec7d puts eco round 3's useful-skew step ahead of its setup
repair and lets it keep 40 ps of launch and hold slack (was 60). A checkout
of 6daec7d took a copy of release-4's build folder (every stage's stamp
matched up to round 2) and ran ``make final NUM_THREADS=8
ROUTE_THREADS=12`` and ``make handoff`` from round 3.

Round 3 delayed the clock of u_envelope.stage1_chain1[5]_reg (setup
-15.3 ps, launch 53.2 ps, hold 81.8 ps; FLW-0072) by one BUFx4, which took
its endpoint to +6.4 ps; the repair then upsized one cell and ended at
+12.2 ps on its estimate, hold +3.5 ps (131 s). Router faults by pass:

==============  =======  =====  =====  ===  ===  ===  ===
round           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
3               21,027   3,085  2,013  44   1    1    0
4               21,032   3,075  1,982  32   0
==============  =======  =====  =====  ===  ===  ===  ===

After round 3's route, on its extraction: setup +0.2 ps at
u_envelope.stage1_chain1[22]_reg/D, the endpoint of the upsized cell's
path, hold +3.3 ps. Round 4 (pin clearance) and the final stage kept both::

    u_envelope.stage1_chain1[22]_reg/D (SDFHx1_ASAP7_75t_L) 1149.39 1149.16    0.23 (MET)
    u_engine.g_lane[0].u_lane.total[7]_reg/D (SDFHx1_ASAP7_75t_L) 1164.36 1155.08    9.29 (MET)
    ...
    u_envelope.snapshot[1725]_reg/D (SDFHx1_ASAP7_75t_L)  245.42  248.75    3.33 (MET)

(final_setup.rpt at SS, final_hold.rpt at FF). The design area is 23,505
um2 (57% in the final stage's rounding). ``make handoff`` built every view
and every hand-off check and failing input passed, the abstract's pin
access among them (898 of 898).

The upsized cell's estimate fell some 12 ps short of its route, as the
changed nets of release-4's round 2 and release-5's round 3 did: the
repair's placement estimate on the buffer tree of u_envelope.lag[0] is
optimistic, and the round ends with 0.2 ps to spare, not its 8 ps margin.

The session's time ran out before ``make signoff`` could follow. Part of
the sign-off command ran on this build at the end of that session, from the
repository at 3796d0e::

    signoff run signoff/eddy_dfs.toml --only slack,clocks,electrical \
      -D build=<release-6's build folder> -j 8

    PASS  electrical   13 of 13 items passed, 340 s
    PASS  slack        42 of 42 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 585 s
    figures: period_ns=0.8888 setup_slack_ns=0.000226 hold_slack_ns=0.003332
    SIGNOFF PARTIAL eddy_dfs (not signed off): 3 passed

Closing rounds and sign-off in full
-----------------------------------

In the next session the checkout went to 2017642, which adds the closing
eco rounds 5 and 6 (flow/eco_close.tcl) and has the final stage read round
6's database, and ran ``make final NUM_THREADS=8 ROUTE_THREADS=12`` and
``make handoff-update``. Both closing rounds read the extracted SPEF of the
database before them and passed it on unchanged (7_7_action.txt and
7_8_action.txt: ``unchanged setup 0.23 hold 3.33``; 85 and 93 s); the
final stage (148 s) and the hand-off views ran again, and every hand-off
check and failing input passed. The views were committed in 12cd280, the
checkout went to it, and ``make signoff NUM_THREADS=8 ROUTE_THREADS=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` found every stage up to date and
ran the hand-off target, the sign-off command and the own checks (2,829 s,
9.9 GB at most)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 393 s
    PASS  gatesim      24 of 24 items passed, 961 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  slack        42 of 42 items passed, 1227 s
    PASS  clocks       16 of 16 items passed, 1721 s
    PASS  routing      6 of 6 items passed, 1792 s
    PASS  ir           2 of 2 items passed, 1834 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_tone=11 bench_lanes=3 bench_symbol_cycles=11264
      synth_cells=66284 die_area_um2=43133 core_area_um2=41347 cell_area_um2=12097
      wire_length_um=7.1384e+05 power_mw=72.835 period_ns=0.8888
      setup_slack_ns=0.000226 hold_slack_ns=0.003332 timed_endpoints=57532
      exceptions=9 excepted_endpoints=204 max_delays_ns=0.8888 tone_slots=33
    SIGNOFF PASS eddy_dfs: 29 passed; not applicable: lock, frozen, antenna, levels, record

(the lines of the other 21 passing checks left out; the lock check was not
applicable because the checkout lay outside the repository's usual place).
runs/signoff.csv was renewed from this run.

==========================================  ==========================================
item                                        release-6
==========================================  ==========================================
setup, func, SS                             +0.23 ps, u_envelope.lag[0] to
                                            stage1_chain1[22]
hold, func and shift, FF                    +3.33 ps, lag_sums[1725] to
                                            u_envelope.snapshot[1725]
hold, shift, SS                             +18.9 ps, scan_in[7] to
                                            u_envelope.snapshot[961] (SI)
clk port registers to mean arrival, SS      18.7 ps (at most 44.4)
clock slew, TT                              50.7 ps (at most 60)
static drop                                 VDD 2.34%, VSS 2.40%
power at TT, workload                       72.8 mW
placed cells                                83,606 with taps and macros, fillers
                                            aside (final stage's cell report)
wire                                        713,836 um, none above M7
router faults, DRC markers judged           0, 0
bench                                       11 cycles a tone, 3 lanes, 11,264 cycles
                                            a symbol
coverage                                    100% of lines, 99.36% of branches
mutants                                     28 of 30, 19 of 20 in control
==========================================  ==========================================

The worst endpoints of the final stage and the sign-off's slack items are in
release-6-paths.txt (scripts/path_excerpts.py), the routed layout in
release-6.png (the final stage's picture, halved).

Own checks on the final database, in the same ``make signoff``:

=============================  ===========  ==============  ======
figure                         release-6    budget          result
=============================  ===========  ==============  ======
scan chains                    854 to 855   within 1 flop   pass
scan shift, all 16 chains      0 errors     0               pass
reset simulation, unknowns     0 of 2,138   0               pass
utilization                    56.85%       55.0 to 57.0%   pass
SLVT share of cells            15.14%       at most 35%     pass
shift offset between trees     22.6 ps      at most 5 ns    pass
SRAM clock lead at FF          42.1 ps      at least 22 ps  pass
clk insertion at SS            368.1 ps     at most 300 ps  miss
clk skew over the flops, SS    51.4 ps      at most 40 ps   miss
=============================  ===========  ==============  ======

The two misses stand in signoff/pending. Each own check failed on its bad
input (``make test-own-checks``: a broken chain, an unknown rpt_valid,
tight limits and a database without a clock tree), and each hand-off check
on its own (an abstract without rpt_valid, a wider outline, a fast model
with the slow clock-to-output).
