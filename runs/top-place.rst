Top: first placement with the tile abstract
===========================================

These runs took ``cre_top`` from synthesis through global placement,
placement repair and a first clock tree, with the tile abstract written from
the tile's floorplan (obstructions over the L only, read pins on the notch
wall, spine pins on the south edge, M6 supply straps). The tile had no
timing views yet, so every path into or out of a tile pin was untimed. The
RTL was that of commit 9a1e22d, except the clock mux: at that commit
``cre_top`` and ``rtl/clock_mux.sv`` disagree on the mux's port names, so a
mux with the ports that ``cre_top`` uses stood in. Timing is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks up to the clock tree.

The tile abstract was rebuilt from the tile's floorplan between the two runs
below, as the tile's flow moved on. Only the abstract differed.

.. image:: top-place.png

The placed top of the second run after placement repair. The level inputs
and dispatchers sit in the west strip by the ``lvl0`` and ``lvl1`` pins, the
buffer slices along the spine by each tile's spine pins, and the arbiter and
context loader at the east end of the spine by the ``rate`` and ``ctx``
pins. The east strip stayed nearly empty, and the notch channels hold no
cells.

Results
-------

Synthesis gave 10,087 cells (2,352 registers) and 1,334 um2 of cells without
the SRAMs. After placement repair in the second run the top has 17,373 cells
in 2,089 um2, of which 6,483 are buffers from timing-driven placement and 779
are port buffers.

.. list-table:: Slow corner, WNS / TNS / worst hold in ps
   :header-rows: 1

   * - step
     - first run
     - second run
   * - global placement
     - -339.6 / -5,224.6 / -
     - -103.1 / -444.6 / -
   * - global placement overflow
     - 0.100
     - 0.0998
   * - legalized, after design repair
     - -111.0 / -619.8 / +34.3
     - +39.1 / 0 / +37.2
   * - after placement timing repair
     - +102.8 / 0 / +35.0
     - +101.5 / 0 / +32.8
   * - after clock tree and repair
     - not run
     - +2.9 / 0 / -0.5
   * - hold buffers at the clock tree
     - not run
     - 2,393

In both runs the floorplan check passed on the placed DEF (8 tiles, 16
SRAMs, 932 pins), and the placed netlist, with the chains stitched, was
proved equal to the RTL with scan held off.

Worst paths
-----------

At global placement the worst paths are the two write buses, which run from
the dispatchers in the west strip along the spine to the far notches. The
placer's repeaters are small inverters::

  row[0].u_dispatcher.bus_data[195]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  ... 11 inverters and buffers, INVx2 for most of the way
  tile[3].u_sram_a.u_ram/wd_in[195]    -103.1 ps slack

Design repair sizes them up, which closed these paths in the second run. In
the first run the legalized design still failed at the address pins of the
B buffers::

  row[0].u_dispatcher.bus_sram_tile[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  _15614_/Y (OR2x2_ASAP7_75t_SL)       13 loads
  _15623_/Y (AO32x1_ASAP7_75t_R)       34.39 fF  558 ps slew  280 ps
  tile[0].u_sram_b.u_ram/addr_in[2]    -111.0 ps slack

The B buffer stands at the far end of the notch, so its address, enable and
clock pins are about 89 um from the spine, and the notch channel has no rows
for a repeater. The owner select in ``sram_bank`` is placed at the spine and
drives the whole channel wire. Placement timing repair sized these drivers
and closed the path in both runs, so nothing in the floorplan was changed.

Power grid estimate
-------------------

The grid of the second run was analysed for static drop with the bumps as
16 um sources at their centres and each tile drawing an assumed power at its
supply pins, since the tile has no power figure yet. Each SRAM drew 3.75 mW
(3 mW times 1.25), and the top's cells their own estimate at an input
activity of 0.2. The drop grows with the tiles' power by about 0.73% per
100 mW of the eight together, so the top's 1.9% share holds up to about
24 mW a tile at full load (30 mW with the factor of 1.25). These figures are
estimates that rest on the assumed tile power.

.. list-table:: Worst static drop, slow corner (0.63 V)
   :header-rows: 1

   * - tile power with the factor
     - total
     - VDD
     - VSS
   * - 25 mW
     - 265 mW
     - 1.45%
     - 1.57%
   * - 37.5 mW
     - 365 mW
     - 2.11%
     - 2.30%
   * - 50 mW
     - 465 mW
     - 2.76%
     - 3.03%

Open
----

- The -59 ps target is met after placement repair in both runs and after
  legalization in the second. At global placement alone it is missed by the
  write buses.
- The spread between the runs comes from a rebuilt tile abstract alone, so
  figures before repair are not yet stable enough to steer the floorplan.
- The tiles were timed as boxes without arcs. The SRAM read path into each
  tile, the posts, the result buses and the context broadcast were not timed,
  and the clock tree did not allow for the tiles' insertion delay.
- Hold was repaired at the slow corner only, and the second run ends 0.5 ps
  short. The fast corner, the test modes and routing were not run, and
  global-route overflow in the notch channels is unchecked.
- The power grid passed the connectivity check. Its drop was estimated on
  assumed tile powers only, and the shift workload was not analysed.
