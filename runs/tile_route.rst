Tile route: global route, detailed route and final views
=======================================================

The tile is routed on M2 to M6 with the clock on M4 to M6 and the
platform's 0.25 capacity reduction on every layer. Global routing found no
overflow, and the stage report after it showed setup and hold met at both
corners, so we went on to detailed routing. From the final build (hold
margin 8 ps):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              164149         76457           46.58%             0 /  0 /  0
   M3              227617        112884           49.59%             0 /  0 /  0
   M4              176121          8548            4.85%             0 /  0 /  0
   M5              168060          6808            4.05%             0 /  0 /  0
   M6              108267             0            0.00%             0 /  0 /  0

The repair after global routing added 8 hold cells and no setup fix. The
technology LEF has no antenna rules, so the antenna repair was skipped and
``check_antennas`` has nothing to judge.

Detailed routing on 8 threads took 22 minutes in the router and ended clean
(6,766, 776, 438, 13, 1, 1 and 0 markers). It used M2 to M5 and 22 um of M6,
119,803 um of wire and 298,051 vias.

The first final database showed that a clock buffer and its output net may
not share a name. The script had named both ``clock_leaf_<c>`` and so on, and
the SPEF reader then took the net's nodes for pins of the buffer::

   [WARNING STA-1652] build/dot_tile/6_final.spef line 151262, pin clock_delay_12_0:162 not found.

Over 1,000 of these warnings meant that the tree's parasitics were partly
dropped at the final stage and in the views, which made the tree read about
50 ps faster than it is and hold 1.8 ps better. The nets are now called
``<buffer>_net``. With all parasitics read, the tree after routing is close
to the M5 estimate of the clock tree stage (``reports/6_final_tree.rpt``)::

   corner   sinks    min_ps   mean_ps    max_ps   skew_ps   from_mean    row_pair
   ss        3038     215.0     223.8     228.5      13.5         8.8        -4.3
   ff        3038     131.1     137.7     141.1      10.0         6.6        -4.1

================= ========= ========= ========= ========= ====== ==========
stage             setup WNS setup TNS hold WNS  overflow  router area um2
                  SS ps     SS ps     FF ps               marks
================= ========= ========= ========= ========= ====== ==========
4_cts             +25.9     0.0       +7.9      n/a       n/a    4,099.8
5_1_grt           +13.9     0.0       +8.0      0         n/a    4,100.7
5_route           +26.4     0.0       +5.3      n/a       0      4,100.7
6_final           +26.4     0.0       +5.3      n/a       0      4,100.7
================= ========= ========= ========= ========= ====== ==========

The worst setup path at global route is ``scan_en`` to a clock gate with the
flow's 100 ps input delay, which the sign-off modes do not time this way.
After extraction the worst setup and hold paths are north inputs through
their hold cells (``drain_in[293]`` to ``drain[5]`` of PE(0,9) at +26.4 ps,
``drain_in[117]`` to ``drain[21]`` of PE(0,3) at +5.3 ps at FF). On the
hold side the 60 ps of hop margin of the north budget comes on top.

The final stage fills every row with ``FILLER`` and ``FILLERxp5`` of both
Vt flavours (SLVT cells need their own fill), traces the four chains (759,
760, 759 and 760 flops) and finds all 3,036 scripted PE registers inside
their slices. The GDS holds the cells as instances of the kit's layouts and
1,230 M5 and 34 M4 pin shapes. The LEF abstract is unchanged in size.

The final build ran from synthesis to the views in 31 minutes on 8 threads:
synthesis 1.2, floorplan 0.2, placement 1.5, clock tree 1.2, global route
1.0, detailed route 24, final 1.0 and GDS and views 0.8.

Not checked here: DRC and LVS of the GDS, IR drop and power, which are left
to the sign-off run.
