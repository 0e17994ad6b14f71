Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below is a failing
case that was worked through the plan, with the fix that the specification
carries and the test or run that covers it. Findings R1 to R9 come from the first
round and C1 to C6 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The outline was sized from seven 256x256 macros instead of the nine
       macros' 19,016 um2, so the planned core gave 48.9% starting utilization,
       not 54%.
     - high
     - The outline is computed from the synthesized cell area plus 19,016 um2 at
       54%. Macro columns sit flush with the north and south core edges and the
       sliver between them is blocked.
     - floorplan check in CI; die area goal at RTL freeze
   * - R2
     - A 4K frame followed at least blanking by a frame with another base and
       ratio: the first frame's last band was fetched with the second frame's
       base, matched with its ratio, and the second frame's errors were reported
       in the first frame's trailer.
     - high
     - Every frame has its own slot (base, stride, ratio, flags, number), and
       every keypoint and fetch carries the slot's tag.
     - bench run ``backtoback``
   * - R3
     - After idle the front-end clock gate is closed, and a configuration byte
       sampled at the first edge reached a parser that was still gated, so byte
       0 was lost and every field shifted.
     - high
     - The pixel port registers, reset registers and busy flags are on the
       ungated trunk. The front-end gate opens on the registered ``tvalid``. The
       wake-up latency at the ports is zero.
     - bench run ``wake``
   * - R4
     - Reset held while every gate was closed: no edge reached the gated flops,
       so the list role, n_prev and the configured state survived the reset.
     - high
     - Every gate's enable includes the internal reset, and the minimum reset
       width is 4 edges.
     - bench run ``idlereset``
   * - R5
     - The reset clone tree delayed the reset of ``arvalid`` by two cycles, so a
       fabric that shares ``rst_n`` accepted a stale AR after its own reset.
     - medium
     - The ``arvalid``, ``rready`` and ``tvalid`` flops take ``rst_n`` from the
       pin.
     - bench run ``resetaxi``
   * - R6
     - With n_prev below N, a pass of n_prev cycles was shorter than the N cycles
       needed to load the shadow registers and drain the results, so results
       were overwritten when the stream stalled.
     - medium
     - A pass lasts max(n_prev, N) cycles, results go into an N-entry buffer, and
       the broadcast waits until it has drained.
     - bench run ``lists``; RTL assertion on the pass length
   * - R7
     - A 64x64 frame right after a 4K frame wrote its list while the 4K frame's
       match still read the list being overwritten.
     - medium
     - A frame's first list write waits until the previous frame's trailer has
       been accepted. The queue holds its keypoints meanwhile.
     - bench run ``slots``
   * - R8
     - The 775 ps logic budget left out OCV and the scan flop, so stages cut to
       it missed by 25 to 80 ps at SS.
     - medium
     - About 700 ps of logic a stage, LVT in the scoring datapath, stages of 500
       to 700 ps.
     - placed timing at SS; stage-balance report
   * - R9
     - The cell breakdown summed to 50,000 before hold buffers, clock tree and
       repair, so N = 8 exceeded the size.
     - medium
     - N is set from the first synthesis and placement.
     - cell counts recorded in runs/
   * - C1
     - Two configuration sets were too few. A 4K frame's match held a 64x64
       frame's keypoint in the queue while two more 64x64 frames arrived, and
       the third overwrote the set that the first still needed, so its patch was
       read with another frame's base.
     - high
     - Four slots, each freed only when its frame's trailer is accepted. A frame
       that finds no free slot is dropped whole and reported as flag 5 of the
       next accepted frame.
     - bench run ``slots``
   * - C2
     - Nothing said how long the frame store must keep a frame, while patches are
       read after the frame ends, so a user that freed a buffer at the last pixel
       got descriptors from two frames.
     - medium
     - The interface specification requires the stored rows of a frame to stay
       unchanged until that frame's trailer is accepted.
     - every run: the testbench's fetch checker fails any read burst that is
       not the next patch row of an expected keypoint, so a read of a frame
       after its trailer fails
   * - C3
     - A configuration byte sampled while the parser was still in reset was lost,
       and the next byte was taken as byte 0.
     - high
     - A packet is accepted only with exactly 13 bytes and ``tlast`` on the last.
       The first accepted transfer after reset is stated (E0 + 1).
     - bench runs ``wake`` and ``packets``
   * - C4
     - A frame that stopped early had no defined end, so its trailer and the
       following packet were in doubt.
     - medium
     - A configuration byte or frame start inside a frame ends it with flag 1,
       its trailer is still sent, and the packet is parsed normally.
     - bench run ``packets``
   * - C5
     - The ratio test was undefined for n_prev = 1, since second-best kept its
       start value, and with all ones every current keypoint matched the one
       previous point.
     - medium
     - No match passes when n_prev < 2, and no pass is run.
     - bench run ``lists``; reference model self-test
   * - C6
     - A 3840x1746 frame released bands 8 and 9 two rows apart, 40 keypoints
       into a 32-entry queue, and slow memory overflowed it in legal traffic.
     - medium
     - Grid selection holds two released bands and moves them into the queue as
       it has room. Only a band register needed again while still full drops
       keypoints.
     - bench run ``bands``
