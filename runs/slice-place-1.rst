Slice placement, first run
==========================

The slice was placed on its designed floorplan (eight banks in two pairs of
facing columns, the table in the south-west corner with its pins east) at
188.8 x 189.0 um and 47.1% standard-cell utilization, then repaired at the slow
and fast corners. It misses the stage's goal of -47 ps::

    worst slack max -105.8
    tns max -126408.4
    fill.store[3].slots.slot_data[629]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  872.07  977.89 -105.82 (VIOLATED)

The failing endpoints fall into three groups, all in the fill side:

1. Decoder output select, the rebuild adder of channels 1 to 3 and the slot
   write select in one cycle, about 22 levels (358 endpoints, -106 ps).
2. The fetch engine's bank address, formed from the window pointer and driven
   straight onto the SRAM address pins, which need 50 ps of setup (-98 ps).
3. The window word select into the decoder's view (-98 ps).

Each is an RTL change: the rebuild is split across a register, the bank address
is registered next to each SRAM, and the window select is registered or
narrowed. The flow's repair cannot recover 100 ps on a 22-level path without
SLVT on most of it, which the 32% SLVT limit and the idle-power target rule out.
SLVT is 4.5% of the slice's cells after this repair.

Not run: clock tree, routing, hold repair past placement.
