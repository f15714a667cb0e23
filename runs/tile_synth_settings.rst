Tile synthesis settings for 889 ps
==================================

The tile is synthesized flat with yosys, with ``synth -noabc``, the
Kogge-Stone carry map and no full-adder map, and then mapped by one ABC run
at ``-D 889``. The sign-off tool's closing notes for ASAP7 blocks of over
20,000 cells report these settings as meeting 800 ps after the clock tree.
The open choices were the ABC script and the Vt flavours that ABC may pick from,
so we took the 16-column tile through global placement with several of
them. Every run used the same RTL, floorplan rules and placement script (timing-driven
global placement, scan stitching, ``repair_design``, ``repair_timing
-setup``, legalization) and was read at SS with 5% OCV and 27 ps of setup
uncertainty, on ideal clocks.

=========== ============ ======== ======== ======== ========== ========= ======
run         ABC script   Vt       WNS ps   logic    cells      area um2  SLVT
                                           WNS ps   (placed)
=========== ============ ======== ======== ======== ========== ========= ======
speed_lrs   speed        L, R, SL -7.4     +30.1    30,767     4,084.8   14.9%
area_lrs    area         L, R, SL -8.9     +164.2   41,975     5,069.3   33.5%
speed_ls    speed        L, SL    -17.4    +69.1    30,392     4,056.2   26.7%
=========== ============ ======== ======== ======== ========== ========= ======

A fourth run with LVT alone did not get through synthesis, because ABC
stopped with status B on the LVT-only library set.

The overall WNS is set by the ``scan_en`` tree in every run (see the run
record "Tile placement: buffering the scan enable"). The logic column is the
WNS with ``scan_en`` excluded, which in every run is the 8 x 8 multiplier
path into ``product[14]``.

We chose the speed script with LVT and SLVT (``speed_ls``):

* It meets the placement target with the largest margin on the logic paths
  that stays within the SLVT cap. With RVT allowed, ABC maps 68% of the
  cells to RVT, and the multiplier loses 39 ps.
* On the same three flavours the area script gains 134 ps over the speed
  script, but costs 36% more cells and 24% more area, and its 33.5% SLVT
  breaks the 32% cap before any repair.
* Leaving RVT out also avoids the RVT FF logic library, whose XOR, XNOR and
  HA cells carry an extra arc that the SS library lacks (STA-1111).

Worst logic path of ``speed_ls``::

  Startpoint: g_row[0].g_col[12].u_pe.b_data[0]
  Endpoint: g_row[0].g_col[12].u_pe.product[14]
   113.4  113.4 v g_row[0].g_col[12].u_pe.b_data[0]/QN (SDFHx1_ASAP7_75t_L)
    72.9  186.4 v place1124/Y (BUFx5_ASAP7_75t_L)
   ...
    36.8  762.6 ^ _29292_/Y (XOR2x2_ASAP7_75t_SL)
         832.5   data required time
          69.1   slack (MET)

Synthesis of ``speed_ls`` took 74 s and gave 29,198 cells: 3,240 flops, 160
clock gates, 944 buffers, 2,631 inverters and 22,223 other logic cells.

The 15-column RTL with these settings synthesizes to 27,486 cells (3,038
flops, 150 clock gates, 897 buffers, 2,456 inverters, 20,945 other logic)
and places at -1.4 ps WNS, with the logic paths at +63.3 ps (``a_data[1]``
to ``product[14]`` of PE(0,3)) and 18.0% SLVT.

Open points. At 16 columns SLVT was at 26.7% after placement, which left
the clock tree and hold repair about five points before the cap. The place
stage now fails above 32%. The LVT-only run was not made. Nothing here was
timed after a clock tree or with extracted parasitics.
