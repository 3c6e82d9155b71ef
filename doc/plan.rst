nemesia-mvr design plan
=======================

nemesia-mvr renders the views of a lenticular panel from a two-layer depth
video. Each input pixel carries a foreground and a background layer, each with
24-bit color and 8-bit depth. A table per layer turns depth into a base
disparity, and each view lane scales that disparity by its own offset,
forward-warps both layers into two small windows and composites them into one
24-bit view stream. The block is flat, in IHP SG13G2, with one sign-off level
``mvr``. What is visible at the ports is in the interface specification; this
plan says how the block is built and derives its sizes and margins.

Data flow
---------

A line moves through the block in three steps.

1. The line writer (video clock) stores each layer's 960 pixels in its line
   buffer. Even pixels go to one 512x32 macro and odd pixels to the other, at
   address x/2. At the end of the line it hands the line to the core.
2. The line reader (core clock) runs one pass of 960 cycles over the stored
   line. In pass cycle t it reads pixel t for the forward stream and pixel
   959 - t for the backward stream. The two have opposite parity, so each
   line-buffer macro serves one of them every cycle. Each stream's depth
   addresses one port of its layer's two-port table, so both streams get their
   base disparity in the same cycle.
3. Every lane takes the stream that runs against its view's shift direction:
   a lane with a positive offset takes the backward stream and the others the
   forward stream. In the lane's scan coordinates (interface specification,
   Rendering) a source u lands on w = u - m with m from 0 to 127, so of two
   sources that land on one position the later has the larger disparity and is
   the nearer one. Writing unconditionally settles overlaps. The compositor
   reads each position once no source can write it any more, puts foreground
   over background, fills holes and sends the pixel out.

Pipeline
--------

Each edge is the core clock edge at which that stage's macro or register
captures, counted from the edge at which the line buffers capture the read
address of source u.

=====  =========================================================  ==============================
Edge   Stage                                                      Where
=====  =========================================================  ==============================
E0     Line buffers capture the read addresses                    west column
E1     Tables capture the depth of each stream through the        west column, tables abutting
       parity swap. Color is registered beside each line          their line buffers
       buffer's pins.
E2     Table data registered beside the tables. Color swapped     west column, east side
       into forward and backward order and registered.
E3     The lane's stream registered at its input                  lane
E4     Local disparity (scaled, rounded, clamped) registered      lane
E5     Window captures address u - m, data and write enable       lane
=====  =========================================================  ==============================

Line-buffer read to window write is five core cycles, the most that the
requirements allow. The E1 path runs from a line buffer's output (6.6 ns
clock-to-output at the slow corner) through the parity swap to the table's
address pins, so each table abuts its line buffers. An assertion in the lane
checks that a source's window write follows its stream cycle by exactly two
cycles, and one in the reader that stream data follows the line-buffer read
by exactly three.

Lane
----

A lane has a scaler and a warp writer for each layer, a 256x32 window and a
256-bit valid map for each layer, a compositor and an output queue. Windows
and valid maps are addressed by position modulo 256. A warp write sets the
position's valid bit and the compositor's read clears it. Window words hold
{written, m[6:0], color[23:0]}.

Finality and readout. A position w can be written by sources w to w + 127
only. Once source w + 127 has been written (or the last source, 959), w is
final. The compositor reads position w only when w + 64 is final, so that the
look-ahead for hole filling sees final valid bits. In steady state the
compositor therefore trails the write front by 191 positions.

Hole filling. The compositor keeps the color and position of the last
background pixel it has read, and a 64-bit look-ahead of the background valid
bits of positions w + 1 to w + 64, filled from the valid map as positions
become final. At a hole it compares the distance to the last background pixel
with the distance to the first set bit of the look-ahead. When the one after
is nearer it reads that position through the background window's read port,
which the hole leaves idle. Both valid bits of a hole are clear, so the
compositor knows before the read that the port is free.

Window occupancy. Positions from the compositor's read position to the write
front are live, and they must fit in 256 slots. The steady distance is 191,
which leaves 65 slots for output stalls, less the sources already in flight.
A lane deasserts its room signal when its write front is within 16 slots of
its read position, and the reader then stops issuing sources for all lanes,
because the lanes share the streams. Sources already in the pipeline still
land, which is why the margin is 16 and not zero.

Valid maps. Every position that is written lies in the displayed range and is
read once in its line, so both maps are empty at the end of every line. An
assertion in the lane checks this.

Line time
---------

Output k shows position k + sigma, and sigma is at most 64. The first output
can be read once position sigma + 64 is final, which needs source
sigma + 191. That source is written five cycles after the pass starts
reading it, and from then on one output leaves per cycle. With view_ready
held high the line time, from the pass's first line-buffer read to the last
pixel's transfer, is

========================================  ======
Term                                      Cycles
========================================  ======
Pipeline, E0 to E5                        5
Finality distance                         127 + 1
Look-ahead                                64
Global shift in the scan direction        64
Outputs                                   960
Subtotal                                  1,221
Hand-off, compositor and output queue     at most 29
Limit                                     1,250
========================================  ======

The testbench measures the line time at the ports, from the layer_eol of the
input line to the transfer of each lane's last pixel, so its figure also holds
the hand-off from the video clock. The shift is limited to plus or minus 64
(interface specification, register map) because a look-ahead of 64 and a
shift of 128 would need 1,285 cycles.

Line hand-off and overrun
-------------------------

A line buffer holds one line. The backward stream reads x = 0 last, while the
next line writes x = 0 first, so a pass must finish reading before the next
line's first pixel. The hand-off is a four-phase handshake. The writer raises
a request with the line's flags (first of frame, repeat) held stable. The core
takes the flags and raises "buffer in use", which is the acknowledge. The
writer drops the request when it sees "buffer in use", and the core drops
"buffer in use" once the pass has read its last pixel and the request is low.
The writer treats the buffer as busy while its request is up or its
synchronized copy of "buffer in use" is high. A line that starts while the
buffer is busy is not stored, and at its end the writer hands over a repeat.

A pass starts only when every enabled lane has sent the last pixel of the
previous line. With the 960x540 timing the blanking is 1,240 video cycles, or
1,920 core cycles, and a pass reads for 960 cycles plus about 10 of
hand-off, so about 920 cycles of stalls fit before an overrun.

Frames, settings and tables
---------------------------

The core keeps a frame state. A line with the first-of-frame flag opens a
frame, and the frame is closed after FRAME_LINES lines, when the writer takes
the next layer_sof, or when the video domain reports that it is idle after a
reset. The writer holds a "frame starting" level for two video cycles at each
layer_sof it takes, which the core clock samples through a synchronizer. Every
frame boundary therefore has a window of about one input line, even when
FRAME_LINES is larger than the real frame. Between frames the core loads the
committed settings (when a commit is pending or it has none) and applies
queued table writes. Both use four-phase handshakes with the ring domain,
whose data are held stable from the request until the acknowledge has
returned to idle, and both return to idle when either side is reset alone.

A load that the core samples after a line has closed the window is
discarded. The core reports with a "taken" level, set or cleared as its
request falls, whether it applied the copy. The ring node holds its
acknowledge for two ring cycles after it sees the request fall, so that the
taken level has passed its synchronizer, and only then clears "commit
pending", and only for a copy that was applied.

A dropped line passes its first-of-frame flag to the next line that ends
correctly. After a video reset the writer takes no layer_sof while the line
buffer is still in use, until it has taken one frame, so a line from before
the reset is never repeated into a new frame. The ring node takes the first
counter snapshot after its reset as a reference, so a ring reset alone never
sets "overrun seen".

The table port A address is switched between the forward stream and the ring
address. A core reset that strikes during a table write must not let the
write enable and the address change at different moments, or another word
could be written. The registers that drive every SRAM input therefore take
the synchronized reset as a synchronous reset, so they change only at a clock
edge, together.

Units
-----

=====================  ===============  ====================================================
Module                 Clock            Contents
=====================  ===============  ====================================================
mvr                    all              Top, NUM_LANES lanes, reset synchronizers
mvr_line_writer        vid_clk          Pixel count, line-buffer write port, hand-off request
mvr_line_reader        core_clk         Line buffers, tables, pass counter, E1 and E2 rows
mvr_core_control       core_clk         Frame state, settings load, table apply, counters
mvr_ring_node          ring_clk         Beat pipeline, register map, committed copy, queue
mvr_lane               core_clk         Scalers, warp writers, windows, valid maps,
                                        compositor, output queue, lane clock gate
mvr_sram_2p_512x32     both ports       Line-buffer macro wrapper
mvr_sram_2p_256x16     core_clk         Table macro wrapper
mvr_sram_2p_256x32     core_clk         Window macro wrapper
mvr_clock_gate         any              sg13g2_slgcp_1 wrapper, test enable from scan_en
mvr_sync               any              Two-flip-flop synchronizer
mvr_reset_sync         any              Reset synchronizer with test bypass
=====================  ===============  ====================================================

