GME block specification
=======================

The GME block is the global-motion feature extractor and matcher of one AV1
encoder core. It takes the luma stream of each frame, scores every pixel for
cornerness, keeps the strongest corner in each 192x192 grid cell, describes each
kept corner with a 256-bit binary descriptor read from the frame store, and
matches the descriptors against those of the previous frame. Matched point pairs
leave on a 64-bit stream, followed by one trailer word for each frame.

The block is one flat macro at 1.1 GHz with nine single-port SRAM macros. The
reference document is the paper on a MoFREAK feature-extraction architecture.
The FAST segment test follows its section III.A (Keypoint Detector), the queue
between detection and description follows the keypoint FIFO of the same section,
and the ping-pong patch buffer follows section III.B (Image Preload).

The ports and everything that can be seen at them are given in the interface
specification. This document gives the function, the structure and the sizes.
The reference model in model/ implements the function bit for bit.

Data flow
---------

Data flows from west to east through these units.

========================  ==================  ====================================================
Unit                      Module              Function
========================  ==================  ====================================================
pixel input               ``pixel_in``        packet parser, frame and line counters, checks
frame table               ``frame_table``     four frame slots: configuration, flags, frame number
line buffers              ``line_buffer``     six previous lines in three RAMs, one column a pixel
window                    ``window``          7x7 window registers
FAST test                 ``fast_test``       16-pixel ring, 9 contiguous brighter or darker
Harris response           ``harris``          gradients, products, 3x3 sums, response, score code
scoring pipeline          ``score_pipe``      FAST and Harris in one fixed-latency pipeline
suppression               ``nms``             two score lines in one RAM, 3x3 suppression
grid selection            ``grid_select``     strongest survivor of each 192x192 cell, two bands
keypoint queue            ``keypoint_queue``  32-entry FIFO of keypoints and frame ends
patch fetch               ``patch_fetch``     AXI4 read master, alignment, ping-pong patch RAM
descriptor                ``descriptor``      4x4 block sums, 256 pair comparisons
matcher                   ``matcher``         list roles, passes, broadcast, result buffer
match lane                ``match_lane``      one current descriptor, distance, best and second
match output              ``match_out``       position look-up, result and trailer words
wrappers                  ``sram_*``,         SRAM macros and clock gates
                          ``clock_gate``
========================  ==================  ====================================================

Frames
------

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Every frame is preceded by a configuration packet of exactly 13 bytes on the
pixel stream, each with ``tuser[1]`` set and the last with ``tlast`` set.
Multi-byte fields are little-endian.

======  ===================  ==========================================================
Byte    Field                Rule
======  ===================  ==========================================================
0       ``fast_threshold``   FAST threshold t, 0 to 255
1       ``score_threshold``  least score code that is kept, 0 to 255
2, 3    ``width``            W, a multiple of 32 from 64 to 3840
4, 5    ``height``           H, from 64 to 2160
6..9    ``base``             byte address of pixel (0, 0) in the frame store, a multiple of 64
10, 11  ``stride``           bytes from one row to the next, a multiple of 64, at least W
12      ``ratio``            bits 3:0 are the match ratio numerator q (0 turns the ratio
                             test off), bits 7:4 must be 0
======  ===================  ==========================================================

A packet is accepted only when it has exactly 13 bytes, ``tlast`` is set on byte
12 and on no other byte, and every field keeps its rule. A packet that ends early
with ``tlast``, runs past byte 12 without ``tlast`` (it then ends at the next
``tlast``), is cut by a pixel, or breaks a field rule is rejected. An accepted
packet stays pending until the next frame start takes it. The first byte of any
packet discards a pending one, so a frame start after a rejected packet finds
nothing pending.

Frame start, lines and end
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts with a pixel that has ``tuser[0]`` set and ``tuser[1]`` clear. A
byte with both bits set is a configuration byte. At a frame start the block takes
the pending packet and a free frame slot (see below) and the frame is accepted.
Its pixels get positions in raster order, x from 0 to W-1 and y from 0 to H-1,
and the frame ends normally after pixel (W-1, H-1). ``tlast`` is expected on
exactly the pixels with x = W-1. A ``tlast`` elsewhere, or a missing one, sets
the line flag of the frame, and the position still follows W.

A frame start without a pending packet is ignored. A frame start with a pending
packet but no free slot is dropped, and its packet is used up. The pixels of an
ignored or dropped frame are discarded up to the next frame start or
configuration byte, and so are all pixels that arrive outside a frame.

A configuration byte or a frame start that arrives inside an accepted frame ends
that frame at once. The frame sets its truncated flag and still sends its
trailer. The byte is then parsed as the start of a new packet. A frame start
inside a frame can never find a packet pending, since a packet's first byte would
already have ended the frame, so that frame is ignored. The bands of a truncated frame that were already released
(see Grid selection) are described and matched, and the others are discarded.

Frame slots
~~~~~~~~~~~

The frame table holds four slots. Each holds a frame's base, stride, ratio,
frame number and flags. A slot is taken at the frame's start and freed when that
frame's trailer is accepted on the match stream, so at most four frames can be in
flight between their first pixel and their trailer. A frame start sampled on the
edge of that handshake still finds the slot taken; from the next edge on it is
free. The frame number counts
accepted frames from 0 after reset, modulo 256. The two-bit slot index is the
frame's tag, and every keypoint and fetch carries it.

Flags
~~~~~

Each frame reports eight flags in its trailer.

===  =============  ===================================================================
Bit  Name           Set when
===  =============  ===================================================================
0    ``line``       ``tlast`` disagreed with W on some line of the frame
1    ``truncated``  the frame ended before pixel (W-1, H-1)
2    ``overflow``   a keypoint of the frame was dropped (see Keypoint queue)
3    ``read``       an R beat of one of the frame's patches had ``rresp`` other than OKAY
4    ``rejected``   since the previous accepted frame, a packet was rejected or a frame
                    was ignored
5    ``no_slot``    since the previous accepted frame, a frame was dropped for want of a
                    free slot
6,7  zero
===  =============  ===================================================================

Bits 4 and 5 are collected from the reset or the previous frame start that was
accepted, and are given to the next accepted frame.

Scoring
-------

