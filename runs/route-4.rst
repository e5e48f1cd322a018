route-4: closure flow through detailed route
=============================================

Flow of commit db8e457, RTL as frozen at fd782ce, three lanes, the core fixed
at the frozen outline (181.872 x 227.34 um). NUM_THREADS 8, 12 for routing.

What changed
------------

- Synthesis maps memories to flops before every register is kept
  (rtl-probe-6): 66,284 standard cells, 13,679 flops.
- Placement target density 0.52 (was 0.62) and one site of padding on each
  side of every cell at global and detailed placement (drtest-1).
- The clock tree is built without non-default rules. Leaf buffers more than
  10 um from their sinks' centre move there, and leaves wider than 60 um are
  split among copies of their buffer. Gated branches and then single leaves
  whose registers arrive early get delay buffers ahead of their gate or leaf
  buffer, up towards the 90th percentile of the latencies. cfg_clk gets
  delay buffers at its root until its mean register latency matches clk's.
- Repair at global route runs inside incremental global routing, in two
  rounds, with setup margin 10 ps, hold margin 5 ps and slew and load
  repaired to 80% of their limits.

Clock tree
----------

From the tree stage's reports (placement parasitics, clock wires on M5, with
derates):

=============================  ======================  ===========================
figure                         route-3                 route-4
=============================  ======================  ===========================
clk latency at SS, p5 to p95   330.7 to 395.8 ps       373.9 to 408.9 ps
clk latency at SS, min to max  299.7 to 407.3 ps       335.0 to 420.8 ps
cfg_clk mean at SS             193.5 ps                398.9 ps (clk 395.2 ps)
leaves split, moved            none                    135 split (146 copies), 281 moved
delay buffers                  none                    208 at gates, 73 at leaves, 8 at cfg_clk
setup / hold after repair      -1.0 / +4.8 ps          -2.0 / +4.4 ps
hold buffers (tree stage)      about 1,300             682
shift-mode hold buffers        39                      145
=============================  ======================  ===========================

Global route
------------

No overflow (M2 42.7%, M3 42.6%, M4 26.3% of their derated resources),
858,329 um of wire. The first repair round took setup from -43.7 to -11.6 ps
(1,115 cells resized, 410 buffers) and added 97 hold buffers; the second took
-13.5 to -9.6 ps and added 2. After the last incremental route the worst
setup slack was -10.0 ps on two endpoints, both in lane 0
(imag_real[18] and [19]), and hold +5.1 ps. The path is a chain of 24 SLVT
adder cells whose launch register's clock arrives 40 ps after the capture
register's (431.7 against 364.1 ps with derates), so the skew, not the logic,
takes the slack. In route-3 the second, full global route had moved the worst
path from -0.01 to -46.0 ps.

Detailed route
--------------

The router converged to no fault in six passes, 11 min 49 s in all and 18.8 GB
at the peak (route-2: 129 faults after nine passes of 11 to 30 minutes, 38.0 GB).

====  ======  ======
pass  faults  time
====  ======  ======
0     20,255  4:28
1     2,923   4:13
2     2,136   1:59
3     49      0:47
4     1       0:07
5     0       0:03
====  ======  ======

The whole route stage (global route, both repair rounds and detailed route)
took 1,682 s. The tree stage took 776 s, most of it in the balance rounds,
each of which times the whole clock network again.

Not checked here: which of the two router changes (density and padding, or
the tree without non-default rules) gave how much of the gain, since both
went into one run.

Repair on extracted parasitics and final stage
----------------------------------------------

On the routed database, extracted, the worst setup slack was -10.4 ps
(lane 0) and the worst hold slack -22.3 ps at FF, on 418 endpoints, most of
them scan SI pins: hold had passed at +5.1 ps on global-route parasitics. The
eco stage repaired on the extracted parasitics (setup margin 8 ps, hold
margin 8 ps, 393 hold buffers, 440 cells added or changed). Its first
version rerouted only the 884 touched nets and kept the other wires, but the
router then started over on every net from the guides stored with the
database, on top of the old wires, and reported 2.8 million faults in its
first pass, so it was stopped. The stage now removes every signal wire and
routes the whole design again: global route, then the router converged from
20,694 faults to none in seven passes. The stage took 975 s, 19.1 GB at the
peak.

Final stage, SPEF read into each scene:

==================  ============  ============
figure              eco's view    final
==================  ============  ============
setup at SS         -20.8 ps      -11.9 ps (rpt_data[43]_reg/D)
hold at FF          +0.3 ps       +0.3 ps
==================  ============  ============

The full reroute undid part of the setup repair, so setup is still open at
the final stage, on a few endpoints.