Lane interface
^^^^^^^^^^^^^^

A stream word is 80 bits, {fg_empty, fg_base[14:0], fg_color[23:0],
bg_empty, bg_base[14:0], bg_color[23:0]}.

================  ===  =====  ===========================================================
Signal            Dir  Width  Meaning
================  ===  =====  ===========================================================
stream_valid      in   1      E2 registers hold source u of the pass (u counts up from 0)
stream_forward    in   80     Forward stream word, source x = u
stream_backward   in   80     Backward stream word, source x = 959 - u
pass_start        in   1      One cycle before the first stream_valid of a pass
frame_first       in   1      With pass_start: the line is the first of its frame
enable            in   1      Live settings from the core control. They change only
offset            in   8      while every lane is done, before the first pass of a
shift             in   8      frame. shift is already limited to -64 to +64.
border            in   24
room              out  1      Registered. Low when the reader must stop issuing sources
done              out  1      The lane has sent the last pixel of its line, or is disabled
view_*            out         The lane's view stream
view_ready        in   1
================  ===  =====  ===========================================================

The reader issues a source only in a cycle in which every enabled lane shows
room, and counts issued sources from 0 to 959.

Size and lane count
-------------------

The first synthesis at four lanes (run synth-1 in ``runs/``) gave 27,977
cells: about 6,200 for each lane, 979 for the ring node, 935 for the line
reader, 784 for the core control and 390 for the line writer. Three lanes gave
22,218 cells and five about 34,400, so four lanes come nearest the planned
31,000 and NUM_LANES stays at 4. The design has 14 macros:

=========================  =====  ===============  ===========
Macro                      Count  Size (um)        Area (mm2)
=========================  =====  ===============  ===========
512x32 line buffer         4      685.49 x 219.77  0.603
256x16 table               2      419.95 x 136.97  0.115
256x32 window              8      702.83 x 136.97  0.770
Total                      14                      1.488
=========================  =====  ===============  ===========

Outline
-------

The outline is a 1.6:1 rectangle at 52% utilization, counted as standard
cells and macros over the core. The floorplan script takes the synthesized
cell area, replaces every flip-flop's area by its scan twin's, and adds 15%
for the clock tree and timing repair. At run place-1 that gave a die of
2,590.56 by 1,621.62 um, with a 10 um margin to the core, and a placed
utilization of 51.2%.

The outline is frozen with the RTL, from the area after the tree and repair.
At run signoff-2 the standard cells took 660,616 um2 and the macros
1,487,775 um2, 2,148,391 um2 in all. At 52% that needs a core of 4,131,521
um2, and with the 10 um margins a 1.6:1 die of 2,599.3 by 1,624.6 um
(4,222,770 um2). The die that the flow built from the synthesized area,
2,590.56 by 1,621.62 um (4,200,904 um2, aspect 1.598), is 0.5% smaller and
gives 52.3%, within the floorplan check's tolerance, so it was taken as the
frozen outline. The specification's goal bounds its area, die_area_um2,
between 4,190,000 and 4,223,000 um2.

The RTL was frozen again at commit 06e4f27, after the fixes of the late
review. Its netlist is slightly larger (28,047 cells against 27,938 at
signoff-2), so the floorplan now takes the frozen core, 2,570.40 by 1,598.94
um, from ``flow/floorplan.toml`` instead of sizing it again, and the die
stays at 2,590.56 by 1,621.62 um. The goals item of run pre-1 (commit
28172ce) read die_area_um2 as 4,200,900 um2, within the goal.

Floorplan
^^^^^^^^^

The west column is 760 um wide. It holds the foreground group in the south
and the background group in the north, each the even line buffer, the table
and the odd line buffer from south to north, and the ring node in the
north-west corner. The even line buffer is mirrored so that its pins face
north, the odd one's face south, and the table sits in the channel between
them, 40 um from each, with its own pins facing the even one. Both line
buffers' outputs therefore reach the table's address pins across one channel,
which keeps the E1 path short. The line writer sits by the west pins, and the
E2 registers along the column's east side.

The ring node is held to the north-west corner for the first placement, and
for the timing-driven placement to a wider region that runs down the
column's east side to the windows' west edge, 310 um down from the core's
top. The corner alone gives the ring's buses to the core control one narrow
exit between the background line buffer and the north strip's windows, while
the wider region meets the north strip's channel along its east side. The
region is dropped before scan stitching, repair and the clock tree, because
their buffers belong to no region and could not be placed inside it (run
ring-1).

East of the column are NUM_LANES strips from south to north, each of the core
height divided by NUM_LANES (about 400 um at four lanes). A strip's foreground
and background windows sit side by side along its north side with their pins
facing south into the lane's logic. A 40 um channel between the two window
columns is kept free of rows for the core clock spine. Each lane's logic is
held to its strip during the first global placement, so that a lane does not
spread into its neighbour's strip.

Pins: layer inputs and vid_clk on the west edge beside the line buffers,
view outputs and view_ready on the east edge at the height of their lane's
strip, the ring, scan and test pins and ring_clk on the north edge at the west
end, and core_clk on the north edge above the window channel.

Clock tree
----------

The core clock enters on the north edge above the channel between the two
window columns. A buffer at the pin drives a spine down that channel, with a
buffer at the middle of the core. Each lane's clock gate sits on the spine
and feeds a west and an east branch into its strip, and one branch runs west
into the column. These trunk cells are placed by ``flow/clock_trunk.tcl`` and
kept as built, and the tree builder then balances the leaves below them from
the clock root. Leaves take seven registers each, one fewer than the kit's
fanout limit of eight, which leaves room for an SRAM clock pin on every leaf.
The 24 SRAM clock pins on the core clock are taken off before the tree is
built and hung on the nearest leaf afterwards, because the builder does not
balance macro pins against registers. An SRAM pin more than 100 um from any
leaf gets its own buffer beside the nearest one. vid_clk serves only the
column and ring_clk only the ring node, each with a tree of its own.

With the sign-off parasitics of run release-1 the core clock reaches its
sinks, SRAM clock pins included, between 1.50 and 1.82 ns at the slow corner
and between 0.67 and 0.83 ns at the fast corner, against the limits of 3.0 ns
of insertion and 0.6 ns of skew. Runs cts-1 and route-1 in ``runs/`` record
how the tree came to this form.

Power grid
----------

Signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1.
TopMetal1 straps run north to south over the whole die and Metal5 straps east
to west over the rows and across the window rows, where they meet the macros'
Metal4 supply pins. The cells' Metal1 rails run east to west on every row
edge, VDD and VSS in turn. The chip's TopMetal2 reaches the block only at five
taps per rail, VDD at 0.70 of the die height and VSS at 0.80, at 0.1, 0.3,
0.5, 0.7 and 0.9 of the width.

The rails are the third east-west conductor, and near a tap they matter most.
Each tap feeds one strap, and the current of the neighbouring straps must
reach that strap sideways. The only sideways paths are the Metal5 straps and
the rails, which join each other only through TopMetal1, and they share the
current by their conductance. A rail of 0.44 um on every second row edge has
about two and a half times the conductance of a 1.2 um Metal5 strap every
68.04 um, so the rails carry most of it. A denser TopMetal1 pitch does not
change that share, which is why grid-2 and grid-3 did not help.

Sizing model
^^^^^^^^^^^^

``flow/grid.py`` solves a resistive network of each rail: the TopMetal1
straps, the Metal5 of the core grid cut round the macros and of the macro
grids over them, and the rails, each joined to the TopMetal1 straps of its
net that cross it by a via stack. The load is a workload map of the cells' and
macros' power on the busiest line (``flow/grid_workload.csv``, from run
grid-6), scaled to 115 mA a rail. That is 40% above the 82.1 mA that the
routed design draws at 1.25 times the peak workload, and the margin also
covers the model's error below. The budget is 2% of 1.20 V, 24 mV, of which
the model may take 80%.

Three factors make the model read as sign-off's drop analysis does. The
analysis joins every cell's supply pin to all rail nodes under it, so the
cells bridge their rail, which then conducts about six times what its metal
does. It also feeds each Metal5 via array through a few nodes, where Metal5
reads about twice its mean density and TopVia1 two and a half times its mean
current a cut. With these factors the model matched the analyses of five
grids on drop within 8%, on Metal5 within 20% and on the worst rail within
about 30% (run grid-6). Where on the die the analysis finds its worst rail
follows the cells on it, so the place can differ.

Relief
^^^^^^

The grid stage adds Metal5 where the sideways current converges, so that it
takes Metal5 rather than the rails:

