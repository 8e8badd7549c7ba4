Release 1.3: the release run
============================

Release 1.3 is commit 513bae6. It makes ``ERROR`` (0x03) write-1-to-clear
and has ``ID`` read version 2, as a metal-only ECO on the spare cells of
release 1.2's top (specification, section "ECO: ERROR write-1-to-clear";
record "ERROR clear as a metal-only ECO"). The tile, and release 1.2's RTL,
scripts and flow, are unchanged.

The release run is ``make signoff THREADS=8`` from a clean clone of 513bae6
with an empty build folder and an empty HOME, beside a copy of the
specification's locked limits, so that sign-off's lock check compares them.
It built both levels from the committed files to GDS, ran the sign-off
command on the tile (tile-signoff-9), applied the patches and ran the ECO
stage on release 1.2's final top, ran the sign-off command on the ECO'd top
(top-eco-signoff-1) beside the project's own checks on the ECO'd layout,
and then ran the sign-off command on release 1.2's top (top-signoff-5)
beside the report of every new net and the hand-off views from the ECO'd
top. Every sign-off run had ``--record``, and the rows that they wrote are
the release's rows of ``runs/signoff.csv``.

Two earlier starts
------------------

Two starts of the same run did not finish, and neither is the release run:

- The first, from commit 44a42c0, was stopped by hand after 21 minutes. The
  clone had no copy of the locked limits beside it, so the tile's run gave
  the lock check as not applicable, with nothing compared, where release
  1.2's run had compared them.
- The second, from 44a42c0 beside the locked limits, ran the two top
  sign-off runs side by side with the project's checks, as the Makefile then
  said. The kernel killed the ECO'd top's run out of memory (a process of
  14.6 GB on the 47 GB machine) 9 minutes into that part, and ``make
  signoff`` ended with exit 2. Release 1.2's top gave SIGNOFF OPEN on the
  macro row alone in that run, and every project check passed. Commit
  513bae6 runs the two top sign-off runs one after the other, each with work
  of its own beside it. The release run used at most 35.2 GB, read every 20 s.

