Closing the clock-gated layouts
===============================

Release 1.4 gates the SRAM clocks, the level-input and write-bus copies and
each tile's logic (specification, section "Clock gating"). These are the runs
that took the gated RTL to a layout that the sign-off command passes, before
the release run. All of them ran in the working checkout with
``THREADS=8``.

Tile
----

The first gated tile (tile-gating-1, uncommitted RTL with the tile's count
still taken from the pins, before review finding G6) reached GDS in 1.7 minutes with +18.6 ps of setup
and +11.5 ps of hold in the flow's final report. The tile gate stands at the
clock root, so the tile's insertion delay in its timing view grew by about
50 ps at SS (``max_clock_tree_path`` 314.8 to 370.5 ps, ``min`` 260.0 to
310.1 ps against release 1.3's tile).

The second (tile-gating-2, the RTL of f2ba5ee, with the count from its own
registers) gave its sign-off run, tile-signoff-10, two failed items:

- ``constrained``: the test-mode constraints left the tile gate's ``SE``
  unknown with ``set_logic_dc``, so that the open timer would pass the scan
  edges through a gate whose ``SE`` is held at 1, and that made the pin an
  unconstrained endpoint::

    fail endpoints/shift: 1 endpoints are unconstrained: u_tile_gate.u_icg/SE
    fail endpoints/capture: 1 endpoints are unconstrained: u_tile_gate.u_icg/SE

  Sign-off times registers behind such a gate itself, so the line left the
  mode constraints. A run of ``constrained``, ``slack``, ``exceptions`` and
  ``clocks`` then passed (26 of 26 constrained items). The project's flat
  timing, which runs the open timer, keeps the line.
- ``record``: the figures moved from the release 1.3 rows (power 4.717
  against 4.497 mW, wire length, and two more exceptions, the two lines
  above). The release run records them again.

Every other item passed, mutants with one new survivor (record "Surviving
mutants").

CI's floorplan check then failed on the tile's scan enable tree, which
reached 4,022 of 4,023 ``SE`` pins: the tile gate takes ``SE`` from
``test_mode``. The check now allows ``SE`` pins on ``test_mode`` for clock
gates alone. CI's placed-design check found the same pin unconstrained in
the flow's own constraints, where ``test_mode`` had a false path from it to
everything. It is now timed against the scan clock with the top's 2 ns
budget and cut from ``core_clk`` only.

The final check then put the tile's cells, spares and taps at 58.7% of the
L's rows against the 58% limit (release 1.3: 57.5%). Layout had added 268
hold cells, 341 rebuffers and 52 clock buffers over release 1.3's tile,
while synthesis added 7 um2. Two changes were tried:

.. list-table::
   :header-rows: 1

   * - tile build
     - change
     - utilization
     - hold cells
     - setup, hold (flow)
   * - tile-gating-3
     - ``test_mode`` timed against the scan clock
     - 58.7%
     - 1,435
     - +28.6, +10.0 ps
   * - tile-gating-4
     - hold margin 7 ps in place of 10
     - 59.0%
     - not read
     - +21.6, +10.3 ps
   * - tile-gating-5
     - group analysis back on the ungated clock, margin 10 ps
     - 58.1%
     - 1,247
     - +19.4, +10.5 ps

The lower margin did not lower the worst hold and the build came out larger,
so it was not kept. The group analysis had its own load gate behind the tile
gate, two gates in series, which clocked its registers 29 ps after the
context registers that feed them at FF::

  140.72 ^ u_context_store.g_bank[0].g_beat[12].u_gate.u_icg/GCLK
  165.53 ^ u_context_store.g_bank[0].g_beat[12].chunk[25]$_DFF_P_/CLK
   98.60 ^ u_tile_gate.u_icg/GCLK
  127.72 ^ u_group_context.u_load_gate.u_icg/GCLK
  194.47 ^ u_group_context.group_side[28]$_DFF_P_/CLK

Its registers already stop when no group is taken, so it went back onto the
ungated clock (commit 0e116d8), which took 188 hold cells away. The last
0.1% is still over the limit in that build; the release run gives the
figure of record.

Top
---

The first gated top (top-gating-1, on tile-gating-1) met setup in the flow
(+17.4 ps) but ended its ECO rounds 24.4 ps short of hold at SS, on the
read data of tile 5's B SRAM into the tile::

  477.1 ^ tile[5].u_sram_b.u_ram/clk (fakeram7_64x256)
  673.3 v tile[5].u_sram_b.u_ram/rd_out[253] (fakeram7_64x256)
  367.3 ^ tile[5].u_tile/core_clk (cre_tile)
  343.3  698.1   library hold time
                             -24.4   slack (VIOLATED)

The read wires cross the notch channel, which has no rows, so hold repair
can't pad them. The mean arrival of the top's registers was 390.4 ps at FF,
against 346.3 ps in release 1.3, while the SRAM clocks, which come over long
wires from the tree and slow down less at SS than the registers' buffers,
stayed about where they were. We did not isolate which change moved the
mean. In
top-gating-2, built on the tile with the count from its own registers and
the spare flops on the ungated clock, the mean came to 367.7 ps and the ECO
rounds ended at +1.7 ps of setup and -0.3 ps of hold in the flow's own
extraction, with no read-data miss.

The sign-off command on top-gating-2 (top-signoff-6, with the views of
tile-gating-2, out of the release) passed every item but three:

- ``macros``: the 'tool:' row, as in every release.
- ``levels``: tile-signoff-10 had failed.
- ``record``: power 112.0 mW against 91.43, cell area and excepted endpoints
  moved, and the new figure ``full_load_power_mw``.

Its figures: setup +36.9 ps at SS, hold +3.1 ps at FF, static drop 0.63% on
VDD and 0.57% on VSS with each SRAM at 3 mW over its Liberty power, and the
goal ``full_load_power_mw`` 64.0 mW against 70. Coverage was 99.81% of lines
and 99.53% of branches, and 29 of 30 and 19 of 20 mutants were caught.

Idle power on these layouts (``make idle-power``): 10.008 mW for the block,
the top's own cells 2.601 mW, the SRAMs 2.062 mW and each tile 0.668 mW,
against 61.91 mW on release 1.3's layouts.

Not checked
-----------

- Flat timing, the tile clock-pin check and the chain, capture and
  four-state netlist checks were not run on these layouts. The release run
  runs them.
- The top's hold at FF (+3.1 ps) is thinner than release 1.3's +4.7 ps.
