Flow and sign-off timing brought together
=========================================

In run ``hold_margin`` the flow's last report read -1.9 ps of hold at FF on a
lane path (``group_count`` to ``distance``) where sign-off read +4.9 ps, and
its setup figure was 8 ps under sign-off's. Margins set on the flow's figures
could not be trusted. Four causes were found and fixed, each shown by a layout
run and ``signoff run --only slack`` on it.

1. The flow's extraction gave every via zero resistance, because the kit's
   technology LEF has none for its cut layers. Sign-off sets the platform's
   values (17.2 ohm on V1 to V3 down to 6.3 ohm on V8 and V9) before it
   extracts. ``flow/rc.tcl`` now sets the same values on the technology, so the
   flow's SPEF and sign-off's agree (commit 4b3c103).
2. The hold repair after detailed routing timed no wires at all: the router's
   extraction reaches timing only once a SPEF is written and read back
   (``LPN-0014``), so the repair ran on no parasitics and found nothing. It now
   writes the SPEF and reads it for each corner (commit 79dd65b).
3. After routing, the port budgets still counted from the register clock
   arrival of the tree stage. Sign-off measures them against the routed tree,
   and read -0.6 ps of hold at FF from ``s_axis_pix_tlast`` to
   ``pix_last_q`` in run ``ram_early``, where the flow read -4.4 ps and had not
   repaired it. The routed repair now sources the constraints again after
   reading the parasitics (commit 79dd65b).
4. The flow leaves ``scan_en`` free so that the shift paths get hold repair.
   With it free, the timer takes the scan flops' D arcs for the other state of
   SE: the lane path above read +8.3 ps in the flow's repair and -2.9 ps with
   ``scan_en`` held at 0, as sign-off's functional mode holds it. The repair
   after routing now runs in sign-off's two modes, functional with ``scan_en``
   at 0, then shift, then functional again, since each round's rerouting moves
   other wires (commit b55346e). The flow's final report has always held
   ``scan_en`` at 0.

Figures
-------

=============================  ==========================  ==========================
Figure                         ``ram_early``               ``routed_repair``
                               flow / sign-off             flow / sign-off
=============================  ==========================  ==========================
setup WNS, func at SS          13.6 ps / 23.1 ps           17.7 ps / 23.9 ps
hold WNS, func at FF           -4.4 ps / -0.6 ps           8.3 ps / 8.1 ps
worst hold path                the same port path          different paths, both met
=============================  ==========================  ==========================

In ``routed_repair`` the worst setup path is the same in both, from
``u_window.window_column[3][5][0]`` to
``u_score_pipe.u_harris.stage1_column_xy_sum[10]``; the flow reads it 6.2 ps
worse than sign-off does, so its setup figures carry that much pessimism. Hold
at FF agrees within 0.2 ps. Sign-off's figures come from
``signoff run --only slack,electrical,clocks`` on each routed layout; the
RAMs' timing views are typical only, so their paths are estimates.

Not done
--------

Sign-off's per-corner SPEF files are one extraction (ASAP7 has one set of
extraction rules), as are the flow's, so the corners differ only in their
libraries; no corner-specific extraction was tried.
