Interface specification
=======================

nemesia-mvr takes a two-layer depth video on the video clock and sends one
rendered view stream per lane on the core clock. A register ring on its own
clock sets the lanes, the depth tables and the border color. This document
gives everything that is visible at the ports and in the registers. It is the
reference for the testbench and for the reference model in ``model/``.

The number of lanes is the top parameter ``NUM_LANES``. Releases 1.0 to 2.1
have 4 lanes, and release 3.0, the five-view derivative, has 5 (see the
plan). All counts below follow it. In release 3.0 lane 4's OFFSET, SHIFT and
ENABLE sit at 0x220 to 0x222 and its stream is view_*[4]. Every other rule
holds as written, the line time and the port timing included, since all
lanes render from the one stored line.

Revisions
---------

Three revisions of the block exist, and a host tells them apart by IDENT[7:4].

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Revision
     - Release
     - IDENT
     - Difference
   * - 0
     - 1.0
     - 0x4D04
     -
   * - 1
     - 1.1, 1.2, 2.0
     - 0x4D14
     - Display blank, CONTROL bit 1 (see Blank under Rendering)
   * - 2
     - 2.1
     - 0x4D24
     - OVERRUN_COUNT saturates, and a saturated count sets "overrun seen" at every copy (see Status)
   * - 2
     - 3.0
     - 0x4D25
     - Revision 2 with five lanes
   * - 2
     - 4.0
     - 0x4D24
     - Revision 2 at lower power, the same function as release 2.1

Everything in this document holds for every revision unless a rule names
one. Ports, timing and the line time are the same in all. Revision 2 keeps
revision 1's blank.

The revision field names the function, not the tape-out. Release 4.0 puts
register groups behind clock gates and changes nothing that a host can see
at the ports or in the registers, so it reads revision 2 like release 2.1, as
releases 1.2 and 2.0 both read revision 1. The chip's own identification
tells the two tape-outs apart.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 115 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - vid_clk
     - in
     - 1
     -
     - Video clock, 74.25 MHz
   * - vid_rst_n
     - in
     - 1
     - async
     - Video reset, active low
   * - ring_clk
     - in
     - 1
     -
     - Ring clock, 25 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring reset, active low
   * - layer_valid
     - in
     - 1
     - vid_clk
     - A pixel is present on layer_data
   * - layer_sof
     - in
     - 1
     - vid_clk
     - First pixel of a frame
   * - layer_eol
     - in
     - 1
     - vid_clk
     - Last pixel of a line
   * - layer_data
     - in
     - 64
     - vid_clk
     - Foreground in [63:32], background in [31:0], each {depth, red, green, blue}
   * - view_valid
     - out
     - NUM_LANES
     - core_clk
     - Lane n presents a pixel
   * - view_ready
     - in
     - NUM_LANES
     - core_clk
     - The interleaver takes lane n's pixel
   * - view_data
     - out
     - 24 x NUM_LANES
     - core_clk
     - Lane n's pixel {red, green, blue} in bits [24n+23:24n]
   * - view_sof
     - out
     - NUM_LANES
     - core_clk
     - First pixel of a frame
   * - view_eol
     - out
     - NUM_LANES
     - core_clk
     - Last pixel of a line
   * - view_reverse
     - out
     - NUM_LANES
     - core_clk
     - Lane n delivers its lines from x = 959 down to x = 0
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - A beat is present on ring_in_data
   * - ring_in_data
     - in
     - 34
     - ring_clk
     - Beat {write, acknowledge, address[15:0], data[15:0]}
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - A beat is present on ring_out_data
   * - ring_out_data
     - out
     - 34
     - ring_clk
     - Beat passed on
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan test, 0 in operation
   * - scan_en
     - in
     - 1
     - shift
     - Scan shift enable
   * - scan_in
     - in
     - 8
     - shift
     - Chain inputs
   * - scan_out
     - out
     - 8
     - shift
     - Chain outputs

