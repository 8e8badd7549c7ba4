Tile: equivalence failure from sources edited during the run
============================================================

The second trial run passed the floorplan check but the equivalence proof of
the repaired netlist against the RTL failed. The first difference was at the
output ``rd_addr[0]``, the suspect was the data input of the flop
``u_scan_sequencer.rd_addr[0]``, and 290 registers of the RTL had no partner
in the netlist. The checker's lines are kept in
``tools/logs/tile-trial-equivalence.txt``.

Cause
-----

The RTL was being edited in the shared checkout while the run went on.
Synthesis had read ``cre_tile.sv``, ``group_context.sv`` and
``level_lanes.sv`` seven minutes before the proof read them again, and the
new sources had a different read sequencer. The netlist was not at fault.

Fix
---

Synthesis now copies its sources into ``build/cre_tile/rtl`` and reads the
copy, and the equivalence proof reads the same copy. A run is made from a
clean export of one commit. Every later proof of the tile has passed.

.. list-table::
   :header-rows: 1

   * - run
     - sources of the proof
     - result
   * - tile-trial-2
     - working tree, edited mid-run
     - not equivalent
   * - tile-place-0, tile-place-1
     - the copy that synthesis read
     - equivalent
