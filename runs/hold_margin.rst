Hold margin and the sign-off run without register copies
========================================================

The first routed design (run ``first_route``) missed hold at FF by 3.4 ps on
three write data pins of ``u_desc_ram0``. The flow had repaired hold with a
margin of 5 ps, and routing took that back. At the clock tree stage, hold repair
also stopped at the repair's default share of 20% of the design's instances
(``RSZ-0508``), with endpoints left open for the global route stage to finish.

Commit e7627ab raised the hold margin to 10 ps, let hold repair after the tree
use up to 40% of the instances, and added a last hold repair on extracted wires
after detailed routing, whose new buffers are routed incrementally. The same
commit stopped making register copies (see ``first_route``), so this layout is
the first without them. ``make equivalence`` proves its placed netlist equal to the
RTL in 59 s.

Flow
----

==============================  ============  ============  ============
Figure (flow's own timer)       Clock tree    Global route  Routed
==============================  ============  ============  ============
setup WNS at SS                 -52.5 ps      -19.5 ps      3.8 ps
hold WNS at FF                  0.5 ps        -3.9 ps       -1.9 ps
hold buffers added (total)      15,808        19,984        19,984
==============================  ============  ============  ============

The global route ended with 9 gcells of overflow (0.0% of the die over 100%),
and the detailed route with no violation. The repair after detailed routing
found no hold violation on its own extraction, so it added nothing. The routed
netlist has 74,842 cells, 6.9% of them SLVT. A clean checkout built to the same
netlist and GDS in 12 minutes on a loaded machine.

Sign-off
--------

The whole run (``signoff run signoff/gme.toml --out build/signoff/gme.full -j 8
--record``) took 66 minutes, with 9.4 GB in its largest process, and ended
``SIGNOFF OPEN``: 27 checks passed, and the only open one is the mutants item
that signoff/pending lists for the testbench.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 138 s
   PASS  slack        36 of 36 items passed, 989 s
   PASS  routing      6 of 6 items passed, 2273 s
   PASS  ir           2 of 2 items passed, 2455 s
   PASS  drc          3 of 3 items passed, 3402 s
   OPEN  mutants      1 of 2 items passed, 3638 s
   SIGNOFF OPEN gme (not signed off): 27 passed; open: mutants

=====================================  ==============  ==============
Figure (sign-off)                      first_route     this run
=====================================  ==============  ==============
setup WNS, func at SS                  9.8 ps          12.1 ps
hold WNS, func at FF                   -3.4 ps         4.9 ps
hold WNS, func at SS                   21.5 ps         13.7 ps
setup WNS, shift at SS                 2,475 ps        2,479 ps
clock latency at SS                    453 ps          436 ps
clock skew                             62.8 ps         146.6 ps
placed cells                           68,281          74,842
cell area                              11,796 um2      12,380 um2
utilization (cells, taps and RAMs)     60.4%           61.6%
router violations and DRC              0 and 0         0 and 0
power on the workload at TT            28.9 mW         29.0 mW
static IR drop                         2.07%           2.08%
=====================================  ==============  ==============

The extra 6,500 hold buffers cost 583 um2 of cells and 0.1 mW. The clock skew
figure rose from 63 to 147 ps and still passed the clocks check. Its cause was
not examined.

Not done
--------

The hold repair after detailed routing found nothing to repair on its own
extraction, while the flow's report read -1.9 ps at FF on one matcher lane path
(``group_count`` to ``distance``), which sign-off did not flag. The path from
``rst_n`` to the enable of ``u_match_gate`` has under 1 ps of setup slack at
the global route stage, because the gate sits at the top of the tree and its
clock arrives about 330 ps before the registers' mean arrival, which the input
budget counts from. Registering the gate's reset term in the RTL would remove
that path.
