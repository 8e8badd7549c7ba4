Top power in top-signoff-1
==========================

The top's power check in top-signoff-1 (layout of commit 537fd9c, functional
workload of both inputs on dense 32x32 TUs) gave 144.7 mW. A first reading
took 84 mW for eight tiles at 4.46 mW and sixteen SRAMs at 3 mW, and left
61 mW for the top's own 3,459 um2 of cells, about fourteen times a tile's
power for the same area. The per-instance report
(``power/instances.tsv``) and the report's figures say otherwise: the top's
own cells draw 21.9 mW, and the SRAMs are counted twice.

From the report::

  "power_mw": 144.65570490924023,
  "internal_power_mw": 43.599292335278896,
  "switching_power_mw": 15.275511671211584,
  "leakage_power_mw": 2.0746247559391904,
  "clock_power_mw": 2.36043772326866,
  "macro_power_mw": 122.76664860703833,

The internal, switching and leakage figures (61.0 mW) are the sum of the
per-instance report, SRAM instances included. ``macro_power_mw`` is what the
check adds for each macro: each tile's own sign-off figure (4.463 mW, eight
times 35.7 mW) and the locked 3 mW for each SRAM (48 mW). The SRAM's Liberty
also carries internal power, which the workload's activity turns into
2.44 mW a SRAM (39.1 mW in all), on top of the locked 3 mW. So the 144.7 mW
counts each SRAM at 5.44 mW.

.. list-table:: Top power by part, top-signoff-1
   :header-rows: 1

   * - part
     - instances
     - mW
     - note
   * - tiles
     - 8
     - 35.7
     - each tile's own sign-off figure
   * - SRAMs, locked figure
     - 16
     - 48.0
     - ``macro_mw`` in the locked limits
   * - SRAMs, from their Liberty
     - 16
     - 39.1
     - internal power under the workload's activity, counted as well
   * - repair buffers
     - 10,966
     - 8.8
     - 7.9 of it switching: the write buses, result buses and read wires
   * - hold cells
     - 12,747
     - 5.3
     - mostly on the SRAM write data (see runs/top-sram-hold.rst)
   * - clock tree and gates
     - 361
     - 2.4
     - tree buffers, SRAM clock gates, scan clock delays
   * - write-bus and dispatcher registers
     - 1,254
     - 2.0
     - four copies of the write bus, loaded every cycle
   * - other registers and logic
     - 8,630
     - 3.4
     - level inputs, buffer slices, arbiter, context loader, BIST, register port

The top's own cells (21.9 mW, 7.0 internal, 14.9 switching) are dominated by
wires: the write buses run from the spine into the notch channels, the
result buses along the spine, and every bit of them toggles with the random
levels of the workload, through repeaters that repair placed. The hold cells
add 5.3 mW. About 6.3 mW/mm2 of cell area for the top's own cells against
0.43 for a tile follows from that wire load, not from a fault.

We looked for a bus that toggles with no write and a clock that never stops.
The level input copies each beat every cycle, and the write-bus copies copy
it on, whether or not ``lvl_valid`` is high (``level_input`` and
``dispatcher``, a choice made so that ``lvl_valid`` does not drive 270 enables).
Under the full-load workload the inputs are valid almost every cycle, so this
costs nothing in the figure above. On an idle block it costs whatever the
chip's quantizer toggles on ``lvl_data`` while ``lvl_valid`` is low, and a
quantizer that holds its data then avoids it. The SRAM clocks stop in
every cycle without an access (their gates), and the scan clocks stop in
function.

The double count of the SRAMs comes from the locked limits, which add 3 mW
to each SRAM on top of its Liberty power. The limits are not ours to edit.
The static drop check runs at that power, so its figure is pessimistic by
about 39 mW of 144.7 mW. Not run: a power check with the SRAMs counted once,
since the locked ``macro_mw`` cannot be lowered from the project's own
configuration.
