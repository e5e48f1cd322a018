rtl-probe: register pairing against the RTL
===========================================

Run signoff-1 failed the register item of the rtl check, with 2,647 of 13,487
registers whose next state differs from the RTL or could not be proved. Both
equiv (final netlist against the synthesized one) and the gate-level bench
passed, so we looked at synthesis first. To keep each try short, the check was
run on the synthesized netlist alone, in an unplaced database::

    NETLIST=build/eddy_dfs/1_synth.v OUT_DB=build/rtl_probe/6_final.odb \
      openroad -no_init -exit scripts/netlist_db.tcl
    signoff run signoff/eddy_dfs.toml --only rtl -D build=build/rtl_probe \
      --out build/signoff/rtl_probe

The netlist has no scan yet, so the check compares it with scan_en at 0 as it
does for the final netlist. Each try took 4 to 6 minutes.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - registers differing or not proved
     - RTL registers without partner
     - netlist flops without partner
   * - rtl-probe-1
     - as in route-1 (commit 6baba6a)
     - 2,649 of 13,489
     - 200
     - 106
   * - rtl-probe-2
     - state machines not recoded (synth -nofsm)
     - 2,269 of 13,571
     - 126
     - 5
   * - rtl-probe-3
     - as 2, and registers kept (no merging of equal flops)
     - 264 of 13,651
     - 9
     - 2

rtl-probe-1 reproduces signoff-1 within two registers, so the final netlist adds
nothing of its own. Yosys recoded five state machines (u_envelope.state,
u_engine.u_sequencer.stage and the estimate, dec and cpe modes of
symbol_control), and every register whose next state reads one of them lost
its partner. Flat synthesis also merged equal registers, such as the index
counters of the three lanes, whose copies then had no partner in the RTL.

Synthesis now keeps every register of the RTL and does not recode state
machines (flow/synth.tcl). The cost is 157 flops and 1,188 cells: 66,567
standard cells and 13,676 flops, against 65,269 and 13,551 before.

What remained in rtl-probe-3 traced to tone_buffer's and channel_store's
return_bank and read address registers, which both take their bits from
launch_tone. We first put it down to the check's reading of the RTL; that
was wrong. The check's three readings of the RTL keep both copies. Our
synthesis does not.

read_slang hands unpacked arrays such as ``logic [1:0] return_bank [4]``
over as memories, so their flops appear only in synth's memory passes, after
the keep attribute has been set on every register. Unkept, opt_merge folded
tone_buffer.return_bank[0] into read_bank and channel_store.read_address[0]
into tone_buffer.return_odd[0], and the memory passes widened
channel_store.return_bank into one 8-bit word with renamed bits. The tone
queue's estimate fields, which the return_bank selects feed, failed in turn.
Synthesis now maps memories to flops ahead of the keep (``memory_collect``
and ``memory_map``).

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - registers differing or not proved
     - RTL registers without partner
     - netlist flops without partner
   * - rtl-probe-4
     - as rtl-probe-3, with Booth-encoded multipliers (synth -booth)
     - 264 of 13,651
     - 9
     - 2
   * - rtl-probe-5
     - as 4, memories mapped before the keep
     - 0 of 13,660 (360 product registers rest on the check's random runs)
     - 0
     - 0
   * - rtl-probe-6
     - as rtl-probe-3, memories mapped before the keep
     - 0 of 13,660, all proved
     - 0
     - 0

In rtl-probe-5 and rtl-probe-6 the check failed only because the pending
row had nothing left under it. rtl-probe-6 has 66,284 standard cells and
13,679 flops, three flops more than rtl-probe-3 (channel_store.read_address[0]
and tone_buffer.return_bank[0][0..1]). Booth encoding was not kept: on the
placed and clock-tree databases of its trial (run b1) the lane products
became the worst paths, -9.9 ps after the tree's repair against -1.0 ps
without it (route-3), though it saved some 2,700 cells.

Keeping every register also keeps registers that only assertions read
(u_engine.u_cmul.held_fresh and u_engine.u_sequencer.history_written,
lag15_read and lag15_entry, 18 flops). Whether any of them feeds logic
beyond one gate was not checked.
The final netlist of the new synthesis is judged in the next full run.
