Auxerre-DOT design review
=========================

Before any design work the plan was checked by working concrete cases through
it, from ordinary traffic to limits, errors and reset, and by recomputing its
area, timing, clock and power budgets. Each fault below was shown with a
failing case. The specification carries every fix, and the last column names
the bench run or flow report that covers it. The figures in the findings are
those of the plan at the time, at 16 columns and with the first size
estimates. The specification now gives the measured sizes at 15 columns.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * - 
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Valid and tag bits sat behind the data clock gates.
     - After element 127 of the last block before an idle cycle, PE(r,0)'s
       gated ``a`` register kept valid and last set. The PEs to the east kept
       reloading it, ``acc`` added the last product every cycle and
       ``drain`` captured into the shift window. In a four-state run a column
       valid whose gate never opened during reset stayed unknown.
     - high
     - Valid, tag and reset-taking registers run on the free clock. Only
       ``a_data``, ``b_data``, ``product``, ``acc`` and ``drain`` are gated.
     - bench run test=starve, four-state reset simulation of the tile and
       the top
   * - R2
     - The output ring could interleave packets and overflow.
     - With N = 27 back to back, the next sample's dense words entered the
       ring before the current sample's band-1 words, so two packets were
       mixed on the stream. With ``out_ready`` low from reset, the third
       sample's dense copy overwrote unsent words of the first.
     - high
     - The first-block issue reserves the packet's whole region of W(N)
       words and waits for it, and the packer writes each word at its place.
       Backpressure stops at the first-block issue.
     - bench runs test=backpressure, test=stalls,seed=1 and
       test=stalls,seed=2
   * - R3
     - A scale table could be reloaded while the lanes still read it.
     - At 16 columns with N = 32, 2, 2 back to back, the third sample loaded
       the table that the lanes still used for the first sample's last 170
       results. Steady N = 27 traffic did the same when ``out_ready`` was low
       for more than about 100 cycles.
     - high
     - A table is free only once the lanes have taken the last result of the
       sample that used it, and the first-block issue waits for a free table.
     - bench runs test=counts and test=backpressure
   * - R4
     - Compacting a whole band at once stalled the array below 16 columns.
     - At 12 columns and N = 27, band 1 waited for its third block and held
       three slots. The next sample's block found all four slots taken and
       waited 33 to 50 cycles, for about 680 cycles a sample against 640.
     - medium, high at 12 columns
     - Row i is compacted as soon as the blocks that it reads are in the
       buffer, and a slot is freed after the last row that reads it.
     - ``FIGURE sample_interval_cycles`` of bench run test=workload, and the
       bench's check that the interval is 128 cycles a block in test=workload
       and test=n32, which a block waiting for a slot would break
   * - R5
     - The tile-to-tile hold budget did not add up.
     - On the hop from tile 3's south row to tile 4's north row at FF, 15 ps
       between tile pins, 30 ps either side of each tile's mean for the port
       registers, 13 ps of OCV and 8 ps of uncertainty made about 91 ps
       against about 55 ps of data delay, on each of 656 x 7 endpoints.
     - high
     - The hop is budgeted as one sum of about 46 ps, with tile t+1 never
       later than tile t and both rows of a column on the same leaf buffers.
       Delay cells on the tile's north inputs give 25 ps of margin at FF
       (60 ps until release 1.1, whose flat timing found every hop at
       114.3 ps or more at FF). The feeders and the drain hop get the same
       sum.
     - flat timing across adjacent tiles at SS and FF in both modes, with
       the worst hop slack of each tile pair
   * - R6
     - The north band was too thin for the column feeder.
     - An 8 um band gave column 15 a 7.31 x 8 um slice, 58.5 um2, for
       135 flops of 48.6 um2, 83% before clock gates and buffers. Rows 14
       and 15 of the row feeder needed 319 flops beside tile 7.
     - high
     - The north band is about 16 um. The input SRAMs stack from the north
       end, the deepest row feeders sit below the stack beside tile 7 and
       the input interface beside tiles 0 to 2. The die grows to about
       140 x 430 um.
     - top placement with the scripted feeder slices, the slice report after
       routing, utilization by region in the floorplan check
   * - R7
     - ``in_ready`` and ``out_valid`` stayed high in the first reset cycle.
     - With ``rst_n`` first sampled low at edge 1, the pin registers fell
       only at edge 2. A beat offered at edge 2 went to logic in reset, and
       the sink could take a beat from a FIFO that reset was clearing.
     - medium
     - Both outputs are ANDed with ``reset_pin_q``, and the rules for E1 and
       EH say on which side of reset a transfer on those edges falls.
     - bench runs test=reset and test=reset_random
   * - R8
     - Each input SRAM holds one sample, not two.
     - The group-0 SRAM uses 144 of its 256 words, and the 112 left cannot
       take a second sample.
     - low
     - No change. A single-port bank cannot be written while it is read, so
       a second sample only helps if the dense and scale words move into
       about 2,560 more flops. One sample a bank keeps the 384-cycle interval,
       with ``in_ready`` low about 107 of every 384 cycles at N = 27.
     - interval of bench run test=workload, input gaps in test=stalls,seed=1
       and test=stalls,seed=2
   * - R9
     - The cell estimates left out the SRAM input hold cells.
     - Each of about 1,344 SRAM input pins needs about 50 ps of hold at all
       corners, 2 or 3 delay cells each, or 3,000 to 4,000 cells beyond the
       top's 16,000.
     - low
     - Room for about five buffers an input is left by the SRAM pins, and
       the budgets count hold cells apart.
     - cell counts by kind after placement and after routing, in the run
       records
   * - R10
     - The compaction span was misstated.
     - The plan put the 16-to-2 select across 66 um of macro pins, but each
       drain buffer macro's read pins span only 12.3 um of its inner edge.
     - low
     - The text now says that the select reaches across both macros' read
       pins and the channel between them.
     - the compaction path in the top's placed timing report

