Runs
====

Every run that decided something about the design is listed here, with the
commit of the files it ran from. The release records are release-1.0.rst
(release 1.0, run release-2), release-1.1.rst (release 1.1, run
release-3) and release-1.2.rst (release 1.2, run release-7). Setup is at the slow corner (SS) and hold at
the fast corner (FF), with 5% derates early and late and the uncertainty of the
functional constraints, at 888.8 ps. Clocks are ideal at placement and
propagated from the clock-tree stage on. Parasitics are the stage's own:
placement estimates, global-route estimates, or extraction after detailed
routing. Cells include the 8 macros and the tap cells, not the fillers. The
pictures are reduced copies of the flow's place.png and final.png, and of the
global-route congestion map that make congestion-map draws, reduced with
ImageMagick's convert (half size, 128 colours).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints, hold
     - cells
     - utilization
     - record
   * - synthesis, LANES 3 and 4
     - 902a871
     - synthesis
     - n/a
     - n/a
     - n/a
     - 65,583 (LANES 3), 68,694 (LANES 4) standard cells
     - n/a
     - `lanes.rst <lanes.rst>`_
   * - place-1
     - 9521e40 RTL, flow scripts before their first commit
     - placement
     - -94.9
     - -37,607
     - over 1,300
     - 73,967
     - 54%
     - `place-1.rst <place-1.rst>`_
   * - place-2
     - 902a871
     - placement
     - -10.5
     - -10.5
     - 1
     - 73,462
     - 53.3%
     - `place-2.rst <place-2.rst>`_
   * - cts-1
     - 3d58901, on place-2's database
     - clock trees
     - 0.0
     - 0.0
     - 0; hold +4.4 ps, 5,806 hold buffers
     - 82,473
     - 56%
     - `cts-1.rst <cts-1.rst>`_
   * - place-3
     - 6baba6a
     - placement
     - -51.7
     - -2,203.8
     - see record
     - 73,854
     - 54%
     - `route-1.rst <route-1.rst>`_
   * - cts-2
     - 6baba6a
     - clock trees
     - 0.0
     - 0.0
     - 0; hold -1.3 ps, 2,164 hold buffers
     - 79,639
     - 56%
     - `cts-2.rst <cts-2.rst>`_
   * - route-1, global route
     - 1853b5b
     - global route, no overflow
     - -22.5
     - -178.0
     - see record; hold +1.0 ps
     - 79,887
     - 56%
     - `route-1.rst <route-1.rst>`_
   * - route-1, signoff-1
     - 1853b5b
     - detailed route (161 router faults after pass 3), GDS, full sign-off
     - -11.6
     - -19.4
     - 3; hold -4.7 ps at FF, -135.9 ps in shift mode
     - 79,887
     - 55.97%
     - `route-1.rst <route-1.rst>`_
   * - make-signoff-1
     - 3f1161d
     - ``make signoff`` from a clean clone: flow to GDS, full sign-off, own checks (8,126 s, 36.9 GB peak)
     - -11.6
     - -19.4
     - as route-1
     - 79,887
     - 55.97%
     - `make-signoff-1.rst <make-signoff-1.rst>`_
   * - rtl-probe-1 to 3
     - 6baba6a, 5d31d46
     - synthesis only, the rtl check on the synthesized netlist
     - n/a
     - n/a
     - n/a
     - 65,269 and 66,567 standard cells
     - n/a
     - `rtl-probe.rst <rtl-probe.rst>`_
   * - route-2, global route
     - fe13061
     - global route, no overflow
     - -3.8
     - -33.1
     - see record; hold -4.8 ps
     - 80,055 at the clock-tree stage
     - 56%
     - `route-2.rst <route-2.rst>`_
   * - route-2, detailed route
     - fe13061
     - stopped after router pass 8 with 129 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `route-2.rst <route-2.rst>`_
   * - route-3, global route
     - ffde58b
     - global route, no overflow; stopped in router pass 1 (27,539 faults after pass 0)
     - -46.0
     - -277.3
     - see record; hold -0.8 ps
     - see record
     - 56%
     - `route-3.rst <route-3.rst>`_
   * - mutants-1 (verif_mut)
     - 5ee34dd, RTL as frozen at fd782ce
     - bench, coverage and mutants on the RTL; formal checks of two survivors
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-1.rst <mutants-1.rst>`_
   * - drtest-1
     - ffde58b (route-3's database)
     - two router passes alone, fault map by layer and place
     - n/a
     - n/a
     - 27,239 and 5,543 router faults
     - n/a
     - n/a
     - `drtest-1.rst <drtest-1.rst>`_
   * - ir-bumps-1
     - 46ad334 (route-1's database)
     - static drop with the plan's bump map
     - n/a
     - n/a
     - drop VDD 2.31%, VSS 2.35%
     - n/a
     - n/a
     - `ir-bumps-1.rst <ir-bumps-1.rst>`_
   * - route-4
     - db8e457, eco stage as recorded
     - closure flow to GDS, final stage
     - -11.9
     - -24.4
     - hold +0.3 ps; router 0 faults after 6 passes
     - see record
     - not measured
     - `route-4.rst <route-4.rst>`_
   * - signoff-4
     - 086742a (route-4's database)
     - sign-off command in full, SIGNOFF FAIL (22 passed)
     - -9.4
     - see record
     - hold at FF passed; shift hold -40.1 ps on 7 endpoints
     - 12,227 um2 of cells
     - n/a
     - `signoff-4.rst <signoff-4.rst>`_
   * - route-5
     - e063b7b, on route-4's 7_route database
     - eco stage in three rounds, final stage
     - +1.5
     - 0
     - 0; hold +4.6 ps; router 0 faults in each round
     - 23,703 um2 of cells, taps and macros
     - 57.33%
     - `route-5.rst <route-5.rst>`_
   * - signoff-5
     - first eco round of route-5
     - sign-off command in full, SIGNOFF FAIL (23 passed)
     - -3.3
     - -3.3
     - hold -5.0 ps on 2 endpoints; routing, drc and lvs clean
     - 12,235 um2 of cells
     - 57.18%
     - `signoff-5.rst <signoff-5.rst>`_
   * - signoff-6
     - affb92b (route-5's final database)
     - sign-off command in full, SIGNOFF PASS (30 passed)
     - +1.45
     - 0
     - 0; hold +4.57 ps at FF, shift hold passed
     - 78,912 placed; 12,295 um2 of cells
     - 57.33%
     - `signoff-6.rst <signoff-6.rst>`_
   * - release-1
     - 4a75feb from a clean checkout; eco trials to b9885f6 on its routed database
     - closure flow to the third eco round; own clock figures with wire; eco trials
     - -100.4 after round 2 (first flow); -3.8 after round 1 (b9885f6)
     - see record
     - round 2 of b9885f6 stopped (RSZ-0074)
     - 23,703 um2 after round 2 (first flow)
     - 57.06% before the eco
     - `release-1.rst <release-1.rst>`_
   * - mutants-2 (verif-2)
     - files of 17d9853, RTL as frozen at fd782ce
     - bench, coverage and mutants; formal proof of the timer survivor
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-2.rst <mutants-2.rst>`_
   * - release-2
     - b9885f6 from a clean checkout, hand-off views committed in ad79aa3
     - make signoff in full: SIGNOFF PASS
     - +5.70
     - 0
     - 0; hold +5.04 ps
     - 78,919 placed; 23,704 um2 of cells, taps and macros
     - 57.33%
     - `release-2.rst <release-2.rst>`_
   * - cts-3
     - ec4423f's placement; trials of the tree builder, then 79afc03 (branch tree-slvt)
     - clock trees: trials stopped after the tree, then the whole stage
     - -1.7 (79afc03, after the useful-skew step)
     - -4.0
     - 0; hold +3.8 ps
     - 23,238 um2 of cells, taps and macros after the stage (ec4423f 23,461)
     - 56.2% after the stage
     - `cts-3.rst <cts-3.rst>`_
   * - release-3
     - 79afc03 from a clean checkout, then 55dfa8c from the eco stage, 41753b7 from eco round 4; make signoff at 8d4c135 (branch adopt)
     - make signoff in full: SIGNOFF PASS; released as 1.1
     - +9.02
     - 0
     - 0; hold +4.90 ps
     - 83,612 placed; 23,506 um2 of cells, taps and macros
     - 56.85%
     - `release-3.rst <release-3.rst>`_
   * - release-4
     - bf9ab6c from a clean checkout (release 1.1's flow files)
     - to the final stage and hand-off views; same databases as release-3 through the global route, detailed route diverged in pass 0; make signoff stopped before the sign-off command
     - -15.2 (final stage, u_envelope.stage1_chain1[5])
     - -15.2
     - 0; hold +3.5 ps (final stage)
     - 23,505 um2 of cells, taps and macros
     - 56.85%
     - `release-4.rst <release-4.rst>`_
   * - release-5
     - 373a595, from eco round 3 of a copy of release-4's build
     - eco round 3 with a setup repair; stopped in round 4
     - -10.4 (after round 3's route)
     - see record
     - 0; hold +3.8 ps
     - see record
     - n/a
     - `release-5.rst <release-5.rst>`_
   * - release-6
     - 6daec7d, from eco round 3 of a copy of release-4's build; 2017642 from eco round 5; make signoff at 12cd280
     - useful skew before the repair in round 3; closing rounds 5 and 6 unchanged; make signoff in full: SIGNOFF PASS
     - +0.23
     - 0
     - 0; hold +3.33 ps
     - 83,606 placed; 23,505 um2 of cells, taps and macros
     - 56.85%
     - `release-6.rst <release-6.rst>`_
   * - release-7
     - e100c43 from a clean checkout to the route stage, then 12cd280 from eco round 1 in the same folder; make signoff at d227344
     - build from an empty folder; closing rounds 5 and 6 unchanged; make signoff in full: SIGNOFF PASS
     - +9.73
     - 0
     - 0; hold +2.01 ps
     - 83,585 placed; 23,503 um2 of cells, taps and macros
     - 56.84%
     - `release-7.rst <release-7.rst>`_
   * - cts-4
     - release-7's placement; 15a4133 (branch gate-clones) and its trial settings 2f450e6 (branch cts-4-trials)
     - clock trees with the clock gates cloned by location, seven settings of the whole stage
     - -2.0 (ga, the settings of 15a4133)
     - -13.2
     - 0; hold +4.5 ps
     - 23,545 um2 of cells, taps and macros after the stage (release-7's stage 23,238)
     - 56.95% after the stage
     - `cts-4.rst <cts-4.rst>`_
   * - mutants-3
     - the commit that adds its record (after 92cbfd8), RTL as frozen at fd782ce
     - sequential equivalence of survivor 24 (make formal): proved, and its failing input reported
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutants-3.rst <mutants-3.rst>`_
   * - release-8 (trial)
     - 15a4133 (branch gate-clones), on a copy of release-7's placed database
     - stopped in the eco rounds (machine shut down); detailed route converged to 0 violations
     - -13.0 after detailed route, extracted (-4.6 at global route)
     - n/a
     - hold -3.2 ps after detailed route, extracted
     - n/a
     - n/a
     - `cts-4.rst <cts-4.rst>`_
   * - release-9
     - 92cbfd8 from a clean checkout (flow files of d227344), new machine
     - make signoff in full: 30 checks passed, rebuilt failed (views of release-7 committed)
     - +5.14
     - 0
     - 0; hold +3.43 ps
     - 23,500 um2 of cells, taps and macros
     - 56.84%
     - `release-9.rst <release-9.rst>`_
   * - release-10
     - 660c653 (RTL and flow of the repairs after release 1.2) from an empty folder; clock-slew stage 253a16d; signed off at 7609eb3
     - make signoff in full: SIGNOFF PASS, 30 checks passed (a first make signoff at d0aca4b failed the clock slew of two pins, mended by the new eco stage)
     - +6.06
     - 0
     - 0; hold +6.86 ps
     - 83,317 with taps and macros
     - 56.79%
     - `release-10.rst <release-10.rst>`_
   * - release-11
     - 98228ac (RTL of the two repairs after release-10) from an empty folder; incremental global routes 883a519; signed off at 7d28058
     - make signoff in full: SIGNOFF PASS, 30 checks passed (the first route run stopped with GRT-0116 at the incremental global route)
     - +9.79
     - 0
     - 0; hold +5.07 ps
     - 82,377 with taps and macros
     - 56.59%
     - `release-11.rst <release-11.rst>`_
