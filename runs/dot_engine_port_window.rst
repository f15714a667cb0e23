dot_engine: port registers against the 30 ps window
===================================================

The specification (section Clocking) puts the port registers of each level
within 30 ps of their mean arrival. Sign-off's clocks check allows 5% of the
period there (44.45 ps), so until now no check held the top to 30 ps, and
the integration notes compared the trial build's figures (28.5 ps at SS,
33.9 ps at TT, 37.5 ps at FF) with the looser bar. The own clock report now
judges the window at SS, TT and FF for each level (``own-clock-tile``,
``own-clock-top``), with the mean taken over the level's own registers as
the port budgets take it.

What the tree does at SS and FF
-------------------------------

The 427 port registers of the top sit in two groups: the input interface
(132 registers, ``in_*`` and the reset register, at the north end of the
west band) and the output interface (278 registers, ``out_*``, in the south
band), with 17 more in the output ring and packer. We timed them on the
clock tree stage of the release 1.6 run (``4_cts.odb``, the stage's own estimate
with the clock wire RC of ``setup.tcl``), in an OpenROAD session of our own
that is not part of the flow:

.. list-table::
   :header-rows: 1

   * - group, offset from the mean of 7,932 registers
     - SS mean
     - SS range
     - FF mean
     - FF range
   * - input interface
     - +8.5 ps
     - -19.4 to +16.6 ps
     - +18.1 ps
     - +7.4 to +21.6 ps
   * - output interface
     - +3.9 ps
     - -13.1 to +18.8 ps
     - -10.2 ps
     - -20.0 to +12.9 ps
   * - output ring and packer
     - +6.2 ps
     - +2.1 to +12.2 ps
     - +8.6 ps
     - +4.3 to +13.8 ps

The mean arrival was 528.0 ps at SS and 331.0 ps at FF. At SS
the window was -19.4 to +18.8 ps and at FF -20.0 to +21.6 ps.

Two causes add up. Within each band every leaf is trimmed toward the band's
latest leaf in whole steps of a BUFx4 (about 25 ps at SS), so the leaves of
a band spread over up to one step. Between the bands, the branches are
levelled at SS only. The south branch reaches its registers through nine
or ten BUFx4 delay buffers (about 240 to 270 ps at SS), the west and north branches
through long repeated feeds, and the delay of a buffer shrinks more from SS
to FF than that of a wire. At FF the output interface therefore comes
14.1 ps earlier than at SS against the mean, and the input interface 9.6 ps
later, so the two groups drift apart by about 24 ps. Routing then
adds its own spread.

On the ECO's database of the same run, timed flat on its extracted wires
by ``own-clock-top``, the window was -21.2 to +25.8 ps at SS, -28.0 to
+29.5 ps at TT and -31.9 to +31.1 ps at FF, with ``out_data[40]`` of the
output interface earliest and ``in_data_q[48]`` of the input interface
latest at FF (run record "Release 1.6 (run stopped in the touch-up)").

Next
----

Levelling the branches against both corners (the ECO's resizing of the
delay buffers could aim at the smallest offset over SS and FF rather than
at SS alone), or giving the south branch its delay in wire, would take the
drift out. A finer trim step would narrow each band. None of these has been
built yet, so the window stands as a listed miss where the
report misses it.