All inputs are sampled on the rising edge of their clock. Every output is
driven from a flip-flop of its clock, except the scan outputs, which come from
the last flip-flop of their chain.

Layer input
-----------

A frame is a sequence of lines, and a line is exactly 960 pixels. A pixel is
transferred in every vid_clk cycle with layer_valid high, and gaps with
layer_valid low are allowed anywhere. layer_sof marks the first pixel of a
frame, and layer_eol marks the 960th pixel of every line. There is no ready, so
the block takes every pixel or drops whole lines as described below.

Each layer's 32-bit word is {depth[7:0], red[7:0], green[7:0], blue[7:0]}.
The foreground layer is in front of the background layer wherever both carry a
pixel. A background pixel that lies nearer than the foreground pixel at the
same place is outside this contract, because the foreground always wins.

A line whose layer_eol does not come on its 960th pixel is dropped and not
rendered. If it was the first line of a frame, the next line that ends
correctly opens the frame in its place, so a short or long first line costs
one line and not the frame. A line that starts while the line buffer is still
in use is not stored, and the stored line is rendered again in its place (an
overrun).

The horizontal blanking, from the cycle after layer_eol to the first pixel of
the next line, must be at least 650 video cycles with view_ready held high.
Each cycle in which a lane holds view_ready low can lengthen the pass by one
core cycle, so the blanking in core cycles less 1,000 is the number of core
cycles between one layer_eol and the next in which view_ready may be low on
one lane or more, without an overrun. At the 960x540 timing (2,200 video
cycles a line, 1,240 of them blanking, which is 1,920 core cycles) that is 920
core cycles a line.

The frame height is set by the FRAME_LINES register (540 by default). The
frame is closed after its FRAME_LINES-th line has been rendered, or when the
block takes the next layer_sof, whichever comes first. A line that the core
has taken before the close still goes out, and one that it takes after the
close without layer_sof is ignored. The core takes a line within 100 ns of its
layer_eol, and a repeat once the line buffer is free, so a repeat that waits
for the buffer can fall on either side of the next layer_sof. A frame opens
when the core takes its first line. Every frame boundary therefore leaves a
window for the between-frame work of the next section: at least the time from
layer_sof to the hand-off of that line, about 960 video cycles. A frame with
fewer lines than FRAME_LINES (a FRAME_LINES set too high, a dropped line, or a
stream that stops mid-frame) is closed by the next layer_sof in the same way.

View streams
------------

Every enabled lane sends one 960-pixel line for every line handed to the core,
in its own scan order. A lane whose offset is positive sends x = 959 first and
x = 0 last and holds view_reverse high. A lane whose offset is zero or
negative sends x = 0 first and holds view_reverse low. view_reverse and the
lane's settings change only between frames, when no line is in flight.

A pixel is transferred in every core_clk cycle with both view_valid and
view_ready high. While view_valid is high and view_ready low, view_valid,
view_data, view_sof and view_eol hold. While view_valid is low, view_data,
view_sof and view_eol are don't-care. view_sof is high on the first pixel of the first
line of a frame, and view_eol on the last pixel of every line. A disabled lane
keeps view_valid low. With view_ready held high every lane delivers one pixel
a cycle once its line has started, and delivers the whole line within 1,250
core cycles of the layer_eol that ends the input line (see the plan for the
budget). The one exception is a first line of a frame whose hand-off meets a
table write in flight, which starts up to two core cycles later.

A repeated line keeps the flags of the line it stands for. A skipped first
line of a frame therefore still opens the frame, and its repeat carries
view_sof. A merged repeat carries the first-of-frame flag if either of its
lines had it, so it can open the next frame.

Rendering
---------

The layer tables turn each layer's depth code into a base disparity. A table
word is {empty[15], base[14:0]}, where base is unsigned Q7.8. An empty word
means that the layer has no pixel there, so nothing is written for it.

