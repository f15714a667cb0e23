Auxerre-DOT integration notes
=============================

The engine is a hard macro of 164.16 x 495.45 um, the outline of its placed
floorplan (run record "dot_engine: first placement with the tile abstract"),
which the routed views will confirm. It takes samples from the embedding
gather engine on its west edge and sends results to the top MLP across the
south spine, and the accelerator places one engine for each ranking
pipeline. The ports and their behaviour are given in the interface
description.

Abutment
--------

The gather engine abuts the west edge. The ``in_*`` pins sit on that edge on
M6, near its north end beside the write pins of the northern input SRAM. The
MLP is reached from the ``out_*`` pins on M5, toward the west end of the south
edge. The engine leaves this much of the 889 ps period to the neighbours,
counted from the mean clock arrival at the engine's port registers.

=================================================== ==========================
ports                                               time outside the engine
=================================================== ==========================
``in_data``, ``in_valid``, ``in_last`` (input)      355 ps
``in_ready``, ``in_error`` (output)                 355 ps
``out_data``, ``out_valid``, ``out_last``,          445 ps
``out_tag`` (output)
``out_ready`` (input)                               445 ps
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   445 ps
=================================================== ==========================

In scan shift every port has 4 ns outside the engine.

Inside the outline the engine routes signals on M1 to M7 and its power mesh
on M8 and M9, and no chip routing over the engine is planned.

Clock
-----

The ``clk`` pin is on M5 on the south edge, 1 um from the south-west corner,
where the chip's spine ends. The insertion delay from the pin to any flop or
SRAM clock pin is at most 595 ps at every corner, and the Liberty models give
the figure for each corner. The chip's tree should reach the engine pin
earlier than the neighbours' registers by about that amount, so that the port
budgets above hold. The same pin carries the 100 MHz shift clock in scan
mode.

Reset
-----

``rst_n`` is synchronous and active low, and is registered at the pin. The
pin is on the west edge, level with the middle of the fourth tile from the
north, next to ``scan_en``. It must be low for at least 8 consecutive edges.
A transfer at the first edge that samples it low completes, and no transfer
completes on either stream from the next edge until the first edge that
samples it high.

The gather engine and the MLP must be reset by the same ``rst_n``. The gather
engine restarts at a packet boundary, because the first beat that the engine
accepts after reset is taken as a header. The MLP discards a partial packet,
because an output packet cut by reset ends without ``out_last``.

Scan
----

The scan ports are on the west edge. ``scan_in`` and ``scan_out`` have
40 bits, bits 4t to 4t+3 for the four chains of tile t and bits 32 to 39 for
the top's eight chains. A chain holds at most about 1,000 flops and shifts at
100 MHz with ``scan_en`` high, which also opens all clock gates. The scan
flops have an inverting output only, so each chain inverts once per flop. The
test program takes the parity of each chain from its length in the final
netlist. ``scan_en`` must be held low in function.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9. The engine's static drop limit of 3% per
rail is counted from these pins, 1% of it in the tiles and 2% at the top
level, and the chip grid's drop up to the pins is outside that limit.

Hand-off views
--------------

The Makefile builds these views of both levels from a clean checkout.

============= =================================================================
view          content
============= =================================================================
GDS           layout of the tile and of the engine
LEF           abstract with pins, obstructions and the M9 supply pins
Liberty       timing models at SS (0.63 V, 100 C) and at FF
netlist       final Verilog netlists of the tile and the engine
SPEF          extracted parasitics of each level at each corner
SDC           constraints of the function and scan shift modes
============= =================================================================

The SRAM macros have a typical view only, which is derated for the SS and FF
analysis. Figures that depend on the SRAMs (access time, setup and hold at
their pins) are therefore estimates in these views.
