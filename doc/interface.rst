eddy_dfs interface specification
=================================

eddy_dfs takes the received tones of two receive chains, the channel estimate, the
decoder's re-encoded bits and the pilot tracker's common phase, and sends one report
for each data symbol. This document fixes what is seen at the ports and registers.
The arithmetic of a report is defined in section Arithmetic, and the reference model
implements exactly that.

Clocks and resets
-----------------

================  ===========  ================================================
port              direction    description
================  ===========  ================================================
clk               in           compute clock, 888.8 ps (1.125 GHz)
cfg_clk           in           configuration clock, 5 ns, asynchronous to clk
rst_n             in           compute reset, active low, asynchronous assertion
cfg_rst_n         in           configuration reset, active low, asynchronous assertion
scan_en           in           scan shift enable, must be 0 in functional mode
scan_in[15:0]     in           scan chain inputs
scan_out[15:0]    out          scan chain outputs
================  ===========  ================================================

Each reset is synchronized in its own domain. The domain is in reset from the first
rising edge of its clock after the reset pin falls, and leaves reset within three
rising edges after the pin rises. A transfer in the cycle in which a reset asserts is
lost. While its domain is in reset no port accepts a transfer: every ready output and
reg_ack are low, and rpt_valid is low. The ready outputs of the input streams rise
when the compute domain leaves reset, and a word offered then is taken in that first
cycle.

Streams
-------

Every stream is valid/ready on clk. A word transfers at a rising edge of clk at which
both valid and ready are high. Valid must not depend on ready, and a sender keeps its
word and mark stable while valid is high and ready is low. Ready outputs never depend
combinationally on an input.

=========  =====================================  =====  =========================
interface  ports                                  width  content of one word
=========  =====================================  =====  =========================
FFT        fft_valid, fft_ready, fft_sop,         64     one tone of both chains
           fft_data
estimates  est_valid, est_ready, est_sop,         128    one tone's 2x2 estimate
           est_data
decoded    dec_valid, dec_ready, dec_sop,         32     one tone's code bits
           dec_data
phase      cpe_valid, cpe_ready, cpe_sop,         32     one symbol's common phase
           cpe_data
report     rpt_valid, rpt_ready, rpt_sop,         64     one beat of a report
           rpt_data
=========  =====================================  =====  =========================

Every complex value is a 32-bit word with I in bits 15:0 and Q in bits 31:16, both
two's complement.

============  ========  ==========================================================
word          bits      field
============  ========  ==========================================================
fft_data      31:0      received tone of chain 0 (y0)
fft_data      63:32     received tone of chain 1 (y1)
est_data      31:0      H00, chain 0 from stream 0
est_data      63:32     H01, chain 0 from stream 1
est_data      95:64     H10, chain 1 from stream 0
est_data      127:96    H11, chain 1 from stream 1
dec_data      11:0      stream 0 code bits, b0 in bit 0
dec_data      14:12     stream 0 modulation
dec_data      26:15     stream 1 code bits, b0 in bit 15
dec_data      29:27     stream 1 modulation
dec_data      31:30     tone code
cpe_data      15:0      cosine of the common phase, Q1.14
cpe_data      31:16     sine of the common phase, Q1.14
============  ========  ==========================================================

=====  ===============  ========  =====================================
code   modulation       bits      normalization scale S
=====  ===============  ========  =====================================
0      no stream        0         point is 0
1      BPSK             1         65536
2      QPSK             2         46341
3      16-QAM           4         20724
4      64-QAM           6         10112
5      256-QAM          8         5026
6      1024-QAM         10        2510
7      4096-QAM         12        1254
=====  ===============  ========  =====================================

=========  =====================================================================
tone code  meaning
=========  =====================================================================
0          data tone, each stream mapped by its modulation
1          pilot tone, each stream with a modulation other than 0 is BPSK of its b0
2, 3       null tone, the residual of both chains is zero
=========  =====================================================================