Second review
-------------

A second pass over the specification found three more cases. The last column
gives the status of each.

.. list-table::
   :header-rows: 1
   :widths: 4 16 24 8 22 26

   * - 
     - finding
     - failing case
     - severity
     - fix
     - status
   * - 11
     - A reset in mid-packet could leave the neighbours' streams out of step.
     - A data beat held by the gather engine over reset was taken afterwards
       as a configuration, and an output packet was cut without
       ``out_last``.
     - high
     - ``rst_n`` resets both neighbours' stream ends. The first beat accepted
       after reset is a header, and the MLP discards a partial packet.
     - Fixed in the specification. Bench run test=reset applies reset at the
       first, a middle, the second-to-last and the last beat of an input
       sample, for samples of 27, 17, 2 and 32 vectors, and in the middle of
       an output packet, and passes. Other beat positions are not tried, to
       keep the bench within its time budget.
   * - 12
     - The top-level IR analysis loaded only the SRAMs.
     - The top's IR run drew 36 mW for the seven macros, although the tiles
       draw most of the current through the top's grid.
     - high
     - Each tile's own routed power at the workload's activity is applied at
       every tile instance in the top's IR run. The run fails if a macro has
       no load.
     - The rule is in the specification, section Power, and the sign-off tool
       applies each hardened block's own routed power at every instance by
       default. Not run yet, because no level is routed with IR analysis.
   * - 13
     - Choosing ``COLUMNS`` by cell count alone could break the interval.
     - Selection by cell count could settle on 13 or 14 columns, which need
       four blocks at N = 27 and give 512 cycles against the 400-cycle limit.
     - medium
     - ``COLUMNS`` is 15 or 16 only, and the cell count chooses between
       those two.
     - Fixed. ``COLUMNS`` is restricted to 15 or 16 and is 15 (run record
       "Choosing COLUMNS"). Bench run test=workload measures 384 cycles at
       N = 27.

Review of the second top floorplan
----------------------------------

