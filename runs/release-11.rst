release-11: the start-cycle guard and the crossings' settling count, laid out from an empty folder
==================================================================================================

Release-11 lays out the RTL of two repairs made after release-10 (the
README's "Changes since release 1.2"): the FFT guard of a symbol's start
cycle no longer holds the starting symbol's own words (d162ee2), and after
a source reset the crossings load no word and raise no request until their
acknowledge has stayed low for a settling count, so that every request
carries a word loaded at its own edge (4a4ae1d, with the destination's
comment in 98228ac). The outline, constraints and flow scripts are
release-10's, apart from the incremental global routes (883a519, below).

Commit 98228ac was cloned into an empty folder and built with ``make final
NUM_THREADS=8 ROUTE_THREADS=12``. The route stage stopped (below), 883a519
changed the incremental global routes, and ``make final`` went on in the
same folder from the route stage. Apart from 883a519, only tests,
documents and run records were committed while it ran. The
repository's own checkout, with its build folder pointed at the same build,
then ran ``make handoff-update``; the views were committed in 7d28058
and ``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at 7d28058 found every stage up to date.

Two earlier starts of the build, at d162ee2 and 4a4ae1d, were stopped when
the RTL changed again, the first in its clock-tree stage and the second
after synthesis; nothing of them was kept.

Tests of the repairs
--------------------

================================================  =========================================  =================
test                                              before                                     after
================================================  =========================================  =================
bench test=deadline, third part (three symbols    BENCH FAIL: fft_ready is low at edge       BENCH PASS, three
started by their own first FFT word, the FFT      224350 for tone 2 of packet 0 symbol 0     and four lanes
offering every cycle), and the refusal monitor    (started at 224348), although every
in every run                                      symbol that the next two words can
                                                  overwrite has been reported (three
                                                  lanes; edge 178274 at four)
make crossing-test, split source resets in six    release-10's crossing (the torn_source     CROSSING PASS,
arrival orders around the edge before the load,   input): destination showed a word never    1,039 trials
and requests cut up to two destination periods    written 80 times (0x106, 0x0AF and
after the load                                    half-reset status words); d162ee2's
                                                  crossing: held word changed while the
                                                  destination could sample it (18 of
                                                  1,039 trials)
================================================  =========================================  =================

The "before" runs of the bench used 69839a0's symbol_control in a copy of
the repository with that one file replaced; the bench's twelve runs all
pass on the repaired RTL at three and four lanes. The
crossing test's trial on d162ee2 is the reason for the settling count: a
compute reset cut a status request that cfg_clk had already sampled, the
destination took it and raised its acknowledge after the resend request had
risen, the source took that acknowledge for the resend's, dropped the
request and loaded the next word, and the destination then took a word
loaded 3.2 ns before its own edge, on a request that had already gone.

The sign-off command's mutants check on the new RTL (the CI run of ba63a99)
caught 27 of 30 and 18 of 20 in control. The survivors are 7, 24 and 98, as
before, 104 (still neither killed nor proved), and 10: bit 1 of the status
crossing's settling increment inverted, which visits each block of four
counts in another order and reaches 32 in the same 32 steps.
tb/formal/handshake_settle_equiv.sby proves it equivalent with both resets
free and fails on a failing input with bit 0 inverted.

Route stage
-----------

The first run of the route stage stopped after the repair on global-route
parasitics::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 36 GRT-0116

The full global route before the repair had no overflow (24.75% of the
resources, 858,629 um). The repair added 599 slew buffers on 285 nets, 216
setup buffers with 399 cells resized, and 73 hold buffers, and the
incremental route of the touched nets did not clear the result. Rerun on
the stage's 7_1_global_route checkpoint with ``-allow_congestion
-verbose``, the same repair left a total overflow of 2, both on M2, after
rerouting 1,432 nets. The incremental routes of the route stage and the eco
rounds now allow and print their overflow (883a519). In the build itself
the incremental route printed an M2 overflow of 65,532, the same figure for
its maximum and its total, which looks like a negative count read as
unsigned rather than a real one; the detailed router then ended with no
fault:

