First routed design and sign-off run
====================================

The thirteen-lane RTL (commit a495bab) was taken from synthesis to a merged GDS
with the flow of commits 817195c and 3a1f42e, and the whole sign-off run was
made on it (``signoff run signoff/gme.toml --out build/signoff/gme.full -j 8
--record``). The flow repairs at SS and FF, builds one clock tree with the RAM
clocks hung on their gated branches, routes on M2 to M7 with the clock trunks on
M5 to M7, and copies registers whose loads are many or far apart and whose slack
is short. Eleven copies were made in this run. Every figure of a path through a
RAM is an estimate, since the RAMs have a typical view only.

.. image:: first_route.png

Flow
----

Synthesis to GDS took about 5 minutes on eight threads: placement 1 minute,
the clock tree 2 and routing with the GDS under 1. The global route ended with 26 gcells of
overflow in 5.8 million tracks (0.0% of the die over 100%), and the detailed
route with no violation.

==============================  ============  ============  ============
Figure (flow's own timer)       Clock tree    Global route  Routed
==============================  ============  ============  ============
setup WNS at SS                 -50.3 ps      -7.4 ps       4.0 ps
hold WNS at FF                  2.7 ps        -2.1 ps       -3.7 ps
hold buffers added (total)      10,441        13,311        13,311
==============================  ============  ============  ============

Sign-off
--------

The run took 68 minutes, with 9.1 GB in its largest process. Every check
passed but three:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 114 s
           fail constant_output: 17 constant outputs not listed under [[allow]] what = "constant_output": m_axi_fs_araddr[0], ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": m_axi_fs_rlast
   FAIL  slack        34 of 36 items passed, 1159 s
           fail hold/func/FF: -0.003416 ns (at least 0), u_descriptor.result[106]$_DFF_P_/QN to u_desc_ram0.u_macro/wd_in[106]; 3 of 37907 endpoints miss, by 0.004053 ns in all
           fail hold/shift/FF: -0.003416 ns (at least 0), ...
   PASS  routing      6 of 6 items passed, 2385 s
   PASS  ir           2 of 2 items passed, 3566 s
   PASS  equiv        6 of 6 items passed, 3577 s
   PASS  drc          3 of 3 items passed, 3692 s
   FAIL  mutants      2 of 3 items passed, 3804 s
           fail pending/all: nothing fails under the pending row gme:mutants:all: remove the row

==============================  ==================
Figure                          Sign-off
==============================  ==================
setup WNS, func at SS           9.8 ps
hold WNS, func at FF            -3.4 ps (3 ends)
hold WNS, func at SS            21.5 ps
setup WNS, shift at SS          2,475 ps
clock latency at SS             453 ps
clock skew                      62.8 ps
placed cells                    68,281
cell area                       11,796 um2
utilization (cells, macros)     60.4%
router violations, DRC          0, 0
power on the workload (TT)      28.9 mW, 23.4 of it RAMs
static IR drop                  2.07% (14.5 mV)
pixel rate                      0.997 per cycle
==============================  ==================

Setup at SS met with 9.8 ps to spare. The three hold misses at FF are RAM write
data pins of ``u_desc_ram0``, short by 3.4 ps at most. The flow repaired hold
with a margin of 5 ps, and routing took that back. The constant outputs are the
read port's fixed address bits, size, burst type and upper length bits, and the
unread input is ``rlast``, which the patch fetch does not need.

Register copies
---------------

The repository's equivalence check (``make equivalence``) could not prove the
placed netlist with the copies. Without copies the same netlist is proved in
41 s. With copies every job ended without an answer:

=================================================================  ===========  ==============
Job                                                                Time         Verdict
=================================================================  ===========  ==============
RTL against placed netlist, one-way, as in ``make equivalence``    13 min       no answer
the same, one settle tick                                          13 min       no answer
RTL against placed netlist, settled                                14 min       no answer
the same, with the netlist without copies as a middle step         14 min       no answer
the same, both designs from a reset of four cycles                 15 min       no answer
placed netlist without copies against the one with them            3 min        no answer
=================================================================  ===========  ==============

The sign-off run's own equivalence check passed with the copies. The copies
were also judged at placement in a later trial: eight of eleven registers kept
their copies, each gaining 3 to 40 ps on the placement estimate (the table in
the integration notes). The routed design without copies came out with 12.0 ps
of setup slack at SS against 4.0 ps with them, so the copies gain nothing after
repair. The copy step therefore stays in the flow with its report, and makes no
copies (``CLONE_COPIES = 0``).

Next
----

The hold margin goes to 10 ps, with room for 40% of the design in hold
buffers (the repair's default of 20% stopped hold repair at the clock tree
stage), and a last hold repair runs on the extracted wires after detailed
routing. The read port's fixed outputs and ``rlast`` are listed under
[[allow]] in the sign-off configuration, each with its reason.
