Four-state reset check
======================

``make reset-check`` runs ``tb/reset_check_tb.sv`` in the four-state simulator,
once on the RTL and once on the routed netlist with cell models from the kit's
Liberty and no cell timing. The bench holds ``rst_n`` low for four edges and
runs 200 cycles after it, with every data input unknown and every valid low.
It fails when ``m_axi_fs_arvalid``, ``m_axi_fs_rready`` or
``m_axis_match_tvalid`` is unknown at any falling edge from the first reset
edge on, or is not low while ``rst_n`` is low. The bench first skipped the
falling edge right after the first reset edge, and now checks it too.

The RTL of commit a495bab and the routed netlist of run ``first_route``
(commit 3a1f42e) passed in 2 s together, and so did the routed netlist of the
hold margin run (commit e7627ab):

.. code-block:: text

   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS

Bad input
---------

A copy of the RTL had the reset of the ``m_axi_fs_arvalid`` register removed
in ``patch_fetch.v``, and ran with ``RESET_RTL`` naming the copy:

.. code-block:: text

   <         if (!port_rst_n) begin
   <             m_axi_fs_arvalid <= 1'b0;
   <         end else if (address_load) begin
   ---
   >         if (address_load) begin

The register then loads only through ``address_load``, which is unknown while
``arvalid`` is, so ``arvalid`` stays unknown. The check failed on the RTL and
passed on the netlist:

.. code-block:: text

   rtl:
   unknown control output at cycle 1: arvalid x rready 0 tvalid 0
   control output not low in reset at cycle 1
   netlist: RESET CHECK PASS

and the RTL's log ends with ``RESET CHECK FAIL: 206 unknown or active control
outputs`` (203 cycles with ``arvalid`` unknown, three of them in reset).

=========================  ===========  ======
Input                      Failures     Result
=========================  ===========  ======
RTL and routed netlist     0            pass
RTL without arvalid reset  206          fail
=========================  ===========  ======

Only the reset at the start of the run is checked here. Resets in mid-traffic
are runs of the main testbench.
