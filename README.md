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
Release 1.3 used them: `ERROR` is write-1-to-clear and `ID` reads version 2,
made as a metal-only ECO on release 1.2's top.

![Final top on its 400 x 350 um die: eight L-shaped tiles with their SRAM pairs in the notches, the spine between the rows and M7 over the tiles](runs/top-final.png)

**Sign-off status.** The tile (`cre_tile`) is signed off (SIGNOFF PASS). The
release top is the ECO'd top of release 1.3 (`cre_top_eco`). It passes every
check of its sign-off run, DRC and LVS included, except the macro check,
which reads the L-shaped tile as its bounding box and counts each SRAM in
its notch as an overlap. That item is a limit of the sign-off command, so
the top's verdict is SIGNOFF OPEN with this one 'tool:' row in
`signoff/pending`, and the top is not signed off. Release 1.2's top, which
the ECO starts from, gives the same verdict. Every project check passes on
the ECO'd layout.

## Targets and results

Every figure below comes from the release run of release 1.3
(`runs/release-1.3.rst`): `make signoff` from a clean checkout of commit
513bae6 with an empty build folder. It built both levels to GDS, ran the
sign-off command on the tile (tile-signoff-9), built the ECO'd top from
release 1.2's top, ran the sign-off command on the ECO'd top
(top-eco-signoff-1) beside the project's own checks on the ECO'd layout,
and then on release 1.2's top (top-signoff-5) beside the report of every
new net of the ECO and the hand-off views from the ECO'd top. The top column is the
ECO'd top's. The block figures count the top's own cells and the cells of
all eight tiles.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV, 35 ps | 1176 ps, slack >= 0 | +27.2 ps | +24.7 ps | tile-signoff-9, top-eco-signoff-1 |
| scan clock, setup, 300 ps | 10 ns | +55.8 ps shift, +162.6 ps capture | +142.2 ps shift, met in capture | tile-signoff-9, top-eco-signoff-1 |
| hold at SS, TT and FF, every mode, 8 ps | slack >= 0 | +11.1 ps (FF) | +4.7 ps (FF, every mode) | tile-signoff-9, top-eco-signoff-1 |
| flat timing across both levels, every mode, SS and FF | slack >= 0 | | passes; func at SS: setup +19.1 ps; hold at FF +6.1 ps | `make flat-timing`, release run |
| tile registers against the top's, each clock pin | within 30 ps | | within it at SS and FF (largest +20.8 ps) | `make tile-clock-pins`, release run |
| level, context and rate port delays | 530, 640, 590 ps | | in the SDC; sign-off's sdc check passes | top-eco-signoff-1 |
| register port delay | 4 ns both ways | | in the SDC; sdc check passes | top-eco-signoff-1 |
| 4x4 latency | at most 20 cycles | | 18 cycles | top-eco-signoff-1 (bench) |
| dense 32x32 TU, scaled to four lanes | at most 280 cycles | 255.9 cycles | | tile-signoff-9 (goals) |
| sustained 4x4 TUs | one result every 8 cycles a tile | one every 4 cycles | | tile-signoff-9 (goals) |
| coefficients a cycle, scaled to four lanes | at least 29 | | 32.67 | top-eco-signoff-1 (goals) |
| die area | tile 10,822 um2, top 140,000 um2 | 10,821.1 um2 | 140,000 um2 | goals of both runs |
| metal-only ECO | no cell added, removed, moved or resized | | none; 117 nets routed again, M1 to M7 and V1 to V6 changed | top-eco-signoff-1 (frozen, goals) |
| tile utilization (cells, spares and taps over the L's rows) | 58% | 57.5% | | `make check-final-tile` |
| top channels | at most 12 um | | 9.774 um between tiles, 11.786 um in the notches | `make check-final-top` |
| spare cells | tile at least 0.5% of its cell area, top about 2%; a cluster within 35 um of every register | 18.1 um2 (0.51%), farthest register 28.9 um | 66.3 um2 (2.6%), 47 of 512 cells used, farthest register 32.4 um | `make spares-tile spares-top` |
| SLVT | at most 35% of cells | 2.6% | top's own cells 5.3%, block 2.9% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| hold buffers | under 8% of cell area, spares left out | 2.5% | 7.4% of the top's own cell area; block 2.9% | `make cell-mix-tile cell-mix-top cell-mix-block` |
| static IR drop at 1.25 x full load | 3% per rail, shared 0.5% tile and 1.9% top | 0.33% at 4.50 mW | VDD 0.81%, VSS 0.72% at 91.4 mW (SRAMs at their typical view, an estimate) | tile-signoff-9, top-eco-signoff-1 |
| shift IR drop | same shares | 0.048% mean, 0.324% after its edge | 0.171% VDD, 0.143% VSS mean (measured); 1.451% after group 0's edge (computed) | `make ir-shift-tile ir-shift-top` on the ECO'd top, release run; `runs/shift-ir.rst` |
| DRC | no class of error beyond a stock block's | 0 | 0 markers of the judged rules on 280 of 1,400 windows | tile-signoff-9, top-eco-signoff-1 |
| cells | tile 52,000, top 32,000 (ceilings) | 20,909 after synthesis | 10,731 of its own after synthesis of the patched RTL | size checks of both runs |
| flops and chains | 5,600 a level, 700 a chain | 3,988 in 8 chains of at most 499, and 20 spare flops | 9 spare flops put to use and stitched, own chains of at most 382, and 55 spare flops left; all 72 chains flushed and captured on the final netlists | `make dft-checks`, release run |
| coverage, lines and branches | 90% | 99.67%, 99.13% | 99.81%, 99.53% (one unreachable state code left out) | tile-signoff-9, top-eco-signoff-1 |
| mutants caught, all and control | 85%, 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | tile-signoff-9, top-eco-signoff-1 |
| lanes | 3 or 4 | 4 | | trial synthesis |

## Release 1.3

Release 1.3 is commit 513bae6. Its release run is recorded in
`runs/release-1.3.rst` with the time that each part took, and its figures
are in `runs/signoff.csv`. Releases are named by their commits, and the
repository holds no tags. Release 1.2 is commit efe20ec
(`runs/release-1.2.rst`), release 1.1 commit aff72a6 and release 1.0 commit
4503d57.

Release 1.3 changes the register map and nothing else at the ports:

| register | release 1.2 | release 1.3 |
|---|---|---|
| `ID` (0x00) | bits 7:0 read 1 | bits 7:0 read 2 |
| `ERROR` (0x03) | read only; cleared by a core reset | read, and write 1 to clear each flag (bits 4:0); a core reset still clears every flag |

Software clears a flag by writing 1 to its bit of `ERROR`. A read taken at
the third `reg_clk` edge after the write's acknowledge, or later, shows it
cleared. An error event of the same flag in the cycle of the clear wins, and
neither reset replays a clear (interface note, section "Clearing ERROR").

The change is a metal-only ECO on the spare cells of release 1.2's top
(specification, section "ECO: ERROR write-1-to-clear"; record "ERROR clear
as a metal-only ECO"). Release 1.2's RTL, scripts and flow are unchanged,
and the release run built a top whose `final.def` equals that of a build
of release 1.2's commit byte for byte (the checksums are in
`runs/release-1.3.rst`). The RTL and bench changes are patches in `eco/`, which make
applies to copies of the sources; the change file `eco/error_clear.txt` is
written by `scripts/eco_changes.py` from the release top's final netlist and
layout. It uses 47 spare cells, puts nine spare flops on the scan chains and
moves six of them to the register clock, and routes 117 nets again on M1 to
M7. The tile is release 1.2's.

`make handoff-eco` builds what chip integration receives into
`build/handoff/`: GDS (the ECO'd top with the tiles merged), LEF abstracts,
Liberty at SS, TT and FF, final netlists, SPEF, the stand-alone SDC of every
mode and corner, the chain descriptions, and a manifest that names each
view, the commit, the ECO's change file and the make target that made it,
and which figures are estimates because the SRAM has a typical view only.
The shift-mode IR report is `runs/shift-ir.rst`, made by `make ir-shift-tile
ir-shift-top`.

## Status in detail

Closed:

- Specification, interface, rate definition, timing budgets, integration
  notes and the review table (R1 to R14, S1 to S6, F1 to F4, T1 to T8, C1
  to C4, K1 to K13, L1 to L4, and for release 1.3 E1 to E3, M1 to M3, B1
  and P1 to P5).
- Function: the tile choice by groups left, the BIST start gated on the
  register domain's reset, the status read while BIST is busy and the BIST
  run length are specified and tested (review C1 to C4); the RTL changed
  after the freeze for the first three, each for a failing bench case
  (specification, section "RTL freeze"; last RTL commit c205ec0). The ERROR
  clear of release 1.3 is a patch on that RTL (`eco/error_clear_rtl.patch`),
  reviewed before it was made (review E1 to E3) and tested by the top bench
  (`eco/error_clear_tb.patch`): each flag alone, writes that clear nothing,
  the clear against an event of the same flag swept over the core edges,
  back-to-back clears with the bus changing at once, both resets in the
  middle of a clear and in its first cycle, an access right after each
  reset, a read at the stated latency, `ID`, and BIST and traffic through
  clears.
- The tile: SIGNOFF PASS in every mode at SS, TT and FF.
- The ECO'd top: every check of its sign-off run passes but the macro
  check's overlap item (slack, electrical, frozen, goals, DRC, LVS,
  equivalence with the patched RTL's synthesis, RTL, crossings with the
  clear's two entries, gate-level simulation, mutants, power and IR among
  them), and so do flat timing across both levels, the tile clock-pin
  check, the spare, hold-cell and SLVT checks, the chain, flush, capture and
  four-state reset checks with the stitched spares, and every other project
  check. Every new net keeps at least 19 ps of hold and 574 ps of setup on
  sign-off's parasitics (`make eco-paths`).
- Release 1.2's findings carried into release 1.3 (review P1 to P5): the
  top's VDD drop under tile 0 is traced to packed write-bus drivers between
  two M5 straps (`runs/top-drop-trace.rst`), used spare flops are scanned,
  the change file comes from a committed script, and the new nets' hold is
  judged on sign-off's extraction.
- Hand-off views from the ECO'd top, stand-alone SDC with their comparison,
  chain descriptions and the shift-mode IR report, all built by make.

Open:

- Sign-off's macro check reads the L-shaped tile as its bounding box and
  counts the 16 SRAMs in the notches as overlaps (`cre_top:macros` and
  `cre_top_eco:macros`, the rows in `signoff/pending`, 'tool:' rows with
  their evidence in `runs/top-macros.rst`; tried again in this release).
  `make check-final-top` stands in for it: it holds every SRAM against the
  L, and passes on both tops. The top is therefore SIGNOFF OPEN, not PASS.
- The top's margins (review L4, record "Margins at the top"): hold +4.7 ps,
  set at FF by a scan path of the write bus, as in release 1.2; setup
  +24.7 ps against +26.1 ps in release 1.2, the level input's path, which
  lost 1.4 ps when six spare flops left the `core_clk` leaves and moved the
  mean register arrival that the port budgets count from. Flat setup at SS
  is +19.1 ps (release 1.2: +20.7 ps), flat hold at FF +6.1 ps. The slew of
  the ECO's `reg_wdata[1]` detour is 316.2 ps against 320 ps at SS.
- The top's VDD drop peaks under tile 0 at the spot that review P1 traced;
  its fix, a second M5 strap a rail in the spine's edge bands, needs new base
  layers and waits for a later release.
- The top's spares are 2.6% of its own cell area where about 2% was asked:
  the 35 um rule added clusters along the register port's thin row of cells
  on the north edge.
- The tile's setup slack fell from +39.9 to +27.2 ps with the spares in its
  placement in release 1.2. It is not one of the margins that the review
  named.
- In shift, the drop in the 1.2 ns after each group's edge is computed from
  the per-instance power, not measured by the sign-off command, which can't
  take tiles at different powers (`runs/shift-ir.rst`). The SRAM clocks
  run on every cycle in function, so an idle block still draws most of the
  SRAMs' power (`runs/top-power.rst`).
- The metal-only stage's fallback for a detailed routing that stops on
  untouched nets (DRT-1231) is untested (review P3). Whether a clear taken
  in the very cycle in which the register reset is first sampled acts at
  that first take is not observable from the bench; the interface note
  allows either.
- Found by the ECO's bench and left (review B1): the first access after a
  register reset reads every `ERROR` flag as 0, as in release 1.2.
- Surviving mutants: tile 22 and 97, and top 15 and 109 (17 and 109 on the
  ECO'd top, the same two mutations). Each changes a
  register that no legal input sequence lets reach a port, so no bench case
  can kill it (`runs/mutant-survivors.rst`). Mutant 15 stays hidden only
  because the tiles leave reset two cycles before the top's arbiter, which
  no bench case checks directly. CI runs the ECO'd top's lock, design and
  bench items but not its mutants, for the 20-minute aim.
- Weaknesses found and left: the tile order by groups left lags the port by
  about four cycles and the tile's reads by two; the reset-order gate's
  stuck-at mutant is caught only by one bench case with about 11 ns of
  margin; each stand-alone output delay reproduces its port's worst path, and
  another path to the same port can differ by its share of the clock tree;
  the hand-off SPEF files of all three corners are the flow's one extraction,
  without via resistance; the hand-off manifest names `make final-top` as
  the maker of the ECO'd top's GDS, netlist and SPEF, which `make eco-top`
  made, though its text names the ECO and the database; the top's DRC ran on the sign-off command's draw
  of 280 of 1,400 windows.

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
| `make signoff` | both levels from the committed files to GDS (the top with its ECO rounds), the sign-off command on the tile and on the top, the project's own checks on both layouts, the SRAM clock count on the top's power activity, the idle power of both levels, the metal-only trial with its failure cases and path report, and the hand-off views |
| `make handoff` | the hand-off views of the tile and the top into `build/handoff/` |
| `make idle-power` | the power of an idle tile and an idle block in a window of a bench run, by the sign-off command's power check |
| `make gating-activity gating-activity-fault gating-count` | the clock-gating checks on every bench run, their failure cases, and the SRAM clock count in the sign-off run's activity |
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
| `tests/` | model tests, directed vectors (`tests/cases/`), scan, reset, BIST, clock-gating and idle-window benches |
| `constraints/` | SDC by level and mode |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `flow/` | floorplan, power grid, scan, spare cell, placement, clock tree, routing, ECO and hand-off scripts |
| `eco/` | change files for metal-only fixes (the trial) |
| `scripts/` | floorplan, scan, spare, cell-mix, flat timing, clock, shift-power and hand-off checks and helpers |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `runs/` | run table, run records and layout pictures |
