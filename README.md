# eddy-dfs

eddy-dfs is the in-packet radar detector of a Wi-Fi 7 access-point baseband. It
takes the received tones of two chains from the FFT, the channel estimates, the
decoded tones and the common phase, rebuilds the expected signal of every tone,
and correlates the residual across tones to find radar pulses inside a packet.
One report a symbol leaves on the report stream. The block is one flat hard
macro in the ASAP7 kit at 1.125 GHz (888.8 ps) on `clk`, with its registers on a
200 MHz `cfg_clk`, and holds eight 256 x 128 SRAMs.

![Routed layout, run route-4](runs/route-4.png)

The design is **not signed off**. The first full pass (route-1, signoff-1,
make-signoff-1) gave SIGNOFF OPEN with every miss pending. The closure flow of
run route-4 then took the frozen RTL to GDS again: the router now converges to
no fault in six passes and 12 minutes (route-2 stopped at 129 faults after nine
passes of up to 30 minutes), static drop passes on both rails with the plan's
bump map (run ir-bumps-1), and the rtl check proves every register of the new
synthesis (rtl-probe-6). The sign-off command's full run on route-4 (signoff-4)
closed the rtl check, the router and LVS shorts, functional hold and clock
slew, but still fails setup (-9.4 ps), shift-mode hold (-40.1 ps from the scan
inputs), port-register skew, slew on 5 pins, and a new set of routing-rule and
DRC markers whose cause has not been found. The table below gives route-1's
sign-off figures where route-4 has none.

## Targets and results

Figures of the routed design come from run route-1 (flow at commit 1853b5b,
RTL at commit fd782ce) and its sign-off run signoff-1; the throughput figures
come from the bench on the same RTL.

| item | target | measured | run |
|---|---|---|---|
| setup on clk at SS | 888.8 ps, slack at least 0 | -11.6 ps, 3 of 28,387 endpoints | signoff-1 |
| hold, functional mode, FF | slack at least 0 | -4.7 ps, 7 endpoints | signoff-1 |
| hold, shift mode | slack at least 0 | -135.9 ps at SS, 17 to 24 endpoints a corner | signoff-1 |
| tone slots (cycles a tone x lanes) | at most 33 | 11 x 3 = 33 | bench, workload run |
| sustained symbol interval | at most 15,300 cycles | 11,264 | bench, workload run |
| placed cells | about 50,000 | 79,887 with 5,901 taps and 8 macros, fillers aside (65,269 standard cells at synthesis) | route-1 |
| utilization (cells, taps and macros over the core, no fill) | 56% | 55.97% | route-1, own check |
| SLVT share | at most 35% of cells | 12.2% | route-1, own check |
| core outline | aspect at most 2:1 | 181.9 x 227.3 um core in a 186.2 x 231.7 um die, 1.25 | route-1 |
| clk insertion delay at SS | at most 300 ps | 258.6 ps | route-1, own check |
| clk skew between flops at SS | at most 40 ps | 67.2 ps | route-1, own check |
| SRAM clock ahead of its pin registers at FF | at least 22 ps | -13.1 ps | route-1, own check |
| static IR drop | at most 3% | VDD passed, VSS 4.0% | signoff-1 |
| scan | 16 chains within one flop, shift through every chain | 16 chains of 846 to 847 flops, pattern through all 16 on the final netlist | route-1, own check |
| detailed route | no fault | 161 faults after pass 3; 14 shorts in the GDS | route-1, signoff-1 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.5% of branches | signoff-1 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff-1 |

Run records, report excerpts and pictures are in [runs/](runs/README.rst).

## Sign-off

`signoff run signoff/eddy_dfs.toml` has judged the routed design in full, in
both modes (func and shift), at the one level (run signoff-1). The block is
flat, so flat timing across a hierarchy has no second level to join, and no
script of ours does it. Its verdict was SIGNOFF FAIL, with 20 checks passed and 8 failed, before the pending rows were written. With the rows in signoff/pending, a run of the eight failing checks alone (`--only rtl,routing,ir,drc,lvs,slack,clocks,electrical`) gave each of them OPEN, so the full verdict on this layout is SIGNOFF OPEN, not PASS.

