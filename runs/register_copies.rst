Register copies of the broadcast
================================

The requirements ask for the broadcast and advance registers to be copied from
placed timing. Copies made by the flow's copy step after placement (run
``first_route``) left the equivalence check without a proof, so the layouts
since ``hold_margin`` had none. Commit 6a52549 makes the copies in the RTL
instead: ``BROADCAST_COPIES`` (2) register arrays of 256 bits each, loaded
from the same read register under the same clock gate, lanes 0 to 6 reading
copy 0 and lanes 7 to 12 copy 1. Synthesis keeps every register, and the
equivalence check pairs the copies by name: ``make place equivalence`` on the
placed netlist of that commit ended EQUIVALENT in 2 min 6 s.

The number and the grouping come from the placement of commit 7a0c4ea, which
puts the matcher bit by bit: the 13 lane bits that one broadcast bit drives sit
within about 18 um. Each broadcast bit had 13 loads, and the worst had 18.4 ps
of setup slack on the placement estimate. Two copies halve the loads; the copy
of each bit is placed beside its half of the lanes.

The advance of the line buffer and the scoring pipeline reaches its registers
through clock gates, so no valid register has more than a few loads and none
is copied. ``make copies-report`` lists each gate with the cell that drives its
enable and the flops behind it; the routed layout of run ``routed_repair``
gives, for example, ``u_score_pipe.u_stage1_gate`` to ``u_stage4_gate`` with
147, 197, 128 and 32 flops, ``u_window.u_shift_gate`` with 369 and
``u_line_buffer.u_even_gate`` and ``u_odd_gate`` with 768 each. The
registers behind these gates' enables drive five loads at most and have over
430 ps of setup slack at their gates.

Comparison
----------

Both layouts were built with the flow of commit b55346e and the RTL of commit
6a52549; the trial ``single_broadcast`` sets ``BROADCAST_COPIES`` to 1 in a
scratch copy of ``rtl/matcher.v``.

=======================================  ====================  ==================
Figure                                   ``single_broadcast``  ``routed_repair``
                                         (one register)        (two copies)
=======================================  ====================  ==================
broadcast registers                      256                   512
loads of a broadcast bit                 13                    7 and 6
worst broadcast slack, placed (SS)       -0.8 ps               17.9 ps
worst broadcast slack, routed (SS)       67.1 ps               65.9 ps
flow's worst setup slack, routed         7.7 ps                17.7 ps
sign-off setup slack, func at SS         39.8 ps               23.9 ps
sign-off hold slack, func at FF          7.5 ps                8.1 ps
hold buffers                             4,849                 3,144
cells (taps, fill and RAMs left out)     55,766                55,382
=======================================  ====================  ==================

The copies take the broadcast bits from a miss to 17.9 ps at placement, which
the clock tree and repair then no longer have to buy back. Once routed, the
broadcast paths keep about 66 ps either way, and the block's worst path lies
elsewhere in both layouts: in the Harris stages 1 and 2 at sign-off, and at the
read port's ``m_axi_fs_arlen[0]`` output in the flow's reading of the trial.
The 16 ps between the two sign-off figures and the 1,700 hold buffers between
the two layouts follow from a different placement of the whole design, not
from the matcher, whose paths are not the worst in either. The delivered
layout keeps the copies, as the requirements ask.

Sign-off figures are from ``signoff run --only slack`` on each routed layout
(typical-only RAM views, so paths through the RAMs are estimates).