.. list-table:: Parts of the release run (wall clock, from 14:41:03)
   :header-rows: 1

   * - part
     - ended
     - took
   * - tile synthesis to GDS, timing views and abstract
     - 14:42:48
     - 1.8 min
   * - top synthesis to GDS with its ECO rounds (beside the tile's run)
     - 14:45:55
     - 3.1 min
   * - tile-signoff-9
     - 14:57:52
     - 15.1 min
   * - ECO stage: patches, the patched RTL's synthesis, the change file, the
       metal-only stage and final views
     - 14:58:54
     - 1.0 min
   * - top-eco-signoff-1 (DRC 2,337 s and mutants 1,862 s of it), with the
       project checks on the ECO'd layout beside it
     - 15:37:59
     - 39.1 min
   * - top-signoff-5 (release 1.2's top), with the new-path report (ended
       15:38:10) and the hand-off views (ended 15:39:47) beside it
     - 16:13:09
     - 35.2 min
   * - whole run
     - 16:13:09
     - 92.1 min (5,526 s)

The machine was faster than release 1.2's: the same tile reached GDS in 1.8
minutes against 3.7.

Same base as release 1.2
------------------------

Release 1.2 is commit efe20ec. A build of efe20ec on the same machine
(``make final-tile views-tile abstract-tile`` and ``make final-top`` with
``THREADS=8``, in a clean clone) and the release run wrote the same final
layouts of both levels::

  b3be50004755101f3731d09a79c673323fabaae4709fbf70f76053869a4ca97e  efe20ec    build/cre_top/final.def
  b3be50004755101f3731d09a79c673323fabaae4709fbf70f76053869a4ca97e  513bae6    build/cre_top/final.def
  aca358ce18c6b235819a200903367e9250e05714c403cf0f94a0336403a8a877  efe20ec    build/cre_tile/final.def
  aca358ce18c6b235819a200903367e9250e05714c403cf0f94a0336403a8a877  513bae6    build/cre_tile/final.def

Verdicts
--------

``make signoff`` ended with exit 0, and each of its six status files
holds 0::

  SIGNOFF PASS cre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cre_top_eco (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN cre_top (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

The ECO'd top's one open item is the macro check's overlap item, the
'tool:' row ``cre_top_eco:macros`` in ``signoff/pending``: the check reads
the L-shaped tile as its bounding box and counts each SRAM in its notch as
an overlap (record "Macro check at the top"). ``make check-final-top
CHECK_TOP=build/cre_top_eco`` holds every SRAM against the L and passed in
this run.

From top-eco-signoff-1's report::

  PASS  frozen       12 of 12 items passed: ports, clock_tree, placement, base_layers, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
  PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0); nets_rerouted 117 (at most 117)
  PASS  equiv        6 of 6 items passed (the ECO netlist against the patched RTL's synthesis)
  PASS  crossings    16 of 16 items passed
  PASS  drc          gds/wires 0 missing, gds/cells 0 differ, deck 258 rules, 0 markers of the judged rules on 280 of 1400 windows
  PASS  lvs          7 of 7 items passed
  PASS  mutants      29 of 30 caught (96.7%), control 19 of 20 (95%)
  PASS  ir           drop/VDD 0.81371% at _16162_ (73.872, 217.35); drop/VSS 0.72143% at rebuffer3681 (268.758, 132.3)

The change
----------

The change file is ``eco/error_clear.txt`` (223 lines), which
``scripts/eco_changes.py`` wrote again from the release run's top and make
compared with the committed copy (``eco_changes: 174 edits, 47 spare cells,
9 flops stitched``). How each spare was chosen, with its distance and the
standing cells beside it, is in the record "ERROR clear as a metal-only ECO"
and in ``build/eco/spares.txt``. From the metal-only stage's report
(``build/cre_top_eco/metal_eco.rpt``)::

  cells and fill: 157099 instances, the same masters in the same places
  cells touched: 63 (16 standing cells and 47 spares)
  nets added: 47
  nets rerouted: 117
  router violations: none on rerouted nets, 0 elsewhere
  layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

The 47 spares used, in 11 clusters::

  spare_03_buf0 spare_03_buf1 spare_04_aoi spare_04_buf0 spare_04_buf1 spare_04_flop0
  spare_04_flop1 spare_04_inv0 spare_04_inv1 spare_04_nand0 spare_04_nand1 spare_04_nor0
  spare_04_nor1 spare_04_xor spare_05_aoi spare_06_aoi spare_06_buf0 spare_06_buf1
  spare_06_flop0 spare_06_flop1 spare_06_inv0 spare_06_inv1 spare_07_aoi spare_07_buf0
  spare_07_buf1 spare_07_flop0 spare_07_nand0 spare_07_nor0 spare_08_aoi spare_09_buf0
  spare_09_buf1 spare_09_flop0 spare_09_flop1 spare_09_inv0 spare_09_inv1 spare_09_nand0
  spare_09_nor0 spare_09_xor spare_12_buf0 spare_12_buf1 spare_12_flop0 spare_12_flop1
  spare_12_inv0 spare_12_inv1 spare_14_buf0 spare_17_aoi spare_30_buf0

The 117 nets rerouted are the 47 new nets, 15 spare tie nets whose spare
inputs now take signals, six clock leaf nets whose flops changed
(leaves 2, 10, 11 and 12 of the register clock's mux output, which took the
six register-domain spare flops, and leaves 46 and 47 of the core clock's,
which gave them up), and 49 standing nets that gained or lost a pin: nets
that a spare now reads, the nets that the 16 touched standing cells' inputs
left, and the scan links that the nine stitched flops split. The full list
is in ``metal_eco.rpt``.

Nine spare flops are on the top's chains: chain 5 grows from 376 to 378
flops and chain 7 from 375 to 382, the 72 chains hold 34,920 scan flops,
and 215 spare flops are on no chain, as spares (``make dft-checks``: flush
and capture of every chain pass on the ECO'd netlist).

New paths
---------

``make eco-paths`` read every new net in each mode at SS and FF on
top-eco-signoff-1's parasitics (``build/eco/paths/summary.txt``): 47 nets
over 8 runs, no miss. The thinnest figures::

  net                              setup_ps where           hold_ps where         slew_ps
  eco_clear_gate                      574.1 bist_SS            66.9 bist_FF          76.4
  eco_clear_edge_n                    574.1 bist_SS            73.8 bist_FF          33.1
  eco_clear_mask_4_data_0            5268.7 capture_SS         19.0 capture_FF      140.9
  eco_clear_second_n                  574.1 bist_SS            22.9 bist_FF          43.9
  eco_clear_mask_1_data_0            5104.9 capture_SS        141.7 capture_FF      316.8
  eco_clear_gate_1                    574.1 bist_SS           123.8 bist_FF         202.2

Every new path keeps at least 574.1 ps of setup at SS and 19.0 ps of hold
at FF, and every new net's slew is at most 316.8 ps against the 320 ps
limit. Each net's row, all 47, is in the record "ERROR clear as a
metal-only ECO" and in ``build/eco/paths/summary.txt``, and the failure case
of the report (``make eco-paths-fault``) was rejected in the same run.

Before and after
----------------

.. list-table:: Release 1.2's top (top-signoff-5) and the ECO'd top (top-eco-signoff-1), same run
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack at SS, worst mode
     - +26.1 ps (func and bist), ``lvl0_valid`` to ``beat_header[0]``
     - +24.7 ps (func and bist), ``lvl0_valid`` to ``beat_header[17]``
   * - hold slack at FF, every mode
     - +4.7 ps (4.681), a write-bus scan path
     - +4.7 ps (4.676), the same path
   * - setup slack at SS in shift and capture
     - +142.2 ps, +4,721.2 ps
     - +142.2 ps, +4,725.2 ps
   * - worst slew at SS
     - 270.4 ps at a tile pin (limit 299.7 ps)
     - 316.2 ps at ``spare_14_buf0/A`` (limit 320 ps)
   * - power at the workload (SRAMs an estimate)
     - 91.43 mW, clock 2.27 mW
     - 91.43 mW, clock 2.27 mW
   * - static IR drop, VDD and VSS
     - 0.81357%, 0.72143%
     - 0.81371%, 0.72143%
   * - clock latency, skew, port skew
     - 629.0, 78.5, 66.8 ps
     - 629.0, 78.6, 66.8 ps
   * - coverage, lines and branches
     - 99.81%, 99.53%
     - 99.81%, 99.53%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - synthesized cells, registers
     - 10,617, 3,007
     - 10,731, 3,016 (the patched RTL)
   * - placed cells, cell area
     - 20,326, 2,585.3 um2
     - 20,326, 2,585.3 um2
   * - wire length, vias
     - 819,983 um, 268,188
     - 823,979 um, 268,847
   * - crossings in the configuration, timed endpoints
     - 27, 49,594
     - 33, 49,675
   * - DRC markers of the judged rules, router violations
     - 0, 0
     - 0, 0
   * - sign-off run's DRC, mutants
     - 2,104 s, 1,709 s
     - 2,337 s, 1,862 s

Project checks on the ECO'd top
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-final-tile``, ``check-final-top``
     - pass (tile utilization of the L's rows 57.5%; top 8 tiles, 16 SRAMs
       against the L)
   * - ``spares-tile``, ``spares-top``
     - pass: tile 150 spares, every register within 28.9 um; top 512 spares,
       the 47 used ones listed and in the layout, every register within 32.4
       um and every notch channel foot within 28.2 um
   * - ``cell-mix-tile``, ``cell-mix-top``, ``cell-mix-block``
     - pass, spares left out: tile SLVT 2.6%, hold cells 2.5%; top SLVT 5.3%,
       hold cells 7.4%; block SLVT 2.9%, hold cells 2.9%
   * - ``flat-timing``
     - every mode at SS and FF passes (func at SS: setup +19.1 ps, hold
       +19.9 ps; at FF: setup +224.5 ps, hold +6.1 ps)
   * - ``tile-clock-pins``
     - every tile pin of both clocks within 30 ps of the top's registers
       (largest offset +20.8 ps flat, tile 4 on ``scan_clk2`` at FF)
   * - ``dft-checks``
     - pass: chain descriptions (72 chains, 34,920 scan flops, 215 spare
       flops on no chain, 9 used spare flops on chains), flush and capture of
       every chain with their failure cases, four-state reset runs in both
       release orders on RTL and netlists with their failure cases, BIST on
       the final netlists
   * - ``ir-shift-tile``, ``ir-shift-top``
     - pass: top mean 21.63 mW, 0.171% VDD and 0.143% VSS measured by
       sign-off, all 16 SRAM clocks stopped; group 0's window 1.451% VDD
       computed (record "Shift-mode IR drop", section "Release 1.3")

The hand-off views were built from the ECO'd top (``make handoff-eco``):
GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and chain descriptions of
both levels, the stand-alone SDC of every mode and corner with their
comparison against the project's constraints, and the manifest, which names
commit 513bae6 and the change file with its digest. The manifest also says
that the working tree differed from the commit in ``runs/signoff.csv``,
which the sign-off runs' ``--record`` had written.

A CI trial (``.ci/run`` in a fresh clone with an empty HOME) passed on
commit 44a42c0 in 777 s, beside the first start of the run. Commit 513bae6
changes only the order of ``make signoff``, which CI does not run.

Not run or not checked
----------------------

- The top's DRC ran on the command's draw of 280 of the die's 1,400 windows,
  not on the whole die, in both top runs.
- The SRAM is a black box in DRC and LVS, and its timing and power views are
  typical only, so every figure on an SRAM path and the top's power and drop
  are estimates.
- The macro check's overlap item stays open as a tool limit on both tops.
- Flat timing and the tile clock-pin check rest on the flow's extraction.
- The shift drop in the 1.2 ns after each group's edge is computed, not
  measured.
- The metal-only stage's fall-back for a detailed routing that stops on
  untouched nets did not run (review P3).
- The manifest's "made by" column gives ``make final-top`` for the top's
  GDS, netlist and SPEF, which ``make eco-top`` made for the ECO'd top; its
  text above the table names the ECO and the database.
- CI runs the ECO'd top's lock, design and bench items, not its mutants.
