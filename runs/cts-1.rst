cts-1: first clock trees
========================

Commit 3d58901 (flow) on the placed database of place-2's RTL (902a871),
``make cts NUM_THREADS=8``. This was the first run of the clock-tree stage:
clock wires estimated on M5, an LVT buffer tree from the tree builder, the
eight SRAM clock pins taken off the net while the tree is built and hung
afterwards on the leaf net of their address clock gate through a buffer of
their own, then setup repair at SS and hold repair at SS and FF with the shift
paths included.

Timing after repair, placement parasitics::

    wns max 0.0
    worst slack min 4.4
    [INFO RSZ-0040] Inserted 46 buffers.
    [INFO RSZ-0032] Inserted 5806 hold buffers.

Register clock latency (mean of early and late arrival)::

    clk      slow  registers 13364  min  339.9  p5  352.8  mean  381.9  p95  406.8  max  471.5 ps
    clk      fast  registers 13364  min  200.3  p5  210.2  mean  227.3  p95  242.8  max  300.3 ps

Diagnosis
---------

Setup came back to zero from the -10.5 ps of place-2, but the stage added
5,806 hold buffers, 7% of all cells. Of the buffers whose output we traced,
4,237 drive an SI pin directly, 227 an SRAM input and none a functional D pin,
so the cost is the scan chains. The chains were cut by location before the
tree existed, and 10,095 of their 13,533 steps go from one clock leaf net to
another. A flop's clock to QN at FF is about 31 ps, against 7 ps of SI hold,
8 ps of hold uncertainty and the 5 ps margin, so any step with more than about
11 ps of skew needs a buffer.

The tree builder also put the 204 clock gates on a tree of their own
(``Clock net "clk" for macros has 204 sinks``), and the gates are the RTL's
ICGx1 RVT cells. The gated branches start early and arrive late, which gives
the insertion delay of 382 ps at SS against the budget of 300 ps.

The SRAM clocks, hung on a leaf net through a buffer, came out between 18 ps
ahead of and 22 ps behind their pin registers, not the 30 ps ahead that the
plan asks for.

Fix for cts-2
-------------

- The chains keep their members and ends, and each chain is reordered by clock
  leaf net after the tree is built (groups in the order of their mean place).
- The clock gates become ICGx3 LVT cells before the tree is built.
- Each SRAM's clock buffer is driven from the net one level above its address
  gate's leaf net.
