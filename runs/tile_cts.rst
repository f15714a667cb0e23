Tile clock tree: one leaf a column
==================================

The plan puts both rows of a column on the same leaf buffers, so that the
registers of the hop from PE(0,c) to PE(1,c) are clocked within 10 ps of each
other, and wants the tile's own insertion small and the port registers near
the mean. We first ran the stock tree builder on the placed tile (clock wires
estimated on M5, ``BUFx4`` to ``BUFx12f``, sink clustering). It met the skew
but not the row pairs, because it clusters the 150 clock gates and the 158
ungated flops by place and not by column::

   ss: latency min 229.4 mean 242.5 max 251.8 skew 22.5; row pair worst +12.9 (col 2 b_data[2])
   ff: latency min 130.2 mean 138.6 max 147.4 skew 17.2; row pair worst -7.9 (col 13 b_data[2])

We then built the tree by script (``flow/tile/clock.tcl``). Each column has
one leaf on the edge between its two PEs, which drives the ten clock gates of
the column. A trunk of ``BUFx12f`` halves the fifteen leaves at each level
and starts at a root buffer beside the ``clk`` pin. The first version hung
the ungated flops (valids, tags, ``reset_q`` and ``drain_shift_q``) on the
leaf directly. Those flops were then clocked about 75 ps before the gated
ones, because an ``ICGx1`` driving 32 flops alone takes 128 ps at SS. The
tree builder now buffers the gated nets, and the ungated flops of a column sit
behind a chain of a ``BUFx12f`` and two ``BUFx2``, which stands in for the
gate and its buffer. Other chains were tried on the same placement:

================================ ======= ======= ============ ===========
tree (placement estimates)       skew SS skew FF from mean SS row pair SS
                                 ps      ps      ps           ps
================================ ======= ======= ============ ===========
stock tree builder               22.5    17.2    13.2         12.9
leaves, gates unbuffered         143.6   81.7    99.7         12.7
leaves, no chain                 85.1    50.2    76.3         7.3
chain 3 x BUFx12f                22.6    13.5    18.4         3.7
chain 4 x BUFx12f                15.1    12.4    8.7          3.7
chain BUFx12f, 2 x BUFx4         20.5    14.1    11.6         3.7
chain BUFx12f, 2 x BUFx2         12.0    9.1     8.4          3.7
================================ ======= ======= ============ ===========

These trials ran on the placement before the functional SDC held
``scan_en`` at 0. The chosen tree on the current placement, from
``reports/4_cts_tree.rpt``::

   corner   sinks    min_ps   mean_ps    max_ps   skew_ps   from_mean    row_pair
   ss        3038     218.9     227.3     230.9      12.0         8.5        -3.7
   ff        3038     131.2     137.3     140.0       8.8         6.1        -3.6

The tree holds 638 clock buffers: 68 of the script (1 root, 7 trunk, 15
leaves and 45 in the chains) and 570 ``BUFx8`` that the tree builder put
under the gates.

Hold was repaired after the tree with the ``HB`` delay cells freed. With a
margin of 5 ps it found 659 endpoints and inserted 1,449 hold cells, all
``HB4xp67_ASAP7_75t_L``, most of them two on each north input, which carries
the -60 ps minimum input delay. A north path at FF then read::

   -60.0   66.5 ^ input external delay
    29.1   97.0 ^ hold2614/Y (HB4xp67_ASAP7_75t_L)
    12.0  109.0 ^ input1662/Y (BUFx2_ASAP7_75t_L)
    32.0  141.0 ^ hold2615/Y (HB4xp67_ASAP7_75t_L)
     5.2   slack (MET)

Extraction after routing took about 3 ps of that margin (+2.3 ps at FF in
the final stage), which leaves nothing for the 4 to 6 ps that flat timing at
the top loses inside a block. The margin is now 8 ps. That costs 231 more
hold cells and 12 ps of setup on the north inputs, whose worst path is still
26 ps inside the period after routing.

================= ========= ========= ========= ========== ======== ======
stage             setup WNS setup TNS hold WNS  area um2   cells    hold
                  SS ps     SS ps     FF ps                          cells
================= ========= ========= ========= ========== ======== ======
3_place           +64.1     0.0       -60.7     3,816.5    28,679   0
4_cts, margin 5   +37.6     0.0       +5.2      4,076.3    30,766   1,449
6_final, margin 5 +38.0     0.0       +2.3      4,076.3    30,766   1,449
4_cts, margin 8   +25.9     0.0       +7.9      4,099.8    30,997   1,680
6_final, margin 8 +26.4     0.0       +5.3      4,100.7    31,005   1,688
================= ========= ========= ========= ========== ======== ======

The five worst setup paths after the tree are north inputs through their
hold cells (``drain_in[293]`` to ``drain[5]`` of PE(0,9) first). At global
route ``scan_en`` to the clock gates comes first (+13.9 ps), with only the
100 ps input delay of ``released_cases``. The tree itself did not change
with the margin.

Not checked here: clock slew at TT (sign-off's limit of 60 ps) and the tree
after routing. Both are in the run record "Tile route: global route,
detailed route and final views" and in the sign-off run.
