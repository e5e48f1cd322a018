eddy_dfs design specification
=============================

eddy_dfs looks for radar pulses that arrive while the access point is receiving a
Wi-Fi packet. For every HE or EHT data symbol of 1024 tones it rebuilds each used
tone from the decoder's re-encoded bits and the channel estimate, rotates it by the
symbol's common phase and subtracts it from the received tone on both receive
chains. What remains is noise plus whatever the packet does not explain, such as a
radar pulse. We autocorrelate each chain's residuals across tones at lags 0 to 15,
and once the symbol is complete the lag sums are turned into 32 bins of residual
energy, 0.4 us each, which go to the pulse classifier as one report per symbol.

The block is one flat ASAP7 hard macro on a 1.125 GHz clock, with about 50,000
placed cells and eight 256x128 SRAMs. There is no hardened partition, and the
sign-off configuration has one level, eddy_dfs. What is seen at the ports and
registers, including every arithmetic step, is fixed in the interface
specification. This document describes how the design meets it.

Units
-----

The top module eddy_dfs contains the units below. The instance names are the ones
that the flow and the layout use.

================  ==============  ========  ==========================================
instance          module          clock     function
================  ==============  ========  ==========================================
u_symbol_control  symbol_control  clk       packets, stream states, symbol start,
                                            lateness, timeout, FFT back-pressure,
                                            decoded-tone and phase input buffers,
                                            report order and drops, status counters
u_tone_buffer     tone_buffer     clk       four SRAMs holding two symbols of
                                            received tones
u_channel_store   channel_store   clk       four SRAMs holding the packet's channel
                                            estimate
u_mapper          tone_mapper     clk       802.11 Gray mapping of both streams to
                                            12-bit points
u_engine          tone_engine     clk       the per-tone schedule and its execution
                                            units (next table)
u_envelope        envelope        clk       lag window and 32-point transform of the
                                            lag sums into bins
u_report          report_tx       clk       queue of four reports and the 11-beat
                                            report stream
u_reg_bank        reg_bank        cfg_clk   register port and register map
u_config_sync     handshake_sync  both      configuration word from cfg_clk to clk
u_status_sync     handshake_sync  both      status word from clk to cfg_clk
u_compute_reset   reset_sync      clk       synchronizer of rst_n
u_config_reset    reset_sync      cfg_clk   synchronizer of cfg_rst_n
================  ==============  ========  ==========================================

tone_engine holds the operand register file and everything that works on it.

==============  =================================================================
module          function
==============  =================================================================
tone_sequencer  the fixed per-tone schedule: staging entries, multiplier and lane
                slots, residual writes, symbol boundaries, and the configuration
                that travels with each symbol
operand_rf      48 entries of 16-bit I/Q in flip-flops, eight read and three write
                ports, write bypass into every read port, one clock gate per entry
cmul            pipelined 16x16 complex multiplier with rounding, saturation and a
                two-term accumulate, shared by rebuild and rotation, followed by
                the subtract that forms the residual
energy_acc      40-bit saturating residual and received energy
lag_lane        one per lane (LANES of them): shift, round and saturate to 10 bits,
                one exact complex lag product a cycle, and the 28-bit lag sums
                that the lane owns, gated per group
==============  =================================================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper.

============  ===================================================================
wrapper       contents
============  ===================================================================
sram_256x128  fakeram_256x128 (instance u_ram) with pin registers on every input
              and on the read data. A read issued in cycle c returns its data in
              cycle c+3, and a write issued in cycle c is in the array after the
              edge that ends cycle c+1.
clock_gate    ICGx1_ASAP7_75t_R with its test enable on scan_en
sync_2ff      two flip-flops without reset
reset_sync    two DFFASRHQNx1 flops with asynchronous clear and synchronous
              release
============  ===================================================================

The macros are u_bank0 to u_bank3 in both memory units. In tone_buffer the bank
number is 2 x pair + half, and in channel_store it is the tone number divided by
256.

Data flow
~~~~~~~~~

