release-10: the repairs after release 1.2, laid out from an empty folder
=========================================================================

Release-10 lays out the RTL and flow of four repairs made after release 1.2
(commits 332cef4, 060243b and 660c653; the README's "Changes since release
1.2"): the FFT guard in a symbol's start cycle, the wait of a not-cancelled
report for a place in the report queue, the crossings' held-word load
enable, and the status of the failing-input runs in ``make signoff``. The
outline, constraints and flow scripts are release 1.2's.

Commit 660c653 was cloned into an empty folder and built with ``make final
NUM_THREADS=8 ROUTE_THREADS=12``. While it ran only tests, documents and run
records were committed, so no file that a stage reads changed. The checkout
went to 7e7da4e for ``make handoff-update``, whose views were committed in
d0aca4b. ``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` then ran in the repository's own checkout at
d0aca4b, with its build folder pointed at the same build. It found every
stage up to date and failed on the clock slew of two pins (below), which a
scripted eco stage then mended. ``make final`` and ``make handoff-update``
went on in the same folder at 253a16d, the views were committed in 7609eb3,
and ``make signoff`` at 7609eb3 found every stage up to date and gave
SIGNOFF PASS. CI runs of 7e7da4e and 253a16d shared the machine with the
hand-off views.

Tests of the repairs
--------------------

Each test was run on the RTL before the repair (commit fc9a6cf) and after it,
with Verilator as the sign-off command's bench builds it:

=============================================  ==========================================  ==============
test                                           before                                      after
=============================================  ==========================================  ==============
test=deadline, second part (starts one edge    BENCH FAIL: fft_ready is high for tone 1    BENCH PASS
before n+2's first FFT word)                   of packet 0 symbol 3, which overwrites
                                               unread tones 0 and 1 of symbol 1
test=abandon, second part (reports closed      BENCH FAIL: packet 1 symbol 1 has no        BENCH PASS
behind a cancelled one, rpt_ready high)        report, reports missing at the end
make crossing-test (reset pin swept around     CROSSING FAIL: load changed between         CROSSING PASS,
a load edge, both crossings)                   source clock edges (90 of 244 trials)       244 trials
make test-signoff-verdict                      no such target: the old steps read no       fails on the
                                               status of the failing-input runs (read)     blind input
=============================================  ==========================================  ==============

The two bench parts run after a compute reset in the runs deadline and
abandon, since the sign-off command allows twelve bench runs. Both also pass
at four lanes. The report test's second part queues five not-cancelled
reports behind a cancelled one that waits for its bins, and the design holds
the later ones in the symbol table until the queue has room. test=reset_config now
follows the crossing's rule (a write loaded by the reset's first edge may
cross once after the reset) and still kills the early-load mutant.

With the new RTL, the sign-off command's mutants check (the CI run of
7e7da4e) caught 28 of 30 and 18 of 20 in control. The survivors are 7, 24 and
98, as before, and 104: the flag that marks a completed symbol on its way to
the head of the symbol table, held at 0. By reasoning the drop that the flag
forces is never needed, since the entries ahead of a completed symbol ended
at least one symbol's process time before it, in which the report queue
drains unless rpt_ready has refused a beat, and then the entry is dropped on
that ground. No test reaches the case and no proof was made.

First sign-off and the clock-slew stage
---------------------------------------

``make signoff`` at d0aca4b (3,174 s, 12.5 GB at most) gave::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 68.64 ps (at most 60), u_config_reset.stage_reg/CLK; 2 of 13681 pins over
            fail slew/shift/TT: 68.64 ps (at most 60), u_config_reset.stage_reg/CLK; 2 of 13681 pins over
    SIGNOFF FAIL eddy_dfs (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
    figures: ... power_mw=72.742 ... setup_slack_ns=0.014076 hold_slack_ns=0.009193 ...

and its verdict step failed on that line, with the failing-input runs of the
own checks recorded as passed (status 0). The two pins are the clock pins of
u_config_reset's flops at the south edge, on a cfg_clk leaf driven by a
BUFx12f that the tree's repair had placed 92 um away (wire11857). The new
stage, flow/clock_slew.tcl (stage 7_9, after closing round 6), reads round
6's extracted SPEF at TT, finds every register clock pin over 55 ps, puts a
buffer at the centroid of those pins on each such leaf net and reroutes the
touched nets as the eco rounds do. Its first run stopped on the placement
check, since the tool renamed the new buffer and the script then locked it
with the rest; the script now finds the buffers as the instances that were
not there before. The second run placed one buffer (clock_slew_017090),
touched 2 nets, and its route reached 0 faults in 8 passes (19,988, 2,554,
1,844, 40, 6, 4, 4, 0). Since the reroute lays every signal wire again from
its guides, it moved the slacks on the flow's extraction from +14.1 ps setup
and +7.4 ps hold to +6.1 ps and +1.9 ps.

Eco rounds
----------

Worst setup at SS and hold at FF (ps) on extracted parasitics before each
round's repair, on the repair's own estimate after it, and after the round's
route:

======================  ===============  ===============  ===============
round                   before           repaired         after route
======================  ===============  ===============  ===============
1 (eco.tcl)             -0.4 / -17.0     +8.5 / -2.0      +2.0 / -0.6
2 (eco.tcl, margins     +2.0 / -0.6      +17.3 / -8.6     +16.6 / -9.3
15 and 12 ps)
3 (eco_skew.tcl)        +16.6 / -9.3     +16.6 / -9.3     +16.6 / -9.3
4 (pin_clearance.tcl)   -                -                +15.5 / -9.2
5 (eco_close.tcl:       +15.5 / -9.2     +15.5 / +7.0     +14.1 / +7.4
hold repair)
6 (eco_close.tcl)       +14.1 / +7.4     unchanged        unchanged
7_9 (clock_slew.tcl)    -                one buffer       +6.1 / +1.9
======================  ===============  ===============  ===============

Round 1 changed 725 cells and touched 1,402 nets, round 2 817 and 1,576,
round 5 90 and 172. Round 2's hold step reached +12.0 ps (406 hold buffers),
and the slew repair (104 buffers on 58 nets) and setup repair (3 cells to
a faster Vt) that follow it in the same session ended at -8.6 ps at
u_envelope.snapshot[1477]; which of the two took the slack was not traced.
Round 3 delayed no clock and changed nothing. Round 5 is the first closing
round that repaired and rerouted in a build.

Router faults by pass:

==============  =======  =====  =====  ===  ===  ===  ===  ===
stage           0        1      2      3    4    5    6    7
==============  =======  =====  =====  ===  ===  ===  ===  ===
route           19,004   2,402  1,717  43   1    1    0
eco round 1     19,298   2,511  1,724  32   2    1    1    0
eco round 2     19,757   2,623  1,895  49   3    2    2    0
eco round 3     19,757   2,623  1,895  49   3    2    2    0
eco round 4     19,770   2,640  1,907  63   3    3    0
eco round 5     19,964   2,533  1,804  54   6    6    0
clock slew      19,988   2,554  1,844  40   6    4    4    0
==============  =======  =====  =====  ===  ===  ===  ===  ===

The global route of the route stage's input has no overflow (M2 42.03%, M3
41.97%, 23.67% in all; ``scripts/congestion_map.tcl`` on the shift-hold
database, drawn as release-10-congestion.png).

Sign-off in full
----------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at 7609eb3 (2,914 s, 10.1 GB at most)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  routing      6 of 6 items passed, 1633 s
    PASS  clocks       16 of 16 items passed, 1820 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eddy_dfs: 30 passed; not applicable: frozen, antenna, levels, record

(the lines of the other 24 passing checks left out). runs/signoff.csv was
renewed from this run.

==========================================  ==============================  ============
item                                        release-10                      release-7
==========================================  ==============================  ============
setup, func, SS                             +6.06 ps, read_address[25] to   +9.73 ps
                                            g_lane[1] newest[22]
hold, func and shift, FF                    +6.86 ps, cpe_valid to          +2.01 ps
                                            cpe_port_valid
hold, shift, SS                             +23.6 ps                        +19.3 ps
clk port registers to mean arrival, SS      13.0 ps (at most 44.4)          18.4 ps
clock slew, TT                              40.3 ps (at most 60)            49.4 ps
static drop                                 VDD 2.42%, VSS 2.39%            2.34%, 2.40%
power at TT, workload                       72.7 mW                         72.8 mW
placed cells                                83,317 with taps and macros,    83,585
                                            fillers aside
wire                                        683,378 um, none above M7       714,024 um
router faults, DRC markers judged           0, 0                            0, 0
bench                                       11 cycles a tone, 3 lanes,      same
                                            11,264 cycles a symbol
coverage                                    100% of lines, 99.37% of        99.36%
                                            branches
mutants                                     28 of 30, 18 of 20 in control   19 of 20
==========================================  ==============================  ============

The worst endpoints of the final stage and the sign-off's slack items are in
release-10-paths.txt (scripts/path_excerpts.py); the pictures are the final
stage's (release-10.png) and the placement stage's (release-10-place.png),
each halved, and the congestion map.

Own checks on the final database, in the same ``make signoff``:

=============================  ===========  ==============  ======
figure                         release-10   budget          result
=============================  ===========  ==============  ======
scan chains                    854 to 855   within 1 flop   pass
scan shift, all 16 chains      0 errors     0               pass
reset simulation, unknowns     0 of 2,138   0               pass
utilization                    56.79%       55.0 to 57.0%   pass
SLVT share of cells            14.90%       at most 35%     pass
shift offset between trees     12.5 ps      at most 5 ns    pass
SRAM clock lead at FF          54.1 ps      at least 22 ps  pass
clk insertion at SS            382.0 ps     at most 300 ps  miss
clk skew over the flops, SS    56.3 ps      at most 40 ps   miss
=============================  ===========  ==============  ======

The two misses stand in signoff/pending, and both are worse than release-7's
(366.3 and 50.7 ps) on the same tree settings; the placement of the new
netlist differs, and the cause was not traced. Each own check failed on its
bad input (``make test-own-checks`` in the same run, status 0: a broken chain, an unknown rpt_valid, tight limits and a database without a clock tree).

Stage times
-----------

At 8 threads (12 for routing), with CI runs beside the hand-off views:

====================================  ========================  ========
stage                                 seconds                   peak GB
====================================  ========================  ========
synthesis to placement                43, 9, 8, 8, 171          2.7
clock trees and repair                640                       2.2
shift-mode hold                       40                        1.5
global and detailed route             1,505                     18.3
eco round 1, repair and route         237, 908                  3.7, 17.1
eco round 2, repair and route         264, 1,016                3.8, 17.1
eco round 3, repair and route         154, 980                  3.5, 17.1
eco round 4, clearance and route      37, 1,138                 2.1, 17.6
closing round 5, decision, repair,    97, 291, 1,129            2.5, 3.7, 17.4
route
closing round 6 (decision)            98                        2.5
clock-slew stage, repair and route    62 (and a first run of    2.4, 17.2
                                      66 that stopped), 1,137
final database, GDS                   190, 14                   4.5
hand-off views and margins            795 (first build) and     2.9
                                      about the same again
====================================  ========================  ========

Not done
--------

The bench never produced a wrong report from the overrun: the old RTL fails
the port-level check only. The crossing test checks that the held word's
enable changes only at source edges; it cannot show a mixed word, since
simulation has no setup window. Survivor 104 is neither killed nor proved
equivalent. The cause of the larger clock insertion and skew against
release-7 was not traced. The databases were not compared by sha256 with
any earlier build, since the netlist is new.
