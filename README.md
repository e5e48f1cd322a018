# eddy-dfs

eddy-dfs is the in-packet radar detector of a Wi-Fi 7 access-point baseband. It
takes the received tones of two chains from the FFT, the channel estimates, the
decoded tones and the common phase, rebuilds the expected signal of every tone,
and correlates the residual across tones to find radar pulses inside a packet.
One report a symbol leaves on the report stream. The block is one flat hard
macro in the ASAP7 kit at 1.125 GHz (888.8 ps) on `clk`, with its registers on a
200 MHz `cfg_clk`, and holds eight 256 x 128 SRAMs.

![Routed layout, run release-7](runs/release-7.png)

The routed design of main's flow is **signed off from a clean build**: run
release-7 built it from an empty folder to GDS and the hand-off views (see
"How release-7 was built"), and in its `make signoff` at commit d227344 the
command `signoff run signoff/eddy_dfs.toml` gave SIGNOFF PASS on the final
database, in the func and shift modes, at three lanes, on the frozen
outline, with no target changed. Two of the project's own budgets are
missed on the same database and stand in signoff/pending: clk insertion
delay (366.3 ps against 300) and clk skew between flops (50.7 ps against
40). Run release-6, an earlier build of the same flow files that continued
release-4's folder, was signed off too (setup +0.23 ps, runs/release-6.rst).
The build is released as **1.2** (commit eacd3a4, tag v1.2, record
runs/release-1.2.rst). Release 1.0 (commit ad79aa3, tag v1.0, run
release-2) and release 1.1 (commit c378048, tag v1.1, run release-3, record
runs/release-1.1.rst) stay as they were released.

## Targets and results

Figures of the routed design come from run release-7 (see "How release-7 was
built" below) and its `make signoff` at commit d227344; the throughput
figures come from the bench in that run.

| item | target | measured | run |
|---|---|---|---|
| setup on clk at SS | 888.8 ps, slack at least 0 | +9.73 ps, no endpoint missing | release-7 |
| hold, functional mode, FF | slack at least 0 | +2.01 ps (shift mode +2.01 ps at FF, +19.3 ps at SS) | release-7 |
| hold, shift mode | slack at least 0 | passed (slack check, both modes) | release-7 |
| tone slots (cycles a tone x lanes) | at most 33 | 11 x 3 = 33 | release-7, bench workload run |
| sustained symbol interval | at most 15,300 cycles | 11,264 | release-7, bench workload run |
| placed cells | about 50,000 | 83,585 with taps and 8 macros, fillers aside (66,284 standard cells at synthesis) | release-7, final stage's cell report |
| utilization (cells, taps and macros over the core, no fill) | 56% | 56.84% (within the own check's 55.0 to 57.0) | release-7, own check |
| SLVT share | at most 35% of cells | 15.14% | release-7, own check |
| core outline | aspect at most 2:1, die at most 43,134 um2 | 181.9 x 227.3 um core in a 186.2 x 231.7 um die (43,133 um2), 1.25 | release-7 |
| clk insertion delay at SS | at most 300 ps | 366.3 ps (missed) | release-7, own check |
| clk skew between flops at SS | at most 40 ps | 50.7 ps (missed) | release-7, own check |
| clk port registers to mean arrival | at most 44.4 ps (5% of the period) | 18.4 ps at SS (clocks check) | release-7 |
| clock slew at TT | at most 60 ps | 49.4 ps | release-7 |
| SRAM clock ahead of its pin registers at FF | at least 22 ps | 42.1 ps | release-7, own check |
| static IR drop | at most 3% | VDD 2.34%, VSS 2.40%, with the plan's bump map | release-7 |
| scan | 16 chains within one flop, shift through every chain | 16 chains of 854 to 855 flops (13,675 scan flops), pattern through all 16 on the final netlist | release-7, own check |
| detailed route | no fault | 0 faults after the route stage and each routed eco round (7 passes, 8 in round 4); no routing-rule, DRC or LVS marker | release-7 |
| coverage | 90% of lines and branches | 100% of lines, 99.36% of branches | release-7 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | release-7 |

Release-6's figures (the same flow files, continuing release-4's folder:
setup +0.23 ps, hold +3.33 ps, insertion 368.1 ps, skew 51.4 ps) are in
runs/release-6.rst, release-3's (release 1.1: setup +9.02 ps, hold +4.90 ps,
insertion 366.1 ps, skew 50.4 ps) in runs/release-3.rst, and release-2's
(release 1.0: setup +5.70 ps, hold +5.04 ps, insertion 445.5 ps, skew
112.1 ps, utilization 57.33%) in runs/release-2.rst. The clock figures of
earlier runs (route-5: insertion 293.0 ps, skew 86.1 ps, SRAM lead 45.4 ps)
were read without wire parasitics by the own check, which extracted the
layout but read the SPEF into no timing scene; they do not stand
(runs/release-1.rst). Run records, report excerpts and pictures are in
[runs/](runs/README.rst); those of release-7 are its routed design (above),
its placement (runs/release-7-place.png), its global-route congestion map
(runs/release-7-congestion.png), its worst setup and hold paths
(runs/release-7-paths.txt) and its router faults by pass
(runs/release-7.rst).

