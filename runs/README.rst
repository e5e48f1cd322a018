Runs
====

Every run that decided something about the design is listed here, with the
commit of the files it ran from. Timing is at the slow corner (SS) with ideal
clocks, 5% derates early and late and the setup uncertainty of the functional
constraints, at 888.8 ps. Cells include the 8 macros and the tap cells. The
pictures are reduced copies of the flow's place.png.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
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

Runs that have not been made yet: clock trees, routing, the full sign-off run
in both modes and hold at the fast corner after the clock trees are built.
