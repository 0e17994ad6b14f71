Power and area recovery (Release 1.1)
=====================================

Release 1.1 keeps the function, the outline and every pin of Release 1.0.1 and
takes back what closure left in its layout: hold buffers, clock latency,
standard-cell power and area. The "before" column is the layout of Release
1.0.1 (commit f1a4537, run ``release_1_0_1``), rebuilt here by ``make gds`` from
that commit (its final DEF equals the release's), with the project's own
reports run on it. The "after" column is the layout of commit dcedbab, run
``release_1_1``, whose figures the same reports give. Sign-off's figures come
from ``make record`` on that layout (``signoff run --record``, runs/signoff.csv).
Every RAM power figure rests on the fakeram views and is an estimate.

Before and after
----------------

=====================================  ===================  ===================  ==========
Figure                                 ``release_1_0_1``    ``release_1_1``      Target
=====================================  ===================  ===================  ==========
hold buffers (``make hold-report``)    4,492                1,465                2,000
standard-cell power, workload at TT    5.093 mW             4.928 mW             4.58 mW
idle share of it                       7.4%                 9.1%                 15%
clock latency at SS (sign-off)         365.0 ps             307.5 ps             320 ps
clock skew at SS (sign-off)            58.2 ps              54.9 ps              58.2 ps
standard-cell area                     10,710.7 um2         10,483.7 um2         10,400 um2
setup at SS (sign-off)                 +26.4 ps             +32.2 ps             +15 ps
hold at FF and SS (sign-off)           +8.7 and +25.3 ps    +8.6 and +22.2 ps    positive
total power, sign-off (estimate)       28.66 mW             28.48 mW             none
RAMs' share of it (estimate)           23.43 mW             23.44 mW             none
=====================================  ===================  ===================  ==========

Cells by class (``make cell-classes``; taps, fill and RAMs left out):

==============  ===============  ===============  ===============  ===============
Class           cells before     um2 before       cells after      um2 after
==============  ===============  ===============  ===============  ===============
registers       17,808           6,492.3          17,808           6,493.0
clock gates     262              72.8             274              76.1
logic           27,648           3,322.5          27,523           3,309.6
clock tree      1,164            193.5            1,102            178.8
hold            4,492            272.6            1,465            90.0
other repair    4,602            357.0            4,670            336.2
total           55,976           10,710.7         52,842           10,483.7
==============  ===============  ===============  ===============  ===============

Hold buffers by the class of the endpoints behind them (``make hold-report``):

=============================================  =================  =================
Class                                          before (ends)      after (ends)
=============================================  =================  =================
RAM inputs                                     560 (224)          350 (245)
scan links between branches                    51 (36)            66 (49)
registers                                      3,881 (2,341)      1,049 (391)
of which the lanes' shadow-to-active copies    (1,770 ends)       (347 ends)
of which readers of ``u_line_ram1``            (507 ends)         none
=============================================  =================  =================

After, 181 of the RAM input ends are the write pins of ``u_desc_ram1`` fed by
the descriptor's result register and 47 are ``u_line_ram1``'s write pins.

Standard-cell power at TT on the workload's window (``make idle-power``, cycles
40,000 to 45,000 of run ``workload``), split by ``scripts/cell_power.tcl``:

==================  ==========  ==========  ==========  ==========
mW                  workload    idle        workload    idle
                    before      before      after       after
==================  ==========  ==========  ==========  ==========
sequential          2.428       0.100       2.230       0.102
combinational       0.992       0.069       0.908       0.029
clock tree          1.572       0.202       1.681       0.308
clock gates         0.101       0.005       0.110       0.007
total               5.093       0.375       4.928       0.446
RAMs (estimate)     13.003      1.160       13.003      1.160
==================  ==========  ==========  ==========  ==========

Where the power goes
--------------------

Per cell on the "before" layout, 1,464 registers were clocked in every cycle of
the window and took 2.216 of the 2.428 mW of the sequential group, 1.5 uW each.
13,487 registers were not clocked at all. The clock tree's 145 buffers that
toggle in every cycle took 1.595 mW, and the hold buffers 0.003 mW, since the
paths they sit on hardly toggle in the window. Of the registers clocked in every
cycle, 492 held their value through the whole window. The largest group of
those that the RTL could gate on its own were the 12-bit row numbers that
travel with each pixel, 156 registers in 13 copies.

