GME block verification
======================

The block is verified at its ports by one self-checking testbench,
``tb/gme_tb.sv``, written from the specification and the
interface specification without reference to the RTL. The
expected words come from the reference model in ``model/``. The generator
``tests/gen_cases.py`` builds every run's stimulus, runs the model on it and
writes both to ``tests/cases/``, so the stimulus and its expected results have
one source.

Testbench
---------

The design stands once as ``dut`` with its default parameters. The testbench
has four parts, each a clocked process.

==================  ===========================================================================
Part                Function
==================  ===========================================================================
sequencer           runs the stimulus program: packets, frames with ``tvalid`` gaps and ``tlast``
                    faults, resets, waits on port events, and the settings of the other parts
read slave          AXI4 read slave of 256 bits serving the frame store, with ``arready`` and
                    ``rvalid`` stalls, a read latency and an error response on a chosen beat
fetch checker       compares every read burst with the patch rows of the expected keypoints
match checker       compares every match-stream word with the model, drives ``tready``
==================  ===========================================================================

The frame store and the streamed images are computed on the fly from the
image function of ``model/images.py`` (the same 32-bit hash in SystemVerilog),
so no image is stored. A byte that no stored frame holds reads as the
background value. Some runs stream background frames, whose pixels are the
background bytes of their own addresses. Their texture changes at every pixel,
which gives the scoring datapath more varied values than the 16x16 blocks of
the test images, and their descriptors lie close together, so the best and
second-best distances show in the result words.

Texture frames hold per-pixel noise from the same hash (``texture`` in the
generator, ``texel`` in the testbench), centred on 128, whose amplitude in bits
(0 to 8) is set for each cell column. The Harris response grows with the fourth
power of the contrast, so the cell winners of a texture frame lie between 1 and
about 2^27, across the code boundaries and the bits of the carry-save trees. In
the cells of lowest contrast many centres share the winning code, so a change of
one code in any of them moves the winner.

The texture hash takes x, y and the seed each times an odd constant, so a
texture moved by (dx, dy) is the same texture under another seed. The generator
uses this for moved texture frames (``moved_seed``), which equal the original
except in the dx columns at each change of amplitude.

Checks
~~~~~~

=================================  ===========================================================
Check                              Rule
=================================  ===========================================================
match words                        every word and its ``tlast`` equal the model's, frame by frame,
                                   under a mask where counts rest on timing (see below)
match stream hold                  ``tvalid``, ``tdata`` and ``tlast`` stay unchanged while
                                   ``tvalid`` is high and ``tready`` low
read bursts                        ``arsize`` 5, ``arburst`` INCR, ``arlen`` 0 or 1, address
                                   aligned to 32 bytes, no burst across a 4 KB boundary
read order                         each burst is the next patch row of the next expected keypoint,
                                   split in two single beats exactly when A0 mod 4096 = 4064, and
                                   a keypoint that overflow may have dropped can be passed over
read address hold                  ``arvalid`` stays high with ``araddr`` and ``arlen`` unchanged
                                   until accepted
reset                              ``arvalid``, ``rready`` and ``m_axis_match_tvalid`` are low from
                                   the second edge of a reset and at E0 and E0 + 1, and ``rready``
                                   is high from E0 + 3 on
unknown values                     the valid and ready outputs are never X or Z out of reset
completion                         every expected frame and patch has arrived at the end of a run,
                                   and nothing more arrives in the 500 cycles that follow
progress                           a run fails when no port moves for its stall limit, or when it
                                   passes its cycle limit
=================================  ===========================================================

The read slave and the match checker hold ``arready``, ``rvalid`` and every
transfer off while ``rst_n`` is low, as a fabric that shares the reset does. A
reset ends every frame in flight: the words of frames that were cut must be a
prefix of the model's, and the expectations then restart with the next
segment, the traffic up to the next reset, with n_prev 0 and frame number 0.
The model is run once a segment, with any transfer sampled at E0 left out.

