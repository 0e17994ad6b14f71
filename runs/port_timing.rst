Port timing
===========

Five outcomes at the ports were left open by the specification and the
interface: a frame start on the edge of the trailer handshake that frees a slot,
a handshake on the first edge that samples ``rst_n`` low, the event from which
the match time counts, how many entries are held before keypoints are dropped,
and the patch time. This record gives what was run to state them, run
``port_timing``. The documents were changed and the design was not.

What was run
------------

A probe bench outside the repository: a copy of the design's bench
(tb/gme_tb.sv, commit 705f6ba) with monitors added on internal events (the
matcher's take of a frame's end entry, the descriptor's start of a patch, the
patch fetch's allocation of a half, the occupancy of the queue and of
description) and a one-cycle ``tready`` pulse placed against a chosen frame
start. Its stimulus records were written by the repository's case writer (the
``Run`` class of tests/gen_cases.py, with the reference model's expected words)
into a scratch folder. It was compiled by Verilator 5.046 on four RTL sets of
commit 705f6ba: the base (rtl/), the revision (build/eco/rtl, which the square
part and the 1.2 GHz grade also use), the 128-bit RAM part and the 1.33 GHz
grade (build/grade_1g33/rtl). Every probe run on every RTL set ended
``BENCH PASS``, so every result word, trailer and read address was also checked
against the model.

====================  ============================================================
Probe run             Stimulus
====================  ============================================================
p_nokp                four frames without keypoints (64 to 1024 x 64), each alone
p_kp0, p_kp40         17 one-band frames of 0 to 14 keypoints, each alone, with the
                      first beat of each burst 2 and 41 cycles after its address
p_patch0, p_patch40   one-band frames of 12 and 20 keypoints (2304 and 3840 wide)
p_hold_tready         ``tready`` low; a frame of one keypoint, then a 3840 x 640
                      frame of 80 keypoints; ``tready`` high after 20,000 cycles
p_hold_arready        ``arready`` low from the start; the 3840 x 640 frame
p_slot_m1, _0, _p1    ``tready`` low, four frames without keypoints in flight, a
                      fifth packet and frame start S, and one ``tready`` pulse that
                      accepts frame 0's trailer at T = S + 1, S and S - 1
s_full0 to s_lat100   six runs of 22 frames of 1 to 20 keypoints, 64 or 200 rows,
                      strides 2112 to 4096 (rows split at 4 KB); read port at full
                      rate with latency 0 (s_full0) and 40 (s_full40), ``arready``
                      50% and ``rvalid`` 78% (s_ar128), ``rvalid`` 50% (s_rv128)
                      and 90% (s_rv230), and ``arready`` 78%, ``rvalid`` 94% and
                      latency 100 (s_lat100)
packets               the design's own case, run on the probe bench for its
                      truncated frames
====================  ============================================================

The base and the 128-bit RAM part ran every probe run but s_full40, s_ar128,
s_rv230, s_lat100 and packets; the revision and the grade ran them all but
packets, which ran on the revision only.

Edges are numbered as the bench samples them: an event is at the edge that
samples it (a transfer at its handshake, the matcher's take at the edge that
samples the descriptor's valid and the matcher's ready), and a word is first
valid at the first edge that samples its valid high.

Results
-------

A frame start on the edge of a freeing handshake (p_slot runs, all four RTL
sets): with frame 0's trailer accepted at T and the fifth frame's start sampled
at S, the frame was dropped and flag 5 reached the next accepted frame for
S = T - 1 and S = T, and the frame was accepted for S = T + 1. The match
output pulses its slot release on the cycle after the handshake and the frame
table frees the slot on the next edge, while the frame start registered at T is
judged against the slots as they stand then.

A handshake on an edge that samples ``rst_n`` low was not probed. The RTL was
read: the flops of ``m_axi_fs_arvalid``, ``m_axi_fs_rready`` and
``m_axis_match_tvalid`` take ``rst_n`` from the pin, every unit is reset two
cycles later and loses the state that such a handshake would have changed, and
the frame-store fabric shares ``rst_n``. So nothing after the reset depends on
it, and the interface now says that it is not a transfer.

The matcher's take of the end entry, against port events:

==========================================  ==========  =====================
Event before the take                       Cycles      Frames
==========================================  ==========  =====================
last pixel, frame without keypoints         8           4 per RTL set (p_nokp)
transfer that truncates a frame             8           27 (packets, revision)
last R beat of the frame's last patch       45 or 49    76 base, 164 revision,
                                                        76 128-bit, 164 grade
previous frame's trailer accepted, with     2           3 or 4 per p_slot run
the end entry waiting                                   and RTL set
==========================================  ==========  =====================

In packets the take came 9 cycles after the last pixel of 27 frames truncated
by the byte that followed that pixel, so 8 after the byte. The take comes 43
cycles after the descriptor starts the last patch, and that start waits for the
last patch's half to fill and for the descriptor to finish reading the patch
before it. 45 is the take with the last patch's reads started two edges after
its last beat. 49 came where the two last patches were fetched back to back at
full rate, so that the reads of the one before shared the patch RAM's single
port with the last patch's row writes and finished five edges after its last
beat (traced in p_kp0, frame of two keypoints). With the read port at full
rate (p_kp0, p_kp40, s_full0, s_full40) the take came at 49 for every frame of
an even n_cur and at 45 for every odd one: from idle the fetches run in pairs
of patches back to back, because the first two fill both halves at once. With
``rvalid`` or ``arready`` below full rate, or latency 100, every take came at
45. No run read more than 49 or less than 45. The bound rests on these runs and
on that reading of the RTL, not on a proof.

From the take, the trailer was first valid ceil(n_cur/N) * max(n_prev, N) +
2N + 11 cycles later when passes ran and 2N + 11 otherwise (2N + 12 on the
grade) in every frame of the runs with ``tready`` high: 90 base, 178 revision,
90 128-bit and 178 grade. A frame without keypoints thus shows its trailer 45
cycles after its last pixel (46 on the grade). Counted to the edge after which a
signal is high rather than to the edge that samples it, the take reads one
cycle earlier (7, and 44 or 48) and the trailer's first valid cycle 44 after the
last pixel; the documents count sampled edges, as they do for every handshake.

Entries held before keypoints are dropped (all four RTL sets), read when the
stall ended:

==================  =====  ===========  =========  =======  ===========  ======  =====
Stall               Queue  Grid output  Prepared   Halves   Descriptor   Total   n_cur
==================  =====  ===========  =========  =======  ===========  ======  =====
``tready`` low      32     1            1          2 full   1 waiting    37      77
``arready`` low     32     1            1          1        0            35      75
==================  =====  ===========  =========  =======  ===========  ======  =====

The 3840 x 640 frame holds 80 keypoints, 20 in each of its four bands. It kept
the first 37 (35) entries of its queue order, then the 40 keypoints of the two
band registers, and dropped the 3 (5) unmoved keypoints of its second band, as
the patches read show (17 and 15 of that band's 20); its trailer carried flag 2.

Patch time, with ``arready`` and ``rvalid`` high (all four RTL sets), between
the descriptor's patch starts:

=================================  ===========================  ======================
First beat after its address       Run of patches               Band from idle (mean)
=================================  ===========================  ======================
2 cycles (p_patch0)                69 each, after a first 68    68.91 (12), 68.95 (20)
41 cycles (p_patch40)              68 and 108 in turn, mean 88  86.18 (12), 86.95 (20)
=================================  ===========================  ======================

Between the patch fetch's allocations the band means are 68.55 and 68.74, and
83.36 and 85.32, because the first two fetches of a run start 33 cycles apart,
both halves being free. The specification's 88 cycles "at 40 cycles of
latency" is thus the block's long-run time with the first beat 41 cycles after
its address, and a single band after idle averages less; its "about 68 at zero
memory latency" reads 69 with the first beat 2 cycles after. The specification
now gives 69 and 88 for a long run, with the first beat's delay stated, as
typical figures and not limits, since the requirements set no patch time.

Not done
--------

* No committed check measures these times or occupancies; the probe bench is not
  in the repository, and the design's bench checks words and reads, not cycles.
* The 45 to 49 bound on the take after the last R beat is measured, not proven.
* The handshake on an edge that samples ``rst_n`` low was read from the RTL and
  not simulated.