The change put to review narrowed the top to meet the die area goal: tile
channels from 4.0 to 1.08 um, the west band from 17.28 to 13.3 um, the
scale tables' registers placed by script below the SRAM stack, a 1.08 um
gap between stacked input SRAMs, M8 straps at half the M9 pitch, and tile
clock pins ordered by moving each node of the tile branch towards its
southern child. The review was given the specification, the plan and the
change only.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The narrower die still misses the top's 46% utilization.
     - The free core of the proposed die is 13,621 um2, so the 5,168 um2 of
       synthesized cells fill 37.9%. 46% needs at most 11,235 um2, a band of
       about 8.2 um, near the 7.56 um that overflowed.
     - high
     - None in this change. The utilization stays listed as a miss with its
       cause (the band is sized by routing).
     - Floorplan check in CI, run record "dot_engine: floorplan for the die
       area goal"
   * - F2
     - A deliberate spread of the tile pins moves the top-to-tile boundaries.
     - With tile 7 35 to 56 ps ahead of tile 0 and the top balanced to their
       mean, tile 7's drain outputs reach the top's drain registers up to
       28 ps earlier against the top's clock, more than the 9 ps of hold
       that the plan leaves there at FF.
     - medium
     - The spread is kept to the leaves' own lead (about 4.7 ps a step,
       33 ps in all) and the top is balanced to the tiles' mean, so each end
       moves by about 16 ps. Hold repair of the clock tree and global route
       stages covers the boundary registers.
     - Hold at FF in sign-off and in flat timing after routing
   * - F3
     - 5 to 8 ps a step leaves little room for routing noise.
     - Routing moved three balanced pairs by up to 5.9 ps. A 5 ps step plus
       a 5.9 ps late shift breaks the rule that tile t+1 is never later.
     - medium
     - The rule is kept, since it is the specification's. Each level's lead
       is measured and set from the estimated delays of the placed tree,
       not assumed, and the routed order is measured.
     - Own clock report of the routed top (adjacent tile pairs)
   * - F4
     - Moving every node by the same amount does not order the pins.
     - Adjacent tiles differ by d1, d2 - d1 and d3 - d2 - d1, so equal moves
       give d2 = d3 = 0 and tiles 2, 4 and 6 later than tiles 1, 3 and 5.
     - low
     - Each level is set on its own, leaves first, to the leads of the
       levels below plus one leaf step.
     - Clock tree stage log (FLW-0101, FLW-0102)
   * - F5
     - The zone below the SRAM stack is too small for the scale tables.
     - The tables and lanes need about 1,259 um2 with their logic, and rows
       14 and 15 of the row feeder take 171 um2 of the same 2,100 um2.
     - medium
     - Placing the scale tables by script was dropped. Below the stack it
       broke timing (the lanes' loop with the compaction, -741 ps), and
       beside the southern SRAMs it congested the band.
     - Run record "dot_engine: floorplan for the die area goal"
   * - F6
     - The M8 change is not shown to reach the 2% share.
     - A 2.51% drop must fall by 20%, which halving the M8 pitch gives only
       if M8 and M7 carry 41% of it.
     - low
     - Kept as a first step. The drop is measured by sign-off on the routed
       top.
     - Sign-off IR of the top
   * - F7
     - No area is left if the 13.3 um band does not route.
     - One more tile-grid step of band gives 80,509 um2, over the goal.
     - low
     - Global route was run on each floorplan before it was adopted. The
       13.3 and 14.9 um bands overflowed, and the band went back to
       17.28 um, which misses the die area goal.
     - Run record "dot_engine: floorplan for the die area goal"

Review of the top's clock gate copies
-------------------------------------

The change put to review copied each top clock gate with more than 24
registers onto its tree's leaves, so that the gate sees the clock just
ahead of its registers. It was reviewed against the specification and the
requirements, with the kit's Liberty tables for cell figures. The review
ran no tools. The last column names the run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * - 
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The copies do not help ``used_q``.
     - ``out_ready`` to ``u_output_if.used_q[0]`` missed setup by 14.6 ps at
       SS on a plain flop, whose capture clock the change does not move.
     - high
     - The path carried hold cells from an earlier stage (two HB4 cells,
       146 ps at SS, on ``used_q[1]`` in the first trial build) that hold at
       FF no longer needed (66 ps of hold slack). The ECO now takes such
       cells off failing setup paths where 10 ps of hold slack remains.
     - Sign-off slack of the top, flow log FLW-0123
   * - G2
     - The final netlist has more gates than the synthesized one.
     - 306 copies, with about 2,000 registers moved onto them, have no
       counterpart in ``1_synth.v``.
     - medium
     - None in the design. Sign-off's equivalence check proves clock gates
       as enables and accepts cloned cells.
     - Sign-off equiv and gatesim of the top
   * - G3
     - A gate is weaker than the leaf buffer it replaces.
     - ICGx3 reaches 60 ps of output slew at 14.3 fF at SS, and a leaf of
       17 registers with 30 um of wire loads it with 12.7 fF.
     - medium
     - The copies replace the node above each leaf buffer, and the leaf
       buffers (BUFx12f) stay. A first trial with ICGx5 copies in place of
       the leaf buffers gave 122 ps of slew at SS on the far pin of a drain
       buffer leaf.
     - Sign-off clocks of the top (clock pin slew at TT)
   * - G4
     - Arrivals move if the trims are kept from before.
     - With the old trims, registers under copies would come 13 to 26 ps
       earlier at SS and FF, against the 30 ps port window and hold.
     - medium
     - The trim pass runs after the copies are made, and puts each leaf's
       trims in front of its copy.
     - Clock tree stage log (FLW-0096), own clock report of the top
   * - G5
     - The branches above the copies run on every cycle.
     - About 0.8 to 1.8 mW more at TT by the kit's tables, against the 2%
       share of static drop that the top holds.
     - low
     - Accepted. Power and drop are measured by sign-off on the routed top.
     - Sign-off power and ir of the top
   * - G6
     - The specification did not describe the copies.
     - The plan's clock gating section named one ICGx1 for each group.
     - low
     - The plan describes the copies under "Scan and clock gating".
     - 

Review of the flat gate tree
----------------------------

The change put to review stopped building each copied gate's own nodes
above its copies, and made every copy a sink of the tree over the gates,
which then grows from depth 2 to depth 3 over 478 gates. It was reviewed
against the specification and the requirements from the release 1.1
figures alone. The review ran no tools. The last column names the run that
covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * - 
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The change cannot bring insertion under 595 ps.
     - The drain buffer's latest sink, 803.4 ps at SS in release 1.1, less
       57 ps for the repeated register-root wire and about 130 ps of the
       gate's own nodes, plus about 35 ps for the deeper tree over the
       gates, comes to about 651 ps. Skew against the earliest tile flop
       (543.4 ps) stays near 108 ps.
     - high
     - None in this change. The trial's clock tree stage gave 613.9 ps for
       the latest leaf (741.7 before), better than the estimate, but
       insertion stays listed as a miss until the register branch is
       shortened.
     - own-clock-top on the next release
   * - H2
     - The register branch detours.
     - The drain registers lie 155 to 225 um from the clock pin in
       Manhattan distance, but their clock runs about 254 um to the
       register root and about 240 um back south, some 490 um in all. The
       specification planned a balanced branch for each band.
     - medium
     - Not built in release 1.3. A branch per band came after it (see the
       review of the banded register branches).
     - own-clock-top
   * - H3
     - Enable timing moves for the copies in the late tail.
     - The drain buffer's copies and their 512 registers see the clock
       about 95 ps earlier than before, while the registers that launch
       their enables, and ``scan_en``, stay at the balanced level, so setup
       at their ENA, SE and D pins loses about 95 ps.
     - medium
     - None needed if sign-off's setup passes. ``scan_en`` is held at 0 by
       case analysis in the functional mode and timed at 10 ns in shift.
     - Sign-off timing of the top in both modes, flat timing
   * - H4
     - Tile 7 to the drain registers breaks the order rule.
     - The drain registers stay 46 to 81 ps later than tile 7's flops at
       SS, and a hold sum of 69 to 97 ps at FF stands against about 55 ps
       of data delay on 480 bits before repair.
     - low
     - Hold repair puts delay cells on those inputs, as before.
     - Flat timing, hop ``u_tile_7 -> top``
   * - H5
     - The order of the steps was not stated.
     - If the gates were moved after the tree over them was built, its
       splits would use the synthesized positions and miss the copies.
     - low
     - The gates are moved and sized first, then their leaves and copies
       are built, then the tree over all gates.
     - Clock tree stage log (FLW-0097, FLW-0098)
   * - H6
     - The node cell for depth 3 was not named.
     - Three node cells (BUFx12f, BUFx16f, BUFx24) serve four depths.
     - low
     - Depths 2 and above take BUFx24.
     - Clock tree stage

Review of the banded register branches
--------------------------------------

The change put to review gave each band of the top's registers (south, west
and north of the tile stack) a branch of its own from the root buffer, trims
up to each band's latest leaf, the tile trunk built after its tree is
ordered, that ordering timed at 25 ohm and 0.15 fF a um, delay buffers
beside each branch root to level the branches, and an ECO step that sets
the tile leads again by resizing one buffer at each crossing. It was
reviewed from the specification, the plan, the release 1.3 figures and one
trial of each new step, and the review ran no tools. Findings J1 and J2 led
to the later builds of the change (fe1f9ae to a6ff846). The last column
names the run that covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Tile 0's flops pass 595 ps.
     - With the north band near 570 ps at the clock tree stage setting the
       level, tile 0's latest flops come 23.7 to 39.0 ps after the tiles'
       mean, so 596 to 621 ps before routing.
     - high
     - The root buffer drives only the tile trunk and the north band's
       feed, a driver beside it takes the others, and a gate's leaf
       buffer hangs on the gate without a node between. The trial was also
       measured wrongly: the feeds kept the ordering step's RC, which read
       the north band 46 ps late. Release 1.4 has its latest sink at
       583.3 ps at SS (an input SRAM).
     - own-clock-top on the routed top
   * - J2
     - The levelling uses M6's RC, which routing does not follow.
     - At 25 ohm a um the 570 um north feed reads 42 to 55 ps slower than on
       M6, so the north band comes out late after routing.
     - high
     - The build of 516d9d8 read its branches on routed wires: west 17 ps
       and north 35 ps later than on M6, tile 3 ps and south 21 ps earlier.
       Clock wires are now estimated at 19 ohm and 0.15 fF a um, which reads
       those branches within +9 to -21 ps, and the ECO levels the branch
       means again on extracted parasitics by resizing the delay buffers.
     - ECO log (FLW-0108, FLW-0109), own-clock-top
   * - J3
     - The ECO's resizing can leave crossings outside 0 to 15 ps.
     - On release 1.3's routed tree the crossings 3 to 4 and 1 to 2 stayed
       at 17.2 and 15.8 ps at SS or FF, because a lead made by wire is
       corrected by cells whose delay differs between corners.
     - medium
     - The ordering on the calibrated RC leaves smaller errors for the ECO,
       and the top level is ordered 15 ps short, since it came out 11 and
       19 ps long in two builds. Release 1.4's routed crossing was still
       18.8 ps at SS and 16.6 ps at FF, and the ECO set it to 7.2 and
       14.4 ps. The leads are not measured again by the ECO after its own
       routing.
     - own-clock-top (tile pairs at SS and FF)
   * - J4
     - Leads between pairs still come from wire.
     - The calibrated RC read the top crossing 9.5 ps short on release 1.3.
     - medium
     - Kept. Leads made by lead buffers made the tile branch about 100 ps
       slower in a trial (tile pins 378 to 431 ps at the clock tree stage),
       which breaks the insertion limit. The ECO takes out the rest.
     - own-clock-top
   * - J5
     - The edges between tiles and top registers move.
     - With both sides level on average, tile 0 is clocked up to 51 ps after
       the column feeder and row feeder that launch into it, and the drain
       registers up to 41 ps after tile 7.
     - medium
     - Hold repair covers those edges, with its margins at the tiles' edges.
     - Flat timing at FF, sign-off hold
   * - J6
     - The ECO's lead correction moves the tiles' mean after the levelling.
     - Slowing the southern subtrees moved the tiles' mean by about 20 ps.
     - low
     - The ECO levels the branches after the lead correction.
     - ECO log (FLW-0107 to FLW-0109)
   * - J7
     - Resized cells may overlap, and their nets need guides.
     - A larger cell in place overlaps its neighbour.
     - low
     - The resizing runs after the incremental global route starts, and the
       ECO legalizes and routes every net from its guides afterwards.
     - ECO routing check, sign-off placement and routing
   * - J8
     - The resizing has no slew guard.
     - A BUFx4 on a level-2 node drives about 100 um of wire.
     - low
     - Not guarded. Sign-off's slew check and clock pin slew cover it.
     - Sign-off slew and clock pin slew
   * - J9
     - Branch buffers can land on the south SRAMs.
     - The SRAMs cover 58% of the south band below 47.9 um.
     - low
     - Each clock buffer's point is moved out of any macro before it is
       placed, and the stage legalizes.
     - Clock tree stage placement check
   * - J10
     - The branches share only the root, so OCV counts on every path between
       bands.
     - The south band's delay chain adds about 12 ps of derate to paths
       into or out of it.
     - low
     - None. Sign-off and flat timing carry the 5% derate.
     - Sign-off timing, flat timing
   * - J11
     - The tiles' own offsets are taken from the tile alone.
     - Flat timing put tile 7's earliest flop 211.8 ps after its pin, against
       220.6 ps alone.
     - low
     - None. The levelling uses the tile's mean, and the own clock report is
       flat.
     - own-clock-top

