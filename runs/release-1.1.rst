Release 1.1: the release run
============================

Release 1.1 is commit aff72a6. It differs from release 1.0 in the top's
layout alone: the M7 straps are placed from the block edges (commit 318ffec,
review row K12), and the top's hold repair pads only the ends that miss its
margin (commits b7bbbf3 and 9e85226, record "Hold cells at the top"). The RTL,
constraints, tile flow and limits are those of release 1.0, and the tile
comes out the same to the last digit.

The release run is ``make signoff THREADS=8`` from a clean clone of aff72a6,
with an empty build folder and nothing else running on the machine. It built
both levels from the committed files to GDS, ran the sign-off command on the
tile (tile-signoff-7) and then on the top (top-signoff-3), both with
``--record``, ran the project's own checks on the final layouts beside the
top's sign-off, and built the hand-off views with ``make handoff``.

.. list-table:: Parts of the run (wall clock, from 23:21:18)
   :header-rows: 1

   * - part
     - ended
     - took
   * - tile synthesis to GDS, timing views and abstract
     - 23:24:35
     - 3.3 min
   * - top synthesis to GDS, with three ECO rounds (beside the tile's run)
     - 23:31:29
     - 6.9 min
   * - tile-signoff-7
     - 23:56:43
     - 32.1 min
   * - top-signoff-3 (DRC 3,791 s of it), with the project checks beside it
     - 01:00:11
     - 63.3 min
   * - hand-off views (42 views, manifest)
     - 01:02:28
     - 2.2 min
   * - whole run
     - 01:02:28
     - 101.2 min (6,070 s)

Verdicts
--------

Both levels pass every check that the sign-off command can judge here. The
top's one open item is the macro check, which reads the L-shaped tile as its
bounding box (a 'tool:' row, record "Macro check at the top"). ``make
signoff`` ended with exit 0, and every status file of the run holds 0::

  SIGNOFF PASS cre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  OPEN  macros       10 of 11 items passed, 744 s
  PASS  drc          3 of 3 items passed, 3791 s
  SIGNOFF OPEN cre_top (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The top's DRC passed with 0 markers of the judged rules. The deck ran on
280 of the die's 1,400 windows, the command's own draw, and 187,851
markers of the 14 rules that stock blocks break as well were not judged.

.. list-table:: Figures (``runs/signoff.csv`` and the reports of the run)
   :header-rows: 1

   * - figure
     - tile-signoff-7
     - top-signoff-3
   * - setup slack, SS (worst mode)
     - +39.9 ps
     - +13.2 ps (func and bist)
   * - hold slack, worst mode and corner
     - +11.6 ps (FF)
     - +5.0 ps (capture, FF); func +7.3 ps at FF
   * - power at the workload
     - 4.46 mW
     - 139.2 mW (SRAMs counted twice, see "Top power in top-signoff-1")
   * - static IR drop, VDD and VSS
     - 0.30%
     - 0.86%, 0.81% (limit 1.9%)
   * - clock latency, skew, port skew
     - 304, 17, 11 ps
     - 644, 102, 72 ps
   * - coverage, lines and branches
     - 99.67%, 99.13%
     - 99.81%, 99.53%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - synthesized cells
     - 20,909
     - 10,698
   * - placed cells, cell area
     - 24,020, 3,517 um2
     - 21,153, 2,605 um2 (own cells)
   * - DRC
     - 0
     - 0

The top's hold slack is 7.8 ps smaller than in release 1.0, since the ends
that already met hold are no longer padded. The survivors of the mutant
checks are the same four as before, and record "Surviving mutants" shows
why no bench case can kill them.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-final-tile``, ``check-final-top``
     - pass (tile utilization of the L's rows 57.5%; top 8 tiles, 16 SRAMs,
       932 pins)
   * - ``cell-mix-tile``, ``cell-mix-top``, ``cell-mix-block``
     - pass: tile SLVT 2.8%, hold cells 2.6%; top SLVT 1.1%, hold cells 7.5%;
       block SLVT 2.6%, hold cells 3.0% (213,313 cells)
   * - ``flat-timing``
     - every mode at SS and FF passes (func at SS: setup +2.2 ps, hold
       +25.6 ps; at FF: setup +226.5 ps, hold +10.9 ps)
   * - ``tile-clock-pins``
     - every tile pin of both clocks within 30 ps of the top's registers
       (largest offset +29.4 ps flat, tile 6 on ``core_clk`` at SS)
   * - ``dft-checks``
     - pass: chain descriptions (72 chains, 34,911 flops), flush and capture
       of every chain with their failure cases, four-state reset runs in both
       release orders on RTL and netlists with their failure cases, BIST on
       the final netlists
   * - ``ir-shift-tile``, ``ir-shift-top``
     - pass, figures in "Shift-mode IR drop"

The hand-off views were built: GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF and chain descriptions of both levels, the stand-alone SDC of every mode
and corner (21 files, each timing within 0.11 ps of the project's
constraints on the final databases, with the comparison's failure case
rejected), and the manifest of 42 views.

An earlier try of this release, on commit 318ffec with the strap fix alone,
was stopped during the top's sign-off once the hold repair change was ready.
Its tile sign-off had passed, and its top layout is top-final-12.

Not run or not checked
----------------------

- The top's DRC ran on the command's draw of 280 windows, not on the whole
  die. The strap offset keeps every M7 strap 3.406 um or more from every
  tile and SRAM edge by construction, which is where the markers of release
  1.0 stood.
- The SRAM is a black box in DRC and LVS, and its timing view is typical
  only, so every figure on an SRAM path is an estimate.
- The macro check's overlap item stays open as a tool limit; ``make
  check-final-top`` holds each SRAM against the L and passes.
- Flat timing and the tile clock-pin check rest on the flow's extraction,
  as in release 1.0.