Packets and symbols
~~~~~~~~~~~~~~~~~~~

A packet begins with its channel estimate: 1024 estimate words, tone 0 first, the
first marked by est_sop. Its data symbols follow on the other three streams. The FFT
sends 1024 words a symbol in tone order, the decoder 1024 words a symbol in tone
order, and the pilot tracker one phase a symbol. Each of the three marks the first
word of the packet's first data symbol with its own sop. Symbols are numbered from 0
within a packet, on each stream by counting its words after its sop, and the four
streams are paired by that number.

Accepting est_sop opens a new packet. Its packet number is one more than the last
(the first packet after a compute reset is number 0, and the number wraps at 16
bits). The estimate load restarts at tone 0, and estimate words after the 1024th
without a mark are accepted and dropped. When est_sop is accepted:

* every symbol of the previous packet that exists and has not started is closed and
  reported as not cancelled, with reason "closed by a new packet", in symbol order;
* the FFT, decoded and phase streams drop every word without a mark until their own
  sop, which then starts symbol 0 of the new packet.

est_ready is low from the second cycle after a symbol starts until it completes or
times out, and high at every other time out of reset, so a packet's estimates are
never replaced under a symbol in process. An est_sop accepted in the cycle of a
symbol's start or in the cycle after it closes that symbol as "closed by a new
packet". Once a packet's last symbol has started, est_ready stays low for at most two
symbols' process time (see Timeout).

A word with fft_sop, dec_sop or cpe_sop that arrives before the est_sop of its
packet has been accepted waits at the block's input: the word is taken, and the
stream's ready stays low until est_sop is accepted. The FFT input may also take the
word after the marked one, since it pairs two tones into one buffer word. A start
mark in the same cycle as est_sop belongs to the new packet, whatever its stream's
state, and a word without a mark in that cycle is dropped. A start mark therefore
never pairs a data symbol with the previous packet's estimates.

After a compute reset the block holds no packet. Until an est_sop is accepted, every
word on all four input streams is accepted and dropped, start marks included. The
first est_sop opens packet 0, and the other streams then wait for their own marks as
above. A stream that was cut by the reset is thus realigned, and no symbol starts
before its packet's estimates are loaded.

Symbol start, lateness and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol n exists once its first FFT word has transferred. It starts in the cycle in
which the last of these has transferred: its first FFT word, its phase, its first
decoded word, and the 1024th estimate word of its packet. Once started it is
processed at the block's own rate, one symbol after another, and reported as
cancelled unless it times out or its report is dropped (see Reports).

