Idle power against the workload
===============================

``make idle-power`` compares the standard-cell power of the routed netlist with
the block configured and idle against its power on the sustained workload, both
at TT with the routed parasitics. The activity of both comes from simulation of
the netlist itself, on the cell models of the scan shift check, because the
RTL's signal names do not match the netlist's nets. Each run dumps a VCD of
every net and cell pin of the block over a window of 5,000 cycles:

* workload: the testbench's workload run (``tb/gme_tb.sv`` with
  ``+test=workload``) under the wrapper ``tests/power/workload_activity_tb.sv``,
  dumping cycles 40,000 to 45,000. That is steady streaming of the first
  1920x64 frame, below its 16-row border. The whole run of 370,000 cycles would
  give a VCD of about 20 GB (277 MB per 5,000 cycles).
* idle: ``tests/power/idle_activity_tb.sv`` resets the block, sends one valid
  configuration packet and dumps cycles 200 to 5,200. The bench fails if
  ``arvalid`` or ``tvalid`` rises after reset.

OpenSTA reads the netlist, the TT Liberty of the three Vts and of the RAMs, the
functional SDC with propagated clocks and the SPEF, and annotates every pin
from the VCD (267,848 of 267,848). The macro group, the nine RAMs, is left out
of the figures. The RAMs have a typical-only Liberty, so any figure that
includes them is an estimate.

Results
-------

The routed netlist of the hold margin run (commit e7627ab) passed in 5 min 54 s
on a shared machine. The two simulations take 1 to 3 minutes side by side, and
the two OpenSTA sessions about 4 minutes side by side.

=================  ========  =========
mW at TT           Workload  Idle
=================  ========  =========
sequential         2.385     0.092
combinational      1.046     0.072
clock              2.051     0.208
standard cells     5.482     0.372
RAMs (left out)    13.003    1.160
=================  ========  =========

.. code-block:: text

   IDLE POWER PASS: idle 0.372 mW is 6.8% of the workload's 5.482 mW, limit 15%

Bad input
---------

A copy of the idle bench streamed a frame of flat pixels (value 128) from the
end of the packet on, which keeps the front end busy without producing a
keypoint. It ran with ``IDLE_BENCH`` naming the copy, and the check failed
with exit status 2 from make:

.. code-block:: text

   mW at TT        workload      idle
   sequential         2.385     1.936
   combinational      1.046     0.293
   clock              2.051     2.051
   cells              5.482     4.280
   IDLE POWER FAIL: idle 4.280 mW is 78.1% of the workload's 5.482 mW, limit 15%

==================  ===============  ======
Idle stimulus       Idle / workload  Result
==================  ===============  ======
packet, then idle   6.8%             pass
packet and pixels   78.1%            fail
==================  ===============  ======

Not covered
-----------

The window leaves out the frame ends of the workload (description, patch reads
and matching), which take about 1% of its cycles. A scratch run with the window
at cycles 122,000 to 127,000, across the end of the first frame and its
description, gave 6.359 mW of standard-cell power, so the ratio there is 5.8%.
The steady window is therefore the stricter of the two. Glitches are not
counted, as the simulation has no delays.