Flags that rest on timing are set by the scenario and not by the model. An
error response on beat k after a reset belongs to patch k div 64 in description
order, so the generator sets flag 3 of that patch's frame. A frame that arrives
while four frames hold the slots is passed to the model as dropped.

The model keeps every keypoint, so a frame that overflows the keypoint queue is
given flag 2 by the scenario, and which of its keypoints are kept rests on how
far description got. Its trailer is compared under a mask that leaves out n_cur
and the result count, so flag 2 is required, and its result words pass
unchecked. The frame matched against it has n_prev and the result count left
out in the same way. The reads may skip any keypoint of the overflowing frame
but must keep the order of the others. Flag 2 must appear nowhere else.

Runs
----

=============  =============================================================  ============================================
Run            Stimulus                                                       Rule or review finding
=============  =============================================================  ============================================
workload       three 1920x64 frames with global motion, packets and frames    throughput (Sizes and margins), power
               back to back at the least blanking, ``tready`` high, read      activity
               latency 24
stalls         three background frames with ``tvalid`` gaps, ``tready`` low   Match stream, Read port, flag 3
               for 2,000 of every 3,000 cycles and random otherwise, random
               ``arready`` and ``rvalid`` stalls, latency 40, an error
               response
backtoback     five background frames at the least blanking with different    R2, flags 0 and 3
               base, stride, ratio and FAST threshold, a missing ``tlast``
               in the second, an error response on the last beat of the
               first
wake           a packet in the first cycle after 700 idle cycles, a packet    R3, Reset
               whose first byte is at E0 + 1, and one at E0
idlereset      a reset of 100 edges while idle after two populated lists, a   R4
               frame with no packet, then configured frames
resetaxi       resets of 4 edges with a read address held off and between     R5
               the two beats of a burst, then normal frames
lists          four frames in flight while ``tready`` is low (frame 0's       R6, Matching, Keypoint queue, flag 2
               trailer held, fourteen and thirteen keypoints waiting, then a
               64x2160 frame whose twelve bands overflow the queue, flag 2),
               n_prev of 0, 1, 2, 13 and 14, fourteen keypoints against two
               (two passes shorter than N), thirteen against fourteen (every
               lane's best index and second-best distance reach the result
               words), a frame with no keypoint behind held results,
               ``tready`` low for 4,000 of every 5,000 cycles and for 6,000
               at once
slots          a 960x64 frame followed at once by 64x64 frames, then five     R7, Frame slots
               frames while ``tready`` is low, the fifth dropped (flag 5)
resets         resets in mid-frame, between the beats of a burst and in the   Reset
               middle of a result packet, each followed by a packet at
               E0 + 1
resetsaxi      the stimulus of ``resetaxi``, 500 idle cycles, then that of    R5, Reset
               ``resets`` from its first reset of 8 edges
packets        zero and one feature, every packet rejection (one of 29        Configuration packet, Frame start, Grid
               bytes) alone and then before a frame start, each followed by   selection, flags 0, 1 and 4
               a frame cut after one row, packets cut by a pixel and by a
               frame start, pixels outside frames, a ``tlast`` in mid-line,
               a 64x1760 frame cut by a packet two rows after band 8 is
               released, and a frame cut by a frame start
bands          a 3840x210 texture frame with ``tvalid`` gaps (two bands       Grid selection, Keypoint queue, R7, Harris
               released two rows apart, 40 keypoints), FAST and score         response, FAST test
               thresholds of 0, read latency 60 and ``rvalid`` high one
               cycle in twenty, followed at once by a 64x64 frame
longlist       a 1024x64 texture frame, then a 3488x1176 frame of the same    Lists (133 descriptors, addresses past
               texture (19 x 7 cells) with ratio 13, then at once a 800x216   127), Matching, Frame slots (ratio of
               part of it with ratio 9, amplitude 8 bits in every column,     slot 0)
               FAST threshold 10, score threshold 0, read latency 24
