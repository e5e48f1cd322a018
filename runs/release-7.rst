release-7: a clean build of main's flow
=======================================

Commit e100c43 was cloned into an empty folder at 14:32 and built with
``make route NUM_THREADS=8 ROUTE_THREADS=12``. While the route stage ran,
the closing eco rounds were written and committed (2017642), and the
hand-off views of release-6 (12cd280); no file that the stages through the
route stage read changed between e100c43 and 12cd280. The checkout was then
fast-forwarded to 12cd280 and the same folder went on with ``make final``
and ``make handoff-update`` at the same thread counts, from eco round 1.
The views were committed in d227344, the checkout went to it, and ``make
signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` found every stage up to date and ran the hand-off
target, the sign-off command and the own checks.

Other jobs shared the machine: release-6's final stage, hand-off views and
``make signoff`` ran beside the route stage and eco rounds 1 and 2, and a CI
run beside round 3, so the stage times below are longer than release-4's.

Repeatability
-------------

The netlist has the same sha256 as release-3's and release-4's
(c590ceb3...). The placement database differs from release-4's in its
sha256 (7b7e8fbc... against 3f9f959a...); what differs in it was not read.
The databases built from it have release-3's and release-4's sha256::

    a5ea7767...  6_cts.odb
    35a5d7a3...  6_1_shift_hold.odb
    4496c620...  7_1_global_route.odb

The global route has no overflow (M2 42.22%, M3 42.59%, 24.72% in all,
857,772 um; ``make congestion-map`` in the same folder, drawn as
release-3-congestion.png), and the repair at global route started from
-46.2 ps over 606 endpoints, as in release-3 and release-4. The detailed
router then parted from both in its first pass.

Router faults by pass
---------------------

==============  =======  =====  =====  ===  ===  ===  ===  ===
stage           0        1      2      3    4    5    6    7
==============  =======  =====  =====  ===  ===  ===  ===  ===
route           20,404   2,837  2,085  27   2    2    0
eco round 1     20,709   2,853  1,859  44   3    3    0
eco round 2     21,327   3,032  2,264  80   9    9    0
eco round 3     21,327   3,061  2,292  80   15   15   0
eco round 4     21,326   3,027  2,194  87   13   10   10   0
==============  =======  =====  =====  ===  ===  ===  ===  ===

Round 4 took an eighth pass to reach 0. Rounds 5 and 6 routed nothing.

Eco rounds
----------

Worst setup at SS and hold at FF on extracted parasitics before each
round's repair, on the repair's own estimate after it, and after the
round's route (ps):

======================  ===============  ===============  ===============
round                   before           repaired         after route
======================  ===============  ===============  ===============
1 (eco.tcl)             -38.3 / -6.9     +9.7 / +1.2      -3.8 / +1.2
2 (eco.tcl, margins     -3.8 / +1.2      +11.6 / +3.4     +7.5 / +2.0
15 and 12 ps)
3 (eco_skew.tcl)        +7.5 / +2.0      +9.8 / +2.0      +9.8 / +2.0
4 (pin_clearance.tcl)   -                -                +9.7 / +2.0
5, 6 (eco_close.tcl)    +9.73 / +2.01    unchanged        unchanged
======================  ===============  ===============  ===============

Round 1 changed 423 cells and touched 812 nets, round 2 777 and 1,509; no
port register lay more than 19.1 ps from clk's mean, so neither placed a
port delay buffer. Round 3 found no endpoint under its 5 ps threshold for
useful skew and delayed no clock; its repair upsized one cell on the path to
u_envelope.stage1_chain1[22]_reg/D (+7.5 ps, under the 8 ps margin), and
the route kept the estimate.

Final stage and hand-off
------------------------

The final stage read round 6's database (a copy of round 4's) and reported
setup +9.7 ps at SS and hold +2.0 ps at FF, 23,503 um2 of cells, taps and
macros, and 83,585 placed cells with taps and macros, fillers aside
(final_summary.rpt). ``make handoff-update`` built every view; the abstract
check found all 898 pins accessible, the three models matched the block's
own margins (769 of 769 arcs at each corner), and each hand-off check failed
on its bad input.

Stage times at 8 threads (12 for routing), with other builds and a CI run
on the machine for most of it:

====================================  ========================  ========
stage                                 seconds                   peak GB
====================================  ========================  ========
synthesis to placement                41, 9, 8, 8, 161          2.8
clock trees and repair                777                       2.2
shift-mode hold                       57                        1.5
global and detailed route             1,969                     18.9
eco round 1, repair and route         280, 1,046                3.8, 17.5
eco round 2, repair and route         286, 980                  3.8, 17.4
eco round 3, repair and route         175, 1,076                3.5, 17.5
eco round 4, clearance and route      34, 1,020                 2.1, 17.4
closing rounds 5 and 6 (decisions)    93, 78                    2.5
final database, GDS                   164, 13                   4.5
hand-off views and margins            810                       2.9
====================================  ========================  ========

Sign-off in full
----------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at d227344 (2,785 s, 11.1 GB at most)::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1321 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  routing      6 of 6 items passed, 1654 s
    PASS  clocks       16 of 16 items passed, 1768 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eddy_dfs: 29 passed; not applicable: lock, frozen, antenna, levels, record

(the lines of the other 22 passing checks left out; the lock check was not
applicable because the checkout lay outside the repository's usual place).
runs/signoff.csv was renewed from this run.

==========================================  ==========================================
item                                        release-7
==========================================  ==========================================
setup, func, SS                             +9.73 ps, u_envelope.lag[0] to
                                            stage1_chain1[22]
hold, func and shift, FF                    +2.01 ps, lag_sums[1725] to
                                            u_envelope.snapshot[1725]
hold, shift, SS                             +19.3 ps, scan_in[8] to
                                            u_report.g_entry[3].header[16] (SI)
clk port registers to mean arrival, SS      18.4 ps (at most 44.4)
clock slew, TT                              49.4 ps (at most 60)
static drop                                 VDD 2.34%, VSS 2.40%
power at TT, workload                       72.8 mW
placed cells                                83,585 with taps and macros, fillers
                                            aside (final stage's cell report)
wire                                        714,024 um, none above M7
router faults, DRC markers judged           0, 0
bench                                       11 cycles a tone, 3 lanes, 11,264 cycles
                                            a symbol
coverage                                    100% of lines, 99.36% of branches
mutants                                     28 of 30, 19 of 20 in control
==========================================  ==========================================

The worst endpoints of the final stage and the sign-off's slack items are in
release-7-paths.txt (scripts/path_excerpts.py); the pictures are the final
stage's (release-7.png), the placement stage's (release-7-place.png) and
the congestion map of ``make congestion-map`` (release-7-congestion.png),
each halved.

Own checks on the final database, in the same ``make signoff``:

=============================  ===========  ==============  ======
figure                         release-7    budget          result
=============================  ===========  ==============  ======
scan chains                    854 to 855   within 1 flop   pass
scan shift, all 16 chains      0 errors     0               pass
reset simulation, unknowns     0 of 2,138   0               pass
utilization                    56.84%       55.0 to 57.0%   pass
SLVT share of cells            15.14%       at most 35%     pass
shift offset between trees     20.0 ps      at most 5 ns    pass
SRAM clock lead at FF          42.1 ps      at least 22 ps  pass
clk insertion at SS            366.3 ps     at most 300 ps  miss
clk skew over the flops, SS    50.7 ps      at most 40 ps   miss
=============================  ===========  ==============  ======

The two misses stand in signoff/pending. Each own check failed on its bad
input (``make test-own-checks``: a broken chain, an unknown rpt_valid,
tight limits and a database without a clock tree).
