dot_engine: first placement with the tile abstract
==================================================

The top was synthesized at 15 columns with the tiles as black boxes (LVT and
SLVT, as the tile), floorplanned round the tile's placed abstract (137.16 x
48.6 um) and placed with the tile's SS and FF Liberty views. Timing is at SS
with 5% derates on cells and nets, 10% on the SRAMs, 27 ps of setup and 8 ps
of hold uncertainty, and ideal clocks. The die is 164.160 x 495.450 um, 40.5%
as defined and 64% as the placer counts it. The 2,096 feeder skew registers
were placed by script, and the slice report found none of the 2,111 traced
registers outside its slice (15 valid flops are shared by the two feeders).
The eight top chains were stitched by location, 959 or 960 flops each.

.. code-block:: text

   [INFO FLW-0060] cell area 5040.9 um2, south band 59.98 um, die 164.160 x 495.450 um, utilization 40.5%
   [INFO FLW-0080] stitched 7674 flops into 8 chains of 959, 959, 959, 960, 959, 959, 959, 960
   [INFO FLW-0083] every endpoint constrained but 512 tied-off macro inputs
   stage 3_place
   setup wns -361.5 ps, tns -1334724.9 ps (SS)
   hold wns -8.8 ps (FF)

Failing setup endpoints, grouped by the units at both ends
(reports/3_place_setup_groups.rpt), 7,591 in all:

================================== =========== ========
start unit -> end unit             endpoints   worst ps
================================== =========== ========
scan_en port -> tile scan_en pins  8           -361.5
scan_en port -> top flops (SE)     7,466       -341.9
lookup_table -> u_scale_tables     36          -258.9
u_scale_tables (lane) internal     53          -166.6
lookup_row -> u_scale_tables       3           -165.3
lookup_column -> u_scale_tables    9           -164.0
block_address -> block_address     7           -81.8
block_address -> u_block_sequencer 1           -72.2
top chain ends -> scan_out         2           -20.8
================================== =========== ========

The scan enable is timed in the functional mode with 445 ps outside the
port, and the tile's view asks for its scan_en pin by 508.5 ps. That leaves
64 ps to cross up to 420 um to eight tiles, where the port alone takes 99 ps
and the resizer's tree another 330 ps. The top's own SE pins miss by up to
342 ps on the same tree. Without a fanout limit the resizer had built the
tree as one chain of buffers and missed by 5.3 ns, and the limit of 24 turned
it into a tree. Limits of 12 and 8 were worse (-544 and -494 ps at the
tiles), because the fanout repair uses the smallest buffer. The budget
cannot close as it stands: the tile's own scan enable tree sits inside the
half period that the top also needs.

The worst logic path starts at the scale table select, which drives 1,024
mux inputs through a chain of buffers, then the select logic and a long wire
to the scale register. The lane's decode into the partial product misses by
167 ps. Both need another register stage in the RTL.

Cells after placement (reports/3_place_cells.rpt). There are no hold cells
yet, since hold is repaired after the clock tree:

============ ====== ========
kind         cells  area um2
============ ====== ========
flops        7,674  2,797.2
clock gates  172    45.1
buffers      5,881  564.2
inverters    5,511  246.0
logic        18,639 1,925.9
hold cells   0      0.0
total        37,877 5,578.4
taps         4,439  129.4
============ ====== ========

Synthesis gave 32,273 cells, over the 32,000 that the top's limits plan,
and placement 37,877. SLVT is 17.4% of the placed cells.

Hold at FF with ideal clocks misses by 8.8 ps at 77 endpoints, all of them
flop-to-SRAM write paths of the drain buffer and the input banks. The
hold-cell room in front of the SRAM pins is still empty, as planned.

Run times on 4 threads: synthesis 56 s, floorplan 20 s, placement 5 min 20 s,
stage report 25 s, floorplan check 12 s for each level.

What failed or was not checked: the shared synthesis script stops on this
design with a Yosys assertion in simplemap (count_id(cell->name) == 0), so
the netlist came from the same script with the flop rename moved after
flattening, as it was before that step was added. The floorplan check
misses the top's utilization (40.1% of the synthesized cells against 46% +/-
2) and, at the tile, finds its chains paired crosswise (scan_in[0] ends at
scan_out[2], and so on). The clock tree, routing and hold repair were not
run. The tile views were copied at the start of the run, since the tile flow
rewrites them in place.
