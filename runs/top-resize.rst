Top: 400 x 300 um die around the narrower tile
==============================================

The tile was narrowed from 94.986 to 86.022 um, with its height, notch and
SRAM positions unchanged. A row of four tiles and three channels now takes
4 x 86.022 + 3 x 9.882 = 373.7 um, so the die loses one 50 um bump column
and becomes 400 x 300 um. In the 450 um runs the placer left the 20 um west
and east strips nearly empty and put the level inputs, dispatchers, arbiter
and context loader in the spine, so we let the strips shrink to about 13 um.

Floorplan
---------

- Tile origins stay on the 0.432 um grid. The pitch is 222 steps (95.904 um),
  which leaves 9.882 um channels. The first tile stands at x 12.960 um, so
  the west strip is 12.960 um and the east strip 13.306 um.
- The rows keep their heights (y 4.998 and 170.640 um), so the spine stays
  40.6 um wide. The south row is still mirrored, and the SRAM pairs stand in
  the notches with the 11.75 um channel.
- The write-bus regions follow the middle of the notch channels' span and
  moved from x 191.5 to 241.5 um to x 171.0 to 221.0 um. The notch channels
  now span 288 um instead of 315 um.
- ``core_clk`` enters at x 199.8 um, in the channel between tiles 5 and 6.
  The other pins keep their edges.
- The bump array is 8 x 6 instead of 9 x 6. ``flow/top/bumps.py`` wrote the
  power sources again, 96 points a rail.

.. image:: top-place.png

The new die at global placement. The strips hold the port buffers and little
else, and the write-bus registers gather at the middle of the spine as
before.

Before and after
----------------

Both runs use the same synthesized netlist (RTL of commit 679f15f, 8,784
cells), the same tile timing views and the flow constraints of commit
0a09b65. They differ only in the die, the tile abstract and the placement
scripts. The 450 um run is run 6 of the write-bus record, repeated with the
clock tree hook that repairs design rules first. The 400 um run is
``make ci-top timing-repaired-top timing-cts-top`` with ``TOP_SDC`` set to a
copy of those constraints. Timing is at the slow corner.

.. list-table:: Slow corner, WNS / TNS / worst hold in ps
   :header-rows: 1

   * - step
     - 450 x 300 um
     - 400 x 300 um
   * - tile width, channels
     - 94.986 um, 9.990 um
     - 86.022 um, 9.882 um
   * - west and east strips
     - 19.9 and 20.2 um
     - 13.0 and 13.3 um
   * - global placement
     - +75.5 / 0 / +26.0
     - +63.4 / 0 / +21.1
   * - same, ``core_clk`` only
     - +75.5
     - +91.4
   * - placement overflow
     - 0.0987
     - 0.0980
   * - legalized
     - +38.5 / 0 / +25.8
     - +1.5 / 0 / +21.5
   * - after placement repair
     - +98.4 / 0 / +25.8
     - +122.5 / 0 / +21.2
   * - after clock tree and repair
     - -3.9 / -3.9 / +0.6
     - +5.0 / 0 / +0.3
   * - same, ``core_clk`` only
     - +1.0
     - +45.0
   * - cells after global placement
     - not kept
     - 23,999
   * - cells after placement repair
     - 23,052
     - 23,756
   * - cells after the clock tree
     - not kept
     - 25,530
   * - hold buffers at the clock tree
     - 751
     - 1,566

Cell counts leave out taps and macros. The overflow is that of global
placement, since neither run was routed. The floorplan check passed and the
placed netlist was proved equal to the RTL in both runs. An early sign-off
run on the placed 400 um die, with the flow constraints of commit 7e3710d,
passed its lock, placement, exception, SDC and constraint checks.

Worst paths
-----------

On both dies the worst paths after the clock tree are ``scan_en`` to the
tiles' pins. Their budget counts from the mean register arrival at the top,
while the tiles' ``scan_clk`` pins are reached 350 to 390 ps earlier::

  553.16 ^ tile[2].u_slice.tu_header[5]$_DFFE_PP_/CLK   (budget reference)
  9792.14 ^ tile[3].u_tile/scan_en                      (234 ps of buffers)
  10165.68 ^ tile[3].u_tile/scan_clk
  5.00   slack (MET)                                    (-3.92 on 450 um)

