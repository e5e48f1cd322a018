eddy_dfs integration notes
==========================

The SoC places two instances of eddy_dfs, one for each 80 MHz segment of a 160 MHz
channel. Each instance takes the FFT output of two of the four receive chains in
its segment, the segment's channel estimate, the re-encoded bits and the common
phase, and sends one report per data symbol to the pulse classifier. The two
instances are independent. Each has its own streams, resets and register port, and
both can run on the same clk and cfg_clk. Both are built with the same LANES, which
software can read in the LANES register.

The views now in handoff/ are built from the final database of run release-11,
which its sign-off run judged; every item that it still misses is listed
under Open items at the end.

Hand-off views
--------------

``make handoff`` builds the views from the final database (``make final`` makes
it) into build/eddy_dfs/handoff/, checks them, and writes MANIFEST.sha256 with the
sha256 of every view and of the database, parasitics and GDS that they came from.
``make handoff-update`` copies the text views and the manifest into the
repository's handoff/ folder. The GDS, the netlists and the SPEF stay out of git
and are known by their sha256 in the manifest.

======================  ==========================================  ======================
file                    contents                                    written by
======================  ==========================================  ======================
eddy_dfs.gds            the final layout with its fillers           flow/gds.py
eddy_dfs.lef            abstract: outline, signal pins, supply      flow/handoff_views.tcl
                        pins on M8 and M9, obstructions on M1 to
                        M7 as routed
eddy_dfs.v              final netlist without taps and fillers,     flow/handoff_views.tcl
                        scan chains stitched
eddy_dfs_physical.v     final netlist with taps, fillers and        flow/handoff_views.tcl
                        supply connections
eddy_dfs.spef           parasitics of the final extraction          flow/final.tcl
eddy_dfs_ss.lib,        timing models at SS, FF and TT, one         flow/handoff_model.tcl
eddy_dfs_ff.lib,        session a corner
eddy_dfs_tt.lib
eddy_dfs_func.sdc,      the block's constraints in each mode, in    flow/handoff_sdc.tcl
eddy_dfs_shift.sdc      plain SDC
doc/, model/            specification, interface specification,     git archive of HEAD
                        these notes and the reference model
======================  ==========================================  ======================

Two checks run on every hand-off, with their reports in
build/eddy_dfs/reports/handoff/. The abstract is read with the kit's technology
LEF into an empty design, compared with the netlist's ports, the frozen outline and
the pin sides, and two instances are placed side by side, where the detailed
router's pin access must reach every pin of both. Each timing model is read into a
wrapper in OpenSTA, and its setup and hold margin at every input and its
clock-to-output delay at every output are compared with the routed block's own
timing at the same corner with the same parasitics, within 0.5 ps. The abstract
check is seen to fail on a LEF without rpt_valid and on one with a wider outline,
and the model check on a fast model written with the slow corner loaded as well
(tests/cases/).

Outline and pins
----------------

The die is 186.192 x 231.66 um, and the core inside it is 181.872 x 227.34 um,
2.16 um in from each edge. Both instances are placed R0. The abstract has no
SYMMETRY statement, and a mirrored instance would move the interfaces to the other
edge. Each pin is a 24 x 84 nm shape on the die edge, on M4 on the west and east
edges and on M5 on the north and south edges, with 96 nm between neighbouring pins.
The spans below are measured from the die's lower left corner.

==================================  =====  =====  =================
pins                                edge   layer  span (um)
==================================  =====  =====  =================
fft_valid, fft_ready, fft_sop,      west   M4     y 109.40 to 115.74
fft_data[63:0]
est_valid, est_ready, est_sop,      west   M4     y 131.96 to 144.44
est_data[127:0]
rpt_valid, rpt_ready, rpt_sop,      east   M4     y 66.20 to 72.54
rpt_data[63:0]
cpe_valid, cpe_ready, cpe_sop,      east   M4     y 110.65 to 113.92
cpe_data[31:0]
dec_valid, dec_ready, dec_sop,      east   M4     y 153.76 to 157.02
dec_data[31:0]
reg_req, reg_ack, reg_we,           north  M5     x 100.09 to 107.20
reg_addr[7:0], reg_wdata[31:0],
reg_rdata[31:0]
clk, cfg_clk, rst_n, cfg_rst_n      south  M5     x 94.04 to 94.33
scan_en, scan_in[15:0],             south  M5     x 139.07 to 142.14
scan_out[15:0]
==================================  =====  =====  =================

The block uses every metal layer of the kit. Its signals are routed on M1 to M7,
and M8 and M9 carry its supply mesh, 1.6 um straps with VDD and VSS side by side,
a pair every 12 um, horizontal on M8 and vertical on M9. There is no routing layer
above M9, so the SoC must take its signals and its own grid around the block, never
across it, and must leave a channel along each edge for the pins. The abstract shows
M1 to M7 as routed, so a router will find gaps in them. The block was extracted and
timed with nothing in those gaps, so the SoC should cover the whole outline with a
routing blockage on M1 to M9 and reach the pins from outside.