Lane n has a signed offset o (Q1.7, OFFSET register, -1 to 127/128) and a
signed global shift s (SHIFT register, -64 to +64 pixels). For a pixel of base
disparity b, the lane's local disparity magnitude is

.. math::

   m = \min\left(127,\ \left\lfloor \frac{|o_{int}|\, b_{int} + 2^{14}}{2^{15}} \right\rfloor\right)

where o_int and b_int are the raw register and table integers. This is the
product rounded half away from zero and clamped to 127, so mirrored offsets
give mirrored views. A positive offset moves pixels right by m and a negative
one moves them left.

It is easiest to describe a lane in its scan coordinates. With
r = 1 for a positive offset and r = 0 otherwise, source u (0 to 959) is pixel
x = u when r = 0 and x = 959 - u when r = 1, and the scan shift is
sigma = -s when r = 0 and sigma = s when r = 1. Then, for each layer
separately:

1. Sources are taken in order u = 0, 1, ..., 959. A source whose table word is
   empty is skipped. Otherwise it is written to position w = u - m, replacing
   whatever that position held, but only if sigma <= w <= 959 + sigma.
   Positions outside that range are never displayed, so the write is dropped.
2. Of two sources that land on one position, the later one has the larger
   disparity, so the nearer surface wins without a depth buffer.

