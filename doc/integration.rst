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

``make handoff`` builds every view into ``build/handoff`` from the routed
database of the last flow stage (``9_final``) and from the parasitics of a
sign-off run of its slack, electrical, power and ir checks
(``make handoff-signoff``, which writes ``build/signoff/handoff``). Each view
is a make target of its own on the stage's files, so the same command builds
the views of the final layout.

==================  ==========================  ================================================
View                File                        Built from
==================  ==========================  ================================================
GDS                 ``mvr.gds``                 the merged and filled layout that sign-off reads
LEF abstract        ``mvr.lef``                 the routed database and the DEF
Liberty             ``mvr_slow.lib``,           the routed database and each corner's SPEF,
                    ``mvr_typ.lib``,            one timing session a corner
                    ``mvr_fast.lib``
Netlist             ``mvr.v``,                  the routed database, without and with the
                    ``mvr_supplies.v``          VDD and VSS ports
SPEF                ``mvr_slow.spef``, typ,     sign-off's extraction of each corner
                    fast
SDC                 ``mvr_func.sdc``,           ``constraints/`` and the mean clock arrival
                    ``mvr_shift.sdc``           at each corner
==================  ==========================  ================================================

The GDS is a copy of the flow's merged stream, fill cells included, which is
the file that sign-off checks. The netlists are written from the same
database and hold the fill cells too.

LEF abstract
^^^^^^^^^^^^

The place-and-route tool writes a first abstract with every signal pin as
placed, with its antenna figures, but it blocks each layer in use over the
whole die, pins and taps included. ``scripts/handoff_lef.py`` keeps its signal
pins and writes the rest anew from the DEF:

- the outline, 2,590.56 by 1,621.62 um, as ``SIZE`` with the origin at the
  south-west corner,
- one obstruction over the die on each of Metal1 to Metal5, with every signal
  pin cut out together with its layer's minimum spacing on the inner sides, so
  that a wire of the chip reaches the pin from outside the die,
- the pins VDD and VSS, each as five TopMetal1 rectangles at the taps of the
  sign-off configuration's ``[power]`` sources, and nowhere else,
- an obstruction over the die on TopMetal1 with only the ten tap pins cut out.

The chip may therefore route TopMetal2 across the block, and it connects to
the grid only through TopVia2 on a tap pin. The script refuses a tap pin that
holds no source point, holds more than one, or is smaller than the TopMetal1
landing of a column of five TopVia2 cuts (1.9 by 9.74 um).

Liberty models
^^^^^^^^^^^^^^

Each model is one cell ``mvr`` with buses for the vector ports, written by
the timer from the routed netlist with that corner's sign-off parasitics.
Every corner is written in a session of its own, because with several
corners loaded the fast model gets the slow corner's delays.

=======  ====================  =====================  =======================
Corner   Cells                 SRAMs                  Parasitics
=======  ====================  =====================  =======================
slow     1.08 V, 125 C         1.08 V, 125 C          sign-off, maximum RC
typ      1.20 V, 25 C          1.20 V, 25 C           sign-off, typical RC
fast     1.32 V, -40 C         1.32 V, -55 C          sign-off, minimum RC
=======  ====================  =====================  =======================

The model is written with the three clocks at their functional periods,
propagated, and with the block's derates of 0.95 and 1.05 on cells and nets.
No budget, uncertainty, driving cell or case analysis is set. The clock ports
therefore take the slew that the chip's tree gives them, and every port keeps
its arcs in both modes. Note that the model has no mode conditions: the arcs
of scan_en, test_mode and the reset bypass are always there, which the timer
warns about when the model's test pins are tied.

The timer keeps the derates in the setup, hold and pulse-width tables, and
writes the clock-to-output delays without them. A chip that times the model
with its own 5% derates on cell delays therefore gets the block's own
clock-to-output figures. The models also give the clock insertion of each
clock (``min_clock_tree_path`` and ``max_clock_tree_path``) and hold no power
data.

Constraints
^^^^^^^^^^^

``scripts/handoff_sdc.py`` runs the block's SDC of each mode with recording
commands and writes the same clocks, uncertainties, derates, case analysis,
drivers, loads, budgets, reset bounds and crossing bounds for a top that
holds the model. The budgets in ``constraints/`` count from the mean clock
arrival at the block's registers, which a Liberty model cannot show, so each
is given against the clock port instead. The mean arrival of that corner is
added to an input budget and taken from an output budget, late (times 1.05)
for an input's setup and an output's hold and early (times 0.95) otherwise,
as sign-off derates the arrival that the budgets count from. The arrivals
are measured in the block's own timing session of each corner, and the file
holds all three. The reader sets ``mvr_corner`` to slow, typ or fast before
reading it.

Checks on the views
-------------------

``make handoff`` runs ``scripts/check_handoff.py``, which holds the LEF, the
three models and both netlists to the DEF: the same port names, directions
and bus widths, each LEF pin on the DEF's layer, rectangle and die edge and
outside every obstruction of its layer, and each supply pin on one tap.
``make check-handoff-case`` shows it rejecting a small block with a short
bus, a wrong direction, a pin on the wrong edge and a supply pin off its tap.

``make handoff-compare`` puts each model in a top of its own
(``mvr_wrapper``) with the hand-off constraints and compares the port timing
with the block's own timing of the routed netlist with sign-off's
parasitics, both modes at all three corners. On run handoff-1 (commit
142eabf) the two agree within 0.010 ns on the input slacks of every port
group other than the resets, and within 0.018 ns on every clock-to-output delay. At the inputs the
model is up to 0.009 ns optimistic for setup and up to 0.010 ns pessimistic
for hold. At the outputs its slacks are up to 0.091 ns lower than the
block's, for setup and hold alike. Apart from the resets, the model is
therefore the more pessimistic view, and by more than it is ever optimistic.

The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``, and
the model holds the clock insertion inside its recovery tables, where that
option cannot take it out. In shift mode the model is therefore up to 1.3 ns
optimistic at the slow corner, against a slack of 32.8 ns. In functional mode
it is up to 4.7 ns pessimistic, because its arcs include the test bypass of
the reset synchronizers. The chip should treat the resets as asynchronous
inputs, as the block does.

What was not run on the views: a router or a DRC deck on the LEF abstract in
a chip, a timer other than the project's, LVS of the netlist with supply
ports against the GDS (sign-off's LVS covers the same layout), and any
check of noise or crosstalk at the chip level.

Supply grid at the peak workload
--------------------------------

``make handoff`` also reads the drop analysis of the sign-off run with
``scripts/power_grid.py`` at the peak workload and at 1.25 times it, and
writes the worst drop, each tap's current and the densest place of each
layer and via against 70% of its DC limit. ``scripts/drop_map.py`` draws the
supply that the cells lose, VDD drop plus VSS rise, at 1.25 times the peak.
On run handoff-1 the VDD Metal1 rail next to the tap at x 762.84 um carries
0.707 mA/um already at the peak workload, just over the 0.700 allowed at
1.25 times peak, so the open Metal1 item holds at the peak too.

The pin table comes from the DEF by ``make pin-table``
(``build/handoff/pins.rst``), sorted by edge and position, with layer and
centre.
