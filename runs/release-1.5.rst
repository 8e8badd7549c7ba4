Release 1.5: the release run
============================

Release 1.5 is commit 25036a4. It brings the top's hold cells and the
tile's utilization back inside the specification at their causes, lets
scan observe the enables of release 1.4's clock gates, returns the top's
repaired SLVT cells to RVT or LVT where the slack allows, and widens the
top's hold margin. Ports, registers, function, clocks, modes, latency and
every limit of the specification are unchanged, and both benches are the
locked ones.

The release run is ``make signoff THREADS=8`` from a clean clone of 25036a4
with an empty build folder and an empty HOME, beside a copy of the
specification's locked limits. It built both levels to GDS, ran the sign-off
command on the tile (tile-signoff-12) and on the top (top-signoff-8) beside
the project's checks, then the SRAM clock count, the idle power, the
metal-only trial with its failure cases and path report, and the hand-off
views. Both sign-off runs had ``--record``, and their rows are the
release's rows of ``runs/signoff.csv``. It ended with exit 0.

Verdicts
--------

- Tile, tile-signoff-12: SIGNOFF PASS, 27 items passed.
- Top, top-signoff-8: SIGNOFF OPEN, 29 items passed, and the one open item
  is the macro check's 'tool:' row, tried again here with the same result::

    OPEN  macros       10 of 11 items passed, 360 s
    SIGNOFF OPEN cre_top (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

- Project checks: every one passed, and every status file of ``make
  signoff`` is 0.

The top's hold cells
--------------------

We traced release 1.4's hold cells on its final layouts before changing
anything (record "Hold cells and thin margins of release 1.4"). Of the top's
3,275 hold cells, 1,793 sat on the level ports, three or four on each data
bit. The beat copy behind its gate was not the main cause: row 1's copy is
clocked within 2.5 ps of the mean and carried the same padding as row 0's,
which is 5 to 15 ps late. Two things set the padding.

- A port's hold check launches at its reference register's early arrival
  and captures at the end register's late arrival, with no reconvergence
  credit between them. Synthesis had mapped the clock select of each domain
  to an ``OA222`` whose consensus term took each clock on a second pin of
  different delay, and the timer took the early arrival through one pin and
  the late through the other: 26.5 against 46.5 ps at FF for ``core_clk``
  and 41.8 against 82.9 ps for ``scan_clk0``. Every input port paid that
  difference, and in test, where it is largest, a level data bit needed
  about 78 ps of padding at FF, three delay cells::

    before lvl0_data[5] scan_clk0 slack -72.7
    after lvl0_data[5] scan_clk0 slack 37.3

  (release 1.4's top at global routing, the flow's hold repair alone)
- The padding lay ahead of the fork into the 256-input OR that formed the
  group's nonzero flag, so the OR's path to ``beat_nonzero`` carried it too,
  and sign-off found that path 3.9 ps short of setup once the padding
  changed (review H5).

The clock select is now built in the ``clock_mux`` wrapper from an inverter
and an ``AO22`` of the kit, so that each clock enters one pin
(specification, section "Clocks, resets and modes"). ``test_mode`` changes
only while the clocks are stopped, so no consensus term is needed. With it
the top's hold cells fell from 3,275 to 1,565 in the first build (the top
alone, flow figures). The nonzero flag now comes from the copy register, and
the write-bus copies load it at the next edge as before. The layout
candidates of the release 1.4 record (an earlier beat-copy subtree, gates
placed by their ports) were not needed once the select was rebuilt, and an
ungated first stage, which would add a cycle of latency, was not tried.