Output k (0 to 959, in the lane's scan order) is pixel x = k for r = 0 and
x = 959 - k for r = 1, and shows position w = k + sigma:

1. the foreground pixel at w if one was written,
2. else the background pixel at w if one was written,
3. else the nearest background pixel. The candidates are the last background
   pixel before w (at any distance, from sigma onwards) and the first
   background pixel after w within 64 positions (w + 1 to w + 64). The nearer
   one is taken, and the one before on a tie. A candidate covered by a
   foreground pixel still counts, because its background is known.
4. else the border color (BORDER registers).

This is the warp of the reference documents with the global shift applied at
readout (Real-time depth image based rendering hardware accelerator, section
3, global and local disparity separation), extended with the second layer.

Blank
^^^^^

Revisions 1 and 2 can blank the display. While the settings in use have blank
at 1 and the global enable at 1, every enabled lane sends each line exactly as
it would without blank, but every pixel's color is the border color in use.
The number of pixels, their order, view_reverse, view_sof, view_eol, the
handshake and the line time do not change. A disabled lane still keeps
view_valid low, and with the global enable at 0 nothing is rendered, as
without blank. Blank is a setting, so it is switched only between frames
(see Settings and commit), and a frame is either blanked on every line or on
none. For example, a host that wants a black screen for one frame writes
BORDER_GB and BORDER_R with 0 and CONTROL with 3, commits, and later writes
CONTROL with 1 and commits again.

Control ring
------------

The ring is a chain of blocks that pass beats on every ring_clk cycle. A beat
is 34 bits:

=======  ===========  ==============================================
Bits     Field        Meaning
=======  ===========  ==============================================
33       write        1 for a write, 0 for a read
32       acknowledge  set by the block that served the beat
31:16    address      word address
15:0     data         write data, or read data on the way back
=======  ===========  ==============================================

The block answers to addresses whose bits [15:10] equal those of the
parameter RING_BASE (16'h0400 by default), so it serves 1,024 words. Every
beat that enters at a rising edge leaves at the next one, in order and with
ring_out_valid equal to ring_in_valid. A beat to another block passes
unchanged. A beat to this block is served and leaves with acknowledge set. A
read leaves with the register's value in its data field, and a write with its
data unchanged. A beat that the
block cannot serve leaves with acknowledge clear and has no effect: a write
to a read-only or unused address, a table write while the table queue is
full, a commit while the core is loading settings, and any read of a table
word or an unused address. The host retries a refused write.

While ring_rst_n is low, and at the first two rising edges of ring_clk after
it rises, the ring passes no beat (ring_out_valid is low) and ignores
ring_in_valid. The two edges are the latency of the reset synchronizer, which
releases the node at the second edge. A beat at the third edge is served.

Register map
------------

Offsets are from RING_BASE. Lane registers repeat every four words for lanes
0 to NUM_LANES - 1, and the words of absent lanes are unused.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000-0x0FF
     - FG_TABLE[i]
     - W
     - (SRAM)
     - Foreground table word for depth code i, {empty, base}
   * - 0x100-0x1FF
     - BG_TABLE[i]
     - W
     - (SRAM)
     - Background table word for depth code i
   * - 0x200
     - CONTROL
     - RW
     - 0
     - [0] global enable, [1] blank (revisions 1 and 2)
   * - 0x201
     - COMMIT
     - RW
     - 0
     - Write with [0] = 1 to commit. A write with [0] = 0 is acknowledged and does nothing. Read: [0] commit
       pending, [1] a commit has been made since the ring reset
   * - 0x202
     - BORDER_GB
     - RW
     - 0
     - [15:8] green, [7:0] blue of the border color
   * - 0x203
     - BORDER_R
     - RW
     - 0
     - [7:0] red of the border color
   * - 0x204
     - FRAME_LINES
     - RW
     - 540
     - [9:0] lines in a frame, 1 to 1023 (0 behaves as 1)
   * - 0x208
     - STATUS
     - RW
     - 0
     - [0] overrun seen (write 1 to clear), [1] commit pending, [2] video idle, [6:4] table queue entries
   * - 0x209
     - OVERRUN_COUNT
     - R
     - 0
     - Repeats rendered since the core reset, wrapping. A repeat that no frame renders is not counted. Revision 2:
       holds at 0xFFFF (see Status)
   * - 0x20A
     - FRAME_COUNT
     - R
     - 0
     - Frames started since the core reset, wrapping
   * - 0x20F
     - IDENT
     - R
     - 0x4DRN
     - [15:8] 0x4D, [7:4] revision R, [3:0] NUM_LANES
   * - 0x210 + 4n
     - OFFSET[n]
     - RW
     - 0
     - [7:0] signed view offset, Q1.7
   * - 0x211 + 4n
     - SHIFT[n]
     - RW
     - 0
     - [7:0] signed global shift in pixels. A written value beyond -64 or +64 is stored as -64 or +64, and reads back so
   * - 0x212 + 4n
     - ENABLE[n]
     - RW
     - 0
     - [0] lane enable

Reads of the RW registers return what the host wrote, which is not
necessarily what the core uses. Unused bits read as 0. In revision 0
CONTROL bit 1 is unused: it reads 0 and a write to it has no effect. In
revisions 1 and 2 a read of CONTROL returns bits [1:0] as written.

With the global enable at 0 the core renders nothing. Every line is handed
over and ignored, and no frame opens, so settings loads and table writes are
applied at once.

Settings and commit
^^^^^^^^^^^^^^^^^^^

CONTROL (global enable, and blank from revision 1), BORDER_GB, BORDER_R,
FRAME_LINES and every lane's OFFSET, SHIFT and ENABLE are settings. A write
changes only the ring's working copy. A write of COMMIT copies all of them at
once into the committed copy and sets "commit pending". The core loads the
committed copy as a whole while no frame is open (between the close of one
frame and the first line of the next, or while video is idle) and applies the
settings from the first line of the next frame. A commit made while a frame is
open therefore takes effect at the frame after it ends. "Commit pending"
clears only when the core reports that it applied the copy. A load that meets
the next frame's first line is discarded by the core, "commit pending" stays
set, and the copy is loaded at the next window, so a host that reads "commit
pending" as 0 knows that every later frame uses that commit or a later one.

A commit while another is still pending replaces it, and the core loads
whichever copy is there when it loads. A commit that arrives while the core is
loading is refused. The order of a commit and a load that meet in the same
few cycles is free: the commit then takes effect at that frame or the next,
and never partly.

After a core reset the core has no settings, blank included, and renders
nothing. It loads the committed copy as soon as it can, so a core reset never
brings in settings that were not committed. A ring reset returns the working
copy to the defaults (blank 0) but does not touch the committed copy, which
has no reset because the core may be sampling it when the reset strikes. The
copy is marked as not made instead, and the core never loads a copy that was
not made, so it keeps the settings it has until the host commits again. A
ring reset during a load therefore leaves the core with all the old settings
or all the new ones, never with a mixture such as a new border without its
blank.

Tables
^^^^^^

A table write enters a four-entry queue in the ring domain and is
acknowledged on the ring at once. A table write that finds the queue full is
refused. The core applies queued writes in order while no frame is open, one
at a time. An entry leaves the queue only when the core has written it, so a
core reset loses no acknowledged write; an entry in flight during a core reset
is written again after it. A ring reset empties the queue.

A table read passes with acknowledge clear, because the table is a core-clock
SRAM that cannot answer within one ring cycle. Loading both tables takes 512
beats, and the queue drains at about one entry every seven ring cycles while
the frame is closed (a four-phase handshake through two synchronizers each
way), so a host that retries refused writes loads both tables in about 140 us,
well within the vertical blanking of the 960x540 timing.

Status
^^^^^^

OVERRUN_COUNT and FRAME_COUNT are kept in the core domain. The ring node
copies both through a four-phase handshake that runs all the time while
neither domain is in reset, so a new copy arrives at least every 16 ring
cycles (every 7 at the clocks of this document) and a change is in the copy
within 16 ring cycles. "Overrun seen" is set in the ring domain whenever its
copy of OVERRUN_COUNT changes to a value other than zero. The first copy after
a ring reset is only the reference and sets nothing, so a ring reset alone
never sets "overrun seen", except on a saturated count in revision 2.

In revisions 0 and 1 OVERRUN_COUNT wraps. In revision 2 it counts up to
0xFFFF and then holds 0xFFFF until a core reset returns it to zero, and
FRAME_COUNT still wraps. A count of 0xFFFF means at least 65,535 repeated
lines since the core reset. Every copy that reads 0xFFFF also sets "overrun
seen", except the reference copy after a ring reset. Saturation is therefore
a standing condition: until a core reset (whose zero is in the copy within 16
ring cycles), "overrun seen" is set again at every copy, whether or not lines
are still repeated. A host that clears it reads it set again within 16 ring
cycles with no further overrun, and after a ring reset it is set by the copy
after the reference. Later overruns are not told apart from none.

"Video idle" is high from a video reset until the first frame after it is
taken.

Resets
------

Each reset is asserted asynchronously, active low, and released through a
synchronizer in its own domain. A reset may be asserted for any time, even
less than one cycle of its clock. A reset of one domain does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - vid_rst_n
     - The line being written is lost and is not handed to the core. For the first six vid_clk edges after vid_rst_n
       rises (two of its synchronizer and four while the core's "buffer in use" level settles) the writer takes
       nothing. After that the writer waits for layer_sof. A frame whose layer_sof comes at those six edges is skipped
       whole, with no overrun. Until a frame is taken, a layer_sof that finds the line buffer still in use (the core
       still reads a line from before the reset) is not taken either, and its frame is skipped whole with no overrun,
       so no line from before the reset is ever repeated into a new frame. The core sees "video idle", finishes every
       line that it has taken, closes the frame and may then load settings and apply table writes.
   * - core_rst_n
     - Every lane drops view_valid at once and the running line is abandoned. The core keeps no settings and no
       frame state. After the release it loads the committed settings, applies any queued table writes (an entry in
       flight is written again) and starts rendering at the next line with layer_sof. The table contents are kept.
       OVERRUN_COUNT and FRAME_COUNT return to zero, which in revision 2 ends a saturated count.
   * - ring_rst_n
     - The ring passes no beat. Every register and the table queue return to their defaults. The committed copy
       has no reset. It is marked as not made and is never loaded until the next commit, so the core keeps its
       settings, blank included, until then.

No port accepts a transfer while the logic behind it is in reset. Every
handshake between the domains returns to idle when either side is reset
alone, with no spurious event. An access in the first cycle after a reset
ends behaves as follows: a ring beat at the third ring_clk edge after
ring_rst_n rises, the first after the node's synchronizer has released it, is
served (the two before are not taken), a view_ready in the first core cycle after core_rst_n has no effect
(no lane is valid), and a layer_sof in the first video cycle after vid_rst_n
is ignored together with its frame.

Bring-up
^^^^^^^^

The resets may be released in any order once their clocks run. A host then
brings the block up as follows.

1. Wait three ring_clk cycles after ring_rst_n rises, then write both tables
   (256 words each), retrying any write that comes back with acknowledge
   clear because the queue was full.
2. Write CONTROL with the global enable set, BORDER_GB, BORDER_R,
   FRAME_LINES and each lane's OFFSET, SHIFT and ENABLE, then write COMMIT
   with [0] = 1.
3. Read STATUS until "commit pending" and the table queue entries read 0.
   With no frame open this takes at most 2 us.
4. Start the layer stream with a frame's layer_sof. The first frame that
   starts after step 3 is rendered with these settings and tables. view_ready
   may be held high from the start.

Later changes follow steps 1 to 3 at any time. They take effect at a frame
boundary, as described above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Table write against a running line
     - The write waits in the queue until the frame is closed. A line never reads a table that changes within its
       frame.
   * - Table write against a frame boundary
     - Writes are applied only while no frame is open. The core takes the frame's first line after any write that is
       being applied, at most two core cycles late. Writes still queued then wait for the frame's close. Every frame
       is rendered with one table content.
   * - Commit against a frame start
     - The core loads only while no frame is open. A commit that meets the load takes effect at that frame or the
       next, never partly. Order free.
   * - Ring read of a table address
     - Passes with acknowledge clear and its data unchanged.
   * - Window read and write on one address
     - Cannot occur. The compositor reads a position only after the last source that can write it, and the lane
       pauses the line reader before a write could reach a slot that is still unread.
   * - New line against a running line
     - The new line is not stored. The stored line is rendered again in its place, and OVERRUN_COUNT counts the repeat
       once a frame renders it (in revision 2 up to 0xFFFF). If a second line is skipped before that repeat has been
       handed to the core, the two merge into one repeat and the frame has one line fewer at the output.
   * - layer_sof against "buffer in use" settling after vid_rst_n
     - The frame is skipped whole, as in the reset table.
   * - layer_sof against "buffer in use" before any frame is taken after vid_rst_n
     - The frame is skipped whole with no overrun, as in the reset table.
   * - Load of the committed copy against a frame's first line
     - The core discards the load and "commit pending" stays set. The copy is loaded at the next window.
   * - Host write against the core's use of the settings
     - The core never uses the working copy, only the committed one, so writes take effect at a commit.
   * - Commit of blank while a frame is open
     - The frame keeps the blank it started with. Blank changes from the first line of the next frame.
   * - CONTROL write after a commit
     - Changes the working copy only. A frame after it uses the committed blank until the next COMMIT, even
       when the write comes while the core is loading.
   * - Ring reset against a load of the committed copy
     - The next frame uses all the old settings or all the new ones, blank and border included, never partly.

Scan and test
-------------

In scan test all three clocks run at 25 MHz, test_mode and scan_en are 1, and
every flip-flop is on one of eight chains. Chain 0 holds the ring_clk
flip-flops, chain 1 the vid_clk flip-flops and chains 2 to 7 the core_clk
flip-flops. scan_in[i] feeds chain i and scan_out[i] is its last flip-flop.
test_mode holds every reset synchronizer's output at its reset port and opens
every clock gate while scan_en is 1. Budgets for the scan ports are 10 ns in
and 10 ns out against their chain's clock. In operation test_mode and scan_en
are 0 and scan_out is don't-care.
