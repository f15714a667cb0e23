dot_engine: the top crossing of the tile tree
=============================================

In every build with banded register branches the crossing between tiles 3
and 4 came out 18 to 26 ps longer after routing than the tree had ordered
it, while the six other crossings landed within a few ps. Release 1.4
orders that level 15 ps short and lets the ECO resize the node below it,
which leaves 7.3 ps at SS and 14.4 ps at FF, 0.6 ps inside the 15 ps
window. This record finds the cause and tries one fix. The fix is not
adopted.

Cause
-----

We read release 1.4's databases (4_cts, 5_1_grt, 5_route with its SPEF) in
OpenROAD sessions of our own, outside the flow. The crossing is set by the
top node's two legs: ``clock_tile_3_0`` at y = 194 um drives the level-2
nodes at y = 328 (north, tiles 0 to 3) and y = 129 (south, tiles 4 to 7),
all at x = 23 um. The north leg passes x = 22.8 to 23.9 um between y = 226
and 300 um, where M7 already carries 14 nets: SRAM read data, row feeder
words, and three nets of the west band's register branch, whose root stands
at (24.9, 232.7) um and whose feed runs up the same x. The global router
took the leg off the clock layers, on M3 and M5 for 56 um and over a 10 um
detour across the SRAM column, and the detailed router kept the guides.

========================================= ============ ============
``clock_tile_3_0_net``, release 1.4       estimated    routed
========================================= ============ ============
length                                    199.8 um     222.7 um
of it below M6                            0            76 um
wire capacitance                          30 fF        41.9 fF
wire delay of the north leg at SS         24.9 ps      40.5 ps
slew at the north level-2 node at SS      86 ps        132 ps
lead 3 to 4 at SS (FF)                    -6.7 ps      +18.8 (16.6)
========================================= ============ ============

The tree is ordered with 25 ohm a um on both legs. Routed, the north leg
has 2,881 ohm, 24.6 ohm for each um of its Manhattan length, while the
clean south leg (83 um, all on M7) has 1,212 ohm, 14.7 ohm a um, and came
out 3.4 ps faster than estimated. The difference between the legs, not the
north leg's own resistance, breaks the order, together with the extra
coupling capacitance and the slower edge. Of the 25.5 ps stretch at SS,
15.6 ps is the north leg's wire and 6.7 ps the slower edge at the level-2
node. Most of it is wire, which is about equal at SS and FF, while a
resized node changes the two corners by different amounts. That is why the
ECO could not bring both corners near 7.5 ps.

Trials
------

Two trials moved the whole tile branch to x = 34 um, beside the tiles'
west edge, where M7 carries one or two nets, and kept the west and north
register feeds at x = 23 um (branch ``trial/tile-branch-x34``, commits
cf27d07 and 077755b). Both started from release 1.4's placement and ran the
clock tree, global route and detailed route stages on eight threads. Leads are arrival at tile t less arrival at tile t+1, so the rule
asks for 0 to 15 ps.

=========================================== ============ ============ ============
after detailed route                        1.4          trial 1      trial 2
=========================================== ============ ============ ============
top level offset                            -15 ps       0            -10 ps
``clock_tile_3_0_net`` below M6             76 um        4.1 um       93.1 um
lead 3 to 4 at SS, FF                       18.8, 16.6   17.0, 14.6   4.8, 4.2
other leads at SS                           within       4.3 to 8.6   2.6 to 8.7
                                            a few ps
north band mean at SS                       532.3 ps     515.7 ps     554.5 ps
``clock_north_feed_2_net`` below M6         --           --           88.2 um
setup at SS, hold at FF (before the ECO)    -5.0, -18.2  -19.3, -6.1  -11.5, -19.1
=========================================== ============ ============ ============

In trial 1 the top node's net routed on M7 (194.4 of 206.7 um) and the
crossing stretched by 9.6 ps, still over the window. Trial 2, ordered 10 ps
short, landed every crossing inside 0 to 15 ps at both corners before the
ECO. But in trial 2 the same net left the clock layers again for 93 um,
and the north band's feed, still at x = 23 um, lost 88 um to lower layers
and put the north band 22 ps later than in release 1.4. In both trials 12
to 14 of the 2,270 clock nets that drive no register ran more than 5 um
below M6, all in the west and south bands. Which of them detour changes
from build to build, so a move of the column only shifts the problem.

