dot_engine: the register tree at SS and FF
==========================================

The build of aaea261 passed sign-off, but our clock report (own-clock-top)
missed three of the specification's clock figures on its final files: the
latest sink at 605.9 ps at SS against 595 ps, the skew at 105.5 ps against
100 ps, and the port registers at +33.5, +36.6 and +41.5 ps from their mean
at SS, TT and FF against 30 ps. This record finds the causes and follows
the build that carries the fixes.

The latest sink
---------------

We timed every top register's clock pin flat at SS and FF on the final
netlists and SPEF of aaea261 (an sta session of our own with the clock
report's set-up) and walked each pin's clock path back to the root. The
three latest registers sat behind copies of gated leaves that
``split_far_leaves`` had made for far registers::

  605.9  u_scale_tables.g_table[0].g_beat[1].beat_q[54]    clock_gate165_leaf_flops_9_far, 6 trims
  604.0  u_scale_tables.g_table[0].g_beat[3].beat_q[116]   clock_gate167_leaf_flops_5_far, 6 trims
  577.3  u_drain_buffer.write_address_q[4]                 clock_gate71_leaf_flops_31_far, 1 trim

The tree stage trims a gated leaf ahead of its gate, so the three trims in
front of ``clock_gate165_leaf_gate_9`` also delay the far copy that hangs
on the gate's output. The copy's own count came from the same early
arrival, and it got three more trims behind the gate, 75 ps more than its
sister leaf (beat_q[102] at 525.2 ps). Without the two doubly trimmed
copies the latest sink was 577.3 ps and the skew about 77 ps. The tree
stage now gives such a copy only the trims beyond its gate's (e8e1c65).

The port registers
------------------

Against the mean of the 7,932 top registers, the branches' means on the
same final files were:

========= ========= ========= =========
branch    registers SS (ps)   FF (ps)
========= ========= ========= =========
west      4,370     -8.2      -0.5
south     2,363     +13.0     -14.6
north     1,199     +4.7      +30.7
========= ========= ========= =========

Two things add up here. The ECO levels the branches at SS on the routed
wires and then routes every net again. On the ECO's own database (timed in
OpenROAD) the branches sat at -6.6, +9.5 and +5.4 ps at SS, where the ECO
had left them within 2 ps of each other. And a branch's delay shrinks from
SS to FF by what it is made of: the south branch reaches its registers
through eight delay cells, whose FF delay is 0.56 to 0.59 of their SS
delay, while the north branch's feed stages were about 40% wire (68.5 ps at
SS, 50.5 ps at FF a stage), so the two drift apart by about 50 ps from SS
to FF. The input interface's registers sit in the north band and at the
north end of the west band, and the output interface's in the south band,
so the window opened at every corner.

The touch-up now levels the tree after the last full route
(``flow/top/balance.tcl``). First each branch's delay cells take the size
that makes the largest offset of any branch from the level's mean, over SS
and FF, least. Then each leaf whose registers lie more than 6 ps from the
level's mean at either corner has its own trim, or its leaf buffer,
resized the same way. Cell sizes cannot take out the drift itself, only
split it between the corners.

Two trials of the levelling ran on a copy of the ECO database of aaea261,
outside the flow. The first was the touch-up of 032d159, with the level's
SS mean allowed to rise by 12 ps, followed by the final stage and
own-clock-top. Its branch step took the branches from -6.6/+0.2, +9.5/-15.9
and +5.4/+30.7 ps (west, south, north; SS/FF) to -5.1/+1.2, +15.8/-12.6 and
-12.5/+20.5 ps, and the port registers then lay within +29.5, +19.7 and
+23.8 ps of their mean at SS, TT and FF. But the mean rose from 543.1 to
560.4 ps at SS, 727 registers ended above 585 ps and the latest, apart from
the doubly trimmed copies (633.1 ps), at 597.1 ps. The second trial, an
OpenROAD session with the levelling of 554cbf3 (no rise of the mean, no
leaf more than 25 ps after it at SS), left the branches at -2.3/+2.1,
+8.0/-15.8 and -7.3/+23.5 ps and the latest register at 559.9 ps at SS on
the OpenROAD timing, which reads about 10 ps below the flat report.

The build at e8e1c65 also gave the register feeds a repeater every 60 um
instead of 120 um. On the tree stage's estimate this changed the north
branch's drift little (+22.1 ps from SS to FF against the level's mean
before, +19.7 ps after), made the north branch the latest, so that the tile
branch got a delay buffer, and was dropped for the reason below.

The crossing at the top node
----------------------------

The build at e8e1c65 stopped in its ECO with FLW-0132::

  [INFO FLW-0106] u_tile_3 to u_tile_4 lead 34.0 and 28.2 ps at SS and FF: clock_tile_2_0 from BUFx24_ASAP7_75t_L to BUFx4_ASAP7_75t_L, now 0.4 and 17.7 ps
  [ERROR FLW-0132] u_tile_3 to u_tile_4: no size of clock_tile_2_0 keeps the leads inside 0.0 15.0 ps

