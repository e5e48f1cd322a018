mutants-3: survivor 24 proved equivalent
========================================

Survivor 24 of the mutants draw holds ``cpe_port_sop`` at 1 where the phase
stream chooses its push symbol in the armed state (symbol_control.sv, line
597 at fd782ce). The mutant pushes symbol 0 on every valid word in that
state, where the design pushes 0 only on the word with the start mark. Until
now it had only a reading of the code: without the mark nothing is pushed and
``cpe_now`` is low, so the symbol is never stored or compared.

The check is now a sequential equivalence in Yosys (``make formal``,
tb/formal/push_symbol_equiv.sh and push_symbol_equiv.ys). The design and a
copy with the mutant as a patch (tests/cases/mutant_push_symbol.patch) are
read side by side with every input free and scan_en tied low, the clock gates
as latch models and the gated flops turned into logic on one global clock
(clk2fflogic). equiv_make pairs every register and output by name, except the
push symbol itself (``cpe_push_symbol`` and the FIFO's ``push_symbol``), which
is the one net allowed to differ. equiv_induct then shows that once all pairs
agree for two cycles they agree in every later cycle, and since every register
is a pair, two copies that start from the same state agree for ever.

Run by ``make formal`` on the commit that adds this record (after 92cbfd8),
with rtl/ as frozen at fd782ce, 42 s for both cases::

    equiv_status: Found 4767 $equiv cells in equiv:
      Of those cells 4767 are proven and 0 are unproven.
      Equivalence successfully proven!

The failing input (tests/cases/push_symbol_active_zero.patch) pushes every
word of an active stream with symbol 0. The same check reports it::

    Of those cells 4702 are proven and 65 are unproven.
    ERROR: Found 65 unproven $equiv cells in 'equiv_status -assert'.

The unproven pairs start at the FIFO's stored symbols (``u_cpe_fifo.symbol``).
An earlier form of the check kept a pair on the FIFO's push_symbol input. It
then reported the same 16 unproven pairs (that input) for the mutant and for
the failing input, and called the stored symbols proven in both, because the
induction assumed the very net that differs. It could not tell the two apart,
so both names of the net are left unpaired.

A first attempt used a miter of the two copies (Yosys miter -equiv) with
SymbiYosys and ABC's pdr from an all-zero initial state. pdr had reached
frame 13 with some 6,000 clauses after 13 minutes, on the mutant and on the
failing input alike, and was stopped without a result.

What is not covered: the proof is for functional mode (scan_en low). With
scan_en high every FIFO entry's clock gate is open and the entries load the
push symbol in every cycle, so the two copies differ in shift mode, where the
entries' contents are scan data anyway. The sign-off command does not read
the project's proofs and still draws the mutant as a survivor.
