place-2: after the lag-sum and report fixes
===========================================

Commit 902a871, ``make place NUM_THREADS=6``, then ``scripts/check_floorplan.tcl``
and ``signoff run signoff/eddy_dfs.toml --early`` on the placed database. The
picture is ``place-2.png``. Stage times: synthesis 95 s, floorplan 20 s, power
grid 14 s, scan 19 s, placement 354 s (2.7 GB peak).

Result at SS, ideal clocks, 5% derates, 27 ps setup uncertainty::

    wns max -10.5
    tns max -10.5
    fft_ready_reg/D (SDFHx1_ASAP7_75t_L)  829.36  839.89  -10.52 (VIOLATED)
    u_engine.g_lane[0].u_lane.total[7]_reg/D (SDFHx1_ASAP7_75t_L)  838.43  836.10    2.33 (MET)
    u_engine.u_cmul.imag_imag_low[22]_reg/D (SDFHx1_ASAP7_75t_L)  833.88  830.08    3.79 (MET)
    guard_words[6]_reg/D (SDFHx1_ASAP7_75t_L)  825.64  819.29    6.36 (MET)
    Design area 22107 um^2 53% utilization.
    Timing Repair Buffer                   6248     615.39
    Sequential cell                       13538    4934.51
    Total                                 73462   22107.37

.. list-table::
   :header-rows: 1

   * -
     - place-1
     - place-2
   * - WNS (ps)
     - -94.9
     - -10.5
   * - TNS (ps)
     - -37,607
     - -10.5
   * - failing endpoints
     - over 1,300
     - 1
   * - cells
     - 73,967
     - 73,462
   * - repair buffers
     - 7,291
     - 6,248

Placed timing is within 1.2% of the period, inside the 5% that the trial
netlist aims at. The one failing endpoint is fft_ready, at the end of the
symbol_control cone from the registered estimate word. Several guard and
multiplier endpoints have less than 10 ps of slack, and the placement has no
setup repair step yet, so we expect the clock trees to move them by a few
picoseconds either way.

Checks on the placed database::

    PASS utilization  53.3% of 41445 um2 (window 51.1 to 57.0%)
    PASS aspect       182.09 x 227.61 um, aspect 1.25 (at most 2)
    PASS macros       8 macros in facing pairs along the north and south edges
    PASS keep-outs    halos of 1.0 um clear of rows, 4 channel mouths blocked
    PASS pins         447 ports on their sides
    PASS layers       signals M1 to M7 (0 routed nets), supply to M9
    PASS scan         16 chains of 845 to 846 flops, 13533 in all

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL eddy_dfs (not signed off): 5 passed

Not run here: hold (the fast corner was not reported in this run), clock
trees, routing and every sign-off item beyond the early run.