ratiooff       ten background frames in three groups sent back to back, one   Matching (q = 0 with n_prev 0, 1, 2, 14 and
               of 3840x209 and nine of 64 rows, q of 0 or 7 changing between  40, n_prev 1 with q = 7, q of the frame
               frames, n_prev of 0, 1, 40, 1, 2, 14, 14, 14, 0 and 1, forty   being matched, a pass dropped in mid-frame
               keypoints against one, fourteen against two and fourteen, a    against one, end markers dropped),
               frame with no keypoint, ``tready`` low for 1,500 of every      Configuration packet (ratio)
               3,000 cycles and random otherwise
fullsize       two 3840x2160 texture frames, the second moved by (3, 2) and   Grid selection (240 keypoints), Lists,
               sent after the first one's trailer, amplitudes of 5 to 8       Matching (passes dropped and issued
               bits, FAST threshold 10, score threshold 0, ratio 8, read      again)
               latency 24, ``tready`` low for 2,000 of every 3,000 cycles
               and random otherwise
ratiofull      a 3680x2129 texture frame (240 keypoints) with q = 7, then at  Matching (q = 0 against the full list of
               once a 1376x216 part of it with q = 0, FAST threshold 10,      240, end marker dropped and issued again),
               score threshold 0, read latency 24, ``tready`` high about one  Lists
               cycle in 32
=============  =============================================================  ============================================

The full-size run fills every one of the 20 x 12 cells in both frames, so both
lists hold 240 descriptors and positions, and each of the 19 passes of the
second frame broadcasts 240 previous descriptors. While ``tready`` is low the
result buffer stays full, so passes in mid-frame are dropped and issued again
with real results behind them. The long-list run and frame 1 of the ratio-off
run do the same with passes of N cycles. A ratio of 8 passes every keypoint
whose best and second-best distances differ, so 230 of the 240 keypoints give
result words, 109 of them past index 127 and 102 with a previous keypoint past
index 127. Their best distances run from 0 to 105 and their margins from 1 to
102.

The run takes 16,604,539 cycles: two frames of 8,294,400 pixels and their
packets, the description and trailer of the first frame before the second
starts, and the matching of the second under the stalls. A frame of 3,680 x
2,129 pixels would be the least that reaches the twentieth cell column and the
twelfth band, but only the full size also fills every word of the line buffers
and takes the row counter to 2,159. In Verilator the run takes 606 s of
processor time in the ``make sim`` build and 285 s in the build of sign-off's
mutants check, each on one thread.

The gate-level simulations of sign-off repeat the design's runs eight times,
so the full-size run is kept out of that list. Sign-off runs it as an extra
bench of the same testbench, which counts for coverage and mutants only, and
not at a release.

The long-list run is the design's own run past 128 keypoints. Its second frame
is 3488x1176 pixels: 3,488 is the narrowest width, a multiple of 32, whose
nineteenth cell column holds a scored centre (x = 3456 <= W - 17), and 1,176
rows give the seventh band eight scored rows. Every one of its 133 cells keeps
a keypoint. A frame of 129 cells needs at least about 4.08 million pixels in
any shape, and this one has 4.10 million. As the second frame after reset it
takes list 1, so descriptors and positions 128 to 132 use bit 7 of the
addresses of ``u_desc_ram1`` and ``u_pos_ram1``. The list is used in both
roles:

* As the current list it is matched against the six keypoints of the first
  frame, rows 0 to 63 and columns 0 to 1023 of the same texture. Each frame
  takes slot 0, which the trailer before it has freed, and the frame's ratio of
  13 sets bit 3 of the slot's ratio. One keypoint of the first frame is a
  keypoint of the second; for the other 132 the best and second-best distances
  among six descriptors lie close (margins of 0 to 127, 88 of them under 10),
  so all 133 keypoints pass, where the model passes only the exact match with a
  ratio of 5.
