eddy_dfs design review
======================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second review of
the plan then worked cases at the ports. Every row below is a fault that one of
them showed with a failing case. The fixes are in the design specification and the
interface specification.

Rows R1 to R8 are the serious findings of the plan's review, R9 to R17 its lesser
ones, and S1 to S5 the cases of the second review. The last two columns name the
bench run (by its plusargs), assertion or flow run that covers the case, and its
result. Bench and layout results are from run release-11, the build of main's
RTL and flow whose sign-off run judged the RTL and its final layout (its bench check ran all
twelve runs on the RTL and its gate-level check on the netlists); the records
are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 28 14 14

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - With every lane of a cycle on one chain, three lanes needed 12 cycles a tone
       (12,288 a symbol) against the required 11.
     - high
     - Exactly one cycle a tone carries chain 0's lag 15 with chain 1's lags 0 and
       1. The lanes use at most five read ports, the multiplier two and the
       subtract one.
     - test=workload (cycles_per_tone and the throughput goal), and the RTL
       assertions on read ports in tone_sequencer and operand_rf
     - passed: 11 cycles a tone at 3 lanes, 11,264 a symbol, and no assertion
       failed in the twelve runs
   * - R2
     - An FFT bursting one tone a cycle overran symbols that met the deadline. A
       decoder starting 5,000 cycles early still lost its symbol at tone 502.
     - high
     - fft_ready falls when the next write would overwrite an unread word of a
       started symbol. The stall is stated for the FFT's output buffer.
     - test=deadline
     - passed
   * - R3
     - A packet abandoned by the decoder shifted the pairing of every later symbol,
       which was then rebuilt from the next symbol's bits and reported cancelled.
     - high
     - Start-of-packet marks on all four inputs. Accepting est_sop closes the old
       packet's waiting symbols as not cancelled, and old words are dropped up to
       the next marks.
     - test=abandon
     - passed
   * - R4
     - After a compute reset alone the tone counts were out of step with the
       senders (FFT tone 322 written as tone 0), and the classifier read a header
       as beat 6 of the old report.
     - high
     - After a compute reset every input is dropped up to its next start mark, the
       report in progress is cut, and each report starts with rpt_sop and carries
       packet and symbol numbers.
     - test=reset_compute
     - passed
   * - R5
     - With a toggle crossing, the configuration after a reset of one domain
       depended on the number of writes. After two writes and a compute reset the
       lanes ran the default shift while CONFIG read 3.
     - high
     - A free-running four-phase handshake carries the whole word, restarts after
       either reset and is applied at a symbol start.
     - test=config_parity, test=reset_config
     - passed
   * - R6
     - rpt_ready held low for three symbols either stalled the decoder, making
       later symbols late, or lost a report without trace.
     - high
     - Processing never waits on the report path. A report that finds the queue
       full with rpt_ready refusing beats is dropped and counted in DROPPED, and
       the symbol numbers show the gap.
     - test=backpressure
     - passed
   * - R7
     - Every SRAM input (1,104 pins) missed hold at FF by about 20 ps, since the
       flat 50 ps hold exceeds the pin register's 36 to 42 ps clock to output, and
       the repair cells had no room in the channels.
     - medium
     - Each macro is clocked about 30 ps ahead of its pin registers, and the
       remaining hold cells are counted in the size estimate and the channels.
     - SRAM clock lead in the layout figures check and hold at FF in the
       sign-off, both on release-11's final database
     - passed: SRAM clock lead 37.1 ps at FF, hold at FF +5.07 ps
   * - R8
     - The stage budget allowed 70 ps for the scan flop, which takes 96 to 114 ps
       in LVT and 124 to 154 ps in RVT, and its sum was wrong (762 ps, not 700).
     - medium
     - The budget is restated from SDFHx1 in LVT (about 680 ps of logic), with LVT
       flops on clk and stages of about 600 ps at synthesis.
     - placed timing at SS in runs place-1 and place-2 (runs/)
     - passed in place-2: WNS -10.5 ps, 1.2% of the period
   * - R9
     - A decoder slower than one tone per T cycles ran the fixed schedule without
       its operands.
     - low
     - A tone is issued only when all its operands are staged.
     - test=stalls,seed=1
     - passed
   * - R10
     - A single phase entry stalled the multiplier at every symbol boundary.
     - low
     - Entries for the current and the next symbol's phase.
     - test=workload (symbol_cycles)
     - passed: 11,264 cycles a symbol
   * - R11
     - Flip-flops were undercounted (at least 9,100, not 8,600), and the chains
       with them.
     - low
     - About 9,500 flops and chains of about 600.
     - synthesis count in the sign-off of release-11, and the scan shift
       simulation of all 16 chains on release-11's final netlist
     - estimate missed: 13,688 registers at synthesis and chains of 855 to 856
       flops. The shift through all 16 chains passed on release-11's final netlist.
   * - R12
     - Accumulating four energies in one cycle needed eight squarers.
     - low
     - One complex value a cycle over the tone period, with one squarer pair.
     - test=workload, test=saturation
     - passed
   * - R13
     - A synchronous reset does not reach flops behind a closed clock gate.
     - low
     - No flop behind a clock gate has a reset. Gated flops hold data, which
       control flops on the ungated clock qualify.
     - test=reset_compute, test=reset_config, and the four-state reset
       simulation
     - passed; the reset simulation on release-11's final netlist left no control
       output unknown
   * - R14
     - One modulation field could not describe two users with different
       modulations.
     - low
     - A modulation field per stream, with one code meaning no stream.
     - test=modulations
     - passed
   * - R15
     - The port registers on the west and east edges, about 165 um apart, must
       stay within the sign-off skew at both corners.
     - low
     - The clock tree serves them as one balanced group, with a 44 ps budget.
     - port-register skew in the sign-off of release-11 (clocks check)
     - passed in both modes: clk port registers within 17.6 ps of the mean at SS
       in the func mode, against 44.4 ps. The eco stage puts a delay buffer
       ahead of any port register more than 25 ps early; in release-11 it
       found none.
   * - R16
     - A register access whose handshake spans cfg_rst_n can be performed twice.
     - low
     - None in the design. The interface specification states the outcome (the
       access is performed again after the reset).
     - test=reset_config
     - passed
   * - R17
     - A late symbol's phase can arrive after the symbol has been declared late.
     - low
     - None in the design. The interface specification states that it is
       accepted and dropped.
     - test=deadline
     - passed
   * - S1
     - A started symbol could hold the FFT far longer than 9.1 us, and forever if
       the decoder stopped in mid-symbol, with est_ready low for good.
     - high
     - A symbol is closed as timed out 16,384 cycles after it becomes the symbol
       in process. The FFT stall is bounded at 16,384 + 40 cycles (14.6 us).
     - test=timeout
     - passed
   * - S2
     - After a compute reset the streams could resume on different packets. A
       reset during an estimate load (tone 500) let the rest of the packet run
       against the old channel.
     - high
     - After a compute reset every input is dropped until an est_sop is accepted,
       and no symbol starts before its packet's estimates are loaded.
     - test=reset_compute
     - passed
   * - S3
     - Lateness depended on an internal SRAM write, and an accepted FFT word could
       overwrite a started symbol.
     - high
     - Lateness is decided by port transfers (n is late if n+2's first FFT word
       transfers in or before n's start cycle), and fft_ready protects every
       started symbol.
     - test=deadline
     - passed
   * - S4
     - A new lane shift took effect while the lanes still worked on the previous
       symbol's last tone.
     - medium
     - The configuration travels with the symbol, and the lanes change at their
       first product of the new symbol's tone 0.
     - test=registers (config case), test=config_parity
     - passed
   * - S5
     - A late symbol's report could overtake the previous symbol's report, still
       waiting in the envelope unit.
     - medium
     - Reports leave in symbol order. A not-cancelled report waits behind an
       earlier one, in a queue of four, and at the head of the symbol table while
       the queue is full and the report stream moves.
     - test=deadline, test=abandon
     - passed