| check | result |
|---|---|
| lock, design, bench, coverage, mutants | passed |
| gatesim (synthesized and final netlist, 24 runs) | passed |
| size, equiv, structure, crossings | passed |
| rtl | failed: 2,647 of 13,487 registers' next states differ (pending) |
| placement, macros, grid, power (70.3 mW at TT) | passed |
| routing | failed: 122 router markers, 25 shorts (pending) |
| antenna | not applicable: the kit has no antenna rules |
| ir | failed on VSS, 4.0% against 3% (pending) |
| drc | failed: 5 markers in 3 rules (pending) |
| lvs | failed: 14 shorts (pending) |
| corners, parasitics, constrained, exceptions, sdc | passed |
| slack | failed: setup -11.6 ps at SS, hold -4.7 ps at FF, shift-mode hold -135.9 ps (pending) |
| clocks | failed on clock slew at TT, 109 ps against 60 (pending); port-register skew passed |
| electrical | failed: 65 SI pins over the slew limit (pending) |
| goals | passed (tone slots 33) |
| frozen, rebuilt, levels, faults, record | not applicable (record wrote runs/signoff.csv); faults has had one entry since, which `--only faults` passed in 89 s |

Every failing item has a row in signoff/pending with its figure and cause.
The project's own checks (`make own-checks`, in flow/own_checks.mk) cover what
the command does not: a scan shift simulation through all 16 chains and a
four-state reset simulation in Icarus on the final netlist, and utilization,
SLVT share, clock insertion and skew, the shift offset between the trees and
the SRAM clock lead on the final database. Each is seen to fail on a bad input
(`make test-own-checks`, inputs in tests/cases/, which passed on route-1's
final database in 343 s). Their two misses (clk skew
and SRAM lead) are in signoff/pending under their figures' names.

`make signoff` rebuilds everything from a clean checkout, runs the command and
the own checks with their failing inputs, and fails unless the verdict is PASS
or OPEN and every own miss is pending. Run make-signoff-1 did exactly that on a
fresh clone of commit 3f1161d with an empty HOME: 8,126 s of wall time (2 h 15
min) and 36.9 GB of peak memory in its largest process, the detailed router on
twelve threads. It rebuilt route-1's layout, and its sign-off run gave
route-1's figures (the record check passed) with the verdict SIGNOFF OPEN.

## RTL freeze

The RTL is frozen at commit fd782ce (rtl/ and design.json as there; since then
design.json has changed only in its bench runs, where the workload run sends
stray unmarked words). The
routed design measures 23,142 um2 of cells, taps and macros (11,236 um2 of it
the eight SRAMs), which at 56% utilization gives a core of 41,330 um2. The
outline is therefore the one that route-1 was laid out in: a core of 181.9 x
227.3 um (41,347 um2, aspect 1.25) inside a die of 186.2 x 231.7 um. A later
change to the RTL needs a reason from a report, a review or a failing test,
and names it in its commit.

## Closed and open

Closed:
- Specification, interface specification, integration notes and design review
  table, each review row naming its test or run and result (doc/).
- Bit-exact reference model and generated test vectors (model/, tests/cases/).
- RTL of every unit at full size, LANES = 3 (rtl/), frozen at commit fd782ce.
- Self-checking top-level testbench (12 runs) and a four-state reset simulation (tb/).
- Constraints for the functional and shift modes (constraints/).
- Flow to GDS (flow/), including repair on extracted parasitics (eco stage)
  with a full reroute, run end to end in route-4.
- Detailed routing: no fault after six passes, 11 min 49 s, 18.8 GB (route-4;
  cause and fix in runs drtest-1 and route-4).
