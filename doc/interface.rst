GME block interface
===================

The block has one clock, one reset and three data interfaces: the pixel stream
in, the frame-store read port and the match stream out. This document gives
everything that can be seen at them. The function behind them is in the
specification.

Ports
-----

=============================  =====  ===  =====  ===================================================
Port                           Width  Dir  Edge   Function
=============================  =====  ===  =====  ===================================================
``clk``                        1      in   west   clock, rising edge
``rst_n``                      1      in   west   synchronous reset, active low
``s_axis_pix_tdata``           8      in   west   luma byte or configuration byte
``s_axis_pix_tvalid``          1      in   west   transfer valid, no TREADY
``s_axis_pix_tuser``           2      in   west   bit 0 frame start, bit 1 configuration byte
``s_axis_pix_tlast``           1      in   west   last pixel of a line, last byte of a packet
``scan_en``                    1      in   west   scan shift enable, 0 in functional operation
``scan_in``                    8      in   west   scan chain inputs
``scan_out``                   8      out  west   scan chain outputs
``m_axi_fs_araddr``            32     out  north  read address
``m_axi_fs_arlen``             8      out  north  burst length minus one (0 or 1)
``m_axi_fs_arsize``            3      out  north  always 5 (32 bytes)
``m_axi_fs_arburst``           2      out  north  always 1 (INCR)
``m_axi_fs_arvalid``           1      out  north  address valid
``m_axi_fs_arready``           1      in   north  address ready
``m_axi_fs_rdata``             256    in   north  read data
``m_axi_fs_rresp``             2      in   north  read response
``m_axi_fs_rlast``             1      in   north  last beat of a burst
``m_axi_fs_rvalid``            1      in   north  read valid
``m_axi_fs_rready``            1      out  north  read ready
``m_axis_match_tdata``         64     out  east   result or trailer word
``m_axis_match_tvalid``        1      out  east   word valid
``m_axis_match_tready``        1      in   east   word ready
``m_axis_match_tlast``         1      out  east   marks the trailer word
=============================  =====  ===  =====  ===================================================

Every input is captured by a flop right after its pin, except ``m_axi_fs_arready``
and ``m_axis_match_tready``, which reach their first flops through a few gates of
handshake logic. Every output comes straight from a flop.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. It must stay low for at least
4 rising edges. From the first edge at which it is sampled low,
``m_axi_fs_arvalid``, ``m_axi_fs_rready`` and ``m_axis_match_tvalid`` are low.
A handshake on an edge that samples ``rst_n`` low is not a transfer.
The frame-store fabric shares ``rst_n``, so no read response that was
outstanding at the reset is delivered after it. The consumer of the match stream
must treat the reset as the end of every frame in flight: a frame cut by the
reset sends no more words and no trailer.

Let E0 be the first rising edge at which ``rst_n`` is sampled high. A pixel
stream transfer sampled at E0 is discarded, and every transfer from E0 + 1 on is
accepted. The logic behind the read port leaves reset at E0 + 2, so
``m_axi_fs_rready`` rises at E0 + 2 and no R beat is accepted before then. Note that a configuration packet whose first byte falls on E0 is
therefore rejected as too short, and the frame behind it is ignored.

Pixel stream
------------

The stream carries configuration packets and frames in any order. A transfer
with ``tuser[1]`` set is a configuration byte. Any other transfer with
``tuser[0]`` set is a frame start, the first pixel of a frame. ``tvalid`` may be
low in any cycle. There is no ``tready``, so every transfer is taken, and no
blanking is needed between lines, packets or frames.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is 13 configuration bytes in consecutive transfers of the stream
(``tvalid`` gaps allowed), ``tlast`` on the last. Its fields and rules are in the
specification, section Frames. The packet is taken by the next frame start. A
packet that breaks a rule is rejected and sets flag 4 of the next accepted frame.

Frames
~~~~~~

A frame is W*H pixels in raster order, ``tlast`` on every pixel with x = W-1.
The least blanking is none: a frame's packet may follow the previous frame's last
pixel in the next cycle and the frame start may follow the packet's last byte in
the next cycle. The sustained rate is then W*H pixels in W*H + 13 cycles.

Frame store
-----------

The block reads each keypoint's 32x32 patch from the frame being described, at
the frame's ``base`` and ``stride``. The integration must meet two rules:

* every row of a frame is stored in the frame store no later than the cycle in
  which its first pixel is accepted on the pixel stream;
* the stored rows of a frame stay unchanged until that frame's trailer has been
  accepted on the match stream, because patches are read after the frame ends
  and a stalled match stream delays them. A user that double-buffers frames must
  therefore hold a buffer until its trailer, not only until its last pixel.

Read port
~~~~~~~~~