Window
~~~~~~

The line buffers hold the six rows above the incoming row, and each valid pixel
(x, y) of an accepted frame shifts the column of seven pixels at x, rows y-6 to y,
into a 7x7 window. The window then holds columns x-6 to x, and its centre is the
pixel (cx, cy) = (x-3, y-3). P(i, j) below is the window pixel at column
cx+i and row cy+j, for i and j from -3 to 3.

Line slot s = row mod 6 lives in macro ``u_line_ram(s/2)`` at word offset
120*(s mod 2). Word k of a slot holds pixels 32k to 32k+31 of its row, pixel
32k+n in bits 8n+7 to 8n. The incoming row is written over the slot of the row six
above it after that word has been read. Rows read at the top of a frame belong to
the previous frame, which is harmless because such centres lie in the border.

Border
~~~~~~

A centre is scored only if it lies at least 16 pixels from every edge of the
frame: 16 <= cx <= W-17 and 16 <= cy <= H-17. Every 32x32 patch then lies inside
the frame, and no window that mixes two rows or two frames reaches a scored
centre.

FAST test
~~~~~~~~~

The ring is the 16-pixel Bresenham circle of radius 3, in this order.

=====  ===  ===  =====  ===  ===  =====  ===  ===  =====  ===  ===
Index  i    j    Index  i    j    Index  i    j    Index  i    j
=====  ===  ===  =====  ===  ===  =====  ===  ===  =====  ===  ===
0      0    -3   4      3    0    8      0    3    12     -3   0
1      1    -3   5      3    1    9      -1   3    13     -3   -1
2      2    -2   6      2    2    10     -2   2    14     -2   -2
3      3    -1   7      1    3    11     -3   1    15     -1   -3
=====  ===  ===  =====  ===  ===  =====  ===  ===  =====  ===  ===

With c = P(0, 0) and threshold t, ring pixel p is brighter when p > c + t and
darker when p < c - t, in integer arithmetic. The test passes when at least 9
consecutive ring pixels, counted round the circle, are all brighter or all
darker.

Harris response
~~~~~~~~~~~~~~~

For each of the nine positions (i, j) with i and j from -1 to 1:

* Ix = P(i+1, j) - P(i-1, j) and Iy = P(i, j+1) - P(i, j-1), each from -255 to 255.
* Sxx, Syy and Sxy are the sums of Ix*Ix, Iy*Iy and Ix*Iy over the nine positions.

Sxx and Syy lie from 0 to 585,225 and Sxy from -585,225 to 585,225. Each is
floored to 16 bits by an arithmetic shift right by 5 (sxx = floor(Sxx/32) and so
on), so sxx and syy are at most 18,288 and sxy lies from -18,289 to 18,288. Then

    R = sxx*syy - sxy*sxy - floor((sxx + syy)^2 / 16)

which is a signed value from -418,100,257 to 334,450,944 and fits 31 bits.

Score code
~~~~~~~~~~

The score code is 0 when R <= 0. Otherwise let e be the bit position of the
leading one of R (0 to 28) and m the three bits below it, with zeros shifted in
when e < 3 (m = floor(R * 8 / 2^e) mod 8). The code is (e+1)*8 + m. Since R is at most 334,450,944 (e = 28), the code
lies from 8 to 233. The code is monotonic in R.

The score of a centre is its code when the centre lies inside the border, the
FAST test passes and the code is at least ``score_threshold``. Otherwise the
score is 0.

Latency
~~~~~~~

The scoring pipeline advances on every cycle. Each stage carries a valid bit,
and its registers load only when that valid is set, so a score leaves exactly L
cycles after its window column entered, whether or not other pixels follow.
L = 4 counts clock edges from the edge that loads a column into the window to the
edge that loads its score into the output register of ``score_pipe``. The whole
scoring chain is about 2.3 ns of logic at SS, so four stages of 540 to 690 ps hold
it, and a fifth stage would leave every stage under the 55% floor. L is the
parameter ``LATENCY`` of ``score_pipe``, and the RTL asserts it. Sign-off's
equiv check compares every final netlist with its synthesised one register by
register, and its rtl check the netlist with the RTL, so the netlists keep it.
The project's own proof of the placed netlist leaves registers free and does
not count the stages.

The 1.2 GHz grade keeps L = 4, the same RTL and so the same latency in the RTL
and every netlist. At 833 ps the floor is 458.2 ps. The grade's four routed
stages take 724.0, 733.1, 723.1 and 714.7 ps at SS from launching edge to
capture, 85.8% to 88.0% of the period, 2,894.9 ps in all (run ``release_1_3``).
Split evenly into five stages, the same chain would give about 579 ps a stage,
70% of the period and above the floor, so at 833 ps the floor no longer rules
out a fifth stage; counted on the 2.3 ns of logic alone, five stages of 460 ps
would lie 1.8 ps above it. A fifth stage is not needed, since four stages meet 833 ps
with 25 to 43 ps of slack in the stage report and +32.3 ps at sign-off, and the
grade keeps the 1.1 GHz part's latency of 4 cycles.

The 1.33 GHz grade has L = 5 (section The 1.33 GHz speed grade).

Suppression and grid selection
------------------------------

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

A centre survives when its score is not zero, is greater than the scores of the
four neighbours that come before it in raster order, (cx-1, cy-1), (cx, cy-1),
(cx+1, cy-1) and (cx-1, cy), and is at least the scores of the four that follow,
(cx+1, cy), (cx-1, cy+1), (cx, cy+1) and (cx+1, cy+1). Positions outside the
border score 0. The two previous score lines are held in ``u_score_ram``, 32
scores a word: score (x, y) is byte x mod 32 of the word at address
128*(y mod 2) + x div 32. Centres in the first input row of a frame and at
x = 0 score 0, since the rows above them belong to the previous frame.

Grid selection
~~~~~~~~~~~~~~

The frame is cut into cells of 192x192 pixels: cell column x div 192 and band
y div 192. A band has ceil(W/192) cells, at most 20, and a frame has ceil(H/192)
bands, at most 12, so at most 240 keypoints. In each cell the survivor with the
highest score is kept, and of equal scores the first in raster order.

