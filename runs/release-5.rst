release-5: a setup repair in eco round 3, on release-4's build
==============================================================

Commit 373a595 adds a setup repair to eco round 3 (flow/eco_skew.tcl), on
the extracted parasitics of round 2, with a margin of 8 ps, before the
useful-skew step. A checkout of 373a595 took a copy of release-4's build
folder (every stage's stamp matched up to round 2, whose flow files had not
changed) and ran ``make final NUM_THREADS=8 ROUTE_THREADS=12`` from round 3.

Round 3's repair found one endpoint under the margin,
u_envelope.stage1_chain1[5]_reg/D at -15.3 ps, resized five cells and
cloned one on the buffer tree of u_envelope.lag[0], and ended at +8.2 ps
on its estimate (the changed nets carry a placement estimate), hold +3.5 ps.
The useful-skew step then found nothing under 5 ps. Router faults by pass:
21,082 / 2,962 / 2,098 / 60 / 5 / 4 / 4 / 0. On the extraction after the
route the worst endpoint was u_envelope.stage1_chain0[5]_reg/D at -10.4 ps,
on the same tree: the estimate of the changed nets fell some 19 ps short
of their routes, as round 2's had by some 31 ps in release-4 (+16.1 ps on
its estimate, -15.3 ps once routed).

The run was stopped in round 4's route. Commit 6daec7d puts the useful-skew
step ahead of the repair, since a delay buffer on a capture clock changes
no data net, and lowers the launch and hold slack that it keeps from 60 to
40 ps (release-6).
