Tungurahua-NUC specification
============================

``nuc`` corrects the raw stream of a 256x192 microbolometer for fixed-pattern
noise without a shutter. Each pixel is corrected with a stored offset, a
substrate-coupling term and a gain. The stored offsets are refined from the
scene itself, frame by frame, by an edge-preserving local mean that is allowed
to act only where the scene is still. The block runs at 103 MHz in IHP SG13G2,
holds its offset table in twelve single-port SRAMs and takes its configuration
from the chip's 8-bit register ring.

The ports, registers and the outcome of every race are given in
:doc:`interface`. Chip-level hook-up is in :doc:`integration`, and the findings
of the plan's review are in :doc:`design_review`.

Frame format
------------

A frame is one header beat followed by 192 lines of 64 pixel beats. A beat
carries four pixels, so a line is 256 pixels wide. The header beat has
``s_axis_tuser`` set and carries the substrate temperature in
``s_axis_tdata[15:0]`` (unsigned). Pixel *k* of a pixel beat (k = 0 to 3) is
``s_axis_tdata[48k+47:48k]`` = {coupling, gain, raw}, and pixel *k* of beat *n*
of a line is column 4n+k. ``s_axis_tlast`` marks beat 63 of every line.

The output carries the 192 x 64 corrected beats of the frame and nothing for
the header. Output pixel *k* is ``m_axis_tdata[16k+15:16k]``.
``m_axis_tuser`` is set on beat 0 of line 0 and ``m_axis_tlast`` on beat 63 of
every line.

Throughput and latency
----------------------

The parameter ``LANES`` sets the number of correction lanes, and so the
pixels corrected a cycle. The block is built with one lane: trial placement
gave 34,414 standard cells with one lane and 44,314 with two, and the plan
takes the count nearer 30,000. Beats are accepted only in phase 0 of a
free-running slot of 4 / ``LANES`` cycles, so one lane takes a beat every
four cycles. A full frame at full rate takes 4 x 12,289 cycles for the header
and the pixel beats, plus the flush that writes back the last line's update
(see `Offset table schedule`_), about 49,440 cycles from header to header,
or 0.48 ms at 103 MHz, well inside the 16.7 ms frame period.

The latency of a beat is the number of ``clk`` cycles from the edge at which
it is accepted (``s_axis_tvalid`` and ``s_axis_tready`` high) to the edge at
which the corrected beat is taken at the output (``m_axis_tvalid`` and
``m_axis_tready`` high), with the sink always ready. It is at most 13 cycles,
which one lane meets exactly:

====  =============================================================
Edge  Step
====  =============================================================
0     beat register; bank select and word address requested
1     address and enables registered at the bank tile; pixel 0 selected
2     macro clock edge; coupling partial products
3     read data captured at the macro's pins; coupling sum
4     AND-OR return registered at the lane; raw minus coupling
5     offset subtracted
6     gain partial products
7     product sum
8     round and clamp, pixel 0
9     pixel 1
10    pixel 2
11    pixel 3; beat written into the output FIFO
12    output register loaded, ``m_axis_tvalid`` high
13    transfer with the sink ready
====  =============================================================

With two lanes the pixels of a beat take two cycles and the latency is 11.

The input accepts a beat only when the output FIFO (eight beats) has room for
every beat in flight, so back-pressure at the output stops the input and never
stalls the pipeline.

Arithmetic
----------

All widths are exact. ``>>>`` is an arithmetic shift (floor division by a
power of two).

==================  ===========  ==================================
Quantity            Format       Source
==================  ===========  ==================================
raw                 u16          pixel bits 15:0
gain                u16, Q2.14   pixel bits 31:16
coupling            s16, Q4.12   pixel bits 47:32, per temperature LSB
offset              s16          offset table, in raw LSB
T                   u16          header ``tdata[15:0]``
``T_REF``           u16          register
drift               s17          T - ``T_REF``, held for the frame
==================  ===========  ==================================

Correction of one pixel::

    coupled   = (coupling * drift) >>> 12                      s21
    diff      = raw - offset - coupled                         s21
    product   = diff * gain                                    s37
    rounded   = (product + 8192) >>> 14                        s23
    corrected = min(max(rounded, 0), 65535)                    u16

The largest ``|diff|`` is 622,591, so s21 holds it without overflow.

Offset update
-------------

While line *y* streams, the offsets of line *y* - 1 are updated. The centre
*c* is the corrected value of pixel (*y* - 1, *x*). Its neighbours are the
corrected values of the eight pixels around it in lines *y* - 2, *y* - 1 and
*y*, cut at the frame's edges (a corner pixel has three, an edge pixel five).
All values are those of the current frame. A neighbour *n* takes part when
``|n - c| <= EDGE_THRESHOLD``. With *k* taking part (0 to 8) and *s* their
sum::

    recip[k]  = floor(2^20 / k + 1/2)        k = 1..8       u21
    d         = k * c - s                                    s20
    r         = d * recip[k]                  Q.20           s41
    scaled    = r * UPDATE_RATE               Q.28           s47
    delta     = (scaled + (f << 12)) >>> 28                   s16
    offset'   = min(max(offset + delta, -32768), 32767)

*f* is the 16-bit state of the update LFSR for this pixel (below). Adding
``f << 12`` below the binary point before the floor gives stochastic rounding:
the expected value of *delta* is exactly ``r * UPDATE_RATE / 2^28``, so small
residuals still move the offset on average and the table does not drift on a
flat scene. With *k* = 0 the offset is unchanged.

``UPDATE_RATE`` is six bits wide and the rate is ``UPDATE_RATE / 256``, at most
63/256. It resets to 0x08, a rate of 8/256 (0x10 in release 1.1). The largest gain is 65535/16384, so rate times gain stays below 0.985.
The update must keep rate times gain below 1 for any subset of neighbours: a
pattern whose columns alternate in sign is a mean-of-neighbours eigenvector
with eigenvalue down to -1, and its amplitude is multiplied each frame by
1 - rate x gain x (1 - eigenvalue), which must stay above -1. The register's
width enforces the bound, so no setting diverges.

Update LFSR
~~~~~~~~~~~

A 16-bit Galois LFSR with feedback mask ``0xB400`` (x^16 + x^14 + x^13 + x^11
+ 1) steps as ``s' = (s >> 1) ^ (s[0] ? 16'hB400 : 0)``. It is loaded with
``16'hACE1`` while ``rst_n`` is low and is never reloaded after that. In every
frame whose configuration has ``UPDATE_EN`` set, it steps once for each pixel
of the frame in raster order (line 0 to 191, column 0 to 255), whatever the
motion gate says, and pixel *p* of that order uses the state after its own
step. Frames with ``UPDATE_EN`` clear do not step it.

Write-back
~~~~~~~~~~

The four updated offsets of beat *n* of line *y* - 1 are written back as one
word to the address they were read from, only when ``UPDATE_EN`` is set and
the motion gate of their 8x8 block is open (a beat lies inside one block).
A closed gate leaves the word as it was. Offsets read for frame *f* are
therefore those written back during frame *f* - 1 or by the ring.

Motion gate
-----------

The frame is cut into 8x8 blocks, 32 across and 24 down. For each block the
sum of the 64 corrected pixels gives its mean, ``sum >> 6`` (u16). When the
eighth line of a block row has been corrected, each of its 32 means is
compared with the block's mean from the previous frame and replaces it. The
block's motion flag for this frame is set when ``|mean - previous mean| >
MOTION_THRESHOLD``.