Band b is released when the input stream accepts the first pixel of row
192(b+1)+16 of the frame, or when the frame ends. By then every row of its
patches has been streamed. At a normal end every band not yet released is
released. At a truncated end only the bands already released count, and the
others are discarded. A released band enters the keypoint queue cell by cell, in
increasing cell column, skipping cells without a survivor. The order in which
keypoints enter the queue is their index in the frame's list.

Grid selection holds two bands, the band being selected and the previous one.
A band takes a band register at its first survivor, so a band without survivors
takes none.
A released band moves into the queue as the queue has room, the older band
first. If a band must start
its selection while the other band register still holds keypoints that have not
moved, those keypoints are dropped and the overflow flag of their frame is set.
After the last band of a frame has moved or been dropped, a frame-end entry
follows it into the queue. A frame-end entry is never dropped, and waits for
room.

Keypoint queue
~~~~~~~~~~~~~~

The queue holds 32 entries. Grid selection's output register holds one more
entry and description up to four (the entry being prepared, the two patch halves
and a finished descriptor), so 37 entries of the queue order are kept ahead of
the band registers when the match stream stalls, and 35 when the read port holds
off the first request of a patch. An entry is a keypoint (x, y, tag) or a frame
end (tag). Its order is the order of description. Keypoints are dropped only as
described above, which needs the description to be blocked for a long time
(see Lists), since a band register empties into a queue with room at one
keypoint a cycle. The score of a keypoint is not carried past grid selection,
because no result or trailer word holds it.

Description
-----------

Patch fetch
~~~~~~~~~~~

The patch of keypoint (x, y) is rows y-16 to y+15 and columns x-16 to x+15 of
its frame. Patch row r (0 to 31) starts at byte address

    A = base + (y - 16 + r) * stride + (x - 16)

computed modulo 2^32, and A0 + 32 wraps likewise. The row is read as the two 32-byte beats at A0 = A with
its five low bits cleared and at A0 + 32: one burst of two beats (``arlen`` = 1),
or, when A0 mod 4096 = 4064, two bursts of one beat so that no burst crosses a
4 KB boundary. Bursts have ``arsize`` = 5 (32 bytes) and ``arburst`` = INCR, and
are issued in row order. Pixel n of the patch row is byte (A - A0) + n of the two
beats, where byte k of a beat is ``rdata[8k+7:8k]``.

The patch RAM ``u_patch_ram`` holds two patches of 32 words, one row a word, at
offsets 0 and 32. One half is filled while the other is described. Fetching for
a keypoint starts once a half is free, and at most 32 rows (64 beats) are
outstanding. In a long run of keypoints fetched back to back, with ``arready``
and ``rvalid`` high, a patch takes 69 cycles when the first beat of each burst
is accepted 2 cycles after its address, and 88 cycles when it is accepted 41
cycles after; these are typical figures and not limits (runs/, Port timing).
A frame-end entry takes a half with no beats, so it reaches the
descriptor in order.

Descriptor
~~~~~~~~~~

Sample s = 8*by + bx (bx and by from 0 to 7) is the sum of the 16 pixels in
patch rows 4by to 4by+3 and columns 4bx to 4bx+3, from 0 to 4,080.

For k from 0 to 255 let i = k mod 64 and d = 1, 7, 8 or 9 for k div 64 = 0, 1,
2 or 3. Pair k compares a_k = i with b_k = (i + d) mod 64, and descriptor bit k
is 1 when sample a_k is less than sample b_k. The 256 pairs are distinct, and a_k
differs from b_k in each.

Lists
-----

Each described frame has a list of its descriptors and positions. List 0 is
``u_desc_ram0`` with ``u_pos_ram0`` and list 1 is ``u_desc_ram1`` with
``u_pos_ram1``. Descriptor i of a frame goes to word i of its descriptor RAM and
its position to word i of its position RAM (bits 23:12 y and 11:0 x, with bits
31:24 written as zero). The first frame after reset uses list 0, and each
following frame uses the other list than the frame before it, including frames
with no keypoint.

A frame's first list write waits until the trailer of the frame before it has
been accepted on the match stream, because that frame's matching reads the list
that is about to be overwritten. The queue holds the frame's keypoints meanwhile.
This wait is normal: a frame under 208 rows releases its only band at its end.

Matching
--------

Once the frame-end entry of frame f has passed description, frame f is matched.
n_cur is the number of its descriptors and n_prev the number of the frame before
it (0 for the first frame after reset). With N lanes (parameter ``LANES``, 13 in this design):

* Passes are run when n_prev >= 2, or when n_prev = 1 and q = 0. For any other
  frame no pass is run, no descriptor passes and only the trailer is sent.
  With n_prev = 1 and q from 1 to 15 this is a rule and not an outcome of the
  ratio test, which would pass many descriptors against a second-best distance
  of 511 (all of them when q >= 5). The rule is kept from Release 1.1, so that
  q = 1 to 15 give the same results as there.
* Pass p (from 0 to ceil(n_cur/N)-1) loads current descriptors pN to
  pN+N-1 into the lanes, and the previous descriptors are broadcast in index
  order j = 0 to n_prev-1. Each lane computes the Hamming distance d of its
  descriptor and descriptor j, and updates its best distance, second-best distance
  and best index, which start at 511, 511 and 0: when d < best, the old best
  becomes second, best becomes d and the index j; otherwise, when d < second,
  second becomes d. Ties thus go to the lowest index.
* Current descriptor i passes when 8*best < q*second, with q from 1 to 15 the
  frame's ratio. With q = 0 the ratio test is off, and every current descriptor
  of a frame whose passes are run passes with its best distance and best index.

With n_prev = 1 and q = 0 one pass is run for each group of N current
descriptors, as for a longer list, and lasts N cycles. Each descriptor's best
distance is its distance to previous descriptor 0, its best index is 0 and its
second-best distance keeps the start value of 511. Its result word therefore
holds 127, the limit, in bits 63:57 (511 minus best is at least 255).

Lane loads for the next pass go into shadow registers during the broadcast. A
pass lasts max(n_prev, N) cycles, because the N shadow loads and the N result
reads each take N cycles. Results of a pass go into an N-entry result buffer,
and the next broadcast does not start until that buffer has been emptied, so a
stalled match stream loses nothing.