FFT words go straight into the tone buffer and estimate words into the channel
store. Decoded words wait in a four-word input buffer and phases in a two-entry
buffer inside symbol_control. One tone ahead of the engine, symbol_control reads
the tone's received word and estimate from the SRAMs, maps its decoded word and
hands the engine a bundle: two received tones, four estimates, two points, the
tone code, and with tone 0 the symbol's phase and configuration. At the end of a
symbol the engine passes its 32 lag sums, two energies and shifts to the envelope
unit, which takes a snapshot and computes the bins while the next symbol runs.
report_tx then sends the report.

Number formats
--------------

==============================  ================================================
quantity                        format
==============================  ================================================
received tone, estimate         16-bit two's complement I and Q
common phase                    Q1.14 cosine and sine
mapped point                    12-bit Q2.10 (1.0 is 1024)
rebuild, rotation, residual     16 bits, rounded half up and saturated
lane input                      10 bits after the lane shift, rounding and
                                saturation
lag sum                         28 bits per part, saturating
energy                          40 bits unsigned, saturating
bin                             16 bits unsigned
==============================  ================================================

The exact steps are given in the interface specification, section Arithmetic, and
the reference model (model/eddy_dfs_model.py) implements them. The RTL must match
the model bit for bit.

Schedule
--------

A tone of both chains takes T = ceil(32 / LANES) cycles, which is 11 with three
lanes and 8 with four. In each tone period the multiplier forms six products (four
for the rebuild and two for the rotation), the subtract writes the tone's two
residuals into the register file, and the lanes form the 32 lag products (16 lags
of each chain) of the previous tone. At three lanes a symbol of 1024 tones takes
1024 x 11 = 11,264 cycles, or 10.0 us. The shortest symbol with guard interval
lasts 13.6 us (15,300 cycles), so the block keeps up with 26% to spare.

Lane slots
~~~~~~~~~~

