signoff-4: the sign-off command on route-4
==========================================

``signoff run signoff/eddy_dfs.toml -j 6 --out build/signoff/route4`` on the
final database of route-4 (commit 086742a's flow), with signoff/pending as it
stood for route-1. Verdict SIGNOFF FAIL: 22 checks passed, and rtl, routing,
drc, lvs, slack, clocks and record failed, electrical open. The command took
about 26 minutes.

Closed by route-4 (their pending rows had nothing left under them and are
removed): the rtl check's registers, now all proved on the final netlist; the
router's shorts and the LVS shorts; functional hold at FF; clock slew at TT.
Static drop passed on both rails with the plan's bump map.

Still failing, each now in signoff/pending with its figure:

- setup at SS -9.4 ps on 4 endpoints (operand register file gate enable);
- shift-mode hold -40.1 ps at SS on 7 endpoints, from the scan_in ports;
- port-register skew on clk 56.4 ps at SS against 44.4;
- 5 SI and input pins over the 320 ps slew limit;
- routing rules (Min_Area, Corner_Spacing) and DRC markers in tens of
  thousands (V1.M2.EN.2 22,009, M3.S.6 1,352) with 9 shapes of the database
  missing from the GDS, all new against route-1 although the router reported
  no fault. The cause was not found in this session. The eco stage's full
  reroute and the site padding are the first suspects; neither was tested.
- record: cell area 12,227 um2, wire 711,200 um, power 72.3 mW and shift hold
  differ from the route-1 figures in runs/signoff.csv, which was not rewritten
  because this layout is not the one to hand off.

The own checks (scan shift, reset simulation, layout figures) were not run on
route-4.
