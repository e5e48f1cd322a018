# Sequential equivalence of symbol_control and a patched copy in functional mode
read_slang --single-unit icg_model.sv clock_gate.sv input_fifo.sv tone_queue.sv symbol_control.sv symbol_control_patched.sv --top symbol_control --top symbol_control_patched
chformal -remove
proc
memory_map
opt_clean

# Functional mode only: with scan_en high every FIFO entry's clock gate is open
delete -port symbol_control/scan_en symbol_control_patched/scan_en
cd symbol_control
connect -set scan_en 1'b0
cd symbol_control_patched
connect -set scan_en 1'b0
cd

# Gated clocks as logic on one global clock, so that induction sees each edge
clk2fflogic
opt_clean

# The phase FIFO's push symbol is the one net that may differ, so it gets no
# equivalence point, and every register and output must then match.
equiv_make -blacklist push_symbol_blacklist.txt symbol_control symbol_control_patched equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
