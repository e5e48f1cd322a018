# eddy-dfs

eddy-dfs is the in-packet radar detector of a Wi-Fi 7 access-point baseband. It
takes the received tones of two chains from the FFT, the channel estimates, the
decoded tones and the common phase, rebuilds the expected signal of every tone,
and correlates the residual across tones to find radar pulses inside a packet.
One report a symbol leaves on the report stream. The block is one flat hard
macro in the ASAP7 kit at 1.125 GHz (888.8 ps) on `clk`, with its registers on a
200 MHz `cfg_clk`, and holds eight 256 x 128 SRAMs.

![Routed layout, run release-2](runs/release-2.png)

The routed design is **signed off** from a clean checkout: in run release-2,
`make signoff` built commit b9885f6's flow from an empty build folder to GDS
and the hand-off views, and `signoff run signoff/eddy_dfs.toml` gave
SIGNOFF PASS on its final database, in the func and shift modes, at three lanes,
on the frozen outline, with no target changed. Three of the project's own
budgets are missed on the same database and stand in signoff/pending: clk
insertion delay (445.5 ps against 300), clk skew between flops (112.1 ps
against 40) and utilization (57.33% against 56%). The same build passed `signoff run signoff/eddy_dfs.toml --release`, and
commit ad79aa3 is released as **1.0** (tag v1.0, record runs/release-1.0.rst).

## Targets and results

Figures of the routed design come from run release-2 (a clean build of
commit b9885f6, hand-off views committed in ad79aa3) and its sign-off run;
the throughput figures come from the bench in that run.

| item | target | measured | run |
|---|---|---|---|
| setup on clk at SS | 888.8 ps, slack at least 0 | +5.70 ps, no endpoint missing | release-2 |
| hold, functional mode, FF | slack at least 0 | +5.04 ps (shift mode +5.04 ps at FF, +13.6 ps at SS) | release-2 |
| hold, shift mode | slack at least 0 | passed (slack check, both modes) | release-2 |
| tone slots (cycles a tone x lanes) | at most 33 | 11 x 3 = 33 | release-2, bench workload run |
| sustained symbol interval | at most 15,300 cycles | 11,264 | release-2, bench workload run |
| placed cells | about 50,000 | 78,919 with taps and 8 macros, fillers aside (66,284 standard cells at synthesis) | release-2 |
| utilization (cells, taps and macros over the core, no fill) | 56% | 57.33% (missed) | release-2, own check |
| SLVT share | at most 35% of cells | 11.91% | release-2, own check |
| core outline | aspect at most 2:1, die at most 43,134 um2 | 181.9 x 227.3 um core in a 186.2 x 231.7 um die (43,133 um2), 1.25 | release-2 |
| clk insertion delay at SS | at most 300 ps | 445.5 ps (missed) | release-2, own check |
| clk skew between flops at SS | at most 40 ps | 112.1 ps (missed) | release-2, own check |
| clk port registers to mean arrival | at most 44.4 ps (5% of the period) | passed (clocks check) | release-2 |
| SRAM clock ahead of its pin registers at FF | at least 22 ps | 35.3 ps | release-2, own check |
| static IR drop | at most 3% | VDD 2.32%, VSS 2.39%, with the plan's bump map | release-2 |
| scan | 16 chains within one flop, shift through every chain | 16 chains of 854 to 855 flops (13,675 scan flops), pattern through all 16 on the final netlist | release-2, own check |
| detailed route | no fault | 0 faults after 7 or 8 passes in the route stage and each eco round; no routing-rule, DRC or LVS marker | release-2 |
| coverage | 90% of lines and branches | 100% of lines, 99.36% of branches | release-2 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | release-2 |

The clock figures of earlier runs (route-5: insertion 293.0 ps, skew 86.1 ps,
SRAM lead 45.4 ps) were read without wire parasitics by the own check, which
extracted the layout but read the SPEF into no timing scene; they do not
stand (runs/release-1.rst). Run records, report excerpts and pictures are in
[runs/](runs/README.rst): the placement (runs/release-2-place.png), the routed
design (above) and the global-route congestion map
(runs/release-2-congestion.png) of run release-2, and the routed design and
congestion map of the attempt release-3 (runs/release-3.png,
runs/release-3-congestion.png).

## Sign-off

`make signoff` in run release-2 ran `signoff run signoff/eddy_dfs.toml` on the
final database in full, in both modes, at the one level: SIGNOFF PASS,
31 checks passed. The block is flat, so flat timing across a hierarchy
has no second level to join. signoff/pending holds no row of the command.

