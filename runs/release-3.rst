release-3: the SLVT clock tree in a full build, signed off as release 1.1
=========================================================================

Commit 79afc03 (the clock tree of run cts-3) was cloned into an empty folder
at 04:45 and built with ``make final NUM_THREADS=8 ROUTE_THREADS=12``, then
``make handoff``. Its first eco round stopped (RSZ-0074, below); commit
55dfa8c changed flow/eco.tcl, the checkout was fast-forwarded to it, and the
same command went on from the eco stage (the route stage's database was
kept, since its inputs had not changed). Both commits are kept on the branch
tree-slvt. Main first went back to release 1.0's flow files (Decision, below);
a fourth eco round then gave the abstract access to every pin (Pin clearance),
and the build was signed off with ``make signoff`` (Sign-off in full).

The build ended with setup and hold met at the final stage and the
utilization within its budget, but the hand-off abstract check failed, so the
build was not signed off and its views were not committed.

Stages
------

Times at 8 threads (12 for routing). The placement is the one of ec4423f's
flow, with the same sha256 (3f9f959a...), since only the tree stage changed.

====================================  ==========================  ========
stage                                 seconds                     peak GB
====================================  ==========================  ========
synthesis to placement                54, 11, 12, 10, 243         2.8
clock trees and repair                957                         2.2
shift-mode hold                       56                          1.5
global and detailed route             2,153                       19.0
eco round 1, repair and route         182 (stopped), 293, 1,133   3.8, 17.2
eco round 2, repair and route         280, 1,046                  3.8, 17.4
eco round 3, repair and route         83, 956                     3.3, 17.3
final database, GDS                   140, 12                     4.5
hand-off views (LEF, netlists, three  27, 43, 48, 43
models)
====================================  ==========================  ========

While the route stage ran, ``make congestion-map NUM_THREADS=2`` was started
in the same folder. The stamps carry the thread count, so it began
synthesis again; it was stopped after 34 s, before it wrote the netlist, and
the synthesis stamp was given back its 8-thread content and date. Its
synthesis log had been overwritten, so the log was restored from a separate
synthesis of the same commit, whose netlist has the same sha256 (c590ceb3...).
The congestion map was then drawn by scripts/congestion_map.tcl at three
threads into a folder of its own: release-3-congestion.png.

Clock trees
-----------

As in cts-3: the tree report gives clk at SS from 314.1 to 351.9 ps (mean
330.7), at FF from 207.3 to 237.2 ps. The useful-skew step after the setup
repair delayed the clocks of lane 0's total[36] to total[45] (setup -7.4 to
-12.9 ps, launch slack 586 to 668 ps, hold 72 to 87 ps); the stage ended
at -1.7 ps setup (TNS -4.0 ps) and +3.8 ps hold, with 856 hold buffers and
23,238 um2 of cells, taps and macros. The shift-mode hold step added 91.

Route
-----

The global route of the route stage's input has no overflow (M2 42.22%,
M3 42.59%, 24.72% in all, 857,772 um; release-3-congestion.png). The repair
on global-route parasitics started from -46.2 ps over 606 endpoints and put
552 slew buffers. Router faults by pass:

==============  =======  =====  =====  ===  ===  ===  ===
stage           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
route           20,415   2,812  2,058  23   2    2    0
eco round 1     20,539   2,922  2,199  82   2    2    0
eco round 2     21,291   3,139  2,117  55   2    2    0
eco round 3     21,291   3,139  2,117  55   2    2    0
==============  =======  =====  =====  ===  ===  ===  ===

Eco rounds
----------

Extracted after the route stage: setup -38.2 ps (u_engine.read_data[52],
TNS -138.3 ps), hold -6.9 ps, and max-slew misses of up to 10.7 ps on scan
inputs.

Round 1 stopped in the slew repair that follows the hold repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place4470/Y' and net 'net4470' at grid (147345, 192375): found route to 1
    pins, expected 3

net4470 has four pins within about a micron, with guides on M1 to M3. It is
the stop that round 2 of release-1 met. Setting each failing net apart and
repeating the slew repair met one such net after another, forty in five
minutes up to the trial's limit of forty (net4470, net4442, _057758_,
net4482, ...). Two trials on the routed database, with the repair only:

