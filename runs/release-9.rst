release-9: main's flow rebuilt from an empty folder on a new machine
=====================================================================

The build machine was replaced between sessions, so every build folder was
gone. Release-9 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` in a clean
checkout of commit 92cbfd8, with an empty build folder. Since release-7's
commit (d227344) only documents, the pending rows' text and an analysis
script outside make (scripts/clock_gate_depth.tcl) have changed. It checks that the committed files
still build and sign off on the new machine. It is not a release: the
figures of the README stay those of release-7.

The command gave::

    SIGNOFF FAIL eddy_dfs (not signed off): 30 passed; failed: rebuilt;
      not applicable: frozen, antenna, levels
    figures: ... power_mw=72.835 ... setup_slack_ns=0.00514 hold_slack_ns=0.003426 ...

Every check passed but rebuilt, which compares the committed hand-off views
(release-7's) with this build's. The LEF, the three Liberty models and both
SDC files differ, for instance cpe_sop's input capacitance (1.2250 against
1.1896 fF at SS), because the detailed router does not repeat exactly. The
own checks gave the same result as on release-7: the scan shift through all
16 chains (854 and 855 flops), the reset simulation, utilization, SLVT share,
shift offset and SRAM lead pass, and clk insertion and skew miss, as they
stand in signoff/pending.

========================================  ============  ============
figure                                    release-7     release-9
========================================  ============  ============
setup at SS (ps)                          +9.73         +5.14
hold at FF (ps)                           +2.01         +3.43
power at TT (mW)                          72.8          72.8
static IR drop, worst rail                2.40%         2.40%
utilization (own check)                   56.84%        56.84%
SLVT share of cells                       15.14%        15.15%
clk insertion at SS (ps, budget 300)      366.3         366.8
clk skew between flops at SS (ps, 40)     50.7          49.9
SRAM clock lead at FF (ps)                42.1          42.1
========================================  ============  ============

The worst setup path ends at u_engine.g_lane[2].u_lane.older[6]_reg/D (from
u_engine.read_address[42]_reg) and the worst hold path at
u_envelope.snapshot[1725]_reg (from lag_sums[1725]_reg), read from the
sign-off command's func reports at SS and FF.

Routing and eco rounds
----------------------

The router's first pass found 20,404 faults, as in release-7, and the later
passes parted from it (2,825 against 2,837 after pass 1):

==============  =======  =====  =====  ===  ===  ===  ===
stage           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
route           20,404   2,825  2,090  29   1    1    0
eco round 1     20,919   2,867  2,003  71   4    4    0
eco round 2     21,042   3,095  2,027  42   2    2    0
eco round 3     21,249   3,074  2,021  77   3    3    0
eco round 4     21,249   3,078  1,988  81   6    6    0
==============  =======  =====  =====  ===  ===  ===  ===

Worst setup at SS and hold at FF (ps) before each round's repair, on the
repair's own estimate, and after the round's route:

======================  ===============  ===============  ===============
round                   before           repaired         after route
======================  ===============  ===============  ===============
1 (eco.tcl)             -38.2 / -6.8     +9.7 / +1.3      +5.0 / +1.3
2 (eco.tcl)             +5.0 / +1.3      +13.2 / +3.9     -3.0 / +3.1
3 (eco_skew.tcl)        -3.0 / +3.1      +13.5 / +3.1     +5.8 / +3.4
4 (pin_clearance.tcl)   -                -                +5.1 / +3.4
5, 6 (eco_close.tcl)    +5.1 / +3.4      unchanged        unchanged
======================  ===============  ===============  ===============

Round 1 changed 423 cells and touched 812 nets, as in release-7, and round 2
748 and 1,443. Round 2's route again fell short of its repair's estimate,
by 16 ps of setup, and round 3 made it up. The closing rounds passed the
database on unchanged, so their repair and reroute still have not run in a
build.

Stage times
-----------

At 8 threads (12 for routing), with nothing else of weight on the machine:

====================================  ========================  ========
stage                                 seconds                   peak GB
====================================  ========================  ========
synthesis to placement                62, 13, 10, 12, 237       2.8
clock trees and repair                920                       2.2
shift-mode hold                       56                        1.5
global and detailed route             2,165                     18.8
eco round 1, repair and route         307, 1,090                3.8, 17.4
eco round 2, repair and route         288, 1,140                3.8, 17.5
eco round 3, repair and route         173, 1,183                3.5, 17.5
eco round 4, clearance and route      44, 1,158                 2.1, 17.4
closing rounds 5 and 6 (decisions)    84, 80                    2.5
final database, GDS                   178, 20                   4.5
hand-off views and margins            911                       2.9
====================================  ========================  ========

``make signoff`` took 13,038 s in all, with 18.8 GB at most. The slowest
check of the sign-off command (routing) ended 1,748 s after it started.
Its routed picture is release-9.png.

Not done
--------

The views of this build were not committed, so the rebuilt check was not
run against them and the build has no SIGNOFF PASS of its own. The
databases of the clock-tree stage and the first global route were not
compared with release-7's by sha256, since release-7's folder was lost with
the old machine.