Review of the tile branch column
--------------------------------

The change put to review moved the tile branch of the top's clock tree from
x = 23 um to x = 34 um, beside the tiles' west edge, kept the west and north
register feeds at x = 23 um, and ordered the top level 10 ps short instead
of 15. It was reviewed from the specification, the plan and the figures of
one trial, and the review ran no tools. The change was not adopted (run
record "dot_engine: the top crossing of the tile tree"), so the last column
says where each finding stands.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The ECO may pick a size that leaves a crossing outside 0 to 15 ps.
     - In release 1.4 one resize moved the 3 to 4 lead by 11.5 ps at SS and
       2.2 ps at FF, and the ECO keeps the size nearest 7.5 ps at the worse
       corner even when no size reaches the window. The review also read
       release 1.4's -7.3 and -14.4 ps as a broken rule. They are arrival at
       tile 4 less arrival at tile 3, so tile 4 is clocked earlier, as the
       rule asks. The change description gave leads in both signs.
     - medium
     - Not done. The ECO should take only sizes that keep every lead in the
       window at both corners, and stop when none does.
     - own-clock-top
   * - K2
     - The top node's legs are long unrepeated wires.
     - With the top level ordered short the node moves south, and its north
       leg grows to about 142 um at -10 ps. Its edge at the level-2 node
       reads near 96 ps at SS by scaling, and 132 ps was seen routed.
     - medium
     - Not done. A repeater in each leg keeps every unrepeated leg under
       about 105 um.
     - Sign-off slew, own-clock-top
   * - K3
     - Setup before the ECO fell from -5.0 to -19.3 ps in the trial.
     - The detour had delayed tiles 0 to 3, which helped paths into them.
     - medium
     - The trials stopped before the ECO, so the repair was not shown.
     - None
   * - K4
     - The tile branch's gain in speed was overstated.
     - The trial's tile pins average 283.5 ps at SS, about 10 ps earlier
       than at the same stage of release 1.4, not 22 ps.
     - low
     - Compare builds at the same stage.
     - None
   * - K5
     - The register feeds stay in the crowded column.
     - The west band's root and the north feed share x = 23 um with about
       14 other nets on M7, so they can detour as the tile branch did.
     - low
     - Seen in trial 2, where the north feed lost 88 um to lower layers.
       Keeping every clock net on M6 and M7 is the open fix.
     - Run record "dot_engine: the top crossing of the tile tree"
   * - K6
     - The documents disagree in places.
     - The plan puts ``rst_n`` and ``scan_en`` level with tile 3, the flow's
       notes with tile 4, and the plan has the input interface beside tiles
       0 to 2, the flow's notes in the north band.
     - low
     - Mended in the documents: the pins sit level with tile 4 (y = 230.1
       um, the middle of tile 4), and the placed input interface lies in
       the west band from y = 407.7 to 467.9 um, beside tile 0 and up to
       the north edge (placed database of release 1.4).
     - Pin table of the integration notes

