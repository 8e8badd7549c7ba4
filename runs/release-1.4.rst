Release 1.4: the release run
============================

Release 1.4 is commit af7c585. It stops the clocks of what has no work: each
SRAM's clock runs only for an access, the level-input and write-bus copies
load only a valid beat through a gate of their own, and each tile's logic
stands behind a gate that opens while the tile holds a TU (specification,
section "Clock gating"; review G1 to G9). The ERROR clear of release 1.3 is
part of the RTL, and the top's core grid has a second M5 strap per rail for
the drop under tile 0 (review P1). Ports, registers, function, clocks, modes
and every limit of the specification are unchanged.

The release run is ``make signoff THREADS=8`` from a clean clone of af7c585
with an empty build folder and an empty HOME, beside a copy of the
specification's locked limits. It built both levels to GDS, ran the sign-off
command on the tile (tile-signoff-11) and on the top (top-signoff-7) beside
the project's checks, then the SRAM clock count on the top's activity, the
idle power, the metal-only trial with its failure cases and path report, and
the hand-off views. Both sign-off runs had ``--record``, and their rows are
the release's rows of ``runs/signoff.csv``.

Verdicts
--------

- Tile, tile-signoff-11: SIGNOFF PASS, 27 items passed.
- Top, top-signoff-7: SIGNOFF OPEN, 29 items passed, and the one open item
  is the macro check's 'tool:' row, tried again here with the same result::

    OPEN  macros       10 of 11 items passed, 744 s
          fail overlap: 16 overlaps: tile[0].u_sram_a.u_ram and tile[0].u_tile at (12.96, 220.32), ...
    SIGNOFF OPEN cre_top (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

- Project checks: every one passed but three, and ``make signoff`` ended with
  exit 2 (``signoff_top.status`` 2):

  - ``check-final-tile``: the tile's cells, spares and taps fill 58.1% of
    the L's rows, against 58% (release 1.3: 57.5%). Listed in
    ``signoff/pending`` (record "Closing the clock-gated layouts").
  - ``cell-mix-top``: the top's hold cells are 10.3% of its own cell area,
    against under 8% (release 1.3: 7.4%). The block's share, all eight
    tiles counted, is 3.4%. Listed in ``signoff/pending``; the cause is
    below.
  - ``spares-top``: seven spare flops hang on leaves that the tree builder
    made for their clusters alone, and the check asked for a register on
    the same leaf. The check was corrected after the run (commit 3753513):
    a leaf driven by a tree's leaf buffer counts. Run again on this run's
    final top, it passes its 12 checks (farthest register 34.8 um from a
    cluster, against 35 um).

The top's hold cells
--------------------

The hold cells of the top grew from 2,271 to 3,275. Following each chain of
hold cells to the pin it pads, 1,724 of them end at the level inputs'
registers, against 1,112 in release 1.3. The level input's beat copy now stands behind its gate, and
its registers are clocked 5 to 15 ps after the mean of the ungated
registers, from which the port's hold budget counts, so every data bit of
both ports needs more padding. Two changes were tried on the layout before
the release run, and neither was kept:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - top hold cells
     - setup, hold (flow's last round)
   * - top-gating-3 (as the release)
     - every SRAM clock within 10 ps of its target (f07c09c)
     - 10.3%
     - +10.2, +5.0 ps
   * - top-gating-5
     - SRAM clocks within 25 ps, and delayed only where their tile's read
       data miss hold at SS by the placement estimate
     - 10.3%
     - +10.9, +5.1 ps
   * - top-gating-6
     - the beat and bus gates' clock pins lifted one net up the tree
     - 10.1%
     - +2.6, +4.8 ps

So the SRAM clocks were not the cause, and lifting the gates took setup from
the level input's enable path, which ends at the gate's clock pin. Not tried:
taking the level data into an ungated first stage ahead of the gated copy,
which adds a cycle of latency, and which the release did not allow.

Parts of the run
----------------

.. list-table:: Parts of the release run (wall clock, from 19:54:53)
   :header-rows: 1

   * - part
     - took
   * - tile synthesis to GDS, views and abstract (ended 19:56:35)
     - 1.7 min
   * - tile-signoff-11 (ended 20:13:57), with the top's synthesis to GDS
       beside it (ended 20:00:14)
     - 17.4 min
   * - top-signoff-7 (ended 20:50:18), with the project's checks beside it
     - 36.3 min
   * - SRAM clock count, idle power and its failure cases (ended about
       21:00), metal-only trial and path report (ended 21:05:50), hand-off
       views (ended 21:06:50)
     - 16.5 min
   * - whole run (ended 21:06:50)
     - 71.9 min

The run used at most 27.5 GB, read every 20 s.

Two earlier starts
------------------

- The first, from 5348d14, was stopped by hand after the tile's SIGNOFF
  PASS. Flat timing found tile 5's B SRAM read data 15.3 ps short of the
  tile's read-register hold at SS (func and bist), and its miss stopped the
  other project checks, which ran in the same make command::

    func ss 5.2 0.0 -15.3 -1349.2 174.35 -15.27 0 MISS

  That SRAM's clock was 30 ps ahead of its target at FF, within the 25 ps
  that the layout script allowed, and its wires slow down less than the
  registers' buffers at SS. Commit f07c09c brought every SRAM clock within
  10 ps of its target and let a flat-timing miss stop no other check; flat
  timing then passed in every mode.
- The second, from af7c585, was stopped within its first seconds, because
  its build folder was removed by mistake while it ran; nothing of it is
  used.

Before and after
----------------

Release 1.3's figures are those of its release run (tile-signoff-9,
top-eco-signoff-1, record "Release 1.3") and of the idle measurement on its
layouts (record "Idle power of release 1.3"). The SRAM has a typical view
only, so every top and block power and drop figure is an estimate.

.. list-table:: Power, in mW
   :header-rows: 1

   * - part
     - full load, release 1.3
     - full load, release 1.4
     - idle, release 1.3
     - idle, release 1.4
   * - top's own cells
     - 16.40
     - 17.33
     - 5.43
     - 3.03
   * - 16 SRAMs, at their Liberty power
     - 39.05
     - 10.23
     - 38.75
     - 2.06
   * - eight tiles
     - 35.98 (8 x 4.497)
     - 37.02 (8 x 4.628)
     - 17.73 (8 x 2.216)
     - 5.16 (8 x 0.645)
   * - block
     - 91.43
     - 64.59 (target at most 70)
     - 61.91
     - 10.25 (target at most 20.6)
   * - block without the SRAMs
     - 52.38
     - 54.35
     - 23.16
     - 8.19

At full load the SRAM gates save 28.8 mW. The logic draws 2.0 mW more than
in release 1.3: the tiles are busy in almost every cycle of the workload and
each has its gate, its counter and 52 more clock buffers, and the level and
bus gates load in 95% of cycles. The requirements' full load, with each SRAM
at 3 mW, is the power check's own figure, 112.59 mW.

.. list-table:: Static drop
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - top, function, each SRAM at its Liberty power (release 1.3) or at 3 mW
       over it (release 1.4)
     - VDD 0.81%, VSS 0.72%
     - VDD 0.667%, VSS 0.61%
   * - top, function, worst node in the spine's edge rows under tile 0
       (x 70 to 80 um, y 214 to 219.5 um)
     - 0.814% (5.70 mV) at ``_16162_`` (73.87, 217.35)
     - 0.613% (4.29 mV) at ``clkbuf_4_0__f__09661_`` (74.74, 217.89)
   * - top, shift, mean (measured)
     - VDD 0.171%, VSS 0.143%
     - VDD 0.151%, VSS 0.110%
   * - top, group 0's window (computed), worst and at the same rows
     - 1.451% (10.16 mV) at ``_16168_`` (74.52, 216.27)
     - 0.888% (6.22 mV) at ``FILLER_803_1378`` (75.52, 217.89)
   * - tile, function
     - 0.33%
     - 0.343%
   * - tile, shift, mean and after its edge
     - 0.048%, 0.324%
     - 0.046%, 0.276%

The worst spot of release 1.3 under tile 0 stays the worst place of group
0's window, but the second M5 strap per rail took its drop from 1.451% to
0.888%, and in function from 0.814% to 0.613% with 48 mW more SRAM power
counted. The function's worst node is now elsewhere.

.. list-table:: Timing (sign-off at SS and FF, every mode; flat timing and the tile clock pins from the project's checks)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - tile setup at SS, hold at FF
     - +27.2, +11.1 ps
     - +29.9, +10.7 ps
   * - top setup at SS, hold at FF
     - +24.7, +4.7 ps
     - +36.2, +4.0 ps
   * - flat, func setup at SS, hold at SS and FF
     - +19.1, not given, +6.1 ps
     - +19.4, +12.4, +5.3 ps (shift FF +4.8 ps)
   * - tile clock pins, largest offset (limit 30 ps)
     - +20.8 ps
     - +19.9 ps

.. list-table:: Area, cells and test
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - tile: synthesis cells, cell area, utilization of the L
     - 20,909, 3,518 um2, 57.5%
     - 21,057, 3,555 um2, 58.1% (limit 58%)
   * - top's own: synthesis cells, cell area
     - 10,731, 2,585 um2
     - 10,758, 2,797 um2
   * - hold cells: tile, top's own, block
     - 2.5%, 7.4%, 2.9%
     - 2.7%, 10.3% (limit under 8%), 3.4%
   * - SLVT: tile, top's own, block
     - 2.6%, 5.3%, 2.9%
     - 3.0%, 18.5%, 4.6%
   * - spares: tile, top
     - 18.1 um2 (0.51%), 66.3 um2 (2.6%, 47 used)
     - 18.1 um2 (0.51%), 60.0 um2 (2.15%, none used)
   * - chains: tile, top's own
     - 8 of at most 499, 8 of at most 382
     - 8 of at most 500, 8 of at most 377
   * - coverage, lines and branches: tile, top
     - 99.67%, 99.13%; 99.81%, 99.53%
     - 99.67%, 99.14%; 99.81%, 99.53%
   * - mutants caught, all and control: tile, top
     - 29 of 30, 19 of 20; 29 of 30, 19 of 20
     - 28 of 30, 19 of 20; 29 of 30, 19 of 20

The tile's survivors are 9, which holds the tile gate open, 22, as
before, and control mutant 108, which an earlier run's proof had replaced
and this run's left undecided (record "Surviving mutants"). The top's SLVT share rose with its repairs, far inside the 35%.

After the sign-off runs
-----------------------

- SRAM clock count on top-signoff-7's activity (``make gating-count``):
  every SRAM clock rises only at edges with ``ce_in`` high, within the
  derived tolerance.
- Idle power (``make idle-power``, window 2210 to 2315 ns of the top bench's
  BIST run, 89.3 core cycles, inside the idle stretch that the probes see,
  every pin annotated)::

    idle: block 10.251 mW (top own 3.032, SRAMs 2.062, tiles 8 x 0.645)

  That is 16.6% of release 1.3's 61.91 mW, against the target of a third.
  Both of its failure cases failed as they must.
- Metal-only trial on a scratch copy of the final top: 3 cells touched, 4
  nets routed again on M1 to M4 with no router violation, its sign-off items
  (frozen, equivalence, routing, parasitics) passed, both failure cases
  failed as they must, and the new nets keep 553.1 ps of setup and 105.1 ps
  of hold (``make eco-paths``).
- Hand-off views: 42 views in ``build/handoff/`` with their manifest, and
  the stand-alone SDC comparison with its failure cases.

What was not run or is open
---------------------------

- The macro check's 'tool:' row stays, with ``make check-final-top``
  standing in for it (it passed in this run).
- The tile's utilization (58.1%) and the top's hold cells (10.3%) are
  misses, each listed in ``signoff/pending``.
- The metal-only stage's fall-back for a detailed route that stops on
  untouched nets (review P3) is still untested.
- Review B1 stays: the first read after a register reset shows ``ERROR`` as
  0, which the locked bench keeps.
- Idle power was measured in one window of one bench run, with tile 0's
  figure for each tile.
