Vt mix of the routed netlist
============================

``make vt-mix`` counts the standard cells of the netlist by the Vt in their
names (``_R``, ``_L`` and ``_SL``) and fails when SLVT cells are more than 32%
of them. Tap, fill and decap cells and the nine RAM macros are left out. The
routed netlist has no tap or fill cells, since they are written to the DEF
alone. A cell of no known Vt fails the check.

The routed netlist of run ``first_route`` (commit 3a1f42e) passed in 3 s:

.. code-block:: text

   Vt       cells   share
   RVT      54893   80.4%
   LVT       7906   11.6%
   SLVT      5482    8.0%
   total    68281
   left out: 0 tap, fill and decap cells, 9 macros
   VT MIX PASS: SLVT 8.0% of 68281 cells, limit 32%

The routed netlist of the hold margin run (commit e7627ab) passed with a lower
SLVT share, since 19,900 of its 19,982 hold buffers are RVT:

.. code-block:: text

   RVT      59952   80.1%
   LVT       9720   13.0%
   SLVT      5170    6.9%
   total    74842
   VT MIX PASS: SLVT 6.9% of 74842 cells, limit 32%

Bad input
---------

The same netlist was checked against a limit lowered to 5% on the command line
(``make vt-mix SLVT_LIMIT_PCT=5``), and the check failed with exit status 2
from make:

.. code-block:: text

   VT MIX FAIL: SLVT 8.0% of 68281 cells, limit 5%

=============  =====  ======
Limit          SLVT   Result
=============  =====  ======
32%            8.0%   pass
5%             8.0%   fail
=============  =====  ======