The read port is an AXI4 read master with one ID. Each patch row is read as one
burst of two 32-byte beats, or as two bursts of one beat when the pair would
cross a 4 KB boundary. Bursts are issued in patch and row order, and beats are
expected in issue order. ``m_axi_fs_rready`` is high from E0 + 2 on (see Reset) until the
next reset, since room for every beat is reserved before its burst is issued. A beat
whose ``rresp`` is not OKAY is used as delivered and sets flag 3 of the frame
that read it. ``rlast`` is not needed by the block, since every row's beats are counted, and
is not read.

Match stream
------------

The match stream is an AXI4-Stream master of 64-bit words. For each accepted
frame it sends the frame's result words and then its trailer with ``tlast``. The
word layouts are in the specification, section Match output. A result word is
sent for each current keypoint that passes the ratio test with the q of the
frame's packet (specification, section Matching). With q = 0 the test is off,
so when the previous frame kept at least one keypoint every current keypoint
gives a result word, and the trailer's result count equals n_cur. ``tready`` may be
low for any number of cycles, and no word is lost. While it is low, matching
stops when the N-entry result buffer is full, description stops when a frame's
list is not yet free, and the keypoint queue fills. Frames that are still arriving
keep their slots, and once four frames are in flight a new frame is dropped whole
and flag 5 of the next accepted frame is set.

Resources where requests meet
-----------------------------

+-----------------------------------------------+--------------------------------------------------------------+
| Case                                          | Outcome                                                      |
+===============================================+==============================================================+
| packet arrives while a frame is in progress   | the frame ends, truncated, and sends its trailer with        |
|                                               | flag 1; the packet is parsed                                 |
+-----------------------------------------------+--------------------------------------------------------------+
| frame start inside a frame                    | the frame ends, truncated; the new frame finds no packet     |
|                                               | pending and is ignored (flag 4 of the next accepted frame)   |
+-----------------------------------------------+--------------------------------------------------------------+
| second packet before a frame start            | its first byte discards the pending packet                   |
+-----------------------------------------------+--------------------------------------------------------------+
| frame f+1 described while f is matched        | f+1 waits, its keypoints held in the queue, until f's        |
|                                               | trailer is accepted                                          |
+-----------------------------------------------+--------------------------------------------------------------+
| a fifth frame while four are in flight        | the new frame is dropped whole and reported as flag 5        |
+-----------------------------------------------+--------------------------------------------------------------+
| a frame start on the edge at which the        | the slot is not yet free, so with four frames in flight the  |
| trailer that frees a slot is accepted         | frame is dropped (flag 5)                                    |
+-----------------------------------------------+--------------------------------------------------------------+
| the queue, the entries held beyond it         | unmoved keypoints of the oldest held band are dropped and    |
| (specification, Keypoint queue) and the two   | reported as flag 2 of their frame                            |
| band registers are full                       |                                                              |
+-----------------------------------------------+--------------------------------------------------------------+
| reads and writes of one internal RAM          | never in one cycle; each RAM has one owner that orders them  |
+-----------------------------------------------+--------------------------------------------------------------+

Timing at the ports
-------------------

Times are counted between the rising edges that sample the events: a transfer
at its handshake, and a word at the first edge that samples its valid high.

=====================================================  ==============================
Quantity                                               Value
=====================================================  ==============================
scoring latency L (window column to score)             4 cycles
wake-up latency after idle                             0 cycles (no transfer is lost)
match time with ``tready`` high, passes run            ceil(n_cur/N)*max(n_prev, N) + 2N + 11 cycles
                                                       (n_prev >= 2, or n_prev = 1 with q = 0), from
                                                       the matcher's take of the frame's end entry to
                                                       the trailer's first valid edge
match time with ``tready`` high, no pass               2N + 11 cycles (n_prev = 0, or n_prev = 1
                                                       with q from 1 to 15), counted likewise
matcher's take of the frame's end entry                8 cycles after the frame ends (its last pixel,
                                                       or the transfer that truncates it), or 45 to 49
                                                       cycles after the last R beat of its last patch
                                                       if that is later, and never sooner than 2 cycles
                                                       after the previous frame's trailer is accepted;
                                                       if the frame's first patch is read before that
                                                       trailer is accepted, its descriptors wait for
                                                       the list, and the take can come later, after
                                                       the patches then held are described, by a time
                                                       that is not specified (runs/, Take of the end
                                                       entry behind a held list)
lanes N                                                13
=====================================================  ==============================

So with ``tready`` high the trailer of a frame without keypoints, with nothing
waiting, is first valid 45 cycles after its last pixel (runs/, Port timing).

The 1.33 GHz grade (``gme_1g33``) has L = 5 cycles and D_match = 2N + 12 in
place of 2N + 11 in both match times (46 cycles in place of 45 above); every
other figure is as above, and its ports keep every rule of this description.

Integration
-----------

The block expects ``BUFx2_ASAP7_75t_R`` driving every data input,
``BUFx4_ASAP7_75t_R`` driving ``clk``, and 4 fF on every output. Input and output
delays are 360 ps on the pixel stream, 450 ps on the read port and 410 ps on the
match stream, against the mean clock arrival at the block's registers.
