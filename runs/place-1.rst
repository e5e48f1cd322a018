place-1: first placed run
=========================

The first run of the whole block through placement, with the RTL of commit
9521e40 and the flow scripts as they stood before their first commit (commit
d6b1537 holds them with small later edits, so this run is not reproduced
exactly from a commit). Six threads. The picture is ``place-1.png``.

Result at SS, ideal clocks, 5% derates, 27 ps setup uncertainty::

    wns max -94.9
    tns max -37607.4
    Design area 22090 um^2 54% utilization.
    Timing Repair Buffer                   7291     701.56
    Sequential cell                       13362    4870.36
    Total                                 73967   22089.57

We grouped the failing endpoints by start and end register families with a
short OpenROAD script on the placed database. The worst families were:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - family
   * - 295
     - -94.9
     - lag_lane products and fetched sum to the eleven lag_sums registers
   * - 546
     - -37.6
     - lag_lane imag_imag product to lag_sums
   * - 1
     - -76.1
     - symbol_control est_port_sop to fft_ready
   * - 16
     - -67.7
     - symbol_control est_port_sop to the symbol entry state
   * - 15
     - -55.7
     - symbol_control est_port_sop to guard_words
   * - 1
     - -17.6
     - decoded FIFO read pointer to dec_ready

An earlier placement of the same netlist (also six threads, before a change in
the global placement settings) had rpt_ready as its worst start point: the
input arrives 445 ps into the cycle and went through about eight levels of the
report queue logic to rpt_data (-82.4 ps, 62 endpoints).

Cause and fix
-------------

The lag accumulate added a 20-bit product pair into a 28-bit sum, saturated it
and then drove it to eleven sum registers, each behind its own clock gate. The
fan-out alone cost about 80 ps after placement. The sum is now registered once
(``total``) and written into its sum register in the next cycle. A sum is
fetched again only one tone (11 cycles) later, so the extra cycle creates no
hazard, and symbol_done moves one cycle later.

rpt_ready now reaches only the output register's load enable and a skid flag.
The beat is always sent into a skid register when it is empty, so the queue
and the beat counter never see rpt_ready.

The symbol_control cone from the registered estimate port word was left for a
later change, because the next run (place-2) met timing on it except at
fft_ready.

Hold at the fast corner with ideal clocks failed only at the SRAM data pins,
by up to 12.8 ps (for example u_channel_store.u_bank3.wdata_q[125] to the
macro's wd_in[125]: 45.2 ps arrival against the macro's 50 ps hold time plus
8 ps uncertainty). The macro clock offset that fixes it is a clock-tree step,
not yet run.

The stage budget of the design specification (SDFHx1 in LVT on clk, about 600
ps of logic at synthesis) held for every family except the two above, which
exceeded it in the netlist itself.