Review of resistance-aware global routing
-----------------------------------------

The change put to review routes the top globally with the router's
``-resistance_aware`` option (also in the ECO's and touch-up's incremental
reroutes) and orders the tile tree's top level at its full share again. It
was reviewed from the specification, the plan, the flow's notes, the run
record "dot_engine: the top crossing of the tile tree" and one trial route
that stopped after detailed routing, and the review ran no tools. The change
is built on the branch ``trial/resistance-aware`` and not released, so the
last column says where each finding stands.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Insertion may pass 595 ps once the branches are levelled.
     - Every branch routed at least 12 ps later than in release 1.5, whose
       latest sink is 583.3 ps, and the ECO raises the other branches to
       the latest, so 595.3 to 614.3 ps follows unless the common delay is
       found.
     - high
     - Trace the common 12 ps and judge the build by its flat clock report
       after the touch-up.
     - own-clock-top on the trial build
   * - L2
     - Most of the setup loss before the ECO is untraced.
     - Setup fell from -5.0 to -48.8 ps. Uneven branch moves explain at most
       19 ps of it, and the ECO gained only 13.1 ps in release 1.5.
     - high
     - Compare the failing paths of both builds at the same stage.
     - Sign-off timing on the trial build
   * - L3
     - Offset 0 lengthens the top node's unrepeated north leg.
     - The node moves about 27 um south, the leg grows to about 161 um and
       its edge to 110 to 125 ps at SS by scaling.
     - medium
     - A repeater in each leg, and a stage check that fails when a tree net
       runs more than 5 um below M6.
     - None
   * - L4
     - Nothing after detailed routing was shown.
     - The trial route ran no ECO, touch-up, drop check or clock report, and
       the drop is 1.98% against 2%.
     - medium
     - Adopt only after the full build passes.
     - Trial build
   * - L5
     - The evidence was overstated.
     - The scratch route left runs under 3.4 um, but the routed trial kept
       one of 5.1 um.
     - low
     - Mended in the run record.
     - Run record
   * - L6
     - The record's resistance figures did not reconcile.
     - It gave about 1.2 kohm as the estimate for the north leg, which is the
       routed south leg's figure. At 25 ohm a um the estimate is about
       3.3 kohm.
     - low
     - Mended in the run record, which now compares the two legs.
     - Run record