Its global route had put 84 um of the top node's net on M5, and more on M3
and M4, where the north leg runs up the west column beside the register
feeds, whose repeaters the 60 um pitch had doubled. The tile pins came out
at 342 to 395 ps at SS after routing, against 284 to 337 ps in the build of
aaea261, which would have put the tiles' own flops past 595 ps. A lead made
of wire is about as long at FF as at SS, and no cell size can take it out:
in a session of our own on that routed database, every size of the south
node, of its two children and a swap of the whole north side to SLVT moved
the FF lead by about a third of the SS lead. The feeds went back to 120 um
(399e33c), and ``flow/top/leads.tcl`` now also tries the early node with
its children sized alike, and keeps a crossing that misses the window by
no more than 5 ps with a warning (FLW-0148), for the clock report to judge.

On the rebuilt tree the same crossing came out of routing at 24.2 and
20.3 ps. No size of the south node alone brought it inside (best 4.5 and
15.7 ps), and the node with its children did::

  [INFO FLW-0147] u_tile_3 to u_tile_4: clock_tile_2_0 to BUFx24_ASAP7_75t_L and its children clock_tile_1_1,clock_tile_1_0 to BUFx4_ASAP7_75t_L, now 4.5 and 14.2 ps

The build of 554cbf3
--------------------

The clock tree, routing and ECO stages ran by ``make top top-tile-tt`` at
399e33c, and the touch-up, final and GDS stages at 554cbf3. Synthesis,
floorplan and placement were kept from the build of aaea261, since their
inputs had not changed. A second ``make top top-tile-tt`` found every stage
up to date, the ECO included. The ECO levelled the branches at SS within
1.4 ps, and its reroute moved them again; the touch-up's levelling then
read (OpenROAD, extracted, offsets from the level's mean at SS/FF):

============= ============== ==============
branch        before (ps)    after (ps)
============= ============== ==============
west          -5.4 / -1.6    -0.9 / +2.0
south         +4.4 / -14.7   +5.0 / -15.0
north         +10.8 / +34.6  -6.6 / +22.5
============= ============== ==============

It then resized 528 trims and leaf buffers of the 750 leaves outside 6 ps
of the mean at either corner. own-clock-top on the final files (flat,
with the tiles' netlists and SPEF):

=========================== ============ ============ ============ ==========
figure                      SS           TT           FF           limit
=========================== ============ ============ ============ ==========
latest sink                 592.2 ps     464.4 ps     389.9 ps     595 ps
skew                        74.2 ps      68.8 ps      68.4 ps      100 ps
port registers (427)        -21.7 ps     +22.0 ps     +24.3 ps     30 ps
tile crossings              -3.5..-11.5  -5.3..-12.6  -5.3..-12.9  0..-15 ps
=========================== ============ ============ ============ ==========

The build of aaea261 read 605.9, 105.5 and +33.5 ps at SS and +41.5 ps at
FF. The latest sink is now a flop of tile 0
(``u_tile_0/g_row[1].g_col[4].u_pe.acc[12]``), 2.8 ps inside the limit.
The touch-up set the crossing from tile 3 to tile 4, which the ECO's
reroute had left at -10.9 ps at SS, by slowing the north node
``clock_tile_2_1`` to BUFx8, and that moved tiles 0 to 3 later by about
20 ps.

Sign-off of the build of 554cbf3:

================================ ======================= =======================
figure                           build of aaea261        build of 554cbf3
================================ ======================= =======================
top sign-off                     SIGNOFF PASS, 29 checks SIGNOFF PASS, 29 checks
setup at SS, extracted           +5.0 ps                 +15.0 ps
hold at FF, extracted            +2.1 ps                 +4.5 ps
static drop, VDD and VSS         1.72%, 1.85%            1.72%, 1.85%
power at the workload            224.9 mW                224.5 mW
flat setup at SS, func (own)     +5.0 ps                 +6.8 ps
hold cells                       4,151                   4,152
================================ ======================= =======================

The tile's sign-off ran again at e8e1c65 on the same tile (SIGNOFF PASS,
27 checks), and ``make -k own`` passed at both levels on the final files.
``make handoff`` passed (HANDOFF CHECK PASS at both levels, manifest at
792d8a9, whose stage inputs are those of 554cbf3), and
``make check-lead-window-bad`` still stops the ECO with FLW-0132.

Not done: no single ``make signoff`` built this from a clean checkout, so
it is no release. The levelling's effect was measured on one build only,
and the insertion delay is met by 2.8 ps, set by the tile branch rather
than the register tree (README, "What is open"). The 60 um feeds and the
FLW-0148 tolerance were judged on the build at e8e1c65 only.
