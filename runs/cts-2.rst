cts-2: chains by clock leaf, LVT clock gates
============================================

Commit fd782ce RTL with the flow changes of cts-1's record, run in the full
pass route-1 (``make final NUM_THREADS=8``). The RTL differs from cts-1's by
the ready fix in symbol_control, which moved placed timing from -10.5 to
-51.7 ps (the estimate-word cone into fft_ready is again the worst path).

::

    [INFO FLW-0043] 204 clock gates set to ICGx3_ASAP7_75t_L
    [INFO FLW-0045] scan steps between clock leaves: 10095 before, 3010 after; 0 buffers removed
    [INFO RSZ-0040] Inserted 130 buffers.
    [INFO RSZ-0032] Inserted 2164 hold buffers.
    wns max 0.0
    worst slack min -1.3

.. list-table::
   :header-rows: 1

   * -
     - cts-1
     - cts-2
   * - scan steps across clock leaves
     - 10,095
     - 3,010
   * - hold buffers
     - 5,806
     - 2,164
   * - cells after the stage (taps and macros in)
     - 82,473
     - 79,639
   * - clk latency at SS, mean (p5 to p95, max)
     - 381.9 (352.8 to 406.8, 471.5) ps
     - 362.0 (331.6 to 396.3, 423.0) ps
   * - clk latency at FF, mean (p5 to p95, max)
     - 227.3 (210.2 to 242.8, 300.3) ps
     - 219.2 (199.7 to 240.6, 269.4) ps
   * - SRAM clock ahead of its pin registers, SS
     - -17.9 to +21.8 ps
     - -20.6 to +19.4 ps (7 of 8 macros +7.9 to +19.4)

Hold buffers fell by 63%, and the remaining cell count over 50,000 is now
mostly the logic itself. Insertion delay is still 62 ps over its 300 ps budget
and the spread between registers is 91 ps at SS, more than the 40 ps budget.
The SRAM offset is short of the planned 30 ps on every macro. These three stay
open for the closure work. Setup is met with placement parasitics, and hold
misses by 1.3 ps, which the route stage repairs.
