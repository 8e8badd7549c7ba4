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

![Placed top on its 400 x 300 um die: eight L-shaped tiles with their SRAM pairs in the notches and the spine between the rows](runs/top-layout.png)

**The block is not signed off.** The tile (`cre_tile`) passes its whole
sign-off run. The top (`cre_top`) is placed at 850 MHz with a first clock
tree but not routed, so its sign-off has not run. Open items are listed in
`signoff/pending` and under Status below.

## Targets and results

Figures name the run that gave them: a record in `runs/` (with its commit
there), a sign-off run, or a project check on the layout of that run. The
tile's figures come from its whole sign-off run `tile-signoff-3` (commit
8513777), which ended in SIGNOFF PASS. The top is not routed: its figures
come from placement and a first clock tree at commit 8513777 (flow timing with
estimated parasitics, `make ci-top timing-repaired-top cts-top
timing-cts-top`), and its sign-off has not run.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +39.9 ps (func) | +21.7 ps placed, +103.3 ps repaired, -5.7 ps after the clock tree (`scan_en`, see Status) | tile-signoff-3; top flow at 8513777 |
| scan clock, setup, 300 ps | 10 ns | +50.9 ps (shift), +175.5 ps (capture) | -5.7 ps on `scan_en` into tile 3 | tile-signoff-3; top flow at 8513777 |
| hold at SS and FF, every mode, 8 ps | slack >= 0 | +28.9 ps SS, +11.6 ps FF | +0.3 ps at SS after the clock tree; FF not run | tile-signoff-3; top flow at 8513777 |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | early run in `make ci` |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | early run in `make ci` |
| 4x4 latency | at most 20 cycles | | 18 cycles | top bench `latency` run |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles (`lanes` 4) | | tile-signoff-3 (goals check) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 31.23 | top bench `workload` run |
| 4x4 streams (second review, S2) | one result every 8 cycles a tile | one every 4 cycles | 16 coefficients a cycle (output bound) | `small` runs of both benches |
| tile utilization (cells and taps over the L's rows) | 58% | 57.5% | | `make check-final-tile` on tile-signoff-3 |
| top channels | at most 12 um | | 9.342 um between tiles, 11.786 um in the notches | `make check-top` at 8513777 |
| SLVT | at most 35% of cells | 2.8% | 29.9% after the clock tree | `make cell-mix-tile`, `make cell-mix-top` |
| hold buffers | under 8% of cell area | 2.6% | 4.0% after the clock tree | `make cell-mix-tile`, `make cell-mix-top` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.30% at the workload's power (4.46 mW) | not run | tile-signoff-3 |
| shift IR drop | same shares | not run | not run | |
| cells | tile 52,000, top 32,000 (ceilings) | 20,909 | 8,784 of its own after synthesis | tile-signoff-3 (size check); top synthesis |
| flops and chains | 5,600 a level, 700 a chain | 3,988 in 8 chains of at most 499 | 2,359, own chains of at most 295 | `make dft-checks` |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking,
  modes, memories and the derivation of every main size and margin.
- `doc/rate_computation.rst`: the exact rate definition, bin by bin.
- `doc/interface.rst`: every port and register of both levels and the
  outcome of every request that can meet another.
- `doc/timing_budgets.rst`: the port and tile-boundary budgets.
- `doc/design_review.rst`: the review table, with the test or run that covers
  each finding.
- `runs/README.rst`: the table of layout runs, with a record of each run that
  decided something.

## Building

Everything is rebuilt from the committed files into `build/`:

| command | result |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): model tests, both testbenches with mutants, the tile through routing and timing views, the top through placement, the floorplan, placed-design and cell-mix checks with their failure cases, equivalence proofs of both placed netlists, early constraint runs of both placed levels, chain, flush and reset checks |
| `make synth-tile place-tile repair-tile` | tile synthesis, floorplan, placement and repair |
| `make final-tile views-tile abstract-tile` | tile clock tree, routing, GDS, Liberty per corner and LEF |
| `make synth-top place-top cts-top` | top synthesis, floorplan, placement and clock tree |
| `make dft-checks` | chain descriptions, chain flush and capture, four-state reset runs |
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
| `tests/` | model tests, directed vectors (`tests/cases/`), scan and reset benches |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | floorplan, scan and chain checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |

## Status

Closed:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, the second review's S1 to S6, and
  F1 to F4 for the narrowed floorplan).
- Reference model with its tests, directed vectors, and the full RTL of both
  levels with `LANES` = 4 from the trial synthesis.
- Both testbenches pass, with coverage and mutants above the bars on both
  levels.
- The tile: routed at 850 MHz in 86.562 x 125.01 um, SIGNOFF PASS in every
  mode at SS and FF (run `tile-signoff-3`).
- The top: placed on a 400 x 300 um die with a first clock tree.

Open (each also in `signoff/pending` where the sign-off command judges it):

- The top is not routed, so none of its layout, timing, DRC, LVS or IR
  checks has run, and no flat timing across the two levels has run.
- After the top's clock tree, `scan_en` into the group-3 tiles misses by
  5.7 ps (33 ps in an earlier run): its budget counts from the top's own
  registers on `scan_clk0`, not from the tiles' clock pins.
- Shift-mode IR drop has not run on either level.
- The tile's LEF is a rectangle with obstructions over the L, because the
  kit's technology LEF has no `OVERLAP` layer. The top's flow adds the L to
  run-time copies, and the top's floorplan check holds the SRAMs against the
  L. The sign-off command's macro and placement checks at the top have not
  run yet and may read the tile as its bounding box.
- Surviving mutants with no test: three change nothing at the ports (top 14,
  tile 22 and 97), one needs an SRAM model that can fail (top 101, the BIST
  fail-mask capture), and one only shortens the idle wait before the BIST
  grant (top 104). The top's BIST failure path is therefore untested.
- The router leaves 1,024 markers of its own at the tile's read pins, where
  it takes the die's notch for an obstruction. Sign-off's routing check finds
  none there.
