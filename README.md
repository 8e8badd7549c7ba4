# Dividend-CRE

Dividend-CRE is the HEVC coefficient rate estimator of the video encoder SoC.
Mode decision streams quantized candidate TUs (4x4 to 32x32, 16-bit levels)
into it as 4x4 groups, and for each TU it returns the bits that HEVC residual
coding would spend, in units of 1/256 bit, priced from the CABAC context
states loaded at the start of the CTU. It is hardened on ASAP7 at 850 MHz in
two levels: eight logic-only tiles (`cre_tile`, four lanes each) and a top
(`cre_top`) with the 16 buffer SRAMs, the dispatchers, the context loader, the
result arbiter, memory BIST and a register port. Scan is full, with eight
chains a tile and eight at the top, shifted in four stagger groups 2.5 ns
apart.

![Final top on its 400 x 350 um die: eight L-shaped tiles with their SRAM pairs in the notches, the spine between the rows and M7 over the tiles](runs/top-final.png)

**Sign-off status.** The tile (`cre_tile`) is signed off (SIGNOFF PASS). The
top (`cre_top`) passes every check of its sign-off run, DRC and LVS
included, except the macro check, which reads the L-shaped tile as its
bounding box and counts each SRAM in its notch as an overlap. That item is
a limit of the sign-off command, so the top's verdict is SIGNOFF OPEN with
this one 'tool:' row in `signoff/pending`, and the top is not signed off.
Every project check passes on the released layouts.

## Targets and results

Every figure below comes from the release run (`runs/release-1.1.rst`):
`make signoff` from a clean checkout of commit aff72a6 with an empty build
folder, which built both levels to GDS, ran the sign-off command on the tile
(tile-signoff-7) and on the top (top-signoff-3), the project's own checks on
the final layouts, and the hand-off views. The block figures count the top's
own cells and the cells of all eight tiles.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +39.9 ps | +13.2 ps | tile-signoff-7, top-signoff-3 |
| scan clock, setup, 300 ps | 10 ns | +50.9 ps shift, +175.5 ps capture | +145.1 ps shift, met in capture | tile-signoff-7, top-signoff-3 |
| hold at SS, TT and FF, every mode, 8 ps | slack >= 0 | +11.6 ps (FF) | +5.0 ps (capture FF), +7.3 ps (func FF) | tile-signoff-7, top-signoff-3 |
| flat timing across both levels, every mode, SS and FF | slack >= 0 | | passes; func at SS: setup +2.2 ps; hold at FF +10.9 ps | `make flat-timing`, release run |
| tile registers against the top's, each clock pin | within 30 ps | | within it at SS and FF | `make tile-clock-pins`, release run |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | top-signoff-3 |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | top-signoff-3 |
| 4x4 latency | at most 20 cycles | | 18 cycles | top-signoff-3 (bench) |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles | | tile-signoff-7 (goals) |
| sustained 4x4 TUs | one result every 8 cycles a tile | one every 4 cycles | | tile-signoff-7 (goals) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 32.67 | top-signoff-3 (goals) |
| die area | tile 10,822 um2, top 140,000 um2 | 10,821.1 um2 | 140,000 um2 | goals of both runs |
| tile utilization (cells and taps over the L's rows) | 58% | 57.5% | | `make check-final-tile` |
| top channels | at most 12 um | | 9.774 um between tiles, 11.786 um in the notches | `make check-final-top` |
| SLVT | at most 35% of cells | 2.8% | top's own cells 1.1%, block 2.6% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| hold buffers | under 8% of cell area | 2.6% | 7.5% of the top's own cell area; block 3.0% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.30% at 4.46 mW | 0.86% VDD, 0.81% VSS at 139.2 mW | tile-signoff-7, top-signoff-3 |
| shift IR drop | same shares | 0.049% mean, 0.370% after its edge | 0.485% VDD, 0.444% VSS mean (SRAMs at the locked 3 mW); 1.09% after group 0's edge (computed) | `make ir-shift-tile ir-shift-top`, `runs/shift-ir.rst` |
| DRC | no class of error beyond a stock block's | 0 | 0 | tile-signoff-7, top-signoff-3 |
| cells | tile 52,000, top 32,000 (ceilings) | 20,909 after synthesis | 10,698 of its own after synthesis; the block places 213,313 cells | size checks of both runs; `make cell-mix-block` |
| flops and chains | 5,600 a level, 700 a chain | 3,988 in 8 chains of at most 499 | own chains within 700; all 72 chains flushed and captured on the final netlists | `make dft-checks`, release run |
| coverage, lines and branches | 90% | 99.67%, 99.13% | 99.81%, 99.53% (one unreachable state code left out) | tile-signoff-7, top-signoff-3 |
| mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | tile-signoff-7, top-signoff-3 |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Release 1.1

Release 1.1 is commit aff72a6 (tag `v1.1`). Its release run is recorded in
`runs/release-1.1.rst` with the time that each part took (101 minutes in
all), and its figures are in `runs/signoff.csv`. It changes only the top's
layout from release 1.0 (commit 4503d57, `runs/release-1.0.rst`): the M7
power straps are placed clear of every tile and SRAM edge, which removes the
16 DRC markers of release 1.0, and the top's hold repair pads only the ends
that miss, which takes the top's hold cells from 21.1% to 7.5% of its own
cell area. `make handoff` builds what chip integration receives into
`build/handoff/`: GDS (the top with the tiles merged), LEF abstracts,
Liberty at SS, TT and FF, final netlists, SPEF, the stand-alone SDC of every
mode and corner, the chain descriptions, and a manifest that names each
view, the commit and the make target that made it, and which figures are
estimates because the SRAM has a typical view only. The shift-mode IR report
is `runs/shift-ir.rst`, made by `make ir-shift-tile ir-shift-top`.

## Status in detail

Closed:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, S1 to S6, F1 to F4, T1 to T8, C1
  to C4, K1 to K13).
