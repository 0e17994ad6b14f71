Closure: the frozen outline, sized clock gates and the last sign-off
====================================================================

Run ``closure`` is the layout of commit f140daa: the RTL of commit 6a52549 with
every change since freeze, and the flow of the runs in ``hold_causes`` and
``flow_correlation`` with three more changes found on the way to it.

Outline
-------

The floorplan hook sized the core from each new synthesized netlist at 54%
and 1.6:1. After the changes since freeze the netlist was smaller, and the die
of run ``routed_repair`` had shrunk to 290.304 x 183.060 um, where the
requirements fix the outline at RTL freeze and the bump points of the IR
analysis were made for it. Commit 7ffaef3 gives the frozen core
(286.416 x 179.010 um, ``FLOORPLAN_CORE``) to the flow, and the floorplan check
holds the floorplan to it and to at most 54.5% starting utilization. On the
shrunken floorplan the check fails (core 285.984 x 178.740 um); on the fixed
one it passes at 53.79%.

Clock gates
-----------

With the frozen outline the next layout missed setup by 55.8 ps at SS, on
``m_axis_match_tready`` into the enables of the match output's clock gates and
``rst_n`` into the describe group's gate:

.. code-block:: text

   505.8  505.8   clock network delay (propagated)
   410.0  915.8 v input external delay
   ...
  1153.3 ^ u_match_out.u_skid_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
   -55.8   slack (VIOLATED)

The budget counts from the registers' mean clock arrival, which had risen to
506 ps because the front group came 110 ps later than the other groups. Its
group gate, an ICGx2 RVT from the RTL wrapper, took 121 ps to drive the group's
first BUFx24, and ``ICG*`` is kept out of repair. Commit 0ef04a4 sizes the gates
before the tree is built: every gate becomes LVT and the four group gates
ICGx5. The front group then arrived at 394 to 416 ps at SS, and the flow read
+12.0 ps of setup.

Commit f140daa lets a RAM clock stop one level short of its 40 ps aim when
that level lands nearer to it, since a RAM clocked far ahead of its writers
loses hold on its read data: 512 register endpoints behind ``u_line_ram1``
needed buffers in the layout before it. The change moved ``u_line_ram2`` and
``u_patch_ram`` one level later and left ``u_line_ram1`` where it was. The
layouts before and after differ in the tree's draw, so they compare only
roughly: 3,791 hold buffers and +12.0 ps of setup in the flow before, 4,492
and +19.6 ps after.

Figures
-------

Sign-off's figures come from ``signoff run --record`` on the layout (every
check that the layout moves; the record is in runs/signoff.csv), the rest
from the flow's reports. Paths through the RAMs, power and IR drop rest on the
RAMs' typical-only views and abstract powers, so they are estimates.

=====================================  ===============  ==============
Figure                                 ``hold_margin``  ``closure``
=====================================  ===============  ==============
setup WNS, func at SS (sign-off)       12.1 ps          26.4 ps
hold WNS, func at FF (sign-off)        4.9 ps           8.7 ps
hold WNS, func at SS (sign-off)        13.7 ps          25.3 ps
setup WNS, shift at SS (sign-off)      2,479 ps         2,549 ps
clock latency at SS (sign-off)         436 ps           365 ps
clock skew (sign-off)                  146.6 ps         58.2 ps
skew at the port registers, SS         not recorded     27.0 ps
hold buffers                           19,982           4,492
placed cells (no taps, fill, RAMs)     74,842           55,976
the same without tree and hold         53,305           50,320
cell area                              12,380 um2       10,711 um2
wire length                            618,079 um       601,812 um
power on the workload at TT            29.0 mW          28.7 mW
static IR drop, VDD                    2.08%            1.71% (12.0 mV)
=====================================  ===============  ==============

Hold buffers by class in ``closure``: 560 on 224 RAM input pins (213 of them
on ``u_desc_ram1``, whose clock stops one level short of its aim to keep 40 ps
of setup into the RAM), 51 on 36 scan links between branches, and 3,881 on
2,341 register endpoints, of which 1,770 are the lanes' shadow-to-active
copies and 507 are fed by ``u_line_ram1``, whose clock arrives about 50 ps
ahead of its writers at FF. 665 buffers come after the tree, 3,294 at global
routing and 533 in the rounds after detailed routing. Global routing left 203
tracks over the adjusted capacity with no gcell edge short of tracks, and
detailed routing no violation.

Cells by class at each stage (``make cell-classes``; 5,566 taps, the fill and
the RAMs left out):

==============  =========  ===========  ==========  ==========  ======  =========
Stage           registers  clock gates  logic       clock tree  hold    other
                                                                        repair
==============  =========  ===========  ==========  ==========  ======  =========
placed          17,808     262          27,699      0           0       4,576
after the tree  17,808     262          27,648      1,164       665     4,599
global route    17,808     262          27,648      1,164       3,959   4,602
routed          17,808     262          27,648      1,164       4,492   4,602
==============  =========  ===========  ==========  ==========  ======  =========

The flow's last report reads +19.6 ps of setup at SS and +8.9 ps of hold at FF,
against sign-off's +26.4 and +8.7 ps, so its setup figure is 6.8 ps
pessimistic and its hold figure within 0.2 ps.

Without the tree and the hold buffers the layout has 50,320 cells, within 1%
of the plan's 50,000, so the lane count stays at 13 (see ``lanes``).
Setup at SS has 26.4 ps to spare, over the 10 ps below which the lanes'
distance would have been pipelined.

The record run left out the checks that the tests move (testbench, coverage,
mutants and gate simulation). Its DRC and LVS failed, because the flow had been
run to its final stage without the GDS step and the GDS on disk was that of an
earlier layout; ``make views`` now refuses such a GDS. The release run
(``release_1_0``) rebuilt this layout from a clean checkout, byte for byte, with
its GDS, and passed every check.

Pictures
--------

The placement with cells coloured by unit and the RAMs named
(``make picture-units``), and the clock tree's trunks, buffers and gates over
a dim placement (``make picture-clock``):

.. image:: closure_place_units.png
   :width: 800

.. image:: closure_clock.png
   :width: 800
