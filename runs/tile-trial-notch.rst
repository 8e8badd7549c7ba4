Tile: cells over the notch wall after global placement
======================================================

This was the first run of the tile RTL through the flow, on sources that were
not yet committed (3,812 flops). The floorplan check read the DEF of global
placement and failed::

  MISS  no cell in the notch (2, first _40183_)

Cause
-----

Global placement is not legal. It keeps the density of each bin near the
target but lets single cells stand over a blocked area, and it left a few
inverters and one context flop over the notch walls. The deepest was 3.9 um
inside the notch (``_40898_`` at y = 94.12 um, wall at 98.01 um). A
placement blockage over the notch, added for this, did not stop it. After
legalization every cell stood in a row, and no row exists in the notch.

The same run showed a second fault in the abstract. With the rows on the
outline, the supply rails of the outer rows sat on the die edge, and the M5
straps reached 23 nm past it to enclose their vias (abstract bounding box
-0.023 to 125.033 um).

Fix
---

- The check reads the legalized placement, and ``ci-tile`` now runs through
  detailed placement and placement-stage repair. Global placement is still
  written as ``placed.def`` for the early sign-off run.
- The core is the L shrunk by 0.54 um (two rows, ten sites), so all supply
  metal stays inside the outline.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells over the notch walls
     - 2 beyond 2.5 um, 11 in all (global placement)
     - 0 (legalized)
   * - supply metal outside the die
     - 23 nm at the top and bottom edges
     - none
   * - row area of the L
     - 7,460 um2
     - 7,224 um2
