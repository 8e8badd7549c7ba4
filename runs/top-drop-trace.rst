Top VDD drop at the spine under tile 0
======================================

The top's static VDD drop rose from 0.694% on the layout of release 1.1
(top-signoff-3 with the SRAMs counted once, record "Top power", section
"SRAMs counted once") to 0.814% in the sign-off run of release 1.2. The
computed drop in the window after group 0's shift edge rose from 1.090% to
1.448%. In both releases the worst node is on M1 at the north edge of the
spine under tile 0, near (73.9, 217.4) um. From the release 1.2 report::

  drop/VDD  0.81357 % (at most 1.9), 5.7 mV at _16162_ (73.872, 217.35)

and from ``ir-shift-estimate`` of each build::

  ok    group0     VDD   49.42 mW  1.090% (7.63 mV, at most 1.9%) at rebuffer8392 (74.4390, 217.8900)
  ok    group0     VDD   52.70 mW  1.448% (10.14 mV, at most 1.9%) at _16168_ (74.5200, 216.2700)

What did not change
-------------------

The grid, the supplies and the drop run are the same in both releases. The
special nets of the two final DEFs are identical, and so are the top's PDN
script, bump generator and power sources. The two drop scripts of sign-off
differ only in their paths and load lists (same layer resistances, same 112
M9 points). The power run reads the same workload (2,829.456 ns, every pin
annotated). The top's total power barely moves (91.20 against 91.43 mW, own
cells 16.45 against 16.41 mW).

The spot
--------

The node lies on the VDD rail at y = 217.35 um, in the spine's last rows. The
core M5 straps end at y = 217.9 um and tile 0 begins at y = 220.3 um. The
rail is fed by M2 to M5 via stacks on the M5 straps at x = 71.58 and
76.98 um, 5.4 um apart. A 1 mW load on the cell at the spot reads 59.1 mV on
release 1.1 and 58.6 mV on release 1.2 (about 41 ohm), so the grid there is
unchanged as well.

We solved the drop again with parts of the loads. The grid is linear, so the
parts add up to the whole. Cells within 20 um of the spot give 75 to 80% of
the drop there. The rest of the top's own cells give under 0.5 mV, and the
tiles and SRAMs under 1.6 mV. Within those 20 um, most of the drop comes from
the 5.4 um rail segment between the two via stacks.

The drivers of row 0's write bus load that segment: the QN inverters of the
``row[0].u_dispatcher.bus_data`` flops and their repeaters. Release 1.1 had
nine BUFx4 repeaters on it. In release 1.2 the placement packed more drivers
there, and the repair at placement upsized the QN inverters at the flops to
INVx4 and INVx5. The largest in release 1.2 are ``_16297_`` and ``_16273_``
(INVx5, bits 429 and 405) and ``_16235_``, ``_16374_`` and ``_16378_``
(INVx4, bits 367, 506 and 510), at 0.12 to 0.22 mV each. The 5.4 um column
under the spot, from y = 205 um to the edge, went from 442 uW in 273 cells to
702 uW in 397 cells.

.. list-table:: Before and after, worst spot under tile 0
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - sign-off VDD drop
     - 0.694% (4.86 mV)
     - 0.814% (5.70 mV)
   * - computed VDD drop, group 0's window
     - 1.090% (7.63 mV)
     - 1.448% (10.14 mV)
   * - top's own cells, function and group 0's window
     - 16.45 mW, 19.28 mW
     - 16.41 mW, 22.59 mW
   * - cells within 20 um, function and group 0's window
     - 1,862 cells, 2.007 mW, 1.856 mW
     - 1,886 cells, 2.333 mW, 2.875 mW
   * - static drop at the spot: whole, within 20 um, other own cells, tiles
       and SRAMs (own solve)
     - 4.50, 3.22, 0.38, 0.90 mV
     - 5.44, 4.19, 0.32, 0.93 mV
   * - the same in group 0's window
     - 7.63, 5.71, 0.40, 1.51 mV
     - 10.14, 8.23, 0.46, 1.45 mV
   * - rail segment at the spot: cells, function, group 0's window
     - 17, 30.5 uW, 45.1 uW
     - 22, 48.1 uW, 70.3 uW
   * - that segment's share of the drop, function and shift
     - 1.06 mV, 1.66 mV
     - 1.94 mV, 2.88 mV