* As the previous list it is broadcast, all 133 descriptors, to the third
  frame, which follows the second at once and is the second's columns 2688 to
  3487 and rows 960 to 1175 under another seed. Its cells are the second
  frame's cells of bands 5 and 6 and columns 14 to 18, so its ten keypoints
  give ten result words, of which seven match the second frame's keypoints
  exactly: descriptors 110, 111 and 128 to 132 (best distance 0, margins of
  94 to 101).

The texture has an amplitude of 8 bits in every column, so a part of it is the
same texture under another seed (``moved_seed``). ``tready`` is low for 2,000
of every 3,000 cycles and random otherwise, so the result buffer fills during
frame 1's eleven passes and passes are dropped and issued again, as in the
full-size run. The run takes 4,343,868 cycles and checks 143 result words,
three trailers and 4,806 read bursts. Its cost, from the release run of
Release 1.0.1 unless named (run record Release 1.0.1):

==========================================  =======================================
Simulation                                  Processor time of the long-list run
==========================================  =======================================
``make sim`` build (Verilator, ``-O3``)     112 s, run alone
sign-off's bench build                      71 s; the twelve runs 126 s
sign-off's coverage build                   86 s
sign-off's mutants build                    70 and 76 s without a mutant, 83 to
                                            109 s for each of the 9 mutants
                                            that pass it (2 more fail in it)
gate level, synthesised netlist             185 to 248 s from each of 4 starts
gate level, final netlist                   1,664 to 1,765 s from each of 4
                                            starts
==========================================  =======================================

The final netlist's run is past gatesim's time-out of 20 minutes a run, so the
sign-off configuration sets ``patience = 3`` (its comment gives the figures).

The ratio-off run covers q = 0, which turns the ratio test off. Its frames are
background bytes from one region at a stride of 4,096, each moved down by a
few rows, so their descriptors lie close and q = 7 passes some of them and not
others. Frame 1 is 3,840 x 209 pixels and the others have 64 rows. The matcher
meets these cases:

* n_prev = 0 with q = 7 after the reset (frame 0), and with q = 0 after a frame
  without keypoints (frame 8). Only the trailer is sent.
* n_prev = 1 with q = 0. Frame 1 matches 40 keypoints against one in four
  passes of N cycles, and all 40 result words carry best index 0 and a margin
  of 127. Frame 9 does the same with one keypoint.
* n_prev = 1 with q = 7 (frame 3). No pass is run and only the trailer is sent.
* n_prev = 1 after a frame with the other kind of q. Frame 1 (q = 0) follows
  frame 0 (q = 7), and frame 3 (q = 7) follows frame 2 (q = 0). The matcher
  decides whether to run passes at an edge where its ratio register still
  holds the q of the frame before, so a decision taken from that register
  fails one of the two frames.
* n_prev = 40 with q = 0 (frame 2). Its one keypoint has best and second-best
  distances of 0, which no q from 1 to 15 passes.
* n_prev = 2, 14 and 14 with q = 0, 7 and 0, in frames 4 to 6 sent back to
  back. Every keypoint of frames 4 and 6 passes, and 5 of the 14 of frame 5.
* n_cur = 0 with q = 0 and n_prev = 14 (frame 7). Only the trailer is sent.

The stalls of ``tready`` keep the result buffer full. The first copy of a frame
into the buffer always finds it empty, because the trailer of the frame before
is sent only once the buffer has drained, so a frame of two passes can only
have its end marker dropped and issued again. Frames 4 and 6 do this against
two and fourteen previous descriptors. Frame 1 has 20 keypoints in each of two
bands, and 3,840 x 209 is the least frame that holds 40 (209 rows give the
second band one scored row). Its four passes let a pass be dropped in mid-frame
against one previous descriptor. The third pass is dropped while it loads the
shadow registers for the fourth, and each new issue requests those loads again
and leaves the lanes' active registers as the first issue loaded them. With
seed 1 the third pass is dropped 33 times, the fourth once and the end markers
of frames 1, 4 and 6 four times, once and once. The run takes 1,326,125 cycles,
checks 75 result words, ten trailers and 2,816 read bursts, and takes 39 s in
the ``make sim`` build.