### Size

The first estimate of about 50,000 cells was replaced by the first synthesis:
with three lanes the planned size is about 65,000 synthesized and 80,000
placed cells, and the design is neither padded nor cut to meet the first
figure. The synthesis (66,284 standard cells and 13,679 flip-flops, the
eight macros aside; the same netlist, by sha256, in releases 3, 4 and 7) splits over the units of the estimate as
below (scripts/unit_sizes.py, the specification's section "Synthesized size by
unit"); release-7 placed 83,585 cells with taps, macros and the tree, hold and
repair buffers.

| unit | planned | synthesized | registers |
|---|---|---|---|
| operand register file | 16,000 | 11,657 | 1,792 |
| complex multiplier and subtract | 7,000 | 7,446 | 440 |
| lag lanes (3) | 12,000 | 15,540 | 2,791 |
| envelope unit | 6,000 | 9,413 | 2,763 |
| energy accumulators | 2,500 | 3,634 | 331 |
| SRAM control, pin registers and their hold cells | 4,500 | 4,627 | 2,357 |
| mapper | 1,000 | 2,518 | 261 |
| streams, symbol control, registers and crossings | 2,500 | 11,449 | 2,944 |
| total | 51,500 | 66,284 | 13,679 |

### How release-7 was built

Release-7 began from a clean checkout of e100c43 in an empty folder with
`make route NUM_THREADS=8 ROUTE_THREADS=12`. While the route stage ran,
the closing eco rounds (2017642) and release-6's hand-off views (12cd280)
were committed; neither changed a file that the stages through the route
stage read. The checkout was fast-forwarded to 12cd280, and `make final`
and `make handoff-update` went on in the same folder from eco round 1. The
hand-off text views of that build were committed in d227344, and `make
signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`
on that checkout found every stage up to date, then ran the hand-off
target, the sign-off command and the own checks (2,785 s, 11.1 GB at most).
Every flow file of d227344 is the one that its stage read, so a clean
checkout of d227344 runs the same stages; the only steps outside one `make
signoff` are the commit of the views that the rebuilt check compares and
the record of runs/signoff.csv. The flow to the final stage and GDS took
8,275 s while other builds shared the machine (route stage 1,969 s at
18.9 GB, eco rounds 1 to 4 1,054 to 1,327 s each with their routes, closing rounds
93 and 78 s, final stage 164 s), the hand-off views 810 s (runs/release-7.rst).

The eco rounds ended at +9.73 ps setup and +2.01 ps hold, and both closing
rounds passed the database on unchanged. Run release-6, the earlier sign-off
of the same flow files, continued the folder of run release-4 (a clean
build of release 1.1's flow, which had ended at -15.2 ps) from eco round 3
(runs/release-6.rst).

## Sign-off

`make signoff` in run release-7 ran `signoff run signoff/eddy_dfs.toml` on the
final database in full, in both modes, at the one level: SIGNOFF PASS,
29 checks passed. The block is flat, so flat timing across a hierarchy
has no second level to join. signoff/pending holds no row of the command.
In that checkout, outside this repository's usual place, the lock check had
no lock to compare and was not applicable; the record check wrote
runs/signoff.csv (`SIGNOFF_FLAGS=--record`).

| check | result |
|---|---|
| lock, design, bench, coverage, mutants | passed (lock not applicable, see above; bench 16 items, 11 cycles a tone at 3 lanes; mutants 28 of 30, 19 of 20 in control) |
| rebuilt (LEF, three Liberty models, two SDC of handoff/) | passed |
| gatesim (synthesized and final netlist, 24 runs) | passed |
| size, equiv, structure, crossings, rtl | passed |
| placement, macros, grid, power (72.8 mW at TT) | passed |
| routing, drc, lvs | passed: no router fault, no judged DRC marker, no short or open |
| antenna | not applicable: the kit has no antenna rules |
| ir | passed: VDD 2.34%, VSS 2.40% |
| corners, parasitics, constrained, exceptions, sdc | passed |
| slack | passed: setup +9.73 ps at SS, hold +2.01 ps at FF in both modes |
| clocks, electrical | passed: clk port registers within 18.4 ps of the mean at SS, clock slew 49.4 ps at TT |
| goals, faults | passed |
| frozen, levels | not applicable |

The hold slack of +2.01 ps at FF is thin, as was release-6's setup slack
of +0.23 ps: the eco rounds repair with an 8 to 15 ps margin on their
estimates, and a reroute can take most of it (see Open).

The project's own checks (`make own-checks`, in flow/own_checks.mk) cover what
the command does not: a scan shift simulation through all 16 chains and a
four-state reset simulation in Icarus on the final netlist, and utilization,
SLVT share, clock insertion and skew, the shift offset between the trees and
the SRAM clock lead on the final database. Each is seen to fail on a bad input
(`make test-own-checks`, inputs in tests/cases/). On release-7 the scan shift through all 16 chains,
the reset simulation (no control output or scan output unknown in 2,138
samples), utilization (56.84%), SLVT share (15.14%), the shift offset between
the trees (20.0 ps at SS) and the SRAM lead (42.1 ps at FF) pass. Clk
insertion (366.3 ps against 300) and clk skew (50.7 ps against 40) miss, and
stand in signoff/pending under their figures' names.

`make signoff` rebuilds everything from a clean checkout, builds the hand-off
views (`make handoff`), runs the command and the own checks with their
failing inputs, and fails unless the verdict is PASS or OPEN and every own
miss is pending. The databases of the clock-tree stage, the shift-mode hold
step and the first global route repeat exactly (same sha256 in releases 3, 4
and 7; release-7's placement database differs from release-4's in its
sha256, although the clock-tree stage built from it is the same); the
detailed router does not (builds from the same database gave different
routed databases), so a rebuild is judged by the sign-off command, not by
comparing databases, and its hand-off views must be committed before the
rebuilt check passes on it.

## Hand-off

`make handoff` builds every view from the final database into
build/eddy_dfs/handoff with a sha256 manifest: the GDS, the abstract LEF, the
netlist with and without physical-only cells, the SPEF, the func and shift
SDC for the SoC, a Liberty timing model at SS, FF and TT (each corner in a
session of its own), and the specification, interface specification,
integration notes and model. The small text views (LEF, Liberty, SDC and the
manifest) are committed in handoff/, from run release-7 (manifest written at
commit 12cd280), and the rebuilt check compares them with a rebuild; the GDS,
netlists and SPEF stay out of git, with their sha256 in the manifest. `make handoff-update` copies a new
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

Main's flow is signed off on run release-7, a build from an empty folder
(see above): `make signoff` at d227344 gave SIGNOFF PASS and every own check
passes or stands in signoff/pending. That build is released as **1.2**:
commit eacd3a4 (tag v1.2), where `signoff run signoff/eddy_dfs.toml
--release` on release-7's build gave SIGNOFF PASS with the lock and record
checks compared (31 passed); the release record, runs/release-1.2.rst, gives
the hand-off views' sha256. Release 1.1 is the commit tagged v1.1 (c378048, run
release-3, record runs/release-1.1.rst), release 1.0 the commit tagged v1.0
(ad79aa3, run release-2, runs/release-1.0.rst); neither moved. Against
release 1.1, main's flow puts eco round 3's useful-skew step ahead of a
setup repair on the extracted parasitics (keeping 40 ps of launch and hold
slack instead of 60), and adds two closing eco rounds (flow/eco_close.tcl)
that repair and reroute only a database that misses setup at SS or hold at
FF on its own extraction; RTL, bench and constraints are unchanged.

Closed:
- Specification, interface specification, integration notes and design review
  table, each review row naming its test or run and result (doc/).
- Bit-exact reference model and generated test vectors (model/, tests/cases/).
- RTL of every unit at full size, LANES = 3 (rtl/), frozen at commit fd782ce.
- Self-checking top-level testbench (12 runs) and a four-state reset simulation (tb/).
- Constraints for the functional and shift modes (constraints/).
- Flow to GDS (flow/), with an eco stage of up to six rounds on the routed
  database (repair on extracted parasitics in one session, routing in
  another; hold repaired before slew and setup; the third round useful skew
  and a setup repair; the fourth a reroute with the layer above every
  boundary pin kept free, so that the abstract leaves a way into each pin;
  the fifth and sixth only where the database before them misses), run in
  release-6 and release-7.
- Detailed routing, routing rules, DRC and LVS, setup, functional and
  shift-mode hold, slew, clk port-register skew, clock slew, static IR drop
  with the plan's bump map and the rtl check (sign-off of release-7).
- Utilization: 56.84% against 56% (55.0 to 57.0 in the own check; release-7),
  where release-2 had 57.33%.
- A build from an empty folder closes and signs off in one `make signoff`
  (release-7, 2,785 s for the sign-off steps, 11.1 GB at most; the flow to
  GDS 8,275 s on a shared machine). On a new machine, a clean checkout of
  92cbfd8 (release-7's flow files) built again from an empty folder (run
  release-9, `make signoff` 13,038 s, 18.8 GB at most): every check of the
  command passed (setup +5.14 ps, hold +3.43 ps, 72.8 mW) but rebuilt,
  since its views differ from release-7's committed ones, and the own checks
  gave release-7's result (runs/release-9.rst).
- Hand-off views from release-7's final database (`make handoff`): abstract
  LEF with all 898 pins accessible, netlists, SPEF, GDS, one-corner Liberty
  models at SS, FF and TT, SoC SDC, with checks that fail on their bad inputs.
- The eco stop that release-1's and release-3's first builds met (RSZ-0074 in
  the slew repair after the hold repair): after the hold repair every net gets
  a placement estimate and the SPEF is read again, which took release-3
  through every round (runs/release-3.rst).
- Mutant survivors: the extra SRAM read is proved unreachable (sby), the
  timer's reset value is proved never read (k-induction, `make formal`), and
  the early load in the configuration crossing is killed by test=reset_config,
  which checks that a configuration reset discards a write that the compute
  side has not taken (runs/mutants-1.rst, runs/mutants-2.rst). Survivor 24
  (the start mark held at 1 where the phase stream picks its push symbol) is
  proved equivalent in functional mode by a sequential equivalence check in
  Yosys, which reports its failing input (`make formal`, runs/mutants-3.rst).
  The sign-off command does not read these proofs and still counts 7 and 98
  as survivors.
- Global-route congestion map, placement, routed layout and path excerpts of
  the signed-off run (runs/release-7-congestion.png,
  runs/release-7-place.png, runs/release-7.png, runs/release-7-paths.txt).

Open:
- Routed slack varies by some 25 ps between builds of the same inputs,
  and the margins are small: release-7 ended at +9.73 ps setup and +2.01 ps
  hold, release-9 (the same flow files) at +5.14 ps and +3.43 ps, release-6
  at +0.23 ps and +3.33 ps, and release-4, a clean checkout
  of release 1.1's flow files, at -15.2 ps setup (u_envelope.stage1_chain1[5]),
  since round 2's reroute lost some 31 ps on nets of the buffer tree of
  u_envelope.lag[0] (45 loads on one BUFx16f, a 71.5 ps wire at a 215 ps
  slew). The closing rounds 5 and 6 repair and reroute a database that still
  misses; they passed release-6's, release-7's and release-9's on unchanged, so their
  repair and reroute have not run in a build (the hold branch's repair ran
  once, on an old route-stage database, in a trial outside any run record's
  build; the setup branch has not run inside a closing round). The cause
  stays: the repair's placement estimate of a changed net on that tree falls
  12 to 31 ps short of its route (release-4, -5, -6), and a fix at its
  source (a fanout or wire-length limit in the repair at placement) needs a
  new build from placement.
- clk insertion delay at SS: 366.3 ps against the plan's 300 ps, and clk
  skew between flops: 50.7 ps against 40 ps (own check, release-7; release-6
  had 368.1 and 51.4 ps, release-3 366.1 and 50.4 ps, release-2 445.5 and
  112.1 ps). Three trees were built (runs cts-1 and cts-2 with
  route-5 and release-2, and cts-3 with release-3). What limits the third is
  the depth under the widest gates (u_envelope.snapshot_clk, 1,797 flops,
  and u_symbol_control.u_tone_queue.second_clk, 244 flops spread 232 um), to
  which the tool balances every gated branch, and the
  hold slack of the early registers' D and SI pins: a trim of the early
  leaves could delay 1 of 292 early nets. The latest flops include lane 0's
  total[36] to total[45], which the useful-skew step delays on purpose.
  A fourth attempt cloned the clock gates by location (run cts-4, branch
  gate-clones): on release-7's placement it took the latest flop from 351.9
  to 326.7 ps and the spread from 37.8 to 28.2 ps at the tree stage, but it
  adds 307 um2 of clock buffers and gates, which would carry utilization
  past the 57% ceiling of its own check, and the gates' own tree grows from
  two levels to four, so it was not adopted. Sign-off timing passes with
  both figures.
- The four clock and reset pins clk, rst_n, cfg_clk and cfg_rst_n lie within
  0.3 um of each other on the south edge. The fourth eco round keeps the
  layer above every boundary pin free, which gave release-3's abstract access
  to all 898 pins; spreading the four pins along the edge would remove the
  cause, and is a floorplan change and a new build (release-6's and
  release-7's abstract checks also found all 898 pins accessible).
- The route stage does not repeat exactly: a clean build of the release's
  flow files (run release-4, bf9ab6c) gave the same databases as release-3
  through the global route, but the detailed router at 12 threads parted
  from release-3's in its first pass (20,405 faults against 20,415). A
  rebuild therefore gives new routed figures and new Liberty views, and the
  rebuilt check fails on it until its views are committed; release-7's
  router parted from both in its first pass too (20,404 faults), and
  release-9's matched release-7's first pass and parted from it in the
  second (2,825 faults against 2,837).
- The configuration crossing's held word has no reset: a second configuration
  reset within 40 cfg_clk cycles of power-up can pass an undefined word for
  one handshake, and a compute reset just before a configuration reset can let
  a discarded write through (stated in the interface specification and the
  integration notes; RTL frozen).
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

It runs the model tests, the four formal checks (`make formal`), checks the vectors against the model, runs
`signoff run signoff/eddy_dfs.toml --only lock,design,bench,coverage,mutants`,
builds the design through placement (`make flow-ci`, eight threads) with the
floorplan check and its two failing inputs, and runs `signoff run --early` on
the placed database. A clean checkout at commit a2a1ef2 with an empty HOME and a cleared
environment took 11.0 minutes (658 s), with nothing else running.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make scan`,
`make place`, `make cts`, `make shift-hold`, `make route`, `make eco` (the
four rounds on the routed database and the two closing rounds, which copy
a database that meets setup and hold) and `make final`, each into
`build/eddy_dfs` (`BUILD_DIR`, `NUM_THREADS` and `ROUTE_THREADS` can be set).
A stage reruns when the content of its inputs or its thread count changes.
`make own-checks` and `make test-own-checks` run the own checks on the final
database, and `make signoff` does everything.

The figures above come from run release-7 (built as described under "How
release-7 was built", signed off at commit d227344) and its sign-off run.
Earlier runs and their commits are in runs/README.rst.
