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
Release 1.4 stops the clocks of what has no work: each SRAM clocks only for
an access, the level-input and write-bus copies load only a valid beat, and
each tile's logic runs only while the tile holds a TU. Release 1.5 lets scan
observe those gates' enables, builds each clock select from kit cells so
that each clock enters one pin, and returns the top's repaired SLVT cells to
RVT. Release 1.6 keeps the BIST result readable through a core reset that
follows a run and through a register reset in the drain of the next start.
`ERROR` is write-1-to-clear and `ID` reads version 2.

![Release 1.6's final top on its 400 x 350 um die: eight L-shaped tiles with their SRAM pairs in the notches, the spine between the rows and M7 over the tiles](runs/top-final.png)

**Sign-off status.** The tile (`cre_tile`) is signed off (SIGNOFF PASS). The
top passes every check of its sign-off run, DRC and LVS included, except the
macro check, which reads the L-shaped tile as its bounding box and counts
each SRAM in its notch as an overlap. That item is a limit of the sign-off
command, so the top's verdict is SIGNOFF OPEN with this one 'tool:' row in
`signoff/pending`, and the top is not signed off. Every one of the
project's own checks passes in release 1.6's release run, which ended with
exit 0.

## Targets and results

Every figure below comes from the release run of release 1.6
(`runs/release-1.6.rst`): `make signoff` from a clean checkout of commit
4c280d6 with an empty build folder. It built both levels to GDS, ran the
sign-off command on the tile (tile-signoff-13) and on the top
(top-signoff-9) beside the project's own checks, and then the SRAM clock
count, the idle power, the metal-only trial and the hand-off views. The
block figures count the top's own cells and the cells of all eight tiles.
Power and drop figures of the top and the block rest on the SRAM's
typical-only view and are estimates.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +37.6 ps | +13.0 ps | tile-signoff-13, top-signoff-9 |
| scan clock, setup, 300 ps | 10 ns | +55.4 ps shift, +175.0 ps capture | +40.5 ps shift, met in capture | tile-signoff-13, top-signoff-9 |
| hold at SS, TT and FF, every mode, 8 ps | slack >= 0 | +9.9 ps (FF) | +5.0 ps (FF, capture; +7.4 ps in func) | tile-signoff-13, top-signoff-9 |
| flat timing across both levels, every mode, SS and FF | slack >= 0 | | passes; func at SS: setup +12.0 ps, hold +22.6 ps; hold at FF +8.0 ps in every mode | `make flat-timing`, release run |
| tile registers against the top's, each clock pin | within 30 ps | | within it at SS and FF (largest +22.7 ps) | `make tile-clock-pins`, release run |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | top-signoff-9 |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | top-signoff-9 |
| 4x4 latency | at most 20 cycles | | 18 cycles | top-signoff-9 (bench) |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles | | tile-signoff-13 (goals) |
| sustained 4x4 TUs | one result every 8 cycles a tile | one every 4 cycles | | tile-signoff-13 (goals) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 32.67 | top-signoff-9 (goals) |
| die area | tile 10,822 um2, top 140,000 um2 | 10,821.1 um2 | 140,000 um2 | goals of both runs |
| power at full load, each SRAM at its Liberty power (own goal) | at most 70 mW | 4.658 mW | 63.63 mW for the block | top-signoff-9 (goals) |
| idle power, block (own goal) | at most 20.6 mW | 0.690 mW | 10.38 mW for the block | `make idle-power`, release run |
| tile utilization (cells, spares and taps over the L's rows) | 58% | 57.8% | | `make check-final-tile` |
| top channels | at most 12 um | | 9.774 um between tiles, 11.786 um in the notches | `make check-final-top` |
| spare cells | tile at least 0.5% of its cell area, top about 2%; a cluster within 35 um of every register | 18.1 um2 (0.51%), farthest register 26.7 um | 93.2 um2 (3.57%, 45 clusters), farthest register 30.6 um | `make spares-tile spares-top` |
| SLVT | at most 35% of cells | 2.2% | top's own cells 0.1%, block 2.0% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| hold buffers | under 8% of cell area, spares left out | 2.3% | 6.3% of the top's own cell area; block 2.6% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.317% at 4.66 mW | 0.618% with each SRAM at 3 mW over its Liberty power | tile-signoff-13, top-signoff-9 |
| shift IR drop | same shares | 0.056% mean, 0.351% after its edge | 0.150% VDD, 0.111% VSS mean (measured); 0.876% after group 0's edge (computed) | `make ir-shift-tile ir-shift-top`, release run |
| DRC | no class of error beyond a stock block's | 0 | 0 markers of the judged rules | tile-signoff-13, top-signoff-9 |
| cells | tile 52,000, top 32,000 (ceilings) | 20,945 after synthesis | 10,746 of its own after synthesis | size checks of both runs |
| flops and chains | 5,600 a level, 700 a chain | 3,994 in 8 chains of at most 500, and 20 spare flops | own chains of at most 377, and 84 spare flops; all 72 chains flushed and captured on the final netlists | `make dft-checks`, release run |
| new clock gates' enables seen by scan | every planted stuck-at fault | tile gate: 2 of 2 | beat and bus gates: 12 of 12 | `make scan-capture-gates-tile scan-capture-gates-top`, release run |
| coverage, lines and branches | 90% | 99.67%, 99.13% | 99.81%, 99.53% (one unreachable state code left out) | tile-signoff-13, top-signoff-9 |
| mutants caught, all and control | 85%, 70% | 28 of 30, 18 of 20 | 29 of 30, 19 of 20 | tile-signoff-13, top-signoff-9 |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Release 1.6

Release 1.6 is commit 4c280d6. Its release run is recorded in
`runs/release-1.6.rst`, and its figures are in `runs/signoff.csv`. Nothing
at the ports changes, nor the register map, the function, the latency, the
BIST cycle counts, the clocks and modes, the tile or any limit of the
specification.

- `mbist` keeps the failing mask through a core reset and changes it only
  while `done` is low, so the register domain's copy is always the run's
  mask (review V1), and `done` falls in the cycle after a grant, so a
  register reset in the drain leaves the last result readable (review V2).
  `make bist-status` covers both, and `make bist-status-fault` shows the
  bench failing on the RTL before the mend (record "BIST status across
  resets").
- The top was laid out again. The clock-tree stage takes each SRAM gate's
  old leaf once, and the ECO rounds hold the register port's outputs 25 ps
  past the top's mean in the scan clock, which flat timing asks for.
- The files of release 1.3's ECO and release 1.4's trial change file are
  back in `eco/release-1.3` and `eco/release-1.4`, outside make and CI. They
  run at commits 513bae6 and af7c585 (`eco/README.rst`).

## Release 1.5

Release 1.5 is commit 25036a4. Its release run is recorded in
`runs/release-1.5.rst` with the time that each part took and a table
against release 1.4, and its figures are in `runs/signoff.csv`. Nothing at
the ports changes, nor the register map, the function, the latency, the
clocks and modes, or any limit of the specification.

- The top's hold cells fell from 10.3% to 5.3% of its cell area at their
  cause (record "Hold cells and thin margins of release 1.4"). Synthesis had
  made each clock select an `OA222` that took each clock on two pins of
  different delay, and every port's hold budget paid the difference; the
  `clock_mux` wrapper now builds the select from an inverter and an `AO22`
  of the kit. The group's nonzero flag comes from the level input's copy
  register, so the port's path no longer shares its hold cells (review H5).
- The tile fills 57.8% of the L's rows: its hold repair after global
  routing pads only ends that miss the margin (review H2).
- The tile, beat and write-bus gates take their test enable from
  `scan_en`, so scan observes their enables (review G2); `make
  scan-capture-gates-tile scan-capture-gates-top` plants a stuck-at-0 and a
  stuck-at-1 on each gate's enable and sees each at a chain output. The
  top's flow constraints time `scan_en` into every stagger group at the
  entry to capture (review H4).
- A stage on the routed top returns SLVT cells to RVT or LVT where the
  slack allows: the top's SLVT share is 0.3% (18.5% in release 1.4), and
  its own leakage fell from 0.102 to 0.008 mW at full load.
- Margins: the top's ECO rounds aim at 15 ps of setup and 8 ps of hold, and
  the top's hold is +5.2 ps at worst (release 1.4: +4.0 ps). The top's
  spare clusters stand within 25 um of every register, so that the clock
  tree's moves stay inside the 35 um rule.
- The metal-only trial chooses its net by function on every run, and the
  metal-only stage stops with the names of the nets if detailed routing
  stops on nets it did not touch (review P3).

## Release 1.4

Release 1.4 is commit af7c585. Its release run is recorded in
`runs/release-1.4.rst` with the time that each part took and a table
against release 1.3, and its figures are in `runs/signoff.csv`. Nothing at
the ports changes, nor the register map, the function, the clocks and modes,
or any limit of the specification.

- Clock gating (specification, section "Clock gating"; reviewed before the
  RTL, review G1 to G7, and G8 and G9 from its first runs). The SRAM gates
  pass only the edges with an access. The level-input beat copy and each
  write-bus copy load through a gate of their own. Each tile keeps the
  registers that sample its pins on the free clock and runs the rest behind
  a gate that opens from the edge after a post until the edge after its
  result is taken. In shift and capture every new gate was open (release
  1.5 has them follow their enables in capture).
- The power at full load, each SRAM at its Liberty power, fell from 91.43
  to 64.59 mW, nearly all of it in the SRAMs. An idle block draws 10.25
  mW against 61.91 mW in release 1.3, measured the same way on both
  releases' layouts (`runs/idle-power-1.3.rst`).
- Full load now counts each SRAM at 3 mW, as the requirements define it:
  the functional sign-off run adds 3 mW to each SRAM's Liberty figure
  (`power.macro_mw`), and the goal on the block's power subtracts the 48 mW
  again. Releases 1.2 and 1.3 counted each SRAM at its Liberty's 2.44 mW,
  so their drop figures are low by that difference. The shift runs add
  nothing.
- The drop under tile 0 (review P1) is cured by a second M5 strap per rail
  in the top's core grid: in group 0's shift window from 1.451% to 0.888%,
  and in function from 0.814% to 0.613% with the larger SRAM figure.
- `ERROR` write-1-to-clear, release 1.3's metal-only ECO, is part of the
  RTL. The crossing entries name the clear's registers, and the spare cells
  are all spares again.

### Rebuilding a release

Releases are named by their commits, and the repository holds no tags. Each
is rebuilt by `make signoff` in a clean checkout of its commit, with the
specification's locked limits beside the checkout as the lock check asks:

| release | commit | what `make signoff` builds there | record |
|---|---|---|---|
| 1.6 | 4c280d6 | both levels (the top with the BIST status mend), both sign-off runs, the project's checks, the idle power, the metal-only trial and the hand-off views | `runs/release-1.6.rst` |
| 1.5 | 25036a4 | both levels, both sign-off runs, the project's checks (the gates' capture check among them), the idle power, the metal-only trial and the hand-off views | `runs/release-1.5.rst` |
| 1.4 | af7c585 | both levels with clock gating, both sign-off runs, the project's checks, the idle power, the metal-only trial and the hand-off views | `runs/release-1.4.rst` |
| 1.3 | 513bae6 | release 1.2's levels, then the ERROR clear as a metal-only ECO on its top, the ECO'd top's sign-off and checks, and the hand-off views from it | `runs/release-1.3.rst` |
| 1.2 | efe20ec | both levels and their sign-off runs | `runs/release-1.2.rst` |
| 1.1 | aff72a6 | both levels and their sign-off runs | `runs/release-1.1.rst` |
| 1.0 | 4503d57 | both levels and their sign-off runs | `runs/release-1.0.rst` |

`make handoff` builds what chip integration receives into `build/handoff/`:
GDS (the top with the tiles merged), LEF abstracts, Liberty at SS, TT and
FF, final netlists, SPEF, the stand-alone SDC of every mode and corner, the
chain descriptions, and a manifest that names each view, the commit and the
make target that made it, and which figures are estimates because the SRAM
has a typical view only. The shift-mode IR report is `runs/shift-ir.rst`,
made by `make ir-shift-tile ir-shift-top`.

## Status in detail

Closed:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, S1 to S6, F1 to F4, T1 to T8, C1
  to C4, K1 to K13, L1 to L4, E1 to E3, M1 to M3, B1, P1 to P5, for
  release 1.4 G1 to G9, for release 1.5 H1 to H5, and for release 1.6 V1
  and V2).
- The BIST result through resets (review V1, V2): a core reset after a
  failing run and a register reset swept across the grant of the next
  start, on the RTL (`make bist-status`), with the failure case on the RTL
  before the mend.
- Function: the tile choice by groups left, the BIST start gated on the
  register domain's reset, the status read while BIST is busy and the BIST
  run length are specified and tested (review C1 to C4). `ERROR`
  write-1-to-clear is in the RTL and tested by the locked top bench: each
  flag alone, writes that clear nothing, the clear against an event of the
  same flag, both resets in the middle of a clear and in its first cycle,
  and BIST and traffic through clears.
- Clock gating: the plan was reviewed before the RTL (G1 to G7), and its
  first bench runs found two more faults, fixed (G8, a stale grant after a
  core reset that hung a tile; G9). Both locked benches pass on the RTL and
  on the netlists. `make gating-activity` checks on every run of both
  benches that each SRAM clock rises exactly at the edges with `ce_in` high
  and that no tile's gated clock rises while the tile is idle by its own
  pins; `make gating-count` checks the SRAM clocks in the sign-off run's
  netlist activity; the four-state runs check that every gate enable is
  known after each reset; `make scan-capture-gates-tile
  scan-capture-gates-top` shows scan observing each new gate's enable. Each
  is seen to fail on a bad input.
- The tile: SIGNOFF PASS in every mode at SS, TT and FF.
- The top: every check of its sign-off run passes but the macro check's
  overlap item, and so do flat timing across both levels, the tile
  clock-pin check, the chain, flush, capture, four-state and BIST checks on
  the final netlists, the shift-mode drop, the SRAM clock count and the idle
  power.
- Release 1.4's misses are closed at their causes: the top's hold cells
  (5.3% of its cell area in release 1.5, 6.3% in release 1.6) and the
  tile's utilization (57.8%).
- The drop under tile 0 (review P1): the second M5 strap per rail took
  group 0's window from 1.451% to 0.888% at that spot in release 1.4
  (0.876% in release 1.6, under the 1.9% share).
- The metal-only stage and its trial stay in the flow for the next ECO: the
  trial's change runs on a scratch copy of the final top with its own
  sign-off items (frozen, equivalence, routing, parasitics), its two failure
  cases and the new-path report, in `make signoff`. CI runs the path
  report's failure case; the trial itself needs a routed top.
- Hand-off views, stand-alone SDC with their comparison, chain descriptions
  and the shift-mode IR report, all built by make.

Open:

- Sign-off's macro check reads the L-shaped tile as its bounding box and
  counts the 16 SRAMs in the notches as overlaps (`cre_top:macros`, the row
  in `signoff/pending`, a 'tool:' row with its evidence in
  `runs/top-macros.rst`; tried again in this release). `make
  check-final-top` stands in for it: it holds every SRAM against the L, and
  passes. The top is therefore SIGNOFF OPEN, not PASS.
- Margins: the top's hold is +5.0 ps at FF in capture and its setup +13.0
  ps (release 1.5: +29.2 ps), and its hold cells rose from 5.3% to 6.3% of
  its cell area on the new layout; neither change was traced.
- The top's spare cells are 3.57% of its cell area, above the specification's
  "about 2%", because its clusters now stand within 25 um of every register.
- At full load the logic without the SRAMs draws 53.35 mW (release 1.4:
  54.35 mW, release 1.3: 52.38 mW), and a tile idles at 0.690 mW against
  0.645 mW in release 1.4, which was not traced further.
- Surviving mutants: tile 10 (the tile gate's enable held at 1, which changes
  no output; `make gating-activity-fault` catches that change), 22, 97 and
  108, and top 17 and 109 (110 in release 1.5), the same mutations as before
  (`runs/mutant-survivors.rst`). 108 needs a `res_taken` with no result
  pending, which the protocol forbids; such a pulse would count down the
  tile gate's hold and could stop a tile that is reading a TU, a weakness
  against a protocol fault outside the block.
- The BIST status bench runs on the RTL only, not on the netlists.
- The metal-only stage's stop on DRT-1231 was checked with a mocked router
  failure only (review P3).
- Found by the ECO's bench and kept by the locked bench (review B1): the
  first access after a register reset reads every `ERROR` flag as 0.
- In shift, the drop in the 1.2 ns after each group's edge is computed from
  the per-instance power, not measured by the sign-off command, which can't
  take tiles at different powers (`runs/shift-ir.rst`). Idle power was
  measured in one window of one bench run, with tile 0's figure for each
  tile.
- Weaknesses found and left: the tile order by groups left lags the port by
  about four cycles and the tile's reads by two; each stand-alone output
  delay reproduces its port's worst path, and another path to the same port
  can differ by its share of the clock tree; the hand-off SPEF files of all
  three corners are the flow's one extraction, without via resistance; the
  top's DRC ran on the sign-off command's draw of 280 of 1,400 windows.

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
| `make ci` | the test command (`.ci/run` calls it with `-j 3`): model tests; both testbenches with coverage and mutants; the tile through routing, timing views and abstract; the top through placement; the floorplan, placed-design, cell-mix and spare checks with their failure cases; equivalence proofs of both placed netlists; early constraint runs of both placed levels; chain, flush, gate-capture and four-state checks. It runs in three lanes side by side on 15 cores |
| `make signoff` | both levels from the committed files to GDS (the top with its ECO rounds), the sign-off command on the tile and on the top, the project's own checks on both layouts, the SRAM clock count on the top's power activity, the idle power of both levels, the metal-only trial with its failure cases and path report, and the hand-off views |
| `make handoff` | the hand-off views of the tile and the top into `build/handoff/` |
| `make idle-power` | the power of an idle tile and an idle block in a window of a bench run, by the sign-off command's power check |
| `make gating-activity gating-activity-fault gating-count` | the clock-gating checks on every bench run, their failure cases, and the SRAM clock count in the sign-off run's activity |
| `make final-tile views-tile abstract-tile` | tile to GDS, Liberty per corner and LEF |
| `make final-top` | top synthesis, floorplan, placement with spares, clock tree, routing, ECO rounds and GDS |
| `make spares-tile spares-top` | every spare cell with its place and ties, and the distance from every register to its nearest cluster |
| `make metal-eco-trial metal-eco-trial-fault` | the metal-only ECO of `eco/spare_buffer_trial.txt`, on a net chosen by function, on a scratch copy of the final top, its sign-off run, and its two failure cases |
| `make flat-timing tile-clock-pins` | flat timing of both levels in every mode at SS and FF, and the clocks at the tile boundary |
| `make dft-checks` | chain descriptions, chain flush and capture on the final netlists, the new clock gates' enables seen in capture, four-state reset runs in both release orders, BIST on the final netlists, and the BIST status across resets on the RTL with its failure case |
| `make hold-trace-top` | the top's hold cells by the input port in their fan-in, on the final top with sign-off's extraction at FF |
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
| `tests/` | model tests, directed vectors (`tests/cases/`), scan, reset, BIST, clock-gating and idle-window benches |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `flow/` | floorplan, power grid, scan, spare cell, placement, clock tree, routing, ECO and hand-off scripts |
| `eco/` | change files for metal-only fixes (the trial), and the files of earlier ECOs that run only at their commits |
| `scripts/` | floorplan, scan, spare, cell-mix, flat timing, clock, shift-power and hand-off checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
