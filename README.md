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

**The block is not signed off.** The tile (`cre_tile`) passes its whole
sign-off run. The top (`cre_top`) passes every check of its run but two: DRC
finds 16 markers of V6 spacing in the power grid at the west edge of tile 5,
which the new tile pitch of this release brought there and which is not
fixed in it, and the macro check reads the L-shaped tile as its bounding box
(a 'tool:' row). The project's own hold-cell check also misses at the top:
21.1% of the top's own cell area against 8%, while the block as a whole is
at 4.4%. Each miss stands in `signoff/pending` and under Open below.

## Targets and results

Every figure below comes from the release run (`runs/release-1.0.rst`):
`make signoff` from a clean checkout of commit 4503d57 with an empty build
folder, which built both levels to GDS, ran the sign-off command on the tile
(tile-signoff-6) and on the top (top-signoff-2), the project's own checks on
the final layouts, and the hand-off views. The block figures count the top's
own cells and the cells of all eight tiles.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +39.9 ps | +12.1 ps | tile-signoff-6, top-signoff-2 |
| scan clock, setup, 300 ps | 10 ns | +50.9 ps shift, +175.5 ps capture | +145.3 ps shift, met in capture | tile-signoff-6, top-signoff-2 |
| hold at SS, TT and FF, every mode, 8 ps | slack >= 0 | +11.6 ps (FF) | +12.8 ps (capture FF), +16.8 ps (func FF) | tile-signoff-6, top-signoff-2 |
| flat timing across both levels, every mode, SS and FF | slack >= 0 | | passes; func at SS: setup +1.0 ps, hold +30.1 ps | `make flat-timing`, release run |
| tile registers against the top's, each clock pin | within 30 ps | | within it at SS and FF | `make tile-clock-pins`, release run |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | top-signoff-2 |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | top-signoff-2 |
| 4x4 latency | at most 20 cycles | | 18 cycles | top-signoff-2 (bench) |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles | | tile-signoff-6 (goals) |
| sustained 4x4 TUs | one result every 8 cycles a tile | one every 4 cycles | | tile-signoff-6 (goals) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 32.67 | top-signoff-2 (goals) |
| die area | tile 10,822 um2, top 140,000 um2 | 10,821.1 um2 | 140,000 um2 | goals of both runs |
| tile utilization (cells and taps over the L's rows) | 58% | 57.5% | | `make check-final-tile` |
| top channels | at most 12 um | | 9.774 um between tiles, 11.786 um in the notches | `make check-final-top` |
| SLVT | at most 35% of cells | 2.8% | top's own cells 7.6%, block 3.4% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| hold buffers | under 8% of cell area | 2.6% | **miss**: 21.1% of the top's own cell area; block 4.4% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.30% at 4.46 mW | 0.85% VDD, 0.79% VSS at 140.2 mW | tile-signoff-6, top-signoff-2 |
| shift IR drop | same shares | 0.049% mean, 0.370% after its edge | 0.525% VDD, 0.395% VSS mean (SRAMs at the locked 3 mW); 1.03% after group 0's edge (computed) | `make ir-shift-tile ir-shift-top`, `runs/shift-ir.rst` |
| DRC | no class of error beyond a stock block's | 0 | **miss**: 16 V6 spacing markers | tile-signoff-6, top-signoff-2 |
| cells | tile 52,000, top 32,000 (ceilings) | 20,909 after synthesis | 10,698 of its own after synthesis; the block places 220,880 cells | size checks of both runs; `make cell-mix-block` |
| flops and chains | 5,600 a level, 700 a chain | 3,988 in 8 chains of at most 499 | own chains within 700; all 72 chains flushed and captured on the final netlists | `make dft-checks`, release run |
| coverage, lines and branches | 90% | 99.67%, 99.13% | 99.81%, 99.53% (one unreachable state code left out) | tile-signoff-6, top-signoff-2 |
| mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | tile-signoff-6, top-signoff-2 |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Release 1.0

Release 1.0 is commit 4503d57 (tag `v1.0`). Its release run is recorded in
`runs/release-1.0.rst` with the time that each part took, and its figures
are in `runs/signoff.csv`. `make handoff` builds what chip integration
receives into `build/handoff/`: GDS (the top with the tiles merged), LEF
abstracts, Liberty at SS, TT and FF, final netlists, SPEF, the stand-alone SDC
of every mode and corner, the chain descriptions, and a manifest that names
each view, the commit and the make target that made it, and which figures are
estimates because the SRAM has a typical view only. The shift-mode IR report
is `runs/shift-ir.rst`, made by `make ir-shift-tile ir-shift-top`.

## Status in detail

Closed in this release:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, S1 to S6, F1 to F4, T1 to T8, C1
  to C4, K1 to K12).