The gate of a block in frame *f* is open when ``MOTION_BYPASS`` is set, or
when the frames *f* - 1 and *f* - 2 were both processed with ``UPDATE_EN``
set (the motion macro was maintained through both) and the flag of the block
from frame *f* - 1 is clear. The count of maintained frames is cleared by
``rst_n``, by a frame with ``UPDATE_EN`` clear and by a memory BIST, and
counts frames up to two. Hence the first two frames after any of these have
no open gate unless ``MOTION_BYPASS`` is set.

The 32 block sums rotate by one at every block end, so that block 0 is at the
head when a line starts. They and the block's mean change only at a block
end, at most one cycle in four, so they take a clock of their own, gated by
the block end.

Offset table
------------

The table holds one s16 offset per pixel, 49,152 in all, in twelve
1024 x 64 banks. Bank *b* holds lines 16b to 16b + 15. The word address within
the bank is ``(line mod 16) * 64 + beat`` and pixel *k* of the beat is bits
16k+15:16k. The table is not cleared by any reset. It is written by the
update, by the ring (single offsets and a fill of the whole table) and by the
memory BIST, which leaves every offset at 0.

Offset table schedule
~~~~~~~~~~~~~~~~~~~~~

While line *y* streams, its bank is read once a beat, in the slot phase of
the beat's acceptance, and line *y* - 1 is written back once a beat in the
other phase, so a read and a write never meet at one port. The write-back of
beat *n* of line *y* - 1 needs column 4n+4 of line *y*, and so waits for the
correction of beat *n* + 1 (beat 63 waits for beat 63). The bank holding the
write-back line and the bank holding the read line are both enabled while
either needs its port, so after each bank boundary two banks run.

The write of beat *n* reaches the bank 19 cycles after the read of beat
*n* + 1 (8 cycles of correction up to column 4n+4, 9 in the update path and 2
in the write-back queue), and beat 63 is written 23 cycles after the read of
beat 63 (21 with two lanes). About ten words of each line are therefore written while the next
line streams, far fewer than the 64 words between the two halves of the
offset hold, so their addresses never meet.

After the last beat of line 191 the input is held off while the flush writes
back line 191 (neighbours cut at the bottom edge). The engine is idle again
282 cycles after the last beat was accepted (about 150 with two lanes), so
the flush is a small part of the frame. A waiting header is accepted 284
cycles after the last beat. In a frame with ``UPDATE_EN`` clear the flush has
no write-back, and a waiting header is accepted 16 cycles after the last beat.

Line buffers
~~~~~~~~~~~~

Two two-port 256 x 32 macros hold, for even and for odd columns, the corrected
pixels of lines *y* - 1 and *y* - 2 as one 32-bit word a column. A third holds
the offset words of line *y* - 1 from their read to their write-back, ping-pong
by line parity.

The line buffers and the update units run on the update clock gate, and the
motion macro on a gate of its own with the same enable, so the three
line-buffer macros and the motion macro are clocked together. With one lane
their clocks run only:

- in a frame with ``UPDATE_EN`` set, from the edge after the one that accepts
  the header until the flush is done, at the latest through the 283rd edge
  after the one that accepts the frame's last beat,
- in a frame with ``UPDATE_EN`` clear, at the edge after the one that accepts
  the header and at the 13th and 14th edges after the one that accepts the
  last beat, so that the update path sees the frame start and answers the
  flush,
- in the memory BIST, from the second edge of its last group through the edge
  after the first one at which ``test_bist_en`` is low, so from the 122,978th
  edge after the first at which ``test_bist_en`` is high, the engine is idle
  and ``s_axis_tready`` is low (122,930th in ``nuc_compact``),
- through a core reset, until its release has passed the reset synchronizer.

They are stopped between frames, during table operations and while the BIST
tests the offset banks. Their ports are read or written only in a frame with
``UPDATE_EN`` set, through its flush, and by the BIST.

Configuration
-------------

Registers are written through the ring into a staged set in the ``ring_clk``
domain. A write to a register's last byte commits: it sets a pending bit, and
whenever the transfer handshake is idle and the bit is set, the whole staged
set is copied across to ``clk`` and the bit is cleared. A commit during a
transfer leaves the bit set, so another transfer follows. A transfer also
follows the release of either reset. The engine loads the transferred set as
its active configuration when it accepts the next header, so a frame is always
processed with one whole set.

The core's status (``STATUS`` bits 4 to 7, the BIST result and the frame
count) reaches the ring domain through a free-running four-phase handshake of
its own. The core takes a snapshot at the edge at which it raises the request.
The request passes a two-stage synchronizer into the ``ring_clk`` domain, which
loads the snapshot into its copy at the next edge, the third ``ring_clk`` edge
after the snapshot, and returns the acknowledge through a two-stage
synchronizer into ``clk``. The core then lowers the request, the ring side
lowers the acknowledge in turn, and the core takes the next snapshot as it
raises the request again. One round takes at most six ``ring_clk`` and six
``clk`` cycles.

A change of the status at a ``clk`` edge is therefore in the copy at the third
``ring_clk`` edge after it at the earliest. The node takes the data of a read
at the edge that samples the packet's third byte, so a read shows the change
only if that edge is the fourth after the change or a later one. At the latest
the change goes into the next snapshot and is loaded three ``ring_clk`` edges
after it, within nine ``ring_clk`` and six ``clk`` cycles of the change. With
``clk`` at 103 MHz or faster that is no later than the eleventh ``ring_clk``
edge, so every read whose data is taken at the twelfth edge after the change
or a later one shows it.

The configuration transfer runs the same four-phase round in the other
direction, so its round also takes at most six ``ring_clk`` and six ``clk``
cycles. A commit writes its value into the staged set at the edge that samples
its status byte, and the pending bit is set at the next edge. The ring side
captures the staged set at the edge at which it raises the request, and the
core loads that set at the third ``clk`` edge after it. With the handshake
idle, the transfer that carries the commit starts at the second ``ring_clk``
edge after the commit's. In the worst case a transfer starts at the commit's
own edge and captures the set as it was before the commit, and the next one
starts when that round ends, within six ``ring_clk`` and six ``clk`` cycles.
The core therefore holds the committed set within six ``ring_clk`` and nine
``clk`` cycles of the edge that samples the commit's status byte (327 ns at
103 MHz, 315 ns at 120 MHz), and every header accepted after that uses it.

Table operations
~~~~~~~~~~~~~~~~

A table read, a table write and a fill are requested from the ring domain and
carried out only between frames. A request waits while a frame is in progress
and holds the input off from the moment it starts until it is done. A fill
writes one bank at a time, a word a cycle (12,288 cycles), so no table
operation draws more macro power than a full-load frame. While ``test_bist_en`` is high no table
operation starts.

A beat that waits at the input through a fill, a header or any other, is
accepted in the first input slot whose edge is at least the second after the
edge that writes the fill's last word (word 1,023 of bank 11, or word 2,047 of
bank 5 in ``nuc_compact``).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain.
Both are asynchronous and active low, and each flop takes only a reset
synchronized to its own clock. Each reset's assertion acts at once in its own
domain, except at the macros. Where it acts in the other domain, it is
synchronized there on both edges and applied as a synchronous clear.

