Slot count
==========

The plan sets ``SLOTS`` within 14 to 18 after the first synthesis, so that the tile comes nearest its planned 28,000 cells. The tile was synthesized with the committed script at commit 6846f3b, once with ``SLOTS`` = 16 (a working copy with the package changed) and once with the committed 18.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Tile cells
     - Tile area (um2)
     - Tile registers
     - Top cells
   * - 16
     - 16,020
     - 2,731.7
     - 4,803
     - 18,781
   * - 18
     - 16,357
     - 2,842.8
     - 5,106
     - 18,968

Two slots add 337 cells, about 170 a slot against the plan's estimate of 310. The tile is about 12,000 cells under the plan's estimate at every slot count in the range, and nothing was added to reach a size. ``SLOTS`` is 18, the top of the range, which comes nearest the plan. The block-time bound grows with it to K·S/8 + 5S + 9 = 1,395 cycles at K = 576, and the verdict bound to S + 9 = 27.

The tile's locked cell limit (56,000) is a ceiling and is met. The outline follows the measured area, not the plan's estimate.