The full-list run matches with q = 0 against 240 previous descriptors. A frame
of 3,680 x 2,129 pixels is the least that reaches the twentieth cell column and
the twelfth band, so the run takes 8,133,921 cycles and 321 s in the ``make
sim`` build, and it stays out of the main list as the full-size run does. Its
second frame is the first frame's columns 2,304 to 3,679 and rows 1,728 to
1,943 under another seed (``moved_seed``) and follows it at once. Its 16
keypoints take two passes of 240 cycles and all pass. The eight of its first
band are the first frame's descriptors 192 to 199 exactly (best distance 0),
and the best indices of the others reach 219. With ``tready`` high about one
cycle in 32, the results of the first pass are still held when the second
ends, so the end marker is dropped and issued again (13 times with seed 1).

The workload prints three figures. ``stream_pixels`` counts its pixels and
``stream_cycles`` the cycles from the first pixel to the acceptance of the last
trailer, both inclusive, so the pixel rate is their ratio. ``match_cycles`` is
the part of it after the last pixel.

Stress testbench
----------------

A second testbench, ``tb/gme_stress_tb.sv``, stands the design once as
``dut`` in the same way and reads the same four records from
``tests/cases/``, so the generator writes its runs as it writes the others.
It is written against the ports alone and adds the cases that registers added
on the handshake paths, in the scoring pipeline or in the lanes could break.
The words, reads, holds, reset and completion are checked as in the main
testbench, with these differences:

=================================  ===========================================================
Check                              Rule
=================================  ===========================================================
inputs between edges               every input changes a quarter cycle after the rising edge,
                                   the control inputs first at their opposite value and the
                                   data inputs with noise, so no AXI output may change at any
                                   time other than a rising edge
read address hold                  ``araddr``, ``arlen``, ``arsize`` and ``arburst`` unchanged
                                   and ``arvalid`` high until accepted
reset                              ``arvalid``, ``rready`` and ``m_axis_match_tvalid`` low at E0,
                                   E0 + 1 and E0 + 2, ``rready`` high on every edge from E0 + 3
                                   until the next reset, and every reset at least 4 edges long
=================================  ===========================================================

Handshake walks set the ready input from the valid output. Rise r of
``m_axis_match_tvalid`` (or of ``m_axi_fs_arvalid``) gets a low pulse of
``tready`` (or ``arready``) at an offset that steps through a range, one
offset a rise, so that the pulse meets each handshake of the burst that
follows the rise. At offset 0 the ready input is already low when valid
rises. At the end of a run the testbench prints the offsets at which a pulse
stalled a valid word. The read slave can also hold ``rvalid`` low before one
beat in every few, at a place that moves from group to group, so that the
gaps fall between bursts and between the two beats of a burst.

The runs take ``+test=NAME`` and ``+seed=N`` as in the main testbench, and
``make sim-stress`` builds the testbench in ``build/sim/stress/`` on the same
RTL as ``make sim`` (``build/grade_1g33/sim/stress/`` with ``PART=1g33``) and
runs all nine.

===========  ==============================================================  ============  =========
Run          Stimulus                                                        Cycles        Time (s)
===========  ==============================================================  ============  =========
chain        six background frames at the least blanking; ``tready`` is low  592,627       24.8
             from the last pixel of the 2528x209 frame (28 keypoints, three
             passes against two) to the end of the next frame, so its third
             pass is dropped and issued again, and it ends while the packet
             and pixels of the frame after arrive; ratios of 0 to 15 and a
             missing ``tlast``
treadywalk   fourteen frames of five keypoints with q = 0, ``tready`` pulses  718,039       26.8
             of one and of three cycles at offsets 0 to 4 of the result
             burst, then stalls of 60 cycles
arreadywalk  76 frames of one keypoint, ``arready`` pulses of one and two    312,981       12.0
             cycles at offsets 0 to 35 from ``arvalid`` rising (the 32 row
             bursts of each patch) and a stall of 120 cycles every ninth rise