The review of the move (design review, "Review of the tile branch column")
also found that the top node's north leg is about 140 um of unrepeated wire
with an edge near 100 ps, which makes its delay depend on how it is routed.

Where the router leaves the clock layers
----------------------------------------

The guides of these nets in ``5_1_grt.odb`` already hold the long runs on
M2 to M5, and the detailed router keeps 99 to 100% of their wire inside
same-layer guides, so the global router decides it. We ran global routing
again on a copy of release 1.5's ``4_cts.odb`` in scratch sessions (four
threads). The flow's own setting reproduced the stage's log exactly (0
overflow, 575,670 um of wire).

=============================================== ========== ======== ==========
global route of release 1.5's placed tree       clock nets overflow vias
                                                with a run
                                                below M6
                                                over 5 um
=============================================== ========== ======== ==========
as the flow (clock layers M6-M7, 20 rounds)     16         0        381,494
without ``-allow_congestion``                   16         0        381,494
no clock layer range                            129        0        352,463
layer adjustment 0.30                           0          333      428,384
adjustment 0 on M6 and M7                       9          0        380,460
``-resistance_aware``                           0          0        392,731
=============================================== ========== ======== ==========

The clock range does act, but where the first rounds reach zero overflow
some clock nets are left on lower layers, and they stay on M6 and M7 only
where overflow is left there instead, or with ``-resistance_aware``. With
that option the longest run below M6 of any tree net was 3.4 um.

We then routed release 1.5's placed tree with ``-resistance_aware`` through
the global route and detailed route stages (branch
``trial/resistance-aware-route``, commit 526ebfb, eight threads, 0
markers). One
tree net kept a 5.1 um run below M6. The top crossing came out -8.0 ps at
SS and -6.2 ps at FF, within 1.3 ps of the -6.7 ps that the tree had
ordered with its 15 ps offset, so the offset is no longer needed. The other
crossings read 2.4 to 10.1 ps at SS. Every branch came out later than in
release 1.5 at the same stage (tiles by 12 ps, the west band by 31 ps at
SS), and setup before the ECO read -48.8 ps (release 1.5: -5.0 ps), which
was not traced.

The trial build
---------------

``make signoff`` then built the branch ``trial/resistance-aware`` (commit
4611298: ``-resistance_aware`` in the top's global route and in the ECO's
and touch-up's reroutes, the top level's offset back at 0) in a clean clone.
The tile's folder was copied in from release 1.5, its global route stage
ran again and gave the same databases, and the top was built from RTL. At
the clock tree stage the tile pins were ordered 7.4 to 7.6 ps apart at SS.

================================== =============== =========================
tile pin leads at SS (FF), ps      release 1.5     trial build
================================== =============== =========================
after detailed route, 3 to 4       18.8 (16.6)     13.6 (12.5)
after detailed route, others       4.6 to 9.6      0.1 to 7.5 (2.3 to 7.7)
final, 3 to 4                      7.3 (14.4)      5.3 (11.6)
final, others                      7.5 to 8.6      4.8 to 11.1 (5.2 to 6.5)
================================== =============== =========================

Every crossing ends inside 0 to 15 ps with at least 3.4 ps to spare at
either edge, against 0.6 ps in release 1.5. But the whole tree came out
later. The flow's own report after the touch-up read setup +0.3 ps at SS
and hold -1.1 ps at FF (release 1.5: +8.1 and +4.6 ps). The trial's
sign-off gave the tile SIGNOFF PASS and the top SIGNOFF FAIL on one hold
path at FF::

   fail hold/func/FF: -0.001094 ns (at least 0), u_drain_buffer.drain_q[57]/QN to u_drain_buffer.u_low.u_macro/wd_in[57]; 1 of 22274 endpoints miss, by 0.001094 ns in all

