Top: SRAM pairs in the tile notch
=================================

The top places each SRAM pair inside its tile's bounding box, in the notch
of the L. We ran the top's floorplan and placement with a scratch abstract of
the tile, made from the fixed geometry and the tile's port list (L
obstructions on M1 to M6, read pins on the notch wall, M6 supply straps),
because the tile's own abstract did not exist yet. The netlist was the first
synthesis of ``cre_top`` with the tile as a black box.

.. image:: top-notch.png

Tile 0 and its notch after placement, with the supply grid shown. The SRAMs
carry their own M5 and M6 straps, M7 runs over the tiles and the notch, and
the 11.786 um channel is left free for the write bus.

What the tools do with the L
----------------------------

- The macro placer checks overlap between macro bounding boxes, so an SRAM in
  the notch is refused (``MPL-0041 Couldn't place ... Found overlap with other
  macros``). The flow places tiles and SRAMs at exact positions with the
  overlap check waived, and our own floorplan check covers what it skipped.
- The placement checker honours a macro's OVERLAP shapes, but the kit's
  technology LEF has its OVERLAP layer commented out. With the kit's file the
  shapes are dropped (``ODB-0176 error: undefined layer (OVERLAP)
  referenced``) and every tile is reported on top of its SRAM A
  (``DPL-9520 Macro and fixed cell overlap check failed (8)``).
- Rows are cut around the tile's bounding box, so the notch channel gets no
  rows with either abstract and the placer puts no cells there. That suits
  the plan, which keeps the channel for the write bus (M5, with M7 for the
  rest) and the read wires (M4).
- The core grid's M5 and M6 straps stop at the tile's bounding box too. The
  SRAMs get theirs from a grid of their own, joined to M7.

Fix
---

The flow makes two run-time copies in ``build/top_flow/views``: the kit's
technology LEF with its OVERLAP layer enabled, and the tile abstract with the
L added on that layer. The copy is refused if any routing obstruction of the
abstract reaches into the notch (seen failing on an abstract with M1 to M6
obstructions over the whole box).

.. list-table:: Placement check of the placed top
   :header-rows: 1

   * - technology LEF
     - tile abstract
     - SRAMs
     - result
   * - kit's
     - L on OVERLAP (dropped)
     - in the notches
     - fail, 8 overlaps
   * - with OVERLAP layer
     - L on OVERLAP
     - in the notches
     - pass
   * - with OVERLAP layer
     - L on OVERLAP
     - SRAM A of tile 0 moved 12 um east, into the L
     - fail, 1 overlap

``flow/top/check_floorplan.py`` checks the placed DEF against the L itself:
every SRAM inside the notch of the tile that reads it and clear of the L,
pins facing the notch wall, channels of 12 um at most, and pins on their
edges. On a DEF with one SRAM moved into the L, one turned, one tile moved
3 um and one level pin moved south, it reported all nine faults.

Open
----

- Sign-off's placement and macro checks were not run on the top yet. If they
  read the layout with the kit's technology LEF, they will see the bounding
  boxes overlap, and the item stays open as a tool limitation with
  ``flow/top/check_floorplan.py`` as the own check.
- Routing in the notch channel was not run, so the write bus on M5 and the
  M7 via stacks are unchecked.
- The figures rest on the scratch abstract and on a tile without timing
  views. They are repeated with the tile's own abstract.
