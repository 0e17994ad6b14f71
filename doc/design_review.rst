Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below is a failing
case that was worked through the plan, with the fix that the specification
carries and the test or run that covers it. Findings R1 to R9 come from the first
round and C1 to C6 from the second. Findings A1 to A12 come from a third review,
of the five RTL changes made after freeze (commits e45ea58, 3089c61, b92919e,
6a52549 and 69962a1), read against the specification with its own simulation
runs before the layout that uses the last of them. Findings Q1 to Q4 come from
a fourth review, of the change of Release 1.2 in which a ratio numerator of
zero turns the ratio test off (eco/ratio_off.patch), read against the
specification from the commonest cases first, with its own simulation runs and
a bench of its own around the matcher (192 runs, 972 resets in mid-frame,
127,942 words checked, no error). Findings D1 to D5 come from a review of the
plan's derivative for the square slot (level ``gme_square``), and S1 to S8 from
a review of its floorplan as the specification gives it, worked against the
area, pin, timing and IR budgets before the first placement.

Notes E1 and E2 come from a second review of the six RTL changes after freeze
(the out-of-range reads, the dropped keypoint score, the matcher gate's reset
term, the broadcast copies, the row numbers clocked only when they change, and
the ratio test turned off at q = 0), read against the requirements, the
specification, the model and the RTL. It found no fault with a failing case.
It ran no simulation, read no netlist, and did not read the testbench body,
``harris``, ``fast_test`` or ``carry_save_tree``, so the proof gap of A2 stays
open. Findings D6 to D10 come from a review of the plan's derivative with
128-bit RAMs (level ``gme_ram128``), and M1 to M3 from a review of its
floorplan as the specification gives it (arrangements A and B of
``flow/macros.tcl``, the pin list and the grid), worked against the area, pin,
timing, hold and IR budgets. That review read the first floorplan DEFs of
both arrangements; the first trial placements of the part had run before it,
and its fixes went into the layout before the arrangements were compared.
Findings G1 to G5 come from a review of the plan's speed grade at 1.33 GHz
(level ``gme_1g33``), worked against the released parts' builds, the bench
rules, the floorplan check, the power bar and the start estimates, before the
grade's RTL was changed. Findings G6 to G9 come from a review of the grade's
three RTL changes (grade_1g33/*.patch) against the requirements, the
specification and the model, by a reviewer who had no part in them, with its
own runs: the design's, the stress and the extra bench runs on the grade's
RTL, four-state runs of three of them, the shipped and the patched match
output side by side over 6.4 million random cycles with about 8,500 resets,
an exhaustive check of the lanes' partial sums over every count vector, a
measurement of D_match on both RTLs, and the grade's flow to global route.
It found no functional fault. It did not read the final layout, the
gate-level simulations, power or scan on a final netlist, and the read port's
next values rest on its reading alone.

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
     - No match passes when n_prev < 2, and no pass is run. Release 1.2 makes
       one exception, q = 0, which runs a pass against one previous
       descriptor (findings Q1 to Q3).
     - bench runs ``lists``, ``ratiooff``; reference model self-test
   * - C6
     - A 3840x1746 frame released bands 8 and 9 two rows apart, 40 keypoints
       into a 32-entry queue, and slow memory overflowed it in legal traffic.
     - medium
     - Grid selection holds two released bands and moves them into the queue as
       it has room. Only a band register needed again while still full drops
       keypoints.
     - bench run ``bands``
   * - A1
     - The row-number copies and row counters of commit 69962a1 load only when
       the value changes (or, for the counters, where they load), in place of
       every valid cycle. A register could differ from before at a frame start,
       after a cut frame, at the first pixel after reset or from an unknown
       start.
     - note
     - None needed: a load that would not change a register is the only one
       dropped, so every register holds the same value in every cycle. The 15
       registers were compared cycle by cycle against the RTL before the change
       in 16 bench runs from unknown, all-ones and random starts, with
       identical traces.
     - locked testbench, twelve runs; the review's lockstep runs
   * - A2
     - The gating of commit 69962a1 rests on simulation. An equivalence check of
       the new netlist against the RTL before the change ended without a proof,
       with the new gates' latches unpaired.
     - risk
     - Open. The netlist is proved equal to the new RTL at every layout, and the
       bench and mutants run on it, but no proof relates the two RTL versions.
     - equivalence of the placed netlist; sign-off's RTL check
   * - A3
     - Twelve new gated branches add points where a scan chain crosses between
       branches in shift.
     - note
     - Every new gate's test enable is ``scan_en``, and the register count and
       chain lengths are unchanged.
     - ``make scan-shift`` and sign-off's shift mode on the release layout
   * - A4
     - The new gates' enables are 5 to 13 cells deep, against one for the stage
       gates beside them, and are launched by the registers behind the same
       gate.
     - risk
     - Setup at the 12 new enable pins was read at SS on the release layout:
       148.2 ps at least, and hold 69.3 ps at least.
     - record Power and area recovery (Worst paths)
   * - A5
     - The specification said that every gate below the group gates follows a
       stage valid or load enable, and the record of changes after freeze did
       not list the new gating.
     - fault
     - The specification's clock gating section describes gating on a changed
       value, and the record lists the change with its figures.
     - this review
   * - A6
     - The RTL no longer matched the signed-off release, and the power gain of
       the change was not measured.
     - risk
     - Release 1.1 is built and signed off from the new RTL, with the power
       before and after on the same window.
     - record Release 1.1; record Power and area recovery
   * - A7
     - The out-of-range read fix (commit e45ea58) could change an in-range read.
     - note
     - None: in-range reads are unchanged. Two general unknown-value findings
       of the equivalence reference, present at freeze, were not traced.
     - bench runs
   * - A8
     - Dropping the score field (commit 3089c61) could change a port.
     - note
     - None: position words carry zero in bits 31:24, which no output uses.
     - bench runs
   * - A9
     - Removing the reset pin's term from the matcher gate's enable (commit
       b92919e) could lose an edge of the matcher's reset.
     - note
     - None: the registered reset terms keep the gate open on every edge the
       matcher's reset needs.
     - bench runs ``idlereset`` and ``resetaxi`` (own bench of the 1.1 GHz
       part) or ``idlereset`` and ``resetsaxi`` (own bench of the grade, the
       square slot and the 128-bit RAM part), ``resets`` or ``resetaxi`` in
       each part's extra bench, and the four-state reset check
   * - A10
     - The broadcast copies (commit 6a52549) could change the match result.
     - note
     - None: both copies load the same data under one gate.
     - bench runs ``lists``, ``longlist``
   * - A11
     - A change after freeze could touch frame slot allocation, release or the
       drop of a frame that finds no slot.
     - note
     - None: no change touches the frame table.
     - bench runs ``slots``, ``backtoback``
   * - A12
     - From a random start, RTL assertions in the pixel input fire in the first
       cycle, because the copied reset starts high. This predates the changes.
     - note
     - Open. Sign-off's RTL runs start from zero, and the netlist runs from
       random starts have no assertions.
     - none
   * - Q1
     - No run checked that the decision to run a pass against one previous
       descriptor uses the q of the frame being matched. A mutant that reads
       the ratio register, which still holds the previous frame's q at START,
       passed all thirteen runs, because every frame of run ``ratiooff`` with
       n_prev = 1 followed a frame whose q was zero or not zero alike.
     - medium
     - Run ``ratiooff`` now has an n_prev = 1 frame with q = 0 after a frame
       with q = 7, and one with q = 7 after a frame with q = 0. The mutant
       fails it at frame 1, word 0.
     - bench run ``ratiooff``
   * - Q2
     - Neither new run dropped a pass in mid-frame: the first copy of a frame
       always finds the result buffer empty, so only the end marker's copy was
       dropped, and the replay path never ran with q = 0.
     - medium
     - Frame 1 of run ``ratiooff`` has 40 keypoints in four passes against one
       previous descriptor with q = 0, under the stalled match stream. Its
       third pass, which loads the shadows for the fourth, is dropped and
       issued again (33 to 34 times in seeds 1 to 3). The verification
       description says which copy each run drops.
     - bench run ``ratiooff``
   * - Q3
     - The specification gave a wrong reason for the rule that no pass runs
       against one previous descriptor when q is not zero (with second-best at
       511, q of 5 or more would pass every descriptor). Read as given, it
       invites dropping the rule.
     - low
     - The text states the rule as a rule, kept so that q of 1 to 15 behave
       exactly as before.
     - bench run ``ratiooff`` (a mutant without the rule fails it)
   * - Q4
     - The integration notes did not say that q = 0, which passed nothing in
       Release 1.1, now gives a result word for every keypoint.
     - low
     - The README's Release 1.2 section and the interface description say it.
     - none
   * - D1
     - The first arrangement put four 256x256 RAMs in the south half and a
       168 um stack of descriptor RAMs at the east edge. Between y 51.7 and
       84 um five RAMs stood side by side (166 um) with three channels of
       20 um: 226 um against a core of 219.7 um.
     - high
     - An 84 um row holds at most four 256x256 RAMs with their channels
       (177 um). Two arrangements that fit, columns and rows, are built and
       compared at placement and global route.
     - floorplan check of the part (``make PART=square check-floorplan``);
       placement and global-route figures of both arrangements in the record
       Release 1.4
   * - D2
     - 224 - 4.32 = 219.68 um is 813.6 rows and 4,068.1 sites, so the
       floorplan script stops on an off-grid core. The plan kept the 54%
       starting utilization, which the slot and the fixed netlist cannot give
       (57.2%).
     - medium
     - Core 219.672 x 219.510 um, die 223.992 x 223.830 um (50,136 um2). The
       starting utilization is the slot's (57.19%), and the part's floorplan
       check holds its own aspect, utilization and pin sides.
     - floorplan check of the part in CI; ``die_area_um2`` goal
   * - D3
     - Patch RAM pins faced east while the fetch logic sat west of it: 264
       inputs would cross the RAM on M6 alone, about 42% of its free tracks.
     - medium
     - A RAM's inputs come from flops beside its pin edge, and any bus that
       crosses a macro goes flop to flop on M6.
     - global-route congestion picture and worst paths of the fetch logic at
       placement (record Release 1.4)
   * - D4
     - The bump rule gives the square die 16 ``VSS`` feed points against 24,
       with an edge strip that has no ``VSS`` point. Descriptor RAMs at the
       east edge would be fed from one side, about 2.2 times the drop.
     - medium
     - Feed points come from the derivative's own outline by the bump rule,
       and the IR drop is analysed at the first placement of both
       arrangements. RAMs in the strips stay only where that shows margin.
     - sign-off IR check at the first placement and at release
   * - D5
     - The plan gave the derivative the 1.1 GHz part's delay buffers on
       ungated branches, which that part does not have; without them the grade
       read 60.6 ps of skew against 58.2 ps.
     - medium
     - The derivative sets its own delay buffers from its clock report. The
       released parts' settings stay as they are.
     - sign-off clock skew at SS on the derivative; byte-for-byte rebuild of
       the released DEFs
   * - S1
     - In arrangement A the patch RAM stood at the west edge over the line
       RAMs, so the fetch channel between it and the read port was a closed
       pocket of about 714 um2 for placement, against 766.5 um2 of
       ``u_patch_fetch``. The descriptor's row register, which takes the RAM's
       read word, could not sit there, so the 256-bit word would cross the
       RAM on M6.
     - high
     - The patch RAM stands over the score RAM, facing west, so that the
       fetch logic and the row register lie in the north-west band (about
       80 x 50 um), which opens south into the front-end channel.
     - placement worst slack of ``u_patch_fetch`` and ``u_descriptor``;
       global-route congestion over the patch RAM (record Release 1.4)
   * - S2
     - In arrangement B one 256-bit assembly register writes all three line
       RAMs, and ``u_line_ram2`` faces away from the front-end channel behind
       ``u_line_ram1``. 266 inputs and the 256-bit read word cross 66.5 um of
       RAM, up to 46% of the free M6 tracks there. The RTL cannot add
       registers for the crossing.
     - high
     - The specification states both crossings. B is built as the plan gives
       it and compared with A; it is kept only if its congestion and timing
       at global route beat A's.
     - global-route congestion over ``u_line_ram1`` and ``u_line_ram2``;
       placement worst slack of ``u_line_buffer`` (record Release 1.4)
   * - S3
     - The ``VSS`` feed points lie on straps from x 27.8 to 179.0 um, so the
       strip without a ``VSS`` point is 45.0 um on the east edge and 27.8 um
       on the west. By area, 7.3 of the 10.4 mW of RAM power in A and 6.3 mW
       in B lie outside the points' span, against 3.8 mW in the 1.1 GHz part.
       A's 84 um rows are full, so its descriptor RAMs cannot leave the east
       strip.
     - medium
     - The specification gives the strips from the feed points and every RAM
       in them. The IR check runs at the first placement of both
       arrangements; if A fails it, B or another arrangement takes its place.
     - sign-off IR check at placement on both arrangements and at release
   * - S4
     - In arrangement B the lanes' channel holds 3,324 um2 outside the
       keep-outs against the 5,030 um2 of the lanes and matcher, and the
       front-end channel 2,013 um2 against 2,150 um2 of front-end cells.
     - medium
     - No change to B; the lanes spill into the middle band. The comparison
       with A shows the cost.
     - placement worst slack of the lanes and the broadcast copies in B
       (record Release 1.4)
   * - S5
     - The clocked spare flops are sinks of the ungated trunk, so idle power
       grows, and the clock report skipped every spare flop, so the report on
       which the derivative's delay buffers rest would not see them.
     - medium
     - The clock report lists spare flops with a clock as a branch of their
       own. The idle-power check runs on the derivative, and the record
       gives the spare flops' cost.
     - idle-power check and clock report on the derivative; sign-off clock
       skew
   * - S6
     - The pin script clamped a row only for the corners, so in A the read
       port's row could stand in front of the line RAMs, which are flush with
       the west edge. The derivative had no pin list.
     - medium
     - The pin script keeps each row off every stretch of an edge that a RAM
       within 10 um of it fronts (with its 2 um halo), and stops where no
       stretch fits. The derivative's pin list is written from its abstract.
     - ``make PART=square check-pins`` against doc/lef_pins_square.txt;
       floorplan check of the pin sides
   * - S7
     - The derivative is square, starts at 57.2% and has pins on the south,
       west and north edges, where the 1.1 GHz part's floorplan target is
       1.6:1, 54% and west, north and east.
     - medium
     - The slot fixes the derivative's outline and pin sides. The README's
       table of targets says which part each target is for.
     - floorplan check of the part; README target table
   * - S8
     - The spare grid keeps 126 groups in A and 120 in B, not the 1.1 GHz
       part's 117, and the specification gave 215 um2 of spares for both.
     - low
     - The specification and the record give each arrangement's groups,
       flops and spare area.
     - spares line of the route log (record Release 1.4)
   * - E1
     - The header comment of the revision's ECO script said that the match
       output's ``word_valid`` registers take new inputs, but the script
       gates the comparator's output net, found by its synthesized name, and
       the matcher's ``run`` register.
     - note
     - The comment says what the script does. The ECO stays covered by its
       equivalence run.
     - sign-off ``equiv`` and ``frozen`` on the revision; byte-for-byte
       rebuild of its DEF (record Release 1.5)
   * - E2
     - With the run ``resets`` moved to the extra bench, the design's own
       bench exercises the matcher gate's reset change only through
       ``idlereset`` and ``resetaxi``.
     - note
     - A9 names the runs of each part's own and extra bench that cover the
       change.
     - A9
   * - D6
     - A 55 um lanes' channel left 6,265 um2 outside the 10 um keep-outs at
       both descriptor pin edges for 5,030 um2 of lanes and matcher, 80%
       against a placement density of 0.62.
     - high
     - Channel widths at equal density, set from the first placement's
       density by channel, with the fallback of ``u_desc_ram1`` flush with
       the east edge and the match pins through its mid-height gap. The
       patch RAM took the fallback from the start (specification, Floorplan
       of the 128-bit RAM part): the lanes' channel is 67.4 um.
     - density by channel (``make channel-density``) and worst slack by unit
       at placement and global route, both arrangements (record Release 1.5)
   * - D7
     - With the released pin places, the 256 ``m_axi_fs_rdata`` pins and 8 AR
       pins stood over the score and descriptor RAM pair, 7 to 32 um from
       their first flop.
     - medium
     - The read port's pins move inside their allowed range to x 116.9 to
       146.4 um, over the middle channel, at the least pitch, in the part's
       own pin list (doc/lef_pins_ram128.txt).
     - ``make PART=ram128 check-pins``; port slack of the read port at
       placement and sign-off
   * - D8
     - In B as first written, ``u_line_ram2.u_high`` stood 102.8 um from the
       front end with a 128-bit read and write word and no register for it.
     - medium
     - B keeps ``u_line_ram2`` and ``u_score_ram`` whole in their columns.
     - line buffer slack by unit at placement in both arrangements
   * - D9
     - A 16 um east strip left 3.6 um of rows in front of a position RAM's
       pins after halos.
     - medium
     - The position RAMs stand in the middle channel; the east strip is
       gone (D6).
     - floorplan check (keep-outs, channels); match output slack at
       placement
   * - D10
     - The bench, the netlist reset and scan-shift checks and the RAM-enable
       check named the 256x256 macro paths and had no 256x128 model. The
       locked power was rounded down, A's address span was overstated, only
       M6 carries east-west crossings, and an MX macro at the released origin
       grid puts its pins 24 nm off track.
     - low
     - A 256x128 model (tb/macros), the RAM-enable bench with the halves
       (``RAM_HALVES``), RAM views from ``RAM_MASTERS`` in every own check,
       0.82 mW in the locked limits, flipped macros 24 nm above the grid.
     - the part's own checks in its release run; floorplan check of pins on
       tracks
   * - M1
     - ``u_pos_ram0`` faced the line RAM 2's pins across 20.00 um, which the
       two 10 um keep-outs filled, and faced away from the logic that reads
       it (about 19 um more on each of its 75 nets). The patch RAM's pins
       face the score RAM's across 20.03 um, and giving each its own 20 um
       takes 93.3 um of the 74 um middle channel.
     - medium
     - The position RAMs stand stacked with their pins east, 45.6 um from
       the score RAM's pin edge. The patch RAM and the score RAM keep their
       shared 20 um alley, and the specification states that rule for them.
     - floorplan check; placement density and global-route congestion in
       the middle channel (record Release 1.5)
   * - M2
     - The crossings were called flop to flop, but the position RAMs' read
       words pass two multiplexers into the match output's queue, their
       requests come through logic, they run 160 to 225 um rather than about
       130, and the line RAM 2's words go straight to and from the line
       buffer's registers. A register copy on each side, the planned first
       fix, adds a cycle that the RTL cannot take.
     - low
     - The specification describes them as RAM-to-register paths with their
       lengths, and the record gives their slack.
     - ``make PART=ram128 ram-paths`` at placement and on the routed design
   * - M3
     - The address rows of a stacked pair are 12 to 22 um apart, not about
       14; back-to-back columns stood 2.336 um apart against at least 2.35.
     - low
     - Column 3 is rounded up to the grid (2.384 um), and the specification
       gives the figures.
     - floorplan check; specification
   * - G1
     - The plan carried the 1.33 GHz grade's changes as parameters with the
       shipped values as defaults. The locked bench instantiates ``gme``
       without overrides, sign-off allows a bench none, and the design file
       sets no parameter, so the bench, coverage, mutants and the RTL proof
       would elaborate L = 4 while the grade's netlist has L = 5. An edit in
       rtl/ changes the frozen base, and a patch in eco/ changes the revision.
     - high
     - The grade's RTL is the revision's with its own patches
       (grade_1g33/*.patch), applied to a copy by ``make PART=1g33
       grade-rtl``. rtl/ and eco/ are unchanged, and L = 5 and the lanes'
       depth are plain values in the patched files.
     - the released parts' DEFs rebuilt byte for byte on the final commit;
       sign-off's design, bench, rtl and equiv checks of ``gme_1g33`` with
       its latency assertion at 5 (record Release 1.6)
   * - G2
     - The shipped floorplan check allows at most 54.5% at the start, and the
       grade's added registers fill more of the fixed core. Its first
       synthesis of the patched RTL fills 54.73%.
     - medium
     - The grade's check allows 55.0%, set from that synthesis with its
       reason in the Makefile, before the grade's first landing.
     - ``make PART=1g33 check-floorplan`` in CI on the grade's synthesized
       and placed netlist
   * - G3
     - A third broadcast copy for the lanes' counts lost slack in Release
       1.3's trial. With one more lane stage a pass's first distance reaches
       the lanes a cycle later, so the abandon-and-reissue rule needs N >= 5,
       not N >= 4.
     - medium
     - Counts in 16 groups of 16 bits with the added stage inside the
       distance sum, and two broadcast copies. The specification states
       N >= 5 for the grade, and the RTL asserts it.
     - the grade's copies report and unit slack at global route for one, two
       and three copies (record Release 1.6); the bench runs ``lists``,
       ``ratiooff`` and ``longlist`` and the stress run ``nearlanes``, which
       abandon and reissue passes (G7)
   * - G4
     - The 6.3 mW bar left 0.37 mW over the frequency-scaled 5.93 mW, while
       the added registers, clocked on every cycle as the shipped lane's
       distance register is, take 0.47 to 1.0 mW at 1.33 GHz.
     - medium
     - Every added register loads through its stage's valid and clock gate,
       and so does the grade's lane distance register. The response
       registers of scoring stages 3 and 4 also wait for a centre that passed
       the segment test. The bar is 6.5 mW.
     - ``make PART=1g33 idle-power`` on the trial layouts and on the final
       layout (record Release 1.6)
   * - G5
     - The plan left the line buffer under "everything else", but its estimate
       at 752 ps is +6 ps, under the grade's +10 ps setup bar.
     - low
     - The line buffer has its own row in the start table, to be fixed from
       its paths. Synthesis and repair against 752 ps took it to +89.6 ps at
       global route, so it needed no change.
     - the start table by unit and sign-off's setup at SS (record Release 1.6)
   * - G6
     - The lanes' partial-sum stage of the reviewed RTL missed setup by
       21.8 ps after the tree and 16.6 ps at global route, and held the
       layout's hold misses before routing (−12.9 ps at FF). The count
       registers and the partial-sum registers sat below two gates of each
       lane, and their clocks differed by up to 80 ps at SS (lane 1:
       capture at 308.4 ps against launch at 388.3 ps), both ways.
     - medium
     - No RTL change is kept. Sharing one gate for each lane's counts,
       partial sums and distance (trial ``g133_all3``) left two matcher
       registers 35 ps late and read 83.6 ps of skew and +4.1 ps of setup at
       sign-off. The repairs after the tree and after routing close the
       stage: on the final layout its setup is +63.1 ps at SS and its hold
       +33.6 ps at FF.
     - sign-off's slack on the final layout; the grade's unit slack by
       stage (record Release 1.6)
   * - G7
     - Row G3 named the run ``stalls`` for abandon-and-reissue, but on the
       grade's RTL it abandons no pass. ``ratiooff`` abandons 34, ``longlist``
       85 and the stress run ``nearlanes`` 455, and all pass.
     - low
     - Row G3 names those runs.
     - this table
   * - G8
     - The table had no rows for the grade's plan review (G1 to G5) when the
       reviewed commit was read.
     - low
     - The rows are in, with G3 as G7 corrects it.
     - this table
   * - G9
     - The specification said that the equivalence proofs keep the scoring
       latency because they compare register by register. The project's own
       proof of the placed netlist leaves registers free, so it does not
       prove the stage count; the grade's section still said four scoring
       stages have row-number gates.
     - low
     - The specification names the checks that keep L: the RTL's assertion,
       sign-off's equiv check (final netlist against the synthesised one,
       register by register) and its rtl check, and gives the grade's row
       gates.
     - specification; sign-off's equiv and rtl checks of ``gme_1g33``
