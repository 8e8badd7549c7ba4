Release 1.6: the release run
============================

Release 1.6 is commit 4c280d6. It mends two faults of the BIST result's
path to ``BIST_STATUS`` (review V1 and V2, record "BIST status across
resets") and lays the top out again. Ports, registers, function, clocks,
modes, latency, BIST cycle counts and every limit of the specification are
unchanged, the tile is unchanged, and both benches are the locked ones.

The release run is ``make signoff THREADS=8`` from a clean clone of 4c280d6
with an empty build folder and an empty HOME, beside a copy of the
specification's locked limits. It ran from 11:38:28 to 12:31:35 (53.1 min)
and ended with exit 0, with every status file 0. Both sign-off runs had
``--record``, and their rows are the release's rows of ``runs/signoff.csv``.

Verdicts
--------

- Tile, tile-signoff-13: SIGNOFF PASS, 27 items passed, figures as in
  release 1.5.
- Top, top-signoff-9: SIGNOFF OPEN, 29 items passed. The one open item is
  the macro check's 'tool:' row, tried again with the same result::

    OPEN  macros       10 of 11 items passed, 517 s
    SIGNOFF OPEN cre_top (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

- Project checks: every one passed, the BIST status bench and its failure
  case among them.

First start
-----------

The first start, from be30813, failed flat timing alone (exit 2). Hold at FF
across both levels::

  shift ff 332.5 0.0 -4.9 -20.9 342.82 34.43 0 MISS
  capture ff 5253.4 0.0 -5.6 -28.9 8736.00 9.52 0 MISS

The three failing ends were ``reg_rdata[18]``, ``[6]`` and ``[26]``, which
the top's sign-off passed. Flat timing puts the scan clock's port reference
at the mean arrival of both levels' registers, about 20 ps after the top's
own mean, because the tiles' registers sit behind their own trees, and the
register domain's tree is the top's earliest in test. The ECO rounds now aim
the register port's outputs 25 ps past the top's mean in the scan clock
(4c280d6). Round 1 read -17.5 ps against that aim and added 209 cells, and
round 2 ended at +8.0 ps. In the release run flat timing passes in every
mode, with hold +8.0 ps at FF in shift and capture.

Figures against release 1.5
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - top setup at SS
     - +29.2 ps
     - +13.0 ps
   * - top hold (FF, capture)
     - +5.2 ps
     - +5.0 ps
   * - top cell area
     - 2,535.9 um2
     - 2,613.0 um2
   * - top hold buffers
     - 5.3%
     - 6.3%
   * - top SLVT
     - 0.3%
     - 0.1%
   * - top spares
     - 42 clusters, 3.43%, farthest register 31.3 um
     - 45 clusters, 3.57%, farthest register 30.6 um
   * - full load less 48 mW
     - 63.56 mW
     - 63.63 mW
   * - idle block
     - 10.36 mW
     - 10.38 mW
   * - static IR drop, top
     - 0.611%
     - 0.618%
   * - shift drop, group 0's window
     - 0.971%
     - 0.876%
   * - flat func at SS, setup and hold
     - +15.4, +20.1 ps
     - +12.0, +22.6 ps
   * - flat hold at FF in shift
     - +6.4 ps
     - +8.0 ps

Coverage (99.81% of lines, 99.53% of branches) and mutants (29 of 30, 19
of 20) are as in release 1.5. The top's survivors are 17 and 109; 109 is
the mutation that release 1.5 numbered 110. The gate capture check saw 14
of 14 faults.

Not traced: the top's setup margin narrowed from +29.2 to +13.0 ps, and its
hold cells rose from 5.3% to 6.3% of its cell area on the new placement.

The README's picture of the final top was drawn from a rebuild in an empty
build folder at 31f2a78, whose flow files are those of 4c280d6 (run
top-picture-1.6). Its ECO rounds read -17.5 ps before round 1 and +8.0 ps
after round 2, as in the release run, and threshold recovery left 22 of
21,121 cells SLVT (0.1%, the release run's figure). The rebuild needs ``make final-tile views-tile
abstract-tile`` and ``make final-top`` ahead of ``make picture-final-top``,
as ``make signoff`` runs them. ``make picture-final-top`` alone in an empty
build folder stops, because the tile's final database and timing views are
not among its prerequisites.