rgaps        five frames with a gap of 1, 2, 3 or 7 cycles before one beat  256,971       8.9
             in five (320 gaps, 160 between the beats of a burst), random
             ``arready``, ``rvalid`` and ``tready``, an error response
resetread    resets with three bursts accepted and none of their beats       188,636       6.2
             delivered, between the two beats of a burst, and with 48 beats
             outstanding while results are held, each followed by a packet
             at E0 + 1 with ``arready`` and ``tready`` high from E0, then a
             packet whose first byte falls on E0 (flag 4)
resetmatch   resets after the third result word under random ``tready``,     432,528       15.5
             with a word held for 40 cycles, at full rate in a result
             packet, and while the next frame's pixels wait, each followed
             by frames at E0 + 1
shortzero    n_prev 1 to 12 with q = 0 in frames sent back to back, then     1,007,734     35.9
             fourteen keypoints (two passes) against twelve and one
             against fourteen, ``tready`` low 900 of every 2,000 cycles
shortratio   n_prev 12, 11, 8, 5, 3, 2 and 1 with q of 15, 11, 7, 5, 13, 9   462,159       14.7
             and 6 (no pass for n_prev = 1), under the same stalls
nearlanes    n_prev 12 against 28 keypoints (three passes), 28 against 13,   1,140,434     34.9
             13 and 14 against fourteen, ``tready`` low for 2,000 of every
             3,000 cycles and random otherwise
===========  ==============================================================  ============  =========

The times are wall times of one ``make sim-stress`` on the revision's RTL on
a shared machine, 180 s for the nine runs, and every run passes there. The
front end runs at about 30,000 cycles a second, so the cost of a run is
mostly its pixels: a 64-row frame holds one keypoint for every 192 columns. Each check was seen to fail on a bad input: the testbench's
``+flip_word=N`` inverts one expected word, and copies of the RTL outside
the repository made ``m_axis_match_tvalid`` fall in the second cycle of a
stall, made ``m_axis_match_tdata`` follow ``tready`` while ``tvalid`` is low,
loaded the read address on every edge and raised ``rready`` before E0 + 2.

Coverage
--------

Sign-off counts coverage on the RTL of commit 69962a1. The design's own bench
of commit 66a5ef6, the twelve runs that a release counts, covered all 1,252 lines
and 533 of 534 branches (99.8%) in the release run of Release 1.1. The branch not
reached is the matcher waiting in phase DONE for the match output
(``done_ready`` low). The long-list run's stalls of ``tready`` reach the
dropped and reissued passes, which before it only the full-size run reached.
On the RTL of commit 6a52549, with the full-size run as well, ``signoff run
signoff/gme.toml --only coverage -j 8`` covered the same branches as the
twelve runs alone; the full-size run took 352 s in its coverage build.

Mutants
-------

Sign-off draws its mutants from the text of the RTL, so a figure belongs to one
RTL commit. On the RTL of the metal-only revision (RTL commit 69962a1 with
eco/ratio_off.patch), the design's own twelve runs with ``ratiooff`` in place
of ``resets`` caught 26 of 30 mutants over all modules and 17 of 20 in control
logic, with the same seven survivors as the draw below; with ``longlist`` out
in place of ``resets`` they caught 24 of 30, and the two more survivors (bit 7
of ``u_desc_ram1``'s address held at 1, bit 3 of slot 0's ratio held at 0) are
caught by the long-list run alone. The same twelve runs covered all 1,252
lines and 533 of 534 branches of that RTL.

On the same RTL, the twelve runs with ``resetsaxi`` in place of ``resetaxi``
caught 26 of 30 mutants over all modules and 17 of 20 in control logic, with
the same seven survivors, and covered the same 1,252 lines and 533 of 534
branches. These figures come from ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on a copy of the revision's
configuration with no frozen layout and no extra bench, so they count the
twelve runs alone.