Timing at the ports
-------------------

Every input is registered next to its pin and every output comes from a register.
A budget is the delay that the SoC may use outside the block, in both directions,
counted from the mean clock arrival at the block's registers.

======================  ==================================  =========  ==========
interface               ports                               clock      budget
======================  ==================================  =========  ==========
received tones (FFT)    fft_*                               clk        360 ps
estimates               est_*                               clk        400 ps
decoded tones           dec_*                               clk        480 ps
common phase            cpe_*                               clk        480 ps
report                  rpt_*                               clk        445 ps
register port           reg_*                               cfg_clk    2.0 ns
scan, shift mode        scan_*, and every port in shift     both       2.0 ns
======================  ==================================  =========  ==========

The budgets assume that the SoC's registers at the other end of each port are
clocked at that mean arrival. On the hand-off database (run release-11, extracted)
the mean arrival after the clock pin is:

==========  =========  ==========  ==========
clock       mode       SS          FF
==========  =========  ==========  ==========
clk         func       329.2 ps    220.5 ps
clk         shift      320.0 ps    214.8 ps
cfg_clk     both       310.6 ps    193.8 ps
==========  =========  ==========  ==========

The SoC's clock tree must therefore reach the block's clk and cfg_clk pins that
much earlier than the registers that it connects to them. The figures are written
into the header of each hand-off SDC, which names one register near the mean as
the reference pin of every port delay, as the block's own constraints do. That SDC
is for timing the block's netlist. In a flat run of the SoC every pin name in it
takes the instance path as a prefix, and its driving cell (BUFx4_ASAP7_75t_R), its
10 fF loads and its port delays give way to the SoC's real neighbours.

The timing models carry the block's clock latency in their arcs, so an SoC run
with them needs no insertion delay of its own for the block. They were written
from constraints/soc_model.sdc: with propagated clocks, without a driving cell,
because write_timing_model would add the clock port's driver to every arc, and
without derates, so the SoC must apply its own 5% early and late derate to them. The
models hold the shift-mode arcs beside the functional ones, since scan_en is left
free. The arcs at rst_n and cfg_rst_n are not requirements. Both resets are
asynchronous and reach only their synchronizers, so the SoC bounds each with a
maximum delay of one compute period (888.8 ps) from its driver and checks no hold,
as the block's constraints do. No port arc passes through an SRAM, so the
SRAM's typical-only view does not enter the models.

Clocks, resets and configuration
--------------------------------

clk runs at 1.125 GHz (888.8 ps) and cfg_clk at 200 MHz (5 ns). They need no phase
relation, because the only crossings are inside the block. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, and every flop
behind the synchronizer is reset synchronously, so each clock must run while its
reset is low. What each reset does at the ports, and when a domain is in reset, is
given in the interface specification, sections Clocks and resets and Resets alone.
scan_en must be held at 0 in functional operation.

The usual start of an instance is:

1. Start clk and cfg_clk, and hold rst_n and cfg_rst_n low, with scan_en at 0.
2. Release cfg_rst_n and rst_n, in either order.
3. Write CONFIG (lane shift and bin shift) through the register port, and read
   LANES. A CONFIG write applies from the first symbol whose first tone is issued
   at least 40 cycles of cfg_clk after the write, so it can be changed between
   packets without stopping the streams.
4. Send a packet's 1024 estimate words, the first marked by est_sop, then its data
   symbols on the FFT, decoded-tone and phase streams, each with its own start
   mark.

A reset of one domain alone needs no reset of the other. The configuration
survives a compute reset, after which every stream waits for the next est_sop.
After a configuration reset the compute side takes the default configuration at
its next symbol start. A CONFIG write made a few cycles before a configuration reset
reaches the compute side only if the compute side sampled its request before the
reset cut it (interface specification, Resets alone).

The input streams
-----------------

The stream ports and their rules are given in the interface specification, section
Streams. Three of the rules size the blocks around eddy_dfs.

**FFT output buffer.** fft_ready protects every started symbol, so the FFT can be
stalled for up to one symbol's process time, at most 16,384 + 40 = 16,424 cycles of
clk (14.6 us). The FFT's output buffer must absorb that stall. At the line rate of
one symbol per 13.6 us it is about 1,100 words of 64 bits
(1024 x 16,424 / 15,300). A start mark that reaches the block before its packet's
est_sop also holds the FFT until that est_sop is taken (see Estimate load), which
the buffer does not cover, so the FFT must hold the next packet's first words
until its est_sop has been taken.