The broadcast register is held in two equal copies (parameter
``BROADCAST_COPIES``), loaded from the read register under one clock gate.
Lane i reads copy floor(i * 2 / N), so lanes 0 to 6 read copy 0 and lanes 7 to
12 read copy 1. Each broadcast bit then drives 6 or 7 lane inputs instead of 13,
which shortens its path into the lanes' group counts. The copies are equal
registers, and they stay in the netlist because synthesis keeps every register.

With ``tready`` held high, the trailer of frame f is first valid on the port
ceil(n_cur/N) * max(n_prev, N) + D_match cycles after the edge at which the
matcher takes the frame's end entry when its passes are run (n_prev >= 2, or
n_prev = 1 with q = 0), and D_match cycles after it otherwise, with
D_match = 2N + 11 (37 at N = 13). D_match is made of one cycle to
latch the ratio, N cycles to load the first pass's shadow registers, six cycles
for the end marker to pass the RAM, broadcast, count and distance stages, N + 2
cycles to drain the result buffer, and two for the handshake and the port
register. Every frame takes this path, including one with no pass, so D_match
does not depend on the data.

When the result buffer has no room as a pass's first distance reaches the lanes,
the pass is abandoned and issued again from its first broadcast, so a stall of
the match stream costs time but never a result. This needs N >= 4. The 1.33 GHz
grade has one more lane stage, D_match = 2N + 12 (38) and needs N >= 5 (section
The 1.33 GHz speed grade).

Match output
------------

Each passing current descriptor i gives one result word, in increasing i, and
the trailer follows with ``tlast``.

=======  ==========================================================
Bits     Result word
=======  ==========================================================
11:0     x of current keypoint i
23:12    y of current keypoint i
35:24    x of previous keypoint (best index)
47:36    y of previous keypoint
56:48    best distance, 0 to 256
63:57    second minus best, limited to 127
=======  ==========================================================

=======  ==========================================================
Bits     Trailer word
=======  ==========================================================
7:0      n_cur
15:8     n_prev
23:16    number of result words of the frame
31:24    frame number
39:32    flags
63:40    zero
=======  ==========================================================

Clocks, reset and modes
-----------------------

Clock
~~~~~

``clk`` is the only clock: 1.1 GHz (909 ps) in mode ``func`` and 250 MHz (4.0 ns)
in mode ``shift``. Mode ``func`` holds ``scan_en`` at 0 and ``shift`` at 1.

Reset
~~~~~

``rst_n`` is synchronous and active low, the only reset of the one clock domain.
It is registered at the port and reaches the units through a level of cloned
reset registers, so the units see it two cycles late. The flops of
``m_axi_fs_arvalid``, ``m_axi_fs_rready`` and ``m_axis_match_tvalid`` take
``rst_n`` from the pin, so these outputs are low from the first rising edge at
which ``rst_n`` is sampled low.

``rst_n`` must be low for at least 4 consecutive rising edges. A reset ends every
frame in flight without a trailer, frees every slot, empties the queue, the patch
buffer and both lists (n_prev becomes 0), drops a pending packet and sets the
frame number to 0. Only control state is reset. Datapath registers are not
reset, and every output they feed is qualified by a reset valid bit.

Let E0 be the first rising edge at which ``rst_n`` is sampled high. A pixel
stream transfer sampled at E0 is discarded, and transfers are accepted from the
next edge on. The units leave reset at E0 + 2. ``m_axi_fs_rready`` rises then, and
the block issues no AR and no result word before it.

Clock gating and idle
~~~~~~~~~~~~~~~~~~~~~

Four clock gates at the trunk gate the unit groups: front end (pixel input
beyond its port registers, line buffers, window, scoring, suppression, grid
selection), description (queue, patch fetch, descriptor), matcher (matcher and
lanes) and output (match output). A gate's enable is its group's busy flag, or
its wake term, or the internal reset. The front end's wake term is the
registered ``tvalid``. The pixel port registers, the reset registers, the frame
table and the busy flags stay on the ungated trunk, and a gated group is entered
only through an ungated register or a handshake, so no transfer is lost while a
gate opens and the wake-up latency seen at the ports is zero cycles. Below the
group gates, register banks have their own gates driven by their stage valid or
load enable. The row number that travels with each pixel through the front end
changes once a row, so each of its copies (pixel input, line buffer, window,
the four scoring stages and the four suppression stages) has a gate that opens
only when the stage is valid and the value to be loaded differs from the one
held, and the row counters of the pixel input have a gate that opens only where
they load. Each such register holds the same value in every cycle as a register
loaded with its stage. Every gate's test enable is ``scan_en``.

With the block configured and no frame in flight, only the trunk, the port
registers and leakage remain.

Scan
~~~~

Every flop is a scan flop. Eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``
are stitched by location after the first placement. ``scan_en`` selects shift.

Memories
--------

All nine macros are single-port (one read or one write a cycle) with a
typical-only timing view, so every figure that rests on them is an estimate. A
read returns the word on the cycle after its request.

===================  ================  ====================  =========================================
Instance             Macro             Use                   Accesses
===================  ================  ====================  =========================================
``u_line_ram0..2``   fakeram7_256x256  two lines each        2 reads and at most 1 write in 32 pixels
``u_score_ram``      fakeram7_256x256  two score lines       2 reads and 1 write in 32 pixels
``u_patch_ram``      fakeram7_64x256   two patches           32 writes and 32 reads a patch
``u_desc_ram0..1``   fakeram7_256x256  descriptor lists      1 write a keypoint, 1 read a cycle matching
``u_pos_ram0..1``    fakeram7_256x32   positions             1 write a keypoint, reads by match output
===================  ================  ====================  =========================================

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 3840x2160 stream at 120 frames a second is 995 Mpixel/s. At one pixel a cycle
that takes 905 Mcycle/s of the 1.1 GHz clock, leaving 10% for packets and
blanking. The sustained workload must keep at least 0.905 pixels a cycle from its
first pixel to its last result word.

