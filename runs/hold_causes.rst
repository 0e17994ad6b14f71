Hold buffers and clock skew at their causes
===========================================

The layout of run ``hold_margin`` carried 19,982 hold buffers, 27% of its
74,842 cells, and sign-off read 146.6 ps of clock skew. This record breaks both
down and follows the fixes through three layout runs: ``hold_causes`` (flow of
commit 4b3c103, with the RTL changes of the same hour only partly in, so its
cell counts compare only roughly), ``ram_early`` (the RAM clocks placed by their hold need at
FF, commit 79dd65b without its routed repair) and ``routed_repair`` (commit
b55346e, RTL of commit 6a52549). The layout of ``hold_margin`` was first built
again at commit 7a0c4ea and gave the same netlist and flow figures (setup
+3.8 ps at SS, hold -1.9 ps at FF), so its databases stand in for the
"before" column.

Breakdown
---------

``make hold-report`` (``scripts/hold_breakdown.tcl``) follows every hold
buffer to the endpoints behind it, classes each endpoint (RAM input, scan input
of a flop, other register input) and reads the clock arrival at its capturing
and launching registers at FF. ``make clock-report``
(``scripts/clock_report.tcl``) gives the arrival at every sink, late at SS and
early at FF, under the group clock gate at the top of its branch.

=========  ====================  ====================  ====================
Class      Buffers (endpoints)   Mean skew at FF       Launch and capture
           after the tree        at the endpoints      on other branches
=========  ====================  ====================  ====================
RAM input  3,468 (1,063)         +47.0 ps              1,037
scan link  6,499 (6,206)         +1.2 ps               6,172
register   5,841 (1,525)         +2.5 ps               1,524
total      15,808                                      
=========  ====================  ====================  ====================

Global routing added 4,174 more (RAM 4,038, scan 9,343 and register 6,601
buffers in the routed layout). Three causes showed:

1. The RAMs were clocked after the registers that write them. The tree stage
   hung each RAM on a buffer fed like the nearest register leaf of its branch,
   one level deeper than the leaves, so that the RAMs arrived 486 to 656 ps at
   SS against 445 to 610 ps for the registers. Each RAM input asks 50 ps of
   hold at every corner, so the 47 ps of late clock came on top.
2. The design has 262 clock gates, and the scan chains were stitched by
   location alone, so 99% of the scan links joined two flops behind different
   gates. Sibling gates were not balanced against each other: the link from
   ``lanes[2].shadow[30]`` to ``lanes[12].shadow[2]`` had its launch clock at
   427 ps and its capture clock at 493 ps at SS, behind two lane gates fed from
   two leaves of the matcher's tree. With 5% OCV on the 270 ps below their
   common point, hold asked buffers on a plain QN to SI wire.
3. The tree was built of RVT buffers down to BUFx2 and the sinks arrived at
   445 to 656 ps at SS. OCV grows with that insertion delay, on every path
   whose launch and capture part high in the tree. Every hold fix was also a
   chain of BUFx2, because the platform's list of excluded cells (``*xp*``)
   takes out the kit's hold cells HB1xp67 to HB4xp67, and the platform sets it
   after the design's list, so the design's own list had no effect.

The tree builder reported 19.3 ps of skew (``CTS-0901``) on its own delay
estimate, the flow's timer 89.9 ps over both corners with derates
(``CTS-0928``), and sign-off 146.6 ps. The clock report shows where the spread
lay at SS: 157 ps among the registers behind the front group's gate, and
170 ps among the RAMs, which the builder does not see because their clock pins
are hung back on the tree after it is built.

Fixes
-----

- Commit 4b3c103: the hold cells are freed (``DONT_USE_CELLS`` as an
  override), the tree is built of LVT buffers of BUFx4f and up, each chain is
  stitched branch by branch (the flops behind one gate or buffer together, the
  branches from south to north), and each RAM clock moves up its branch until
  it arrives before its launching registers.
