Release 1.0.1
=============

Release 1.0.1 is commit f1a4537. It changes no design, flow or constraint file
of Release 1.0 (commit fd946f6). It adds the testbench run ``longlist``, the
``patience`` of the sign-off configuration, ``make release`` and the landing
checks' use of the design's own bench. On a clean checkout of it, with the
installed tools alone and the locked limits beside it, ``make gds`` rebuilt
the design from synthesis to the merged GDS in 2 minutes 58 seconds, and
``make release`` ran ``signoff run signoff/gme.toml --release -j 12`` and then
every own check, and exited 0 after 64 minutes 21 seconds. The rebuilt final
DEF is identical, byte for byte, to that of run ``closure``, as it should be
since only tests changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  crossings    2 of 2 items passed, 216 s
   PASS  bench        15 of 15 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 312 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  corners      11 of 11 items passed, 325 s
   PASS  coverage     3 of 3 items passed, 327 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  macros       15 of 15 items passed, 390 s
   PASS  lvs          7 of 7 items passed, 520 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  power        3 of 3 items passed, 1016 s
   PASS  exceptions   3 of 3 items passed, 1492 s
   PASS  constrained  19 of 19 items passed, 1494 s
   PASS  clocks       10 of 10 items passed, 1494 s
   PASS  sdc          20 of 20 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1768 s
   PASS  rtl          7 of 7 items passed, 1836 s
   PASS  drc          3 of 3 items passed, 2293 s
   PASS  mutants      2 of 2 items passed, 2819 s
   PASS  gatesim      24 of 24 items passed, 3491 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 14.8% of 55976 cells, limit 32%
   IDLE POWER PASS: idle 0.375 mW is 7.4% of the workload's 5.093 mW, limit 15%
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

The report's ``release`` field is true and nothing was left unrun.
signoff/pending holds no row. Every figure equals that of Release 1.0: setup
+26.4 ps at SS, hold +8.7 ps at FF and +25.3 ps at SS, shift setup +2,549 ps,
clock skew 58.2 ps, latency 365 ps at SS, port skew 27.0 ps, 55,976 cells,
10,711 um2 of cells, 28.66 mW and 1.71% (12.0 mV) of IR drop, the last two and
every path through the RAMs estimates on the RAMs' typical-only views.

Function at the release bars
----------------------------

A release counts the design's own bench alone, the twelve runs of
design.json, and leaves the extra bench out.

=====================  =========================  ==============================
Check                  Design's own bench         With the full-size extra bench
=====================  =========================  ==============================
mutants, all modules   26 of 30 (at least 26)     26 of 30
mutants, control       17 of 20 (at least 14)     17 of 20
lines                  1,245 of 1,245             1,245 of 1,245
branches               531 of 532                 531 of 532
=====================  =========================  ==============================

The own bench's figures are the release run's. Those with the extra bench come
from ``signoff run signoff/gme.toml --only mutants -j 3`` and ``--only
coverage -j 8`` on the same commit, in a working copy's build folder; the
full-size run now reaches no branch and catches no
mutant that the twelve runs miss. The run ``longlist`` catches mutant 18
(address bit 7 of ``u_desc_ram1`` held at 1) and mutant 31 (bit 3 of slot 0's
ratio held at 0), both at cycle 4,172,003, in the first result word of its
frame 1. On the cases of Release 1.0 the eleven runs caught 24 of 30. The
seven survivors and the reasons why no port shows them in any cycle are in the
verification plan (Mutants).

Cost of the run ``longlist``
----------------------------

4,343,868 cycles. Processor time of one run on one thread:

==========================================  =======================================
Simulation                                  Time
==========================================  =======================================
``make sim`` build                          112 s
sign-off's bench build                      71 s in the release run; all twelve
                                            runs 126 s, against 59 s for the
                                            eleven in the run of Release 1.0
sign-off's coverage build                   86 s
sign-off's mutants build, no mutant         70 and 76 s (two runs)
sign-off's mutants build, with a mutant     83 to 109 s for each of the 9 mutants
                                            that pass it; 2 mutants fail in it
gatesim, synthesised netlist                185 to 248 s from each of 4 starts
gatesim, final netlist                      1,664 to 1,765 s from each of 4 starts
==========================================  =======================================

The gatesim check took 3,491 s, against 1,814 s in the run of Release 1.0,
and is now the last check to end; the mutants check took 2,819 s against
2,980 s, since a release runs no full-size mutants. The whole ``make release``
took 64 minutes against 61 for Release 1.0's ``make signoff``.

gatesim runs each run under a time-out of 20 minutes times ``patience``. The
longest final-netlist run of ``longlist`` took 1,765 s, so the configuration
sets ``patience = 3`` (a time-out of 60 minutes). It was set from an earlier
measurement of the run without the ``tready`` stalls on sign-off's builds of
Release 1.0, with other simulations beside it (1,760 to 1,767 s for 4,341,996
cycles), and from the final netlist's runs going 22% slower inside Release
1.0's whole run. Inside this run they did not: the workload took 161 s here
against 151 s alone. A patience of 2 would have left 36% of margin.

The landing checks (``.ci/run``, then ``make ci``) on a clean clone of commit
f1a4537 with an empty HOME passed 11 of 11 steps in 13 minutes 55 seconds:
the function checks on the design's own bench took 573 s, and the full-size
run (450 s) ran beside the other steps. The landing before, with the
full-size run inside the function checks, took 30 minutes.

What the run left out or judged only in part, as it reported:

- The DRC deck ran on 114 of the die's 570 windows, which sign-off draws; it
  found no violation there. 69,683 markers in 13 rules that stock blocks also
  break were not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The RAMs are black boxes taken as their
  LEF pins.
- The kit has no antenna rules, and the items frozen, rebuilt, levels and
  faults had nothing to judge.
- The netlist checks compared with scan_en held at 0 and left the scan
  outputs out. The RTL-to-netlist check is a full proof except for 603 of
  55,493 compare points, which rest on 64 random runs of 20,000 cycles
  (Release 1.0: 687).
