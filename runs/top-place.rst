Top: first placement with the tile abstract
===========================================

This run took ``cre_top`` from synthesis through global placement, placement
repair and a first clock tree, with the tile abstract written from the tile's
floorplan (obstructions over the L only, read pins on the notch wall, spine
pins on the south edge, M6 supply straps). The tile had no timing views yet,
so every path into or out of a tile pin was untimed. The RTL was that of
commit 9a1e22d, except the clock mux: at that commit ``cre_top`` and
``rtl/clock_mux.sv`` disagree on the mux's port names, so a mux with the
ports that ``cre_top`` uses stood in. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks up to the clock tree.

.. image:: top-place.png

The placed top after placement repair. The level inputs and dispatchers sit
in the west strip by the ``lvl0`` and ``lvl1`` pins, the buffer slices along
the spine by each tile's spine pins, and the arbiter and context loader at
the east end of the spine by the ``rate`` and ``ctx`` pins. The east strip
stayed nearly empty, and the notch channels hold no cells.

Results
-------

Synthesis gave 10,087 cells (2,352 registers) and 1,334 um2 of cells without
the SRAMs. After placement repair the top has 17,778 cells in 2,112 um2, of
which 6,730 are buffers from timing-driven placement and 779 are port
buffers.

.. list-table:: Slow corner
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - note
   * - global placement
     - -339.6
     - -5,224.6
     -
     - overflow 0.100
   * - after design repair
     - -139.0
     - -682.0
     - +31.2
     - 671 buffers on 464 nets
   * - legalized
     - -111.0
     - -619.8
     - +34.3
     -
   * - after placement timing repair
     - +102.8
     - 0
     - +35.0
     -
   * - after clock tree and repair
     - +0.7
     - 0
     - +0.3
     - 2,355 hold buffers

The floorplan check passed on the placed DEF (8 tiles, 16 SRAMs, 932 pins),
and the placed netlist, with the chains stitched, was proved equal to the
RTL with scan held off.

Worst paths
-----------

Before repair every failing path ended at an address pin of a B buffer::

  row[0].u_dispatcher.bus_sram_tile[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  _15614_/Y (OR2x2_ASAP7_75t_SL)       13 loads
  _15623_/Y (AO32x1_ASAP7_75t_R)       34.39 fF  558 ps slew  280 ps
  tile[0].u_sram_b.u_ram/addr_in[2]    -111.0 ps slack (legalized)

The B buffer stands at the far end of the notch, so its address, enable and
clock pins are about 89 um from the spine, and the notch channel has no rows
for a repeater. The owner select in ``sram_bank`` is placed at the spine and
drives the whole channel wire. Placement timing repair sized these drivers
and closed the path, so nothing in the floorplan was changed for it.

Open
----

- The -59 ps target is met after placement repair (+102.8 ps) and missed
  before it (-111.0 ps legalized, -339.6 ps at global placement).
- The tiles were timed as boxes without arcs. The SRAM read path into each
  tile, the posts, the result buses and the context broadcast were not timed,
  and the clock tree did not allow for the tiles' insertion delay.
- Hold was repaired at the slow corner only. The fast corner, the test modes
  and routing were not run, and global-route overflow in the notch channels
  is unchecked.
- The power grid passed the connectivity check, and static IR drop was not
  analysed.