The segment alone accounts for 0.88 mV of the 1.07 mV static rise at the spot
and 1.22 mV of the 1.92 mV rise in group 0's window.

The other changes count for little at the spot:

- Spare cluster 03 sits 3 to 6 um below the spot. Its 16 cells draw 2 uW and
  add 0.003 mV in function and 0.002 mV in shift.
- Counting each SRAM once lowers the drop, as it should, from 4.89 to 4.50 mV
  at the spot on release 1.1.
- Within 20 um the clock buffers' share fell from 0.19 to 0.13 mV, and the
  hold cells' share rose from 0.039 to 0.043 mV.
- A bus driver draws about 3 uW in both releases, and the activity is the
  same.
- The write-bus and level-input registers there rose from 348 to 389 (32 of
  them SDFHx2, against 5). Their share rose from 0.32 to 0.41 mV.

Fix
---

For a later release we halve the core M5 strap pitch in the spine, at least
in its two edge bands, with the M2 to M5 via stacks and the M5 to M6 vias at
each added strap. In the PDN script that is a second M5 stripe on each rail,
at offset 3.0 um and pitch 5.4 um. We added these straps and vias to a
scratch copy of the release 1.2 layout and solved VDD again:

.. list-table:: Trial straps on the layout of release 1.2
   :header-rows: 1

   * - M5 straps
     - static, own solve
     - static, expected at sign-off
     - group 0's window, computed
   * - as released, 5.4 um
     - 5.44 mV
     - 0.814% (measured)
     - 1.448%
   * - 2.7 um in the last 11 um of each spine edge
     - 4.59 mV
     - about 0.69%
     - 1.074%
   * - 2.7 um over the whole spine
     - 4.27 mV
     - about 0.64%
     - 1.061%

With the edge bands, release 1.1's group 0 window falls from 1.090% to
0.781%. The straps make the figure depend much less on where the placer puts
the bus drivers. Keeping drivers out of the spine's last rows under each
tile's bus pins would only treat the symptom. Capping the segment at its
release 1.1 load would remove about 0.7 mV, by the transfer resistances.

How the figures were made
-------------------------

Instance places come from each final DEF, and powers from
``power/instances.tsv``, with each tile at its own sign-off figure. The group
0 loads are those of ``ir-shift-estimate``. The static solves use sign-off's
OpenROAD with the bump points as voltage sources. They read 4.5% below
sign-off on release 1.2 and 1.1% below on release 1.1 with the locked SRAM
figure, and the expected sign-off figures above are scaled by that. The
window solves repeat ``ir-shift-estimate`` and give its 7.63 and 10.14 mV
exactly. Each contribution is the cell's power times its transfer resistance
to the spot. We took that resistance from one solve with 1 mW on the cell at
the spot, by reciprocity.

Not checked
-----------

- The release 1.1 run with the SRAMs counted once is not in that build. Our
  own solve of it puts the worst node at (74.74, 137.43) um with 4.68 mV, and
  4.50 mV at the spot under tile 0.
- Which flow change packed the bus drivers at the spot was not isolated. The
  top's netlist changed (10,698 to 10,617 synthesis cells after the tile's
  Liberty changed), and spare cluster 03 takes sites in the same column. It
  needs a layout run.
- The trial straps were added by hand, not by the PDN script. M5 routing
  (the supply share of M5 in the bands doubles, from 4.4% to 8.9%), DRC
  (V4 and V5 spacing to signal vias) and timing were not checked.
- VSS was not solved with the straps. It shows the same pattern at the spine
  edges, with release 1.2's static worst at ``rebuffer3681`` (268.758,
  132.3) and its computed group 0 drop at 1.159%.
- Dynamic drop was not looked at.