==============  =======  =====  =====  ===  ===  ===  ===  ===
stage           0        1      2      3    4    5    6    7
==============  =======  =====  =====  ===  ===  ===  ===  ===
route           20,066   2,945  2,292  48   3    2    2    0
eco round 1     20,844   3,036  2,156  91   7    5    5    0
eco round 2     21,138   3,354  2,307  98   6    5    5    0
eco round 3     21,266   3,272  2,348  66   1    1    0
eco round 4     21,269   3,267  2,392  58   4    4    0
clock slew      21,322   3,359  2,432  121  1    1    0
==============  =======  =====  =====  ===  ===  ===  ===  ===

The global route of the route stage's input has no overflow (M2 42.43%, M3
42.50%, 24.75% in all; ``scripts/congestion_map.tcl`` on the shift-hold
database, drawn as release-11-congestion.png).

Eco rounds
----------

Worst setup at SS and hold at FF (ps) on extracted parasitics before each
round's repair, on the repair's own estimate after it, and after the round's
route:

======================  ===============  ===============  ===============
round                   before           repaired         after route
======================  ===============  ===============  ===============
1 (eco.tcl)             -21.4 / -4.8     +8.2 / +4.8      +6.5 / +5.4
2 (eco.tcl, margins     +6.5 / +5.4      +8.9 / +5.4      +3.1 / +5.7
15 and 12 ps)
3 (eco_skew.tcl)        +3.1 / +5.7      +10.6 / +5.7     +8.7 / +5.4
4 (pin_clearance.tcl)   -                -                +8.7 / +5.4
5, 6 (eco_close.tcl)    +8.7 / +5.4      unchanged        unchanged
7_9 (clock_slew.tcl)    -                two buffers      +9.8 / +5.7
======================  ===============  ===============  ===============

Round 1 changed 442 cells and touched 854 nets (97 hold buffers, 93 slew
buffers on 53 nets), round 2 609 and 1,178 (26 hold buffers, 102 slew
buffers on 62 nets). Round 3 delayed the clocks of two registers of lane 0
(total[29] and total[39]) by a delay buffer. Round 4 kept 447 clearances
above the boundary pins. The closing rounds found setup and hold met and
passed the database on. The clock-slew stage found five register clock pins
over 55 ps at TT on two leaf nets (u_tone_buffer.write_bank[1] at 96.6 ps,
four flops of u_operand_rf entry 24 at 57.6 to 61.3 ps) and put a buffer
beside each group. Three of them were over the sign-off's limit of 60 ps on
the flow's extraction.

Sign-off in full
----------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at 7d28058 (2,145 s, 10.1 GB at most)::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        42 of 42 items passed, 922 s
    PASS  gatesim      24 of 24 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1015 s
    PASS  clocks       16 of 16 items passed, 1325 s
    PASS  routing      6 of 6 items passed, 1335 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eddy_dfs: 30 passed; not applicable: frozen, antenna, levels, record

(the lines of the other 24 passing checks left out). runs/signoff.csv was
renewed from this run.

==========================================  ==============================  ============
item                                        release-11                      release-10
==========================================  ==============================  ============
setup, func, SS                             +9.79 ps, u_envelope.lag[0] to  +6.06 ps
                                            stage1_chain0[10]
hold, func and shift, FF                    +5.07 ps, dec_valid to          +6.86 ps
                                            dec_port_valid
hold, shift, SS                             +26.3 ps                        +23.6 ps
clk port registers to mean arrival, SS      17.6 ps (at most 44.4)          13.0 ps
clock slew, TT                              54.6 ps (at most 60),           40.3 ps
                                            u_operand_rf entry 31
static drop                                 VDD 2.46%, VSS 2.40%            2.42%, 2.39%
power at TT, workload                       72.6 mW                         72.7 mW
placed cells                                82,377 with taps and macros,    83,317
                                            fillers aside
wire                                        714,223 um, none above M7       683,378 um
router faults, DRC markers judged           0, 0                            0, 0
bench                                       11 cycles a tone, 3 lanes,      same
                                            11,264 cycles a symbol
coverage                                    100% of lines, 99.37% of        same
                                            branches
mutants                                     27 of 30, 18 of 20 in control   28 of 30,
                                                                            18 of 20
==========================================  ==============================  ============

The sign-off's mutants check numbers the report-wait survivor 105 in this
run (104 in CI runs); it is the same mutant, the flag ``finishing`` held at
0. The worst endpoints of the final stage and the sign-off's slack items are
in release-11-paths.txt (scripts/path_excerpts.py); the pictures are the
final stage's (release-11.png) and the placement stage's
(release-11-place.png), each halved, and the congestion map.

