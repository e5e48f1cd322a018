Release 1.2
===========

Release 1.2 of eddy_dfs is commit eacd3a4 (tag v1.2): main's flow (eco
round 3 with useful skew ahead of a setup repair, closing eco rounds 5 and
6 that act only on a database that misses), the RTL, bench and constraints
of releases 1.0 and 1.1, and the hand-off text views of run release-7.
Run release-7 (release-7.rst) built the design from an empty folder and
passed ``make signoff``; ``signoff run signoff/eddy_dfs.toml --release``
then ran on the same build from the repository at eacd3a4.

Releases 1.0 (ad79aa3, tag v1.0) and 1.1 (c378048, tag v1.1) stay as
released.

Verdicts
--------

==========================================================  ==========================================
run                                                         result
==========================================================  ==========================================
make signoff (release-7, at d227344, every stage up to      rc 0 (2,785 s, 11.1 GB peak; the gate
date)                                                       found both own misses pending)
signoff run signoff/eddy_dfs.toml (inside make signoff)     SIGNOFF PASS, 29 passed (lock not
                                                            applicable in that checkout)
signoff run signoff/eddy_dfs.toml --release -D build=...    SIGNOFF PASS, 31 passed, lock and record
(at eacd3a4, -j 8)                                          compared, release bars on (report.json
                                                            release = true), 1,805 s
make handoff (inside make signoff)                          views built; abstract (898 of 898 pins
                                                            accessed) and model checks (769 of 769
                                                            arcs at each corner) and their failing
                                                            inputs passed
==========================================================  ==========================================

Release-7's folder began empty at e100c43 with ``make route``; the
checkout went to 12cd280 before the eco rounds, and to d227344 for ``make
signoff``. Between d227344 and eacd3a4 only documents, run records,
runs/signoff.csv and signoff/pending changed; no flow, RTL, constraint or
check file did, so a clean checkout of eacd3a4 runs the same stages. The
hand-off's document copies (the specification and integration notes, taken
from git by ``make handoff``) of eacd3a4 name release-7's figures, where
those of the build's manifest are d227344's. Its
routes will differ, since the detailed router does not repeat exactly
(release-7.rst), and a rebuild's views must then be committed before the
rebuilt check passes on it.

Exit criteria
-------------

- Throughput: the workload run (a four-symbol packet with injected pulses)
  kept 11 cycles a tone at 3 lanes, 11,264 cycles a symbol, and matched the
  model bit for bit on the RTL (bench check) and on the synthesized and final
  netlists (gate-level check) in the sign-off of release-7: 24 of 24 runs
  passed.
- Scan: 16 chains of 854 to 855 flops (13,675 scan flops), pattern through
  all 16 on the final netlist (own check, release-7).
- The design review table names the test or run of every row and its result
  in release-7 (doc/design_review.rst).
- Mutant survivors: 7 (extra SRAM read) proved unreachable by sby, 98 (timer
  reset value) proved never read by k-induction, 101 (early load) killed by
  test=reset_config (mutants-1.rst, mutants-2.rst). The sign-off command,
  which does not read the proofs, scored 28 of 30, 19 of 20 in control.

Hand-off views
--------------

Built by ``make handoff`` from release-7's final database; the manifest is
handoff/MANIFEST.sha256. The text views are committed in handoff/; the GDS,
netlists and SPEF are not, and are identified by their sha256:

================================  ================================================================
view                              sha256
================================  ================================================================
eddy_dfs.gds                      5208ba3db3e33d59d36377e34e77f65ad79956024962983bfefbbe90d5f72c91
eddy_dfs.lef                      843a91800148476a273daa27233c1f36cf76b53d3cc1bd9b4164e0f1ec2a9430
eddy_dfs.spef                     e80c8280da5bd8d59647ca3bd65c7ce9d0b473a8b80544dde46ef0d38cf8ec03
eddy_dfs.v                        f0235a7086fccd872ba9219f9a22d0688a81eb7d3b745b7215d6edf6887c9c28
eddy_dfs_physical.v               72f0b26383ac59fa2e8bacfbc1bf3a646756b7cb0d059fa2e7d0eed84731824f
eddy_dfs_ss.lib                   169ab3261e950eb76c7344489f8c2330f7e862ef713ddf77ad803bb2b0549351
eddy_dfs_ff.lib                   87445510a4fbfca242b3171ec77cbde9541807722293dba6d4609270259e3bb8
eddy_dfs_tt.lib                   68d796ddb4fca169a0b222663144bd037eb27e06d8a3225f3f41735d1a41ce0c
eddy_dfs_func.sdc                 0e59a456f993386442f60247751f515ecb80099e8d8a5bb4ada0a8e7770e8652
eddy_dfs_shift.sdc                ea15e5adea5fc34d0508b6927306f85a2d54803d3b77f0d0723233c00092dce2
================================  ================================================================

Open at release
---------------

- clk insertion delay at SS 366.3 ps against the plan's 300 ps and clk skew
  between flops 50.7 ps against 40 ps (own checks, signoff/pending); sign-off
  timing passes with them.
- Routed slack varies between builds of the same inputs (setup +9.73 ps in
  release-7, +0.23 ps in release-6, -15.2 ps in release-4 with release 1.1's
  flow); hold is +2.01 ps at FF. The closing rounds have not yet repaired a
  missing build.
- clk, rst_n, cfg_clk and cfg_rst_n lie within 0.3 um of each other on the
  south edge; the fourth eco round keeps their access open, and spreading
  them is a floorplan change.
- The configuration crossing's held word has no reset (power-up reset gap and
  compute-then-configuration reset case, mutants-2.rst).
- The kit's SRAM has a typical view only, so timing through the macros is an
  estimate, and its cells in the GDS are empty.
- Survivor 24 has a reading of the code only; the sign-off command counts 7
  and 98 as survivors.
- Registers that only assertions read are kept in silicon (18 flops).