With N lanes a frame of n_cur keypoints against n_prev takes
ceil(n_cur/N)*max(n_prev, N) cycles of matching, 7,200 cycles for 240 against 240
at N = 8, far below the 8.3 million cycles of a 4K frame.

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The core is the standard-cell area at the floorplan plus the 19,016 um2 of the
nine RAMs (six 256x256 of 2,793 um2, one 64x256 of 1,556 um2 and two 256x32 of
351 um2), divided by the starting utilization of 54%, in a rectangle of 1.6:1.
The RTL was frozen at commit a495bab, with 13 lanes. Its floorplan has
8,642.5 um2 of cells, which gives a core of 286.416 x 179.010 um
(51,271.3 um2) and, with 2.16 um on every side, a die of 290.736 x 183.330 um
(53,300.6 um2). The core is taller
than the 168 um of two stacked RAMs, so each RAM column stands flush with the
north and south core edges. Later RTL changes need a reason from a report, a
review or a failing test.

Timing budget at SS
~~~~~~~~~~~~~~~~~~~

==================  ==================================================================
Path                Budget
==================  ==================================================================
flop to flop        909 - 25 uncertainty, less setup and clock-to-Q of a scan flop
                    (26 and 69 ps for SDFHx1 LVT), divided by 1.05 for OCV: about 700 ps
                    of logic, so the scoring datapath is LVT
RAM read            218 ps access, 240 ps with the 10% derate, so RAM outputs are
                    registered before any logic
RAM inputs          50 ps setup and hold (55 ps with the derate), driven from flops
pixel inputs        360 ps outside, about 490 ps left, straight into a flop
read port           450 ps each way, R channel captured unconditionally, ``rready``
                    from a flop
match stream        410 ps each way, two-entry register slice at the port
==================  ==================================================================

Every scoring stage's worst path must be at least 55% of the period (500 ps) at
SS, so each stage holds 500 to 700 ps of logic.

Floorplan of the square slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative ``gme_square`` is the same function (Release 1.2's RTL, the
revision's) at the same clock, corners, uncertainties, port budgets and modes,
in the square slot of 224 x 224 um that the next chip gives the block, with
the scaler to the south, the memory fabric to the west and the global-motion
fit to the north. Its flow configuration is ``flow/config_square.mk``
(``make PART=square``).

Outline. The slot fixes the outline. With the 2.16 um margin of the 1.1 GHz
part and the core on the row and site grid (0.054 um sites, 0.270 um rows),
the core is 4,068 sites by 813 rows, 219.672 x 219.510 um (48,220.2 um2), and
the die 223.992 x 223.830 um (50,136.1 um2, within the slot's 50,176 um2 and
5.9% under the 1.1 GHz part's 53,300.6 um2). The aspect is 1.00.

Area. The nine RAMs take 19,016.3 um2, 39.4% of the core. The synthesised
netlist of the revision's RTL at 909 ps (``make PART=square synth``) has
8,560.1 um2 of cells at the floorplan, so the starting utilization is 57.19%,
against the 54% of the 1.1 GHz part, which the slot cannot give. The core
less the RAMs and their 2 um halos leaves 27,077.7 um2 in arrangement A
(26,757.3 um2 in B), which the netlist fills to 31.6% at the start. The
1.1 GHz part's final layout holds about 10,700 um2 of cells (hold buffers,
tree and the 215 um2 of spares included); at that the core is about 61%
used and the free area about 40%. The floorplan check of the part
(``make PART=square check-floorplan``) holds the core to 219.672 x 219.510 um,
the aspect to 1.00 and the starting utilization to at most 57.5%.

Pins. Each interface sits on the edge that faces its neighbour, on every
other track (0.096 um pitch), 0.024 x 0.084 um as in the 1.1 GHz part, at
least 10 um from a corner, off every stretch of the edge that a RAM within
10 um of it fronts (with its 2 um halo), and as near as that allows to the
mean place of the registers of the unit behind it as the placement without
pins leaves them (``flow/pins.tcl``). The derivative's pin list
(doc/lef_pins_square.txt, written from its LEF abstract) records the places
that this gave, and ``make PART=square check-pins`` holds every later build
to them. In the kept arrangement the south group stands at x 69.1 to 72.0 um,
the read port at y 184.3 to 213.8 um (10 um from the north-west corner) and
the match stream at x 166.2 to 172.5 um.

=======  ================================================  =====  =====  ==========================
Edge     Ports                                             Pins   Layer  Centred on
=======  ================================================  =====  =====  ==========================
south    ``s_axis_pix_*``, ``clk``, ``rst_n``, ``scan_*``  31     M5     ``u_pixel_in`` registers
west     ``m_axi_fs_*``                                    308    M4     ``u_patch_fetch`` registers
north    ``m_axis_match_*``                                67     M5     ``u_match_out`` registers
east     none                                              0
=======  ================================================  =====  =====  ==========================

The read port takes 29.5 um of the west edge, the match stream 6.3 um of the
north edge and the south group 2.9 um. The supply pins are the M8 and M9
straps at the 1.1 GHz part's pitch of 21.6 um (1.6 um wide), and the grid
below them is the 1.1 GHz part's (``flow/pdn.tcl``), whose offsets count from
the core's edges.

Clock root. ``clk`` is on the south edge, beside the pixel stream, so the tree
runs from south to north and the matcher's lanes and the match output are its
farthest leaves. The tree has the 1.1 GHz part's idle and group gates; delay
buffers on the ungated branches are set only if the derivative's own clock
report calls for them.

Macros. Every RAM is R0 (pins on its west edge) or MY (east), and each pin
edge faces the logic that uses it across a channel of at least 20 um. Two
arrangements are built (``flow/macros.tcl``, ``ARRANGEMENT=columns`` or
``rows``); both were compared at placement, global route and after routing,
and A is the derivative's (runs/ record Release 1.4).
Lower left corners in um, die coordinates:

=================  ====  ====================  ====  ====================
RAM                A: columns                  B: rows
-----------------  --------------------------  --------------------------
\                  Or.   x, y                  Or.   x, y
=================  ====  ====================  ====  ====================
``u_line_ram0``    MY    2.160, 2.160          MY    2.160, 2.160
``u_line_ram1``    MY    2.160, 88.512         R0    83.376, 2.160
``u_line_ram2``    R0    83.376, 2.160         MY    116.640, 2.160
``u_score_ram``    MY    83.376, 88.512        R0    177.888, 2.160
``u_patch_ram``    R0    83.376, 174.864       R0    26.160, 88.512
``u_desc_ram0``    R0    188.544, 2.160        MY    59.376, 137.664
``u_desc_ram1``    R0    188.544, 88.512       R0    156.192, 137.664
``u_pos_ram0``     MY    181.104, 179.664      R0    213.456, 179.664
``u_pos_ram1``     R0    213.456, 179.664      R0    213.456, 135.264
=================  ====  ====================  ====  ====================

Channels in front of pin edges:

=============================  ========================  ========================
Channel                        A: columns                B: rows
=============================  ========================  ========================
front end (line RAMs)          47.97 um, y 2 to 173      47.97 um, y 2 to 86
suppression (score RAM)        71.92 um, shared with     28.00 um, y 2 to 86
                               the lanes
fetch (patch RAM to pins)      81.22 um, y 172 to 222    24.00 um
lanes (descriptor RAMs)        71.92 um, y 2 to 173      63.57 um, y 138 to 222
match output (position RAMs)   23.99 um                  24.00 um
=============================  ========================  ========================

In A the line RAMs stand stacked at the west edge and face ``u_line_ram2``
across the front-end channel over the pixel pins; the score RAM stands on
``u_line_ram2`` and faces the suppression and matching logic; the descriptor
RAMs stand at the east edge and face west, so the lanes lie between them and
the score RAM; the patch RAM stands on the score RAM and faces west, so the
fetch logic and the descriptor's row register, which takes the RAM's read
word, lie in the north-west band between it and the read port, a band that
opens south into the front-end channel; the position RAMs face each other
across the match output under the match pins. In B the south
row holds the line RAMs and the score RAM (``u_line_ram0`` facing
``u_line_ram1`` across the front-end channel, ``u_line_ram2`` back to back with
``u_line_ram1`` and facing the score RAM), the patch RAM stands off the west
edge at mid-height, and the north row holds the descriptor RAMs facing each
other across the lanes, with the position RAMs stacked at the north-east
corner facing the match output. In B ``u_line_ram2`` faces away from the front-end channel behind
``u_line_ram1``. One 256-bit assembly register writes all three line RAMs,
so its 266 inputs cross ``u_line_ram1`` and ``u_line_ram2`` (66.5 um), and so
does its read word on the way to the window. The RTL captures it in the line
buffer's slot registers (``slot_word4`` and ``slot_word5``) and has no register
for the crossing, so the crossing lies either in the RAM's read path (240 ps
of access with the derate) or in the path from the slot registers to the
window, wherever the placer puts those registers.