**Decoder deadline.** Symbol n is processed only if its first decoded word and its
phase have transferred in a cycle before the one in which the first FFT word of
symbol n+2 transfers. The same cycle counts as late. With the FFT at line rate and
the shortest guard interval, that leaves the decoder 2 x 13.6 = 27.2 us from symbol
n's first FFT word to its first decoded word. The rule is counted at the ports, so
an FFT that bursts from its buffer brings the deadline forward. A late symbol is
reported as not cancelled, and its decoded words and phase are accepted and
dropped, so the decoder never stalls on it. Once a symbol is in process its 1024
decoded words must arrive within 16,384 cycles, or it is closed as timed out. A
decoder at line rate needs 15,300 cycles.

**Estimate load.** A packet's 1024 estimate words, the first marked by est_sop, must
come before its data symbols can start. est_ready is low while a symbol of the
previous packet has started and not completed. An est_sop closes every symbol of
the previous packet that has not started. The equalizer should therefore offer the
next est_sop no earlier than the second cycle after the previous packet's last
symbol has started (the last of its first FFT word, first decoded word and phase),
and then waits at most two symbols' process time: about 22,600 cycles (20 us) at
the block's own rate, 2 x 16,424 cycles (29.2 us) if both time out. Counted from
the packet's last FFT word, three of its symbols can still be open, and the wait is
up to 3 x 16,424 cycles (43.8 us).

Scan
----

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], with scan_en, all
on the south edge. In run release-11 the chains hold 855 to 856 flops each, so one load
takes 856 cycles (8.6 us at 100 MHz). The order of the flops comes from the hand-off
netlist, since the flow stitches the chains after placement.

In shift mode scan_en is 1, and clk and cfg_clk are both driven at 100 MHz from one
tester clock. The block's shift constraints time the two pins as one clock with the
same edges, so the SoC must balance its tester-clock paths to clk and cfg_clk of each
instance. The configuration domain's flops sit at the head of chain 0, and a lockup
latch (DLLx1) separates them from the compute flops that follow, because the two
clock trees have different insertion delays. scan_en also enables every clock gate,
so every gated clock runs during shift. Each chain's output is gated with scan_en,
so scan_out stays low in functional operation. scan_en reaches every scan flop and
clock gate through a large buffer tree, and the hand-off's SS model asks for it up
to 2.1 ns before the clk and cfg_clk edges, well inside the 10 ns shift period.

Power and bumps
---------------

At the typical corner, with the activity of the bench's workload run and each SRAM
taken at 3 mW, one instance draws 72.6 mW (sign-off of run release-11), so the two
instances draw about 145 mW.

The block is fed only from the SoC's bumps on its M9 straps, and the SoC must
provide this bump map over each instance:

- one VDD and one VSS bump every 50 um over the whole die,
- each rail in the same array of 4 columns by 5 rows, 20 bumps a rail,
- the VSS array offset from the VDD array by half a pitch (25 um) in x only,
- each bump landing on the nearest M9 strap of its rail.

Centred on the die, that puts the VDD bumps at x = 5.6, 55.6, 105.6 and 155.6 um,
the VSS bumps at x = 30.6, 80.6, 130.6 and 180.6 um, and both rails at
y = 15.8, 65.8, 115.8, 165.8 and 215.8 um, so each rail reaches within about 30 um
of every edge. The sign-off configuration lists the points after each has moved
onto its strap.

With this map the static drop of release-11's layout at the workload's power is
2.46% on VDD and 2.40% on VSS, against 3% (sign-off of run release-11). That 3% is the block's share
only, from its M9 straps down to the cells. The drop in the SoC's grid, bumps and
package adds to it, so the SoC's budget down to the block's M9 must leave room for
it. A coarser map or a different feed needs the block's drop judged again with the
real feed points.

Open items and estimates
------------------------

The sign-off of run release-11 gave SIGNOFF PASS, with setup +9.79 ps at SS
and hold +5.07 ps at FF. The hand-off still carries these items (signoff/pending
and the run records):

- The clk tree misses two of the plan's budgets at SS (own check on the final
  database of run release-11, with extracted wires): the latest flop's insertion
  delay is 388.4 ps against 300 ps, and the spread over every flop is 76.0 ps
  against 40 ps. Timing closes with both, and the port registers pass the
  sign-off's skew check against the mean arrival that the budgets count from
  (17.6 ps at SS against 44.4 ps).
- clk, rst_n, cfg_clk and cfg_rst_n lie within 0.3 um of each other on the
  south edge. The abstract leaves a way into each of them (the flow keeps the
  layer above every boundary pin free of the block's wires, 1.4 um into the
  block), but the SoC's router must reach the four pins in that small space.
- The kit's SRAM has only a typical timing view, used at every corner with a 10%
  derate, so every internal timing figure that passes through an SRAM is an
  estimate. It also has no layout, so its eight cells in the GDS are empty.
- The power figure rests on the assumed 3 mW for each SRAM.
- The block's hold slack is a few ps (5.07 ps at FF), and its setup slack
  varies between builds of the same flow (the run records give the earlier
  builds' figures). Flat timing of the SoC with two instances has not been
  run; leave a few ps of hold margin at the block's ports.