Setup passed by 0.3 ps at SS, the static drop by 1.949% on VDD and 1.927%
on VSS, and clock pin slew by 22.4 ps at TT. Our flat clock report
(own-clock-top on the trial's final netlists) missed insertion at SS::

   insertion delay, latest sink                     597.2 ps        <= 595 ps  MISS
   skew across all sinks                             78.1 ps        <= 100 ps  ok
   clock entry u_tile_4 - u_tile_3                   -5.2 ps      -15 to 0 ps  ok

At FF it passed (387.4 ps, skew 70.3 ps, tile pairs -5.3 to -11.7 ps). So
the option mends the crossing and costs insertion and timing margin, as
design review findings L1 and L2 expected. The common delay of about 20 ps
has not been traced. The trial's flat timing script was still running when
this record was written.

What we keep
------------

Release 1.5 keeps release 1.4's tree and routing. Repeating the top node's
legs so that no unrepeated leg exceeds about 105 um was not tried.

On the trimmed die
------------------

The die trimmed for the outline goal (run record "dot_engine: floorplan for
the die area goal") moves the tiles 1.7 um west and shortens the stack's
surroundings, so the router met a different west band. The ECO now stops
with FLW-0132 when no size of the node keeps a crossing inside 0 to 15 ps
at both corners (design review K1), and it stopped twice before an offset
was found that it could finish. Each build below ran the clock tree,
global route, detailed route and the ECO's lead correction on eight
threads, on the same placement:

==================================  ===========  ===========  ===========
top level's offset                  -15 ps       0            -7.5 ps
==================================  ===========  ===========  ===========
top node at, of the way north       0.42         0.33         0.37
lead 3 to 4 ordered at SS           -7.6         +7.5         -0.2
top node's net, guides on M5        37 um        76 um        22 um
lead 3 to 4 routed at SS (FF)       -7.8 (-6.6)  29.9 (24.9)  10.9 (13.9)
after the ECO                       FLW-0132     FLW-0132     10.9 (13.9)
==================================  ===========  ===========  ===========

At -15 ps the leg stayed on M6 and M7 and the crossing came out as
ordered, 15 ps short. Resizing the north level-2 node moves the lead much
more at SS than at FF (BUFx8 adds 12.3 ps at SS and 1.5 ps at FF, BUFx4
adds 37.7 and 10.7 ps), so no size brought FF above zero with SS under
15 ps. At full share the top node sat 0.09 of its span further south, the
leg's guides ran 76 um on M5 in the band at x = 23 um, and the crossing
stretched by 22 ps. At half the offset the crossing came out 11 ps longer than ordered
and needed no resizing, with 1.1 ps to spare at FF. The stretch still
depends on how the router treats the leg, so the margin at FF stays small,
and the ECO's check is what keeps a bad draw out of a release. A build at
-5 ps was stopped after the ECO's lead correction, which left the crossing
at 8.4 ps at SS and 14.8 ps at FF.

The build at -7.5 ps went on to GDS. After the ECO's lead correction it
repairs and routes every net again from its guides, and that moved the
crossing of tiles 5 and 6, which the correction had set to 11.1 ps, to
15.7 ps at SS (our clock report read -15.9 ps, a miss). The touch-up now
measures the crossings again on the ECO's extracted wires and sets any that
lies outside its window, or within 1 ps of an edge, by the same resizing.
Only the resized node's nets are routed again there. In the trial build it
resized ``clock_tile_1_0`` to BUFx8, which gave 8.7 ps at SS and 7.3 ps at
FF, and our clock report on the final netlists reads:

=====================  ===============  ===============
crossing               SS (ps)          FF (ps)
=====================  ===============  ===============
tiles 0 to 1           -8.7             -5.5
tiles 1 to 2           -7.6             -2.6
tiles 2 to 3           -8.5             -7.4
tiles 3 to 4           -9.3             -12.9
tiles 4 to 5           -8.8             -5.8
tiles 5 to 6           -10.5            -8.3
tiles 6 to 7           -7.3             -6.2
=====================  ===============  ===============

Our report reads the crossing that the touch-up set 1.8 ps longer than the
touch-up did on the ECO's wires, before its own reroute. The closest edge
is 2.1 ps away (tiles 3 to 4 at FF).

Not checked: the two trials of the moved column and the trial route stopped
after detailed routing, so they ran no ECO, touch-up, drop check or clock
report. The global router's source was not read.
