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
apart. Both levels hold spare cells for fixes in the metal layers alone.

![Final top on its 400 x 350 um die: eight L-shaped tiles with their SRAM pairs in the notches, the spine between the rows and M7 over the tiles](runs/top-final.png)

**Sign-off status.** The tile (`cre_tile`) is signed off (SIGNOFF PASS). The
top (`cre_top`) passes every check of its sign-off run, DRC and LVS
included, except the macro check, which reads the L-shaped tile as its
bounding box and counts each SRAM in its notch as an overlap. That item is
a limit of the sign-off command, so the top's verdict is SIGNOFF OPEN with
this one 'tool:' row in `signoff/pending`, and the top is not signed off.
Every project check passes on the released layouts.

## Targets and results

Every figure below comes from the release run of release 1.2
(`runs/release-1.2.rst`): `make signoff` from a clean checkout of commit
efe20ec with an empty build folder, which built both levels to GDS, ran the
sign-off command on the tile (tile-signoff-8) and on the top
(top-signoff-4), the project's own checks on the final layouts, and the
hand-off views. The block figures count the top's own cells and the cells of
all eight tiles.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +27.2 ps | +26.1 ps | tile-signoff-8, top-signoff-4 |
| scan clock, setup, 300 ps | 10 ns | +55.8 ps shift, +162.6 ps capture | +142.2 ps shift, met in capture | tile-signoff-8, top-signoff-4 |
| hold at SS, TT and FF, every mode, 8 ps | slack >= 0 | +11.1 ps (FF) | +4.7 ps (FF, every mode) | tile-signoff-8, top-signoff-4 |
| flat timing across both levels, every mode, SS and FF | slack >= 0 | | passes; func at SS: setup +20.7 ps; hold at FF +6.1 ps | `make flat-timing`, release run |
| tile registers against the top's, each clock pin | within 30 ps | | within it at SS and FF (largest +20.9 ps) | `make tile-clock-pins`, release run |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | top-signoff-4 |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | top-signoff-4 |
| 4x4 latency | at most 20 cycles | | 18 cycles | top-signoff-4 (bench) |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles | | tile-signoff-8 (goals) |
| sustained 4x4 TUs | one result every 8 cycles a tile | one every 4 cycles | | tile-signoff-8 (goals) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 32.67 | top-signoff-4 (goals) |
| die area | tile 10,822 um2, top 140,000 um2 | 10,821.1 um2 | 140,000 um2 | goals of both runs |
| tile utilization (cells, spares and taps over the L's rows) | 58% | 57.5% | | `make check-final-tile` |
| top channels | at most 12 um | | 9.774 um between tiles, 11.786 um in the notches | `make check-final-top` |
| spare cells | tile at least 0.5% of its cell area, top about 2%; a cluster within 35 um of every register | 18.1 um2 (0.51%), farthest register 28.9 um | 66.3 um2 (2.6%), farthest register 32.4 um, notch feet within 28.2 um | `make spares-tile spares-top` |
| SLVT | at most 35% of cells | 2.6% | top's own cells 5.3%, block 2.9% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| hold buffers | under 8% of cell area, spares left out | 2.5% | 7.4% of the top's own cell area; block 2.9% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.33% at 4.50 mW | 0.81% VDD, 0.72% VSS at 91.4 mW | tile-signoff-8, top-signoff-4 |
| shift IR drop | same shares | 0.048% mean, 0.324% after its edge | 0.171% VDD, 0.143% VSS mean (measured); 1.45% after group 0's edge (computed) | `make ir-shift-tile ir-shift-top`, `runs/shift-ir.rst` |
| DRC | no class of error beyond a stock block's | 0 | 0 | tile-signoff-8, top-signoff-4 |
| cells | tile 52,000, top 32,000 (ceilings) | 20,909 after synthesis | 10,617 of its own after synthesis; the block places 212,030 cells | size checks of both runs; `make cell-mix-block` |
| flops and chains | 5,600 a level, 700 a chain | 3,988 in 8 chains of at most 499, and 20 spare flops | own chains within 700, and 64 spare flops; all 72 chains flushed and captured on the final netlists | `make dft-checks`, release run |
| coverage, lines and branches | 90% | 99.67%, 99.13% | 99.81%, 99.53% (one unreachable state code left out) | tile-signoff-8, top-signoff-4 |
| mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | tile-signoff-8, top-signoff-4 |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Release 1.2

Release 1.2 is commit efe20ec. Its release run is recorded in
`runs/release-1.2.rst` with the time that each part took (98
minutes in all), and its figures are in `runs/signoff.csv`. Releases are
named by their commits, and the repository holds no tags. Release 1.1 is
commit aff72a6 (`runs/release-1.1.rst`) and release 1.0 commit 4503d57
(`runs/release-1.0.rst`). The function, RTL and testbenches are those of
release 1.1. What changed:

- Spare cells in both levels (specification, section "Spare cells"): 10
  clusters in a tile and 32 at the top, each with two scan flops on the
  clock tree, NAND2, NOR2, inverters, AOI21, OAI21, XOR2, a buffer pair and
  tie cells, and a clock gate at the top. Every register is within 35 um of
  a cluster. `make spares-tile spares-top` lists them with their ties, and
  `runs/top-spares.svg` and `runs/tile-spares.svg` show where they stand.
- The top's ECO rounds after routing are incremental: new cells go into
  free sites, standing cells stay where they are, only the changed nets are
  routed again, and setup is judged with hold, slew and capacitance. The
  top's sign-off has a `[frozen]` section that compares the final layout
  with the routed one before the first round (record "Incremental ECO
  rounds").
- A metal-only ECO stage for the next fix, shown on a scratch copy of this
  release's top (record "Metal-only ECO trial on the top", integration notes,
  section "Late fixes").
- The specification's limits count each SRAM once, at its Liberty power. The
  top's mean shift power and drop are measured by sign-off with the SRAM
  clocks gated (record "Shift-mode IR drop").
- The tree hook lifts the clock muxes' scan clock pins and takes out the hold
  buffers of its setup repair, and the ECO aims hold 5 ps high (record
  "Spare cells and the incremental ECO").

`make handoff` builds what chip integration receives into `build/handoff/`:
GDS (the top with the tiles merged), LEF abstracts, Liberty at SS, TT and FF,
final netlists, SPEF, the stand-alone SDC of every mode and corner, the
chain descriptions, and a manifest that names each view, the commit and the
make target that made it, and which figures are estimates because the SRAM
has a typical view only. The shift-mode IR report is `runs/shift-ir.rst`,
made by `make ir-shift-tile ir-shift-top`.

## Status in detail

Closed:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, S1 to S6, F1 to F4, T1 to T8, C1
  to C4, K1 to K13, L1 to L4).
