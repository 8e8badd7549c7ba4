Top: write-bus registers at the middle of the row
=================================================

Each row's dispatcher drives a 256-bit write bus, with its address and
controls, into the four notch channels of its row. The channels lie between
53 and 380 um from the west edge. In the first placements the bus registers
stood by the dispatcher in the west strip, so one cycle had to carry the
whole 315 um, and the placer's small repeaters missed it::

  row[0].u_dispatcher.bus_data[233]$_DFF_P_/QN   29.63 fF  477 ps slew
  ... 6 inverters and buffers
  tile[3].u_sram_a.u_ram/wd_in[233]    -206.7 ps slack at global placement

The registers only take ``beat_data`` or the BIST pattern through a mux, so
the cycle before them has time to spare. We hold them (``bus_data``,
``bus_addr``, ``bus_write``, ``bus_sram_tile`` and ``bus_beat_tile``, 301 a
row) in a 50 um wide region of the spine, centred on the middle of the notch
channels' span, in the half of the spine next to their row. No SRAM pin is
then more than about 180 um of wire from its register. Other cells may still
use the region.

.. image:: top-write-bus.png

Run 6 at global placement. The two region boxes stand at the middle of the
spine. The level inputs and dispatchers moved out of the west strip towards
them, and the strips hold almost no cells.

Before and after
----------------

Runs 3 and 4 have the same RTL (commit 0a09b65) and tile abstract, with the
tile as a box without arcs; they differ only by the region. Run 5 adds the
tile's timing views from its routed database. Run 6 repeats run 5 on the RTL,
tile abstract and tile views of commit f27944c.

.. list-table:: Slow corner, WNS / TNS / worst hold in ps
   :header-rows: 1

   * - step
     - run 3, no region
     - run 4, region
     - run 5, region and tile views
     - run 6, as run 5 at commit f27944c
   * - global placement
     - -206.7 / -1,228.5
     - +60.6 / 0
     - +26.2 / 0
     - +75.5 / 0
   * - overflow
     - 0.0997
     - 0.0985
     - 0.0991
     - 0.0987
   * - legalized
     - -74.6 / -250.5 / +21.6
     - +54.5 / 0 / +22.3
     - +10.4 / 0 / +29.7
     - +38.5 / 0 / +25.8
   * - after placement timing repair
     - +143.5 / 0 / +11.0
     - +180.9 / 0 / +21.5
     - +64.5 / 0 / +25.7
     - +98.4 / 0 / +25.8
   * - cells after placement repair
     - 15,105
     - 13,158
     - 23,242
     - 23,052
   * - after clock tree and repair
     - +2.6 / 0 / +1.4
     - +20.7 / 0 / +3.3
     - -35.9 / -68.4 / +0.4
     - -4.6 / -8.3 / +0.6
   * - hold buffers at the clock tree
     - 4,373
     - 1,423
     - 1,308
     - 712

The floorplan check passed and the placed netlist was proved equal to the
RTL in all four runs.

Open
----

- With the tile's views, three paths missed after the clock tree of run 5,
  worst ``ctx_valid`` to ``row[1].u_level_input.first_ok`` at -35.9 ps. In
  run 6 two paths miss by 4.6 ps at most. The context
  port is on the east edge and the level inputs sit in the western half, so
  the hold-off of new TUs at a load's first beat crosses most of the die in
  one cycle from a 640 ps input budget. Registering the context port ahead of
  that check is an RTL change for its owner.
- With the tile's views the top grew to 23,242 cells after placement repair,
  against the estimate of 16,000 and the ceiling of 32,000. Where the
  repairs went was not analysed.
- After the clock tree, 22 pins broke the 320 ps slew limit in run 4 and 13
  in run 6, all of the latter on the enable pins of the SRAM clock gates,
  because the clock tree hook repaired timing but not design rules. It now
  repairs design rules first. On run 6 that left no slew violation, one path
  at -3.9 ps and 751 hold buffers.
- Hold was repaired at the slow corner only. The fast corner, the test modes
  and routing were not run.