- Static IR drop: VDD 2.31%, VSS 2.35% against 3% with the plan's bump map,
  20 bumps a rail (ir-bumps-1, on route-1's grid).
- The rtl check on the synthesized netlist: 0 of 13,660 registers unproved
  (rtl-probe-6; synthesis maps memories before keeping registers).
- Hand-off scripts (`make handoff`): abstract LEF, netlists, SPEF, GDS,
  one-corner Liberty models at SS, FF and TT, SoC SDC, with checks that fail
  on their bad inputs. The committed views in handoff/ come from route-1.
- Mutant survivors: the extra SRAM read is proved unreachable and the early
  load equivalent at the real clock ratio by sby (`make formal`, in CI); see
  runs/mutants-1.rst.
- Coverage in CI (100% of lines, 99.36% of branches, run mutants-1).

Open:
- Setup at SS: -11.9 ps at route-4's final stage (rpt_data[43]_reg/D); the
  eco stage's full reroute undid part of its repair. At global route the worst
  paths were lane 0's product registers, where the launch clock arrives 40 ps
  after the capture clock.
- Hold at FF is +0.3 ps at route-4's final stage, with 8 ps of repair margin
  mostly used by the reroute.
- Sign-off on route-4 (signoff-4, SIGNOFF FAIL): setup -9.4 ps, shift-mode
  hold -40.1 ps from the scan inputs, clk port-register skew 56.4 ps against
  44.4, 5 pins over the slew limit, and new routing-rule markers (Min_Area,
  Corner_Spacing) and DRC markers (V1.M2.EN.2 22,009) with 9 database shapes
  missing from the GDS. Each is in signoff/pending. runs/signoff.csv still
  holds route-1's figures, so the record check fails on route-4.
- The own checks (clock skew, insertion, SRAM lead, scan shift, reset
  simulation) have not run on route-4; their pending rows give route-1's
  figures. Clock skew at the tree stage (placement parasitics) fell from 65
  to 35 ps between the 5th and 95th percentiles.
- Hand-off views from the closing run, their [[rebuilt]] entries, the release
  and the clean-checkout `make signoff` of the closure flow.
- The handshake_sync early-load survivor changes the ports after a
  configuration reset, in a window that the interface specification leaves
  open; survivor 98 (timer reset) is argued by reading only; survivor 24 has
  no tool proof.
- Registers that only assertions read are kept in silicon (18 flops).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface specification, integration notes, design review |
| model/ | Python reference model, vector generator and model tests |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reset simulation, the SRAM simulation model and formal checks (tb/formal) |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD stages |
| scripts/ | own checks on the flow's databases, hand-off checks |
| handoff/ | committed text views of the hand-off (LEF, Liberty, SDC, manifest) |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off tool),
yosys with read_slang, OpenROAD, Icarus Verilog, Verilator, KLayout, Python 3,
SymbiYosys (sby), GNU make and the ASAP7 platform of the flow installation (`$FLOW_HOME`). The
flow reads the platform in place.

## Tests

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the two formal checks (`make formal`), checks the vectors against the model, runs
`signoff run signoff/eddy_dfs.toml --only lock,design,bench,coverage,mutants`,
builds the design through placement (`make flow-ci`, eight threads) with the
floorplan check and its two failing inputs, and runs `signoff run --early` on
the placed database. A clean checkout at commit 218b9af with an empty HOME
took 9.8 minutes.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make scan`,
`make place`, `make cts`, `make shift-hold`, `make route`, `make eco` and
`make final`, each into
`build/eddy_dfs` (`BUILD_DIR`, `NUM_THREADS` and `ROUTE_THREADS` can be set).
A stage reruns when the content of its inputs or its thread count changes.
`make own-checks` and `make test-own-checks` run the own checks on the final
database, and `make signoff` does everything.

The figures above come from the flow at commit 1853b5b and the RTL at commit
fd782ce, in runs route-1 and signoff-1, and again from commit 3f1161d in run
make-signoff-1 (the same layout and figures); the rtl probe figures come from
commit 5d31d46 (rtl-probe-1 to 3) and 7a5cdb7 (rtl-probe-4 to 6), the route-2
figures from commit fe13061, the route-3 figures from commit ffde58b, the
ir-bumps-1 figures from commit 46ad334 and the route-4 figures from commit
db8e457 with the eco stage of the commit that records them.