Own checks on the final database, in the same ``make signoff``:

=============================  ===========  ==============  ======
figure                         release-11   budget          result
=============================  ===========  ==============  ======
scan chains                    855 to 856   within 1 flop   pass
scan shift, all 16 chains      0 errors     0               pass
reset simulation, unknowns     0 of 2,138   0               pass
utilization                    56.59%       55.0 to 57.0%   pass
SLVT share of cells            15.06%       at most 35%     pass
shift offset between trees     21.5 ps      at most 5 ns    pass
SRAM clock lead at FF          37.1 ps      at least 22 ps  pass
clk insertion at SS            388.4 ps     at most 300 ps  miss
clk skew over the flops, SS    76.0 ps      at most 40 ps   miss
=============================  ===========  ==============  ======

The two misses stand in signoff/pending. A listing of the nominal clk
latency at SS on the final database (the own check's setup, run apart)
gives the earliest flops at 312.4 ps (u_tone_buffer.write_address[5] and
channel-store data registers) and the latest at 387.8 to 388.4 ps: four
flops of u_operand_rf entry 24, which the clock-slew stage put behind a
buffer of their own, 11 ps after the next latest (entry 31 at 377.1 ps,
whose leaf also has the worst clock slew). 676 of 13,512 flops lie more
than 40 ps after the earliest. The clock-slew stage places its buffer for
slew alone and does not balance the latency it adds. Each own check failed
on its bad input (``make test-own-checks`` in the same run, status 0).

Stage times
-----------

At 8 threads (12 for routing):

====================================  ========================  ========
stage                                 seconds                   peak GB
====================================  ========================  ========
synthesis to placement                57, 11, 9, 10, 192        2.8
clock trees and repair                725                       2.1
shift-mode hold                       44                        1.5
global and detailed route             1,368 (and a first run    18.8
                                      of 485 that stopped)
eco round 1, repair and route         239, 994                  3.7, 17.7
eco round 2, repair and route         259, 983                  3.8, 17.2
eco round 3, repair and route         146, 1,007                3.5, 17.5
eco round 4, clearance and route      37, 978                   2.1, 17.3
closing rounds 5 and 6 (decisions)    68, 74                    2.5
clock-slew stage, repair and route    56, 943                   2.4, 17.5
final database, GDS                   146, 13                   4.5
hand-off views and margins            713 (views 26, models     2.9
                                      37, 36 and 35, SDC 83
                                      and 62, margins 143, 149
                                      and 142)
====================================  ========================  ========

The flow to the final stage and GDS took 8,358 s, without the first route
run.

Hand-off documents
------------------

The manifest of 7d28058 carried copies of the specification and the
integration notes from before they gave release-11's figures. After those
documents were corrected (45c1f1c), ``make handoff-update NUM_THREADS=8``
ran at 45c1f1c in the repository's own checkout with its build folder
pointed at this build. It rewrote every view from the same final database
(views 25 s, models 36, 35 and 36 s, SDC 88 and 65 s, margins 158, 159 and
205 s). The LEF, the three Liberty models and the two SDC came out
byte-identical to 7d28058's, and the models matched the block's margins (769
of 769 arcs at SS, FF and TT); only the manifest's repository line and the
hashes of doc/spec.rst and doc/integration.rst changed.
``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8`` at 802123e
(the corrected manifest), without ``--record``, found every stage up to
date and gave SIGNOFF PASS with 31 checks passed, the record check
comparing with runs/signoff.csv; the own checks gave the figures above,
their failing inputs failed, and the verdict passed (2,169 s, 10.1 GB at
most).

Not done
--------

The bench never produced a wrong report from the overrun, and no input was
searched for one that the own-word stall of d162ee2's predecessor would
turn into a wrong report; the bench checks fft_ready at the ports. The
crossing test has no setup window or metastability and fixed reset-net
delays. Survivor 104/105 is neither killed nor proved equivalent. The
incremental global route's overflow of 65,532 in the build was not
explained beyond the rerun on the checkpoint, which gave 2. The clock-slew
stage's effect on skew was found but not mended, since a mend is a flow
change and a new build. Release-11's databases were not compared with any
earlier build, since the netlist is new.
