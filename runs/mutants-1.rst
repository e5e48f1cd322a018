mutants-1: the survivors without a proof
========================================

The mutants check of signoff-1 left four survivors. One of them (the phase
FIFO's start mark, survivor 24 below) has a reading of the code in the README.
This record settles the other three: the extra SRAM read in channel_store, the
timer's reset value in symbol_control and the early load in handshake_sync.
None of the three is caught by a test, and no bench run was added, because two
of them cannot change the ports and the third changes them only where the
interface specification leaves the outcome open.

The run was made on commit 5ee34dd, with rtl/ as frozen at fd782ce and the
bench and design.json as committed::

    signoff run signoff/eddy_dfs.toml --only bench,coverage,mutants -j 3 \
      --out build/signoff/verif_mut

It took 5 min 10 s::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     4 of 4 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 308 s
    figures: bench_cycles_per_tone=11 bench_lanes=3 bench_symbol_cycles=11264

    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Coverage reached 100% of lines (1,407 of 1,407) and 99.36% of branches (466 of
469). The three branches missed are else arms in rtl/tone_sequencer.sv at
lines 173, 180 and 185.

Throughput
----------

The workload run (``test=workload,stray=2``) is the four-symbol packet with
injected pulses. It printed::

    FIGURE cycles_per_tone 11
    FIGURE lanes 3
    FIGURE symbol_cycles 11264
    workload: 4 reports checked in 48782 cycles
    BENCH PASS

With three lanes the block keeps 11 cycles a tone, 11,264 cycles a symbol, and
every report of the run matched the model's vectors. These figures are from the
RTL. The gate-level runs were not part of this run.

Survivors
---------

The draw gives the early load the number 101 here. An earlier report numbered
the same change 102.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 38

   * - mutant
     - change
     - outcome
     - evidence
   * - 7
     - channel_store.sv:44, read_issue stuck at 1 in bank_enable, so the bank
       that read_bank selects is read in every cycle without a load
     - equivalent at the ports
     - formal check tb/formal/estimate_read.sby (proved) and the argument below
   * - 98
     - symbol_control.sv:963, the timer resets to 8 instead of 0
     - equivalent at the ports
     - written proof below; the tools did not decide it
   * - 101
     - handshake_sync.sv:40, ``~request`` dropped from load in u_config_sync,
       so the held word is reloaded while the request is high
     - differs only after a configuration reset, in a case that the interface
       specification leaves open; survives
     - formal check tb/formal/handshake_sync_equiv.sby (proved without a
       configuration reset, counterexample with one)
   * - 24
     - symbol_control.sv:597, cpe_port_sop stuck at 1 for push_symbol
     - not looked at here
     - README reading of the code, no tool proof

Extra SRAM read (7)
~~~~~~~~~~~~~~~~~~~

The channel store registers a read one cycle after the launch (read_issue) and
its data is at read_data three cycles later, the cycle in which the tone
queue takes it with pipe_valid[3]. Nothing else reads read_data. The mutant
adds reads, never writes, and a bank is written exactly when bank_load is
high in both designs, so the SRAM contents stay the same.

The proof needs one invariant: no estimate load falls in a cycle in which a
read is issued. est_ready and process_valid are written from est_ready_next
and process_valid_next in the same register block under the same reset, and
est_ready_next is ``~process_valid_next & ~standby_valid_next``, so est_ready
is never high while a symbol is in process. A load in cycle c needs a word
taken in c - 1 (est_ready high), and a read issued in c needs a launch in
c - 1 (process_valid high), which cannot both hold.

Given that, the real read issued in cycle c enables its bank at its address in
both designs, and both rdata registers load the same word at the end of c + 2.
An extra read issued before c is overwritten by then, and one issued at c + 1
or later reaches rdata at c + 4 at the earliest, after the tone queue has taken
the word at c + 3. The comment in channel_store.sv that a load can win a bank
over a read therefore describes a case that does not occur.

We checked the invariant on symbol_control alone, with every input free and the
RTL's own assertions (which expect a well-behaved engine) removed. A small
checker is bound into symbol_control and asserts that read_issue, rebuilt from
estimate_read_valid and rst_n, and load_valid are never high together. The
kit's clock gate is replaced by a latch model (tb/formal/icg_model.sv), and the
flops behind it are timed as gated clocks (multiclock)::

    cd tb/formal
    sby -f --prefix ../../build/verif/formal/estimate_read estimate_read.sby

    [estimate_read_proof] engine_0: Property proved.  Time = 0.07 sec
    [estimate_read_proof] DONE (PASS, rc=0)
    [estimate_read_loads] failed assertion ... estimate_read_checker.sv:17 step 3
    [estimate_read_loads] DONE (FAIL, rc=0)

Task loads asserts that no estimate is ever loaded, which the first est_sop
breaks, and sby expects it to fail. Its first version passed, because
``chformal -remove`` had taken the checker's assertion along with the RTL's,
and this task is what showed it.

Timer reset (98)
~~~~~~~~~~~~~~~~

The timer is read in one place, ``timeout = process_valid & ~launched_all &
(timer == TIMEOUT_LAST)``. Its value therefore matters only while
process_valid is high. process_valid is 0 after reset, and each path that
makes a symbol the symbol in process also writes ``timer_next = 14'd0``: a
start with no symbol in process (line 687) and the standby symbol moving up on
a completion or a timeout (line 676). While a symbol is in process the timer
counts up from that 0 in both designs. The reset value, 0 or 8, is therefore
overwritten before any cycle in which it could be read, and no output differs.

We tried to prove this with the tools and failed, so the proof above stands by
reading alone. A miter of symbol_control against the mutant, from a start of
zeros, with the same latch model of the clock gate (``miter -equiv`` and
``abc pdr`` under sby, multiclock) was still undecided when we stopped it after
30 minutes. ``dprove`` in yosys-abc on the same miter gave UNDECIDED after
4 minutes. With every register exposed and the timer compared only while
process_valid is high, k-induction at depth 4 failed its induction step. These
files were not kept.

Early load in the configuration crossing (101)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The source loads its held word as it raises the request. Without ``~request``
it also reloads the word at the cfg_clk edges that follow while the
acknowledge has not come back, which are the next two. The compute side takes
the held word at the third clk edge after the request rises, within 2.7 ns,
and the next cfg_clk edge comes 5 ns after the request rises. At the functional
clocks the extra loads therefore always come after the take, and the next
request loads the word again in both designs.

A configuration reset changes that. The first request after it carries the
held word unchanged (resend). In the original that is the word the compute
side already took. In the mutant it is the word held at the last edge before
the reset, so a CONFIG write performed one or two cfg_clk cycles after a
request rose, followed by cfg_rst_n before the next request, reaches the
compute side for one handshake, a few cfg_clk cycles, before the default
replaces it. A symbol whose first tone is taken in that window reports the
written lane and bin shift in its header and bins, where the original reports
the configuration it had before the write.

The interface specification (Registers, Resets alone) says that a value
crosses within 40 cycles of cfg_clk and that the compute domain takes the
default at its next symbol start. It does not say which configuration a symbol
takes that starts inside those 40 cycles, and the original does not take the
default there either. Both outcomes fit the text, so a bench run that kills
the mutant would test the implementation rather than the specification, and
we wrote none. The mutant stays a survivor.

tb/formal/handshake_sync_equiv.sby checks the configuration crossing against
the mutant, with clk toggling at every solver step and cfg_clk free except that
two of its rising edges have at least 5 clk rising edges between them (5.0 ns
against 888.8 ps gives 5 or 6). The mutant comes from
tests/cases/mutant_handshake_early_load.patch. Both resets are free in every
step, the compute reset included, apart from the configuration reset in task
equivalent, which may act only at power-up::

    [handshake_sync_equiv_equivalent] engine_0 (abc pdr) returned PASS
    [handshake_sync_equiv_config_reset] failed assertion ... step 37
    [handshake_sync_equiv_config_reset] DONE (FAIL, rc=0)
    [handshake_sync_equiv_shift] failed assertion ... step 7
    [handshake_sync_equiv_shift] DONE (FAIL, rc=0)

Task config_reset frees the configuration reset and finds the case above.
Task shift drives both clocks together, as in shift mode, and fails, which
shows that the proof rests on the clock ratio. The three tasks take 3 s. Run by
hand with 2, 3 and 4 clk edges a cfg_clk period, the proof failed at 2 and
passed at 3 and 4.

What was not checked
--------------------

- The synchronizers are ideal in the formal model. A late sample that costs
  one more clk cycle moves the take to the fourth clk edge, still before the
  fifth, but no run has covered it.
- Survivor 24 was not looked at. Its reading in the README has no tool proof.
- Neither formal check runs in CI or from the Makefile. Both start from zeros,
  as the sign-off command does.
- The sign-off command still counts all four as survivors. Its score is the
  same as in signoff-1.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-1
     - verif_mut
   * - mutants, all drawn
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 18 of 20
   * - survivors with a proof of equivalence
     - none
     - 7 (formal invariant and argument), 98 (by reading)
   * - lines, branches
     - 99.3%, 98.5%
     - 100%, 99.36%
