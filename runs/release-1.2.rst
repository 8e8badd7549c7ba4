Release 1.2: the release run
============================

Release 1.2 is commit efe20ec. It adds spare cells to both levels, makes the
top's ECO rounds incremental, gives the top's sign-off a ``[frozen]``
section, counts each SRAM once in power and drop, and takes two sources of
needless hold cells out of the top's flow (records "Spare cells and the
incremental ECO" and "Incremental ECO rounds"). The RTL, testbenches and
constraints are those of release 1.1, and the tile's limits are unchanged.

The release run is ``make signoff THREADS=8`` from a clean clone of efe20ec,
with an empty build folder. It built both levels from the committed files
to GDS, ran the sign-off command on the tile (tile-signoff-8) and then on
the top (top-signoff-4), both with ``--record``, ran the project's own checks
on the final layouts beside the top's sign-off, and built the hand-off views
with ``make handoff``. A CI trial of the same commit (``.ci/run`` in a fresh
clone with an empty HOME) ran beside the first 17 minutes of it and
passed in 16.6 minutes.

.. list-table:: Parts of the run (wall clock, from 07:20:25)
   :header-rows: 1

   * - part
     - ended
     - took
   * - tile synthesis to GDS, timing views and abstract
     - 07:24:06
     - 3.7 min
   * - top synthesis to GDS, with three ECO rounds (beside the tile's run)
     - 07:32:09
     - 8.1 min
   * - tile-signoff-8
     - 07:53:18
     - 29.2 min
   * - top-signoff-4 (DRC 3,778 s of it), with the project checks beside it
     - 08:56:35
     - 63.3 min
   * - hand-off views (42 views, manifest)
     - 08:58:43
     - 2.1 min
   * - whole run
     - 08:58:43
     - 98.3 min (5,898 s)

A first run of the same layouts, from commit 9cefbba, passed every sign-off
check and project check but stopped at the hand-off views. The stand-alone
SDC of the top read ``rate_valid`` 13.0 ps short of the project's
constraints in shift and capture at SS::

  MISS  cre_top_shift_ss port rate_valid setup slack 8834.431 with the project's constraints, 8821.386 stand-alone

Two registers reach ``rate_valid`` (``u_rate_output.output_valid`` and
``core_ready``), and the reference register of ``scan_clk0`` that sign-off's
helper chooses was now a spare flop, which shares 75.7 ps of clock tree with
the first and 91.9 ps with the second. The stand-alone file gave the port the
credit of the worst path alone, so the other register's path came out
13 ps worse. Each port now gets the credit that puts its worst path at the
project's slack over every register that reaches it (commit efe20ec), and
the comparison agrees within 0.12 ps in all 21 files. The layouts of the two
runs are the same file for file (``final.def`` of both levels).

Verdicts
--------

The tile passes every check. The top's one open item is the macro check,
which reads the L-shaped tile as its bounding box (a 'tool:' row, record
"Macro check at the top"). ``make signoff`` ended with exit 0, and every
status file of the run holds 0::

  SIGNOFF PASS cre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed, 211 s
  PASS  drc          3 of 3 items passed, 3778 s
  SIGNOFF OPEN cre_top (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

No item of either run lists a spare cell: the structure, equiv, rtl and
crossings checks pass with the spares in the netlists, and the
configurations carry no entry for them.

The top's DRC passed with 0 markers of the judged rules, on 280 of the die's
1,400 windows (the command's own draw). 191,816 markers of the 14 rules that
stock blocks break as well were not judged. The frozen check now runs at the
top and compares the final layout with the routed one before the first ECO
round: 155 cells added, 2 resized, none removed or moved, 406 nets
rerouted, and the ports, logic, clock tree, pins, pin order and outline
unchanged.

.. list-table:: Figures (``runs/signoff.csv`` and the reports of the run)
   :header-rows: 1

   * - figure
     - tile-signoff-8
     - top-signoff-4
   * - setup slack, SS (worst mode)
     - +27.2 ps (func)
     - +26.1 ps (func and bist)
   * - hold slack, worst mode and corner
     - +11.1 ps (FF)
     - +4.7 ps (FF, every mode)
   * - power at the workload
     - 4.50 mW
     - 91.4 mW (each SRAM once, an estimate)
   * - static IR drop, VDD and VSS
     - 0.33%
     - 0.81%, 0.72% (limit 1.9%)
   * - clock latency, skew, port skew
     - 295, 13, 7 ps
     - 629, 78, 67 ps
   * - coverage, lines and branches
     - 99.67%, 99.13%
     - 99.81%, 99.53%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - synthesized cells
     - 20,909
     - 10,617
   * - placed cells, cell area
     - 23,963, 3,518 um2
     - 20,326, 2,585 um2 (own cells)
   * - DRC
     - 0
     - 0

The spare flops hang on the clock trees of both levels. Their cost is
0.8% of the tile's clock power (0.800 mW against 0.793 mW) and 3% of the
top's (2.27 mW against 2.20 mW), and the clock skew fell at both levels (13
against 17 ps in the tile, 78 against 102 ps at the top).

Against release 1.1 the tile lost 12.7 ps of setup with the spares in its
placement, and the top gained 12.9 ps of setup and lost 0.3 ps of hold. The
top's power fell from 139.2 to 91.4 mW, since each SRAM now counts once.
Its drop on VDD is 0.81%, where release 1.1's layout read 0.69% counted the
same way. The worst point is at (73.9, 217.4) um, in the spine under tile
0's south edge beside the write-bus registers of the north row, where
release 1.1's layout peaked too (68.9, 217.4 um), and the computed shift
drop after group 0's edge peaks beside it (1.448% against 1.090%). We did
not trace why the spot draws more.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-final-tile``, ``check-final-top``
     - pass (tile utilization of the L's rows 57.5%, spares counted; top 8
       tiles, 16 SRAMs, 932 pins)
   * - ``spares-tile``, ``spares-top``
     - pass: tile 10 clusters, 150 cells, 18.1 um2 (0.51%), every register
       within 28.9 um; top 32 clusters, 512 cells, 66.3 um2 (2.6%), every
       register within 32.4 um and every notch channel foot within 28.2 um
   * - ``cell-mix-tile``, ``cell-mix-top``, ``cell-mix-block``
     - pass, spares left out: tile SLVT 2.6%, hold cells 2.5%; top SLVT 5.3%,
       hold cells 7.4% (7.2% with the spares counted); block SLVT 2.9%, hold
       cells 2.9% (212,030 cells)
   * - ``flat-timing``
     - every mode at SS and FF passes (func at SS: setup +20.7 ps, hold
       +19.9 ps; at FF: setup +224.1 ps, hold +6.1 ps)
   * - ``tile-clock-pins``
     - every tile pin of both clocks within 30 ps of the top's registers
       (largest offset +20.9 ps flat, tile 4 on ``scan_clk2`` at FF)
   * - ``dft-checks``
     - pass: chain descriptions (72 chains, 34,911 scan flops and 224 spare
       flops on no chain), flush and capture of every chain with their
       failure cases, four-state reset runs in both release orders on RTL and
       netlists with their failure cases, BIST on the final netlists
   * - ``ir-shift-tile``, ``ir-shift-top``
     - pass, figures in "Shift-mode IR drop": top mean 21.63 mW, 0.171% VDD
       and 0.143% VSS measured, all 16 SRAM clocks stopped; group 0's window
       1.448% VDD computed

The hand-off views were built: GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF and chain descriptions of both levels, the stand-alone SDC of every mode
and corner (21 files, each timing within 0.12 ps of the project's
constraints on the final databases, with the comparison's failure case
rejected), and the manifest of 42 views.

The metal-only ECO trial ran on a copy of the same top (record "Metal-only
ECO trial on the top"). It is not part of the release.

Not run or not checked
----------------------

- The top's DRC ran on the command's draw of 280 windows, not on the whole
  die.
- The SRAM is a black box in DRC and LVS, and its timing and power views
  are typical only, so every figure on an SRAM path and the top's power and
  drop are estimates.
- The macro check's overlap item stays open as a tool limit; ``make
  check-final-top`` holds each SRAM against the L and passes.
- Flat timing and the tile clock-pin check rest on the flow's extraction.
- The shift drop in the 1.2 ns after each group's edge is computed, not
  measured.
