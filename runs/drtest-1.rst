drtest-1: where the router's faults start
==========================================

Route-2 and route-3 left 26,000 to 27,500 faults after the router's first
pass, and route-2 still had 129 after its ninth. To see where they start, we
ran the router for two passes alone on route-3's repaired global-route
database (7_2_repaired.odb, flow of ffde58b) with 12 threads, and read its
fault report by layer and place::

    detailed_route -output_drc pass0_drc.rpt -verbose 1 -droute_end_iter 1

The passes took 19.5 and about 25 minutes, with 30.9 GB at the peak, and left
27,239 and 5,543 faults.

Layers
------

The router takes its layers from set_routing_layers, as global routing does:
its own -bottom_routing_layer option is refused as deprecated (DRT-0511). The
routed DEF of route-1 has no wire on M1, M8 or M9 (M1 carries only the V1
vias of pin access), so a wrong layer range is ruled out.

Place
-----

Of the 5,543 faults after the second pass, 3,818 lie in one box from x = 85
to 125 um and y = 85 to 165 um, east of the SRAM rows at the mouth of the band
between them. The densest 10 um square, (90, 130), held 595. Cell density
there was no higher than elsewhere (50 to 57% of each 10 um square, against
60 to 71% in the south-east, which had few faults). The nets named in those
faults are the supply rails (472) and, next, the root clock nets of the
operand register file's entry gates (clknet_0 of g_entry[8] to g_entry[47]),
which the tree builder gives a rule of double spacing, and the repair
buffers' nets around them.

=========  =====  ==========
layer      box    elsewhere
=========  =====  ==========
M2         1,266  874
M3         910    515
M4         1,002  182
M5         262    46
V3, V4     231    79
=========  =====  ==========

Changes for the next run
------------------------

- The clock tree is built without non-default rules (-apply_ndr none), which
  the tree builder had put on some 420 clock nets.
- The placement target density falls from 0.62 to 0.52, and every cell keeps
  a site free on each side at detailed placement too, so that the operand
  register file and the logic at the band's mouth spread over the empty
  north-east and south-east corners.

Not done: no run was made with only one of the two changes, so their shares
cannot be told apart.