- Function: the tile choice by groups left, the BIST start gated on the
  register domain's reset, the status read while BIST is busy and the BIST
  run length are specified and tested (review C1 to C4); the RTL changed
  after the freeze for the first three, each for a failing bench case
  (specification, section "RTL freeze"; last RTL commit c205ec0).
- The tile: SIGNOFF PASS in every mode at SS, TT and FF.
- The top's clock structure: SRAM clocks tapped from the register tree
  behind the clock mux, the clock mux pins joined, tile clock pins aimed at
  the top's registers, ECO rounds on extracted wires, no global-route
  overflow. Every check of the top's sign-off run but DRC and the macro
  check passes on the released layout (slack, electrical, LVS, equivalence,
  RTL, crossings, power and IR among them), and so do flat timing across
  both levels and the tile clock-pin check (run records in `runs/`).
- Hand-off views, stand-alone SDC with their comparison, chain descriptions
  and the shift-mode IR report, all built by make.

Open (each in `signoff/pending`):

- DRC at the top (`cre_top:drc`): 16 markers of V6 spacing at x = 109.18 um
  on the west edge of tile 5. The M7 straps keep a fixed offset chosen for
  the old tile pitch of 95.904 um, and at 96.336 um one of them straddles
  the tile's edge. The fix is to place the straps from the floorplan's tile
  edges; it needs a new top layout and a DRC run, not made in this release
  (`runs/release-1.0.rst`).
- Hold cells at the top (`hold_buffers_top`): 21.1% of the top's own cell
  area. The level inputs need 30 to 60 ps of hold on every bit from the port
  budgets' reference register, and the SRAMs of the outer columns are
  clocked up to 139 ps after the registers, since their clocks must pass the
  clock mux in the middle of the spine. Three attempts are recorded in
  `runs/top-hold-cells.rst`; the block as a whole is at 4.4%.
- Sign-off's macro check reads the L-shaped tile as its bounding box and
  counts the 16 SRAMs in the notches as overlaps (`cre_top:macros`, a
  'tool:' row, evidence in `runs/top-macros.rst`). `make check-final-top`
  holds every SRAM against the L, and passes.
- The ECO's last round is judged clean without setup. On the released layout
  the flow's constraints read -4.2 ps of setup at SS, where sign-off reads
  +12.1 ps, and flat timing has +1.0 ps in func at SS.
- The locked limits add 3 mW to each SRAM on top of its Liberty power, so
  the top's power (140.2 mW) and drop count each SRAM twice
  (`runs/top-power.rst`). In shift, the corrected top figure and the drop in
  the stagger windows are computed from the per-instance power, not measured
  by the sign-off command, which allows neither (`runs/shift-ir.rst`).
- Surviving mutants: tile 22 and 97, and top 15 and 109 (the tile's start
  flag seen from the top). None changes a port in the benches' runs.
- Weaknesses found and left: the tile order by groups left lags the port by
  about four cycles and the tile's reads by two; the reset-order gate's
  stuck-at mutant is caught only by one bench case with about 11 ns of
  margin; each stand-alone output delay reproduces its port's worst path, and
  another path to the same port can differ by its share of the clock tree;
  the hand-off SPEF files of all three corners are the flow's one extraction,
  without via resistance.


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
