ir-bumps-1: static drop with the plan's bump map
=================================================

Run signoff-1 failed static drop on VSS, 4.0% against 3%, at the north-west
SRAM of channel_store. The bump sites given to the check then gave VDD 20
bumps and VSS only 12, because the VSS array was shifted by half a pitch in
both directions and lost its outer row and column. The nearest VSS bump to
u_channel_store.u_bank0 was some 45 um away.

The plan's bump map gives each rail the same array, one bump every 50 um,
with the two arrays offset by half a pitch in one direction only.
scripts/bump_sources.tcl now centres a 4 x 5 array on the die for each rail
and shifts the VSS array by 25 um in x, so each rail has 20 bumps. Each bump
lands on the nearest M9 strap of its net. The points stand in the [power]
table of the sign-off configuration.

The check was run alone on the routed database of route-1 (the same grid and
layout as signoff-1)::

    signoff run signoff/eddy_dfs.toml --only ir -j 2 --out build/signoff/ir_bumps

.. list-table::
   :header-rows: 1

   * - rail
     - signoff-1 (12 VSS bumps)
     - ir-bumps-1 (20 and 20)
   * - VDD
     - passed
     - 2.31%, 16.1 mV at hold11122 (2.5, 144.5) um
   * - VSS
     - 4.0%, 28 mV at u_channel_store.u_bank0
     - 2.35%, 16.5 mV at u_channel_store.u_bank0.u_ram (10.5, 187.6) um

Both rails now pass with the grid unchanged, so the grid was not
strengthened. The check took 796 s. The worst points still sit at the west
edge, beside and inside the SRAM columns, about 0.65 points under the limit.
