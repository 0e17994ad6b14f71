Scan shift on the routed netlist
================================

``make scan-shift`` simulates the routed netlist with ``scan_en`` held at 1 and
shifts a different pseudo-random sequence into each ``scan_in`` pin. Each
``scan_out`` must give its chain's sequence back exactly as many cycles later
as the chain has flops, as sent or inverted throughout. The lengths come from
the chain list that the stitching writes, after every scan flop of the netlist
has been found on exactly one chain. The cells are Yosys models of the kit's
Liberty, in four states, so a chain that is cut or fed from a flop outside it
gives unknown or wrong bits.

The routed netlist of run ``first_route`` (commit 3a1f42e) passed in 8 s, of
which about 3 s is the simulation of 2,746 cycles:

.. code-block:: text

   chain 0: 2233 flops, 513 bits out inverted
   chain 2: 2234 flops, 512 bits out as sent
   SCAN SHIFT PASS: 8 chains, 2746 cycles

Chains of an odd length invert, because every ``SDFH`` passes its ``QN`` on.
The routed netlist of the hold margin run (commit e7627ab) has eight chains of
2,232 flops, and passed in 7 s with every chain as sent.

Bad input
---------

A copy of the netlist had the ``SI`` nets of two flops exchanged, flop 1000 of
chain 3 (``u_matcher.lanes[11].u_lane.active_complement[134]``) and flop 500
of chain 6 (``u_descriptor.block_sum[27]``):

.. code-block:: text

   <     .SI(_017252_));
   >     .SI(_010312_));

The check failed with exit status 2 from make:

.. code-block:: text

   chain 3: scan_out does not follow scan_in (263 of 513 bits as sent, 250 inverted)
   chain 6: scan_out does not follow scan_in (9 of 513 bits as sent, 5 inverted)
   SCAN SHIFT FAIL: 2 of 8 chains

================  ============  ======
Netlist           Chains whole  Result
================  ============  ======
routed            8 of 8        pass
two SI swapped    6 of 8        fail
================  ============  ======

A missing netlist or chain list stops the check with a message naming the
file. Capture and the scan outputs' timing are not simulated.

Spare flops
-----------

From Release 1.2 the layout holds 30 spare flops (``DFFHQNx1_ASAP7_75t_R``),
one in every fourth spare group, with D and clock tied low and QN open. They
are in no chain: the stitching runs before the spares go in, and
``make scan-shift`` counts them apart from the chains' flops. On the layout
of run ``release_1_2`` it printed ``spare flops, outside the chains: 30``
before the eight chains of 2,226 scan flops passed; on run ``base_1_2``,
whose Makefile did not count them yet, the same eight chains passed. The spare flops are ``spare_r00_c02_dff``, ``spare_r00_c08_dff``,
``spare_r00_c14_dff``, ``spare_r01_c03_dff``, ``spare_r01_c09_dff``,
``spare_r01_c15_dff``, ``spare_r02_c04_dff``, ``spare_r02_c10_dff``,
``spare_r02_c16_dff``, ``spare_r03_c07_dff``, ``spare_r03_c11_dff``,
``spare_r03_c17_dff``, ``spare_r04_c07_dff``, ``spare_r04_c11_dff``,
``spare_r04_c17_dff``, ``spare_r05_c07_dff``, ``spare_r05_c11_dff``,
``spare_r05_c17_dff``, ``spare_r06_c07_dff``, ``spare_r06_c11_dff``,
``spare_r06_c17_dff``, ``spare_r07_c07_dff``, ``spare_r07_c11_dff``,
``spare_r07_c17_dff``, ``spare_r08_c07_dff``, ``spare_r08_c16_dff``,
``spare_r09_c07_dff``, ``spare_r09_c16_dff``, ``spare_r10_c07_dff`` and
``spare_r10_c16_dff``.
