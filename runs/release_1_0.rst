Release 1.0
===========

Release 1.0 is commit fd946f6, which holds the layout of run
``closure`` and its sign-off record. ``make signoff`` was run on a clean
checkout of that commit, with the installed tools alone and the locked limits
beside it. It rebuilt the design from synthesis to the merged GDS, ran the
whole sign-off and then the project's own checks, and exited 0 after 61
minutes. The rebuilt final DEF is identical, byte for byte, to that of run
``closure``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  crossings    2 of 2 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   13 of 13 items passed, 374 s
   PASS  corners      11 of 11 items passed, 387 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  bench        14 of 14 items passed, 571 s
   PASS  lvs          7 of 7 items passed, 587 s
   PASS  macros       15 of 15 items passed, 833 s
   PASS  coverage     3 of 3 items passed, 983 s
   PASS  power        3 of 3 items passed, 1042 s
   PASS  routing      6 of 6 items passed, 1436 s
   PASS  exceptions   3 of 3 items passed, 1554 s
   PASS  constrained  19 of 19 items passed, 1555 s
   PASS  clocks       10 of 10 items passed, 1556 s
   PASS  sdc          20 of 20 items passed, 1556 s
   PASS  ir           2 of 2 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 1753 s
   PASS  gatesim      22 of 22 items passed, 1814 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 2980 s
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

signoff/pending holds no row. The figures of the run are those of run
``closure`` (see its record): setup +26.4 ps at SS, hold +8.7 ps at FF,
clock skew 58.2 ps, 55,976 cells, 28.7 mW and 1.71% of IR drop, the last
two and every path through the RAMs estimates on the RAMs' typical-only views.

What the run left out or judged only in part, as it reported:

- The DRC deck ran on 114 of the die's 570 windows, which sign-off draws; it
  found no violation there. 69,683 markers in 13 rules that stock blocks also
  break were not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. The RAMs are black boxes taken as their
  LEF pins.
- The kit has no antenna rules, and the items frozen, rebuilt, levels and
  faults had nothing to judge.
- The RTL-to-netlist check is a full proof except for 687 of 55,493 compare
  points, which rest on 20,000 random cycles.
- Mutants counted the full-size run of the extra bench: 26 of 30 over all
  modules and 17 of 20 in control logic. The main bench alone catches 24 of
  30, which is what a run with ``--release`` would count.
