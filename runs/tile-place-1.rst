Tile: first placement of the committed RTL
==========================================

This run took ``cre_tile`` at commit 21c3a45 from synthesis through the
floorplan, scan swap, global placement, chain stitching, detailed placement
and placement-stage repair, from a clean export of that commit. Timing is at
the slow corner with 5% OCV and ideal clocks. The whole of ``ci-tile`` took
2 minutes 9 seconds on 4 threads.

.. image:: tile-place-1.png

The L after placement repair. The read pins stand on the notch wall (green,
A below and B above), the spine pins on the south edge of the east arm
(red). The notch is hatched as a placement blockage and holds no cell.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 21,033, of which 3,955 flops
   * - cell area after synthesis
     - 2,961 um2
   * - cell area after placement repair (scan flops, taps, buffers)
     - 3,428 um2
   * - utilization of the L's rows (7,224 um2)
     - 47.5%
   * - scan chains
     - 8, of 495 flops at most, ordered by placement
   * - WNS and TNS (setup, slow corner)
     - +56.6 ps, 0
   * - worst hold (ideal clocks, not repaired)
     - +7.4 ps
   * - equivalence of the repaired netlist with the RTL
     - proved, scan held off
   * - floorplan check
     - 22 passed, 0 failed

The sizing rule of the specification (0.3645 um2 a scan flop, 0.10 um2 any
other cell, plus 16%) gives 3,653 um2 for this netlist, or 50.6% of the rows.
We kept the 95 x 125 um L. It leaves about seven points against the 58%
target for the clock tree, hold buffers and RTL still to come. A narrower
tile would also widen the channels between tiles in the 450 um die past
12 um, unless the top's strips grow.

Worst paths
-----------

The slowest paths are adder trees in ``side_cost``, about 30 cells deep::

  u_side_cost.axis_y[63]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)    92.8
  _25498_/SN (FAx1_ASAP7_75t_L)                             251.3
  _25813_/CON (FAx1_ASAP7_75t_L)                            766.0
  _26059_/Y (AND2x2_ASAP7_75t_L)                           1045.3
  u_side_cost.prefix_y_sum[14]$_DFF_P_ setup              1101.9
  slack                                                     56.6

Next come the read pointer of ``scan_sequencer`` into ``issue_token`` and
``rd_addr`` (+66 ps), the group-side register of ``group_context`` into
``side_cost`` (+76 ps) and the lane chain of ``level_lanes`` (+85 ps). These
are logic depth rather than wire: on the worst path no net after the first
carries more than 2.4 fF.

Not checked
-----------

- No clock tree, so skew and hold are not known. The 56.6 ps margin has to
  cover the skew of the tree.
- No routing: no overflow or DRC figures.
- Only the slow corner is reported; the fast corner is loaded for the later
  hold repair.