- Function: the tile choice by groups left, the BIST start gated on the
  register domain's reset, the status read while BIST is busy and the BIST
  run length are specified and tested (review C1 to C4); the RTL changed
  after the freeze for the first three, each for a failing bench case
  (specification, section "RTL freeze"; last RTL commit c205ec0).
- The tile: SIGNOFF PASS in every mode at SS, TT and FF.
- The top: every check of its sign-off run passes but the macro check's
  overlap item (slack, electrical, frozen, DRC, LVS, equivalence, RTL,
  crossings, power and IR among them), and so do flat timing across both
  levels, the tile clock-pin check, the spare, hold-cell and SLVT checks and
  every other project check (run records in `runs/`).
- Spare cells, incremental ECO rounds and the metal-only stage (review L2);
  each SRAM counted once (review L3).
- Hand-off views, stand-alone SDC with their comparison, chain descriptions
  and the shift-mode IR report, all built by make.

Open:

- Sign-off's macro check reads the L-shaped tile as its bounding box and
  counts the 16 SRAMs in the notches as overlaps (`cre_top:macros`, the one
  row in `signoff/pending`, a 'tool:' row with its evidence in
  `runs/top-macros.rst`). `make check-final-top` stands in for it: it holds
  every SRAM against the L, and passes. The top is therefore SIGNOFF OPEN,
  not PASS.