- Round each tap, Metal5 of the tap's rail every second row (7.56 um) within
  40 um of the tap's height, across the tap's strap and the two straps of its
  rail on each side. With one strap on each side the model's worst rail fell
  by a quarter, with two by 40%, and a third added almost nothing for half
  again the Metal5.
- Beside each table, across the column's east side where the E2 registers
  sit, Metal5 of both rails every second row, from the last strap of the rail
  over the table to the first one east of it. The column's straps cross its
  macros, and these rows join them to the straps east of the column, the
  background table's to the VDD tap's strap at x = 762.84.

Relief straps are 1.2 um wide, midway between two rails like the core grid's,
keep 0.6 um from the other rail's Metal5, and are joined to each strap of
their rail by the generator's own TopVia1 array. ``flow/grid.py`` takes the
least relief of its candidates that meets every limit at 115 mA. The relief
adds 32,500 um2 of Metal5, 0.8% of the core's area. A first relief in the
rows between each table and its line buffers (grid-7, grid-8) also passed,
but those rows carry the E1 wires, whose slack fell from 0.77 to 0.43 ns.

=================  ==========  ========  ==============  ==============
Layer              Width (um)  Pitch     Share           Worst, model
                               (um)                      at 115 mA
=================  ==========  ========  ==============  ==============
TopMetal1          8.0         59.04     27% of layer    1.72 mA/um
Metal5, core grid  1.2         68.04     3.5% of tracks  0.95 mA/um
Metal5, relief     1.2         7.56      local
Metal1 rails       0.44        7.56                      0.68 mA/um
TopVia1            9 cuts      crossing                  0.32 mA/cut
Tap                8 x 9.74    per tap                   27.5 mA
=================  ==========  ========  ==============  ==============

Against 70% of the DC limits (10.5, 1.4 and 0.7 mA/um, 0.98 mA/cut and 35 mA
for five TopVia2 cuts) the rails set the relief, and Metal5 of the core grid
is next. The model's drop is 7.8 mV (0.65%).

Result
^^^^^^

With the relief, the routed design analysed by sign-off at 1.25 times the
peak workload (run grid-9, 82.1 mA a rail) reads:

=============  =============  =============  =============
Figure         VDD            VSS            Limit
=============  =============  =============  =============
Drop           0.464%         0.494%         2%
Metal1         0.328 mA/um    0.509 mA/um    0.70 mA/um
Metal5         0.710 mA/um    0.596 mA/um    1.40 mA/um
TopVia1        0.227 mA/cut   0.145 mA/cut   0.98 mA/cut
Worst tap      21.9 mA        21.8 mA        35 mA
=============  =============  =============  =============

Without the relief the same placement reads 0.813 mA/um on the VSS rails
(run grid-6). The worst rail now lies beside the VSS tap at x = 1323.72.
Global routing ends with no overflow against the real tracks, and with 598
gcell edges over the adjusted capacity, against 686 without the relief.

The workload map belongs to the placement of run grid-6. After a large change
of the placement it is written again from a sign-off run's power figures with
``flow/grid.py --measured POWER/instances.tsv DEF --write-workload
flow/grid_workload.csv --run NAME``.

Release 1.1: display blank
--------------------------

Release 1.1 adds the display blank (CONTROL bit 1) and IDENT revision 1, as
the interface specification describes. It is built as a functional change on
release 1.0's routed database, so that release 1.0 keeps building and signing
off from the same sources. The RTL, testbench and model changes are patches in
``eco/``, which ``make eco`` applies to a copy in ``build/eco/src``.

The RTL change is small. The working bit sits beside the global enable in the
ring node, the committed bit is bit 103 of the committed copy (so that every
register of release 1.0 keeps its name and index), and the core loads it into
``u_control.blank`` with the other settings. Each lane's compositor selects
the border color while blank is set. The blank bit reaches the four lanes as
the border color does, from one register in the core control, as a plain
single-cycle path.

Building the change
^^^^^^^^^^^^^^^^^^^

The patched copy is synthesized with the release's script, but with clock
gate inference off. The patch gives the write enable of CONTROL a seventh bit,
which made synthesis gate the ring's small registers, and a new gate would
have moved base registers off their clock nets. Release 1.0 infers no gate, so
nothing else changes.

Synthesis of the patched copy restructures logic well away from the change,
so registers cannot be compared by their gates. The change is found by
equivalence instead, in rounds:

