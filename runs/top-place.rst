Top: first placements with the tile abstract
============================================

These runs took ``cre_top`` from synthesis through global placement,
placement repair and a first clock tree, with the tile abstract written from
the tile's floorplan (obstructions over the L only, read pins on the notch
wall, spine pins on the south edge, M6 supply straps). The tile had no
timing views yet, so every path into or out of a tile pin was untimed.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks up to the
clock tree.

.. list-table:: Inputs
   :header-rows: 1

   * - run
     - RTL
     - tile abstract
   * - 1
     - commit 9a1e22d, with a stand-in clock mux
     - first, from the tile floorplan
   * - 2
     - commit 9a1e22d, with a stand-in clock mux
     - rebuilt from a later tile floorplan
   * - 3
     - commit 0a09b65
     - as in run 2

At commit 9a1e22d ``cre_top`` and ``rtl/clock_mux.sv`` disagreed on the
mux's port names, so a mux with the ports that ``cre_top`` used stood in for
runs 1 and 2. Run 3 used the committed sources alone.

After placement repair in run 3 the level inputs and dispatchers sat in the
west strip by the ``lvl0`` and ``lvl1`` pins, the buffer slices along the
spine by each tile's spine pins, and the arbiter and context loader at the
east end of the spine by the ``rate`` and ``ctx`` pins. The east strip stayed
nearly empty, and the notch channels held no cells. The picture of this run
was replaced by that of the 400 um die in the resize record.

Results
-------

.. list-table:: Slow corner, WNS / TNS / worst hold in ps
   :header-rows: 1

   * - step
     - run 1
     - run 2
     - run 3
   * - synthesis, cells (registers)
     - 10,087 (2,352)
     - 10,087 (2,352)
     - 8,788 (2,359)
   * - global placement
     - -339.6 / -5,224.6
     - -103.1 / -444.6
     - -206.7 / -1,228.5
   * - global placement overflow
     - 0.100
     - 0.0998
     - 0.0997
   * - legalized, after design repair
     - -111.0 / -619.8 / +34.3
     - +39.1 / 0 / +37.2
     - -74.6 / -250.5 / +21.6
   * - after placement timing repair
     - +102.8 / 0 / +35.0
     - +101.5 / 0 / +32.8
     - +143.5 / 0 / +11.0
   * - cells after placement repair
     - 17,778
     - 17,373
     - 15,105
   * - after clock tree and repair
     - not run
     - +2.9 / 0 / -0.5
     - +2.6 / 0 / +1.4
   * - hold buffers at the clock tree
     - not run
     - 2,393
     - 4,373

Of the 15,105 cells of run 3 after placement repair, 5,460 are buffers from
timing-driven placement and 778 are port buffers, in 1,922 um2 without the
SRAMs. In every run the floorplan check passed on the placed DEF (8 tiles,
16 SRAMs, 932 pins), and the placed netlist, with the chains stitched, was
proved equal to the RTL with scan held off. An early sign-off run on the
placed DEF of run 3 passed its lock, tap, exception, constraint and SDC
checks.

Worst paths
-----------

At global placement the worst paths are the two write buses, which run from
the dispatchers in the west strip along the spine to the far notches. The
placer's repeaters are small inverters::

  row[0].u_dispatcher.bus_data[233]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  row[0].u_dispatcher.bus_data[233]$_DFF_P_/QN   29.63 fF  477 ps slew
  ... 6 inverters and buffers
  tile[3].u_sram_a.u_ram/wd_in[233]    -206.7 ps slack (run 3)

Design repair sizes them up, and in run 3 the legalized design still misses
by 74.6 ps on six write-bus bits to the far east notches. In run 1 the
legalized design failed at the address pins of the B buffers instead::

  row[0].u_dispatcher.bus_sram_tile[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
  _15614_/Y (OR2x2_ASAP7_75t_SL)       13 loads
  _15623_/Y (AO32x1_ASAP7_75t_R)       34.39 fF  558 ps slew  280 ps
  tile[0].u_sram_b.u_ram/addr_in[2]    -111.0 ps slack

The B buffer stands at the far end of the notch, so its address, enable and
clock pins are about 89 um from the spine, and the notch channel has no rows
for a repeater. The owner select in ``sram_bank`` is placed at the spine and
drives the whole channel wire. Placement timing repair closed both kinds of
path in every run, so nothing in the floorplan was changed.

Power grid estimate
-------------------

The grid of run 2 was analysed for static drop with the bumps as 16 um
sources at their centres and each tile drawing an assumed power at its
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

- The -59 ps target is met after placement repair in every run (+143.5 ps in
  run 3). Legalized, run 3 misses it by 15.6 ps, and global placement alone
  misses it by far on the write buses.
- The spread between runs 1 and 2 comes from a rebuilt tile abstract alone,
  so figures before repair are not yet stable enough to steer the floorplan.
- Run 3 took 4,373 hold buffers at the clock tree, against 2,393 in run 2.
  Most of them stand on the input registers of the level and context ports
  (``beat_data`` and ``bc_data``), whose minimum input delay of 0 counts from
  the mean register arrival, so every bit needs a few buffers of delay. Only
  303 drive an SRAM pin. At this rate the hold-buffer budget (under 8% of
  cell area) is at risk.
- The tiles were timed as boxes without arcs. The SRAM read path into each
  tile, the posts, the result buses and the context broadcast were not timed,
  and the clock tree did not allow for the tiles' insertion delay.
- Hold was repaired at the slow corner only. The fast corner, the test modes
  and routing were not run, and global-route overflow in the notch channels
  is unchecked.
- The power grid passed the connectivity check. Its drop was estimated on
  assumed tile powers only, and the shift workload was not analysed.