- The top's margins (review L4, record "Margins at the top" for the paths
  that set them and what would widen them):
  - Hold at sign-off is +4.7 ps against +5.0 ps in release 1.1, 0.3 ps
    smaller. It is set at FF by a scan path of the write bus
    (`bus_data[509]` into the scan input of `bus_data[273]`), whose two
    registers hang on leaves 69 ps apart. The ECO judges hold on the flow's
    extraction, which has no via resistance, and left the path unpadded.
  - Hold cells are 7.4% of the top's own cell area against 7.5%, and flat
    setup is +20.7 ps against +2.2 ps. Both widened.
  - Flat hold at FF fell from +10.9 to +6.1 ps. The top's static drop on VDD
    rose from 0.69% (release 1.1's layout with each SRAM counted once) to
    0.81%, and the computed shift drop after group 0's edge from 1.09% to
    1.45%. Both peak in the spine under tile 0's south edge, where release
    1.1's functional drop peaked too. We did not trace why the spot draws
    more (`runs/release-1.2.rst`).
- The top's spares are 2.6% of its own cell area where about 2% was asked:
  the 35 um rule added clusters along the register port's thin row of cells
  on the north edge.
- The tile's setup slack fell from +39.9 to +27.2 ps with the spares in its
  placement. It is not one of the margins that the review named.
- In shift, the drop in the 1.2 ns after each group's edge is computed from
  the per-instance power, not measured by the sign-off command, which can't
  take tiles at different powers (`runs/shift-ir.rst`). The SRAM clocks
  run on every cycle in function, so an idle block still draws most of the
  SRAMs' power (`runs/top-power.rst`).
- The metal-only stage was shown on the top only, with a buffer pair. On the
  tile it ran once, without a sign-off run. Its fallback for a detailed
  routing that stops on untouched nets is untested.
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
  of 280 of 1,400 windows; a spare flop that a fix puts to use is not scanned.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  modes, memories, spare cells, the derivation of every main size and
  margin, and the RTL freeze.
- `doc/rate_computation.rst`: the exact rate definition, bin by bin.
- `doc/interface.rst`: every port and register of both levels and the
  outcome of every request that can meet another.
- `doc/timing_budgets.rst`: the port and tile-boundary budgets.
- `doc/integration.rst`: what the chip provides around the block and
  receives with it, and how a late fix is made.
- `doc/design_review.rst`: the review table, with the test or run that covers
  each finding.
- `runs/README.rst`: the table of layout runs, with a record of each run that
  decided something.

## Building

Everything is rebuilt from the committed files into `build/`:

| command | result |
|---|---|
| `make ci` | the test command (`.ci/run` calls it with `-j 3`): model tests; both testbenches with coverage and mutants; the tile through routing, timing views and abstract; the top through placement; the floorplan, placed-design, cell-mix and spare checks with their failure cases; equivalence proofs of both placed netlists; early constraint runs of both placed levels; chain, flush and four-state checks. It runs in three lanes side by side on 15 cores |
| `make signoff` | both levels from the committed files to GDS (the top with its ECO rounds), the sign-off command on the tile and then on the top, the project's own checks on the final layouts, and the hand-off views |
| `make handoff` | the hand-off views of both levels into `build/handoff/` |
| `make final-tile views-tile abstract-tile` | tile to GDS, Liberty per corner and LEF |
| `make final-top` | top synthesis, floorplan, placement with spares, clock tree, routing, ECO rounds and GDS |
| `make spares-tile spares-top` | every spare cell with its place and ties, and the distance from every register to its nearest cluster |
| `make metal-eco-trial metal-eco-trial-fault` | the metal-only ECO of `eco/spare_buffer_trial.txt` on a scratch copy of the final top, its sign-off run, and its two failure cases |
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
| `flow/` | floorplan, power grid, scan, spare cell, placement, clock tree, routing, ECO and hand-off scripts |
| `eco/` | change files for metal-only fixes |
| `scripts/` | floorplan, scan, spare, cell-mix, flat timing, clock, shift-power and hand-off checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