1. ``flow/eco_cones.py`` copies into the layout the fan-in cone of every
   register input found different so far, and of every new register. A net
   of the patched synthesis is taken from the layout where the base holds the
   same logic, first gate for gate (through buffers and inverter pairs), then
   by function: its values under 4,096 random patterns equal a base net's, or
   their complement (then through one new inverter beside that net's driver).
   A net that random patterns set nearly always to one value is never matched
   by function, since a match by chance is likely there. The old cones' dead
   gates are swept.
2. The edit is applied to the base's final database and its netlist is proved
   against the patched synthesis, registers paired by name. The compare points
   that differ join the next round. Points that were copied and still differ
   took a wrong match by function, and the next round copies their cones gate
   for gate.

Five rounds settle the change at 578 register inputs: the 24 color bits of
the five queue entries and of the head register in each lane (576), and
ring_out_data[1] and [4], whose read terms change for CONTROL and IDENT. In
the fourth round 50 of them still differed, and the fifth copied those gate for
gate (run eco-1).

New flip-flops are scan twins of the synthesized ones. Each takes the clock
leaf, scan enable and reset net of its twin, the nearest base register on the
same clock net of the patched synthesis, and joins the scan chain just ahead of
it, so chain ports and domains do not change. The committed bit's twin is a
bit of the committed copy, on that copy's gated clock.

A new cell is placed at the mean of the pins on its nets, each net weighted by
one over its pin count less one. A wide net such as the blank bit's then pulls
little, the lanes' select gates stay in the lanes, and a copied gate stays
beside the base nets that it reads, which keeps the base's wires short. The
base's fill is taken out, and the legalizer places only the new cells, with
every base cell locked. Only the nets whose pins changed lose their wires and
are routed again incrementally. Timing repair then holds every base cell and
net. Its setup margins (1.2 ns in func mode and 15.6 ns in shift mode) lie
above the base's own worst slack by more than sign-off's extraction takes from
the router's estimates, so that new loads on base nets are buffered off the
base's paths where repair can do so. Antennas are repaired on the new wires,
and the fill goes back in.

Size of the change
^^^^^^^^^^^^^^^^^^

The sign-off's goals bound the change. The cones of one lane's queue hold
about 440 gates once the logic that the layout already holds is taken from it,
since synthesis rebuilt the queue's select logic around the new color term.
Four lanes, the ring's two read bits and the core's load condition give about
1,850 copied gates, and repair adds about one buffer for every six of them.

=================  ========  ==========  ===========================================
Figure             Goal      Run eco-1   Basis
=================  ========  ==========  ===========================================
Cells added        2,500     2,121       1,845 copied cells and flip-flops, repair
Cells removed      2,300     1,962       The old cones' dead gates
Nets rerouted      6,500     5,617       Changed nets and the wires beside them
Cells moved        0         0           Every base cell is locked
Cells resized      0         0           Repair holds every base cell
=================  ========  ==========  ===========================================

A patch that inserted only the color select would be about 110 gates. The
patched synthesis holds no net equal to the old color, though, so the cones
from the compositor's registers to the queue are copied whole.

Release 1.2: the block filled
-----------------------------

Release 1.2 is release 1.1 with its own fill, so that the block meets the
kit's density rules on every layer that it owns and is signed off with the
fill in place. A fill that the chip adds later would change the block's wire
capacitance after sign-off, where the thinnest margins are 0.083 ns of hold
into the SRAMs and 0.759 ns of core setup. ``make fill`` builds it in
``build/fill`` from release 1.1's final database and GDS, and adds fill
shapes and nothing else. It compares the DEF it writes with release 1.1's and
stops if anything but the fill differs.

The stage has three steps:

1. ``flow/11_1_fill_keepouts.tcl`` queries the database for the outline, the
   macros and their obstructions, the block pins and tap pads, the filler
   cells, and the wires that the fill keeps further from (below).
2. ``flow/fill.py`` reads these and release 1.1's GDS and places the fill
   layer by layer in what is left after the keep-outs and the drawn shapes of
   the layer, grown by the kit's fill spacing.
3. ``flow/11_2_fill.tcl`` puts the metal fill into the database as floating
   fill shapes. The Activ and GatPoly fill and the no-fill markers go into the
   GDS alone, which the GDS merge takes into the top cell.

TopMetal2 belongs to the chip, and nothing is drawn on it.

Shapes
^^^^^^

The shapes and spacings come from the kit's fill rules. A fill shape on
Metal1 to Metal5 may be 1 to 5 um wide (MFil.a1, MFil.a2) and keeps 0.42 um
from other metal of its layer (MFil.c). Each layer is filled in passes, the
largest shape first, each pass in what the last one left, 0.8 um from the
last pass's shapes. The long side follows the layer's routing direction. A
pass keeps its spacing only within one piece of the open area, so a shape
that comes closer than the spacing to an earlier one is dropped (416 of the
release's metal shapes).

Metal1 is the hard layer (F1 in the design review). Outside the rows and
macros there is only about 8% of the die, so the fill must also go into the
rows. The rails are 0.44 um wide at a 3.78 um pitch and leave 3.34 um between
them, so a 2.0 um tall shape centred between them keeps 0.67 um from each.
Metal1 fill goes only over filler cells and outside every cell, 5.0, 2.5 or
1.2 um long.

Metal1 to Metal4 keep 1 um from the macros and their obstructions. The SRAMs
draw nothing above Metal4, so Metal5 and TopMetal1 are filled over them, clear
of the macro grid's straps and vias, which are drawn shapes like any other
(F2). Without Metal5 over the macros, the 800 um windows of the west column,
more than half macro, could not reach 25%.

TopMetal1 fill is 5 um square, 3 um from other TopMetal1 and from each other
(TM1Fil.a, TM1Fil.b, TM1Fil.c). Activ fill is at most 5 um wide (AFil.a) and
up to 12 um long along a channel, 0.42 um apart (AFil.b), and each piece has a
GatPoly strip across its narrow side with 0.18 um of end cap (GFil.j), the
strips 0.8 um apart (GFil.c). Both stay 1.1 um from every cell's outline,
NWell included, which covers the kit's spacings to a cell's Activ, GatPoly,
Cont and NWell (AFil.c, AFil.d, GFil.d, GFil.e). No front-end fill is drawn
over a cell.

Keep-outs
^^^^^^^^^

============================  =====================================================
Keep-out                      Fill kept away by
============================  =====================================================
Block outline                 1 um, 1.5 um on TopMetal1
Macros and obstructions       1 um on Metal1 to Metal4 and the front-end layers
Signal pins                   2 um on the pin's layer and the layers next to it
Tap pads                      5 um on TopMetal1, where the chip's TopVia2 lands
Clock nets, critical paths,   2 um on the wire's layer, 1 um on the layers next to it
nets near their load limit
============================  =====================================================

The last row covers every clock net and every net on a functional path with
less than 2 ns of setup slack at the slow corner, as the flow's own extraction
of the unfilled layout times them (2,005 nets and 30,681 wire shapes). Run
fill-1 filled without it, at the kit's spacing everywhere, and with the fill
counted as grounded the core's load path lost 0.49 ns of setup: its long
nets, on small drivers, gained 10 to 20% of capacitance. With the keep-out
they gain 1 to 5%, and the path loses 0.08 ns (run fill-2).

The same row also holds every net whose load reaches 0.7 of its driver's
capacitance limit on the flow's own extraction. Release 2.0 needed it: a
``buf_1`` of timing repair drove 263 fF of wire, and with the fill as VSS it
reached 302.9 fF against its 300 fF limit (run base2-fill-1). The flow's
extraction reads that net about 12% below sign-off's, and the fill adds up to
a fifth to a net, so 0.7 leaves room for both. On release 1.1 no net reaches
0.7 and the fill is unchanged. On release 2.0 the one net is kept clear and
the worst load with the fill as VSS is 78% of its limit (run base2-fill-2).

Density
^^^^^^^

The fill script estimates the density of each layer as the kit's rules
measure it, over the die and over 800 um windows stepped by 400 um, with each
macro counted at its layout's mean density. Sign-off's density item on the
filled GDS gives the figures that count (run release-1.2).

===========  ==========  =============  ==========  ==========  ==========  ===========
Layer        Open (mm2)  Fill (mm2)     Global      Global      Least       Kit's
                                        before      after       window      limits
===========  ==========  =============  ==========  ==========  ==========  ===========
Activ        0.286       0.182          32.6%       37.0%       33.8%       35-55%, 25-65%
GatPoly                  0.026          23.6%       24.2%       20.9%       15% global
Metal1       1.369       0.841          24.6%       44.7%       40.2%       35-60%, 25-75%
Metal2       1.817       0.862          17.7%       38.2%       27.8%       35-60%, 25-75%
Metal3       1.659       0.789          20.7%       39.5%       30.9%       35-60%, 25-75%
Metal4       1.791       0.871          19.9%       40.6%       31.9%       35-60%, 25-75%
Metal5       2.891       1.507          9.2%        45.1%       39.4%       35-60%, 25-75%
TopMetal1    2.104       0.801          26.9%       45.9%       44.2%       25-70% global
===========  ==========  =============  ==========  ==========  ==========  ===========

Open is the area left to the fill after the keep-outs and the spacing to
drawn shapes. The greatest window reads 49% on Metal1 to Metal5 and 39.5% on
Activ, well inside the greatest densities. Activ has the least room: only
0.286 mm2 of the die lies outside every cell and 1.1 um from it, mostly the
core's margin and the channels round the macros, and 12 um long pieces fit
the channels better than squares.

Timing with the fill
^^^^^^^^^^^^^^^^^^^^

Sign-off's extraction does not read fill shapes. With 310 Metal5 fill shapes
placed 0.5 um beside a 967 um Metal5 segment of net9813 in a copy of release
1.1's database, it gave the net 0.148486 pF with and without them. The same
shapes as part of VSS gave 0.188825 pF. The fill stage therefore also writes
a copy of its DEF in which every fill shape is a piece of VSS, and
``make fill-timing`` runs sign-off's parasitics, slack, clocks and electrical
checks on it with ``signoff/mvr_fill_grounded.toml``. Grounded fill bounds the
delay of every wire beside it, so that run gives the setup figures. Hold is
taken as the worse of that run and sign-off's own run on the filled layout,
which sees no fill. The hand-off parasitics and models come from the grounded
run.

No-fill markers
^^^^^^^^^^^^^^^

The chip's fill step keeps clear only of existing shapes and the no-fill
markers (F4). The GDS therefore carries the kit's no-fill marker (datatype
23) over the block for Activ, Metal1 to Metal5 and TopMetal1, and GatPoly's in
35 tiles of at most 400 um square (GFil.i), 0.5 um apart, too narrow for a
GatPoly fill shape. No marker is drawn for TopMetal2 or as the general metal
marker, since either would stop the chip's TopMetal2 fill over the block. The
kit's global TopMetal2 density rule (TM2.c) therefore fails on the block at
0%, and it is the one row of ``signoff/pending`` (F3).

Release 2.0: a new base with spare cells
----------------------------------------

Release 2.0 is the base for the chip's next tape-out. It has release 1.1's
function, built again from the RTL instead of as a change on release 1.0's
layout, and spare cells, so that a fix found after that tape-out can go in by
metal alone. Release 1.1's change copied whole cones (2,121 cells added and
1,962 removed, run release-1.1), which a metal-only change cannot do, so we
judge the spare plan by what such a change needs.

The chip sees the same block: outline, ports, pin shapes and order, the ten
taps and the grid are release 1.1's, and ``signoff/mvr2.toml`` holds the
layout to release 1.1's final DEF for ports, pins, pin order and outline.
Placement, netlist and clock tree are new. ``make base2`` applies release
1.1's patches and ``base2/rtl.patch`` to a copy of the sources and runs the
base's own stages on it in ``build/base2/flow``.

Revision cells
^^^^^^^^^^^^^^

Synthesis folds a constant IDENT into the read-data cones, so a later
revision could not be set by metal (G3). ``base2/rtl.patch`` therefore takes
IDENT[7:4] from four tie cells in ``mvr_revision``, which synthesis keeps
(``tools/synth_base2.tcl``), and puts a tie cell of the other polarity beside
each. The spare stage places each pair abutted in one row near the ring
node's registers, so that changing a bit moves one Metal1 or Via1 connection.
The revision still reads 1 (IDENT 0x4D14). Synthesis gives 27,957 cells
against release 1.1's 27,951: the eight tie cells, less the folded constant.
The base's script also infers two clock gates in the patched ring node, which
the floorplan gives the scan enable like every other gate.

Spare clusters
^^^^^^^^^^^^^^