On RTL commit 69962a1, with the testbench and cases of commit 66a5ef6:

* The design's own bench, which is what a release counts, caught 26 of 30
  mutants over all modules (at least 26 needed) and 17 of 20 in control
  logic (at least 14 needed) in the release run of Release 1.1.
* ``signoff run signoff/gme.toml --only bench,coverage,mutants -j 8``, with
  the full-size run of the extra bench as well, caught 26 of 30 and 17 of 20,
  every catch by one of the twelve runs. Against the draw on RTL commit
  6a52549 one mutant is new: number 11 fell on bit 2 of the compare in the
  enable of the new stage 2 row-number gate, was proved equivalent (a
  power-saving enable) and was replaced. The other mutants are those of the
  earlier draw, and the survivors are the same seven.

The long-list run catches the two that only the full-size run caught before:
address bit 7 of descriptor RAM 1 held at 1 (the first result word of frame 1
differs, since descriptor 128 overwrites descriptor 0), and bit 3 of frame
slot 0's ratio held at 0 (frame 1's ratio of 13 becomes 5). On the cases of
commit e90a46e the eleven runs before it caught 24 of 30.

Sign-off counts an output in every cycle, valid or not. The four survivors of
the draw over all modules were read again against that rule, in the RTL and
the testbench, by reasoning and not by a proof; for none of them could a port
show the change in any cycle, so no check was added for them.

======  =======  ==================================  ==========================================================
Mutant  Draw     Change                              Reason
======  =======  ==================================  ==========================================================
15      all      the match output's frame tag loads  The tag drives no port: it only names the slot and list
                 on every cycle                      released in the cycle after the trailer is accepted. It
                                                     loads from the matcher's tag, which changes only on a
                                                     list write of the next frame, and such writes wait until
                                                     that trailer has been accepted. From the done handshake to
                                                     the release every load gives the same tag.
17      all      ``reset_match_gate`` held at 0      The matcher's clock gate is then open in every cycle. Its
                                                     enable is high while the matcher is busy or a list write
                                                     or release is due, so the extra edges fall only while it
                                                     is idle. Its control registers then hold their values,
                                                     and those that load on every edge (the shadow address and
                                                     lane, among others) are read only under valid bits that
                                                     are low. Power only.
19      all      the patch RAM's write enable held   Each read also writes its row with the data bus. The
                 at 1 at the macro                   macro returns the old word on a write, the row's one read
                                                     is that read, and every row of a half is written again by
                                                     the next patch before it is read next. The RAM's read data
                                                     reaches no port but through the descriptor.
20      all      position RAM 1's enable held at 1   The extra reads reach the port register only through the
                 at the macro                        result word, which it takes only in the cycle after a
                                                     result is taken, and that cycle's read data is the taken
                                                     result's either way. In every other cycle the port
                                                     register keeps its word or takes the trailer word or a
                                                     queued word, none of which holds read data of that cycle.
91      control  a freed patch half is allocated     only the timing of the read port changes, and no rule
                 one cycle later                     fixes it to the cycle
100     control  grid selection's ``pixel_active``   no centre reaches grid selection outside a frame, and a
                 reset to 1                          frame start sets it anyway
104     control  ``broadcast_copy`` kept through     copy flags are at least 13 issues apart, so the broadcast
                 reset and a dropped pass            stage never holds one when a pass is dropped, and a reset
                                                     of four edges clears it from the stage before
======  =======  ==================================  ==========================================================

Records
-------

Every run has four files in ``tests/cases/``, read with ``$readmemh``. The
first line of each says that the generator wrote it.

==============  ================================================================================
File            Entries
==============  ================================================================================
NAME.program    128-bit commands: opcode in bits 127:120, then fields of 24, 32, 32 and 32 bits
NAME.store      160-bit frames: texture, background, valid, dy, dx, seed, height, width, stride and
                base (the amplitudes of a texture frame in dy and dx)
NAME.words      72-bit words: kind (result, trailer, segment end, run end, or the mask of the
                trailer that follows) and the 64-bit word
