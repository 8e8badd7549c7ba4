Tile: resize to the specification's utilization
===============================================

The routed tile of run tile-route-1 filled only 49.3% of the L's rows
(3,562 of 7,224 um2) against the specification's 58%. We narrowed the east
arm from 94.986 um (1,759 sites) to 86.022 um (1,593 sites) and took the
tile again from the floorplan to the final database, views and abstract.
Height, notch, SRAM pair, read pins and spine pins are unchanged, and
synthesis was not rerun (same RTL and netlist as tile-route-1).

.. image:: tile-resize.png

The routed L at 86.022 um. The cells now reach the east edge and the top
arm is no longer mostly fill.

Choice of width
---------------

The rows of the narrowed core are 84.942 x 123.930 - 45.036 x 98.010 =
6,113 um2. Placement repair used 3,420 um2 (56.0%), and in tile-route-1 the
tree and hold repair added 134 um2 after placement, which pointed to about
58.2% on the routed tile. The routed tile landed at 3,549 um2, or 58.1%.

We also ran a trial at 1,600 sites (86.400 um, 6,160 um2 of rows) to see
whether a few more sites would bring the routed figure under 58%. It did
not. Its clock tree came out differently, hold repair placed 1,441 buffers
instead of 1,176, and the routed tile grew to 3,583 um2 (58.2%). A few
sites are worth about 20 um2 of rows each way, which is less than the
spread of the hold repair between two placements, so we kept 86.022 um.

Results
-------

.. list-table:: Flow timing at the slow corner (WNS, TNS, worst hold in ps; area in um2)
   :header-rows: 1

   * - figure
     - 94.986 um (tile-route-1)
     - 86.022 um (this run)
     - 86.400 um (trial)
   * - rows of the L
     - 7,224
     - 6,113
     - 6,160
   * - placement repair: WNS / TNS / hold (ideal clocks)
     - +68.5 / 0 / +12.0
     - +53.1 / 0 / +11.7
     - +53.5 / 0 / +10.0
   * - placement repair: cell area, utilization
     - 3,428, 47.5%
     - 3,420, 56.0%
     - 3,426, 55.6%
   * - clock tree and repair: WNS / TNS / hold
     - +30.0 / 0 / +11.3
     - +27.8 / 0 / +10.1
     - +25.8 / 0 / +11.3
   * - global routing and repair: WNS / TNS / hold
     - +28.4 / 0 / +12.4
     - +19.8 / 0 / +12.5
     - +15.3 / 0 / +12.4
   * - final, extracted: WNS / TNS / hold
     - +45.2 / 0 / +10.5
     - +33.4 / 0 / +9.5
     - +29.4 / 0 / +9.5
   * - final cell area, utilization
     - 3,562, 49.3%
     - 3,549, 58.1%
     - 3,583, 58.2%
   * - global routing overflow (tracks)
     - 3
     - 3
     - 1
   * - router markers
     - 1,024
     - 1,024
     - 1,024

Utilization counts taps but not fill, as the floorplan check does.

.. list-table:: Sign-off timing of the final database, worst of each mode (ps)
   :header-rows: 1

   * - mode
     - setup SS before
     - setup SS after
     - hold SS after
     - hold FF before
     - hold FF after
   * - func
     - +55.2
     - +48.9
     - +29.0
     - +10.4
     - +10.5
   * - shift
     - +62.4
     - +52.9
     - +29.0
     - +10.4
     - +10.5
   * - capture
     - +153.7
     - +180.9
     - +29.0
     - +10.4
     - +10.5

- 23,924 cells without taps and fill, 3,513 um2, of which 2.2% SLVT.
- 1,176 hold buffers (873 at the clock tree, 303 after global routing).
- The worst setup path now runs from ``group_side`` in ``group_context``
  into the adders of ``side_cost`` (+33.4 ps at the final database, +48.9 ps
  at sign-off).
- Sign-off's placement, grid, routing, parasitics, corners, slack, clocks,
  electrical, sdc, constrained, exceptions, power and IR checks passed
  (antenna and macros have nothing to judge). Power on the workload is
  4.53 mW, and the static drop is 0.27% (1.9 mV) against the tile's 0.5%.
- The repaired and the final netlists were proved equal to the RTL with
  scan held off.
- The floorplan check passed 23 of 23 on ``repaired.def``.

Lines from the reports::

  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (46.7, 43.3) (49.0, 45.6) um: 113% of what detailed routing can fill; 1.7% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 1024.
  MISS  utilization of the L's rows 58.1% (3549 of 6113 um2, limit 58%)

Misses and open points
----------------------

- The floorplan check on ``final.def`` fails on utilization, 58.1% against
  its limit of 58%. The check in CI reads the repaired placement (56.0%) and
  passes. One site adds 6.69 um2 of rows, so 1,603 sites (86.562 um) would
  hold both routed areas seen here (3,549 and 3,583 um2) between 57% and 58%.
- Global routing leaves 3 tracks of overflow just east of the notch wall,
  at 43 to 46 um (the upper read pins of SRAM A). The router completes these
  nets, but the overflow is not zero.
- The flow's worst hold at the final database is +9.5 ps, under its own
  10 ps margin. Sign-off at FF reads +10.5 ps.
- The router's 1,024 markers at the read pins are those of tile-route-1.
- Sign-off's DRC ran on 36 of the die's 117 windows, as it draws them, and
  passed. ASAP7 has no LVS deck, so the LVS check traced the GDS's wiring to
  the cells' pins (0 opens of 25,335 nets, 0 shorts).
- Sign-off's function group (testbench, gate simulation, coverage, mutants)
  and its equivalence, RTL, structure, crossings, levels and record checks
  were not run on this layout.
