cts-4: clock gates cloned by location
=====================================

Run release-7 signed off with the clk tree 366.3 ps deep at SS (budget
300 ps) and 50.7 ps of spread between flops (budget 40 ps). Its tree stage
put the latest flops 351.9 ps behind the clk port, read from the stage's
cts_tree.rpt, and the deepest gated branches were the wide ones. Read with
scripts/clock_gate_depth.tcl on that stage's database (nominal arrival at
SS, clock wires on M5), from the gate's output to its latest flop, u_symbol_control.u_tone_queue.second_clk (244 flops) took
125.6 ps, u_envelope.snapshot_clk (1,797 flops) 123.7 ps and
u_tone_buffer.odd_clk (74 flops over all four banks) 118.9 ps, against
73 to 92 ps for a lag-sum gate. The tree builder and the branch balance
then delay every other branch to that depth.

This run clones each clock gate for each group of its registers that spans
at most a given width plus height and holds at most a given number of them,
and places the gate and each clone at the centre of their group (branch
gate-clones, commit 15a4133 with the settings of trial ga). Every trial ran
the whole tree stage (``make cts NUM_THREADS=8``) on release-7's placed
database, with its settings in the environment as commit 2f450e6 (branch
cts-4-trials) reads them; gf and gg clone only the gates with more than 128
flops or a spread over 120 um. Figures are
the stage's own: latencies from cts_tree.rpt (mean of early and late
derated arrival at SS, clock wires estimated on M5), setup and hold after
the stage's repair, area with taps and macros.

=====  ================================  ======  =======  =====  ======  ======  ======  ======
trial  groups, gate clusters at leaves    clones  min      max    spread  setup   hold    area
                                                  (ps)     (ps)   (ps)    (ps)    (ps)    (um2)
=====  ================================  ======  =======  =====  ======  ======  ======  ======
r7     none (release-7's stage)          0       314.1    351.9  37.8    -1.7    +3.8    23,238
ga     60 um, 128 flops; 4 within 60 um  397     298.5    326.7  28.2    -2.0    +4.5    23,545
gb     40 um, 128 flops; 4 within 60 um  827     303.9    345.8  41.9    -4.0    +4.3    24,024
gc     90 um, 256 flops; 4 within 60 um  149     306.6    350.6  44.0    -0.7    +4.9    23,284
gd     60 um, 128 flops; 12 within 60 um 397     303.7    344.5  40.8    -1.4    +0.5    23,588
ge     60 um, 128 flops; 24 within 80 um 397     331.3    363.8  32.5    -5.4    +2.9    23,643
gf     as ga, 57 gates selected          254     292.8    322.0  29.2    -8.4    +4.8    23,397
gg     as gf; 5 within 60 um             254     292.9    324.0  31.1    -0.8    +4.7    23,394
=====  ================================  ======  =======  =====  ======  ======  ======  ======

Trial ga took 25 ps off the latest flop and 10 ps off the spread. Below
every gate there are now at most three buffer levels and 69.4 ps, and the
depth moved up into the gates' own tree, which serves 601 gates instead of
204 (151 clusters of gates at its leaves against 53, so four levels of its
H-tree against two). The clock path of a gate with no delay buffer ahead of
it (u_tone_buffer.u_bank0's write-data gate), read with the same script as
output arrival of each cell, is::

    clk_entry (BUFx16f, beside the port)        27.4
    clkbuf_0_clk (root, 109 um north)           75.4
    four levels of the gates' H-tree           178.4
    leaf buffer, 82 um on, three gates         227.8
    clock gate clock pin                       231.0

The tree builder ends its H-tree when a region holds at most 15 sinks, so
151 gate clusters take four levels of about 25 ps each. Larger gate clusters
(gd, ge) cut the H-tree to two or one levels, but their leaf wires spread the
gates' arrivals, and the branch balance then put 662 and 970 delay buffers
ahead of gates instead of 160. Narrower groups (gb) deepened the gates' tree, and wider
groups (gc) left the wide branches in place. Cloning only the 57 gates with
more than 128 flops or a spread over 120 um (gf, gg) gave the earliest
latest flop, 322.0 ps, with 254 clones. Wide gates are common: the 32
lag-sum gates (56 flops each) spread over 132 to 142 um, width plus height,
and the operand register file's 48 entry gates (32 flops each) over 103 to
128 um.

What ga costs
-------------

ga's tree has 735 more clock buffers (803 um2 against 566 um2) and 397 more
clock gates (175 um2 against 59 um2), less 213 hold buffers and 161 delay
buffers, 307 um2 in all. Of its 601 gates, 471 drive 16 flops or fewer, and
all but 3 drive their flops through a buffer of the tree builder. Release-7 ended at
56.84% utilization, 0.16 points below the 57% ceiling of the own check
(56% with one point for the rounding of the outline), and 307 um2 is 0.74
points of the core. The clones therefore do not fit the frozen outline as
they are, and main keeps release-7's tree stage. gf and gg add 159 and
156 um2, 0.38 points, which would still carry release-7's 56.84% past 57%.

The full flow of 15a4133 from ga's stage onwards is run release-8, a trial
and not a release candidate, for the figures after routing and extraction.

Run release-8
-------------

Release-8 continued a copy of release-7's folder from the placed database
(``make final NUM_THREADS=8 ROUTE_THREADS=12`` at 15a4133). Its tree stage
took 848 s and gave the figures of ga above. Detailed routing converged to
0 violations in 1,713 s. Setup and hold read as follows in its log:

=================================  ==========  =========
point                              setup (ps)  hold (ps)
=================================  ==========  =========
after global route (estimate)      -4.6        +5.0
after detailed route (extracted)   -13.0       -3.2
=================================  ==========  =========

The first eco round's repair changed 446 cells. The run stopped in the eco
rounds when its machine was shut down, and its folder and log went with it,
so it has no final database and no figures of insertion, skew or
utilization after extraction. The figures above were read from the log while
the run went on. It was not run again, since its area already rules the
clones out.

Not tried
---------

Dropping the tool's buffer on gated nets small enough for the gate itself to
drive, or a smaller gate cell on the clones, would take back part of the
area, and a wider gate cluster with a second leaf level might shorten the
gates' tree. None of these was run.