A cluster holds what a late fix usually needs, with every gate input tied to
the cluster's tie cells and every output open, so that a fix cuts a tie wire
and draws a new one without touching a cell:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Kind
     - Cell
     - Count
   * - NAND2, NOR2, inverter
     - sg13g2_nand2_1, nor2_1, inv_1
     - 4 each
   * - AND2, OR2, XOR2, MUX2, A21OI, O21AI
     - and2_1, or2_1, xor2_1, mux2_1, a21oi_1, o21ai_1
     - 2 each
   * - Buffer to cross a strip
     - buf_4
     - 2
   * - Scan flip-flop with reset
     - sdfrbp_1
     - 2
   * - Antenna diode
     - antennanp
     - 2
   * - Tie low, tie high
     - tielo, tiehi
     - 1 each

That is 32 cells and about 410 um2 over three rows. A spare flip-flop's data,
scan input and scan enable go to the tie-low and its reset to the tie-high,
but its clock joins the free clock of its region before the tree is built, so
that it is a balanced sink and no register is unclocked (G1). The diodes stay
open until a fix needs one, since a metal-only change cannot add a diode.

The count follows from the siting rule: every register lies within 250 um of
a cluster. ``flow/spares.py`` and ``flow/3_1_spares.tcl`` cover sample points
along the rows with circles of 235 um (the reach less the sampling margin),
starting from a lattice over each floorplan region and adding sites where the
lattice leaves rows open. Sites keep out of the macro halos, the clock spine's
channel and the tap pads, all found by query. The result is 35 clusters: 22
along the lanes' logic channels, 6 on the core clock and 4 on the video clock
in the west column, 2 on the ring clock in the ring node's corner, and one
east of lane 3's east window. The plan's estimate of 28 left the east ends of
the window rows and the core's corners out of reach. Each cluster takes the
clock that most registers within its reach use in a trial placement.

The 1,120 cells cover 14,352 um2, 0.35% of the core. They are placed fixed
before global placement, and the combinational spares, the tie cells and their
nets are dont_touch, so placement, repair, scan stitching and filler
insertion leave them alone. The spare flip-flops are not dont_touch, because
the tree builder must move their clock pins onto its leaves. One tie cell of
each polarity serves a cluster's 58 low and 2 high inputs: the timer sets no
fanout limit on a tie cell, which has no timing arc
(``tests/cases/spares/tie_fanout.tcl``, run spares-1).

A load in reserve
^^^^^^^^^^^^^^^^^

A fix that adds a register, as release 1.1 did, must join a clock leaf, a
reset net and the scan enable (G2). Release 1.0's final layout has 15 clock
leaves, 217 reset nets and 386 scan-enable nets at the Liberty limit of 8
loads (the spare check on release 1.0, run spares-1), so a ninth load would
fail sign-off's electrical check. Release 2.0's flow runs with
``FLOW_MAX_FANOUT=7``: repair, the scan-enable tree and the clock leaves stop
at 7 loads, while sign-off still holds 8. The leaves take 6 registers, so
that an SRAM clock pin still joins a leaf without going over 7.

Flow settings
^^^^^^^^^^^^^

The stages are release 1.x's scripts, shared. These settings differ, each for
the reason given; with release 1.x's values the scripts give release 1.0's
final DEF bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Setting
     - Release 1.x
     - Release 2.0
     - Reason
   * - Synthesis script
     - ``tools/synth.tcl``
     - the same, revision cells kept
     - G3; half of the revision cells drive nothing
   * - Start of global placement
     - the grid's database
     - the spare stage's (``PLACE_START``)
     - the clusters are fixed before placement
   * - Loads a net may take
     - 8, the Liberty limit
     - 7 (``FLOW_MAX_FANOUT``)
     - G2, from the 8-load nets of release 1.0's layout
   * - Registers a clock leaf takes
     - 7
     - 6
     - room for an SRAM clock pin within 7 loads
   * - Core clock trunk
     - ungated loads on the column's branch
     - spare flip-flops in the strips on a branch beside their lane's gate
     - on the column's branch they stretched its tree over the die (skew 0.366 against 0.304 ns, run
       spares-1)
   * - Scan chains
     - every scan flip-flop
     - fixed spare flip-flops left off
     - a spare's scan enable is tied low, which would break its chain

The reserve has a cost on nets that are not resets or scan enables: repair
splits every net over 7 loads. On the ring node's address decode this adds
fanout buffers between ``ring_in_data`` and ``ring_out_data``, where shift
mode has 13.8 ns of margin (run base2-1).

Release 2.1: the first metal-only change
----------------------------------------

Release 2.1 is revision 2 of the function (see the interface specification,
section "Status"): OVERRUN_COUNT holds at 0xFFFF until a core reset, and every
copy of a saturated count sets "overrun seen". We make it the way a fix after
release 2.0's tape-out would be made. Every cell, every placement, every
front-end mask and every mask from Via3 up stay as release 2.0 has them, and
only Metal1, Via1, Metal2, Via2 and Metal3 change. The RTL and bench changes
are the patches in ``eco/revision2``, which ``make revision2-src`` applies to
a copy after release 2.0's. ``make revision2`` builds the layout and
``make revision2-fill`` its filled hand-off.

The change starts from release 2.0 as taped out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every build of release 2.1 builds release 2.0 again from its scripts, so the
first stage checks that rebuild against what was taped out (H2). The digests
of release 2.0's final and filled DEFs (9acaf667 and e34c9056) and a digest of
every layer and datatype of its filled GDS are committed in
``eco/revision2/base_digests.txt``, written by ``scripts/mask_check.py``. The
check stops the change on any difference. A layer's digest is taken over its
merged shapes, so it does not depend on how the GDS splits them into cells.

What the change does
^^^^^^^^^^^^^^^^^^^^

``flow/metal_eco.py`` edits release 2.0's routed DEF. It finds every object by
query, with the names and roles in ``eco/revision2/change.toml``:

* the sixteen core count registers, by name, and the net that enables their
  increment, as the net nearest the registers that all sixteen data cones
  share (``net12752``, an active-low enable).
* the sixteen ring copy registers, as the registers that each bit of the
  core's snapshot reaches through buffers and inverter pairs.
* the set term of "overrun seen", as the net nearest that register whose cone
  holds every ring copy and both qualifiers (``u_ring._0471_``).
* the revision pairs, as each revision tie cell and the tie cell of the other
  polarity abutting it.
* the free spares, whose inputs are all on their cluster's tie cells and whose
  outputs are open.

The core detector is a tree of two-input spares: eight NANDs on pairs of count
bits, four NORs, and three ANDs give "all ones". An OR of the enable and "all
ones" then drives the two loads of the enable, so that a full count stops
counting. The ring detector does the same on the ring copy, with a ninth NAND
on the two qualifiers (captured and reference) and a last NAND and NOR that
join it, and an OR adds that term to the set term in front of its one load.
Pairs are formed by position, since an AND does not care which bits it joins.

We put each gating gate in front of the loads rather than after the old
driver. The enable's driver sits 1.05 mm east of the count registers, so
cutting at the driver would need a new 1 mm connection on the three low
layers. Cut at its two loads, the enable keeps its whole wire and gains one
branch. The enable then reaches the OR's input alone, which took its wire on
Metal4 over the antenna ratio (224 against 200), so a spare diode of the same
cluster joins it. The two revision bits take their other tie cell as the
driver, and the tie cells that gave revision 1 are left without a load.

Each gate goes to the cluster with the least estimated route length to its
inputs and its load, counted round the macros and their halos, which block
the low layers. A NAND may be a NAND2 or an A21OI with B1 left on its tie-low,
and an AND an AND2 or a MUX2 with A0 left low. A spare is taken only if no
other net's Metal2 lies over the pins it would use, since the router could
not reach them there. The result, from the change's report
(``reports/12_1_metal_edit.rpt``, run release-2.1):

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Cluster
     - Spares used
     - Reason
   * - c04
     - 4 NAND2, 2 A21OI, 2 NOR2, 2 AND2, 1 OR2, 1 diode
     - the nearest cluster to the count registers, 60 to 100 um west of them: most of the core detector, the
       gating gate in front of the enable's loads and the enable's diode
   * - c05
     - 4 NAND2, 2 A21OI, 4 NOR2, 2 AND2
     - the next one, 100 um east of the registers: the rest of the core detector, and the ring detector's
       first gates for the copies of bits 0, 1, 3, 5, 6, 11, 14 and 15 (x 715 to 773 um), since c04's NANDs
       were taken
   * - c01
     - 4 NAND2, 1 A21OI, 2 NOR2, 1 AND2
     - among the ring copies of bits 4, 8, 9, 10, 12 and 13 (x 396 to 525 um): their first gates, the copies
       of bits 2 and 7, and the join of the two halves
   * - c00
     - 1 NAND2, 1 NOR2, 1 OR2
     - beside "overrun seen" and its qualifiers: the qualifiers' NAND, the last NOR and the gating gate

