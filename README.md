# eddy-dfs

eddy-dfs is the in-packet radar detector of a Wi-Fi 7 access-point baseband. It
takes the received tones of two chains from the FFT, the channel estimates, the
decoded tones and the common phase, rebuilds the expected signal of every tone,
and correlates the residual across tones to find radar pulses inside a packet.
One report a symbol leaves on the report stream. The block is one flat hard
macro in the ASAP7 kit at 1.125 GHz (888.8 ps) on `clk`, with its registers on a
200 MHz `cfg_clk`, and holds eight 256 x 128 SRAMs.

![Placed layout, run place-2](runs/place-2.png)

The design is **not signed off**. The RTL, the testbench and the flow through
placement exist at full size. Clock trees, routing, GDS and the full sign-off
run have not been run yet.

## Targets and results

| item | target | measured | run | commit |
|---|---|---|---|---|
| clock period on clk | 888.8 ps | placed WNS -10.5 ps, TNS -10.5 ps at SS, ideal clocks (1 endpoint) | place-2 | 902a871 |
| placed timing for the trial netlist | within 5% of the period (-44 ps) | -10.5 ps | place-2 | 902a871 |
| tone slots (cycles a tone x lanes) | at most 33 | 11 x 3 = 33 | bench, workload run | 902a871 |
| sustained symbol interval | at most 15,300 cycles | 11,264 | bench, workload run | 902a871 |
| placed cells | about 50,000 | 73,462 with 5,907 taps and 8 macros (65,583 standard cells at synthesis) | place-2, lanes | 902a871 |
| utilization | 56% at the routed stage | 53.3% at placement | place-2 | 902a871 |
| core outline | aspect at most 2:1 | 182.1 x 227.6 um, 1.25 | place-2 | 902a871 |
| scan chains | 16, balanced within one flop | 16 chains of 845 to 846 flops | place-2 | 902a871 |
| bench | every run passes | 12 of 12 | `signoff run --only bench` | 902a871 |
| early sign-off on the placed database | PASS of lock, placement, constrained, exceptions, sdc | 5 passed (SIGNOFF PARTIAL) | place-2 | 902a871 |

Run records, report excerpts and pictures are in [runs/](runs/README.rst).

## Closed and open

Closed:
- Specification, interface specification and design review table (doc/).
- Bit-exact reference model and generated test vectors (model/, tests/cases/).
- RTL of every unit at full size, LANES = 3 (rtl/).
- Self-checking top-level testbench (12 runs) and a four-state reset simulation (tb/).
- Constraints for the functional and shift modes (constraints/).
- Flow through placement with scan stitching, and a floorplan and scan check (flow/, scripts/).
- The second review's five cases (design review table, rows S1 to S5).

Open:
- One setup endpoint (fft_ready) at -10.5 ps after placement. The symbol_control
  cone from the registered estimate word is the next RTL timing change.
- The cell count is about 30% above the block's size of 50,000 placed cells at
  the smallest lane count (runs/lanes.rst).
- Mutation survivors in the CI run at commit 902a871 (signoff mutants item
  passed at 26 of 30 caught, 18 of 20 control mutants): an extra SRAM read in
  channel_store (power only), an inverted bit of the decoded-symbol count in
  symbol_control, the phase-entry start mark forced in symbol_control, the
  phase-present compare inverted in symbol_control, a timer reset bit in
  symbol_control and an early load in handshake_sync. They still need better
  tests or a written proof that they are equivalent.
- SRAM data-pin hold at FF (-12.8 ps with ideal clocks in place-1), to be fixed
  by the macro clock offset in the clock-tree stage.
- Clock trees, routing, fill, GDS, the full sign-off run in both modes,
  coverage and RTL freeze.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review |
| model/ | Python reference model, vector generator and model tests |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reset simulation and the SRAM simulation model |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD stages |
| scripts/ | own checks on the flow's databases |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off tool),
yosys with read_slang, OpenROAD, Icarus Verilog, Verilator, KLayout, Python 3,
GNU make and the ASAP7 platform of the flow installation (`$FLOW_HOME`). The
flow reads the platform in place.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, checks the vectors against the model, runs
`signoff run signoff/eddy_dfs.toml --only lock,design,bench,mutants`, builds the
design through placement (`make flow-ci`, six threads) with the floorplan check
and its two failing inputs, and runs `signoff run --early` on the placed
database. A clean checkout at commit 902a871 took 24.5 minutes (10.4 for
the model and sign-off steps, 14.1 for the flow and the early run) and
reproduced the placed WNS of run place-2.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make scan`,
`make place`, each into `build/eddy_dfs` (`BUILD_DIR` and `NUM_THREADS` can be
set). A stage reruns when the content of its inputs changes.

The figures above come from commit 902a871.