A macro's pins, its clock among them, change only at an edge of that clock,
also when a reset asserts. The registers that drive a macro's pins have no
reset. The enables of the gates on the macro clocks take the core reset
through a second two-stage synchronizer, so that it asserts as well as
releases at ``clk`` edges, and they keep every macro clock running from the
fifth ``clk`` edge after ``rst_n`` falls at the latest. No request is made in
reset, so each of these registers loads an idle access at that edge, well
inside the minimum reset length. A core reset clears the bank request's
selects and its read and write flags but not its address, data and mask, so a
table write that the reset cuts reaches its bank whole or not at all.

``rst_n`` alone (core reset):
 - clears the pipeline, the output FIFO and every handshake end in the
   ``clk`` domain, ``m_axis_tvalid`` falls at once and nothing in flight is
   delivered;
 - holds ``s_axis_tready`` low until the first configuration transfer after
   the release has landed, which needs ``ring_clk`` running and ``ring_rst_n``
   released;
 - clears the motion count and reloads the LFSR, and keeps the offset table;
 - in the ring domain, abandons a pending table operation, makes the node
   answer table requests and commits with status BUSY while the core is in
   reset, and starts a configuration transfer of the whole staged set once the
   release is seen.

``ring_rst_n`` alone (ring reset):
 - returns every ring register to its reset value and clears the ring node's
   packet state and outputs;
 - leaves the core running on its active configuration; the core-side ends of
   the handshakes are cleared synchronously, and a table operation that has
   started in the core finishes, with its answer dropped, as does a request
   that waits in the core for the end of a frame, after that frame;
 - starts a transfer of the reset values once released, which the core loads
   at its next header, so the engine again runs on what the ring reads back.

The minimum length of either reset is 160 ns (four ``ring_clk`` cycles) with
both clocks running. It covers the two-stage synchronizer of the other domain
plus one cycle. The two resets may overlap in any way.

The inner valid flags of the correction lanes (``valid_select`` to
``valid_product``) and the read flags and bank selects of the offset
network's read pipeline (``read_tile`` to ``read_capture``, ``select_tile`` to
``select_capture``) have a reset, but do not need it. Each is loaded from a
flop that ``rst_n`` clears (``pixel_valid`` of the input and ``request_read``
of the sequencer at the head), and each drives only flops that the reset holds.
Both units run on the lane clock gate, whose enable flop in the sequencer is
set asynchronously by the core reset, so the gate is open for the whole reset.
The flags therefore load zeros at the first or second rising edge of ``clk``
after the assertion, and a reset of 160 ns has at least 16 such edges. Any
start state, random or left by traffic, is gone before the release, and a lost
reset on one of these flops cannot be seen at the ports.

Malformed streams
-----------------

The engine trusts its own line and beat counters. A frame always produces
exactly 192 x 64 output beats, and the stream's flags are only checked.

======================================  =========================================
Input                                   Outcome
======================================  =========================================
pixel beat before any header            accepted and dropped, ``ERR_STRAY`` set
``tuser`` on a beat inside a frame      taken as a pixel beat, ``ERR_HEADER`` set
``tlast`` missing or misplaced          beat taken by position, ``ERR_LINE`` set
``tlast`` on a header beat              flag ignored, no error bit set
more than 192 lines                     extra beats dropped as strays
======================================  =========================================

The error bits are sticky until ``rst_n``.

Modes
-----

=======  ================  ===============================================
Mode     Clocks            Use
=======  ================  ===============================================
func     ``clk``, ring     normal operation, ``test_*`` inputs low
bist     ``clk``, ring     ``test_bist_en`` high, March C- on all 16 macros
shift    ``clk`` 40 ns     ``test_mode`` high, scan shift and capture
=======  ================  ===============================================

Memory BIST
~~~~~~~~~~~

While ``test_bist_en`` is high the input is held off and no table operation
starts. The BIST starts when the engine is idle between frames with
``s_axis_tready`` low, since an edge with an open input slot can take a
header. It tests seven groups in turn: banks 0 and 1, 2 and 3, and so on to 10
and 11, then the three line-buffer macros with the motion macro. Each group
runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with
all-zero and all-one words through the macros' BIST ports. Each macro's read
data is compared next to it and a mismatch sets that macro's sticky fail bit.
Each macro takes its BIST enable (``A_BIST_EN``, and ``B_BIST_EN`` of a
two-port macro) from a register beside it on the macro's own clock, so the
enable changes only at an edge of that clock, also in a core reset. It rises
at the first edge of the macro's clock in its group and falls at an edge of it
when the group or the BIST ends, so no macro is switched between its ports
while its clock is stopped. The BIST port's memory, write and read enables are
low whenever its BIST enable is low. ``test_bist_done`` rises when the last group is done,
and ``test_bist_fail`` rises with it if any fail bit is set. Neither is high
before that cycle. Both stay until ``test_bist_en`` falls and are low from the
second rising edge of ``clk`` after it. A fail bit stays readable on the ring
until its group's turn in the next BIST, which clears it, or until ``rst_n``,
which clears all of them. A ring reset alone leaves them. A BIST clears the
motion count. A core reset stops a running BIST. With ``test_bist_en`` still
high, the BIST starts again from the beginning once the release has passed the
reset synchronizer, and ``test_bist_done`` rises a whole BIST later.

The BIST issues one operation every other cycle, so a pair of banks draws
the access power of one bank at full rate, which stays below the macro power
of a full-load frame with one lane. Each group takes 20,496 cycles: 8 to
settle its clock gates (the fail bits of the group are cleared in the
seventh), 10,240 operations over 20,480 cycles and 8 to drain the compare
pipeline. ``test_bist_done`` therefore rises at the 143,472nd rising edge of
``clk`` after the first edge at which ``test_bist_en`` is high, the engine is
idle and ``s_axis_tready`` is low, so it is first high in the 143,473rd cycle
counted from that edge. March C- ends by writing
and reading zeros, so after a passing BIST every offset of the table reads 0.

Test mode
~~~~~~~~~

With ``test_mode`` high the ring domain is clocked from ``clk`` through a clock
mux, and every reset synchronizer passes its reset pin straight through, so
scan shift has one clock and the chains never reset themselves. Clock gates
take ``test_scan_en`` on their test enable. Eight scan chains run from
``test_scan_in[i]`` to ``test_scan_out[i]``.

Speed grades
------------

The block is offered in two grades of the core clock, laid out once to the
faster one. Both are signed off on the same routed layout:

==========================  ===============  ===============
Item                        103 MHz grade    120 MHz grade
==========================  ===============  ===============
``clk`` period, slow        9.708 ns         8.333 ns
Pixel stream budget         3.9 ns           3.35 ns
Corrected stream budget     4.9 ns           4.21 ns
Ring port budget            18 ns            18 ns
Clock crossing bound        9.708 ns         8.333 ns
==========================  ===============  ===============

Both grades time ``func`` and ``bist`` at the slow corner (1.08 V, 125 C) and
hold at the fast corner. The setup uncertainty is 0.3 ns on ``clk`` and 1 ns
on ``ring_clk``, and the hold uncertainty 50 ps. Scan shift and the ring clock
run at 25 MHz at either grade, and the ring clock stays asynchronous to
``clk``.

The faster grade keeps the base grade's share of the period at each stream
port: 3.9 / 9.708 of 8.333 ns is 3.348 ns and 4.9 / 9.708 of it is 4.206 ns,
rounded up to 3.35 ns and 4.21 ns. A path to or from a stream port therefore
loses less than a register-to-register path at the faster grade (0.825 ns and
0.685 ns against 1.375 ns). A synchronizer or handshake path between the two
clock domains is bounded by one core period, and so are the resets from their
ports.

