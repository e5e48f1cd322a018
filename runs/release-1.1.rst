Release 1.1
===========

Release 1.1 of eddy_dfs is commit c378048 (tag v1.1): the flow of branch
adopt (SLVT clock trees with an entry buffer at the clk port and no dummy
loads, the SPEF read again after the eco stage's hold repair, a fourth eco
round that keeps the layer above every boundary pin free), the RTL, bench
and constraints of release 1.0, and the hand-off text views of run
release-3. Run release-3 (release-3.rst) built the design and passed
``make signoff``; ``signoff run signoff/eddy_dfs.toml --release`` then ran
on the same build from the repository at c378048.

Release 1.0 (ad79aa3, tag v1.0, release-1.0.rst) stays as released.

Verdicts
--------

==========================================================  ==========================================
run                                                         result
==========================================================  ==========================================
make signoff (release-3, at 8d4c135, every stage up to      rc 0 (2,329 s, 10.2 GB peak; the gate
date)                                                       found both own misses pending)
signoff run signoff/eddy_dfs.toml (inside make signoff)     SIGNOFF PASS, 29 passed (lock not
                                                            applicable in that checkout)
signoff run signoff/eddy_dfs.toml --release -D build=...    SIGNOFF PASS, 31 passed, lock and record
(at c378048, -j 3)                                          compared, release bars on (report.json
                                                            release = true), 2,675 s
make handoff (inside make signoff, and again at bda5686)    views built; abstract (898 of 898 pins
                                                            accessed) and model checks and their
                                                            failing inputs passed
==========================================================  ==========================================

Release-3 was not built in one clean run of the release commit: it started
from a clean checkout of 79afc03 and went on at 55dfa8c (eco stage) and
41753b7 (eco round 4); every flow file of c378048 is the same as in 41753b7,
and ``make signoff`` at 8d4c135 found every stage's stamp equal to the
content of its inputs. A clean build of bf9ab6c (same flow files), run
release-4, gave databases with the same sha256 as release-3's through the
global route (5_place, 6_cts, 6_1_shift_hold, 7_1_global_route), and the
same repair log at global route; its detailed router diverged in pass 0
(20,405 faults against 20,415, the first difference at 80% of the pass), so
its views will differ from the committed ones. Its build went on to the
final stage and ended with setup -15.2 ps (release-4.rst), so a clean build
of this release's flow does not always close; main's later round-3 change
took that build to +0.2 ps (release-6.rst).

Exit criteria
-------------

- Throughput: the workload run (a four-symbol packet with injected pulses)
  kept 11 cycles a tone at 3 lanes, 11,264 cycles a symbol, and matched the
  model bit for bit on the RTL (bench check) and on the synthesized and final
  netlists (gate-level check) in the sign-off of release-3: 24 of 24 runs
  passed.
- Scan: 16 chains of 854 to 855 flops (13,675 scan flops), pattern through
  all 16 on the final netlist (own check, release-3).
- The design review table names the test or run of every row and its result
  in release-3 (doc/design_review.rst).
- Mutant survivors: 7 (extra SRAM read) proved unreachable by sby, 98 (timer
  reset value) proved never read by k-induction, 101 (early load) killed by
  test=reset_config (mutants-1.rst, mutants-2.rst). The sign-off command,
  which does not read the proofs, scored 28 of 30, 19 of 20 in control.

Hand-off views
--------------

Built by ``make handoff`` from release-3's final database; the manifest is
handoff/MANIFEST.sha256 (documents of bda5686, the same as c378048's). The
text views are committed in handoff/; the GDS, netlists and SPEF are not, and
are identified by their sha256:

================================  ================================================================
view                              sha256
================================  ================================================================
eddy_dfs.gds                      ce34a193645a3aedd6c122b9e133a0dc1d966a15ec6ce0b4dabc95e53c78759b
eddy_dfs.lef                      46dfd158fca9cf9dcaccef9b390eb6189dd1232277f9b1700079f75d1eda6c44
eddy_dfs.spef                     78cffd0e6df8ad80d7935333feee7290c2fb8f43c4b039344e7f73c20bb40578
eddy_dfs.v                        26885c13a8b31fdb9a9655fc53eb4d7df6b2225ccb2a3a230c1738af4ce3dbfb
eddy_dfs_physical.v               a56d1991347a94ece19a56b7d2936dee5893fb4a0334155cbe9ca25965f8b86a
eddy_dfs_ss.lib                   035acac974210a3199d87582707d73c56c82a3775e93502523686104647c0fc9
eddy_dfs_ff.lib                   5ed87625e8b84819a82607f561992043b58abb1985e0f0b2dc2c196b2c0bb827
eddy_dfs_tt.lib                   a0d785758614fb2858dfe6fc38265052da68b1a59dd8b847ed82f1471b3a14c6
eddy_dfs_func.sdc                 3632cf489fca5de5c35e8d94edc27997e6a714ef297fe91166bc9e696e703040
eddy_dfs_shift.sdc                d7774bbdfe89c3978591ea22884f1e99e318b735d969df03c547288896b121db
================================  ================================================================

Open at release
---------------

- clk insertion delay at SS 366.1 ps against the plan's 300 ps and clk skew
  between flops 50.4 ps against 40 ps (own checks, signoff/pending); sign-off
  timing passes with them.
- clk, rst_n, cfg_clk and cfg_rst_n lie within 0.3 um of each other on the
  south edge; the fourth eco round keeps their access open, and spreading
  them is a floorplan change.
- The route stage does not repeat exactly between builds: the detailed
  router at 12 threads diverged in its first pass in release-4, so a clean
  rebuild gives new routed figures and new Liberty views, which must be
  committed before the rebuilt check passes on it.
- The configuration crossing's held word has no reset (power-up reset gap and
  compute-then-configuration reset case, mutants-2.rst).
- The kit's SRAM has a typical view only, so timing through the macros is an
  estimate, and its cells in the GDS are empty.
- Survivor 24 has a reading of the code only; the sign-off command counts 7
  and 98 as survivors.
- Registers that only assertions read are kept in silicon (18 flops).