That is 34 gates and one diode. No spare flip-flop is used, so the clock tree
and the scan chains are release 2.0's. No tapped net carried more than 5
loads, so none comes near the limit of 8 at which the script stops. What
stays free in the four clusters is in the report: c04, the core control's
nearest, keeps three inverters, a MUX2, two O21AIs, an OR2, an XOR2 and a
diode. A larger fix there, such as a second 16-bit compare, would need about
15 two-input gates from c05 and the clusters beyond it. A cluster would serve
such detectors better with more NAND2 and NOR2 than with its XOR2 and buffer
pairs.

Routing on three layers
^^^^^^^^^^^^^^^^^^^^^^^

The router's own ECO pass moves neighbouring nets and clock trunks, so the
new wiring is routed alone (H1). ``flow/12_2_metal_route.tcl`` opens the
edited DEF in a scratch session and holds every other net's wiring as special
wiring, which the router never rips up. A net that the change touches keeps
its old wiring as its own special wiring and only the pins that it must
reach: its new pins, and an anchor on its old wiring, a pin shape on the
Metal2 or Metal3 wire or via nearest the new pins. The router then draws only
the new branch, on Metal1 to Metal3, and ``flow/metal_eco.py splice`` adds that
branch to the net in the edited DEF. Before routing, the script lists the 701
wire pieces that the change removes (Metal2 272, Via1 243, Via2 94, Metal3 92)
and stops if one lies on Via3 or above.

Three things in the scratch session are not what one would expect:

* The router does not see the pins of special nets, so it drew a Metal1 wire
  across four cells' pins in a first trial. Every pin of a held net within
  30 um of the change becomes a Metal1 blockage.
* A used cluster's tie-low net runs its trunk on Metal2 over the inputs that
  it holds, so pruning the used inputs' branches still left no way in. The
  four used clusters' tie nets are routed again whole, inside their clusters
  on Metal1 to Metal3, which the mask rule allows. They are the only nets
  whose old wiring is not kept.
* The wiring's Via1 on a pin that a touched net lets go for the session is
  held as a blockage, not as wiring, because it would short to the pin.

The new wiring is 7,672 um (Metal3 5,608, Metal2 2,058 and Metal1 6 um) with
367 vias, on 76 routed nets: 34 new nets, 38 touched nets and the 4 tie nets
(run release-2.1). The longest are the ring tree's, since the ring copies lie
over 450 um of the ring node's rows. Router violations and antenna
violations are 0 in the final stage.

Filled hand-off and the masks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0's fill covers the new wires on Metal2 and Metal3, so the metal
fill of Metal1 to Metal3 is placed again after the routing, with release
1.2's rules and keep-outs, by the fill stage on release 2.1's database. The
fill of Metal4, Metal5 and TopMetal1 and the Activ and GatPoly fill with their
markers are release 2.0's, taken as they are (``flow/fill.py`` with
``--metal-layers`` and ``--reuse-metal``, ``--reuse-front-end``). Sign-off's
frozen check reads only the database's layers, so the own mask check
compares release 2.1's filled GDS with release 2.0's layer by layer and with
the committed digests. The masks that change are Metal1, Via1, Metal2, Via2
and Metal3 (drawing and fill). Every other layer and datatype, 42 of 50 in the
GDS, is identical (run release-2.1).

Sign-off
^^^^^^^^

``signoff/mvr21.toml`` holds the change to release 2.0's final DEF and
``signoff/mvr21_fill.toml`` to its filled DEF, with the frozen keep list
ports, pins, pin order, outline, placement, base layers and clock tree, and
the layers Via3 to TopMetal1 unchanged. Their goals allow no cell added,
removed, moved or resized, and at most the report's 78 nets rerouted (79 for
the filled layout, if sign-off counts the fill as a net). Equivalence proves
the layout's netlist against the patched RTL's synthesis, which is the proof
that the new connections make the new function, since the top-level bench
cannot reach 65,535 overruns. The unit benches in ``tests/unit`` show the
function itself on the patched RTL and fail on release 2.0's.

Release 3.0: the five-view derivative
-------------------------------------

Release 3.0 is the block for a second product, a monitor with a five-view
lenticular panel. It has five view lanes, the most that the requirements
accept, and a view per lane as before. It is a new tape-out with its own
outline, 16 SRAMs, pins and taps, and it carries revision 2's function
(IDENT 0x4D25) and release 2.0's spare cells. It is built from the same RTL
and scripts: ``make mvr5-src`` applies release 2.1's patches to a copy of
the sources and then those in ``mvr5/``, and ``make mvr5`` runs the flow on
that copy in ``build/mvr5/flow`` with the derivative's settings. Releases
1.0 to 2.1 keep rebuilding bit for bit (run mvr5-rebuild-1).

Sources and bench
^^^^^^^^^^^^^^^^^

``mvr5/rtl.patch`` sets ``NUM_LANES`` to 5 and is the only RTL change. The
RTL is parameterized for the lane count, so the fifth lane's registers at
0x220 to 0x222, its stream view_*[4] and IDENT's lane field follow without
further edits. Release 2.1's revision wrapper is kept as it is, so the other
tie cell of every revision pair stays free for a later metal fix. The RTL
was frozen at commit 404f4c7, the commit that added the patch: the trial
placement and the full pass called for no RTL change.

The bench, the model and the case generator take the lane count as a
parameter through ``mvr5/bench.patch`` and ``mvr5/model.patch``, applied
after release 2.1's, because the patches of releases 1.1 and 2.1 need
``tb/`` and ``model/`` as committed (J3). The bench reads the define
``MVR_LANES``, which ``mvr5/design.json`` sets to 5, and the five-lane cases
in ``tests/cases/bench_five`` are generated by the patched model. Every
test that sets lanes sets lane 4 too, and the workload drives all five
lanes with full-motion, full-depth content and no empty pixels. At four
lanes on release 2.1's RTL the patched bench prints release 2.1's output
line for line in all eight runs (``make mvr5-bench-four``, in CI).

Verilator, which sign-off's bench runs in, gives every element of an array
of queues one shared queue when the array's size is not a power of two. At
five lanes every lane then read one expected-line queue and all eight runs
failed. The patched bench holds those queues in arrays of the next power of
two, which is still 4 at four lanes.

Size
^^^^

The first synthesis at five lanes (run mvr5-synth-1) gave 34,380 standard
cells and 6,875 registers. The requirements' estimate is 36,500, 5,500 a
lane and 9,000 for the rest, and the design comes to 2,120 cells (5.8%)
under it: the lanes are larger than estimated, about 6,180 cells each, and
the shared units much smaller, 3,458. The plan's size therefore reads 6,180
cells a lane and 3,460 for the rest. The lane count is the product's, so no
cell was added or removed to meet the estimate.

=========================  =====  ===============  ===========
Macro                      Count  Size (um)        Area (mm2)
=========================  =====  ===============  ===========
512x32 line buffer         4      685.49 x 219.77  0.603
256x16 table               2      419.95 x 136.97  0.115
256x32 window              10     702.83 x 136.97  0.963
Total                      16                      1.680
=========================  =====  ===============  ===========

Outline
^^^^^^^

The outline follows release 1.0's rule: a 1.6:1 rectangle at 52%
utilization, counted as standard cells and macros over the core, with 10 um
margins. The first pass sized the die from the synthesized area, at 2,785.92
by 1,742.58 um. The outline was then frozen with the RTL from the area after
the tree and repair of run mvr5-grid-1, 848,076 um2 of standard cells and
1,680,308 um2 of macros:

=============================  =====================================
Figure                         Frozen value
=============================  =====================================
Core                           2,797.44 x 1,738.80 um (4,864,187 um2)
Die                            2,817.60 x 1,761.48 um
Die area                       4,963,146 um2 (4.96 mm2)
Aspect                         1.600
Utilization, rule's area       52.0%
Utilization, run mvr5-pass-2   51.8%
=============================  =====================================

``mvr5/floorplan.toml`` holds the frozen core, so later netlists keep the
outline. The floorplan check accepts a placed utilization within 0.03 of the
target, so the rule's tolerance allows a die of 4,693,000 um2 (55%) to
5,262,000 um2 (49%) for this area. The specification's outline goal on
die_area_um2 now stands in the derivative's limits as 4,950,000 to
4,980,000 um2, inside that band, and the frozen die passes it.

Floorplan and pins
^^^^^^^^^^^^^^^^^^

The floorplan is release 1.0's for five strips. The west column is 760 um
wide, with the foreground group in the south and the background group in
the north, each table abutting the 40 um channel between its line buffers'
pin edges, and the ring node in the north-west corner. Five strips of a
fifth of the core height (347.76 um) lie east of it, each with both windows
along its north side, pins facing south, and the 40 um spine channel
between the two window columns. The lanes' logic channels are 196.56 um
high, against about 250 um at four lanes, and the windows end 2,236 um from
the west edge, which leaves about 570 um east of them for each lane's
compositor and queue by its pins. A lane is held to its strip for the first
placement, as before.

