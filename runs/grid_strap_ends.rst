Via stacks at the M8 strap ends
===============================

The drc item of the second whole sign-off run failed on six markers of M8.L.1, the
deck's 40 nm minimum length of an M8 edge. Each marker is an edge 11 nm long from
x = 12.149 to 12.160 um, in pairs 40 nm apart in y. The run below rebuilt
synthesis and the floorplan from the RTL of 7998425, and its synthesized netlist is
identical to the one behind that layout.

Cause
-----

The VDD M8 straps end at x = 12.160 um, the west edge of the first VDD M9 strap, and the
VSS straps end at 6.760 um, the west edge of the first VSS M9 strap. The via stack hook
(``flow/scripts/pdn_vias.tcl``) fitted each M6 to M8 stack on its 32 nm M7 pad, so the
first own M7 track inside the strap, at x = 12.176 um, was accepted on every VDD strap.
The M8 piece of VIA78 is 54 nm wide, however (``RECT -0.027 -0.020 0.027 0.020`` in the
PDK's technology LEF), and reaches x = 12.149 um. In the routed database at (12.15, 94.86)::

  VDD M8     12160 93673 272960 95273 STRIPE
  VDD M7     12160 94817 12192 94897 STRIPE
  VDD VIA78  12149 94830 12203 94884

The merged M8 layer of ``6_final.gds`` in the same window is one polygon with an 11 nm step
that is 40 nm high, whose two short sides are the markers::

  80/0 (12.16,94.6;12.16,94.837;12.149,94.837;12.149,94.877;12.16,94.877;12.16,95.1;12.5,95.1;12.5,94.6)

Every one of the nine VDD straps has this step, which gives 18 short edges over the whole
layer in KLayout. The drc item reads the layout in windows, and the west ends of only three
straps (y = 94.86, 159.66 and 181.26 um) fall inside one, so it listed six. On the VSS straps
the first stack's M8 piece starts 13 nm inside the strap end. The VIA67 piece on M6 never
overhangs, because the M6 straps start at x = 2.4 and 2.6 um.

Fix
---

A stack is now fitted on the widest piece of VIA67 and VIA78 (27 nm each side of the
track) instead of the pad, so the first VDD stack moves to the next own track at
x = 12.240 um. The stride counts from the first stack, so every VDD stack moves by one M7
track. The strap ends and every other shape stay as they were.

=========================================  ===================  ===================
Grid of ``2_4_floorplan_pdn.odb``          Before               After
=========================================  ===================  ===================
Straps on M5 / M6 / M8 / M9, each net      109 / 35 / 9 / 13    109 / 35 / 9 / 13
Via stacks, VDD and VSS                    1026 and 1026        1026 and 1026
VDD stacks                                 first at 12.176 um   first at 12.240 um
Other grid shapes (144,661)                                     unchanged
Short M8 edges (grid check)                18                   0
=========================================  ===================  ===================

The "before" column is the grid of the layout that the second sign-off run read, and the
"after" column that of this run. Both were built from the same ``2_3_floorplan_tapcell.odb`` (same digest in the flow logs).
The stacks come from the hook's lines::

  pdn: VDD joined M6 to M8 by 1026 via stacks on the block's own M7 tracks
  pdn: VSS joined M6 to M8 by 1026 via stacks on the block's own M7 tracks

Grid check
----------

``flow/scripts/grid_check.tcl`` runs at the end of the via stack hook, ahead of
``check_power_grid``. It merges the M8 straps of every supply net with the M8 pieces of
their vias and fails on any edge shorter than the layer's minimum step in the technology
LEF (``MINSTEP 0.04``), which is the deck's M8.L.1. It runs in the flow because every later
stage inherits the grid, so the floorplan stops before a bad grid is written, and
``make ci-flow`` runs it too. The check fails if it finds no M8 shape at all.

On the grid before the fix, ``make floorplan`` stopped in the grid step::

  grid: 2304 M8 shapes, minimum edge length 0.04 um
  grid: M8 edge of 0.011 um from (12.149, 8.437) to (12.160, 8.437)
  ...
  grid: M8 edge of 0.011 um from (12.149, 181.277) to (12.160, 181.277)
  Error: pdn.tcl, 9 grid: 18 M8 edges shorter than 0.04 um

It found the same 18 edges on the routed ``6_final.odb``. After the fix the step passed::

  grid: 2304 M8 shapes, minimum edge length 0.04 um
  grid: every M8 edge in 18 bands is at least 0.04 um long

``make check-grid-bad`` puts one VIA78 half an M7 width inside the west end of the lowest
VDD strap, as the old fit did, and expects the check to fail on its two 11 nm edges. It is
part of ``make check``. The check adds about 12 s to the grid step.

Not run
-------

Placement, routing and the sign-off drc item were not run on the fixed grid, since the
drc item needs a routed GDS. Static IR drop was not measured with the moved VDD stacks.
