#!/bin/sh
# Usage: push_symbol_equiv.sh OUTPUT_DIR PATCH
set -e
out=$1
patch_file=$(realpath "$2")
formal=$(cd "$(dirname "$0")" && pwd)
rtl=$formal/../../rtl

rm -rf "$out"
mkdir -p "$out"
cp "$formal/icg_model.sv" "$formal/push_symbol_equiv.ys" "$formal/push_symbol_blacklist.txt" "$out"/
cp "$rtl/clock_gate.sv" "$rtl/input_fifo.sv" "$rtl/tone_queue.sv" "$rtl/symbol_control.sv" "$out"/
cp "$rtl/symbol_control.sv" "$out/symbol_control_patched.sv"
patch -s "$out/symbol_control_patched.sv" "$patch_file"
sed -i 's/^module symbol_control /module symbol_control_patched /' "$out/symbol_control_patched.sv"

cd "$out"
yosys -q -l equiv.log -s push_symbol_equiv.ys > /dev/null
grep -q 'Equivalence successfully proven' equiv.log