Hold cells of the top at FF by the input port in their fan-in, counted on
each release's final layout with sign-off's extraction (``make
hold-trace-top``; release 1.4's from the trace record):

.. list-table::
   :header-rows: 1

   * - port
     - release 1.4
     - release 1.5
   * - ``lvl0_data``, ``lvl1_data``
     - 805, 804
     - 512, 515
   * - ``lvl0_info``, ``lvl1_info``, ``lvl0_valid``, ``lvl1_valid``
     - 183
     - 28
   * - ``ctx_data``
     - 257
     - 128
   * - other ports
     - 20
     - 17
   * - between registers
     - 1,206
     - 290
   * - all
     - 3,275 (10.3% of the top's cell area)
     - 1,490 (5.3%)

The level inputs now carry 1,055 hold cells, two on each data bit, against
1,609 in release 1.4 and the 1,112 that release 1.3's record counted at the
level inputs' registers by following each chain forward.

The tile's utilization
----------------------

The tile's growth over release 1.3 was in the flow's own hold repair after
global routing, which padded ends that already met the 10 ps margin: 288
hold cells (21 um2) in the first build on the new RTL, which then filled
58.04% of the L's rows. The tile gate's skew was not the cause: at FF the
gated registers are clocked 1.5 ps after the ungated ones on average and at
most 10 ps apart (trace record). That repair now pads only ends under the
margin, aimed 2 ps above it, because ends left at 10.0 ps read 8.3 ps on the
final extraction (review H2). The tile now fills 57.8% of the L's rows, its
hold cells are 2.3% of its cell area (2.7% in release 1.4), and its hold at
FF is +9.9 ps.

The new gates in capture
------------------------

Each new gate (tile, beat, bus) takes its test enable from ``scan_en``, the
tile's own pin for the tile gate, so it passes every edge in shift and
follows its enable in capture. ``make scan-capture-gates-tile`` and
``scan-capture-gates-top`` load each gate open and shut through the chains,
tie its ``ENA`` low and then high in a copy of the final netlist, and need
each fault to change a bit at a chain output. On release 1.4's netlists no
fault is seen and the target fails. In the release run::

  u_tile_gate.u_icg  ENA stuck at 0  8 (scan_out 0 1 2 3 4 5 6 7)  387
  u_tile_gate.u_icg  ENA stuck at 1  8 (scan_out 0 1 2 3 4 5 6 7)  374
  gate capture: 2 of 2 faults seen
  row[0].u_level_input.u_beat_gate.u_icg            ENA stuck at 0  3 (scan_out 4 5 6)    146
  row[0].u_level_input.u_beat_gate.u_icg            ENA stuck at 1  3 (scan_out 4 5 6)    146
  ...
  row[1].u_dispatcher.bus_copy[1].u_bus_gate.u_icg  ENA stuck at 1  4 (scan_out 0 1 2 3)  139
  gate capture: 12 of 12 faults seen

The floorplan check now holds every ``SE`` pin to the scan enable tree and
none to ``test_mode``. The review of the change found that ``scan_en`` was
not timed into groups 1 to 3 at the entry to capture, where the in-phase
capture edge follows its fall by 1.0 to 2.0 ns (review H4). The top's flow
constraints now time it there.

SLVT and leakage
----------------

The setup repairs take cells to SLVT wherever that gains setup, also on
paths that meet with room: 15.1% of the top's cells were SLVT after its ECO
rounds in this run. A new stage on the routed top (``make vt-top``) takes
each SLVT cell back to RVT, or else LVT, where every path through it keeps
40 ps of setup on the ECO rounds' extraction, its hold stays at 5 ps or
above and the nets it drives stay under 280 ps of slew. The flavours share
footprints and pins, so no wire changes::

  before: setup 17.8 ps, hold 8.0 ps, ..., 3080 of 20387 cells SLVT (15.1%)
  threshold recovery: 3078 SLVT cells tried, 2933 to RVT, 95 to LVT
  after: setup 17.8 ps, hold 8.1 ps, ..., 52 of 20387 cells SLVT (0.3%)

The leakage of the top's own cells, summed from the sign-off power runs'
tables at TT, fell from 0.102 to 0.008 mW at full load and from 0.109 to
0.010 mW idle. In release 1.4 SLVT cells drew 0.099 and 0.105 mW of it. The
SRAMs' 2.06 mW dominate the block's leakage.

Thin margins
------------

- The top's hold at FF, +4.0 ps in release 1.4, is set by the margin that
  the ECO rounds aim at on their own extraction, which reads hold a few
  picoseconds kinder than sign-off's. The rounds now aim at 8 ps, and
  sign-off reads +5.2 ps at worst (FF, capture) and +6.8 ps in function.
- Flat hold in shift at FF, +4.8 ps in release 1.4, was a top output
  (``rate_data[26]``) timed against the flat mean of both levels. It is
  +6.4 ps now, and the worst flat hold at FF in function +8.6 ps.
- The top's setup is +29.2 ps (release 1.4: +36.2 ps). Its worst paths are
  level-port paths that carry hold cells. The ECO rounds now aim at 15 ps of
  setup on their extraction, because a port path read +1.3 ps there and
  -3.9 ps at sign-off.

Runs before the release
-----------------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - result
   * - tile-rel15-1
     - the new gates' test enable on ``scan_en``
     - tile 58.04% of the L's rows
   * - tile-rel15-2
     - tile's hold repair after global routing at missed ends only
     - tile 57.7%
   * - top-rel15-1
     - clock select from kit cells, top only
     - top hold cells 5.0%, SLVT 12.6%
   * - top-rel15-2
     - both levels with the new select, threshold recovery at 20 ps
     - sign-off setup -3.9 ps at SS (``lvl0_data[64]`` to ``beat_nonzero``),
       top hold +3.7 ps, tile hold +8.4 ps, tile clock pins 31.1 ps apart
       at SS (limit 30)
   * - top-rel15-3
     - nonzero flag from the copy, H1, H2, H4, ECO aimed at 15 ps
     - top setup +6.9 ps (the context broadcast's repeaters after the
       recovery), hold +2.3 ps, flat hold +3.8 ps at FF
   * - top-rel15-4
     - recovery at 40 ps, ECO hold aim 8 ps, scan pin lead 10 ps
     - top setup +12.5 ps, hold +5.3 ps, flat +6.8 ps, tile clock pins pass
   * - release start of e4e71ac
     - the same, stopped by hand
     - spare check: a write-bus register 39.5 um from its nearest cluster
       (limit 35), moved 9.8 um by the clock tree's legalization
   * - release, 25036a4
     - top's spare clusters within 25 um, not 31
     - 42 clusters, farthest register 31.3 um; every check passes

The first start of the release run, from e4e71ac at 22:40, was stopped by
hand once its project checks had found the spare miss, about 20 minutes in.
Nothing of it is used.

Parts of the run
----------------

.. list-table:: Parts of the release run (wall clock, from 23:06:39)
   :header-rows: 1

   * - part
     - took
   * - tile synthesis to GDS, views and abstract (ended 23:08:08)
     - 1.5 min
   * - tile-signoff-12 (ended 23:19:35), with the top's synthesis to GDS
       beside it (ended 23:12:03)
     - 11.5 min
   * - top-signoff-8 (ended 23:49:12), with the project's checks beside it
     - 29.6 min
   * - SRAM clock count, idle power and its failure cases (ended 23:58:46),
       metal-only trial and path report (ended about 00:05), hand-off views
       (ended 00:06:49)
     - 17.6 min
   * - whole run (ended 00:06:49)
     - 60.2 min

The run used at most 27.8 GB of the machine's memory, read every 20 s.

Before and after
----------------

Release 1.4's figures are those of its release run (tile-signoff-11,
top-signoff-7, record "Release 1.4"). The SRAM has a typical view only, so
every top and block power and drop figure is an estimate.

.. list-table:: Power, in mW
   :header-rows: 1

   * - part
     - full load, release 1.4
     - full load, release 1.5
     - idle, release 1.4
     - idle, release 1.5
   * - top's own cells
     - 17.33
     - 16.09
     - 3.03
     - 2.78
   * - 16 SRAMs, at their Liberty power
     - 10.23
     - 10.21
     - 2.06
     - 2.06
   * - eight tiles
     - 37.02 (8 x 4.628)
     - 37.26 (8 x 4.658)
     - 5.16 (8 x 0.645)
     - 5.52 (8 x 0.690)
   * - block
     - 64.59 (target at most 70)
     - 63.56 (target at most 70)
     - 10.25 (target at most 20.6)
     - 10.36 (target at most 20.6)
   * - top's own leakage (TT)
     - 0.102
     - 0.008
     - 0.109
     - 0.010

The requirements' full load, with each SRAM at 3 mW, is the power check's
own figure, 111.56 mW. A tile idles at 0.690 mW against 0.645 mW, most of
it in its clock power (0.335 against 0.286 mW); we did not trace the
difference further.

.. list-table:: Static drop
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - top, function, each SRAM at 3 mW over its Liberty power
     - VDD 0.667%
     - 0.611%
   * - top, shift, mean (measured)
     - VDD 0.151%, VSS 0.110%
     - VDD 0.150%, VSS 0.111%
   * - top, group 0's window (computed), worst
     - 0.888% at ``FILLER_803_1378`` (75.52, 217.89)
     - 0.971% at ``rebuffer6705`` (75.41, 217.35)
   * - top, all groups in phase (computed), worst
     - 0.975%
     - 1.015%
   * - tile, function
     - 0.343%
     - 0.317%

Group 0's window and the in-phase case rose at the same spot under tile 0,
in the spine's edge rows, where a repeater now stands; both stay under the
top's 1.9% share.

.. list-table:: Timing (sign-off at SS and FF, every mode; flat timing and the tile clock pins from the project's checks)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - tile setup at SS, hold at FF
     - +29.9, +10.7 ps
     - +37.6, +9.9 ps
   * - top setup at SS, hold (worst corner)
     - +36.2, +4.0 ps
     - +29.2, +5.2 ps
   * - flat, func setup at SS, hold at SS and FF
     - +19.4, +12.4, +5.3 ps (shift FF +4.8 ps)
     - +15.4, +20.1, +8.6 ps (shift FF +6.4 ps)
   * - tile clock pins, largest offset (limit 30 ps)
     - +19.9 ps
     - +22.7 ps (tile 0's scan clock at SS)

.. list-table:: Area, cells and test
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - tile: synthesis cells, cell area, utilization of the L
     - 21,057, 3,555 um2, 58.1% (limit 58%)
     - 20,945, 3,533 um2, 57.8%
   * - top's own: synthesis cells, cell area
     - 10,758, 2,797 um2
     - 10,833, 2,536 um2
   * - hold cells: tile, top's own, block
     - 2.7%, 10.3% (limit under 8%), 3.4%
     - 2.3%, 5.3%, 2.5%
   * - SLVT: tile, top's own, block
     - 3.0%, 18.5%, 4.6%
     - 2.2%, 0.3%, 2.0%
   * - spares: tile, top
     - 18.1 um2 (0.51%), 60.0 um2 (2.15%), farthest register 34.8 um
     - 18.1 um2 (0.51%), 87.0 um2 (3.43%, 42 clusters), farthest register
       26.7 um and 31.3 um
   * - chains: tile, top's own
     - 8 of at most 500, 8 of at most 377
     - 8 of at most 500, 8 of at most 377
   * - new gate enables seen in capture
     - none
     - 14 of 14 planted faults (tile 2, top 12)
   * - coverage, lines and branches: tile, top
     - 99.67%, 99.14%; 99.81%, 99.53%
     - 99.67%, 99.13%; 99.81%, 99.53%
   * - mutants caught, all and control: tile, top
     - 28 of 30, 19 of 20; 29 of 30, 19 of 20
     - 28 of 30, 18 of 20; 29 of 30, 19 of 20

The tile's survivors are 10, the tile gate's enable held at 1 (release
1.4's 9 under the new draw's number), 22, as before, and control mutants
97 and 108. 97 changes a register that no legal input sequence lets reach a
port (record "Surviving mutants"), and the release runs before release 1.4
left it too. 108 needs a ``res_taken`` with no result pending, which the
protocol forbids and the check's proof takes as possible (same record).

After the sign-off runs
-----------------------

- SRAM clock count on top-signoff-8's activity (``make gating-count``):
  every SRAM clock rises at 180.953 MHz with ``ce_in`` high 21.28% of the
  cycles, within its derived band.
- Idle power (``make idle-power``, window 2210 to 2315 ns of the top
  bench's BIST run)::

    idle: block 10.364 mW (top own 2.778, SRAMs 2.062, tiles 8 x 0.690)

  Both of its failure cases failed as they must.
- Metal-only trial on a scratch copy of the final top. The trial chose its
  net by function::

    trial net: take _01947_ from register row[1].u_level_input.beat_data[130]$_DFF_P_ into rebuffer7346/A, cluster 00 at 0.5 um from the load, 1.7 um of wire through the pair
    trial net: setup slack 322.1 ps (at least 300), hold slack 80.4 ps (at least 30), 2 candidates rejected before it

  3 cells touched, 4 nets routed again on M1 to M4 with no router
  violation, and its sign-off items (frozen, equivalence, routing,
  parasitics) passed. Both failure cases failed as they must, and the new
  nets keep 281.0 ps of setup and 99.0 ps of hold (``make eco-paths``).
- Hand-off views: 42 views in ``build/handoff/`` with their manifest, and
  the stand-alone SDC comparison with its failure cases.

What was not run or is open
---------------------------

- The macro check's 'tool:' row stays, with ``make check-final-top``
  standing in for it (it passed in this run).
- The metal-only stage now stops with the names of the nets when detailed
  routing stops on nets that the change did not touch (review P3). That
  branch was checked only with a mocked router failure, not provoked on a
  layout.
- Review B1 stays: the first read after a register reset shows ``ERROR`` as
  0, which the locked bench keeps.
- The top's own leakage is summed from the sign-off power tables at TT. The
  threshold stage's own figure at FF is rounded to 0.01 mW and is not used.
- Idle power was measured in one window of one bench run, with tile 0's
  figure for each tile.