Every other requirement holds at both grades: latency at most 13 cycles, frame
time at most 49,500 cycles, at least 90% of the flops behind clock gates, idle
standard-cell power at most 15% of full load, partial-load total power at most
60% of full load, static drop within 1.6% per rail at 1.25 times full-load
power, and clock-path slew at most 0.38 ns. Power is taken from the same bench
windows, clocked at the grade's period. The constraints read the grade from
``NUC_GRADE`` (103 or 120).

Floorplan
---------

The block is an L of 3770.88 x 2513.70 um less a notch of 1885.44 x 1005.48 um
at the lower right. The top bar holds the twelve offset banks in three rows of
four, right-aligned. Row 0 faces down into the bottom channel, and rows 1 and 2
face each other across the middle channel, where the bank tiles sit under
their macros' pins. A logic column at the left end of the top bar carries the
bank buses and holds the ring node and the memory test under the top-edge
pins, in an exclusive region. The short leg holds the input stage and the
correction lane beside the pixel pins on the notch, the line buffers and the
motion macro on its edges, the update units between them and the output stage
at the left edge. The clock root and the top-level clock gates stand at the
inner corner.

Clock tree
~~~~~~~~~~

One tree from ``clk`` clocks every register, within a skew bound of 0.15 ns,
and the ring node's registers hang behind the ring clock mux. The SRAMs are
not on it. A macro's inputs ask for 0.30 to 0.38 ns of hold at the fast
corner, while its access registers launch about 0.15 ns after their clock, and
its read data leaves 2.7 ns or more after its own clock. Both sides gain when
the macro's clock leads its registers'. Each SRAM is therefore clocked through
a copy of the clock gate above its registers, with the same enable and test
enable, which stands beside that gate and hangs from a trunk of its own off
the ``clk`` port. The tree builder buffers the trunk, and a buffer at the copy
and one at the macro carry the clock across, with a repeater in between where
the way is longer than 1.5 mm. The register tree starts behind a chain of ten
buffers at the port, which delays every register alike. The lead of every
SRAM lies inside the window that SRAM clock lead derives (at the fast corner
0.504 ns or more on the release 1.6 layout, with the registers' early arrival
against the macro's late one), and no SRAM input needs a hold buffer for the
macro's hold time.

Clock slew
~~~~~~~~~~

The constraints hold the slew at every pin of the clock network to 0.38 ns,
in every mode and at every corner (``set_max_transition -clock_path``). That is
the least input slew for which any cell on the clocks is characterized:

=======================================  ========  ========  ========
Clock pins                               slow      typ       fast
=======================================  ========  ========  ========
SRAM ``A_CLK``, ``B_CLK``, BIST clocks   0.595 ns  0.476 ns  0.380 ns
flops, clock gates, latch, buffers, mux  2.507 ns  2.507 ns  2.507 ns
=======================================  ========  ========  ========

The SRAM figures are the ``max_transition`` of the macros' clock pins in the
Liberty views of all three macro types, which is also the last slew index of
their clock tables. For ``sg13g2_sdfrbpq``, ``sg13g2_slgcp_1``,
``sg13g2_dllrq_1``, the buffers and ``sg13g2_mux2`` the figure is the last
slew index of the tables on their clock inputs, equal to their
``max_transition``. One figure serves every corner, so it is the SRAMs' limit
at the fast corner, with no further margin. The tree is slowest at the slow
corner, where the SRAMs allow 0.595 ns, so the figure keeps a third of that in
hand there.

The timer reads a slew at an SRAM pin in the SRAMs' own measure (30% to 70%
with a derate of 0.5), which for the same edge is 4/3 of the standard cells'
20% to 80% slew, and each pin is compared in its own library's measure. The
tree builder aims at the limit, and ``make clock-slew`` measures every pin of
the clock network on the final layout, at each corner and in each mode.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM is clocked from the SRAM trunk (``clkbuf_sram_root`` on the
``clk`` port, net ``clknet_sram_root``), through a copy of its registers'
clock gate (``clkgate_sram_N``, an ``sg13g2_slgcp_1``) and two or more
``sg13g2_buf_8``. The registers are clocked from the register tree, which
starts behind ``REGISTER_ROOT_BUFFERS`` (ten) ``sg13g2_buf_2`` at the same
port (``flow/config.mk``, ``flow/clock_tree.tcl``). The chain delays every
register alike, by 1.11 to 1.23 ns at the slow corner and 0.47 to 0.52 ns at
fast (early to late, at the output of ``clkbuf_register_root_9``, on the
release 1.4 layout with the flow's parasitics). The trunk is built on its own
without balancing it against the register tree
(``tools/clock_tree_build.tcl``). On the release 1.4 layout it reaches the
macro clock pins at 1.36 to 1.90 ns at the slow corner, while the registers'
mean clock arrival is 3.33 ns. Every macro's clock therefore arrives ahead of
the clocks of its registers, and we call that margin the lead of the macro.

The lead of a macro at a corner is the mean clock arrival of its registers
less the clock arrival at its clock pins. Its registers are every register
whose output reaches one of its inputs (address, data, bit mask, enables,
BIST inputs) through combinational cells alone, and every register that
takes its read data (``A_DOUT``, ``B_DOUT``) the same way. A walk stops at
registers, ports, other macros and any cell on the clock network, so a
clock gate is never a register. We take both arrivals from the ``clk`` port
with the constraints' derates on the whole clock path. The register tree and
the SRAM trunk part at the port, so reconvergence pessimism removes nothing,
and sign-off times each path with these arrivals. Two figures follow:

- the low lead, the registers' mean early arrival (x0.95) less the macro's
  late arrival (x1.05), which the lower bounds hold,
- the high lead, the registers' mean late arrival less the macro's early
  arrival, which the upper bounds hold.

A path starts or ends at one register, not at the mean. Each bound therefore
also carries the spread, the farthest that any register of the set lies from
the set's mean (early below, or late above). We allow 0.10, 0.08 and 0.06 ns
at the slow, typical and fast corners. The worst spreads measured on the
release 1.6 layout are 0.075, 0.044 and 0.029 ns. No register of the memory
test's state belongs to a set, since each macro's BIST enable is a register
beside it. The SRAM
hold tables are taken for clock slews up to 0.10 ns at the macro pins, where
the layout has 0.059, 0.038 and 0.026 ns at most. ``make sram-lead`` holds
both figures as limits besides the window.

Besides the bounds below, the macros limit their clock only by a minimum
pulse width of 0.4 ns high and low on every clock pin at the slow corner
(Liberty ``min_pulse_width``, 0.21 and 0.12 ns at typical and fast), against
4.17 ns at 120 MHz, which the sign-off pulse-width check covers.

Window
^^^^^^

The window is the tightest of five bounds at each corner, rounded inwards to
10 ps, so a lower bound is rounded up and an upper bound down. The read
setup, the input setup and the clock-gate enable depend on the period, so
the base grade differs only where one of them binds.

=========  ======  ===========  ===========  ============  ============
Macro      Corner  Lower (ns)   Upper 120    Upper 103     Binding upper
=========  ======  ===========  ===========  ============  ============
1024x64    slow    0.91         3.17         4.55          input setup
1024x64    typ     0.60         4.01         4.01          read hold
1024x64    fast    0.42         2.43         2.43          read hold
1024x16    slow    0.75         5.75         6.63          input setup, read hold at 103
1024x16    typ     0.53         3.92         3.92          read hold
1024x16    fast    0.40         2.38         2.38          read hold
2P 256x32  slow    0.89         4.77         4.86          input setup, read hold at 103
2P 256x32  typ     0.54         2.77         2.77          read hold
2P 256x32  fast    0.40         1.70         1.70          read hold
=========  ======  ===========  ===========  ============  ============

The input hold sets the lower bound at every corner, the slow one included.
The five bounds before rounding (ns; the second figure of a pair is the
103 MHz grade):

=========  ======  ==============  ==========  =============  =============  ==========
Macro      Corner  Read setup      Input hold  Input setup    Gate enable    Read hold
=========  ======  ==============  ==========  =============  =============  ==========
1024x64    slow    0.332, -1.043   0.910       3.178, 4.553   4.189, 5.564   6.787
1024x16    slow    0.166, -1.209   0.746       5.759, 7.134   6.619, 7.994   6.636
2P 256x32  slow    -1.778, -3.153  0.882       4.779, 6.154   6.171, 7.546   4.869
1024x64    typ     -2.948, -4.323  0.596       4.866, 6.241   5.747, 7.122   4.014
1024x16    typ     -3.042, -4.417  0.527       6.436, 7.811   7.127, 8.502   3.928
2P 256x32  typ     -4.320, -5.695  0.533       5.826, 7.201   6.846, 8.221   2.778
1024x64    fast    -4.871, -6.246  0.411       5.871, 7.246   6.638, 8.013   2.433
1024x16    fast    -4.928, -6.303  0.396       6.847, 8.222   7.428, 8.803   2.381
2P 256x32  fast    -5.671, -7.046  0.395       6.457, 7.832   7.257, 8.632   1.707
=========  ======  ==============  ==========  =============  =============  ==========

Liberty figures are read from the macro views ``<macro>_slow_1p08V_125C``,
``_typ_1p20V_25C`` and ``_fast_1p32V_m55C`` and from the standard-cell
libraries ``sg13g2_stdcell_slow_1p08V_125C``, ``_typ_1p20V_25C`` and
``_fast_1p32V_m40C``, interpolated linearly. Layout figures carry the
derates and are extracted with the kit's rules and scaled as sign-off scales
them. They were first measured on the release 1.3 layout in functional
mode. Where a later layout came out beyond one of them, the bounds take a
figure just past the new one, as listed below.

Path figures
^^^^^^^^^^^^

The bounds are computed with these path figures (ns), and the check holds
every layout to them as limits. The read data must also load each macro
output with 0.0035 to 0.020 pF, and the capture wire must stay within
0.001 ns.

=========  ======  ==================  =================  =================
Macro      Corner  Shortest input      Longest input      Gate enable sum
                   (at least)          (at most)          (at most)
=========  ======  ==================  =================  =================
1024x64    slow    0.320               3.781              3.520
1024x16    slow    0.340               1.200              1.090
2P 256x32  slow    0.332               2.180              1.538
1024x64    typ     0.195               2.300              2.060
1024x16    typ     0.210               0.730              0.680
2P 256x32  typ     0.204               1.340              0.961
1024x64    fast    0.130               1.436              1.240
1024x16    fast    0.135               0.460              0.450
2P 256x32  fast    0.136               0.850              0.621
=========  ======  ==================  =================  =================

The 120 MHz layout measured these figures beyond the release 1.3 ones
(ns at slow, typical and fast):

===================  =================  =====================  =====================
Figure               Macro              Release 1.3            120 MHz layout
===================  =================  =====================  =====================
Shortest input path  ``g_bank[1]``      0.353, 0.218, 0.142    0.328, 0.203, 0.135
Shortest input path  motion (1024x16)   0.358, 0.220, 0.144    0.349, 0.216, 0.141
Longest input path   motion (1024x16)   0.918, 0.557, 0.350    1.101, 0.669, 0.422
Gate enable sum      ``g_bank[0]``      2.245, 1.310, 0.797    2.194, 1.319, 0.804
===================  =================  =====================  =====================

The release 1.6 layout measured these beyond them (ns at slow, typical and
fast):

===================  =================  =====================
Figure               Macro              Release 1.6 layout
===================  =================  =====================
Shortest input path  even line buffer   0.333, 0.206, 0.136
Longest input path   odd line buffer    2.173, 1.332, 0.836
Gate enable sum      ``g_bank[3]``      3.511, 2.049, 1.234
Gate enable sum      motion (1024x16)   1.085, 0.673, 0.437
===================  =================  =====================

Read setup (lower bound)
^^^^^^^^^^^^^^^^^^^^^^^^

The read data must reach the capture register (``read_data``, an
``sg13g2_sdfrbpq_1``) within the period:

  L_low >= access x 1.05 + wire + setup + 0.3 + spread - T

The access is the larger of ``cell_rise`` and ``cell_fall`` from the clock
to the read data at the clock-slew limit of 0.38 ns and 0.020 pF. The
median read-data load on the layout is 0.0052 to 0.0070 pF per macro at the
slow corner and the largest is 0.0171 pF, so 0.020 pF covers every bit. In
``RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C`` the ``A_DOUT``
``cell_rise`` rows at 0.3496 and 0.5952 ns read 7.3855, 7.3995, 7.4521 and
7.4559, 7.4699, 7.5224 ns at 0.0051, 0.0100 and 0.0339 pF, which gives
7.430 ns. The other macros give 7.271 ns (1024x16) and 5.420 ns (256x32,
``B_DOUT``) at the slow corner, 4.472, 4.383 and 3.166 ns at typical, and
2.760, 2.706 and 1.998 ns at fast. The capture register sits beside its
macro, so the wire adds 0.001 ns at most. The setup is the largest
``setup_rising`` of ``D`` in ``sg13g2_sdfrbpq_1`` and ``_2`` for clock and
data slews up to 0.38 ns: 0.463, 0.308 and 0.203 ns. At 120 MHz the
1024x64 bank needs 7.430 x 1.05 + 0.001 + 0.463 + 0.3 + 0.10 - 8.333 =
0.332 ns of lead at the slow corner, and at 103 MHz it has 1.043 ns to
spare. This bound never binds, because the input hold asks for more.

Input hold (lower bound)
^^^^^^^^^^^^^^^^^^^^^^^^

A new address or data launched by the access register must not reach the
macro before its hold time after the macro's own clock:

  L_low >= hold + 0.05 - (clock-to-Q + shortest input path) + spread

The hold is the largest ``hold_rising`` of any input for clock slews up to
0.10 ns and any data slew, which the smallest data slew sets. In the fast
view of the 1024x64 macro the ``A_BM`` ``rise_constraint`` column at the
smallest data slew (0.004 ns) reads 0.4214 and 0.4339 ns at clock slews of
0.0656 and 0.1120 ns, which gives 0.431 ns at 0.10 ns. ``A_ADDR`` sets the
other two macros with 0.3918 and 0.4309 ns at the same points, 0.421 ns. The
slow view asks for 1.080, 0.936 and 1.064 ns, and the typical view 0.661,
0.607 and 0.607 ns. Each hold is rounded up to 1 ps. The clock-to-Q and
the shortest input path are measured together as the early arrival at the
macro pin less the early clock arrival of its launch register, least over
each group. On the release 1.3 layout they were 0.142, 0.144 and 0.136 ns at
fast (``test_address`` and ``access_data`` registers beside the macro), of
which the ``sg13g2_sdfrbpq_1`` ``CLK`` to ``Q`` rise is 0.118 ns at
0.0186 ns and 0.001 pF, 0.112 ns derated. The bounds take the figures of the
table above. The 1024x64 bank at fast needs 0.431 + 0.05 - 0.130 + 0.06 =
0.411 ns.

Input setup (upper bound)
^^^^^^^^^^^^^^^^^^^^^^^^^

An input launched by the latest register must meet the macro's setup at the
next macro edge:

  L_high <= T - 0.3 - setup - (clock-to-Q + longest input path) - spread

The setup is the largest ``setup_rising`` of any input for clock slews up to
0.38 ns and data slews up to the pins' ``max_transition`` of 0.5952 ns. The
``A_MEN`` ``fall_constraint`` row at the smallest clock slew ends in
0.6145, 0.7395, 0.9738 ns in the slow view, so 0.974 ns. The typical view
gives 0.787 ns (``A_WEN``) and the fast view 0.666 ns (``A_MEN``). The
longest input path is measured as the late arrival at the pin less the late
clock arrival of its launch register. At the slow corner it is 3.781 ns in
the 1024x64 banks, where the BIST data register (``test_data``) fans out to
all the ``A_BIST_DIN`` bits through a buffer tree. The 1024x64 bank at
120 MHz allows 8.333 - 0.3 - 0.974 - 3.781 - 0.10 = 3.178 ns.

Clock-gate enable (upper bound)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each gate copy takes its enable from a register of the frame sequencer
(``bank_enable``, ``update_enable``, ``motion_enable``) on the register
tree, and its clock from the trunk, ahead of its macro by the trunk delay
between the two. The enable must meet the copy's setup:

  L_high <= T - 0.3 - setup - enable path - trunk delay - offset

The setup is the largest ``sg13g2_slgcp_1`` ``GATE`` ``setup_rising`` for
slews up to 0.38 ns: 0.324, 0.226 and 0.155 ns. The enable path is the
clock-to-Q and the wire to ``GATE``, the trunk delay runs from the copy's
``CLK`` to the macro's clock pins, and the offset is the enable register's
late arrival less the mean of the macro's registers. Their sum is at most
3.511, 1.085 and 1.268 ns at slow on the release 1.6 layout (``g_bank[3]``,
the motion macro and a line buffer). This bound lies at least 0.581 ns above
the input setup (1024x16 at fast), and at least 0.860 ns above it at slow.

Read hold (upper bound)
^^^^^^^^^^^^^^^^^^^^^^^

The read data of the next access must not reach the capture register before
its hold time after the register's clock:

  L_high <= access x 0.95 - hold - 0.05 - spread

The access is the smaller of ``cell_rise`` and ``cell_fall`` at the table's
smallest clock slew and 0.0035 pF, below the least load on the layout
(0.0038 pF). In the fast view of the 1024x64 macro the ``A_DOUT``
``cell_fall`` row at 0.004 ns reads 2.6379, 2.6387, 2.6428 ns at 0.0008,
0.0014 and 0.0051 pF, which gives 2.641 ns. The other macros give 2.586 and
1.877 ns at fast, 4.288, 4.198 and 2.987 ns at typical and 7.172, 7.013 and
5.153 ns at slow, each rounded down to 1 ps. The hold is the largest
``hold_rising`` of ``D`` in ``sg13g2_sdfrbpq_1`` and ``_2``: -0.124, -0.070
and -0.034 ns. The 1024x64 bank at fast allows 2.641 x 0.95 + 0.034 - 0.05 -
0.06 = 2.433 ns, and the line buffers, whose read is fastest, allow
1.707 ns.

Check
^^^^^

``make sram-lead`` finds the register set of every macro on the final
layout and measures in every mode at each corner and grade:

- both leads, the spread and the clock-pin slew, against the window,
- the shortest and longest input paths, the clock-gate enable sum, the
  largest and smallest read-data load and the capture wire, against the
  path figures.

Both sets of limits are kept in ``checks/sram_lead_window.txt``, and the
check fails where a layout is outside any of them.

Spare cells
~~~~~~~~~~~

Fifteen clusters of spare cells allow a small function change to be made in
the metal layers alone. Each cluster holds 21 gates and 7 tie cells:

====================  =====  ==========================================
Cell                  Count  Use
====================  =====  ==========================================
``sg13g2_inv_1``      3      polarity
``sg13g2_inv_4``      1      polarity with drive
``sg13g2_buf_4``      1      drive
``sg13g2_nand2_1``    4      logic
``sg13g2_nor2_1``     4      logic
``sg13g2_xor2_1``     1      compare
``sg13g2_xnor2_1``    1      compare
``sg13g2_mux2_1``     2      selection
``sg13g2_a21oi_1``    1      AND-OR
``sg13g2_a22oi_1``    1      AND-OR
``sg13g2_sdfrbpq_1``  2      new state bits
``sg13g2_tielo``      6      ties the inputs low, eight at most each
``sg13g2_tiehi``      1      ties the flops' resets inactive
====================  =====  ==========================================

The 420 cells are about 1% of the placed cells, the usual share for a block
that may need a late fix. A cluster can build a fix of a few gates with one or
two state bits next to the logic it belongs to, and a larger change needs a new
netlist anyway. Every input is tied, every output is open, and every name
starts with ``spare_``. The gates and tie cells are dont_touch.

Before the clock tree is built, a cluster's two flops are connected to the
clock net of the register nearest to them, gated or not. The tree builder then
gives them a leaf of the branch that clocks their neighbours, so a change that
uses one needs no clock wiring, and the tree grows no branch of its own for
them, as it did when they hung on the root clock. Every cluster clocks its
flops from a unit's gated clock. The flops are left free of
dont_touch, because the tree builder refuses a dont_touch register. D, SCD and
SCE are tied low and RESET_B high, so each flop holds 0 after its first clock
edge, and they are on no scan chain. A change that uses one would stitch it
into the chain beside it.

The clusters are placed after global placement. Each one goes to the least
crowded 30 um square within 90 um of the centre of the cells it serves:

=====================  ==============================================  ===============
Cluster                Near                                            Centre (um)
=====================  ==============================================  ===============
``input``              input stage (``u_input``)                       (1575, 645)
``lane``               correction lane and its multipliers             (1605, 645)
``update``             update path (``u_update_path``)                 (1035, 825)
``motion``             motion unit                                     (495, 555)
``sequencer``          sequencer                                       (1395, 2085)
``output``             output stage on the left edge                   (165, 645)
``ring``               ring node, in the exclusive region              (135, 2385)
``memory_test``        memory test, in the exclusive region            (315, 2475)
``bridge``             the bridge's copy of the core's configuration   (495, 885)
``bank_row0_left``     banks 0 and 1, bottom channel                   (1275, 1095)
``bank_row0_right``    banks 2 and 3, bottom channel                   (2925, 1095)
``bank_row1_left``     banks 4 and 5, middle channel                   (1185, 1965)
``bank_row1_right``    banks 6 and 7, middle channel                   (2865, 1905)
``bank_row2_left``     banks 8 and 9, middle channel                   (1215, 2025)
``bank_row2_right``    banks 10 and 11, middle channel                 (2895, 2055)
=====================  ==============================================  ===============

The sequencer's logic is placed along the middle channel, where its select and
address registers meet the bank tiles, and not at the inner corner, so its
cluster follows it there.

Derivative nuc_compact
----------------------

``nuc_compact`` is a lower-cost part of the same engine. Its offset table sits
in six ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` macros in place of twelve 1024 x 64,
which saves 0.218 mm2 of macro area and six bank tiles. Both parts are built
from the same sources. The top ``nuc`` takes the parameters ``OFFSET_BANKS``,
``BANK_LINES`` and ``PART_REGISTER``, whose defaults give ``nuc``, and the top
``nuc_compact`` holds one instance of it (``u_nuc``) with 6, 32 and 1. At its
default parameters the RTL is proven equal to release 1.4's.

Everything at the ports is ``nuc``'s at 103 MHz: port names, frame format,
arithmetic, update, motion gate, resets and their lengths, ring protocol,
latency, frame time, modes, clocks, uncertainties and port budgets, scan
chains, power targets, pin sides and order, supply taps and layers. The part
is built at 103 MHz only.

================================  ==========================  ==========================
Item                              ``nuc``                     ``nuc_compact``
================================  ==========================  ==========================
Offset banks                      12 x 1024 x 64              6 x 2048 x 64
Lines a bank (``BANK_LINES``)     16                          32
Word address in the bank          (line mod 16) x 64 + beat   (line mod 32) x 64 + beat
Macros, macro area                16, 3.536 mm2               10, 3.318 mm2
Bank tiles                        12                          6
BIST groups                       7                           4
``test_bist_done`` after          143,472 edges               143,424 edges
``PART`` (0x14)                   BAD_ADDRESS, as 1.4         0x01
Core clock grades                 103 and 120 MHz             103 MHz
================================  ==========================  ==========================

Offset table in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank *b* holds lines 32b to 32b + 31, and the word address within the bank is
``(line mod 32) * 64 + beat``, 11 bits wide. Line 191 is in bank 5 at words
1,984 to 2,047. The read and write-back slots are those of `Offset table
schedule`_, and so is the lag of the write-back, so after each of the five
bank boundaries (lines 32, 64, 96, 128 and 160) two tiles are enabled while
the first line of the new bank streams and until the last write-back of the
line before it lands. With one lane and ``UPDATE_EN`` set, the new bank's
tile is enabled from two cycles before the edge at which beat 0 of line 32b
is accepted, and the old bank's stays enabled through 278 cycles after it,
since the write-back of beat 63 of line 32b - 1 is requested 275 cycles and
written 277 cycles after that edge. Both tiles therefore run for 281 cycles,
the same figure as at ``nuc``'s boundaries, and one tile runs at any other
time of a frame. With ``UPDATE_EN`` clear there is no write-back and they
overlap for two cycles. The flush after line 191 writes bank 5 only and crosses
no boundary. A table read or write goes to bank ``line / 32`` at the same word
address.

The fill writes one bank at a time, a word a cycle, 6 x 2,048 = 12,288 cycles
as in ``nuc``.

Memory BIST in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST tests four groups in turn: banks 0 and 1, 2 and 3, 4 and 5, then the
three line-buffer macros with the motion macro. The March C- sequence, the
operation every other cycle and the 8 cycles at each end of a group are as in
`Memory BIST`_. A bank group runs over 2,048 words and takes 8 + 40,960 + 8 =
40,976 cycles. The small group is unchanged and takes 20,496 cycles.
``test_bist_done`` therefore rises at the 3 x 40,976 + 20,496 = 143,424th
rising edge of ``clk`` after the first edge at which ``test_bist_en`` is high,
the engine is idle and ``s_axis_tready`` is low.

Fail bits keep their places in ``BIST_FAIL_H`` for the small macros (bits 4 to
7 in both parts). ``BIST_FAIL_L`` bits 0 to 5 are banks 0 to 5, and bits 6 and
7 of ``BIST_FAIL_L`` and 0 to 3 of ``BIST_FAIL_H`` read 0 (:doc:`interface`,
Registers).

Macro power
~~~~~~~~~~~

No operation draws more macro power than a full-load frame. From the typical
view of the 2048 x 64 macro a write costs 155.4 pJ and a read 122.4 pJ
(``A_CLK`` ``internal_power``, with ``A_MEN`` and ``A_WEN`` or ``A_REN`` high),
40% and 33% more than the 1024 x 64's 110.9 and 91.8 pJ. With one lane a bank
is read and written once every four cycles, so the banks draw
(155.4 + 122.4) / 4 x 103 MHz = 7.15 mW at full load against 5.22 mW in
``nuc``. Release 1.4's full-load window measured 16.73 mW of macro power
(:doc:`power`), so the derivative's full load draws about
16.73 - 5.22 + 7.15 = 18.7 mW. At 103 MHz:

=============================  ==============================================  ============
Operation                      Accesses                                        Macro power
=============================  ==============================================  ============
Full-load frame                one read and one write-back a beat, line        about 18.7 mW
                               buffers and motion macro as in ``nuc``
Fill                           one bank, a write every cycle                   16.0 mW
BIST, one bank pair            each bank one operation every other cycle       14.3 mW
BIST pair, first element       both banks write, each every other cycle        16.0 mW
                               (4,096 cycles a group)
BIST pair at full rate         not used                                        28.6 mW
=============================  ==============================================  ============

The pace of one operation every other cycle therefore stays.

Part register
~~~~~~~~~~~~~

The read-only ``PART`` register at 0x14 tells firmware which part it runs on.
``nuc_compact`` answers a read with OK and 0x01. ``nuc`` leaves 0x14 unmapped
and answers it as release 1.4 does, with BAD_ADDRESS and 0x00, so a read of
0x14 tells the parts apart. Every other register reads the same in both parts
after ``rst_n``.

Read timing in the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank read keeps its single cycle (macro edge 2, capture edge 3), since a
second cycle would cost a latency cycle. The 2048 x 64's binding input
constraints equal the 1024 x 64's (other setup tables, such as ``A_BM``'s,
differ by up to 13 ps and do not bind), and its read is slower. At 0.38 ns of clock
slew and 0.020 pF the ``A_DOUT`` ``cell_rise`` gives 9.156 ns at the slow
corner (rows 0.3496 and 0.5952 ns read 9.1269, 9.1794 and 9.1837, 9.2363 ns at
0.0100 and 0.0339 pF), 5.519 ns at typical and 3.416 ns at fast. The smallest
``cell_fall`` at the smallest clock slew and 0.0035 pF is 8.892, 5.336 and
3.295 ns. The five bounds of `SRAM clock lead`_, with release 1.5's path
figures, derates, setups, holds and spreads of ``nuc``, give at 103 MHz (ns):

======  ==========  ==========  ===========  ===========  ==========  ==========
Corner  Read setup  Input hold  Input setup  Gate enable  Read hold   Window
======  ==========  ==========  ===========  ===========  ==========  ==========
slow    0.920       1.060       4.403        6.839        8.271       1.06-4.40
typ     -3.104      0.717       6.121        7.782        4.889       0.72-4.88
fast    -5.467      0.501       7.156        8.403        2.964       0.51-2.96
======  ==========  ==========  ===========  ===========  ==========  ==========

At slow the read setup is 9.156 x 1.05 + 0.001 + 0.463 + 0.3 + 0.25 - 9.708 =
0.920 ns, so the read needs 0.92 ns of lead with the register spread, against
the input hold's 1.06 ns, which still binds. The binding pins are those of the
1024 x 64: ``A_MEN``'s setup at slow (0.974 ns, fall table) and the hold of
``A_BM`` and ``A_DIN`` and their BIST inputs at fast (0.431 ns at 0.10 ns of
clock slew). The typical hold of the 2048 x 64 is 0.662 ns, 1 ps above the
1024 x 64's.
The read hold binds the upper bound at typical and fast. Release 1.4's leads
lie inside this window, and its least lead at slow (1.378 ns) leaves the bank
read 0.46 ns, against 2.27 ns with the 1024 x 64. The clock structure of
`Clock tree`_ therefore stays.

The derivative's own layout differs from ``nuc``'s in its path figures: the
odd line buffer's longest input path (2.184 ns at slow) and the gate-enable
sums of the banks and line buffers (up to 2.437 ns) lie beyond ``nuc``'s. The derivative's
window therefore rests on path figures measured on its own final layout, in
func, bist and shift at each corner: every spread, longest input path and
gate-enable sum is the largest measured, plus 5 ps, rounded up to 10 ps, and
every shortest input path is the least measured, less 5 ps, rounded down to
1 ps. The load and capture-wire figures stay ``nuc``'s. The same five bounds
then give these windows (ns), which ``checks/sram_lead_window_compact.txt``
holds together with the figures:

=========  ======  ======  ========  =======  =====  ==================
Macro      Corner  Spread  Shortest  Longest  Gate   Window
=========  ======  ======  ========  =======  =====  ==================
2048x64    slow    0.05    0.332     2.39     2.45   0.85-5.99
2048x64    typ     0.03    0.203     1.46     1.40   0.54-5.05
2048x64    fast    0.02    0.132     0.92     0.81   0.37-3.09
1024x16    slow    0.05    0.367     0.90     1.56   0.67-6.68
1024x16    typ     0.03    0.224     0.55     0.99   0.47-3.97
1024x16    fast    0.02    0.143     0.36     0.65   0.35-2.42
2P 256x32  slow    0.06    0.337     2.19     2.24   0.84-4.90
2P 256x32  typ     0.04    0.205     1.34     1.30   0.50-2.81
2P 256x32  fast    0.02    0.133     0.85     0.78   0.36-1.74
=========  ======  ======  ========  =======  =====  ==================

The input hold sets every lower bound and the read hold every upper bound but
the 2048 x 64's at slow, where the input setup binds (5.99 ns). Each register
set takes its clock from one gate, since each macro's BIST enable is a
register on the macro's own clock, so the spreads are small. The lead check
holds the derivative's layout to these rows. The derivative's target asks for
at least 0.10 ns between every lead and its window's bounds at each corner.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows ``nuc``'s rule: a 3:2 rectangle W x H less its
lower-right fifth, whose area is 1.2 H\ :sup:`2`. The height is the one at
which the synthesized cells and the macros fill 54% of that area, rounded up
to five rows (18.9 um), and the width is 1.5 H rounded to two sites
(0.96 um). The cell area is the derivative's own synthesized netlist:
0.414 mm2 at 103 MHz, against ``nuc``'s 0.487 mm2. With 3.318 mm2 of macros
the rule gives H = 2,400.30 um and W = 3,600.00 um, the failing case of the
review's D1: the short leg's bottom row would end 0.11 um beyond its core
(1,790.51 against 1,790.40 um). The outline therefore takes the next step,
H = 2,419.20 um and W = 3,628.80 um, with a notch of 1,814.40 x 967.68 um.
The bottom row then ends 14.29 um inside the core, the L covers 7.023 mm2
at 53.15% utilization, inside the 53% to 55% that the rule allows, and the
die's bounding box is 8.779 mm2 (``nuc``: 9.479 mm2).

The six banks stand in two rows of three, right-aligned in the top bar from
x = 1,150.56 um, with their pins facing each other across one middle channel
where the six bank tiles sit. The two rows take 1,253.4 um of the bar's
height. The channel is 160.32 um wide, 145.20 um (38 rows) between the
macros' halos of 9.60 x 7.56 um. The access and capture registers of each
bank take a region 37.80 um deep beside its macro's pins, which leaves
69.60 um between the two rows of regions. Metal5 crosses the channel on 381
tracks, of which the grid's straps take about 23, so about 358 are left for
the bank bus. The logic column at the left end of the top bar is 1,121.76 um
wide. It carries the bank bus into the channel and holds the ring node and
the memory test under the top-edge pins, in a region of 405 x 174 um. The
ring and test pins keep ``nuc``'s share of the width. The short leg is laid
out as in ``nuc``, with the clock root at the inner corner, so the ``clk``
pin and the pixel handshake pins stand just below the lower bank row.

The spare-cell clusters of the banks are found by query from the banks that
the netlist holds. ``nuc`` pairs its banks by row (``bank_row0_left`` and so
on), and the derivative pairs the two banks of each column in the middle
channel (``bank_column0`` to ``bank_column2``), so it has three bank
clusters in place of six and twelve clusters in all.

The register tree starts behind 14 buffers at the port in place of 10
(``flow/compact.mk``). The derivative's register tree is about 0.2 ns
shorter than ``nuc``'s while its SRAM trunk reaches the macros as late, and
with ten buffers bank 2, both window line buffers and the motion macro fell
up to 0.28 ns below the window's lower bound at the slow corner.

The SRAM trunk's tree takes an ``sg13g2_buf_8`` at its root
(``SRAM_TRUNK_ROOT_BUFFER``). The tree builder chose an ``sg13g2_buf_1``
there, which drives an ``sg13g2_buf_16`` and an ``sg13g2_buf_4`` about
300 um apart between the bank rows, and its slew was 0.400 ns at the slow
corner against the clock-path limit of 0.38 ns. With the larger cell the
worst clock-path slew is 0.265 ns.

The short leg is the tight side. ``nuc``'s bottom row (output strip, motion
macro, two line buffers and their gaps) ends 1,790.51 um from the left edge,
and the short leg's core ends at W / 2 - 9.6 um, so the row fits at
W = 3,628.8 um with 14 um to spare and misses by 0.11 um at W = 3,600.0 um,
one rounding step lower. The floorplan therefore checks that every macro of
the short leg lies inside the core with its halo, and fails otherwise.

Changes
-------

Release 1.2
~~~~~~~~~~~

Release 1.2 resets ``UPDATE_RATE`` to 0x08 in place of 0x10 and reads
``VERSION`` as 0x02 in place of 0x01 (:doc:`interface`, Registers). Every copy
of the configuration with a reset value takes the new rate: the ring node's
staged register and the core's reset configuration, which applies until the
first transfer lands. The held copy inside the clock-domain bridge has no
reset. The reset rows of the races table hold as before.

The change was requested after release 1.1's base layers were final, so
release 1.2 built it in the metal layers alone from spare cells, with four
spare inverter pairs, one nand2 and two mux2. Each register whose reset value
changed kept its cell and its clear and held the complement of its value, so
scan read those four bits inverted. The nand2 combined two decodes that
release 1.1 already had, the address 0x01 and the read slot of the third
packet byte.

Release 1.3
~~~~~~~~~~~

Release 1.3 is a new base-layer revision. Its RTL carries release 1.2's
change: the reset values of ``update_rate`` in the ring node and of the core's
reset configuration are 0x08, and ``MAP_VERSION`` is 0x02. Each of the four
registers holds its true value again, so scan reads it as such. The function
at the ports and registers is release 1.2's. The block sums and the block mean
of the motion gate take a gated clock in place of a hold multiplexer (Motion
gate), which changes no value that they hold.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the 120 MHz grade (Speed grades) on one layout and changes no
RTL: no path of the grade asked for a change of the logic or its latency. The
register tree starts behind ten buffers at the port in place of six, so each
SRAM's clock lead lies inside its window (SRAM clock lead).