| check | result |
|---|---|
| lock, design, bench, coverage, mutants | passed (bench 16 items, 11 cycles a tone at 3 lanes; mutants 28 of 30, 19 of 20 in control) |
| rebuilt (LEF, three Liberty models, two SDC of handoff/) | passed |
| gatesim (synthesized and final netlist, 24 runs) | passed |
| size, equiv, structure, crossings, rtl | passed |
| placement, macros, grid, power (72.4 mW at TT) | passed |
| routing, drc, lvs | passed: no router fault, no judged DRC marker, no short or open |
| antenna | not applicable: the kit has no antenna rules |
| ir | passed: VDD 2.32%, VSS 2.39% |
| corners, parasitics, constrained, exceptions, sdc | passed |
| slack | passed: setup +5.70 ps at SS, hold +5.04 ps at FF in both modes |
| clocks, electrical | passed: clk port registers within 24.8 ps of the mean at SS, clock slew 47.2 ps at TT |
| goals, faults, record | passed (record: figures within 2% of runs/signoff.csv) |
| frozen, levels | not applicable |

The project's own checks (`make own-checks`, in flow/own_checks.mk) cover what
the command does not: a scan shift simulation through all 16 chains and a
four-state reset simulation in Icarus on the final netlist, and utilization,
SLVT share, clock insertion and skew, the shift offset between the trees and
the SRAM clock lead on the final database. Each is seen to fail on a bad input
(`make test-own-checks`, inputs in tests/cases/). On release-2 the scan shift through all 16 chains, the reset simulation, SLVT share (11.91%) and SRAM lead (35.3 ps at FF) pass.
Clk insertion (445.5 ps against 300), clk skew (112.1 ps against 40) and
utilization (57.33% against 56%) miss, and stand in signoff/pending under
their figures' names.

`make signoff` rebuilds everything from a clean checkout, builds the hand-off
views (`make handoff`), runs the command and the own checks with their
failing inputs, and fails unless the verdict is PASS or OPEN and every own
miss is pending. Run release-2 did that (runs/release-2.rst), with two
fast-forwards of its checkout that it records. The stages through the
shift-mode hold step repeat exactly; the route stage does not (two builds
from the same database gave different routed databases), so a rebuild is
judged by the sign-off command, not by comparing databases.

## Hand-off

`make handoff` builds every view from the final database into
build/eddy_dfs/handoff with a sha256 manifest: the GDS, the abstract LEF, the
netlist with and without physical-only cells, the SPEF, the func and shift
SDC for the SoC, a Liberty timing model at SS, FF and TT (each corner in a
session of its own), and the specification, interface specification,
integration notes and model. The small text views (LEF, Liberty, SDC and the
manifest) are committed in handoff/, from run release-2 (manifest at commit
ad79aa3), and the rebuilt check compares them with a rebuild; the GDS,
netlists and SPEF stay out of git, with their sha256 in the manifest and in
the release record (runs/release-1.0.rst). `make handoff-update` copies a new
build into handoff/. Since the route stage does not repeat exactly, a new
build of the flow gives new Liberty figures, and its views must be committed
before the rebuilt check can pass on it.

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

Release 1.0 is commit ad79aa3 (tag v1.0): run release-2 built it from a clean
checkout with `make signoff` (SIGNOFF PASS) and `signoff run --release`
passed on that build. The release record, with the hand-off views' sha256,
is runs/release-1.0.rst. The commits after it add records and bring the
documents to release-2's figures. A rebuilt clock tree and an eco change
were tried in runs cts-3 and release-3 (commits 79afc03 and 55dfa8c); the
build's abstract failed the hand-off check, so both were reverted on main and
stay on the branch tree-slvt. Main's flow, RTL, bench and constraint files
are those of the release.

Closed:
- Specification, interface specification, integration notes and design review
  table, each review row naming its test or run and result (doc/).
- Bit-exact reference model and generated test vectors (model/, tests/cases/).
- RTL of every unit at full size, LANES = 3 (rtl/), frozen at commit fd782ce.
- Self-checking top-level testbench (12 runs) and a four-state reset simulation (tb/).
- Constraints for the functional and shift modes (constraints/).
- Flow to GDS (flow/), with an eco stage of three rounds on the routed
  database (repair on extracted parasitics in one session, routing in
  another; hold repaired before slew and setup; the third round a useful-skew
  step), built from a clean checkout in run release-2.
- Detailed routing, routing rules, DRC and LVS, setup, functional and
  shift-mode hold, slew, clk port-register skew, clock slew, static IR drop
  with the plan's bump map and the rtl check (sign-off of release-2).
