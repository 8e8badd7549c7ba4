Release 1.0: the release run
============================

Release 1.0 is commit 4503d57. Its release run is ``make signoff
THREADS=8`` from a clean clone of that commit, with an empty build folder
and nothing else running but the writing of these records. ``make signoff``
built both levels from the committed files to GDS, ran the sign-off command
on the tile (tile-signoff-6) and then on the top (top-signoff-2), both with
``--record``, ran the project's own checks on the final layouts beside the
top's sign-off, and built the hand-off views with ``make handoff``.

.. list-table:: Parts of the run (wall clock, from 20:32:11)
   :header-rows: 1

   * - part
     - ended
     - took
   * - tile synthesis to GDS, timing views and abstract
     - 20:34:48
     - 2.6 min
   * - top synthesis to GDS, with three ECO rounds (beside the tile's run)
     - 20:40:32
     - 5.7 min
   * - tile-signoff-6
     - 21:02:35
     - 27.8 min
   * - top-signoff-2 (DRC 3,750 s of it)
     - 22:05:21
     - 62.8 min
   * - project checks (beside the top's run)
     - about 21:53
     - about 50 min
   * - hand-off views (42 views, manifest)
     - 22:07:49
     - 2.5 min
   * - whole run
     - 22:07:49
     - 95.6 min (5,738 s)

Verdicts
--------

The tile is signed off. The top is not: its run failed on DRC, and the
project's hold-cell check misses at the top.

::

  SIGNOFF PASS cre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  FAIL  drc          rule/V6.S.1-2-3: 16 of 'Min. spacing between V6 : 45nm' at
        (109.18, 34.11) in cre_top, (109.18, 34.03) in cre_top, (109.18, 33.95) in
        cre_top and 13 more; stock blocks have none
  OPEN  macros       10 of 11 items passed [open: tool: the check reads each instance
        as its bounding box ...]

Every other check of the top passed: lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, grid, routing,
power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels (against tile-signoff-6) and goals.

.. list-table:: Figures (``runs/signoff.csv`` and the reports of the run)
   :header-rows: 1

   * - figure
     - tile-signoff-6
     - top-signoff-2
   * - setup slack, SS (worst mode)
     - +39.9 ps
     - +12.1 ps (func and bist)
   * - hold slack, worst mode and corner
     - +11.6 ps (FF)
     - +12.8 ps (capture, FF)
   * - power at the workload
     - 4.46 mW
     - 140.2 mW (SRAMs counted twice, see "Top power in top-signoff-1")
   * - static IR drop, VDD and VSS
     - 0.30%
     - 0.85%, 0.79% (limit 1.9%)
   * - clock latency, skew, port skew
     - 304, 17, 11 ps
     - 656, 103, 77 ps
   * - coverage, lines and branches
     - 99.67%, 99.13%
     - 99.81%, 99.53%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 96.7%, 95% (29 of 30, 19 of 20)
   * - synthesized cells
     - 20,909
     - 10,698
   * - placed cells, cell area
     - 24,020, 3,517 um2
     - 28,720, 3,040 um2 (own cells)
   * - DRC
     - 0
     - 16 (V6 spacing)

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
     - tile SLVT 2.8%, hold cells 2.6%; top SLVT 7.6%, hold cells **21.1%
       (miss)**; block SLVT 3.4%, hold cells 4.4% (220,880 cells)
   * - ``flat-timing``
     - every mode at SS and FF passes (func at SS: setup +1.0 ps, hold
       +30.1 ps; at FF: setup +211.4 ps, hold +11.8 ps)
   * - ``tile-clock-pins``
     - every tile pin of both clocks within 30 ps of the top's registers
   * - ``dft-checks``
     - pass: chain descriptions, flush and capture of all 72 chains, four-state
       reset runs in both release orders with their failure case, BIST on
       the final netlists with its failure case
   * - ``ir-shift-tile``, ``ir-shift-top``
     - pass, figures in "Shift-mode IR drop"

``make signoff`` therefore ended with a non-zero exit, from the top's
sign-off run and from ``cell-mix-top``, as its status files show::

  make: *** [flow/common/signoff.mk:54: signoff] Error 1
  EXIT 2 elapsed 5738 s

The hand-off views were built all the same: GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF and chain descriptions of both levels, the stand-alone
SDC of every mode and corner (21 files, each timing within 0.07 ps of the
project's constraints on the final databases, with the comparison's failure
case rejected), and the manifest of 42 views.

Two earlier tries of the run did not get this far. The first (commit
f170f4b) ran the layout flow's stages side by side under ``make -j`` and lost
the top's floorplan; the flow's stages now run one at a time (commit 84bdb56).
The second, release-3 (commit df9bd78), failed the top's RTL and
equivalence checks on SRAM clocks tapped ahead of the clock mux (record "SRAM
write-data hold").

Diagnosis of the DRC markers
----------------------------

The 16 markers stand in a column at x = 109.18 um, y 33.9 to 34.1 um, just
west of tile 5's outline (its origin is at x = 109.296 um), where the power
grid's V6 via arrays join the top's M7 straps to M6. The M7 straps stand
on a 10.8 um pitch from a fixed offset (``flow/top/pdn.tcl``), chosen so
that no strap straddles a tile or SRAM edge at the old tile pitch of
95.904 um, which is 8.88 strap pitches. The pitch became 96.336 um in this
round (run record "Global-route overflow at the read pins"), which moved
columns 1 to 3, and no DRC had been run on a layout of the new pitch before
the release run. The fix is to place the M7 straps from the tile edges of
the floorplan, not from a fixed offset. It was not made in this session:
a new top layout and its DRC take about two hours, and the session had no
time left for them. The block stays not signed off for it.

Not run or not checked
----------------------

- A DRC of the corrected grid (see above).
- Surviving mutants: tile 22 and 97 (no port effect), top 15 (a constant bit
  in the arbiter's reset branch that the first cycle clears) and 109 (the
  tile's ``scan_sequencer`` start held high, seen at the top, where the
  tile's mutant 97 survives too).
- Dynamic drop on a single edge, and current density (no limit in the kit).
- The SRAMs' own layout, which the kit does not have: they are black boxes in
  DRC and LVS, and every timing figure through them rests on a typical view.