The pins are placed by query, as for release 1.0: layer inputs and vid_clk
on the west edge beside the line buffers, each lane's 29 view pins on the
east edge at its strip's height, the ring, scan and test pins and ring_clk
on the north edge at the west end, and core_clk on the north edge above the
spine channel, 306 pins in all.

Clock
^^^^^

The core clock keeps release 2.0's structure and settings: a buffer at the
pin, a spine down the window channel with a buffer at the core's middle,
five lane clock gates on the spine, each with a west and an east branch
into its strip, and one branch into the column. Nets take at most 7 loads
in the flow, so sign-off's 8 keeps a load in reserve, and leaves take 6
registers.

The 28 SRAM clock pins on the core clock (4 line-buffer read ports, 4 table
ports and 20 window ports) and the 4 line-buffer write ports on the video
clock join leaves of their own clock net as the RTL gives it, never a leaf
behind another gate. The derivative adds one rule (``FLOW_SRAM_LEAF_ALONE``):
a leaf that already carries an SRAM pin takes no other (J1). Without it,
run mvr5-pass-1's first tree put both ports of lane 0's foreground window on
one leaf and both ports of the background table on another. With it, each
of the 32 pins has a leaf of its own, and the 12 pins that lie more than
100 um from any leaf with room get a buffer of their own beside the nearest
leaf's driver. Insertion and skew are measured with the SRAM pins among the
sinks.

The spare check holds the routed and the filled layout to this rule
(``sram leaves``): it traces each SRAM clock pin back through the buffers
that the layout added to the port or clock gate that the synthesized netlist
gives it, and fails on a pin that shares its leaf driver with another SRAM
pin or reaches another root. ``make check-sram-leaves-case`` rebuilds the
first pass's tree and sees the check fail on both shared leaves. At the
frozen outline the tree built without the setting shares no leaf either, so
the check, more than the setting, guards J1 against a later placement.

Power grid
^^^^^^^^^^

The grid's design is release 1.0's: TopMetal1 straps, Metal5 straps, relief
round each tap and beside the tables, fed only at ten taps. The derivative's
sizing differs in four ways.

* **Taps by query.** Each rail's tap row lies in the middle of the logic
  channel of a strip in the north half, VDD in strip 3 (y = 1,154.79 um) and
  VSS in strip 4 (y = 1,502.55 um), since release 1.0's fractions of the
  height would put them against strip 3's window row. The x positions are
  re-spaced towards the windows, where the load is: at 0.12, 0.32, 0.50,
  0.65 and 0.84 of the width, each on the nearest strap of its rail.
* **Current.** The workload map is release 1.0's, moved onto the
  derivative's strips (``mvr5/grid_workload.csv``), and it draws 93.41 mW
  against 78.84. Scaled from release 2.1's measured 83.93 mA a rail, the
  derivative draws 99.4 mA at 1.25 times the peak, and the grid is sized at
  140 mA, 40% above, as release 1.0's was.
* **Rails.** The rails are held to 90% of their share, 0.63 mA/um
  (``rail_target``). Run mvr5-pass-1, with relief within 40 um of each tap,
  read 0.636 mA/um on a VSS rail 45 um above a tap, just beyond the relief.
  The relief now reaches 60 um each side of the tap.
* **Keep-outs.** No cell is placed within 10 um of a tap's strap over its
  relief rows (``tap_keepout``, 37,422 um2 in all).

The keep-outs are what holds the worst Metal1 figure apart from the
placement. Sign-off's drop analysis joins each cell's supply pin to the rail
nodes under it, so cells bridge their rail and raise its conductance, and
the rail under a tap's strap then draws more of the converging current. How
much depends on which cells sit there. With the keep-outs the rail under
every strap is bare metal over the whole relief band. In the sizing model,
cells bridging the rails six, twelve and twenty-four times under the taps
give 0.771, 0.790 and 0.800 mA/um on the worst rail without the keep-outs,
against 0.626 with them, all at 140 mA. Beyond the relief band the rails
still follow the cells beside them, which is why the band reaches 60 um.

The sizing model chose TopMetal1 of 10 um every 59.04 um, Metal5 of 1.2 um
every 60.48 um (4.0% of the tracks) and relief on every second row, 46,546
um2 of Metal5 in the model. At 140 mA it reads 0.600 mA/um on the worst
rail and a worst tap of 34.1 mA.

J2 asks for the least TopVia2 cut count again. At 1.25 times the peak the
worst tap carries 26.33 mA (run mvr5-pass-2), and 70% of a cut's
rating is 7 mA, so four cuts (28 mA) would carry it. The chip is asked to
land five, as for release 1.0, because the model's worst tap at the sizing
current is 34.1 mA and five cuts give 35 mA. The grid check lists every tap
against 70% of five cuts' rating.

Timing and repair
^^^^^^^^^^^^^^^^^

Constraints, clocks, modes and budgets are release 1.0's. Two repair
settings differ, each for a fault of release 2.0:

* **No smallest buffer on SRAM read data** (``FLOW_SRAM_READ_BUFFER``).
  Release 2.0's worst functional path carried a ``buf_1`` that repair left
  on a line buffer's read data, and its slow edge on a long net cost 0.25 ns
  (run release-2.0). After each repair the derivative makes every ``buf_1``
  that an SRAM output drives a ``buf_4``: 141 after the tree and 10 after
  global routing in run mvr5-pass-2.
* **Hold guard at the SRAM inputs** (``FLOW_SRAM_HOLD_GUARD``). Run
  mvr5-pass-1's first build left 0.061 ns of hold at a line buffer's read
  enable, under release 2.0's 0.083. A hold margin of 0.22 ns for the whole
  route-stage repair gave the SRAMs their margin but added about 4,600 hold
  buffers over the die. The derivative instead adds 0.1 ns of hold
  uncertainty on the SRAMs' clock pins for that repair alone, which added
  about 210 (run mvr5-pass-1).

Trial placement
^^^^^^^^^^^^^^^

Run mvr5-place-1 placed the derivative at 52.0% with ideal clocks, scan
flip-flops, clock gates, OCV and uncertainty, and functional setup at the
slow corner met with 0.819 ns. The two paths that a fifth lane stretches
were measured first. The E2 stream registers reach all five lanes' E3
registers with 3.09 to 3.60 ns to spare, so the five cycles from line-buffer
read to window write hold without copied E2 registers. The room gather keeps
3.81 ns, so it takes no register.

Flow settings
^^^^^^^^^^^^^

The stages are the shared scripts. Each difference is a setting of the
derivative's build in ``mvr5/mvr5.mk``, ``mvr5/floorplan.toml`` and
``mvr5/spares.toml``, whose default is release 2.0's value, so that the
earlier releases' layouts do not move:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Setting
     - Release 2.0
     - Release 3.0
     - Reason
   * - Core
     - release 1.1's frozen core
     - 2,797.44 x 1,738.80 um, frozen
     - the 52% rule on the derivative's area
   * - Tap rows
     - 0.70 and 0.80 of the height
     - middle of the logic channels of strips 3 and 4
     - fractions would put them on a window row
   * - Tap x
     - 0.1, 0.3, 0.5, 0.7, 0.9 of the width
     - 0.12, 0.32, 0.50, 0.65, 0.84
     - the worst tap at the sizing current falls from 38 to 34 mA
   * - Grid sizing current
     - 115 mA
     - 140 mA, with rails held to 0.63 mA/um
     - the derivative's 99.4 mA, 40% above, and J2
   * - Keep-outs under the taps
     - none
     - 10 um beyond each tap's strap over its relief rows
     - holds the worst rail apart from the placement
   * - SRAM clock pins
     - nearest leaf with room
     - nearest leaf with room and no other SRAM pin
     - J1
   * - Buffers on SRAM read data
     - repair's choice
     - ``buf_1`` made ``buf_4``
     - release 2.0's worst path
   * - Hold at the SRAM inputs
     - route-stage margin 0.17 ns
     - and 0.1 ns of uncertainty on the SRAM clock pins
     - 0.083 ns at sign-off, without hold buffers everywhere
   * - Spare sites
     - tried every eighth row
     - every fourth row
     - five rows between the background line buffer and its table

Result
^^^^^^

Run mvr5-pass-2 built the derivative on the frozen outline (commit c9fc8fe)
and signed it off in one whole run of ``signoff/mvr5.toml``: SIGNOFF PASS,
29 checks passed, with frozen, rebuilt, levels and faults having nothing to
judge and record writing the level's first figures. The limits carry no
outline goal yet. The own checks passed on the same layout
(``make mvr5-checks``).