``make ram-enables`` counts each RAM's clocked and enabled cycles in run
``workload`` (RTL). It fails where the window sees no clock at the line RAMs,
and was seen to fail on a window set past the run's end:

===============  ==========  ==========  ========  ==========================
RAM              clocked     enabled     share     clocked in the window
===============  ==========  ==========  ========  ==========================
``u_line_ram0``  368,706     27,000      7.3%      5,000 (314 enabled)
``u_line_ram1``  368,706     27,000      7.3%      5,000 (386 enabled)
``u_line_ram2``  368,706     26,640      7.2%      5,000 (398 enabled)
``u_score_ram``  368,706     34,560      9.4%      5,000 (468 enabled)
``u_patch_ram``  2,559       1,920       75.0%     0
``u_desc_ram0``  185         40          21.6%     0
``u_desc_ram1``  185         30          16.2%     0
``u_pos_ram0``   185         40          21.6%     0
``u_pos_ram1``   185         30          16.2%     0
===============  ==========  ==========  ========  ==========================

The line and score RAMs hang on the front group's gate, which runs for the
whole frame, and are enabled in 7 to 9% of their clocked cycles. The fakeram
views charge the same energy at every clock edge, so 13.0 of the window's RAM
power would fall to about 1.2 mW with a gate on each of the four enables. That
figure is the model's: a compiled RAM gates its own array clock with its
enable, and an outside gate would save only the clock pin (25 fF, about 13 uW
each at TT) and the RAM's clock buffer (about 20 uW each on this layout), some
0.13 mW for the four. The RAMs get no gate of their own in Release 1.1. The
saving in standard cells is under 2.5% of their power, and a gate would put an
enable path and an ICG delay into the RAM clocks, whose arrival is set by hold
into and out of the RAMs (below).

Fixes
-----

Trial layouts were run from the placement of each netlist, to global routing
(GRT) or to the routed design. They are not committed; the table names them
and what each changed against the flow of Release 1.0.1. The figures of a
trial are from the project's reports on it. The clock report's mean and
spread at SS include the 5% derate and read about 7% above sign-off's.

============  =======  =====  =============================================  ======  ===========
Trial         Netlist  Stage  Change                                         Hold    Mean at SS
                                                                             bufs.   (ps)
============  =======  =====  =============================================  ======  ===========
``base``      1.0.1    GRT    none                                           3,959   432.8
``c64d100``   1.0.1    GRT    larger clusters, RAM windows, active gates     1,807   415.9
                              moved up the tree
``lat20``     1.0.1    GRT    shadow and read registers asked 20 ps later    2,430   445.6
                              (pin latency to the tree builder)
``neg20``     1.0.1    GRT    active and broadcast registers asked 20 ps     1,537   456.2
                              earlier
``bases``     1.0.1    GRT    SLVT tree, RAM windows                         3,593   374.3
``L2``        1.0.1    GRT    as ``bases``, copy sources delayed             940     351.8
``H1``        1.0.1    route  LVT tree with SLVT upper levels, delays        1,020   360.2
``H2``        1.0.1    route  SLVT tree, delays                              1,449   308.3
``H3``        1.0.1    route  LVT tree, delays                               2,148   384.3
``H6``        1.0.1    route  as ``H2``, no delays                           3,181   308.0
``y_gates``   69962a1  route  as ``H2``, delay chosen from a list, setup     987     346.6
                              repaired to 15 ps
``L1``        1.0.1    GRT    LVT tree, RAM windows, copy sources delayed    2,191   433.7
``rpc``       1.0.1    GRT    as ``L1``, resizing for power keeping 40 ps    2,189   not read
``rpc2``      1.0.1    GRT    as ``L2``, resizing for power keeping 10 ps    926     not read
``P1``        69962a1  route  as ``y_gates``, resizing for power             1,346   348.0
``R2``        69962a1  route  as ``y_gates``, BUFx10 SLVT root buffer        1,449   316.7
``M0``,       69962a1  route  as ``R2``, setup repaired to 0 and 5 ps        1,627,  318.0,
``M5``                                                                       1,594   319.1
``G1``        69962a1  route  as ``y_gates``, SLVT group gates               1,249   328.6
============  =======  =====  =============================================  ======  ===========