Review of the margin and band trim
----------------------------------

The change put to review trims the top's die to the outline goal without
narrowing the west band's nominal width. The core margin goes from 1.08 to
0.54 um on every side, the south band from 55.56 to 54.48 um and the north
band from 16.2 to 12.42 um, with the whole cut in the north band (11.34 um,
south band kept) as an alternative of the same die. Because the tile origin snaps to the 1.728 um
grid, the tiles move from x = 36.288 to 34.56 um, so the band between the
SRAM column and the tiles becomes 17.30 um wide instead of 18.49 um. The die
is 172.260 x 464.940 um (80,091 um2). The review was given the
specification, the plan, the integration notes and the change, with the
release 1.5 densities and routing figures, and it ran no tools.

.. list-table::
   :header-rows: 1
   :widths: 4 18 30 8 24 16

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The west band was never routed at the new width.
     - The free width for north-south wires beside the SRAMs falls from
       19.57 um (band and margin, zero overflow) to 17.84 um, between the
       routed 19.57 and the 16.11 um that left 4,877 overflows. A straight
       line through the two failures reaches zero at 16.76 um.
     - medium
     - Global route and placed timing judged on the trimmed floorplan before
       it is adopted. Both splits routed globally with zero overflow.
     - Run record "dot_engine: floorplan for the die area goal"
   * - M2
     - The two horizontal bands get denser.
     - Column 14's feeder slice rises from 44% to about 59% of its rows, and
       the strip above the south macros from about 49% to 56%. No split of
       the remaining height keeps both under 57.7%.
     - medium
     - Both splits were placed and routed globally. With the split of the
       change, setup read -12.2 ps at global route in the scaling lanes of
       the south band, and +0.2 ps with the whole cut in the north band,
       whose paths are short register hops. The north band takes the cut,
       and its deepest slice is 61% full on the routed trial build.
     - Run record "dot_engine: floorplan for the die area goal", slice
       report of the routed top
   * - M3
     - The static drop may pass its 2% share.
     - The top's cells keep their power in about 9% less free core, and the
       worst VDD point (1.978%) sits in the south-west region, which gets
       denser.
     - medium
     - Measured by sign-off on the routed trimmed top before release.
     - Sign-off IR of the top
   * - M4
     - The FF lead at the top crossing has little room.
     - At tiles 3 to 4 the lead is 7.3 ps at SS and 14.4 ps at FF, a ratio
       of 1.97. A new tree that lands at 7.6 ps or more at SS gives over
       15 ps at FF if the ratio holds.
     - medium
     - The ECO already sizes each crossing for the worse of its SS and FF
       leads. It now stops with FLW-0132 when no size keeps both inside 0 to
       15 ps, instead of keeping the nearest size. The first build of the
       trimmed die stopped there: the top node's north leg stayed on the
       clock layers, so the crossing, ordered 15 ps short for the old die's
       detour, came out at -7.8 ps at SS and -6.6 ps at FF. Ordered at its
       full share, the leg left the clock layers and the crossing came out
       at +29.9 and +24.9 ps, which the ECO could not mend either. The top
       level is now ordered 7.5 ps short, which routed to 10.9 and 13.9 ps.
     - ``make check-lead-window-bad`` (an impossible window stops the ECO),
       own clock report of the routed top
   * - M5
     - The high drain macro has no stated position.
     - Left at x = 140.18 um it would overrun the new core edge at
       171.72 um by 1.71 um.
     - medium
     - The floorplan places both drain macros from the core's east edge,
       the high one at 138.46 to 171.71 um and the low one 31.28 um west of
       it as before. The gap between the ring and the low macro, where the
       output pins stand, narrows from 41.32 to 40.14 um, and its 275 pins
       stay 0.14 um apart.
     - Floorplan of the trimmed top
   * - M6
     - The utilization figure of the change was wrong.
     - The free core loses 1,389 um2, not the die's 2,090 um2, so the final
       cells would fill about 44.4%, not 46%.
     - low
     - Corrected. 44.4% is inside 46% +/- 5.
     - Own utilization report of the routed top
   * - M7
     - Pins and the integration notes move with the die.
     - The input stream pins would partly fall beyond the new north edge
       (464.94 um) if left at 424.96 to 469.41 um.
     - low
     - Every pin is placed from the objects it serves, and the pin and
       supply tables of the integration notes are written again from the
       new database.
     - Integration notes, hand-off check