- Hand-off views from release-2's final database (`make handoff`): abstract
  LEF, netlists, SPEF, GDS, one-corner Liberty models at SS, FF and TT, SoC
  SDC, with checks that fail on their bad inputs.
- Mutant survivors: the extra SRAM read is proved unreachable (sby), the
  timer's reset value is proved never read (k-induction, `make formal`), and
  the early load in the configuration crossing is killed by test=reset_config,
  which checks that a configuration reset discards a write that the compute
  side has not taken (runs/mutants-1.rst, runs/mutants-2.rst).
- Global-route congestion map of the closing run (runs/release-2-congestion.png).

Open:
- clk insertion delay at SS: 445.5 ps against the plan's 300 ps, and clk
  skew between flops: 112.1 ps against 40 ps (own check, release-2). The
  ungated flops on short leaves average about 373 ps and the gated branches'
  flops reach 445 ps; the tree's balance steps judge on placement parasitics.
  Sign-off timing passes with both. The third attempt (runs/cts-3.rst,
  runs/release-3.rst: SLVT tree cells, an entry buffer at the clk port, no
  dummy loads, tighter gate clusters, early registers on mixed nets delayed)
  reached 366.1 ps and 50.4 ps on the extracted database of eco round 2; what
  limits it is the depth under the largest gate (u_envelope.snapshot_clk,
  1,797 flops, four buffer levels) that the tool balances every gated branch
  to, and the hold slack of the early registers' D and SI pins, which left a
  skew trim 1 of 292 early nets. It was not adopted (next item).
- The four clock and reset pins clk, rst_n, cfg_clk and cfg_rst_n lie within
  0.3 um of each other on the south edge. Release-2's abstract passes the
  hand-off check, but release-3's routing laid cfg_clk's wire on M6 along the
  edge over its neighbours, and the abstract check then found no access to
  cfg_rst_n (DRT-0073). The branch adopt (41753b7) adds a fourth eco round
  that keeps the layer above every boundary pin free of wires during the
  reroute; on release-3's build every hand-off check then passed (898 of 898
  pins accessed), with setup +9.0 ps and hold +4.9 ps at the final stage and
  utilization 56.85%. The sign-off command, the scan and reset simulations
  and the own checks' failing inputs were not yet run on that database, so
  the branch is not in main (runs/release-3.rst).
- Utilization 57.33% against 56% (own check, release-2): the repair rounds'
  hold, slew and balance buffers on the frozen outline (54% after placement).
  Release-3's tree (no dummy loads, an x12f root cell) gave 56.85% after eco
  round 2, not adopted.
- The eco stage stopped in its second round on release-1's routed database
  and in its first round on release-3's (RSZ-0074 in the slew repair after
  the hold repair) while release-2's passed; the route stage does not repeat
  exactly between builds, so another build can meet this stop
  (runs/release-1.rst). A placement estimate for every net with the SPEF read
  again after the hold repair took release-3 through all three rounds
  (55dfa8c, branch tree-slvt, runs/release-3.rst); it is not in main's flow,
  which release-2 signed off without it.
- The configuration crossing's held word has no reset: a second configuration
  reset within 40 cfg_clk cycles of power-up can pass an undefined word for
  one handshake, and a compute reset just before a configuration reset can let
  a discarded write through (stated in the interface specification and the
  integration notes; RTL frozen).
- Survivor 24 (cpe_port_sop for push_symbol) has a reading of the code only;
  the sign-off command still counts 7 and 98 as survivors, since it does not
  read the project's proofs.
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

It runs the model tests, the three formal checks (`make formal`), checks the vectors against the model, runs
`signoff run signoff/eddy_dfs.toml --only lock,design,bench,coverage,mutants`,
builds the design through placement (`make flow-ci`, eight threads) with the
floorplan check and its two failing inputs, and runs `signoff run --early` on
the placed database. A clean checkout at commit 0c3560b with an empty HOME and a cleared
environment took 9.3 minutes (557 s).

Single stages: `make synth`, `make floorplan`, `make pdn`, `make scan`,
`make place`, `make cts`, `make shift-hold`, `make route`, `make eco` (the
three repair rounds on the routed database) and `make final`, each into
`build/eddy_dfs` (`BUILD_DIR`, `NUM_THREADS` and `ROUTE_THREADS` can be set).
A stage reruns when the content of its inputs or its thread count changes.
`make own-checks` and `make test-own-checks` run the own checks on the final
database, and `make signoff` does everything.

The figures above come from run release-2 (a clean build of commit b9885f6,
its hand-off views committed in ad79aa3) and its sign-off run. Earlier runs
and their commits are in runs/README.rst.
