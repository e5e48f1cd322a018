# eddy-dfs

eddy-dfs is the in-packet radar detector of a Wi-Fi 7 access-point baseband. It
takes the received tones of two chains from the FFT, the channel estimates, the
decoded tones and the common phase, rebuilds the expected signal of every tone,
and correlates the residual across tones to find radar pulses inside a packet.
One report a symbol leaves on the report stream. The block is one flat hard
macro in the ASAP7 kit at 1.125 GHz (888.8 ps) on `clk`, with its registers on a
200 MHz `cfg_clk`, and holds eight 256 x 128 SRAMs.

![Routed layout, run release-11](runs/release-11.png)

The routed design of main's flow is **signed off from a clean build of the
current RTL**: run release-11 built it from an empty folder to GDS and the
hand-off views (see "How release-11 was built"), and its `make signoff` at
commit 7d28058 gave SIGNOFF PASS from `signoff run signoff/eddy_dfs.toml`
on the final database, in the func and shift modes, at three lanes, on the
frozen outline, with no target changed. Two of the project's own budgets are
missed on the same database and stand in signoff/pending: clk insertion
delay (388.4 ps against 300) and clk skew between flops (76.0 ps against
40). Release-11 carries six repairs made after release 1.2, the last two
after run release-10: a symbol that starts one cycle before the first FFT
word of symbol n+2 is no longer overrun, and the guard that does it no
longer holds the starting symbol's own words; a cancelled report waiting
for its bins no longer makes later reports drop with rpt_ready high; the
configuration and status crossings load their held word whole across an
asynchronous reset, and after a source reset they wait for a settling count
so that no request carries a torn word or meets a cut one; and `make
signoff` fails when an own check no longer fails on its bad input (see
"Changes since release 1.2"). Releases 1.0 (commit ad79aa3, tag v1.0, run
release-2), 1.1 (commit c378048, tag v1.1, run release-3) and 1.2 (commit
eacd3a4, tag v1.2, run release-7, record runs/release-1.2.rst) stay as they
were released, on the RTL before those repairs. Run release-10 (commit
7609eb3, record runs/release-10.rst) signed off the first four repairs.
Neither release-10 nor release-11 is tagged as a release.

## Targets and results

Figures of the routed design come from run release-11 and its `make
signoff` at commit 7d28058; the throughput figures come from the bench
in that run.

| item | target | measured | run |
|---|---|---|---|
| setup on clk at SS | 888.8 ps, slack at least 0 | +9.79 ps, no endpoint missing | release-11 |
| hold, functional mode, FF | slack at least 0 | +5.07 ps (shift mode +5.07 ps at FF, +26.3 ps at SS) | release-11 |
| hold, shift mode | slack at least 0 | passed (slack check, both modes) | release-11 |
| tone slots (cycles a tone x lanes) | at most 33 | 11 x 3 = 33 | release-11, bench workload run |
| sustained symbol interval | at most 15,300 cycles | 11,264 | release-11, bench workload run |
| placed cells | about 50,000 | 82,377 with taps and 8 macros, fillers aside (66,672 standard cells at synthesis) | release-11, the last route's component count |
| utilization (cells, taps and macros over the core, no fill) | 56% | 56.59% (within the own check's 55.0 to 57.0) | release-11, own check |
| SLVT share | at most 35% of cells | 15.06% | release-11, own check |
| core outline | aspect at most 2:1, die at most 43,134 um2 | 181.9 x 227.3 um core in a 186.2 x 231.7 um die (43,133 um2), 1.25 | release-11 |
| clk insertion delay at SS | at most 300 ps | 388.4 ps (missed) | release-11, own check |
| clk skew between flops at SS | at most 40 ps | 76.0 ps (missed) | release-11, own check |
| clk port registers to mean arrival | at most 44.4 ps (5% of the period) | 17.6 ps at SS (clocks check) | release-11 |
| clock slew at TT | at most 60 ps | 54.6 ps | release-11 |
| SRAM clock ahead of its pin registers at FF | at least 22 ps | 37.1 ps | release-11, own check |
| static IR drop | at most 3% | VDD 2.46%, VSS 2.40%, with the plan's bump map | release-11 |
| scan | 16 chains within one flop, shift through every chain | 16 chains of 855 to 856 flops (13,684 scan flops), pattern through all 16 on the final netlist | release-11, own check |
| detailed route | no fault | 0 faults after the route stage and each routed eco round (7 or 8 passes); no routing-rule, DRC or LVS marker | release-11 |
| coverage | 90% of lines and branches | 100% of lines, 99.37% of branches | release-11 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | release-11 |

Release-10's figures (the first four repairs: setup +6.06 ps, hold +6.86
ps, insertion 382.0 ps, skew 56.3 ps, 72.7 mW) are in runs/release-10.rst,
release-7's (release 1.2, the RTL before the repairs: setup +9.73 ps, hold
+2.01 ps, insertion 366.3 ps, skew 50.7 ps, 72.8 mW) in runs/release-7.rst, release-6's in runs/release-6.rst, release-3's (release
1.1) in runs/release-3.rst and release-2's (release 1.0) in
runs/release-2.rst. The clock figures of earlier runs (route-5: insertion
293.0 ps, skew 86.1 ps, SRAM lead 45.4 ps) were read without wire
parasitics by the own check, which extracted the layout but read the SPEF
into no timing scene; they do not stand (runs/release-1.rst). Run records,
report excerpts and pictures are in [runs/](runs/README.rst); those of
release-11 are its routed design (above), its placement
(runs/release-11-place.png), its global-route congestion map
(runs/release-11-congestion.png), its worst setup and hold paths
(runs/release-11-paths.txt) and its router faults by pass and eco rounds
(runs/release-11.rst).