Symbol n is late if the first FFT word of symbol n+2 transfers in a cycle before its
start or in the same cycle. A late symbol is reported as not cancelled, with reason
"late", as soon as it is late (and after any earlier symbol's report, see Reports).
Its decoded words and its phase are accepted and dropped when they arrive, so the
decoder never stalls on a lost symbol.

The tone buffer holds two symbols, symbol n in the pair of SRAMs given by the parity
of n, two tones to a buffer word. fft_ready is low when the next FFT word would
complete a buffer word that overwrites a received word of a started symbol not yet
read for processing, and it may fall one word early. A symbol that starts before
its deadline is therefore never overrun, even when the FFT offers a word in every
cycle. Apart from a start mark that waits for its packet's est_sop, the worst stall
of the FFT is one symbol's process time (at most 16,384 cycles plus 40, or 14.6 us),
and the FFT's output buffer must cover it. A waiting mark holds the FFT until est_sop
is accepted, so the equalizer's timing (integration notes, Estimate load) adds to it.
fft_ready is also low while seven of the symbol table's eight places are taken,
which happens when reports wait for the report queue (see Reports).

The decoded-tone input holds four words and the phase input two phases ahead of the
symbol in process, so a decoder that offers continuously has its next symbol's first
word and phase taken before the previous symbol's last received word is read.

Timeout
~~~~~~~

A symbol becomes the symbol in process at its start or when the previous symbol in
process completes, whichever is later. If its last tone has not been launched (its
buffer, estimate and mapper reads started) 16,384 cycles after that, it is closed and
reported as not cancelled, with reason "timed out". A tone is launched 2 to 50 cycles
(39 at four lanes) after its last operand has transferred, or after its symbol's
start if that is later. Its operands are its decoded word, the FFT word that completes
its buffer word (for an even tone t, the word of tone t+1) and, for tone 0, the phase.
A last operand that transfers within that window before the timeout may or may not
be processed. Its remaining decoded words, up to its 1024th, are accepted and dropped, and its
words in the tone buffer are released. A decoder that delivers at line rate (1024
tones in 15,300 cycles) never times out. A decoder or FFT that stops in mid-symbol
therefore costs at most one timeout, after which est_ready rises and the next
packet can load.

Throughput
~~~~~~~~~~

With all operands available, the block issues one tone of both chains every
T = ceil(32 / LANES) cycles (11 for three lanes, 8 for four), and consecutive symbols
follow each other with a gap of less than 64 cycles. At three lanes a symbol takes
11,264 cycles (10.0 us), against 15,300 cycles (13.6 us) for the shortest symbol with
guard interval. With operands arriving slower than the block, the cycles from a
tone's last operand to its issue are not specified, so ISSUE_SPAN and ISSUE_INTERVAL
are fixed only when every operand is available.

Reports
-------

Each symbol that exists gives one report of eleven 64-bit beats, unless the report
is dropped (below). rpt_sop is high on beat 0 and low on the others. Reports leave
in symbol order, packets in order. A not-cancelled report waits behind any earlier
symbol whose report is not yet complete.

======  ========  ==============================================================
beat    bits      field
======  ========  ==============================================================
0       15:0      symbol number within the packet
0       31:16     packet number
0       32        cancelled: 1 when the symbol was processed in full
0       34:33     reason: 0 cancelled, 1 late, 2 closed by a new packet,
                  3 timed out
0       39:36     lane shift applied to the symbol (0 if not cancelled)
0       44:40     bin shift applied to the symbol (0 if not cancelled)
0       63:45,35  zero
1       39:0      residual energy (0 if not cancelled), bits 63:40 zero
2       39:0      received energy (0 if not cancelled), bits 63:40 zero
3 + k   63:0      bins 4k to 4k+3, bin 4k in bits 15:0 (0 if not cancelled)
======  ========  ==============================================================

The report path never stalls the processing. The queue holds four reports. A report
takes its place at its symbol's end and frees it when its last beat is sent, and a
cancelled report holds its place while it waits for its bins, up to one envelope pass
(about 2,100 cycles) after its symbol's end. A not-cancelled report needs only a
place in the queue. If it finds the queue full, it waits in the symbol table while
the report stream moves, and later symbols' reports wait behind it. It is dropped
once rpt_ready has refused a beat while the queue is full, or when a processed symbol
behind it completes. A cancelled report is dropped if it finds the queue full at its
symbol's end, or its lag sums find the envelope unit still holding an earlier
symbol's sums. The envelope unit holds the lag sums of one symbol and the bins of
another, so while rpt_ready is held low two cancelled reports can wait, and the next
cancelled symbol is dropped. Every dropped report is counted in DROPPED, and the
symbol numbers in the headers show the gap. With rpt_ready high, no report is ever
dropped.

A compute reset cuts a report in progress (rpt_valid falls), and the next report
begins with rpt_sop.

Arithmetic
----------

Mapping
~~~~~~~

A stream's code bits b0, b1, ... are taken from bit 0 of its field upward. For a
modulation with 2m bits, b0 to b(m-1) give the I level and b(m) to b(2m-1) the Q
level. BPSK uses b0 for I, and Q is 0. The m bits of an axis form a Gray code g with
the first bit as its most significant. With k the binary value of g
(k = g xor g>>1 xor g>>2 ...), the level is 2k - (2^m - 1), so 16-QAM maps 00, 01, 11,
10 to -3, -1, 1, 3. The 12-bit point of a level (Q2.10) is
floor((level * S + 32) / 64), with S from the modulation table. A pilot tone's point is
the BPSK point of b0 (-1024 or 1024) on each stream whose modulation is not 0.

Rebuild, rotation and residual
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All shifts below are arithmetic. round(v, s) is floor((v + 2^(s-1)) / 2^s), and
sat(v, w) clips v to the w-bit two's complement range. Complex operations act on the
I and Q parts separately.

For chain i (0 or 1), with stream points x0 and x1 and the estimates Hi0 and Hi1:

#. p = sat(round(Hi0 * x0, 10), 16) and q = sat(round(Hi1 * x1, 10), 16), each part
   of the complex product rounded and saturated on its own;
#. z = sat(p + q, 16);
#. w = sat(round(z * c, 14), 16), with c = cos + j sin from the phase word;
#. the residual e = sat(y - w, 16), with y the received tone of chain i.

On a null tone both residuals are 0.

Energies
~~~~~~~~

Residual energy is the sum over every tone and both chains of I^2 + Q^2 of the
residual. Received energy is the same sum over the received tones of every tone that is
not null. Both are 40-bit unsigned and saturate at 2^40 - 1.

Lag sums
~~~~~~~~

Each residual part is shifted by the symbol's lane shift s and saturated to 10 bits:
v = sat(e, 10) for s = 0, else v = sat(round(e, s), 10). For chain c and lag L from 0
to 15, the lag product of tone t is v_c[t] * conj(v_c[t - L]), which is exact, and is
0 when t - L is below 0. The lag sum S_c[L] adds the products of tones 0 to 1023 in
tone order, each part saturating at 28 bits after every addition.

Bins
~~~~

The envelope unit adds the chains, R[L] = S_0[L] + S_1[L] (exact), weights them with
the triangular window W[0] = 16 and W[L] = 2 (16 - L) for L from 1 to 15, and
transforms them to 32 bins. For bin b from 0 to 31, with m = L b mod 32,

   acc[b] = sum over L = 0..15 of W[L] (Re R[L] C[m] - Im R[L] D[m])

where C[m] = round(16384 cos(2 pi m / 32)) and D[m] = round(16384 sin(2 pi m / 32)),
rounded to the nearest integer. The sum is exact. The bin is
round(acc[b], 16 + h) clipped to 0 to 65535, with h the symbol's bin shift.

Registers
---------

The register port runs on cfg_clk. The master raises reg_req with reg_we, reg_addr and
reg_wdata and holds them until it samples reg_ack high. The block performs the access
at the first rising edge of cfg_clk at which reg_req is high and reg_ack is low, and
raises reg_ack for exactly the next cycle, with reg_rdata valid in that cycle for a
read. A write takes effect at the edge at which the access is performed. The master
may present its next access in the cycle after it samples reg_ack, so accesses can
follow every two cycles. Addresses are register numbers. Reads of unlisted addresses
return 0, and writes to them and to read-only registers are acknowledged and have no
effect.

=======  ==============  ======  ==========  ==========================================
address  name            access  reset       fields
=======  ==============  ======  ==========  ==========================================
0x00     CONFIG          RW      0x00000A06  3:0 lane shift, 12:8 bin shift,
                                             other bits read 0
0x01     LANES           RO      LANES       3:0 number of lag lanes (3 or 4)
0x02     DROPPED         RO      0           15:0 reports dropped, saturating
0x03     CLOSED          RO      0           15:0 late symbols, 31:16 timed-out
                                             symbols, each saturating
0x04     ISSUE_SPAN      RO      0           15:0 cycles from the first to the last
                                             tone issue of the latest completed symbol
0x05     ISSUE_INTERVAL  RO      0           15:0 cycles between the first tone issues
                                             of the latest two symbols in process,
                                             saturating at 65,535
0x07     SCRATCH         RW      0           31:0 free for software
=======  ==============  ======  ==========  ==========================================

Configuration reaches the compute domain, and DROPPED, CLOSED, ISSUE_SPAN and
ISSUE_INTERVAL come back, through free-running handshakes that carry the whole word
and repeat every few cycles of the slower clock. A value is seen on the other side
within 40 cycles of cfg_clk. The status registers are cleared by a compute reset and
read 0 for up to 40 cycles of cfg_clk after a configuration reset.

The compute domain samples the configuration when it takes the first tone of each
symbol for processing, a few cycles before that tone is issued, and the symbol keeps
it to its end: the lag lanes change to a new lane shift at their
first product of the new symbol's tone 0, and the bin shift travels with the symbol's
lag sums. A configuration written during a symbol therefore applies from the next
symbol whose first tone is issued at least 40 cycles of cfg_clk after the write.

Resets alone
------------

A compute reset alone returns every symbol, lag sum, energy, queue, count and stream to
its reset state and keeps the configuration registers. Every input stream then drops
words until an est_sop is accepted (see Packets and symbols), and the report in
progress is cut.

A configuration reset alone returns CONFIG and SCRATCH to their reset values, and a
symbol in process keeps the configuration it started with. The configuration crossing
loads the current CONFIG word at the start of each handshake, every few cycles of
cfg_clk, at the edge that raises its request. The reset begins at the first rising
edge of cfg_clk with cfg_rst_n low, and it cuts a request that is high. A CONFIG write
whose request had risen before that edge reaches the compute domain if the compute
domain sampled the request before the cut, and is discarded otherwise, as is a write
that the crossing had not sent. After the reset ends, the crossing waits until its
acknowledge has stayed low for 8 cycles of cfg_clk, so that a handshake cut by the
reset has ended, and then carries the default. Until the default has crossed, within
40 cycles of cfg_clk after the reset ends, a symbol that starts therefore takes the
configuration that the compute domain held when the reset began or a write made a few
cycles before the reset. Status registers read 0 until the handshake has refreshed
them.

An access whose request is high across a configuration reset is not acknowledged
during the reset and is performed at the first edge after the domain leaves reset. An
access that was performed just before the reset, but whose acknowledge the master
did not sample, is therefore performed a second time; a write then leaves the written
value, and a read returns the value after the reset.

Where requests meet
-------------------

==============================================  =========================================
case                                            outcome
==============================================  =========================================
SRAM write and read on one macro in one cycle   the write is done, the read is retried
                                                next cycle, invisible at the ports
configuration write during a symbol             applies from the next symbol start (see
                                                Registers)
est_sop while a symbol is in process            waits (est_ready low) until it completes
                                                or times out
est_sop in the cycle of a symbol's start or     the symbol is closed by the new packet
the cycle after
start mark in the same cycle as est_sop         belongs to the new packet, whatever
                                                its stream's state
word without a mark in the cycle of est_sop     dropped
FFT word against an unread word of a started    waits (fft_ready low)
symbol
symbol start and first FFT word of n+2 in one   the symbol is late
cycle
late symbol's phase or decoded words after it   accepted and dropped
is declared late
start mark before its packet's est_sop          the word is taken and the stream waits
report queue full at a symbol's end             a not-cancelled report waits while the
                                                report stream moves, a cancelled one is
                                                dropped and counted (see Reports)
compute reset during a transfer                 the transfer is lost, the streams
                                                resynchronize at the next est_sop
register access across a configuration reset    performed after the reset (see Resets
                                                alone)
CONFIG write a few cycles before a              reaches the compute domain if it
configuration reset                             sampled the write's request before the
                                                reset cut it, else discarded (see
                                                Resets alone)
==============================================  =========================================