Each lane owns a fixed set of lag sums, so every sum is added by one lane only.
With four lanes the 32 products fill eight cycles exactly, and the four lanes of a
cycle work on one chain and share the read of its newest residual. With three lanes
the 16 products of a chain do not divide by three, and if every cycle stayed on one
chain a tone would need 12 cycles. So exactly one cycle of each tone carries chain
0's lag 15 together with chain 1's lags 0 and 1. That cycle reads the newest
residual of both chains, and the lanes own 11, 11 and 10 sums. The table shows a
layout that follows the rule (c0 L15 is chain 0's lag 15).

=====  ======  ======  ======
cycle  lane 0  lane 1  lane 2
=====  ======  ======  ======
0      c0 L0   c0 L1   c0 L2
1      c0 L3   c0 L4   c0 L5
2      c0 L6   c0 L7   c0 L8
3      c0 L9   c0 L10  c0 L11
4      c0 L12  c0 L13  c0 L14
5      c0 L15  c1 L0   c1 L1
6      c1 L2   c1 L3   c1 L4
7      c1 L5   c1 L6   c1 L7
8      c1 L8   c1 L9   c1 L10
9      c1 L11  c1 L12  c1 L13
10     c1 L14  c1 L15  idle
=====  ======  ======  ======

Register-file ports
~~~~~~~~~~~~~~~~~~~

The eight read ports are shared out as follows. An assertion in the RTL checks the
allocation in every cycle.

==========  ==========  =========================================================
user        read ports  operands
==========  ==========  =========================================================
lanes       5           the newest residual of each chain in use and one older
                        residual per lane
multiplier  2           an estimate and a point, or the phase
subtract    1           the received tone
==========  ==========  =========================================================

With three lanes no cycle needs more than four of the lanes' five ports. The three
write ports take the staged operands and the two residuals of each tone.

The lanes issue a residual's first lag product in the cycle after the subtract
writes it, so the operand is read in the write cycle itself, through the write
bypass. The read, the bypass and the path into every unit's operand register must
fit in one cycle. That is about 350 ps at SS if the file stays compact, and the
floorplan is built around it.

Each chain keeps its last 16 residuals. A new residual replaces the oldest entry,
so it is written only after the lag-15 product that reads that entry (cycle 5 for
chain 0 and cycle 10 for chain 1 in the layout above). Products whose older residual
lies before tone 0 of the symbol count as zero.

Staging
~~~~~~~

The 48 entries hold the 32 history entries, the phases of the current and the next
symbol, and 14 staging entries. A tone needs eight staging entries (two received
tones, four estimates and two points). While one tone is in the multiplier, the
next tone's operands are read from the SRAMs, mapped and written through the write
ports, and the sequencer frees each entry after its last read. A tone is issued
only when all its operands are staged. Once issued it runs the fixed schedule to
the end, so a decoder that delivers slower than one tone per T cycles leaves idle
tone periods and breaks nothing. The second phase entry lets the next symbol's
phase be loaded while the current symbol finishes, so the multiplier does not stall
at a symbol boundary. The energy accumulators take one complex value a cycle over
the tone period, so one squarer pair is enough.

A tone goes through these stages.

==============  ============================  ======================================
stage           cycles                        what happens
==============  ============================  ======================================
staging         one tone ahead                SRAM reads and mapping, writes into
                                              staging entries
multiply        about 4 per product,          rebuild, accumulate, rotate, subtract
                pipelined
residual write  1                             two residuals into the history,
                                              energies accumulated
lanes           T                             the tone's 32 lag products
envelope        under 3,000, after the        windowed transform of the lag-sum
                symbol                        snapshot
report          11 beats                      header, two energies, eight beats of
                                              four bins, rpt_sop on the first
==============  ============================  ======================================

Throughput is measured by the workload run of the testbench. It reads ISSUE_SPAN
and ISSUE_INTERVAL through the register port and prints cycles_per_tone (the span
divided by 1023), lanes and symbol_cycles. The specification's goals are
cycles_per_tone x lanes of at most 33 and symbol_cycles of at most 15,300.

Symbols and lateness
--------------------

symbol_control applies the rules of the interface specification, sections Packets
and symbols, Symbol start, lateness and completion, Timeout and Reports. In short:

* Each input stream is in one of three states. After a compute reset every stream
  drops its words. An accepted est_sop opens a packet and arms the FFT, decoded and
  phase streams, which then drop words until their own start mark and become
  active. A start mark that arrives before its packet's est_sop holds its stream.
* Symbol n exists once its first FFT word has transferred. It starts in the cycle
  in which the last of its first FFT word, its phase, its first decoded word and
  the packet's 1024th estimate word has transferred.
* Symbol n is late if the first FFT word of symbol n+2 transfers in a cycle before
  its start or in the same cycle. Lateness is decided at the ports, never by an
  internal SRAM write. A late symbol's decoded words and phase are accepted and
  dropped.
* fft_ready falls when the next FFT word would overwrite a word of a started symbol
  that has not been read. A symbol counts as started for this check in its start
  cycle, one cycle before the tone buffer sets its guard, against the words of later
  symbols, so a started symbol is never overrun and its own words are never held.
* est_ready is low while a symbol has started and neither completed nor timed out,
  so a packet's estimates are never replaced under a symbol that uses them.
* A symbol that has not launched its last tone (started its buffer, estimate and
  mapper reads) 16,384 cycles after it became the symbol in process is closed as
  timed out. Apart from a start mark that waits for its packet's est_sop, this
  bounds the FFT's stall at one symbol's process time, 16,384 + 40 cycles (14.6 us).
* Reports leave in symbol order through a queue of four. A cancelled report holds
  its place while it waits for its bins. A not-cancelled report that finds the
  queue full waits at the head of the symbol table while the report stream moves,
  and is dropped only once rpt_ready has refused a beat or while a completed symbol
  is on its way to the head. A cancelled report that finds the queue full is
  dropped. Every drop is counted.

The configuration is sampled at the first tone issue of each symbol and travels
with it. The lanes switch to a new lane shift at their first product of the new
symbol's tone 0, one tone period after the multiplier has started on it, and the
bin shift goes with the lag sums to the envelope unit.

An SRAM write and read on one macro in the same cycle give the write priority, and
the read is retried in the next cycle. The staging absorbs the delay, and nothing
is seen at the ports.

Memories
--------

All eight memories are the kit's fakeram_256x128, each behind sram_256x128.

=============  ======  ===========================================  =======================
unit           macros  word                                         address of tone t
=============  ======  ===========================================  =======================
tone buffer    4       two tones of both chains (128 bits)          pair by symbol parity,
                                                                    half t / 512, word
                                                                    (t mod 512) / 2
channel store  4       one tone's 2x2 estimate, H00 in bits 31:0    macro t / 256, word
                                                                    t mod 256
=============  ======  ===========================================  =======================

The macro is 16.72 x 84 um (1,404.5 um2), single-port, with all its signal pins on
one long edge on M4. Its only timing view is typical: clock to output 218 ps, and a
flat 50 ps of setup and of hold on every input. We apply a 10% derate to it at every
corner, and every timing and power figure that rests on it is an estimate. Every
SRAM pin is driven from and captured by flip-flops placed beside the macro (the pin
registers of sram_256x128), so each macro path is a short local wire. Chip enables
are active only on an access.

The kit's simulation model ORs the write data into the array, so it cannot be used.
The testbench and the project's scripts use our own model,
tb/models/fakeram_256x128.sv, which has the same ports and writes.

Clocks, resets and modes
------------------------

clk is the compute clock, 888.8 ps. cfg_clk is the configuration clock, 5 ns, and
asynchronous to clk. The register bank, the configuration-side halves of the two
handshakes and u_config_reset run on cfg_clk. Two words cross between the domains.

=============  =============  ===================  ====================================
instance       direction      width                content
=============  =============  ===================  ====================================
u_config_sync  cfg_clk to     9 bits               bin shift and lane shift, reset
               clk                                 value 0x0A6 (the CONFIG default)
u_status_sync  clk to         80 bits              dropped, late, timed-out, issue
               cfg_clk                             span and issue interval counts
=============  =============  ===================  ====================================

Each is a free-running four-phase handshake. The source holds the whole word stable
while its request is high, and the destination captures it when the synchronized
request arrives. Because the handshake runs all the time and restarts after either
reset, each side converges to the other's current value whichever domain was reset,
independent of the write history. A source reset cuts the request, and the
destination can still take the word of a request that it sampled just before. After a
reset the source therefore loads no word and raises no request until its acknowledge
has stayed low for a settling count (8 cycles of cfg_clk for u_config_sync, 32 of clk
for u_status_sync), which exceeds twice the destination period plus three source
cycles, so a cut handshake has ended before the next begins. The counts hold for a
cfg_clk down to 78 MHz. Every request rises with the word loaded at its own edge. The
held word has no reset, and its load enable takes only registered terms of the source
side, never the source reset, which is asserted asynchronously and would otherwise
reach the enable inside the setup window and load part of a word. The source word
itself (CONFIG, the status registers) takes the same reset synchronously, and a reset
that reaches some of its bits at one edge and the rest at the next leaves it torn for a
cycle. Such a word can be loaded only at the edge at which the reset holds the request
back, and it is replaced before any request rises. This relies on the reset reaching
every flop of the domain within one clock period, which holds because its release
over the same nets is timed in one period. Each crossing is constrained with set_max_delay -ignore_clock_latency
of one compute period and set_false_path -hold.

rst_n resets the compute domain and cfg_rst_n the configuration domain. Both assert
asynchronously at the pin and are released through reset_sync in their own domain.
Behind the synchronizer every flip-flop uses a synchronous reset, because the only
ASAP7 scan flop (SDFHx1) has no asynchronous one. Control registers are reset. Pure
data registers whose content is never used before it is written (register-file
entries, pipeline data words, SRAM pin data) are not. No flop behind a clock gate
has a reset. Gated flops hold data, which control flops on the ungated clock qualify.
What a reset of one domain alone does at the ports is given in the interface
specification, section Resets alone.

The block has two modes.

=====  =======  ========================  =========================================
mode   scan_en  clocks                    timed
=====  =======  ========================  =========================================
func   0        clk 888.8 ps, cfg_clk     setup at SS, hold at SS and FF, port
                5 ns, asynchronous        budgets of section Pins
shift  1        both pins at 10 ns from   both clocks together, every port 2.0 ns
                one tester clock
=====  =======  ========================  =========================================

The flow inserts scan after placement. Each flop is swapped for SDFHx1 and the
flops are stitched by location into 16 chains balanced to within one flop. With
about 9,500 flops that is some 600 per chain (9,500 / 16 = 594). The configuration
domain's flops sit at the head of one chain, and a DLLx1 lockup latch separates
them from the compute flops that follow, because the two clock trees are built
separately and their insertion delays differ. The four flops of the reset
synchronizers stay off the chains, since the kit has no scan flop with an
asynchronous clear. Clock gates use the ICG cell with its test enable on scan_en,
so every gated clock runs during shift.

Clock gating is used throughout: one gate per register-file entry, per lag-sum
group, per pipeline stage on its valid, on the wide SRAM pin registers, and for the
envelope unit outside its window.

Floorplan
---------

Utilization is standard cells plus macros over the core area of the routed design,
with fill and decap left out. The specification sets it at 56%. With the estimate
of 7,500 um2 of cells (section Size) and 8 x 1,404.5 = 11,236 um2 of macros, the
core is

   (7,500 + 11,236) / 0.56 = 33,460 um2

and with the height 1.25 times the width that is 164 x 205 um. We take 165 x 205 um
(33,825 um2, 55% on the estimate). The outline is fixed at RTL freeze from the
measured area. The flow sizes the core from the synthesized cell area, grown by
an allowance for repair, clock tree and hold buffers. At RTL freeze (commit
fd782ce) the routed design of run route-1 measured 23,142 um2 of cells, taps and
macros, which at 56% needs 41,330 um2. The core of that run, 181.9 x 227.3 um
(41,347 um2) at an aspect of 1.25, is therefore the fixed outline, in a die of
186.2 x 231.7 um.

::

                         north: reg_*
      +----+--+----+----+--+----+---------------------------+
      |    |  |    |    |  |    |  register bank            |
      | CS |ch| CS | CS |ch| CS |  and handshakes           |
      |    |  |    |    |  |    |                           |
      +----+--+----+----+--+----+                           |
  est ->                                                    |  <- dec, cpe
          band, about 30 um        multiplier  RF  lanes    |
  fft ->                                                    |  -> rpt
      +----+--+----+----+--+----+  mapper, envelope, report |
      |    |  |    |    |  |    |                           |
      | TB |ch| TB | TB |ch| TB |                           |
      |    |  |    |    |  |    |                           |
      +----+--+----+----+--+----+---------------------------+
                  south: clocks, resets, scan

           CS channel store, TB tone buffer, ch pin channel (not to scale)

The four channel-store macros form a row along the north edge and the four
tone-buffer macros a row along the south edge, both flush with the west edge. The
macros stand with their long side vertical, and in each row they form two facing
pairs: the second macro of a pair is mirrored so that both pin edges face a shared
12 um channel. A row is 4 x 16.72 + 2 x 12 = 90.9 um wide. The channels hold the
pin registers (138 inputs and 128 outputs a macro, so 532 flops a channel, about
19% of its 12 x 84 um at the SDFHx1 size), their clock gates and whatever hold cells
remain. Soft blockages at the channel mouths keep other logic out.

The rows leave 205 - 2 x 84 = 37 um between them, and after halos and the mouth
blockages a band about 30 um high stays open from the west edge eastward. The FFT
and estimate pins sit on the west edge inside this band, FFT pins toward the tone
buffer and estimate pins toward the channel store, so each input stream reaches its
row directly. East of the rows the core is open over its full height, about 74 um
wide.

The operand register file sits at the centre of the free area, just east of the
band's mouth. The multiplier is on its west side, next to the staging from the
SRAMs, and the lanes on its east side, toward the envelope unit. The mapper, the
decoded-tone and phase inputs, the envelope unit and the report are in the east.
The register bank and its crossings are in the north-east under the register port.

Outside the macros there are 22,590 um2, so the cells fill about a third of it on
average. The worst congestion is expected around the register file's read ports.
Its estimated 16,000 cells take some 2,000 um2, and we spread its entries so that
no region passes about 70% local density, which needs at least 2,800 um2 (a region
of about 53 um square).

Pins
~~~~

======================  ========================================  =====  ===========
interface               ports                                     side   budget
======================  ========================================  =====  ===========
received tones (FFT)    fft_valid, fft_ready, fft_sop, fft_data   west   360 ps
estimates               est_valid, est_ready, est_sop, est_data   west   400 ps
decoded tones           dec_valid, dec_ready, dec_sop, dec_data   east   480 ps
common phase            cpe_valid, cpe_ready, cpe_sop, cpe_data   east   480 ps
report                  rpt_valid, rpt_ready, rpt_sop, rpt_data   east   445 ps
register port           reg_req, reg_ack, reg_we, reg_addr,       north  2.0 ns on
                        reg_wdata, reg_rdata                             cfg_clk
clocks and resets       clk, cfg_clk, rst_n, cfg_rst_n            south  asynchronous
                                                                         resets
scan                    scan_en, scan_in, scan_out                south  2.0 ns in
                                                                         shift
======================  ========================================  =====  ===========

A budget is the delay outside the block and applies to every signal of the
interface in both directions, counted from the mean clock arrival at the port
registers. Every input is registered next to its pin before any logic, and every
output comes from a register. In the SDC each port is driven by a BUFx4_ASAP7_75t_R
and loaded with 10 fF.

Targets
-------

=======================  ========================================================
target                   value
=======================  ========================================================
setup                    SS, 0.63 V, 100 C, with 5% OCV
hold                     SS and FF
uncertainty              setup 27 ps on clk and 150 ps on cfg_clk, hold 8 ps
SLVT cells               at most 35% of all cells
utilization              56%
static IR drop           3% on each rail, each SRAM at 3 mW
routing layers           signals on M1 to M7, M8 and M9 for supply
outline                  rectangle with aspect ratio at most 2:1, fixed at RTL
                         freeze
throughput               cycles_per_tone x lanes at most 33, symbol_cycles at
                         most 15,300
size                     about 50,000 placed cells, LANES from 3 to 4
scan                     16 chains, shift at 100 MHz
=======================  ========================================================

Timing budget
-------------

The cycle budget at SS, 0.63 V and 100 C is derived from the only scan flop,
SDFHx1, which takes 96 to 114 ps of clock to output plus setup in LVT and 124 to
154 ps in RVT.

========================================================  ===========
item                                                      ps
========================================================  ===========
clock period                                              888.8
setup uncertainty                                         -27
clock derate between launch and capture                   -30
SDFHx1 clock to output and setup, LVT, worst              -114
left for logic and wire                                   717.8
after 5% data derate (x 0.95)                             about 680
stage size at synthesis                                   about 600
========================================================  ===========

We use LVT flops on clk. With RVT flops the same sum leaves only 644 ps. Each stage
is sized to about 600 ps at synthesis, which leaves some 80 ps for placement wire,
repair and skew. A 16x16 multiply needs at least two stages and the rounding,
saturation and accumulate a third. A lane's shift, round and saturate, 10x10
complex multiply and accumulate take two or three. The register-file read with
bypass is about 350 ps if the file stays compact. Placed timing must come within 5%
of the period (44 ps) before the RTL is frozen. SLVT cells may be at most 35% of
all cells, so the design must close mostly in LVT and RVT.

The SRAM's typical-only view has a flat 50 ps hold. With the 8 ps hold uncertainty
a pin register must change no earlier than 58 ps after the macro's clock edge, and
its clock to output at FF is only 36 to 42 ps after derate. With a balanced clock
each of the 1,104 macro inputs (138 a macro) would miss hold by about 20 ps. We
clock each macro about 30 ps ahead of its pin registers instead. Hold then keeps
36 + 30 - 58 = 8 ps on the fastest register, the read path (218 ps in the macro)
gains 30 ps, and the write path (pin register to macro, under 300 ps) gives up
30 ps that it does not need. Any hold cells still needed are counted in section
Size and sit in the channels.

The port registers on the west and east edges are about 165 um apart. Each must
stay within the specification's skew of 5% of the period (44 ps) of the mean clock
arrival at both corners, so the clock tree serves them as one balanced group.

Clock tree
~~~~~~~~~~

The budgets below follow from the timing budget. The flow builds both trees with
SLVT buffers and estimates their wires on M5. Before the tree is built the RTL's
clock gates become ICGx3 SLVT cells, and the SRAM clock pins leave the clock net.
The tree builder inserts no dummy loads and clusters the clock gates by four
within 60 um; a BUFx16f SLVT buffer beside the clk port, on the south edge,
drives the 118 um trunk to the root. After the tree, delay buffers bring the
early gated branches, the early leaves and early registers that hang on a net
of the upper tree towards the 90th percentile of the latencies, and a capture
register that then misses setup takes a delay buffer on its clock when its
own paths and its hold keep 60 ps of slack (run cts-3).
Each SRAM then takes its clock through a buffer of its own beside its clock pin.
The buffer's input starts on the net one level above the address gate's leaf
net and climbs the tree a level at a time until the macro leads every register
that drives its inputs by 30 ps at FF. In run route-1 the first level alone left
the macro 13 ps behind the earliest such register, since they sit on several
gated branches. After the tree the scan chains are reordered by
clock leaf net, which keeps most shift steps on one leaf and saves hold buffers.
The last column gives the figures of run cts-2 (placement parasitics, latency
as the mean of early and late arrival, as the clock-tree stage reports it), of
run release-2 (release 1.0's LVT tree, dummy loads and default gate
clustering) and of runs release-3, release-7, release-10 and release-11 (the tree above), extracted, with
nominal latency without derates as the layout figures script reports it, and
skew as the spread over every flop. The extracted figures of earlier runs were
read without wire parasitics and are left out.

========================================  ===============  ===========================  ========================
item                                      budget           derived from                 measured
========================================  ===============  ===========================  ========================
clk insertion delay at SS                 at most 300 ps   30 ps of clock derate at     cts-2: mean 362 ps,
                                                           5% early plus 5% late        latest 423 ps;
                                                                                        release-2: latest
                                                                                        445.5 ps; release-3:
                                                                                        366.1 ps; release-7:
                                                                                        366.3 ps; release-10:
                                                                                        382.0 ps; release-11:
                                                                                        388.4 ps (missed)
clk skew between flops at SS              at most 40 ps    half of the 80 ps between    cts-2: 111 ps;
                                                           680 ps and a 600 ps stage    release-2: 112.1 ps;
                                                                                        release-3: 50.4 ps;
                                                                                        release-7: 50.7 ps;
                                                                                        release-10: 56.3 ps;
                                                                                        release-11: 76.0 ps
                                                                                        (missed)
port registers to mean arrival, SS, FF    at most 44 ps    the specification, 5% of     signoff-4: 56.4 ps
                                                           the period                   (missed); release-2:
                                                                                        24.8 ps; release-7:
                                                                                        18.4 ps; release-10:
                                                                                        13.0 ps; release-11:
                                                                                        17.6 ps at SS (met)
macro clock ahead of its pin registers    30 ps, at least  SRAM hold at FF              cts-2: -21 to +19 ps at
                                          22 ps                                         SS; release-2: 35.3 ps;
                                                                                        release-7: 42.1 ps;
                                                                                        release-10: 54.1 ps;
                                                                                        release-11: 37.1 ps at
                                                                                        FF (met)
cfg_clk                                   no tight budget  5 ns period, crossings       route-1: latest 99.9 ps
                                                           timed without clock latency  at SS; release-10: mean
                                                                                        335.3 ps; release-11:
                                                                                        mean 310.6 ps at SS
clk against cfg_clk in shift              half a period    lockup latch at the chain    route-1: 139.1 ps at SS;
                                                           junction                     release-10: mean arrivals
                                                                                        12.5 ps apart at SS;
                                                                                        release-11: 21.5 ps
========================================  ===============  ===========================  ========================

The insertion budget is missed by the depth of the deepest gated branch,
u_envelope.snapshot_clk with 1,797 flops under four buffer levels, to which
the tool balances every branch; sign-off timing passes with the real
insertion and its derates. Cloning the clock gates for each group of their
registers within 60 um (run cts-4) took 25 ps off the latest flop and 10 ps
off the spread at the tree stage, but its 307 um2 of extra clock buffers and
gates do not fit the outline at its utilization limit, so the flow keeps one
gate for each enable.

Power and grid
--------------

We expect 40 to 60 mW at the typical corner, 24 mW of it in the SRAMs at 3 mW each.
This is an estimate from the size and the SRAM figure, not a measurement. At
0.7 V the upper figure is about 86 mA.

Standard-cell rails are on M1 and M2, with straps up through M7 and a dense M8 and
M9 mesh that carries supply only. M5 straps run over each SRAM onto its M4 supply
pins. The block is fed from the SoC's bumps on its M9 straps, taken as one VDD and
one VSS bump every 50 um. Over the 165 x 205 um core that is about 13 bumps a rail
(33,825 / 2,500), some 7 mA each at 60 mW. Static drop must stay within 3% on each
rail, at the power of the workload run.

Size
----

The estimate below sets the core size and the chain length. It is replaced by the
first synthesis count.

=================================================  ==================
unit                                               cells (estimate)
=================================================  ==================
operand register file                              16,000
complex multiplier and subtract                    7,000
lag lanes (3)                                      12,000
envelope unit                                      6,000
energy accumulators                                2,500
SRAM control, pin registers and their hold cells   4,500
mapper                                             1,000
streams, symbol control, registers and crossings   2,500
total                                              51,500
=================================================  ==================

Some 9,500 of these are flip-flops. At 0.36 um2 for an SDFHx1 they take about
3,400 um2, and the other 42,000 cells at 0.06 to 0.15 um2 (about 0.1 on average)
take some 4,100 um2, so the block has about 7,500 um2 of standard cells.

LANES is a parameter of the top module, from 3 to 4, with 3 as its default. It is
set after the first synthesis count to the value whose placed cell count comes
nearest 50,000. Four lanes add about 4,000 cells (55,500 in all), so three is
expected to be nearer. Nothing is added to the design to reach a size.

Synthesized size by unit
~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaced the estimate. With three lanes the block's planned
size is now about 65,000 synthesized and 80,000 placed cells, and it is neither
padded nor cut to meet the first figure. The table splits the synthesis of run
release-11 (66,672 standard cells and 13,688 flip-flops, the eight macros aside)
over the units of the estimate. It is made by scripts/unit_sizes.py from the
synthesized netlist.

=================================================  =======  ===========  =========
unit                                               planned  synthesized  registers
=================================================  =======  ===========  =========
operand register file                              16,000   11,614       1,792
complex multiplier and subtract                    7,000    7,437        440
lag lanes (3)                                      12,000   15,706       2,791
envelope unit                                      6,000    9,450        2,763
energy accumulators                                2,500    3,676        331
SRAM control, pin registers and their hold cells   4,500    4,587        2,357
mapper                                             1,000    2,536        261
streams, symbol control, registers and crossings   2,500    11,666       2,953
total                                              51,500   66,672       13,688
=================================================  =======  ===========  =========

A flip-flop is counted with the module that declares its register in the RTL.
Logic cells lose their hierarchy when they are mapped, so each one is counted with
the unit of the nearest flip-flop, clock gate, macro or output that it feeds. Logic
that feeds several units at the same depth goes to the one it feeds most, so the
split of shared logic is approximate, while the totals are exact. The groups
furthest above their estimates hold state that the estimate left out. The envelope
unit keeps a snapshot of all 32 lag sums (1,792 flip-flops), and the last group
carries the stream ports, the decoded-tone and phase buffers, the per-symbol
entries, the tone queue and the four-entry report queue.

Status
------

=========================  ====================================================
item                       status
=========================  ====================================================
RTL                        frozen at commit fd782ce for releases 1.0 to 1.2,
                           changed since by failing tests (commits 332cef4,
                           060243b, d162ee2, 4a4ae1d and 98228ac)
LANES                      3, kept after the first synthesis (65,583 standard
                           cells at 3 lanes, 68,694 at 4, runs/lanes.rst)
outline                    core 181.9 x 227.3 um (41,347 um2, aspect 1.25) in a
                           die of 186.2 x 231.7 um, from the routed area of
                           23,142 um2 at 56% (run route-1)
routed timing              setup +9.79 ps at SS, hold +5.07 ps at FF, in
                           the sign-off of run release-11, a build from an
                           empty folder (release-10: +6.06 and +6.86 ps;
                           release 1.2, run release-7: +9.73 and +2.01 ps)
clock tree budgets         measured in runs cts-2, release-2, release-3,
                           release-7, release-10 and release-11, see section
                           Clock tree
sign-off                   full run in release-11: SIGNOFF PASS; the own misses
                           (clk insertion and skew) in signoff/pending
=========================  ====================================================
