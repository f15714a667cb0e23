dot_engine: the scaling lanes' mapping
======================================

The release 1.6 run stopped after its top read -57.4 ps at global route in
the second scaling lane (run record "Release 1.6 (run stopped in the
touch-up)"), where the trial build of the same floorplan had read +0.2 ps.
This record finds why the lanes sit on the edge of the period in every
build, records the changes to placement, the tree and the ECO that were
tried and dropped, and adopts one in synthesis.

Where the lanes lose
--------------------

We timed release 1.6's ``4_cts.odb`` in a session of our own (SS only,
propagated clock, placement parasitics at the flow's clock RC) and took the
worst slack into each of a lane's register stages:

============================ ============ ============
stage (endpoints)            lane 0 (ps)  lane 1 (ps)
============================ ============ ============
decode                       +7.9         +0.7
partial products             -2.0         -34.7
multiply (sum of partials)   +13.8        -36.1
normalize                    +2.0         +6.4
align                        +284.4       +290.2
out                          +317.7       +173.5
============================ ============ ============

The four stages from decode to normalize each take nearly the whole
period, while the stages after them keep 170 ps or more. The registers that
feed the lanes have room (the compaction's sums +162.2 and +204.4 ps, the
scale registers +458.5 ps or more), and so does the lanes' output to the
ring SRAM (+258.4 and +283.3 ps).

On its placed database (``3_place.odb``) the second lane's pipeline was
strung out from the gap between the drain buffer's SRAMs towards the west
band: the median x of its decode magnitude registers was 123 um, of its partial products 122 um, of its
multiply registers 71 um, of its normalize registers 69 um and of its
output registers 30 um. The multiply stage crossed about 50 um over the
low drain SRAM within one cycle, and its worst path
(``partial[1][5]`` to ``multiply_product[37]``) was 24 cells and 876 ps of
logic at global route.

Synthesis, not only placement
-----------------------------

The same lane synthesized on its own with the top's settings (ABC's speed
script, LVT and SLVT, target 889 ps) and timed with ideal wires read +43.2
ps at its partial products and +186.7 ps at its multiply stage, far more
than the top's netlist timed the same way on its floorplan database (ideal
wires, before any buffering; first column below). Three steps followed,
each built into a flat top and timed so:

* ABC first mapped the cells whose source is the lane's file in a run of
  its own, with the speed script (commit 4869ef3).
* That selection missed most of the lanes' arithmetic: techmap gives the
  gates it makes the source of its own map files, so only 1,341 of the
  4,978 gates of a lane synthesized alone carry the lane's file. The group
  is now the gates in the input cones of the lanes' registers, back to the
  nearest registers (9,910 gates for both lanes).
* On its own, the lane mapped by the kit's area script, which maps for
  delay with ``map``, read 643.1 ps at its partial products and 506.3 ps at
  its multiply stage, against 829.9 and 672.1 ps with the speed script
  (3,770 cells against 3,482). ABC's delay target (-D 889, 750 or 650)
  changed nothing with the speed script. The group is mapped with the area
  script (commit d0b1f4d).

============== ================ ================ ================
worst slack    1207406          by source file,  register cones,
lane 0 / 1     one ABC run      speed script     area script
(ps)                            (4869ef3)        (d0b1f4d)
============== ================ ================ ================
decode         -10.9 / +4.8     +90.4 / +54.1    +206.1 / +214.4
partial        -84.5 / -112.5   +2.0 / +1.2      +182.1 / +184.7
multiply       +92.7 / +79.2    +175.9 / +139.6  +247.7 / +277.0
normalize      +106.2 / +126.7  +202.5 / +152.4  +277.0 / +277.0
top cells      32,881           33,374           33,233
============== ================ ================ ================

With the area script the lanes' multiply and normalize stages are led by
the paths from the output reset register (``reset_output_q``), so their
own data paths are shorter than that. Why one ABC run over the whole top
maps the lanes slower than a run of their own was not traced. The tile
does not use the setting, and its netlist came out byte for byte as before
with both versions of the synthesis script.

The middle column was built by ``make top`` (eight threads) through global
route before the last step replaced it: setup read +8.1 ps after placement
(release 1.6: -26.8 ps), -5.2 ps after the clock tree (-36.1 ps), where
the worst path ran from ``u_output_packer.lane_q[0]`` into the ring SRAM,
and -25.9 ps at global route (-57.4 ps), again in the lanes' partial
products
(``u_lane0.decode_significand[14]`` to ``partial[3][23]``). That build
was stopped in detailed routing.