=================================  ==================  ====================
Figure                             Limit               Run mvr5-pass-2
=================================  ==================  ====================
Setup, func, slow corner           >= 0                +0.713 ns
Setup, shift, slow corner          >= 0                +15.115 ns
Hold, func and shift, fast corner  >= 0                +0.087 ns, into an
                                                       SRAM
Line time                          <= 1,250 cycles     1,234
Core-clock insertion, slow, fast   <= 3.0 ns           1.93, 0.85 ns
Core-clock skew, slow, fast        <= 0.6 ns           0.33, 0.16 ns
Drop at 1.25 x peak, VDD, VSS      <= 2%               0.41, 0.61%
Metal1 at 1.25 x peak              <= 0.63 mA/um       0.491 mA/um (VSS)
Worst tap at 1.25 x peak           <= 35 mA            26.3 mA
Current a rail at 1.25 x peak                          101.3 mA
Register to nearest spare cluster  <= 250 um           240.4 um
Cells after layout                 <= 73,000           50,670
DRC markers, LVS                   0, clean            0, clean
=================================  ==================  ====================

The worst hold is the video clock's write address into the foreground odd
line buffer, 0.087 ns at the fast corner, above release 2.0's 0.083. The
workload's power is 97.3 mW against 80.6 for four lanes. The run took 2,232
s and 15.77 GiB at its peak. The filled hand-off, its views and the release
run are in the release notes, section "Release 3.0" (runs mvr5-fill-1 and
release-3.0).

Release 4.0: the four-view block at lower power
-----------------------------------------------

Release 4.0 is the four-view block's next tape-out, rebuilt for lower power.
It keeps release 2.1's function (revision 2, IDENT 0x4D24) and drops into
the chip in place of release 2.1, with release 2.0's outline, ports, pin
order, taps and grid. The specification's target is the power on the
workload's busiest line, the figure that sized the grid: at most 72.5 mW at
the typical corner, against release 2.1's 80.57 mW. Every other limit of
release 2.1 holds. ``make mvr4-src`` applies release 2.1's patches to a copy
of the sources and then ``mvr4/rtl.patch``, and ``make mvr4`` runs the flow
on that copy in ``build/mvr4/flow``. Each flow difference is a setting of
that build whose default is release 2.0's value, so releases 1.0 to 3.0 do
not move.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Power counts only inside the bench's window, one line with every lane busy
and view ready high. Gating a stalled lane or an idle reader saves power
between lines but nothing in this figure. Sign-off's per-instance power of
release 2.1 in that window splits as follows (run power-1):

=====================  ========  ======================================
Kind                   mW        Where
=====================  ========  ======================================
SRAM macros            35.46     14.30 line reader, 5.0 to 5.5 a lane
Registers              26.70     5.4 to 5.9 a lane, 2.40 line reader
Clock-tree buffers     12.59     2.1 to 2.5 a lane, 1.23 trunk
Combinational cells    4.93
Hold delay cells       0.55
Spare cells            0.32      and 0.50 in the buffers of their clocks
Clock gates            0.03
Total                  80.57
=====================  ========  ======================================

The macros' power is accesses that the line needs. Both streams read the
line buffers and both table ports every cycle, and each window is written
once a landing and read once an output. The registers are where the power
can fall: 984 bits are clocked in the window without changing and 2,675
more change on fewer than one clock in sixteen, because synthesis here keeps
every register with an enable as a multiplexer loop on a free clock.

Budget
^^^^^^

The 8.1 mW come from gating the groups that hold. A gate and its enable cost
about what a few register clock pins cost, so only wide groups with one
enable get a gate. The gains below are estimates from run power-1: the
register power of each group, less what stays while its gate is open, plus
the share of its lane's leaf buffers that would stop behind the gate, less
the gates themselves. Sign-off's run on the routed layout gives the real
figure.

=====================================  =====  ===========  ==========
Change                                 Bits   Now (mW)     Gain (mW)
=====================================  =====  ===========  ==========
Valid maps gated by row of 16          2,048  7.87         7.5
Queue entries 1 to 4 gated by write    416    2.00         2.2
Core control copies and counters       202    1.03         0.9
Lane pass settings                     84     0.41         0.3
Total                                                      10.9
=====================================  =====  ===========  ==========

A valid-map bit is set once and cleared once a line, so a row of 16 is open
on about one cycle in eight, and its 16 leaves' worth of clock buffers
(about 2.4 mW over the eight maps, an estimate from the lanes' share of
leaves) mostly stop. The 128 row gates cost about 0.6 mW back. The 2.8 mW
above the target are kept for the enables, the deeper trees behind the
gates and the error of these estimates. The hold delay cells (0.55 mW) and
sizing would give little, and no margin below release 2.1's is spent on
them.

Clock gates
^^^^^^^^^^^

Every gate comes through the clock-gate wrapper, whose test enable is
``scan_en``, so every gate is open while the chains shift. Synthesis keeps
registers one to one with the RTL and then infers no gate, which is why the
RTL places them. The RTL was frozen at commit 6bd627a.

==========================  =====  =================================  =====
Group                       Bits   Gate opens when                    Gates
==========================  =====  =================================  =====
Valid map rows, 16 a map    2,048  a slot of the row is set or        128
                                   cleared
Output queue entries        520    the entry is written               20
Lane pass settings          84     a pass starts                      4
Core control settings copy  104    the synchronized load              1
Line, frame, overrun counts 42     a line is rendered                 1
Counter snapshot            32     the synchronized status request    1
==========================  =====  =================================  =====

Each gated register has an asynchronous reset or none, so no enable needs a
reset term. Every enable is built from registers that the reset sets, which
the four-state reset check now samples in every gate. The SRAM pin registers,
which take the reset synchronously, stay ungated on their macro's clock
(K3), among them the table write address and data, whose 0.13 mW are not
saved. The settings copy and the snapshot keep their load condition in their
own data path as well as in the gate, so their crossings stay qualified by
the synchronized handshake. OVERRUN_COUNT keeps its hold at 0xFFFF in its
own logic, and FRAME_COUNT still wraps (K1). No SRAM port was enabled
without an access, so no enable changed (K2). The line time stays 1,234
core cycles and every cycle at the ports is release 2.1's.

A lane's queue entries take its gated lane clock through gates of their own,
so a lane's clock now passes two gates to reach a queue entry or a map row.
The tree builder balances these against the lane's ungated registers, and
the core clock's insertion and skew stay inside the specification's limits
(run mvr4-pass-2).

Spares and flow settings
^^^^^^^^^^^^^^^^^^^^^^^^

A register behind a group's gate has no multiplexer of its own. A fix that
gives some of a group's bits another load condition would need a MUX2 for
each bit and their clock pins moved to a free clock, or a clock gate whose
enable the fix builds from spare logic. The widest groups (a 26-bit queue
entry, a 16-bit map row) are beyond the cluster's two MUX2, so each cluster
of ``mvr4/spares.toml`` gains one ``sg13g2_slgcp_1`` with its clock pin
tied low until a fix joins it to a clock leaf's free load. The clusters
keep release 2.0's other cells, and the spare check holds release 2.0's
rules and the SRAM leaf rule.

Release 4.0's build differs from release 2.0's in three settings of
``mvr4/mvr4.mk``, each off by default: ``SPARE_SETTINGS`` names the mix
above, ``FLOW_SRAM_LEAF_ALONE = 1`` gives each SRAM clock pin a leaf of its
own (J1), and ``FLOW_SRAM_HOLD_GUARD = 0.1`` gives the SRAM inputs 0.1 ns
more hold in the repair on the global routes. The last came from run
mvr4-pass-1, where detailed routing left 0.031 ns into the foreground
table's address.

Result
^^^^^^

Run mvr4-pass-2 (commit 81fa297) signed release 4.0 off: SIGNOFF PASS with
30 checks, the power goal judged and the frozen ports, pins and outline of
release 2.0 kept. The busiest line takes 67.38 mW, 13.19 mW under release
2.1 and 5.12 mW under the target. The budget's estimate was 10.9 mW, and
the clock buffers behind the new gates gave more than it allowed for.

============================  ==============  ==============
Figure                        Limit           Run mvr4-pass-2
============================  ==============  ==============
Power, busiest line           <= 72.5 mW      67.378 mW
Setup, func, slow             >= +0.35 ns     +0.568 ns
Hold, fast                    >= 0            +0.132 ns
SRAM-input hold, fast         >= 0.083 ns     +0.194 ns
Core clock insertion, slow    <= 3.0 ns       1.998 ns
Core clock skew, slow / fast  <= 0.6 ns       0.346 / 0.156 ns
Drop at 1.25 x peak           <= 2%           0.347 / 0.378%
Standard cells (synthesis)    about 31,000    26,977
============================  ==============  ==============