- Function: the tile choice by groups left, the BIST start gated on the
  register domain's reset, the status read while BIST is busy and the BIST
  run length are specified and tested (review C1 to C4); the RTL changed
  after the freeze for the first three, each for a failing bench case
  (specification, section "RTL freeze"; last RTL commit c205ec0).
- The tile: SIGNOFF PASS in every mode at SS, TT and FF.
- The top: every check of its sign-off run passes but the macro check's
  overlap item (slack, electrical, DRC, LVS, equivalence, RTL, crossings,
  power and IR among them), and so do flat timing across both levels, the
  tile clock-pin check, the hold-cell and SLVT checks and every other
  project check (run records in `runs/`).
- Hand-off views, stand-alone SDC with their comparison, chain descriptions
  and the shift-mode IR report, all built by make.

Open:

- Sign-off's macro check reads the L-shaped tile as its bounding box and
  counts the 16 SRAMs in the notches as overlaps (`cre_top:macros`, the one
  row in `signoff/pending`, a 'tool:' row with its evidence in
  `runs/top-macros.rst`, run again on the release 1.0 layout with the same
  result). `make check-final-top` stands in for it: it holds every SRAM
  against the L, and passes. The top is therefore SIGNOFF OPEN, not PASS.
- The top's hold margins are small: +5.0 ps at sign-off (capture at FF) and
  7.5% of hold cells against 8%, since only the ends that miss are padded.
- The ECO's last round is judged clean without setup. On the released layout
  the flow's constraints read +0.6 ps of setup at SS, where sign-off reads
  +13.2 ps, and flat timing has +2.2 ps in func at SS.
- The locked limits add 3 mW to each SRAM on top of its Liberty power, so
  the top's power (139.2 mW) and drop count each SRAM twice
  (`runs/top-power.rst`). In shift, the corrected top figure and the drop in
  the stagger windows are computed from the per-instance power, not measured
  by the sign-off command, which allows neither (`runs/shift-ir.rst`).
- Surviving mutants: tile 22 and 97, and top 15 and 109. Each changes a
  register that no legal input sequence lets reach a port, so no bench case
  can kill it (`runs/mutant-survivors.rst`). Mutant 15 stays hidden only
  because the tiles leave reset two cycles before the top's arbiter, which
  no bench case checks directly.
- Weaknesses found and left: the tile order by groups left lags the port by
  about four cycles and the tile's reads by two; the reset-order gate's
  stuck-at mutant is caught only by one bench case with about 11 ns of
  margin; each stand-alone output delay reproduces its port's worst path, and
  another path to the same port can differ by its share of the clock tree;
  the hand-off SPEF files of all three corners are the flow's one extraction,
  without via resistance; the top's DRC ran on the sign-off command's draw
  of 280 of 1,400 windows.


## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  modes, memories, the derivation of every main size and margin, and the RTL
  freeze.
- `doc/rate_computation.rst`: the exact rate definition, bin by bin.
- `doc/interface.rst`: every port and register of both levels and the
  outcome of every request that can meet another.
- `doc/timing_budgets.rst`: the port and tile-boundary budgets.
- `doc/integration.rst`: what the chip provides around the block and
  receives with it.
- `doc/design_review.rst`: the review table, with the test or run that covers
  each finding.
- `runs/README.rst`: the table of layout runs, with a record of each run that
  decided something.

## Building

Everything is rebuilt from the committed files into `build/`:

| command | result |
|---|---|
| `make ci` | the test command (`.ci/run` calls it with `-j 3`): model tests; both testbenches with coverage and mutants; the tile through routing, timing views and abstract; the top through placement; the floorplan, placed-design and cell-mix checks with their failure cases; equivalence proofs of both placed netlists; early constraint runs of both placed levels; chain, flush and four-state checks. It runs in three lanes side by side on 15 cores |
| `make signoff` | both levels from the committed files to GDS (the top with its ECO rounds), the sign-off command on the tile and then on the top, the project's own checks on the final layouts, and the hand-off views |
| `make handoff` | the hand-off views of both levels into `build/handoff/` |
| `make final-tile views-tile abstract-tile` | tile to GDS, Liberty per corner and LEF |
| `make final-top` | top synthesis, floorplan, placement, clock tree, routing, ECO rounds and GDS |
| `make flat-timing tile-clock-pins` | flat timing of both levels in every mode at SS and FF, and the clocks at the tile boundary |
| `make dft-checks` | chain descriptions, chain flush and capture on the final netlists, four-state reset runs in both release orders, BIST on the final netlists |
| `make ir-shift-tile ir-shift-top` | power and static drop with every chain shifting random fill, and in windows after each stagger group's edge |
| `python3 model/gen_cases.py`, `python3 model/cost_table.py` | regenerate the test vectors and the cost table package |

The project needs the installed sign-off command `signoff` (configured in
`signoff/`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, which also says which tool runs each step.
Python 3 with pytest runs the model tests.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM behavioural model in `rtl/macro/` |
| `model/` | Python reference model, cost table generator, test vector generator |
| `tb/` | tile and top testbenches and their scoreboard model |
| `tests/` | model tests, directed vectors (`tests/cases/`), scan, reset and BIST benches |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| `scripts/` | floorplan, scan, cell-mix, flat timing, clock, shift-power and hand-off checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
