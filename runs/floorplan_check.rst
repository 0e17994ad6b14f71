Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` was run on the placed design of the first
placement (commit 07a5221) and on a copy of its DEF in which the pin of
``m_axis_match_tvalid`` was moved from the east edge to the west edge:

.. code-block:: text

   < + PLACED ( 282486 80364 ) N ;
   > + PLACED ( 42 89100 ) N ;

The check failed on the copy with exit status 1 and passed on the original:

.. code-block:: text

   FAIL pin_sides: 1 misplaced, such as m_axis_match_tvalid on west, not east
   floorplan check: 1 failed

A missing DEF stops it with ``ORD-0003`` and exit status 1.

Chain tracing
-------------

The first run of the check on the full design failed on a correct layout:

.. code-block:: text

   FAIL chains: chain 5 ends after 438 flops without reaching scan_out[5]
   FAIL chain_balance: lengths 1843 1844 1844 1844 1843 438 1844 1844, 13344 of 14750 scan flops

Placement repair had put the scan path from ``u_patch_fetch.beat_count[0]``
to the next flop through a ``CKINVDCx16`` and an ``INVx1`` inverter, and the
check followed only cells named ``BUF``, ``INV`` or ``HB``. It now takes any
cell with one signal input, one output and no state as a buffer or inverter,
and the same layout passes with eight chains of 1,843 and 1,844 flops.

==============  =====================  ===================
Item            Before the fix         After the fix
==============  =====================  ===================
chains          chain 5 stops at 438   8 chains whole
chain_balance   13,344 of 14,750       14,750 of 14,750
==============  =====================  ===================
