Take of the end entry behind a held list
========================================

The interface (section Timing at the ports) gave the matcher's take of a
frame's end entry as 8 cycles after the frame ends, or 45 to 49 cycles after
the last R beat of its last patch if that is later, and never sooner than 2
cycles after the previous frame's trailer is accepted. Run ``take_held`` tests
that row on frames whose descriptors wait for their list: while a frame's
results and trailer wait on the match port, the descriptor of the next frame
can't write to the matcher (interface, section Resources where requests meet).
The row was false there. The interface now says that the take can then come
later, by a time that is not specified. The design was not changed.

What was run
------------

A probe bench outside the repository: a copy of the design's bench
(tb/gme_tb.sv, commit f1b1883) with monitors that print, at the edge that
samples them, each R beat, each match-stream handshake and first valid edge,
each pixel-stream line end, each descriptor written to the matcher, each
release of a patch half by the descriptor, and the matcher's take of an end
entry. The probe can also hold ``m_axis_match_tready`` high from a given
R-beat count on. Its stimulus records were written by the repository's case
writer (the ``Run`` class of tests/gen_cases.py, with the reference model's
expected words). It was compiled by Verilator 5.046 on four RTL sets of
commit f1b1883: the base (rtl/), the revision (build/eco/rtl, which the
square part and the 1.2 GHz grade also use), the 128-bit RAM part and the
1.33 GHz grade (build/grade_1g33/rtl).

Each probe run, on images of stored noise at three row offsets (0, 5 and 11):

1. Read port: ``arready`` and ``rvalid`` high, the first beat of each burst
   accepted 13 cycles after its address. ``tready`` high.
2. Frame Q: 384 x 64, two keypoints; its trailer is accepted, then ``tready``
   goes low.
3. Frame P: 576 x 64, three keypoints, matched against Q's two.
4. Right behind it, frame F: 192k x 64 with k keypoints, one in each 192-wide
   cell (k = 0 is a 64 x 64 frame with a score threshold of 255), matched
   against P's three, so the passes run.
5. 3,000 idle cycles after F's last pixel ``tready`` goes high and stays high;
   P's trailer is accepted at edge A.
6. Variant v (k = 3): ``tready`` stays low until F's third patch is being read,
   and goes high once 10 (v10) or 50 (v50) of its 64 beats are accepted.

Each was run with q = 0 and q = 15 in P and F. On the revision, the 128-bit RAM
part and the grade all 48 runs of each set ended ``BENCH PASS``. On the base
the 24 runs with q = 15 ended ``BENCH PASS``; the 24 with q = 0 ended
``BENCH FAIL`` on P's and F's result words, because the base passes nothing at
q = 0 (README, Release 1.2) while the model is the revision's. Those runs are
not used below.

Results
-------

The same on every RTL set, every row offset and both q (the base at q = 15
only); edges after A, and the row's value is the latest that it allowed:

=====================  ============  ============  ==============  ==========
Case                   Take          F's last      Row allowed     Later by
                                     R beat
=====================  ============  ============  ==============  ==========
k = 0                  +2            none          +2              0
k = 1                  +4            -2,917        +2              2
k = 2                  +37           -2,853        +2              35
k = 3                  +74           -2,769        +2              72
k = 4                  +154          +109          +158            none
k = 5                  +222          +173          +222            none
k = 3, v10             +98           +49           +98             none
k = 3, v50             +78           +9            +58             20
=====================  ============  ============  ==============  ==========

In every run F's trailer was first valid ceil(k/N) * 13 + 2N + 11 cycles after
the take (2N + 12 on the grade), as the match time gives.

The monitors show why (revision, row offset 0). With F's patches read while P
waits, the first patch is described and its descriptor waits for the list, and
the next two patches wait full in the two halves. At A + 2 the matcher starts
to accept F's list and takes the waiting descriptor. The descriptor then
describes the held patches one after another: for k = 3 the halves are released
at A + 30 and A + 67 and the descriptors written at A + 35 and A + 72, and the
end entry's half is released at A + 73 and taken at A + 74. For k = 1 the take
is at A + 4, for k = 2 at A + 37. In v50 the third patch's last beat came at
A + 9, but the second patch, still held, was described first (written at
A + 39), so the take came 69 cycles after the last R beat, against the row's
45 to 49. In v10 and for k = 4 and 5 the last patch's beats came late enough
that the take fitted the row.

So the row holds when the frame's descriptors run freely. When they wait, the
take was late by 2 cycles for the waiting descriptor and by about 35 more for
each patch held in a half when the previous trailer is accepted. The
interface now gives the row's times for the free case and states that the take
can come later, by a time that is not specified, when the frame's first patch
is read before the previous trailer is accepted; the requirements set no
trailer time.

Not done
--------

* No committed check measures these times; the probe bench is not in the
  repository.
* No bound was set for the held case, so none was sought beyond these runs.
* Only one read latency (13 cycles to the first beat) and full-rate read ports
  were run.
