Release 1.1
===========

Release 1.1 is commit 66a5ef6. It carries the power and area recovery (record
Power and area recovery): the row numbers of the pixel pipeline clocked only
when they change (commit 69962a1, the one RTL change), an SLVT clock tree with
SLVT group gates, RAM clocks placed by their hold window, the copy sources'
clocks delayed by one buffer, and every pin placed at its Release 1.0.1 place.
The function, the outline and the pins are those of Release 1.0.1, and the
testbench, its macros and its cases are the locked copies.

On a clean checkout of it, with the installed tools alone and the locked
limits beside it, ``make gds`` rebuilt the design from synthesis to the merged
GDS in 3 minutes 45 seconds, and ``make release`` ran ``signoff run
signoff/gme.toml --release -j 12`` and then every own check, and exited 0
after 67 minutes 28 seconds. The rebuilt final DEF is identical, byte for
byte, to that of the working build on which ``make record`` wrote
runs/signoff.csv, and the release's ``record`` check compared 18 figures with
it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  bench        15 of 15 items passed, 274 s
   PASS  crossings    2 of 2 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 375 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  macros       15 of 15 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  power        3 of 3 items passed, 1096 s
   PASS  exceptions   3 of 3 items passed, 1186 s
   PASS  constrained  19 of 19 items passed, 1187 s
   PASS  clocks       10 of 10 items passed, 1188 s
   PASS  sdc          20 of 20 items passed, 1188 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  rtl          7 of 7 items passed, 1500 s
   PASS  ir           2 of 2 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 2468 s
   PASS  mutants      2 of 2 items passed, 2979 s
   PASS  gatesim      24 of 24 items passed, 3588 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 450 shapes of 408 pins equal doc/lef_pins.txt
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 8.7% of 52842 cells, limit 32%
   IDLE POWER PASS: idle 0.446 mW is 9.1% of the workload's 4.928 mW, limit 15%
   RAM ENABLES DONE
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

The report's ``release`` field is true and nothing was left unrun.
signoff/pending holds no row.

==================================  ==================  ==================
Figure (sign-off unless named)      Release 1.0.1       Release 1.1
==================================  ==================  ==================
setup, func at SS                   +26.4 ps            +32.2 ps
hold, func at FF and SS             +8.7 and +25.3 ps   +8.6 and +22.2 ps
setup, shift at SS                  +2,549 ps           +2,546 ps
clock latency at SS (mean)          365.0 ps            307.5 ps
clock skew at SS                    58.2 ps             54.9 ps
skew at the port registers          27.0 ps             23.9 ps
clock slew at a register, TT        37.0 ps             34.3 ps
placed cells                        55,976              52,842
cell area                           10,711 um2          10,484 um2
wire length                         601,812 um          616,721 um
power on the workload (estimate)    28.66 mW            28.48 mW
RAMs' share of it (estimate)        23.43 mW            23.44 mW
static IR drop (estimate)           1.71% (VDD)         1.83% (VSS)
standard-cell power, idle-power     5.093 mW            4.928 mW
hold buffers, hold-report           4,492               1,465
==================================  ==================  ==================

Function at the release bars
----------------------------

A release counts the design's own bench alone, the twelve runs of
design.json. On the RTL of commit 69962a1 they caught 26 of 30 mutants over all
modules (at least 26) and 17 of 20 in control logic (at least 14), with two
more proved equivalent and one set aside, and covered 1,252 of 1,252 lines and
533 of 534 branches. One mutant of the draw is new against Release 1.0.1's, on
the enable of a row-number gate, and was proved equivalent; the survivors are
the same seven (verification plan, Mutants). gatesim passed every run on the
synthesised and the final netlist from three random starts and from all ones,
in 3,588 s against 3,491 s in the release run of Release 1.0.1.

The landing checks (``.ci/run``, then ``make ci``) on a clean clone of commit
96c6dea, which adds only documents to 66a5ef6, with an empty HOME passed 11 of
11 steps in 17 minutes 1 second. The function checks on the design's own
bench took 669 s of it.

What the run left out or judged only in part, as it reported:

- The DRC deck ran on 114 of the die's 570 windows, which sign-off draws, and
  found no violation there.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The RAMs are black boxes taken as their
  LEF pins.
- The kit has no antenna rules, and the items frozen, rebuilt, levels and
  faults had nothing to judge.
- The netlist checks compared with scan_en held at 0 and left the scan
  outputs out. The RTL-to-netlist check is a full proof except for 600 of
  55,493 compare points, which rest on 20,000 random cycles (Release 1.0.1:
  603).
- Paths through the RAMs, power and IR drop rest on the RAMs' typical-only
  views and abstract powers, so they are estimates.
