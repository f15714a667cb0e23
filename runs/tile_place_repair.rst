Tile placement: buffering the scan enable
=========================================

The first placement of the tile came out 4.5 ns short. ``scan_en`` drives
the SE pin of all 3,240 scan flops and of the 160 clock gates, and the
functional SDC times it like any other input (445 ps outside the tile). The
repair inside timing-driven global placement buffered that net as one long
chain (about 130 buffers deep on the worst path, at 37 ps each), and
``repair_design`` left it so because every stage met the slew limit::

     1    0.7    9.3    1.9  446.9 v scan_en (in)
    13   17.9   83.2   57.9  504.9 v input2899/Y (BUFx2_ASAP7_75t_L)
    12   15.6   25.3   54.4  559.6 v load_slew439/Y (BUFx12f_ASAP7_75t_R)
    ...
    12   16.7   24.3   37.4 2268.4 v load_slew372/Y (BUFx12f_ASAP7_75t_R)

A fanout limit of 24 for the placement stage (``max_fanout`` in the tile
settings, set in the flow rather than in the SDC) turned the chain into a
four-level tree, but of BUFx2 cells. ``repair_timing -setup`` after
``repair_design`` then sized the tree, and only SE pins stay slightly
negative. Two further fixes came out of the same runs:
``repair_design`` does not buffer a net driven by a port, so the stage puts
a buffer on every input first, and new cells need ``global_connect`` before
the supply check.

These runs used the 16-column RTL and the LVT, RVT and SLVT library set.

============================ ========== ============ ======== ========= =======
run                          WNS ps     TNS ps       hold ps  area um2  cells
============================ ========== ============ ======== ========= =======
no fanout limit              -4,473.4   -7,137,143   -60.7    4,144.1   30,768
fanout limit 24              -261.8     -222,352     -60.7    4,084.1   30,767
fanout limit, setup repair   -7.4       -68.1        -60.7    4,084.8   30,767
============================ ========== ============ ======== ========= =======

The hold figure is the -60 ps minimum input delay of the north inputs, which
hold repair after the clock tree is meant to cover. It is not a defect of
placement, but it has a price: at FF a BUFx2 adds about 10 ps (9.6 ps for
the input buffer on these paths), so the 615 north inputs of the 15-column
tile will need about six buffers each, unless the HB delay cells (barred with the other ``*xp*``
cells) are allowed for hold repair.

With the settings chosen in the run record "Tile synthesis settings for
889 ps" the scan enable tree
still sets the WNS. All 97 failing endpoints are SE pins (14 clock gates and
83 flops), the worst at -17.4 ps into a clock gate, whose 56.7 ps setup time
is the largest in the tile. After the clock tree the gates are
clocked ahead of their flops, so this path will lose the difference. Holding
``scan_en`` low in the functional sign-off mode, or registering it at the
tile edge, would take it out of the 889 ps budget. Neither was tried here.
With 15 columns the same flow ends at -1.4 ps (4 SE pins) and -3.7 ps TNS.