Stacked RAMs stand 2.35 um apart: in A, the height that the column of
``u_line_ram2``, the score RAM and the patch RAM leaves is split into two equal
gaps, and every stack takes that gap; the sliver is blocked. Abutting RAMs
leave the pins at the lower one's top corner without spacing to the upper
one's obstruction, and the router could not close there. Soft keep-outs of
10 um cover every pin edge, as in the 1.1 GHz part. Spare groups have the
1.1 GHz part's contents (about 2% of the standard-cell area) on a grid
centred on the core at 14.4 um: 15 by 15 points, 9 um in from every edge.
Outside the RAMs and their 3 um clearance, 126 points remain in A and 120 in
B (117 on the 16 um grid of the 1.1 GHz part), so the inventory is 8% and 3%
larger, about 232 and 221 um2. Every fourth group has a flop, and those
flops are in the clock tree as sinks of the ungated trunk, with their data
inputs on ties of their own.

Power and IR drop. The chip's bump rule (integration notes, bump map) gives
the square die 25 ``VDD`` and 16 ``VSS`` feed points (``scripts/power_sources.py``
on the derivative's floorplan, in signoff/gme_square.toml), against 24 of each
in the 1.1 GHz part. ``VSS`` bumps stand at x and y from 37.0 to 187.0 um,
and feed the nearest ``VSS`` M9 strap at x 27.76, 92.56, 135.76 or 178.96 um,
so the strips without a ``VSS`` point are 45.0 um on the east edge, 27.8 um on
the west and 36.9 um on the south and north. In A the descriptor RAMs stand
in the east strip and ``u_line_ram0`` in the south-west corner; in B the score
RAM stands in the south-east corner and the descriptor and position RAMs
reach into the north strip. The IR check at the first placement of both
arrangements decides whether they may stay there.

Timing budget. The budgets are the 1.1 GHz part's (above): 360 ps outside for
the pixel stream, 450 ps for the read port and 410 ps for the match stream.
Each group's pins stand near the logic that registers them: the read port
faces the fetch logic across the fetch band (A) or channel (B), the pixel
pins lie under the front-end channel and the match pins over the match
output. At about 400 ps to spare on each port path, the distance from pin
to flop does not limit them.

Floorplan of the 128-bit RAM part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part ``gme_ram128`` is the same function (Release 1.2's RTL, the
revision's) at the same clock, corners, uncertainties, port budgets, modes and
outline as the 1.1 GHz part, for a chip whose memory library has no 256-word
macro wider than 128 bits. Its flow configuration is ``flow/config_ram128.mk``
(``make PART=ram128``).

Memories. Each of the six 256x256 RAMs (``u_line_ram0..2``, ``u_score_ram``,
``u_desc_ram0..1``) is a pair of ``fakeram_256x128`` macros behind the same
wrapper ports, in the part's own wrapper (``ram128/sram_256x256.v``):
``u_low`` holds bits 127:0 and ``u_high`` bits 255:128, and both take the same
address, chip enable and write enable. No unit's RTL changes, so latency,
bench stimulus and results are those of the 1.1 GHz part. A 256x128 is
16.72 x 84.0 um (1,404.5 um2) with its signal pins on M4 along the west edge
of the master and obstructions on M1 to M4, and its Liberty view gives the
256x256's access time, pin timing and internal power. The block then holds
15 macros, 19,112.1 um2 drawn, and the synthesised netlist's 8,556.0 um2 of
cells start at 53.96% of the core of 286.416 x 179.010 um. The six pairs
have 1,656 input pins (1,536 data inputs as before, and each address and
enable now twice), each with 50 ps of hold to meet at SS and FF. For static IR
drop each 256x128 is modelled at 0.82 mW, 9.84 mW for the twelve against the
9.0 mW of the six 256x256.

Columns. A macro's pins lie along one 84 um edge, so two macros stack in a
column of the 179.01 um core, flush with its south and north edges, with a
gap of 10.97 um at mid-height that is blocked for cells. Its rows cross the
gap between back-to-back columns too, far from any tap, so that stretch is
blocked as well. Twelve macros make six
columns, and since a channel is faced by at most two pin edges, the columns
stand around three channels. Back-to-back columns stand 2.38 um apart (at
least 2.35 um, rounded up to the 48 nm grid). From west to east:

====  ===============  ===============  ============  ===========
Col.  x (um)           Pins face        A: stacked    B: across
====  ===============  ===============  ============  ===========
1     2.160-18.880     east             line RAM 0    line RAMs 0 and 1, ``u_low``
2     58.848-75.568    west             line RAM 1    line RAMs 0 and 1, ``u_high``
3     77.952-94.672    east             line RAM 2    line RAM 2
4     168.624-185.344  west             score RAM     score RAM
5     187.728-204.448  east             desc. RAM 0   desc. RAMs 0 and 1, ``u_low``
6     271.824-288.544  west             desc. RAM 1   desc. RAMs 0 and 1, ``u_high``
====  ===============  ===============  ============  ===========

In A the halves of a RAM share a column: ``u_low`` in the south slot (R0 or
MY) and ``u_high`` in the north slot turned upside down (MX or R180), so that
the two rows of address and enable pins meet across the mid-height gap,
12 to 22 um apart instead of 96. In B the line RAMs 0 and 1 and the
descriptor RAMs are split across their channel, the RAM 0 of each pair in the
south slots and ``u_low`` to the west, all R0 or MY; the line RAM 2 and the
score RAM stay stacked as in A, since a half across the middle channel would
put a 128-bit read and write word about 93 um farther from its logic. An MX
or R180 macro at an origin on the 48 nm grid puts its M4 pins 24 nm off the
tracks, so its origin lies 24 nm above that grid (y 97.128 um) and every pin
lands on a track. The floorplan check holds each flipped macro to that.

Channels. The columns leave 181.30 um of channel:

=============  =========  ===========================================================
Channel        Width      Holds
=============  =========  ===========================================================
front end      39.97 um   pixel input, line buffer, window, frame table, scoring
middle         73.95 um   suppression, grid selection, queue, fetch, descriptor, the
                          patch RAM and the position RAMs
lanes          67.38 um   matcher, lanes and match output
=============  =========  ===========================================================

The patch RAM (33.25 x 46.8 um) stands in the middle channel with its pins
east, 20.0 um from the score RAM's pin edge, and its back 20.7 um from the
line RAM 2's pins. That needs 74 um, and the 60 um middle channel with a
16 um east strip for the match output would leave the patch RAM's back 6.8 um
from the line RAM 2's pins. The patch RAM's and the score RAM's pin edges
share their 20 um alley, which the two 10 um keep-outs fill: giving each of
them 20 um of its own takes 93.3 um. The rule for this pair is therefore
20 um between the facing macros. The
descriptor RAM 1 column therefore stands flush with the east core edge, the
match output sits at the east end of the lanes' channel, and the match pins
pass through that column's mid-height gap. The patch RAM's top is 24 um
below the north core edge (y 110.352 to 157.152 um), which leaves the fetch
logic a band under the read port's pins. The position RAMs stand stacked at
the south end of the middle channel (x 114.672 um, y 2.160 and 46.512 um),
with their pins east toward the lanes and the match output, 45.6 um from the
score RAM's pin edge, and their backs 20.0 um from the line RAM 2's pins.

With the 1.1 GHz part's areas by unit (lanes and matcher 5,030 um2, middle
units 2,733 um2, front end 2,150 um2) the free area outside the 2 um halos is
about 6,440 um2 in the front end, 9,580 um2 in the middle and 11,350 um2 in
the lanes' channel, 33%, 29% and 44% filled at the start; outside the 10 um
keep-outs at the pin edges the front end and the lanes are about 60% filled.
The widths were set so that the lanes, the densest logic, have the most room
that the patch RAM leaves; the density of each channel at placement is in the
run record of Release 1.5.

Pins. Every interface stays on its released edge and inside its allowed
range (integration notes, pins), on every second track, 0.024 x 0.084 um.
The pixel, clock, reset and scan pins keep their released places, which lie
in the line RAM 0 column's mid-height gap. The read port's 308 pins move,
in their released order, to a row of least pitch over the middle of the
middle channel, and the match stream's 67 pins to a row in the descriptor
RAM 1 column's gap:

==============  =====  =====  ====  =======================  ======================
Interface       Edge   Layer  Pins  Span (um)                Allowed range (um)
==============  =====  =====  ====  =======================  ======================
pixel stream    west   M4     14    y 94.860 to 96.492       y 86.660 to 96.652
scan            west   M4     17    y 86.700 to 96.588       y 86.660 to 96.652
frame-store     north  M5     308   x 116.940 to 146.412     x 116.434 to 194.304
read
match stream    east   M4     67    y 88.524 to 94.860       y 44.660 to 138.652
==============  =====  =====  ====  =======================  ======================

The list of places is ``doc/lef_pins_ram128.txt``, written by
``scripts/lef_pins.py move`` from the 1.1 GHz part's list, and
``make PART=ram128 check-pins`` holds the part's LEF abstract to it.

Crossings. Three groups of buses cross columns, on M6 over the macros (the
only horizontal layer that they leave free, since M4 is blocked there):

* The line RAM 2's read word goes from the RAM straight into the line
  buffer's slot registers (``slot_word4``, ``slot_word5``), and its write word
  comes from the one assembly register that writes all three line RAMs. Both
  cross the line RAM 1 and 2 pair, 36 to 76 um from pin to register.
* The descriptor's writes to the descriptor RAM 1 go from registers to the
  RAM across the score and descriptor RAM 0 pair and the lanes' channel, 100
  to 170 um.
* The position RAMs' read words pass two multiplexers on their way into the
  match output's queue registers, and their requests (``pos_read``, built
  from the match output's valid flags, and the address through the matcher's
  list multiplexer) come through logic. Both cross the score and descriptor
  RAM 0 pair and the lanes' channel, 160 to 225 um.