Tried and not kept
------------------

*Fences.* Each lane's core (its decode to normalize registers and the
logic in their fan-in, about 2,900 cells each) was put in a region of its
own, one in each gap of the south band. Global placement stopped with
GPL-0305 (divergence). Its log gave each region a fixed area of
2,292.078 um2 whatever the region's size (a 600 um2 test box read the
same), larger than the gaps themselves, so the region's density came out
negative: the placer counts the die's placement blockages (tile channels
and the SRAMs' pin room) in every region. The fences were dropped.

*Repeaters on the top node's legs (design review K2).* A repeater halfway
along each leg of the tile tree's top node, built on release 1.6's
placement (four threads, clock tree stage only), could not reach the top
level's order: with the node at its southern end the lead was 4.8 ps
against the 22.6 ps asked for, and tile 4 came out 17.7 ps after tile 3.
Why the node's position moves the lead so little with the repeaters in
place was not analysed. The change was dropped before any routing.

*Keeping the routed tree in the ECO.* Beside the lanes, a variant of the
ECO was run on release 1.6's routed database (six threads): it set only
the crossings outside their window, or within 1 ps of its edges, and kept
the wires of every clock net whose pins, cells and places it had not
changed (2,860 of 2,981), routing only the other nets again. The ECO set
tiles 3 to 4 from 16.0 and 14.1 ps to 4.6 and 12.1 ps at SS and FF, but
the detailed router then broke many of the kept clock nets
(``checkConnectivity break`` on ``clock_root_net`` and leaf nets) and the
stage stopped with DRT-0206. The variant was dropped; the ECO still routes
every signal net again from its guides.

The build
---------

Commit d0b1f4d was built by ``make top top-tile-tt`` (eight threads) in a
clean clone, with release 1.6's tile copied into its build folder. Stage by
stage, against release 1.6's run of 1207406:

============= ================ ================ =================================
stage         setup at SS      hold at FF       worst setup path, this build
              (1.6 / this)     (1.6 / this)
============= ================ ================ =================================
place         -26.8 / +6.9     -35.2 / -35.2    ``reset_pin_q`` to ``out_valid``
clock tree    -36.1 / -0.6     -1.5 / +4.9      ``out_ready`` to a clock gate
global route  -57.4 / +4.3     +1.8 / +3.9      ``out_ready`` to a clock gate
route         -46.1 / -17.9    -16.1 / -19.5    ``u_lane1.out_valid`` into the
                                                ring SRAM
ECO           -46.5 / -3.6     -17.7 / -9.6     ``u_lane0.multiply_product[17]``
                                                to ``normalize_base[8]``
============= ================ ================ =================================

After detailed routing every tile crossing lay inside its window (6.8 to
9.3 ps at SS, 5.1 to 7.9 ps at FF), and the ECO's lead correction resized
two leaf buffers only. After the ECO's reroute the crossings read 5.0 to
10.6 ps at SS and 4.9 to 9.0 ps at FF, so the touch-up resized none.

The ECO stopped twice before it ran through, both times with signal 6
inside OpenSTA (``sta::Properties::getProperty`` on a path), in its step
that takes hold cells off failing setup paths: the step asked for hold
arrivals while it still held the points of a setup path, and the search
moved them. Taking the cells off in one pass (c62a40a) did not help; the
step now lists each failing path's hold cells by name first and judges
them afterwards (d101970). It found none to take off in this build.

A variant of the ECO that set the crossings at half the order step (3.75
ps), low in their window, was run beside it on the same routed database:
it stopped with FLW-0132 on tiles 5 to 6, whose best size gave -0.2 ps at
SS and 6.6 ps at FF. It was dropped (branch ``eco-low-target``, not
merged).

Timed in our own session on the clock tree stage's database (as at the
top of this record), the lanes' stages read decode +83.6/+72.7, partial
+49.3/+18.5, multiply +128.3/+200.4, normalize +63.6/+179.7, align
+217.8/+315.2 and out +87.3/+123.0 ps for lanes 0 and 1.

Touch-up, final stage and GDS
-----------------------------