On the smaller die the reference register is clocked 32 ps earlier (553
against 585 ps), which more than pays for 8 ps more of buffering on
``scan_en``. On ``core_clk`` the worst path at global placement is now
``ctx_info`` into the context loader at +91.4 ps, and after the clock tree an
``lvl0_data`` bit into ``beat_nonzero`` at +45.0 ps. The write bus, the worst
path of the first 450 um runs, is the worst ``core_clk`` path when
legalized, at +51.8 ps.

With the narrow tile's views
----------------------------

While these runs went on, the tile got its own abstract and timing views
from its routed 86 um database. We repeated the 400 um run on copies of both,
with the same constraints. Synthesis then gave 8,794 cells.

.. list-table:: Slow corner, WNS / TNS / worst hold in ps, narrow tile views
   :header-rows: 1

   * - step
     - all paths
     - ``core_clk`` only
   * - global placement (overflow 0.0975)
     - +51.7 / 0 / +21.7
     - +67.0
   * - legalized
     - +54.2 / 0 / +21.0
     - +71.6
   * - after placement repair (23,951 cells)
     - +87.6 / 0 / +27.0
     - +123.9
   * - after clock tree and repair (26,157 cells)
     - -33.3 / -105.9 / +0.8
     - +8.1

The -59 ps target at global placement holds, and ``core_clk`` stays
positive through the clock tree. Four ``scan_en`` paths to the tiles of
stagger groups 1 to 3 miss after the tree, the worst by 33.3 ps::

  611.49 ^ row[1].u_dispatcher.bus_data[113]$_DFF_P_/CLK  (budget reference)
  9829.87 ^ tile[3].u_tile/scan_en                        (218 ps of buffers)
  10164.86 ^ tile[3].u_tile/scan_clk
  -33.33   slack (VIOLATED)

The buffers run straight from the pin at x 190 um up the clock channel and
along the spine to the tile pin, about 350 um, so the wire has little left
to gain. The cost is in the budget. The 9,000 ps input delay counts from the
mean arrival of the top's registers on ``scan_clk0`` (611 ps, behind the
clock mux and the core tree), while the tiles' ``scan_clk`` pins are reached
at 165 to 233 ps. ``scan_clk1`` to ``scan_clk3`` drive only two tile pins
each, so their trees are short, and nothing balances them with the top's
registers. The clock tree stage inserted 1,934 hold
buffers (155.7 um2, 5.0% of the top's cell area), 504 of their endpoints on
``beat_data``.

Open
----

- Hold buffers grew from 751 to 1,566 on the same views (124.8 um2, 4.2% of
  the top's cell area, against the budget of 8%) and to 1,934 with the
  narrow tile's views. The 1,566 sit on 551 endpoints, 480 of them
  ``beat_data`` registers and 63 ``bc_data`` registers. In the path we read,
  a level input register is clocked 107 ps after the register that sets the
  port budget, and the minimum input delay of 0 counts from that register.
  We did not find why the spread grew.
- On the old views, SLVT cells were 36.0% of the top's cells after
  placement repair and 32.9% after the clock tree, against the limit of 35%.
  With the narrow tile's views they were 6.0% and 3.5%.
- The flow constraints of commit 7e3710d time ``test_mode`` instead of
  cutting it. On this floorplan that adds two clock gating checks at the
  top's clock muxes (``_14900_`` and ``_14918_``), which fail by 4,383 ps at
  global placement and 4,696 ps after the clock tree, and ``test_mode`` to
  the SRAM clock gates misses by 128.4 ps after the clock tree, with a worst
  hold of -0.2 ps. The figures above use the constraints before that change.
  With it the placed-design check no longer reports the 16 SRAM clock-gate
  enables as unconstrained.
- The ``scan_en`` budget into the tiles misses by 33.3 ps with the narrow
  tile's views. Counting it from the tiles' ``scan_clk`` pins, or balancing
  the scan clock branches to the tiles with the top's registers, would close
  it. Neither was tried, because the first is a constraint change and the
  second changes the clock structure.
- The narrow tile's views were taken from its build folder rather than
  from a committed release of the tile, and SRAM figures rest on a
  typical-only view, so every figure here is an estimate.
- Hold was repaired at the slow corner only. Routing, the fast corner, the
  test modes, the power grid drop on the new bump array and global-route
  overflow were not run.