The RTL is fixed for this part, so no register can be added on these paths.
At about 480 ps for the longest (240 ps of access with the derate, 60 ps of
multiplexers, 130 ps of wire and 26 ps of setup, with the OCV) against
884 ps, each meets its budget by estimate; placement and routing report
them.

Clock and power. One tree from the west ``clk`` pin, as in the 1.1 GHz part,
with twelve 256x128 clock pins where there were six 256x256 ones. The two
halves of a RAM share one clock buffer between their clock pins, which lie
12 um apart across the mid-height gap. The tree builder balances each gated
branch on placement estimates, and the branches drift apart after it, so the
routed stage reads every register's arrival on the extracted wires and delays
the highest clock net whose registers all arrive more than 60 ps (the flow's
timer, about 53 ps at sign-off) before the last register. The ungated
branches get no delay buffers of their own. The grid is the 1.1 GHz part's, with M5 straps over every macro
(``flow/pdn.tcl``), and the feed points are its 24 of each rail. Spares and
clocked spare flops are as in the square slot, on the 1.1 GHz part's 16 um
grid.

The 1.33 GHz speed grade
------------------------

The grade ``gme_1g33`` runs ``clk`` at 752 ps (1.33 GHz) for 4K at 144 frames/s:
3840 x 2160 x 144 = 1,194.4 Mpixel/s at 0.905 pixels a cycle needs 1.320 GHz.
Its function, results and their order are the 1.2 GHz grade's, and so are the
outline, pins, corners, uncertainties, port budgets in ps, modes, scan and
clock gating. Its RTL is the revision's with three changes, kept as the patches
``grade_1g33/*.patch`` and applied to a copy of the revision's RTL by
``make PART=1g33 grade-rtl``. Their values (L = 5, the lanes' depth) are plain
values of the patched files, so the released parts' RTL is unchanged.

Scoring pipeline
~~~~~~~~~~~~~~~~

L = 5. The five stages split the chain where the four-stage pipeline had no
register, two of them inside adder trees:

=====  ====================================================================
Stage  Logic into its registers
=====  ====================================================================
1      gradients, squares and product rows, column trees to four rows; the
       32 brighter and darker compares of the segment test
2      the earlier columns' sums, the window sums as one six-row tree and
       its add; the nine-in-a-row test
3      trace, the 34 response rows and the response tree to six rows
4      the last three tree levels and the low 20 bits of the final add; the
       least response of the score threshold
5      the high 16 bits of the final add, the threshold compare and the
       score code, into ``score_pipe``'s output register
=====  ====================================================================

The response registers of stages 3 and 4 load only for a centre that passed
the segment test inside the border, through clock gates enabled by that stage's
valid and keep bit, since every other centre scores 0. Every stage keeps its
valid and its clock gate, so the score still leaves exactly L = 5 cycles after
its column. ``LATENCY`` of the grade's ``score_pipe`` is 5, and the RTL asserts
it. The row number has a gated copy in each of the five stages. Every stage
must take at least 55% of 752 ps (413.6 ps) at SS.

Lanes and matching
~~~~~~~~~~~~~~~~~~

Each lane counts the differing bits in 16 groups of 16 bits (5-bit counts) and
adds one registered stage between the counts and the distance, which holds the
16 counts as three carry-save words. The distance register adds them. The
counts, the added stage and the distance each load only when their stage of
the broadcast is valid, through a clock gate of their own, so they are idle
outside matching. The best-and-second update stays a one-cycle loop.

==========================================  ==============  ==============
Quantity                                    1.2 GHz grade   1.33 GHz grade
==========================================  ==============  ==============
stages from broadcast register to distance  2               3
group counts per lane                       8 of 6 bits     16 of 5 bits
D_match                                     2N + 11 (37)    2N + 12 (38)
pass length                                 max(n_prev, N)  max(n_prev, N)
lanes needed for abandon and reissue        N >= 4          N >= 5
==========================================  ==============  ==============

The end marker passes the added stage too, so D_match has seven cycles for the
RAM, broadcast, count, partial and distance stages where the 1.2 GHz grade has
six. A pass is abandoned or committed when its first distance reaches the
lanes, in the sixth cycle after its first issue. The next pass's first,
issued max(n_prev, N) cycles later, loads the active registers two cycles after
its own issue, and that load must come after the decision, which needs
max(n_prev, N) >= 5 and so N >= 5. The RTL asserts it.

Read port and match stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

``m_axi_fs_arready`` and ``m_axis_match_tready`` each drive only the select of
a multiplexer ahead of a register's D pin, between two values that come from
registers, and neither reaches a clock gate's enable. ``m_axi_fs_rvalid``
reaches only the captured beat valid (``rvalid & rready``). Every output comes
straight from a flop, so no output depends combinationally on an input.

=========================  ==========================================================
Input                      Registers whose next value it selects
=========================  ==========================================================
``m_axi_fs_arready``       ``m_axi_fs_arvalid``, the address and length registers,
                           the request count and the request read pointer
``m_axis_match_tready``    ``m_axis_match_tvalid``, the port data and last registers,
                           the skid count, both skid pointers and the trailer flag
=========================  ==========================================================

The match stream's port register has a two-entry skid queue behind it. A word
that arrives while the port holds a valid word is written into the free skid
entry whether or not ``tready`` takes the port word, so the entries and their
gates never wait for ``tready``. The rule that keeps room for the RAM's read
data is the 1.2 GHz grade's, and the queue takes and gives words in the same
cycles as the 1.2 GHz grade's. ``m_axi_fs_arvalid`` and ``m_axis_match_tvalid`` stay high with their
payload unchanged until their handshake, and the RTL asserts both.

The flops of ``m_axi_fs_arvalid``, ``m_axi_fs_rready`` and
``m_axis_match_tvalid`` are clocked from the ungated trunk and keep their reset
from the pin, so the description and output gates no longer open on the reset
pin and every group gate opens on registered terms alone. The reset behaviour
at the ports is unchanged.