After the ECO the touch-up moved five clock nodes off the rows above the
SRAMs, found every crossing inside its window with at least 1 ps to spare,
and read setup +5.1 ps at SS and hold +3.9 ps at FF. Sign-off of that
final database (``signoff run signoff/dot_engine.toml -j 8 --record``)
passed every check but one::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place6033/A 0.343 ns (at most 0.32)

BUFx3 ``place6034`` drove a two-pin net of 171 um (41 fF of wire) to
``place6033``. The ECO's design repair had run on wire load models
(EST-0027) and did not see the wire, and neither the ECO nor the touch-up
timed slews on extracted wires. The touch-up now sizes up the buffer that
drives any cell pin within 10% of the kit's 0.32 ns (commit aaea261). On
the ECO's database it sized three drivers: ``place6034`` to BUFx8 (0.343
to 0.282 ns), ``place6026`` to BUFx5 (0.312 to 0.284 ns) and ``place6028``
to BUFx4 (0.300 to 0.276 ns), and routed 625 nets again. Setup read +5.0
ps at SS and hold +2.1 ps at FF after it, and the same at the final stage.

``make top`` at aaea261 started the ECO again instead of the touch-up: the
ECO extracts the routed database into ``5_route.spef``, one of its own
stage inputs, and the SPEF's header holds the time of extraction, so any
later make finds that input changed. That run was stopped within a minute,
and the touch-up, final and GDS stages ran by hand with the commands of
their make rules, on the ECO's database of d101970. The defect stays open:
a later ``make signoff`` on this folder would run the ECO again.

Sign-off
--------

The tile's sign-off ran at d0b1f4d, on the tile that the release 1.6 run
had built, with ``signoff run signoff/dot_tile.toml -j 6 --record``::

   SIGNOFF PASS dot_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and every own tile script passed again (``make -k own-tile`` with the
final netlist and SPEF). The top's sign-off on the final files of aaea261
(``signoff run signoff/dot_engine.toml -j 8 --record``, which wrote the
top's rows of ``runs/signoff.csv``)::

   SIGNOFF PASS dot_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=33218 ... cell_area_um2=6508.5 wire_length_um=4.9868e+05
   power_mw=224.91 period_ns=0.889 setup_slack_ns=0.005004 hold_slack_ns=0.002131 ...

Static drop read 1.72% on VDD and 1.85% on VSS.

Our own scripts on the top's final netlist and SPEF (``make -k own-top``):
scan shift (40 chains), the scan input proof, four-state reset, SLVT share
(16.4%) and utilization (44.3% final, channels 1.13 um and empty) pass.
Flat timing passes in both modes at SS and FF (func setup +5.0 ps at SS
and hold +2.1 ps at FF, shift setup +4,478.7 ps at SS; tile hops at least
323.9 ps of setup at SS and 68.4 ps of hold at FF), so with the functional
SDC's two-cycle setup from ``scan_in`` no scan input path misses. The
bit-slice report finds 2,111 of 2,111 registers in their slices. The clock report misses three figures:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - latest sink (at most 595 ps)
     - 605.9 ps, missed
     - 456.8 ps
     - 385.1 ps
   * - skew (at most 100 ps)
     - 105.5 ps, missed
     - 68.4 ps
     - 72.1 ps
   * - port registers against the mean (within 30 ps)
     - -16.5 to +33.5 ps, missed
     - -13.7 to +36.6 ps, missed
     - -21.7 to +41.5 ps, missed
   * - clock entry of tile t+1 less tile t (0 to -15 ps)
     - -5.1 to -10.5 ps
     - -5.2 to -9.9 ps
     - -4.9 to -9.0 ps

The latest sink at SS is ``u_scale_tables.g_table[0].g_beat[1].beat_q[54]``;
the port register furthest from the mean is ``u_output_if.out_data[201]``
at SS and ``u_input_if.in_data_q[100]`` at TT and FF. The trial build of the same
tree read 585.0 ps, 81.7 ps and 28.5 to 37.5 ps. No change to the tree was
built for them in this session; they stay in ``signoff/pending``.

What it leaves open
-------------------

* The three clock figures above.
* ``make`` runs the ECO again after every run of it (``5_route.spef`` is
  both its input and its output, with a time in its header), so this build
  is no release; the touch-up, final and GDS stages ran by hand.
* Why one ABC run over the whole top maps the lanes so much slower than a
  run of their own was not traced.
* The lanes' partial products are still the lanes' tightest stage at the
  clock tree stage (+18.5 ps for lane 1 in our own session).
