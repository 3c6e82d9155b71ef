Integration notes
=================

These notes are for the team that places nemesia-mvr in the chip. The figures
come from the layout of run signoff-2 (``runs/signoff-2.rst``), with the RTL
frozen and the outline proposed for freezing.

Outline and pins
----------------

The die is 2,590.56 by 1,621.62 um with the origin at its south-west corner.
Signal pins sit on the die edge, on Metal3 on the east and west edges and on
Metal2 on the north edge. The south edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Pins
     - Span (um)
   * - west
     - layer_valid, layer_sof, layer_eol, layer_data[63:0], vid_clk (y 825.30), vid_rst_n (y 791.70)
     - y 242 to 1,274
   * - east
     - each lane's view_valid, view_sof, view_eol, view_reverse, view_data and view_ready, at the height of its
       strip
     - lane 0 y 62 to 251, lane 1 y 462 to 651, lane 2 y 862 to 1,052, lane 3 y 1,262 to 1,453
   * - north
     - ring_clk (x 30.24), ring_rst_n, ring_in_*, ring_out_*, test_mode, scan_en, scan_in, scan_out, core_rst_n
       (x 1,500.96), core_clk (x 1,524.96)
     - x 30 to 1,525

The layer inputs are meant for the stream decoder abutting on the west and the
view outputs for the interleaver on the east. Every port is budgeted against
a sg13g2_buf_4 driver and a 10 fF load.

Supply taps
-----------

The block's grid is on Metal5 and TopMetal1, and the chip's TopMetal2 reaches
it only at ten taps. Each tap is a TopMetal1 pin of 8 by 9.74 um on a strap of
its rail, sized for at least five TopVia2 cuts. The chip must land its
TopMetal2 there and nowhere else on the block.

====  ===========================================================  ===========
Rail  Tap centres, x (um)                                          y (um)
====  ===========================================================  ===========
VDD   231.48, 762.84, 1,294.20, 1,825.56, 2,356.92                 1,135.135
VSS   261.00, 792.36, 1,323.72, 1,796.04, 2,327.40                 1,297.295
====  ===========================================================  ===========

At 1.25 times the peak workload the block draws 82.1 mA a rail in all, and
no tap carries more than 21.6 mA (check-power on run signoff-2). The block's
own static drop is then 0.57% of 1.20 V at worst. The Metal1 cell rails near
the taps carry more than 70% of their DC limit at that load, which is open. The chip's grid
adds its own drop to this, so the two must share the 2% budget.

Clocks
------

============  =========  =====================  =====================  =====================
Clock         Frequency  Slow                   Typical                Fast
============  =========  =====================  =====================  =====================
core_clk      115 MHz    1.484 to 1.802 ns      0.944 to 1.141 ns      0.630 to 0.770 ns
vid_clk       74.25 MHz  0.500 to 0.653 ns      0.316 to 0.411 ns      0.215 to 0.278 ns
ring_clk      25 MHz     1.259 to 1.354 ns      0.819 to 0.859 ns      0.558 to 0.595 ns
============  =========  =====================  =====================  =====================

The table gives the insertion delay from the clock pin to the block's sinks,
registers and SRAM clock pins included, as ``make check-clocks`` reports it
with the parasitics of run signoff-2. The interleaver's
tree should be balanced to the core clock's mean insertion at the slow corner.
The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself.

Resets
------

core_rst_n, vid_rst_n and ring_rst_n are asserted asynchronously and released
inside the block through a synchronizer in each domain. They may be driven
from any source, and each may be asserted alone. The interface specification
says what each does.

Views handed over
-----------------

======================  ======================================================
View                    Source
======================  ======================================================
GDS                     ``make gds``, ``build/flow/9_final.gds``
Netlist                 ``build/flow/9_final.v``
DEF                     ``build/flow/9_final.def``
SDC                     ``constraints/mvr_func.sdc``, ``mvr_shift.sdc``
SPEF, slow/typ/fast     written by the sign-off run under
                        ``build/signoff/mvr/parasitics``
LEF abstract, Liberty   not built yet
======================  ======================================================
