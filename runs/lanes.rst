Synthesis cell count and the number of lanes
=============================================

The block was synthesized with the flow's synthesis stage (``make synth``) at
commit 902a871, once with the default LANES of 3 and once with LANES set to 4
on the top. The counts are from the stage's synth_cells.txt.

.. list-table::
   :header-rows: 1

   * - LANES
     - standard cells
     - flops
     - clock gates
     - cell area (um2)
   * - 3
     - 65,583
     - 13,537
     - 204
     - 20,432
   * - 4
     - 68,694
     - 13,821
     - 208
     - 20,854

Both counts are above the block's size of about 50,000 placed cells, and a
fourth lane only adds to it, so LANES stays at 3. At 3 lanes the schedule gives
11 cycles a tone, which meets the throughput goal (the workload bench run reports
cycles_per_tone 11 and lanes 3).

The count is about 30% above the size that the plan expected. We have not yet
found where the plan's estimate and the netlist part. Before the first full
pass we want to compare the per-unit counts with the plan's estimate. One
known saving is Booth encoding of the multipliers in synthesis, which took
about 3,200 cells off a trial of the engine alone at the same timing. It is not
in the flow yet.