The release layout is ``G1`` with every pin at its Release 1.0.1 place.

1. Lane copies. The active register of each lane copies the shadow register
   with no logic between them, and the tree had clocked the active registers
   up to 36 ps after the shadow registers at FF. Moving the active gates up
   the tree (trial ``c64d100``) cut the buffers but loaded the upper nets and
   spread the match group to 141 ps at SS. Asking the tree builder for the
   skew as pin latencies (trials ``lat20``, ``neg20``) made the whole tree 40
   ps later. Kept: the source gates (each lane's shadow gate, the read gate of
   the broadcast and the descriptor's result gate) get one buffer in front of
   their clock pin, the fastest of a short list that brings hold into the copy
   to 15 ps before repair (``COPY_LAUNCH_GATES``, ``flow/cts_post.tcl``). On
   the old netlist with an SLVT tree, hold buffers at global routing fell from
   3,593 to 940 (trials ``bases`` and ``L2``). Without the delays the same
   tree had 3,181 after routing (trial ``H6``) against 1,449 (trial ``H2``).
2. RAM clocks. A RAM input asks 50 ps of hold at every corner, and a RAM
   output gives its data a fixed 218 ps after the clock at every corner, while
   the registers' clock is 1.8 times slower at SS than at FF. ``u_line_ram1``
   had been moved up to 49 ps ahead of its writers at FF, and its readers then
   lost hold at SS, which took 507 endpoints' buffers. Each RAM clock is now
   tried at every level of its branch and kept at the lowest level where hold
   into the RAM reaches 30 ps and hold out of it 15 ps before repair, with 30
   ps of setup kept into and out of the RAM (``RAM_HOLD_AIM_IN``,
   ``RAM_HOLD_AIM_OUT``, ``RAM_SETUP_RESERVE``). The readers of ``u_line_ram1``
   need no buffer in any trial since. ``u_desc_ram1`` still takes 181
   endpoints: its level is bound by setup into its enable from the matcher's
   control, and the routed wire from the tree to the RAM's own buffer comes out
   about 30 ps slower than the placement's estimate.
3. Latency. The LVT tree put the mean register arrival at 365 ps at SS
   (sign-off). An SLVT tree brought the clock report's mean to 308 ps on the
   old netlist (trial ``H2``) against 384 ps for LVT (trial ``H3``), for about
   0.08 mW more at TT. SLVT on the tree's upper levels alone gave 360 ps
   (trial ``H1``), and a stronger root buffer 317 ps for 0.07 mW and 60 um2
   more (trial ``R2``, new netlist). Kept: the SLVT tree and SLVT group gates,
   which every register's clock passes. On the new netlist the clock report's
   mean went from 346.6 ps (trial ``y_gates``, sign-off 325.0 ps) to 328.6 ps
   (trial ``G1``), and to 332.0 ps on the release layout, whose pins are fixed
   (sign-off 307.5 ps).
4. Power. The row numbers are clocked only when they change (commit 69962a1,
   record "RTL changes after freeze"). On the first routed layout of the new
   RTL (trial ``y_gates``) the workload's standard-cell power fell from 5.093
   to 4.796 mW, 0.203 mW of it in the sequential group. The release layout
   reads 4.928 mW. Its clock tree takes 1.681 mW against 1.561 mW on trial
   ``y_gates``, and 0.308 mW against 0.202 mW when idle, where the SLVT
   cells' leakage shows.
5. Area. The hold buffers gave back 183 um2 and the clock tree 15 um2. The
   repair buffers are where placement left them (336 um2 against 357).
6. Pins. The pin placer put each port anywhere in its edge region, so a new
   placement moved 398 of the 450 pin shapes of the LEF abstract. Each port is
   now placed at its shape in the list taken from Release 1.0.1's abstract
   (doc/lef_pins.txt), and ``make check-pins`` compares the new abstract with
   it. It failed once on a pin moved by one track and once on a changed
   height, and passes on the release layout.

Targets missed
--------------

Standard-cell power (4.928 mW against 4.58 mW) and standard-cell area
(10,483.7 um2 against 10,400 um2) were missed after three attempts each.

Power:

1. The row numbers are clocked only when they change (RTL, commit 69962a1):
   0.297 mW less on the first layout of the new RTL (trial ``y_gates``).
2. The clock tree in LVT, SLVT, SLVT on its upper levels, with larger
   clusters (``-sink_clustering_size 64 -sink_clustering_max_diameter 100``,
   trial ``c64d100``) and with a stronger root (trial ``R2``). The workload's
   power of these trees lay within about 0.12 mW of each other (OpenSTA on the
   trial layouts, same window). The LVT tree was the cheapest, and its clock
   report read a mean arrival of 384 ps at SS against 308 ps for the SLVT tree
   (trials ``H3`` and ``H2``).
3. Resizing for power, the router's repair in its power recovery mode, on cells
   with spare setup. With a setup margin kept it changed no cell (trials
   ``rpc``, ``rpc2``); without one it gave 0.02 mW more and 20 um2 more after
   the repairs that followed (trial ``P1``).

What limits it: on the release layout 1,305 registers are clocked in every
cycle of the window and take 2.23 mW, and the part of the tree that clocks
them about 1.5 mW, together three quarters of the standard-cell power, because
the front end takes one pixel a cycle. Of the registers clocked in every cycle,
333 did not change in the window: bits of the Harris adders that this image
leaves at zero, grid selection's cell valid bits (40), the Harris threshold
(31) and the frame slots' flags (24). Gating the last three, and a gate on each
line and score RAM clock, would save 0.2 to 0.25 mW by the figures above,
still short of the target.

Area:

1. Hold buffers at their causes: 183 um2 less.
2. Resizing for area and power (trial ``P1``): 20 um2 more.
3. Setup repaired to 0 or 5 ps in place of 15 ps after the tree (trials
   ``M0``, ``M5``): 10,528.8 and 10,529.6 um2 against 10,521.7 um2 with 15 ps
   (trial ``R2``).

What limits it: the netlist's registers (6,493.0 um2) and logic (3,309.6 um2),
and the repair buffers that placement adds (336.2 um2), which the recovery did
not touch. The target needs 84 um2 more.

Worst paths
-----------

Sign-off's worst paths on the release layout (``make record``, mode
``func``). At SS the worst setup path is in the Harris stage 2, as on Release
1.0.1, with 32.2 ps to spare:

.. code-block:: text

   Startpoint: u_score_pipe.u_harris.stage1_column_yy_carry[0]$_DFF_P_
   Endpoint: u_score_pipe.u_harris.stage2_sxx_plus_syy[11]$_DFF_P_
     0.1634 ^ u_front_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     0.3352 ^ u_score_pipe.u_harris.stage1_column_yy_carry[0]$_DFF_P_/CLK
     1.1517   data arrival time
     1.2055 ^ u_score_pipe.u_harris.stage2_sxx_plus_syy[11]$_DFF_P_/CLK
    -0.0250   clock uncertainty
     0.0238   clock reconvergence pessimism
     1.1839   data required time
     0.0322   slack (MET)

At FF the worst hold path is a scan link inside the window's shift register,
timed in mode ``func`` with 8.6 ps to spare:

.. code-block:: text

   Startpoint: u_window.window_column[3][4][3]$_DFF_P_
   Endpoint: u_window.window_column[1][3][0]$_DFF_P_ (SI)
     0.1814 ^ u_window.window_column[3][4][3]$_DFF_P_/CLK
     0.2101   data arrival time
     0.2015   data required time
     0.0086   slack (MET)

Setup into the 12 new row-number gates' enables, which the design review
asked for (A4), was read with OpenSTA on the flow's SPEF at SS. The least is
148.2 ps (``u_nms.u_a_y_gate``, whose enable adds 3 to the row before it
compares), and ``u_pix_y_gate``, ``u_window_y_gate`` and ``u_centre_y_gate``
have 154 to 178 ps. The other eight have 349 to 432 ps. Hold at those enables
is at least 69.3 ps.

Pictures
--------

The release layout with cells coloured by unit, and its clock tree:

.. image:: release_1_1_units.png
   :width: 600

.. image:: release_1_1_clock.png
   :width: 800
