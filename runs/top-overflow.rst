Global-route overflow at the read pins
======================================

Every top layout of the 95.904 um tile pitch ended global routing with
overflow at the read pins of tiles 1 and 5, and needed ``-allow_congestion``
to go on to detailed routing. From the congestion report of the routed top
(layout of commit 537fd9c)::

  violation type: Horizontal congestion
    srcs: net:_06194_ net:_06195_ ... net:_06205_
    comment: capacity:0 usage:12 congestion:12
    bbox = (153.3300, 70.1100) - (153.9000, 70.6800) on Layer -

1,550 such cells, every one 0.57 um wide and ending at x = 153.900 um. That
is the notch wall of the tiles in the second column (108.864 + 45.036 um),
and 153.900 is exactly 270 global-routing cells of 0.57 um. The read pins
stand on the wall, so the cell that holds them lay wholly in the SRAM
channel's keep-out on one side and the tile on the other, with no track
counted into it. The walls of the other columns fall 0.25, 0.75 and 0.50 of
a cell past an edge, and had no overflow.

The fix is in the floorplan (``flow/top/layout.tcl``). The tile pitch is one
0.432 um grid step longer, 96.336 um, so every wall falls about three
quarters into a cell (0.75, 0.76, 0.77 and 0.77). The channels between tiles
grow from 9.342 to 9.774 um and the east strip shrinks from 12.766 to
11.470 um. ``-allow_congestion`` is gone from the flow, so a layout with
overflow now stops at global routing.

.. list-table::
   :header-rows: 1

   * - run
     - pitch
     - global routing
   * - top-signoff-1 layout (537fd9c)
     - 95.904 um
     - overflow at the read pins of tiles 1 and 5, routed with ``-allow_congestion``
   * - top-clock-1 to top-clock-4, top-final-3b
     - 96.336 um
     - no overflow (6 to 43 cell edges over the layer adjustments' capacity, each with free tracks, GRT-9010)

``make check-final-top`` passes on top-final-3b (8 tiles, 16 SRAMs, 932
pins, 0 errors).
