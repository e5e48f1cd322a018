release-4: a clean build of release 1.1's flow
==============================================

Commit bf9ab6c (the flow files of release 1.1, c378048; runs/signoff.csv as
renewed by release-3) was cloned into an empty folder at 09:37 and built
with ``make signoff NUM_THREADS=8 ROUTE_THREADS=12 SIGNOFF_JOBS=8``, beside
release-3's sign-off and release run (three jobs).

Repeatability
-------------

The databases of placement, the clock-tree stage, the shift-mode hold step
and the first global route have the same sha256 as release-3's::

    3f9f959a...  5_place.odb
    a5ea7767...  6_cts.odb
    35a5d7a3...  6_1_shift_hold.odb
    4496c620...  7_1_global_route.odb

The route stage's log matches release-3's line for line (CPU times aside)
through the repair at global route and up to 80% of the detailed router's
first pass, where the fault counts part (11,352 against 11,350). Faults by
pass:

==============  =======  =====  =====  ===  ===  ===  ===
build           0        1      2      3    4    5    6
==============  =======  =====  =====  ===  ===  ===  ===
release-3       20,415   2,812  2,058  23   2    2    0
release-4       20,405   2,822  2,015  31   2    2    0
==============  =======  =====  =====  ===  ===  ===  ===

The detailed router at 12 threads therefore does not repeat exactly on the
same input, and everything after it (eco rounds, final database, hand-off
views) follows its own routes. The repaired database 7_2_repaired.odb also
differs in sha256 although its log is the same; what differs in it was not
read.

The rest of the build was still running when this record was first written.