- Commit 79dd65b: the RAM clock stops at the level that brings it 40 ps ahead
  of its earliest launching register at FF, or earlier if setup into the RAM
  would keep less than 40 ps at SS (table ``ram_clocks.txt``). Hold is repaired
  to the 8 ps of uncertainty, without the earlier 10 ps margin, since a 4 ps
  margin alone padded about 2,200 ends that already met.
- Commit b55346e: the repair after detailed routing works on extracted wires
  in both modes (see run ``flow_correlation``).

The same commit series gave ``scan_en`` the shift mode's budget in the flow's
constraints (a multicycle of four functional periods, with its reason in the
constraints), so repair no longer spends buffers on a 35 ps miss from
``scan_en`` to the clock gates' test enable, which no mode times at the
functional budget.

Result
------

=========  ======================  ======================  ======================
Class      ``hold_margin``         ``hold_causes``         ``routed_repair``
           routed (endpoints)      routed (endpoints)      routed (endpoints)
=========  ======================  ======================  ======================
RAM input  4,038 (1,097)           421 (192)               168 (117)
scan link  9,343 (8,417)           90 (64)                 99 (62)
register   6,601 (2,402)           4,507 (2,358)           2,877 (1,766)
total      19,982                  5,018                   3,144
=========  ======================  ======================  ======================

In ``routed_repair`` 381 hold buffers come after the tree, 1,736 at global
routing and 1,027 in the three rounds after detailed routing. What remains:

- register: 1,643 of the 1,766 endpoints are the lanes' active descriptor
  bits, loaded from the shadow bits of the same lane (``active_complement <=
  ~shadow``), a flop-to-flop copy across the lane's shadow and active clock
  gates. The copy has no logic, and at FF its clock-to-QN of about 41 ps does
  not cover hold, uncertainty and the OCV below the matcher's gate; one or two
  HB1 cells each close it.
- RAM input: 117 write-data pins of ``u_desc_ram1``. Its clock stopped one
  level short of the 40 ps aim, because the next level up would have left
  setup into the RAM under its 40 ps reserve.
- scan link: the 62 links where a chain steps from one branch to the next.

Clock arrivals at the sinks (``make clock-report``, extracted wires):

==========================  ======================  ======================
Branch                      ``hold_margin``,        ``routed_repair``,
                            SS late (ps)            SS late (ps)
==========================  ======================  ======================
``u_front_gate``            452.6 to 609.5          376.4 to 398.9
``u_describe_gate``         457.8 to 485.0          355.7 to 376.5
``u_match_gate``            463.1 to 562.0          358.5 to 427.6
``u_output_gate``           452.0 to 466.9          358.8 to 369.8
RAMs                        486.5 to 656.3          250.7 to 360.1
all registers (FF early)    206.9 to 258.8          180.8 to 212.5
==========================  ======================  ======================

The RAMs are now clocked early on purpose. Among the registers, the largest
spread is left under the matcher's gate (69 ps at SS), where the tree builder
delays the lanes' distance registers against their group counts to give the
lanes' adders setup slack (skew on purpose, ``CTS-0911``). The builder now
reports 19.0 ps of skew on latencies of 356.7 to 375.7 ps, and the flow's timer
74.3 ps with derates.

Global routing of ``routed_repair`` left 360 tracks over the adjusted capacity
(287 of them on M6), against 9 in ``hold_margin``, with 0.1% of the die over
100%; detailed routing ended with no violation. The cause of the rise on M6
was not examined.

Cells by class (``make cell-classes``; taps, fill and RAMs left out):

==============  ===============  ==============
Stage           ``hold_margin``   ``routed_repair``
==============  ===============  ==============
placed          51,422           50,221
after the tree  71,044           52,559
global route    74,842           54,355
routed          74,842           55,382
==============  ===============  ==============

The routed layout of ``routed_repair`` holds 17,808 registers, 262 clock
gates, 27,608 logic cells, 4,791 other repair buffers, 1,769 clock buffers and
3,144 hold buffers. Without the tree and the hold buffers that is 50,469 cells,
within 1% of the 50,000 that the plan estimated, so the lane count stays at 13.
