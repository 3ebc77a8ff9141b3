Scan chain order
================

The chains are stitched after placement, one strip of the level from west to
east for each chain, down the west half of the strip and up the east half, so
that both ends lie at the north edge where the scan ports are. The first
stitching ordered the flops along bands of eight rows only. Hold repair after
the clock tree, run with the scan enable free, then padded most scan links.

::

   bank: [INFO RSZ-0046] Found 1456 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 4458 hold buffers.
   top:  [INFO RSZ-0046] Found 6453 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 6912 hold buffers.

Of the top's hold buffers, 4,146 drive a scan input. Links between flops on
different leaves of the tree see the early and late derates on the branches
that the two do not share, about 20 ps on a tree of 200 to 500 ps. The clock
tree stage now stitches each chain again by leaf: the leaves of a strip are
ordered by their centre, and the flops of one leaf follow each other. Chain
membership and length stay as they were.

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers before
     - hold buffers after
   * - ``tsb_bank``
     - 4,458
     - 4,056
   * - ``tsb_top``
     - 6,912
     - 2,642

The bank gained little, because most of its failing links cross between the
branches of its five clock gates, which the tree balances coarsely. The shift
simulation passes on both orders.