NAME.fetch      80-bit keypoints: kind (checked or possibly dropped), y, x, stride and base of the
                frame
==============  ================================================================================

The opcodes are listed at the top of the generator and of the testbench.

Running
-------

``make cases`` runs the generator, and ``make sim`` builds the testbench with
Verilator in ``build/sim/`` and runs the design's twelve runs on the RTL of
the metal-only revision, which ``make eco-rtl`` writes into
``build/eco/rtl/`` (``BENCH_DESIGN=design.json`` runs them on the base's RTL
instead). Sign-off takes at most twelve runs for the design's own bench, so
the ratio-off run took the place of the reset run, which joined the full-size
and full-list runs in the extra bench. Sign-off runs the extra bench on the
RTL alone, and counts none of it for mutants or coverage. The long-list run
was moved out first, and the mutant draw of the changed RTL then left two
more survivors that only it catches (bit 7 of ``u_desc_ram1``'s address held
at 1, and bit 3 of slot 0's ratio held at 0), so it stays. ``make
sim-fullsize`` runs the full-size run and ``make sim-extra`` all three with the
same build, and ``make sim-four-state`` runs the twelve in the four-state
simulator, where all twelve of Release 1.1 passed on commit f1a4537 (the
long-list run in 155 s). Each prints a line a run with its result and wall
time. A run takes ``+test=NAME``, and optionally ``+seed=N``, which moves the
random stalls and gaps but not the expected words, and ``+period_ns=X``
(default 0.909). A run ends with the line ``BENCH PASS``, or with ``BENCH
FAIL`` and the count of errors, each of which was printed with its cycle and
its expected and actual values.

The 1.2 GHz speed grade (level ``gme_1g2``) simulates a reset run at gate
level again, so its own twelve runs hold ``resetsaxi`` in place of
``resetaxi``, and ``resetaxi`` moves to the extra bench of that level's
sign-off configuration. The joined run repeats the stimulus of ``resetaxi``
and then that of ``resets``, with 500 idle cycles between them, because a
run's end checks that no word or read arrives in that time and the reset that
follows would hide a late one. It takes 192,119 cycles against 73,017 for
``resetaxi`` and 119,091 for ``resets``, and 5.5 to 6.7 s in the ``make sim``
build against 1.7 to 2.5 s and 2.8 to 4.1 s (four runs of each on a shared
machine).

In the release run of the grade (run ``release_1_3``), sign-off drew the
mutants on the grade's RTL and counted its twelve runs alone: 26 of 30 over
all modules and 17 of 20 in control logic, with the same seven survivors as
the table below, and 1,252 of 1,252 lines and 533 of 534 branches covered.
Its gate-level simulations ran ``resetsaxi`` from each start on the
synthesised and the final netlist and passed.

The square slot (level ``gme_square``) runs the grade's twelve runs at
0.909 ns. In its release run (run ``release_1_4``) sign-off drew the mutants
on the same RTL: 26 of 30 over all modules and 17 of 20 in control logic,
with the same seven survivors, and 1,252 of 1,252 lines and 533 of 534
branches covered; its gate-level simulations passed from each start on the
synthesised and the final netlist.

The 128-bit RAM part (level ``gme_ram128``) runs the grade's twelve runs at
0.909 ns on the same RTL with its own wrapper, whose two 256x128 models
(tb/macros/fakeram_256x128.v) return the old word on a write. In its release
run (run ``release_1_5``) sign-off drew the mutants on that RTL: 26 of 30 over
all modules and 17 of 20 in control logic, with the same seven survivors, and
1,252 of 1,252 lines and 533 of 534 branches covered; its gate-level
simulations passed from each start on the synthesised and the final netlist.
The RAM-enable bench counts each half apart (``RAM_HALVES``).

The RTL of Release 1.1 passes no descriptor with q = 0, so it fails the
ratio-off, full-list and back-to-back runs at their first frame with q = 0 and
a previous keypoint.
