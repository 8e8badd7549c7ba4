Tile: first routed tile
=======================

This run took ``cre_tile`` at commit e4ef94c through the clock tree,
routing, fill and the final database, wrote the timing views at the SS, TT
and FF corners, and the abstract from the routed tile. The whole flow, from
synthesis to GDS and views, took about 4 minutes on 4 threads.

.. image:: tile-route-1.png

The routed L. The top arm is mostly fill, and the notch holds no cell or
wire.

Results
-------

.. list-table:: Slow corner, from the flow's own timing
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - cell area (um2)
   * - placement repair
     - +68.5
     - 0
     - +12.0 (ideal clocks)
     - 3,428
   * - clock tree and repair
     - +30.0
     - 0
     - +11.3
     - 3,522
   * - global routing and repair
     - +28.4
     - 0
     - +12.4
     - 3,562
   * - final, extracted
     - +45.2
     - 0
     - +10.5
     - 3,562

.. list-table:: Sign-off timing of the final database (worst of each mode)
   :header-rows: 1

   * - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - func
     - +55.2
     - +29.4
     - +10.4
   * - shift
     - +62.4
     - +29.4
     - +10.4
   * - capture
     - +153.7
     - +29.4
     - +10.4

- 24,065 cells without taps and fill, 3,525 um2, 48.9% of the L's rows.
- 1,195 hold buffers, 91 um2 or 2.6% of the cell area (limit 8%).
- SLVT cells 1.8% (limit 35%).
- Insertion delay about 295 ps at the registers.
- Global routing ended with 3 tracks of overflow on 3 gcell edges.
- The floorplan check passed on ``final.def`` (23 checks), and the final
  netlist was proved equal to the RTL with scan held off.
- Every item of sign-off's placement, macros, grid, routing, antenna, slack,
  corners, parasitics, clocks, electrical, sdc, constrained, exceptions, drc,
  lvs, equiv, rtl, structure, power and ir checks passed. Their only misses
  are pending rows that no longer cover a failure.
- Sign-off power on the workload is 4.54 mW, of which 0.83 mW is clock, and
  the static drop is 0.24% (1.67 mV) against the tile's share of 0.5%.
- Sign-off takes the core as a box (11,638 um2), so its utilization figure
  does not measure the L. The L's own figure comes from the floorplan check.

Cause and fix
-------------

The first routing of the tile (run tile-route-trial, RTL of 21c3a45) left
2,048 markers of the router, four at each of the 512 read pins::

  violation type: Lef58SpacingEndOfLine
    srcs: net:rd_data_a[0] obstruction:
    bbox = (45.0360, 2.1680) - (45.0360, 2.2720) on Layer M4

The pins end on the notch wall, and the routing obstruction that we had put
over the notch started on the same line. Moving the obstruction 0.2 um off
the walls (run tile-route-0, commit d39c7f3) removed half. The other 1,024
stay, because the router takes the notch of the die itself for an
obstruction, and no wire can mend a pin that ends on it. The open router's
checker, run on the final DEF, finds none at the pins, and sign-off's
routing check passes, because no metal lies in the notch. We keep the pins
on the wall, since the top's read wires have to reach them there.

Sign-off's electrical check then found that ``core_clk`` and ``scan_clk``
met the clock mux with no buffer, because port buffering leaves clock ports
out. Each now has a kept buffer beside its pin, and the check passes.

A sign-off timing run on the tile-route-0 layout also missed hold by
26.7 ps in func mode at SS, from ``scan_in[1]`` to the first flop of its
chain. The func SDC times ``scan_in`` against ``core_clk`` with a 20 ps
minimum input delay, and the flow's SDC times it against ``scan_clk`` only,
so the flow never repaired that path. It passed on e4ef94c, but with no
margin that the flow holds, and the flow's SDC should carry the same budget.

Not checked
-----------

- The function group of sign-off (testbench, gate simulation, coverage,
  mutants) and its crossings, frozen, lock and project checks were not run
  on this layout.
- Sign-off's DRC ran on 36 of the die's 130 windows, as it draws them, and
  ASAP7 has no LVS deck: the GDS's wiring was traced to the cells' pins.
- The equivalence and RTL checks compare with ``scan_en`` at 0 and leave the
  scan outputs out. The RTL check rests on random cycles for 35 of 12,025
  points, in ``rate_accumulator``.
- The router's own count stays at 1,024 markers, all at the read pins.
