RTL changes after freeze
========================

Five changes were made to the RTL frozen at commit a495bab, each in a commit
of its own that names its finding, and a sixth, for Release 1.2, is a patch in
eco/ on top of them. The first four are described here with the figures of
their time; the fifth, for Release 1.1, and the sixth follow them. The broadcast copies have their own record
(run ``register_copies``). After all four, the testbench passed its 11 runs,
coverage reached 100% of lines and 99.6% of branches
(``signoff run --only design,bench,coverage``; the two uncovered branches, in
``matcher.v`` lines 197 and 249, were uncovered before), and the placed
netlist was proved equal to the RTL in 2 min 6 s with the check's strict
setting for unknowns. Mutants were drawn again on the new RTL (see the
testbench's record in the verification description).

Out-of-range array reads (commit e45ea58)
-----------------------------------------

Synthesis warned (``SV-276``) that three reads could pass the end of their
array: the line buffer's six-slot pixel read, indexed by a 4-bit slot number,
and grid selection's cell data and valid bits, 20 cells indexed by a 5-bit
cell number. Simulation gives X there and the netlist any value, and the
equivalence check had been run with unknowns of the reference treated as free
to cover it. The arrays are now 8 and 32 entries, with the entries past the
last slot or cell reading zero, and the valid bit is read through the cell's
one-hot mask. Indices in range behave as before. The synthesis log has no
``SV-276``, the line buffer's induction proof still passes, and the equivalence
job takes the tool's strict default for unknowns (tools/README.rst).

A field that no output uses (commit 3089c61)
--------------------------------------------

The keypoint's 8-bit score went from grid selection through the queue into the
position RAMs, but no result or trailer word carries it. Grid selection still
compares scores; past it the score is dropped. A queue entry went from 35 to
27 bits, the patch fetch and descriptor no longer carry it, and the position
RAMs are written as {8'd0, y, x}. Synthesis: 17,856 to 17,552 registers and
46,892 to 45,243 cells.

The matcher gate's reset term (commit b92919e)
----------------------------------------------

``rst_n`` reached the enable of ``u_match_gate`` straight from the port, with
under 1 ps of slack at global routing, because the gate's clock arrives about
330 ps before the registers' mean, which the input budget counts from. No flop
behind the matcher's gate takes the port's reset: ``reset_match_gate`` and
``reset_settle`` already keep the gate open for every edge that the matcher's
reset needs, so the term was removed. After the tree, slack at the gate's
enable went from -41.2 ps to +141.7 ps. The describe and output gates keep the
port term, because their port flops (``arvalid``, ``rready``, ``tvalid``) must
clear on the first edge with ``rst_n`` low; their enables kept about 40 ps
after the tree in the later layouts. The bench runs ``resets``, ``idlereset``
and ``resetaxi`` and the four-state reset check pass on the new RTL.

Lane distance pipeline (not done)
---------------------------------

The specification allows the lanes' distance to be pipelined, to be used if
setup at SS stayed under 10 ps after the hold and copy fixes. Sign-off read
23.9 ps of setup slack on the layout of run ``routed_repair``, with the worst
paths in the Harris stages, not in the lanes, so the distance is not
pipelined and the match cycle formula stands.

Row numbers clocked only when they change (commit 69962a1)
----------------------------------------------------------

The power report of the Release 1.0.1 layout (record "Power and area recovery",
section "Where the power goes") showed 1,464 registers clocked in every cycle of the workload's
window, 1.5 uW each, and 492 of them holding their value throughout. The
largest group that the RTL can gate on its own is the 12-bit row number that
travels with each pixel through the front end. It changes once a row, yet its
11 copies (pixel input, line buffer, window, the four scoring stages, the four
suppression stages) were loaded with every valid pixel, and the pixel input's
row counters (``y``, ``slot``, ``band_row``, ``band``) sat under the free
front clock with a load enable. Each copy now has a gate that opens when its
stage is valid and the value to be loaded differs from the one held, and the
row counters have one that opens where they load: 159 flops behind 12 new
gates. No register gained or lost a load that changes it, so every register
holds the same value in every cycle as before, and no port changes.

The change was read against the specification before the layout that uses it
(design review, findings A1 to A12). The one fault found, that the
specification's clock gating section did not cover gates on a changed value,
is fixed in the text. The review compared the 15 registers cycle by cycle
against the RTL before the change in 16 bench runs from unknown, all-ones and
random starts, with identical traces, and found no proof that relates the two
RTL versions (A2, open). The locked testbench passes its twelve runs on the
new RTL. Sign-off's function checks on it (``signoff run --only
bench,coverage,mutants``) caught 26 of 30 mutants over all modules and 17 of
20 in control logic, every catch by one of the twelve runs, and the twelve runs
covered 100% of lines and 99.8% of branches.

On the first routed layout of the new RTL (trial ``y_gates`` of the record "Power and
area recovery"), ``make idle-power`` read 4.796 mW against 5.093 mW on the workload's
window, 0.203 mW less in the sequential group, and 0.358 mW idle (7.5%).

Ratio numerator zero turns the ratio test off (eco/ratio_off.patch)
-------------------------------------------------------------------

Byte 12 of the configuration packet holds the ratio numerator q. With q = 0
no descriptor could pass (8*best < 0 never holds), so the setting was of no
use, while the encoder's global-motion fit, which rejects outliers itself on
some content, wants every nearest neighbour. With q = 0 the ratio test is now
off: every current descriptor of a frame whose previous list is not empty
passes, with its best index, and a pass is run against one previous
descriptor too. q of 1 to 15 are unchanged. The change is two lines of
``matcher.v``: ``run`` also loads 1 for n_prev = 1 when the frame's q is
zero, and ``result_pass`` is forced high while the latched ratio is zero.

Release 1.2 makes this change as a metal-only revision of a base that has
spare cells, so rtl/ stays the RTL of the base and the change is a patch that
``make eco-rtl`` applies to a copy. The change was read against the
specification before its layout (design review, findings Q1 to Q4). It found
no fault in the RTL and two gaps in the tests, both closed in run
``ratiooff``. The locked testbench passes its runs on the changed RTL. Sign-off
takes twelve runs at most for the design's own bench, so ``ratiooff`` took the
reset run's place, which went to the extra bench. On the changed RTL the
twelve runs caught 26 of 30 mutants over all modules and 17 of 20 in control
logic (``signoff run --only lock,design,bench,coverage,mutants`` on the
configuration without the extra bench), with the same seven survivors as
Release 1.1's draw, and covered all 1,252 lines and 533 of 534 branches. With
the long-list run moved out instead, they caught 24 of 30. ``make eco-equivalence`` proves the revision's netlist equal
to the changed RTL, and sign-off's equiv and rtl checks judge it in the
release run.

The 1.2 GHz speed grade (Release 1.3)
-------------------------------------

The grade makes no RTL change. It is built from the same files as the 1.1 GHz
part's revision, rtl/ with eco/ratio_off.patch applied, and the starting table
of the record Release 1.3 (Release 1.2's layout timed at 833 ps, by unit)
called for no retiming: every unit met 833 ps once synthesis and the layout
worked against that period. None of the six changes above has had a second
design review.

The 1.33 GHz speed grade (Release 1.6)
--------------------------------------

The grade's RTL is the revision's with three patches of its own in
grade_1g33/, applied to a copy by ``make PART=1g33 grade-rtl``, so that rtl/,
eco/ and every released part stay as they were built. The record Release 1.6
gives each change's report lines, cycle effect, tests and gain:
grade_1g33/10_score_pipe.patch (five scoring stages, L = 5),
grade_1g33/20_lanes.patch (one more lane stage, D_match 2N + 12, N >= 5) and
grade_1g33/30_ports.patch (handshake inputs reach only selects, skid queue,
no reset pin at the group gates; no cycle effect at the ports). A review of
the three patches against the requirements, the specification and the model,
by a reviewer who had no part in them, found no functional fault (design
review, G6 to G9).