### Size

The first estimate of about 50,000 cells was replaced by the first synthesis:
with three lanes the planned size is about 65,000 synthesized and 80,000
placed cells, and the design is neither padded nor cut to meet the first
figure. The synthesis of release-11 (66,672 standard cells and 13,688
flip-flops, the eight macros aside) splits over the units of the estimate
as below (scripts/unit_sizes.py, the specification's section "Synthesized
size by unit"); release-11 placed 82,377 cells with taps, macros and the
tree, hold and repair buffers.

| unit | planned | synthesized | registers |
|---|---|---|---|
| operand register file | 16,000 | 11,614 | 1,792 |
| complex multiplier and subtract | 7,000 | 7,437 | 440 |
| lag lanes (3) | 12,000 | 15,706 | 2,791 |
| envelope unit | 6,000 | 9,450 | 2,763 |
| energy accumulators | 2,500 | 3,676 | 331 |
| SRAM control, pin registers and their hold cells | 4,500 | 4,587 | 2,357 |
| mapper | 1,000 | 2,536 | 261 |
| streams, symbol control, registers and crossings | 2,500 | 11,666 | 2,953 |
| total | 51,500 | 66,672 | 13,688 |

### How release-11 was built

Release-11 began from a clean checkout of 98228ac (the RTL of the two
repairs after release-10) in an empty folder with `make final
NUM_THREADS=8 ROUTE_THREADS=12`. The route stage stopped with GRT-0116 at
the incremental global route after its first repair, although the full
global route before it had no overflow; rerun on the stage's checkpoint,
that route left an overflow of 2 on M2. Commit 883a519 lets the incremental
routes of the route stage and the eco rounds go on with their overflow
printed, and `make final` went on in the same folder from the route stage;
the detailed router ended every route with no fault. While it ran, only
tests, documents and run records were committed, and no other file that a
stage reads changed. The eco rounds met setup and hold after round 1, the
closing rounds passed the database on, and the clock-slew stage buffered
two leaf nets (five register clock pins at 57.6 to 96.6 ps at TT). `make
handoff-update` in the repository's own checkout, with its build folder
pointed at the same build, wrote the views committed in 7d28058, and `make
signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`
at 7d28058 found every stage up to date and ran the hand-off target, the
sign-off command, the own checks and their failing inputs (2,145 s, 10.1 GB
at most). The flow to the final stage and GDS took 8,358 s (route stage
1,368 s at 18.8 GB after a first run of 485 s that stopped, eco rounds 1 to
4 1,015 to 1,242 s each with their routes, the closing rounds' decisions
68 and 74 s, the clock-slew stage 999 s, final stage 146 s), the hand-off
views 713 s (runs/release-11.rst).

## Sign-off

`make signoff` in run release-11 ran `signoff run signoff/eddy_dfs.toml` on
the final database in full, in both modes, at the one level: SIGNOFF PASS,
30 checks passed. The block is flat, so flat timing across a hierarchy
has no second level to join. signoff/pending holds no row of the command.
The record check wrote runs/signoff.csv (`SIGNOFF_FLAGS=--record`).

| check | result |
|---|---|
| lock, design, bench, coverage, mutants | passed (lock compared; bench 16 items, 11 cycles a tone at 3 lanes; coverage 100% of lines, 99.37% of branches; mutants 27 of 30, 18 of 20 in control) |
| rebuilt (LEF, three Liberty models, two SDC of handoff/) | passed |
| gatesim (synthesized and final netlist, 24 runs) | passed |
| size, equiv, structure, crossings, rtl | passed |
| placement, macros, grid, power (72.6 mW at TT) | passed |
| routing, drc, lvs | passed: no router fault, no judged DRC marker, no short or open |
| antenna | not applicable: the kit has no antenna rules |
| ir | passed: VDD 2.46%, VSS 2.40% |
| corners, parasitics, constrained, exceptions, sdc | passed |
| slack | passed: setup +9.79 ps at SS, hold +5.07 ps at FF in both modes |
| clocks, electrical | passed: clk port registers within 17.6 ps of the mean at SS, clock slew 54.6 ps at TT |
| goals, faults | passed |
| frozen, levels | not applicable |

The project's own checks (`make own-checks`, in flow/own_checks.mk) cover what
the command does not: a scan shift simulation through all 16 chains and a
four-state reset simulation in Icarus on the final netlist, and utilization,
SLVT share, clock insertion and skew, the shift offset between the trees and
the SRAM clock lead on the final database. Each is seen to fail on a bad
input (`make test-own-checks`, inputs in tests/cases/). On release-11 the
scan shift through all 16 chains, the reset simulation (no control output
or scan output unknown in 2,138 samples), utilization (56.59%), SLVT share
(15.06%), the shift offset between the trees (21.5 ps at SS) and the SRAM
lead (37.1 ps at FF) pass. Clk insertion (388.4 ps against 300) and clk
skew (76.0 ps against 40) miss, and stand in signoff/pending under their
figures' names.

`make signoff` rebuilds everything from a clean checkout, builds the hand-off
views (`make handoff`), runs the command, the own checks and their failing
inputs, keeping the exit status of the failing-input runs, and then runs
`make signoff-verdict`, which fails unless the verdict is PASS or OPEN, the
failing-input runs passed and every own miss is pending. `make
test-signoff-verdict` shows the verdict failing on a run whose own checks
went blind. The databases of the clock-tree stage, the shift-mode hold step
and the first global route repeated exactly between builds of the same
netlist (releases 3, 4 and 7); the detailed router does not (builds from the
same database gave different routed databases), so a rebuild is judged by
the sign-off command, not by comparing databases, and its hand-off views
must be committed before the rebuilt check passes on it.

## Hand-off

`make handoff` builds every view from the final database into
build/eddy_dfs/handoff with a sha256 manifest: the GDS, the abstract LEF, the
netlist with and without physical-only cells, the SPEF, the func and shift
SDC for the SoC, a Liberty timing model at SS, FF and TT (each corner in a
session of its own), and the specification, interface specification,
integration notes and model. The small text views (LEF, Liberty, SDC and the
manifest) are committed in handoff/, from run release-11 (views written at
commit 883a519; the manifest rewritten by `make handoff-update` at commit
45c1f1c, whose copies of the specification and the integration notes give
release-11's figures, with every view byte-identical), and
the rebuilt check compares them with a rebuild; the GDS, netlists and SPEF
stay out of git, with their sha256 in the manifest. `make handoff-update`
copies a new build into handoff/. Since the route stage does not repeat
exactly, a new build of the flow gives new Liberty figures, and its views
must be committed before the rebuilt check can pass on it.

## RTL

The RTL of releases 1.0 to 1.2 was frozen at commit fd782ce. Failing tests
changed it since, in commits that name them: 332cef4 (the crossings'
held-word load enable), 060243b (the FFT guard in a symbol's start cycle and
the report wait), d162ee2 (the guard no longer holds the starting symbol's
own words) and 4a4ae1d with 98228ac (the crossings' settling count after a
source reset). The outline stays the one that route-1 was laid out in: a
core of 181.9 x 227.3 um (41,347 um2, aspect 1.25) inside a die of 186.2 x
231.7 um. A later change to the RTL needs a reason from a report, a review
or a failing test, and names it in its commit.

### Changes since release 1.2

| case | cause | mend | test (fails before, passes after) |
|---|---|---|---|
| a symbol that starts one cycle before the first FFT word of symbol n+2 is overrun | fft_ready for the next cycle read the tone buffer's guard, which is set only at the end of the start cycle | a symbol starting in the current cycle counts as guarded with no word read against the FFT positions of later symbols in its pair (rtl/symbol_control.sv) | bench run test=deadline, second part: four starts one edge before n+2's first FFT word, fft_ready must be low at the next edge |
| fft_ready falls for a cycle after a start that the symbol's own first FFT word completes | the start-cycle guard above refused every position in the starting symbol's half while the stream had not yet begun a symbol, the starting symbol's own included | the guard applies only to positions whose symbol number differs from the starting symbol's | bench run test=deadline, third part: three symbols started by their own first FFT word with the FFT offering every cycle, and a monitor in every run: fft_ready may not fall while every symbol that the next two words can overwrite has been reported |
| a report dropped with rpt_ready high | a cancelled report holds a queue place for an envelope pass (about 2,100 cycles), and a not-cancelled report that found the queue full was dropped at once | a not-cancelled report that finds the queue full waits at the head of the symbol table while the report stream moves; it is dropped once rpt_ready has refused a beat, or while a completed symbol is on its way to the head | bench run test=abandon, second part: four and five reports closed behind a cancelled one that waits for its bins, every report and DROPPED 0 |
| the crossings' held word loaded through the asynchronously asserted reset | the held word's enable took the source reset, which can fall inside its setup window and load part of a word | the enable takes only registered terms | `make crossing-test`: the enable may change only at source clock edges, with the reset pin swept from -300 to +300 ps around a load edge |
| a held word taken from a source word that a reset edge has torn, and a request cut by a source reset meeting the next one | the source words (CONFIG, the status registers) take the asynchronously asserted reset synchronously, so part of a word can be reset one edge before the rest, and the first request after a reset resent the held word; a destination that had sampled the cut request could also take a word loaded while it still held it | after a source reset no word is loaded and no request rises until the acknowledge has stayed low for a settling count (8 cycles of cfg_clk, 32 of clk); every request rises with the word loaded at its own edge | `make crossing-test`: source words reset on split nets in all six arrival orders with the pin swept around the edge before the load, and requests cut up to two destination periods after the load; release-10's crossing, rebuilt by tests/cases/crossing_torn_source.sed, shows 0x106 and 0x0AF at the destination |
| make signoff passes when an own check no longer fails on its bad input | the failing-input runs ran behind make's ignore-error prefix and nothing read their status | their exit status is kept and `make signoff-verdict` fails on it | `make test-signoff-verdict` (tests/cases/verdict_blind_checks) |

## Closed and open

Main's flow is signed off on run release-11, a build from an empty folder of
the current RTL (see above): `make signoff` at 7d28058 gave SIGNOFF PASS
and every own check passes or stands in signoff/pending. Repeated at
802123e on the same build, after the documents and the hand-off manifest
were corrected, it gave SIGNOFF PASS with 31 checks passed, the record
check comparing every figure with runs/signoff.csv (2,169 s), and the same
own results.

Closed:
- Specification, interface specification, integration notes and design review
  table, each review row naming its test or run and result (doc/). Where they
  name the hand-off or the sign-off they give release-11's figures, and the
  hand-off manifest (written at 45c1f1c) carries these documents.
- Bit-exact reference model and generated test vectors (model/, tests/cases/).
- RTL of every unit at full size, LANES = 3 (rtl/), with the repairs
  above.
- Self-checking top-level testbench (12 runs), a four-state reset simulation
  and a unit test of the crossings across a reset (tb/).
- Constraints for the functional and shift modes (constraints/).
- Flow to GDS (flow/), with an eco stage of up to six rounds on the routed
  database (repair on extracted parasitics in one session, routing in
  another; hold repaired before slew and setup; the third round useful skew
  and a setup repair; the fourth a reroute with the layer above every
  boundary pin kept free, so that the abstract leaves a way into each pin;
  the fifth and sixth only where the database before them misses, which
  the fifth did in release-10 for a hold miss of 9.2 ps), and a clock-slew
  stage that buffers a register clock leaf over 55 ps at TT beside its
  registers (two nets in release-11). The incremental global routes after
  each repair go on with their overflow printed, which the detailed router
  then clears.
- Detailed routing, routing rules, DRC and LVS, setup, functional and
  shift-mode hold, slew, clk port-register skew, clock slew, static IR drop
  with the plan's bump map and the rtl check (sign-off of release-11).
- Utilization: 56.59% against 56% (55.0 to 57.0 in the own check;
  release-11).
- A build from an empty folder closes and signs off (release-11, the flow
  to GDS in 8,358 s after the route stage's restart, `make signoff` on it
  2,145 s, 10.1 GB at most).
- Hand-off views from release-11's final database (`make handoff`): abstract
  LEF, netlists, SPEF, GDS, one-corner Liberty models at SS, FF and TT, SoC
  SDC, with checks that fail on their bad inputs.
- The six repairs of "Changes since release 1.2", each with a test that
  fails on the RTL or flow before it.
- The documents state when the equalizer may offer the next est_sop and how
  long it waits, the FFT stall apart from a mark that waits for its est_sop,
  what a mark or word does in est_sop's cycle, est_ready outside a symbol,
  that issue timing is free with slow operands, the timeout counted to the
  last tone's launch with its window (2 to 50 cycles after the last operand,
  39 at four lanes, measured in simulation), and the clock-gate reset rule
  (no flop behind a clock gate has a reset).
- Mutant survivors: the extra SRAM read (7) is proved unreachable (sby),
  the timer's reset value (98) is proved never read (k-induction, `make
  formal`), survivor 24 (the start mark held at 1 where the phase stream
  picks its push symbol) is proved equivalent in functional mode by a
  sequential equivalence check in Yosys (runs/mutants-1.rst to
  runs/mutants-3.rst), and survivor 10 (bit 1 of the status crossing's
  settling increment inverted, which reaches 32 in the same 32 steps) is
  proved equivalent with both resets free (tb/formal/
  handshake_settle_equiv.sby). The early load of the configuration crossing
  is proved equivalent under the clock ratio with both resets free (task
  config_reset of tb/formal/handshake_sync_equiv.sby); with both clocks
  from one tester clock it fails, as expected. The sign-off command does
  not read these proofs and counts 7, 10, 24, 98 and 104 as survivors.
- Global-route congestion map, placement, routed layout and path excerpts of
  the signed-off run (runs/release-11-congestion.png,
  runs/release-11-place.png, runs/release-11.png, runs/release-11-paths.txt).

Open:
- Mutant survivor 104 (numbered 105 in release-11's sign-off; new with the
  report wait): the flag that marks a
  completed symbol on its way to the head of the symbol table, held at 0,
  survives the bench. By reasoning the drop that it forces is never needed:
  the entries ahead of a completed symbol ended at least one symbol's
  process time before it, and in that time the report queue drains unless
  rpt_ready has refused a beat, which drops them anyway. Neither a test that
  reaches the case nor a proof exists.
- The overrun test checks the port rule (fft_ready low at the edge after
  the start); no input was found that turns the overrun into wrong report
  figures in simulation, so the bench never saw the corrupted report, only
  the early word.
- The crossing test has no setup window or metastability, so it shows a
  torn word only where reset nets reach a source word's bits at different
  edges, and a held word that changes while the destination could take it
  is an error by rule rather than seen as a mixed word. Each source word
  takes its reset on two nets of fixed delays (0, 100 and 150 ps); the
  assumption that a reset reaches every flop of its domain within one
  period is argued from the release timing, not tested near its limit.
  Removing the destination's skip after its own reset is not caught, and
  test=reset_config takes the handshake as six cycles of cfg_clk, a figure
  measured in simulation, not specified.
- Routed slack varies between builds and reroutes, and the margins are
  small (release-7 +9.73 / +2.01 ps, release-9 +5.14 / +3.43 ps, release-10
  +6.06 / +6.86 ps, release-11 +9.79 / +5.07 ps at sign-off). The repair's placement estimate of a
  changed net falls short of its route, round 2's slew and setup repairs can
  take back the hold that its hold step made (release-10), and every eco
  reroute lays all signal wires again from their guides, so the clock-slew
  stage, which touched 2 nets, moved the flow's own figures from +14.1 /
  +7.4 ps to +6.1 / +1.9 ps. A fanout or wire-length limit in the placement
  repair, and a reroute of the touched nets alone, would address the
  causes; both need a new build.
- clk insertion delay at SS: 388.4 ps against the plan's 300 ps, and clk
  skew between flops: 76.0 ps against 40 ps (own check, release-11;
  release-10 had 382.0 and 56.3 ps, release-7 366.3 and 50.7 ps). In
  release-11 the latest flops are four of u_operand_rf entry 24 that the
  clock-slew stage put behind a buffer of their own, 11 ps after the next
  latest (entry 31, 377.1 ps), and the earliest are tone-buffer and
  channel-store registers at 312.4 ps. Three trees were built (runs cts-1,
  cts-2 and cts-3). What limits the third is the depth under the widest
  gates (u_envelope.snapshot_clk, 1,797 flops, and
  u_symbol_control.u_tone_queue.second_clk, 244 flops spread 232 um), to
  which the tool balances every gated branch, and the hold slack of the
  early registers' D and SI pins. A fourth attempt cloned the clock gates
  by location (run cts-4, branch gate-clones): on release-7's placement it
  took the latest flop from 351.9 to 326.7 ps and the spread from 37.8 to
  28.2 ps at the tree stage, but it adds 307 um2 of clock buffers and
  gates, which would carry utilization past the 57% ceiling of its own
  check, so it was not adopted. Sign-off timing passes with both figures.
- The four clock and reset pins clk, rst_n, cfg_clk and cfg_rst_n lie within
  0.3 um of each other on the south edge. The fourth eco round keeps the
  layer above every boundary pin free, which gives the abstract access to
  every pin; spreading the four pins would remove the cause, and is a
  floorplan change and a new build.
- The route stage does not repeat exactly: builds from the same database
  part in the detailed router's first or second pass, so a rebuild gives new
  routed figures and new Liberty views, and the rebuilt check fails on it
  until its views are committed.
- Registers that only assertions read are kept in silicon (18 flops).
- The kit's SRAM has a typical timing view only, so timing through the macros
  is an estimate, and its cells in the GDS are empty.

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

It runs the model tests, the five formal checks (`make formal`), the
verdict's failing input (`make test-signoff-verdict`), the crossing test
across a reset with its three failing inputs (`make crossing-test`), checks the
vectors against the model, runs
`signoff run signoff/eddy_dfs.toml --only lock,design,bench,coverage,mutants`,
builds the design through placement (`make flow-ci`, eight threads) with the
floorplan check and its two failing inputs, and runs `signoff run --early` on
the placed database. A clean checkout at commit 664a4ff with an empty HOME
and a cleared environment took 9.2 minutes (552 s), with nothing else running.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make scan`,
`make place`, `make cts`, `make shift-hold`, `make route`, `make eco` (the
four rounds on the routed database, the two closing rounds, which copy
a database that meets setup and hold, and the clock-slew stage) and `make final`, each into
`build/eddy_dfs` (`BUILD_DIR`, `NUM_THREADS` and `ROUTE_THREADS` can be set).
A stage reruns when the content of its inputs or its thread count changes.
`make own-checks` and `make test-own-checks` run the own checks on the final
database, and `make signoff` does everything.

The figures above come from run release-11 (built as described under "How
release-11 was built", signed off at commit 7d28058) and its sign-off run.
Earlier runs and their commits are in runs/README.rst.
