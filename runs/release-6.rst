release-6: useful skew before the repair in eco round 3, on release-4's build
=============================================================================

Commit 6daec7d puts eco round 3's useful-skew step ahead of its setup
repair and lets it keep 40 ps of launch and hold slack (was 60). A checkout
of 6daec7d took a copy of release-4's build folder (every stage's stamp
matched up to round 2) and ran ``make final NUM_THREADS=8
ROUTE_THREADS=12`` and ``make handoff`` from round 3.

Round 3 delayed the clock of u_envelope.stage1_chain1[5]_reg (setup
-15.3 ps, launch 53.2 ps, hold 81.8 ps; FLW-0072) by one BUFx4, which took
its endpoint to +6.4 ps; the repair then upsized one cell and ended at
+12.2 ps on its estimate, hold +3.5 ps (131 s). Router faults by pass:

==============  =======  =====  =====  ===  ===  ===  ===
round           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
3               21,027   3,085  2,013  44   1    1    0
4               21,032   3,075  1,982  32   0
==============  =======  =====  =====  ===  ===  ===  ===

After round 3's route, on its extraction: setup +0.2 ps at
u_envelope.stage1_chain1[22]_reg/D, the endpoint of the upsized cell's
path, hold +3.3 ps. Round 4 (pin clearance) and the final stage kept both::

    u_envelope.stage1_chain1[22]_reg/D (SDFHx1_ASAP7_75t_L) 1149.39 1149.16    0.23 (MET)
    u_engine.g_lane[0].u_lane.total[7]_reg/D (SDFHx1_ASAP7_75t_L) 1164.36 1155.08    9.29 (MET)
    ...
    u_envelope.snapshot[1725]_reg/D (SDFHx1_ASAP7_75t_L)  245.42  248.75    3.33 (MET)

(final_setup.rpt at SS, final_hold.rpt at FF). The design area is 23,505
um2 (57% in the final stage's rounding). ``make handoff`` built every view
and every hand-off check and failing input passed, the abstract's pin
access among them (898 of 898).

The upsized cell's estimate fell some 12 ps short of its route, as the
changed nets of release-4's round 2 and release-5's round 3 did: the
repair's placement estimate on the buffer tree of u_envelope.lag[0] is
optimistic, and the round ends with 0.2 ps to spare, not its 8 ps margin.

Not run: the sign-off command in full and the own checks. The session's
time ran out before ``make signoff`` could follow; the views were not
committed, so main's handoff/ still holds release-3's (release 1.1).
Part of the sign-off command ran on this build at the end of the session,
from the repository at 3796d0e::

    signoff run signoff/eddy_dfs.toml --only slack,clocks,electrical \
      -D build=<release-6's build folder> -j 8

    PASS  electrical   13 of 13 items passed, 340 s
    PASS  slack        42 of 42 items passed, 340 s
    PASS  clocks       16 of 16 items passed, 585 s
    figures: period_ns=0.8888 setup_slack_ns=0.000226 hold_slack_ns=0.003332
    SIGNOFF PARTIAL eddy_dfs (not signed off): 3 passed

Every other check (routing, DRC, LVS, IR, gate-level simulation, rebuilt
and the rest) and the own checks were not run on it.
