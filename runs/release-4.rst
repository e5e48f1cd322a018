release-4: a clean build of release 1.1's flow
==============================================

Commit bf9ab6c (the flow files of release 1.1, c378048; runs/signoff.csv as
renewed by release-3) was cloned into an empty folder at 09:37 and built
with ``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8``, beside
release-3's sign-off and release run (three jobs).

Repeatability
-------------

The databases of placement, the clock-tree stage, the shift-mode hold step
and the first global route have the same sha256 as release-3's::

    3f9f959a...  5_place.odb
    a5ea7767...  6_cts.odb
    35a5d7a3...  6_1_shift_hold.odb
    4496c620...  7_1_global_route.odb

The route stage's log matches release-3's line for line (CPU times aside)
through the repair at global route and up to 80% of the detailed router's
first pass, where the fault counts part (11,352 against 11,350). Faults by
pass:

==============  =======  =====  =====  ===  ===  ===  ===
build           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
release-3       20,415   2,812  2,058  23   2    2    0
release-4       20,405   2,822  2,015  31   2    2    0
==============  =======  =====  =====  ===  ===  ===  ===

The detailed router at 12 threads therefore does not repeat exactly on the
same input, and everything after it (eco rounds, final database, hand-off
views) follows its own routes. The repaired database 7_2_repaired.odb also
differs in sha256 although its log is the same; what differs in it was not
read.

Eco rounds and final stage
--------------------------

Worst setup at SS and hold at FF, on extracted parasitics before each
round's repair and on the repair's own estimate after it (ps):

======================  ===============  ===============
point                   release-4        release-3
======================  ===============  ===============
route stage, extracted  -38.3 / -6.7     -38.2 / -6.9
round 1 repaired        +8.9 / +1.0      see release-3
round 2 input           -3.3 / +0.6      -2.6 / +0.5
round 2 repaired        +16.1 / +3.2
round 3 input           -15.3 / +3.5     +9.0 / +4.9
final stage             -15.2 / +3.5     +9.0 / +4.9
======================  ===============  ===============

Router faults by pass in the eco rounds:

==============  =======  =====  =====  ===  ===  ===  ===
round           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
1               20,801   2,832  2,184  59   3    3    0
2               20,848   2,942  2,030  74   6    6    0
3               20,848   2,942  2,030  74   6    6    0
4               20,848   2,941  2,017  101  0
==============  =======  =====  =====  ===  ===  ===  ===

Every round ran through (no RSZ-0074 stop). The build ended with one
endpoint missing setup, u_envelope.stage1_chain1[5]_reg/D at -15.2 ps. Its
path (report_checks on the final database with its SPEF) crosses the buffer
tree of u_envelope.lag[0]: wire17765, a BUFx16f with 45 loads, reaches
place9954 through 71.5 ps of wire at a 215 ps slew. Round 2's repair had
ended at +16.1 ps on its estimate, and its reroute took the path to
-15.3 ps. Round 3, the useful-skew step, left the register alone, since it
kept only 53.2 ps of launch slack against the 60 ps that the step asks
for (FLW-0071), and round 3 had no other repair. Hold stayed at +3.5 ps.

Stage times at 8 threads (12 for routing): synthesis 53 s, placement 217 s,
clock trees 763 s, route 1,504 s (18.6 GB), eco rounds 219 + 852, 233 +
889, 84 + 878, 32 + 828 s (17.4 GB at most), final 140 s.

The hand-off views were built; ``make signoff`` was stopped in the
hand-off checks, before the sign-off command, once the final stage's setup
miss was known, to give the machine to run release-5, which takes this
build on from round 3 with a setup repair in that round (commit 373a595).
