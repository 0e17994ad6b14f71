Lane count
==========

The lane count N is the design's sizing parameter, accepted from 4 to 16. It
was set from the first synthesis and placement (run ``first_place``, eight
lanes), where the placed design held 42,151 cells beside its taps and a lane
took about 1,490 placed cells (1,370 at synthesis, by ``make cell-counts``).

=====  ==========================  ==========================
Lanes  Placed cells, estimated     Match cycles, 240 x 240
=====  ==========================  ==========================
8      42,151 (placed)             7,200
12     48,100                      4,800
13     49,600                      4,560
14     51,100                      4,320
=====  ==========================  ==========================

Thirteen lanes come nearest 50,000 placed cells, so ``LANES`` is 13 from commit
a495bab on. The testbench passes at 13 lanes, and its ``lists`` run fills every
lane (thirteen keypoints against fourteen) and runs two passes shorter than N.

What followed
-------------

The routed designs hold far more cells than this estimate, because hold repair
comes after placement. Run ``first_route`` added 13,311 hold buffers (68,281
cells), and run ``hold_margin``, with a 10 ps hold margin at FF, added about
20,000 (74,842 cells). Where those buffers sit was not broken down; the 1,944
RAM input pins and the scan paths between neighbouring flops are the likely
places at the fast corner. So the size of the delivered layout is set by hold
repair more than by the lanes, and the next step is to find and cut the hold
buffers before the lane count is judged again at the routed stage.

At thirteen lanes the placement estimate (``make place`` at commit bc842d0)
reads a setup WNS of -69.6 ps and a TNS of -1,276.8 ps at SS, worst on the
lanes' distance adders (``group_count`` to ``distance``) and then the Harris R
sum, against -37.5 ps at eight lanes. The flow's repair after the clock tree
takes this back: the routed design of run ``hold_margin`` meets setup at SS by
12.1 ps.