- slew repair before the hold repair (release-1's first order): the slew
  repair ran (52 violations, 86 buffers), and the hold repair then put 333
  hold buffers where the other order puts 20, the sign of nets timed without
  wire that release-1 records;
- hold repair, then a placement estimate for every net and the SPEF read
  again, so that the nets it names get their extracted parasitics back and
  the new nets keep an estimate: 20 hold buffers, 52 slew violations and 92
  buffers, 15 setup endpoints, +9.8 ps setup and +1.3 ps hold at the end of
  the session. The reader warns for each net that lost a load to a hold
  buffer (over 1,000 warnings, capped).

The second went into flow/eco.tcl (55dfa8c), and the build went on:

==============================  ===============  ===============
after routing, extracted        setup            hold
==============================  ===============  ===============
route stage                     -38.2 ps         -6.9 ps
round 1 (20 hold, 92 slew)      -2.6 ps          +0.5 ps
round 2 (261 hold, 109 slew)    +9.0 ps          +4.9 ps
round 3 (no endpoint under      +9.0 ps          +4.9 ps
5 ps, nothing delayed)          (final stage)    (final stage)
==============================  ===============  ===============

No port register lay more than 19.2 ps from clk's mean in either round, so
no port delay buffer was placed.

Own figures
-----------

scripts/layout_figures.tcl on the routed databases of rounds 1 and 2
(extracted there):

==============================  ========  ========  ==============  ==========
figure                          round 1   round 2   budget          release-2
==============================  ========  ========  ==============  ==========
utilization                     56.65%    56.85%    55.0 to 57.0%   57.33%
SLVT share of cells             15.28%    15.14%    at most 35%     11.91%
clk insertion at SS             366.0 ps  366.1 ps  at most 300 ps  445.5 ps
clk skew over the flops, SS     49.7 ps   50.4 ps   at most 40 ps   112.1 ps
SRAM clock lead at FF           42.1 ps   42.1 ps   at least 22 ps  35.3 ps
clk insertion at FF             242.3 ps  241.9 ps  -               -
==============================  ========  ========  ==============  ==========

scripts/clock_spread.tcl on round 1's database: flops from 316.2 to 366.0 ps
(p1 318.5, p5 324.6, p50 342.1, p95 355.0, p99 359.4). The earliest are
ungated registers on leaves of the register tree (u_engine.u_sequencer's
lag15_entry, u_engine.read_address, u_status_sync.held_data); the latest
are lane 1's lag-sum groups 6 and 8, the second word of the tone queue, and
lane 0's total[36] behind its useful-skew buffer.

A trim of the skew was tried on round 1's database: a delay buffer for each
clock net whose registers all arrive more than 34 ps before the latest flop,
where they keep 40 ps of setup slack on their paths and of hold slack at D
and SI. It delayed 1 of 292 such nets: 1,975 SI pins and 691 D pins had less
hold slack than that. It went into no commit.

Hand-off
--------

``make handoff`` built every view, and the abstract check failed::

    PASS outline_um 186.192x231.660 186.192x231.660
    PASS pins_missing 0 0
    ...
    PASS instances_apart_um 20.000 20.000
    FAIL pin_access_error DRT-0073 -

    [ERROR DRT-0073] No access point for u_segment1/cfg_rst_n (eddy_dfs).

clk, rst_n, cfg_clk and cfg_rst_n sit within 0.3 um of each other on the
south edge (x 94.04 to 94.34 um). In this layout cfg_clk's own wire leaves
its pin on M6 along the die edge over the cfg_rst_n and rst_n pins (to
x 104.6 um, then M7), and the M5 wires that clk, rst_n and cfg_rst_n take up
from their pins merge into one obstruction of the abstract above them, so a
router that reads the abstract finds no access to cfg_rst_n. Release-2's
layout left M6 free above these pins. The crowding of the four pins is the
floorplan's; the route that covers them is this build's.

Sign-off timing
---------------

``signoff run signoff/eddy_dfs.toml --only slack,clocks,electrical -j 6`` on
the final database (the other checks were not run)::

    PASS  electrical   13 of 13 items passed, 436 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 787 s
    figures: period_ns=0.8888 setup_slack_ns=0.009019 hold_slack_ns=0.004891
    SIGNOFF PARTIAL eddy_dfs (not signed off): 3 passed

Decision
--------

The build improves every clock figure and brings the utilization within its
budget, at better setup and equal hold, but its abstract could not be
connected at cfg_rst_n, which an SoC cannot take. Main went back to release
1.0's flow files, which release-2 signed off (commit 0c3560b); the tree of
79afc03 and the eco change of 55dfa8c are on the branch tree-slvt.

Pin clearance (branch adopt)
----------------------------

Commit 41753b7 (branch adopt, on top of the records) takes the tree and the
eco change again and adds a fourth eco round, flow/pin_clearance.tcl: a
routing obstruction on the layer above each of the 447 boundary pin shapes,
over the pin and 0.2 um to each side, 1.4 um into the core; every signal
wire is routed again from its guides, and the final stage removes the
obstructions (FLW-0091: 447 removed). The checkout of this build was moved
to 41753b7 and ``make final`` and ``make handoff`` went on from round 4:

========================  ========  ========
stage                     seconds   peak GB
========================  ========  ========
round 4, obstructions     36        2.1
round 4, route            937       17.2
final database, GDS       127, 13   4.5
========================  ========  ========

Router faults by pass in round 4: 21,288 / 3,125 / 2,122 / 53 / 2 / 2 / 0.
The final stage reports setup +9.0 ps and hold +4.9 ps, as before the round.
Every hand-off check passed, the abstract's among them::

    PASS pin_access_pins 898 898
    PASS pin_access_unreachable 0 0

The layout figures on the final database (scripts/layout_figures.tcl), from
the own checks of ``make signoff`` below: utilization 56.85%, SLVT share
15.14%, SRAM clock lead 42.1 ps at FF, clk insertion 366.1 ps and skew
50.4 ps at SS.

Router faults by pass, all stages
---------------------------------

==============  =======  =====  =====  ===  ===  ===  ===
stage           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
route           20,415   2,812  2,058  23   2    2    0
eco round 1     20,539   2,922  2,199  82   2    2    0
eco round 2     21,291   3,139  2,117  55   2    2    0
eco round 3     21,291   3,139  2,117  55   2    2    0
eco round 4     21,288   3,125  2,122  53   2    2    0
==============  =======  =====  =====  ===  ===  ===  ===

Sign-off in full
----------------

The hand-off text views of the build were committed in 8d4c135 (branch
adopt), the checkout was moved to it, and ``make signoff NUM_THREADS=8
ROUTE_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran. Every stage
was up to date (the stamps of all stages matched the content of their
inputs), so it rebuilt the hand-off documents and manifest, ran the hand-off
checks and their failing inputs, the sign-off command, the own checks and
their failing inputs, and passed its gate: 2,329 s, 10.2 GB peak (the
largest process). The sign-off command::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  coverage     4 of 4 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 316 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  electrical   13 of 13 items passed, 785 s
    PASS  rtl          6 of 6 items passed, 786 s
    PASS  slack        42 of 42 items passed, 786 s
    PASS  gatesim      24 of 24 items passed, 910 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  clocks       16 of 16 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1410 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eddy_dfs: 29 passed; not applicable: lock, frozen, antenna, levels, record

(excerpt: size, structure, placement, crossings, grid, equiv, lvs, macros,
parasitics, corners, exceptions, constrained, sdc, goals and faults passed
as well). The checkout lay outside the repository's usual place, so the lock
check had no lock beside it; the record check wrote runs/signoff.csv, which
was committed in bf9ab6c. The release run (release-1.1.rst) judged the
same build with both.

==========================================  ==========================================
item                                        release-3
==========================================  ==========================================
setup, func, SS                             +9.02 ps, u_envelope.lag[0] to
                                            stage1_chain1[22]
hold, func and shift, FF                    +4.90 ps, lag_sums[1550] to
                                            u_envelope.snapshot[1550]
hold, shift, SS                             +19.5 ps, scan_in[7] to
                                            u_envelope.snapshot[961] (SI)
clk port registers to mean arrival, SS      18.5 ps (at most 44.4)
clock slew, TT                              50.3 ps (at most 60)
static drop                                 VDD 2.34%, VSS 2.40%
power at TT, workload                       72.8 mW
placed cells                                83,612 with taps and macros, fillers
                                            aside (final stage's cell report)
wire                                        713,943 um, none above M7
router faults, DRC markers judged           0, 0
bench                                       11 cycles a tone, 3 lanes, 11,264 cycles
                                            a symbol
coverage                                    100% of lines, 99.36% of branches
mutants                                     28 of 30, 19 of 20 in control
==========================================  ==========================================

The worst endpoints of the final stage and the sign-off's slack items are in
release-3-paths.txt (scripts/path_excerpts.py).

Own checks on the final database (``make own-checks`` and ``make
test-own-checks`` in the same make signoff):

=============================  ===========  ==============  ======
figure                         release-3    budget          result
=============================  ===========  ==============  ======
scan chains                    854 to 855   within 1 flop   pass
scan shift, all 16 chains      0 errors     0               pass
reset simulation, unknowns     0 of 2,138   0               pass
utilization                    56.85%       55.0 to 57.0%   pass
SLVT share of cells            15.14%       at most 35%     pass
shift offset between trees     20.7 ps      at most 5 ns    pass
SRAM clock lead at FF          42.1 ps      at least 22 ps  pass
clk insertion at SS            366.1 ps     at most 300 ps  miss
clk skew over the flops, SS    50.4 ps      at most 40 ps   miss
=============================  ===========  ==============  ======

The two misses stand in signoff/pending. Each own check failed on its bad
input (make test-own-checks: a broken chain, an unknown rpt_valid, tight
limits and a database without a clock tree), and each hand-off check on its
own (an abstract without rpt_valid, a wider outline, a fast model with the
slow clock-to-output).
