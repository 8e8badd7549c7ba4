Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second review of the plan added cases S1 to S6.
When the trial synthesis narrowed the tile and the die, the change was
reviewed the same way (F1 to F4), and so was the top's floorplan after its
first routing (T1 to T8). Work on the function after the RTL freeze added C1
to C4, each from a top-bench case that failed, and the closure of the top's
layout added K1 to K13, each from a failing check or run. The review of
release 1.1 added L1 to L4. Release 1.3's ECO, which makes ``ERROR``
write-1-to-clear, added E1 to E3 from a review of its plan, M1 to M3 from the
failing runs of its metal-only change, B1 from its bench, and P1 to P5, the
findings of release 1.2 that it carried. Release 1.4's clock-gating plan was
reviewed from the requirements and the specification alone before its RTL
(G1 to G7), and its RTL's first bench runs and gating checks added G8 and
G9. Release 1.5's changes (the new gates' test enable, the clock select
from kit cells, the tile's hold repair and the threshold recovery at the
top) were reviewed the same way (H1 to H4), and its first sign-off of the
top's timing added H5. Two faults of the BIST result's path to
``BIST_STATUS``, each with its failing case, added V1 and V2. The rows of release 1.3's ECO (E1 to E3, M1 to M3, P2 to P5) name that
ECO's stage, change-file script and checks, which are in release 1.3's
commit (513bae6) and left the head when the clear moved into the RTL.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Runs are named as ``level:run`` (for example ``top:contexts`` is the top
testbench's ``+test=contexts`` run).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bank 1 load starts in cycle 0 and a 4x4 TU on bank 1 is accepted in
       cycle 2. It reaches its lanes while only part of the bank is new. If
       the load waits for such TUs instead, later TUs keep the bank busy and
       the load starves.
     - high
     - Loading, loaded-since-reset and in-use (with this cycle's accepts) per
       bank. Beat 0 holds new TUs of its bank at the inputs, the load waits
       only for TUs already accepted, then runs to beat 12 unstalled.
     - ``top:contexts`` (TUs before, during and after a load on both inputs,
       in the cycle of beat 0, and the first TU after a core reset)
   * - R2
     - Eight all-zero 8x8 TUs get empty masks. Without a last group nothing
       is read or released and no result comes back, so the row's buffers
       fill and ``lvlN_ready`` stays low.
     - high
     - An empty mask is released at accept and answered with rate 0 and the
       tag.
     - ``top:zero``, ``tile:zero``, ``tile:random``, case set ``zero``
   * - R3
     - 8x8 luma, diagonal, one level 1 at (4, 0). Group 0 has no coded flag
       and codes 16 significance flags. The plan costed a flag and no
       significance bins.
     - medium
     - Group 0, when not the last group, always costs its 16 significance
       flags, with no SRAM read when its mask bit is clear.
     - case set ``sparse`` in ``tile:cases`` and ``top:cases``; model test
   * - R4
     - A 32x32 TU goes to tile 0 and three 4x4 TUs to tiles 1 to 3. The next
       4x4 TU goes round robin to tile 0's free buffer and waits about 270
       cycles.
     - medium
     - An idle tile first, else the tile with a free buffer and the fewest
       groups left.
     - ``top:latency`` (4x4 latency measured behind a 32x32 TU)
   * - R5
     - With registered tile ports, a valid/ready result is still valid the
       cycle after it was taken, and the arbiter takes it again.
     - medium
     - Posts are one-cycle pulses under buffer credits. Results are freed by
       a one-cycle ``res_taken`` pulse, and the arbiter grants a tile again
       only after it has seen its ``res_valid`` low (see S5).
     - ``top:stalls`` (every tag exactly once under long and short
       ``rate_ready`` stalls), ``tile:stalls`` (``res_taken`` side)
   * - R6
     - 4x4 latency is 14 + ceil(16/LANES), 22 cycles at two lanes. With beats
       aligned to groups, three lanes take 398 cycles a 32x32 TU and five
       gain nothing.
     - medium
     - Beats may span groups, and ``LANES`` is 3 or 4 (see S6). The goals are
       stated at four lanes and scaled by the bench's ``lanes`` figure.
     - ``tile:workload``, ``top:workload``, ``top:latency`` figures against
       the locked goals
   * - R7
     - BIST started while tile 0 drains buffer A and the dispatcher fills B:
       reads return march data and writes are lost. A core reset mid-BIST
       leaves the SRAMs selected for ``mbist``.
     - medium
     - A start drains the ports at TU boundaries. The grant is a core flop,
       given when every buffer is released and every tile idle, and cleared
       by a core reset. All buffers are freed at the end.
     - ``top:bist`` (start mid-traffic, core and register resets during BIST,
       traffic in the first cycle after it), ``tile:bist`` (compare path)
   * - R8
     - A tester timed from the capture constraints drops ``scan_en`` 1 ns
       after the group-0 edge, before groups 1 to 3 have shifted. Case
       analysis on ``scan_en`` also hides shift hold on gated registers
       from the flow.
     - medium
     - ``scan_en`` is timed against the staggered clocks in shift, the window
       is in the chain description, and the flow's SDC leaves ``scan_en`` and
       ``test_mode`` free.
     - shift-mode timing at sign-off; chain flush simulation (not run yet)
   * - R9
     - A three-cycle core reset is missed on the register side while the core
       half of a toggle handshake restarts, so a write is replayed or a stale
       acknowledge completes the next access.
     - medium
     - Requests from the register domain are levels held until the core's
       acknowledge is seen, and all status is read as synchronized core
       levels. With no toggles there is nothing to replay, so the two halves
       need no shared reset.
     - ``top:resets`` (each reset alone mid-read, mid-write and mid-traffic,
       a short core reset, an access in the first cycle after each reset)
   * - R10
     - An 84 x 125 L with a 46 x 98 notch holds 3,475 um2 of cells at 58%,
       less than the 3,658 um2 that 4,000 scan flops and 22,000 cells need.
     - high
     - Sizing rule with 16% for taps, tree and repair, a 95 x 125 box with a
       45 x 98 notch (7,465 um2), a 450 x 300 um die.
     - trial synthesis cell area and the placed utilization of the L by the
       floorplan check
   * - R11
     - A 46 um notch leaves a 12.75 um channel, over the 12 um limit, and at
       12 um M5 has about 250 tracks for 265 write nets.
     - low
     - A 45 um notch (11.75 um channel), M7 via stacks at the write-pin rows,
       and the spine stated as a placement region.
     - floorplan check of channels; global-route overflow at the top
   * - R12
     - Levels 4, 7, 13, 25, 49, 100 in one group reach k = 5 with a 48
       threshold and cost the last escape 3 bits short.
     - low
     - Four thresholds (3, 6, 12, 24), saturating at 4.
     - case set ``rice``; model test
   * - R13
     - Tile 6 finishes before tile 1 while ``rate_ready`` is low, and round
       robin sends tile 1 first, so results are not in completion order.
     - low
     - The order between tiles is free and the tag identifies the TU.
     - ``top:stalls`` (results matched by tag)
   * - R14
     - transform_skip_flag is coded in residual coding for 4x4 TUs with two
       contexts, which a 112-context set lacks.
     - low
     - 114 contexts. The header carries transform-skip enable and flag.
     - case set ``tskip``; model test
   * - S1
     - In capture the top's flops run on ``scan_clk0`` and tile 1 on
       ``scan_clk1``. With 8 ps of hold uncertainty, 50 ps of skew between
       the ports lets a tile input flop capture the new value.
     - medium
     - A 50 ps maximum skew between the scan clock ports in capture, added to
       the hold uncertainty between different scan clocks in the capture SDC
       and handed to chip integration.
     - capture-mode hold at sign-off (not run yet)
   * - S2
     - With 14 cycles of overhead not overlapped, a 4x4 TU takes 18 cycles a
       tile and eight tiles give 7.1 coefficients a cycle, and no goal
       measures small TUs.
     - medium
     - A tile starts a posted TU in the cycle after the last read of the one
       before, so successive TUs overlap.
     - ``tile:small`` (interval between 4x4 results) and ``top:small``
       (coefficients a cycle for 4x4 streams)
   * - S3
     - A BIST start written during a core reset is acknowledged and then
       dropped by the reset bridge, so the run never begins.
     - medium
     - The start request is a register-domain level, held until the core
       acknowledges it, so the access completes and the run starts after the
       reset.
     - ``top:resets``
   * - S4
     - Nothing fixes when ``scan_in`` may change under the stagger, so group
       3 can load one position off and group 1 is marginal.
     - medium
     - ``scan_in`` changes after the group-3 edge and before the next group-0
       edge, and ``scan_out`` is sampled at that group-0 edge, in the shift
       SDC and the chain description.
     - shift-mode timing at sign-off; chain flush simulation (not run yet)
   * - S5
     - One tile has a result. The arbiter grants it in cycle 0, the tile sees
       ``res_taken`` in cycle 2 and drops ``res_valid`` in cycle 3, so the
       arbiter grants it again in cycle 2 and may clear the next result.
     - medium
     - After a grant the arbiter bars the tile until it has seen its
       ``res_valid`` low, and a tile holds ``res_valid`` low for a cycle
       between results.
     - ``top:stalls``
   * - S6
     - At five lanes the inputs cap the block at 32 coefficients a cycle,
       25.6 after the goal's 4/5 scaling, against 29.
     - medium
     - ``LANES`` is 3 or 4.
     - trial synthesis; ``top:workload``
   * - F1
     - The narrowed tile was sized from 49.3% of the old L's rows, but on the
       L's outline the stated areas give 45.9% and 47.7%, and 54.1% and 56.2%
       on the new L. The measure behind the 58% was not stated.
     - medium
     - Utilization is cells and taps over the area of the L's rows (0.54 um
       inside the outline), in the specification and in the floorplan check.
       By that measure the routed tile was at 58.1% at 86.022 um wide, so
       it was widened to 86.562 um, where it routes at 57.5%.
     - floorplan check on the placed and routed tile (runs tile-resize and
       tile-signoff-3)
   * - F2
     - With 13 um strips and the top's logic left free, the level inputs can
       land at the west end of the spine and the dispatchers in its middle.
       A cut between them then carries about 1,350 nets against about 1,240
       free tracks.
     - medium
     - The strips are stated as placement regions. Global-route overflow of
       the spine is judged at the top's first routing.
     - top global routing (not run yet)
   * - F3
     - A tile pitch of 96.022 um puts tiles 1 to 3 off the M5 track and site
       grids, so their spine pins miss the top's tracks, and a mirrored row
       shifts its M4 read pins by 0.018 um.
     - low
     - Tile origins on the 0.432 um grid (pitch 95.904 um, 9.342 um
       channels with the 86.562 um tile), and the mirrored row's origin chosen for the M4 grid.
     - top floorplan check; top routing (not run yet)
   * - F4
     - The specification still gave the 95 um tile, the 450 um die and the
       20 um strips.
     - low
     - The floorplan section is rewritten from the figures in use.
     - this document
   * - T1
     - First top routing, 400 x 300 um: 1,998 nets cross the spine at x
       173 um against 1,874 tracks. The level data run east to one write-bus
       register set in the middle of the spine, and the bus runs back west to
       the notches of the western tiles.
     - high
     - Two write-bus copies a row, one for each pair of tiles, and a
       400 x 350 um die with a 90.3 um spine.
     - top global routing (``runs/top-route.rst``, runs 1 to 3)
   * - T2
     - The placer puts 1,871 cells into the channel between tiles 0 and 1,
       level with tile 1's SRAMs. Their wires to tile 0's SRAM pins cross
       tile 0's arm, where no horizontal layer is free.
     - medium
     - Channels keep no rows, so they hold no cells.
     - top global routing (run 4)
   * - T3
     - ``scan_clk1`` to ``scan_clk3`` reach only two tiles each, so their
       trees are 220 ps shorter than ``scan_clk0``'s path to the group-0
       tiles. In capture, with the clocks in phase, tile 2's
       ``buf_release_a`` misses hold into its slice by 139.8 ps.
     - high
     - Buffers at each short tree's root until its tile pins arrive with
       group 0's.
     - flat timing (run 8); ``make tile-clock-pins``
   * - T4
     - Synthesis or an equivalence-preserving step merges the two equal
       write-bus copies, and one copy feeds all four notches again with no
       test failing.
     - medium
     - Synthesis keeps equal registers, and the floorplan script stops when a
       copy has no registers.
     - floorplan stage of the top (write-bus counts in its log)
   * - T5
     - ``scan_en`` runs from its south pin up the middle channel (no rows, so
       no repeater for 130 um) and across the wider spine to group-0 tiles:
       about 317 to 349 ps against the top's 300 ps share.
     - medium
     - Judged by the shift-mode timing of the top's sign-off run and by flat
       timing, which time it against the tile's view and its flat netlist.
     - top sign-off run (slack, shift); ``make flat-timing``
   * - T6
     - The plan said no bus bit runs back from a middle register, but each
       copy's region lies east of its western notch, and the cut beside the
       eastern copies carries about 1,400 nets.
     - low
     - The floorplan section gives both cuts; the 90.3 um spine holds them.
     - this document; top global routing (run 8)
   * - T7
     - The notch channel was still given as 11.75 um and 244 tracks, where
       the 45.036 um notch leaves 11.786 um and 245 tracks.
     - low
     - The floorplan section gives the figures in use.
     - this document
   * - T8
     - The plan said no wire reaches the spine from under a tile, though M7
       runs over the tiles north to south.
     - low
     - The pin section says why the south pins stand in front of channels:
       only M7 passes under a tile, with no row for a repeater.
     - this document
   * - C1
     - Tiles 0 to 2 hold dense 32x32 TUs, a dense 16x16 TU has just gone to
       tile 3, and tile 0 is about five groups from the end of its TU. The
       RTL picked the tile whose filled buffer held the smallest TU, so the
       next 4x4 TU waited behind the 16x16 TU for a latency of 82 cycles,
       where the specification's fewest groups left gives 39.
     - medium
     - Each buffer slice counts the coded groups written and not yet read,
       and the dispatcher compares the counts a cycle ahead into a
       registered order. The specification gives the measurement.
     - ``top:latency`` (the 4x4 TU must return before the 16x16 TU, on
       both inputs)
   * - C2
     - The core leaves reset before the register domain. Its start
       synchronizer samples the register-domain request before that flop is
       reset, and in silicon may start BIST on a live block. On the final
       netlist the core-first run read ``BIST_STATUS`` unknown in 10 of 11
       reads and both level readies unknown. In the RTL, a start acknowledged
       on an idle block and cut at once by a register reset still ran.
     - high
     - The core takes the start only while a synchronized copy of the
       register domain's reset-done flag is high (a listed crossing). At
       power-up both resets stay low until ``reg_clk`` has risen once, and
       no release order is needed after that.
     - ``top:bist`` (start cut at once by a register reset), ``top:resets``
       (both resets in mid-traffic, released in either order, with an access
       at every port in the first cycle after each), ``make reset-order
       reset-order-netlist reset-order-netlist-fault``
   * - C3
     - A run follows one that found a stuck cell. The held ``done`` lags its
       synchronized copy by a register cycle, so a read in the first
       register cycle of ``busy`` showed busy, done and the old mask
       (``BIST_STATUS`` 00100017).
     - low
     - ``done``, ``fail`` and the mask read 0 while ``busy`` reads 1, as the
       register table now says.
     - ``top:bist`` (every status read during a run on an idle block)
   * - C4
     - The BIST run length was not specified, and a mutant that ends a run a
       cycle early (top mutant 104) survived the benches.
     - low
     - The specification derives the length from the march and the interface
       note gives it as a rule: 1300 cycles from the grant to ``done``, the
       inputs held exactly 1317 cycles on an idle block, and ``done``
       readable 161 register cycles after the start write.
     - ``top:bist`` (the held inputs counted to the cycle, ``done`` read at
       161 register cycles), the model's BIST timing tests, the top's mutant
       run
   * - K1
     - The placer put each SRAM's clock gate in the strip along the nearest
       die edge, the tree reached it there on a leaf of its own, and the
       gated net got two levels of buffers for one SRAM. The SRAM clocks came
       115 to 175 ps after the write-bus registers at FF: hold -37.6 ps at
       the write-data pins, and 8,839 hold cells on them.
     - high
     - The gates stand in the spine and take their clock through chains of
       buffers from higher up the register tree behind the clock mux: the
       SRAM clocks come from 22 ps ahead of the registers to 139 ps after
       them at FF, and hold cells on SRAM inputs fall from 754 to 146 um2
       (specification, "Clocks, resets and modes").
     - sign-off's slack check (top-signoff-2), ``make flat-timing``, run
       record "SRAM write-data hold"
   * - K2
     - Each clock mux became an OA222 gate whose consensus term takes each
       clock on a second pin, and the tree fed the two pins from different
       leaves. The timer took the early arrival through one and the late
       through the other: up to 67 ps of skew between any two of the top's
       registers at FF.
     - medium
     - Both pins of a clock are joined on one net after the tree.
     - ``make flat-timing``, ``make cell-mix-top`` (run record "Hold cells at
       the top")
   * - K3
     - With the SRAM clocks 20 ps ahead at FF, the read data reached the
       tiles 9 ps after their hold at SS, where the SRAM clock's wires and
       the SRAM's typical read delay do not slow down. Hold cells on the read
       wires stood in the spine and broke the slew limit on their detours.
     - medium
     - A 5 ps lead, and the read wires stay out of repair.
     - sign-off's slack and electrical checks (top-signoff-2)
   * - K4
     - The ECO extracted with both corners loaded, and the extraction reached
       one corner only. The other was timed without wires, showed false hold
       misses of -94 ps at the tile inputs, and the repair padded them.
     - medium
     - The extraction is written out and read back for each corner.
     - run record "ECO rounds on extracted wires"
   * - K5
     - A weak delay cell drove an SRAM input from the spine across the notch
       channel: 0.3246 ns of slew at sign-off, where the ECO's own extraction
       read just under 0.32 ns.
     - low
     - A buffer in front of each SRAM input that a delay cell drives, slews
       repaired 8% inside their limits, and a slew within 5% of its limit
       counted as a miss by the ECO.
     - sign-off's electrical check (top-signoff-2)
   * - K6
     - The hold repair on global routes left ``lvl0_valid`` driving a gate
       and a delay cell with no port buffer.
     - low
     - Every input port gets a buffer again after each hold repair.
     - sign-off's electrical check (top-signoff-2)
   * - K7
     - At a tile pitch of 95.904 um the notch walls of tiles 1 and 5 lay
       exactly on an edge of the global router's 0.57 um cells, and their read
       pins found no track: overflow at every top routing.
     - low
     - A pitch of 96.336 um (9.774 um channels); global routing no longer
       accepts overflow.
     - top global routing, ``make check-final-top``
   * - K8
     - The tile clock pins were balanced among themselves, not against the
       top's registers: tile 6's registers on ``scan_clk0`` came 31.0 ps
       ahead at SS. Aimed at the estimate after the tree, the routed pins
       then came 15 to 20 ps late (tile 6 on ``core_clk`` +40.7 ps).
     - low
     - Each pin is aimed at the top's mean arrival less the tile's insertion
       delay and 15 ps for the route, the scan pins of groups 1 to 3 another
       20 ps early.
     - ``make tile-clock-pins``, ``make flat-timing``
   * - K9
     - The port budgets count from a reference register with no
       reconvergence credit, so every input bit needs 30 to 60 ps of hold
       from the 5% derates on the tree. The level inputs take 224 um2 of
       hold cells, and the top's own hold-cell share is 17% against 8%.
     - medium
     - None that holds: three attempts are recorded. The block as a whole
       (top and tiles) is at 3.9%. Listed open.
     - ``make cell-mix-top`` (a listed miss), ``make cell-mix-block``
   * - K10
     - The locked limits add 3 mW to each SRAM on top of its Liberty power,
       so the top's power check counts each SRAM at 5.44 mW, and its drop
       is pessimistic by about 39 mW.
     - low
     - The specification's limits no longer add the 3 mW (release 1.2, L3).
     - run record "Top power in top-signoff-1"
   * - K11
     - The first SRAM clock taps took the best nets of ``core_clk``, which lay
       on the tree of the tiles' clock pins, ahead of the top's clock mux.
       In test mode those gates took ``core_clk`` where the RTL gives them
       ``scan_clk0``: the release run's first try failed the RTL and
       equivalence checks on 15 clock gates and SRAM clock pins.
     - high
     - The taps come only from the tree behind the mux.
     - sign-off's ``rtl`` and ``equiv`` checks (top-signoff-2)
   * - K12
     - The tile pitch grew from 95.904 to 96.336 um (K7), but the M7 straps
       keep a fixed 10.8 um pitch and offset chosen so that none straddles a
       tile or SRAM edge at the old pitch. At the new one a strap straddles the
       west edge of tile 5, where the V6 vias of the top's grid and of the
       tile's grid stand closer than the rule's 45 nm: 16 DRC markers in
       the release run.
     - medium
     - The power grid script takes the M7 strap offset from the placed tiles
       and SRAMs, as the offset that keeps every strap furthest from every
       block edge (3.406 um at this pitch), and stops if none keeps 0.5 um.
     - sign-off's DRC check (release 1.1)
   * - K13
     - The router's hold repair also padded ends that met the hold margin.
       At the top it put about 1,800 delay cells on scan inputs that had
       20 ps or more of hold slack, and the top's hold cells were 17.9% to
       21.1% of its own cell area against the 8% limit.
     - medium
     - The top's hold repairs pad only the ends that miss the margin: 7.5%
       of the top's own cell area, 3.0% of the block's.
     - ``make cell-mix-top cell-mix-block``, sign-off's slack check
       (top-final-13, release 1.1)
   * - L1
     - The README named the tags ``v1.0`` and ``v1.1``. Tags do not land
       with a submission, and the repository holds neither, so a reader
       cannot find the releases by them.
     - low
     - Releases are named by commit. A tag is named only where the
       repository holds it, and it holds none.
     - the README and the release records (``git tag`` lists nothing)
   * - L2
     - Neither level held a spare cell, so a late logic fix needed new base
       layers. The top's ECO rounds stripped every signal wire and routed
       the whole top again, so a repair of a few ends moved the wires and
       timing of every net (setup +16.3 ps before round 1 and +0.5 ps before
       round 2 in the release run of 1.1), and a round was called clean
       without setup.
     - medium
     - Spare clusters in both levels, within 35 um of every register
       (specification, section "Spare cells"). ECO rounds that lock the
       standing cells, strip and route only the nets that they change, and
       judge setup too, with a ``[frozen]`` section in the top's sign-off.
       A metal-only stage for the next fix (integration notes, section
       "Late fixes").
     - ``make spares-tile spares-top spares-fault``, sign-off's ``frozen``
       check (release 1.2), ``make metal-eco-trial metal-eco-trial-fault``
       (record "Metal-only ECO trial on the top")
   * - L3
     - The locked limits added 3 mW to each SRAM's Liberty power, so the
       top's power and drop counted each SRAM twice (K10). In shift, the
       top's figure and the stagger windows rested on a computed
       correction of the SRAM power.
     - low
     - The limits no longer set ``macro_mw``. The top's mean shift power
       and drop are measured by sign-off with the SRAM clocks gated, which a
       check of the shift activity confirms. The windows are still computed,
       with each SRAM at its measured power.
     - sign-off's ``power`` and ``ir`` checks (release 1.2),
       ``make ir-shift-top ir-shift-gated-fault``
   * - L4
     - The top's margins were thin: hold +5.0 ps (capture, FF), hold cells
       7.5% of its own cell area against 8%, and flat setup +2.2 ps (func,
       SS). Release 1.2 must not thin them further.
     - medium
     - The paths that set each margin and what would widen it are in the
       record "Margins at the top". In release 1.2 the tree hook takes out
       the hold buffers of its setup repair, and the ECO aims hold 5 ps
       high instead of 10 ps. The release figures are in the README.
     - sign-off's ``slack`` check, ``make cell-mix-top flat-timing``
       (release 1.2)
   * - E1
     - The mask and request wires run 150 to 260 um from the register port's
       row to the spine, over the tile row, where no cell stands to repeat
       them. From the platform's wire figures one ``BUFx2`` would leave a
       far-end slew of 323 to 540 ps at SS against 0.32 ns.
     - high
     - Judged on sign-off's extraction: the wires over the tiles, up to
       227 um, met the limit unrepeated (worst 255 ps). A run along the
       north row's lower layers did not (``reg_wdata[1]``, 235 um, 366 ps),
       so each register-port input to a new flop is taken through spine
       spares in stretches of at most 215 um (M2).
     - sign-off's ``electrical`` check (ECO'd top), ``make eco-paths``
       (every new net's slew)
   * - E2
     - A clear written at the edge where ``reg_rst_n`` is first sampled low
       raises the request, is not acknowledged, and is taken again after
       the reset. The interface note said it was never done twice.
     - low
     - The note now says that the first take may clear and the second
       does. The flags end as after one clear at the acknowledged take.
     - ``top:resets`` (a clear taken at the edge that first samples the
       register reset)
   * - E3
     - The interface note gave two different earliest next accesses after a
       clear.
     - low
     - One statement: edge k+2 for a requester that answers ``reg_ack``
       within the cycle, k+4 for one that samples it on ``reg_clk`` edges,
       and a read taken at k+3 or later shows the clear.
     - ``top:registers`` (a read taken exactly at k+3, and back-to-back
       clears taken at k+2)
   * - M1
     - Register-port inputs wired straight to the new flops (the mask data
       and ``reg_write`` into the request) missed hold by up to 81 ps at FF
       in shift and capture and 38 ps in function at SS: the ``reg_clk``
       tree comes through its mux about 100 ps after the mean register
       arrival that the input budgets count from, and the flow gave the old
       paths delay cells that no spare provides.
     - high
     - Each such input is taken down into the spine and back through spare
       buffers, at least 270 um of wire. The change stays metal-only.
     - sign-off's ``slack`` check (ECO'd top, every mode at SS, TT and FF),
       record "ERROR clear as a metal-only ECO"
   * - M2
     - A detour stage driving 140 um from an ``XOR2`` with one input tied
       left a slew of 447 ps at a mask flop, and ``reg_wdata[1]``'s 235 um
       run from the die's corner left 366 ps.
     - medium
     - An ``XOR2`` stage drives at most 80 um, a buffer at most 215 um.
     - sign-off's ``electrical`` check, ``make eco-paths``
   * - M3
     - The version gate took the address decode from before its delay
       cells, and ``reg_rdata[1]`` missed hold by 36 ps at FF in shift and
       capture.
     - medium
     - Where several nets carry a function, the change file takes the one
       behind the most delay cells.
     - sign-off's ``slack`` check
   * - B1
     - The first access that the port takes after a register reset reads
       every ``ERROR`` flag as 0 while the flags are set: the flags'
       register-side synchronizer is reset with the domain and has not
       refilled when ``reg_ready`` rises. Release 1.2 behaves the same.
     - low
     - None in this release, which changes only the clear. The interface
       note states the outcome. Holding ``reg_ready`` two cycles longer
       would remove it, in a release that may change the base layers.
     - ``top:resets`` (a read in the first cycle after a register reset)
   * - P1
     - Release 1.2's top VDD drop rose from 0.69% to 0.81%, and the group 0
       shift window from 1.09% to 1.45%, at one spine spot under tile 0.
     - low
     - Traced to the row 0 write-bus drivers packed and upsized on the 5.4 um
       rail segment between two M5 straps at the spine's edge (record "Top
       VDD drop at the spine under tile 0"). The fix for a later release is
       a second M5 strap a rail in the spine's edge bands, about 0.69% and
       1.07% in a trial solve. This release changes no base layer.
     - sign-off's ``ir`` check, ``make ir-shift-top``
   * - P2
     - A spare flop put to use was not scanned.
     - medium
     - Every used spare flop is stitched into the nearest chain link in
       metal, and the chain description lists it on its chain.
     - ``make chains-top`` on the ECO'd top with its used spares,
       ``make chains-fault`` (a used spare left off a chain fails), the
       flush and capture runs
   * - P3
     - The metal-only stage's fall-back for a detailed routing that stops on
       untouched nets (DRT-1231) has never run.
     - low
     - The fall-back is taken out. It had never run, and it ripped up and
       routed again nets that the change did not name. The stage now stops
       when the detailed routing stops, and names the untouched nets that
       the router's messages give, so that the change can be widened to
       them or routed by hand.
     - not covered: no layout of this block has made the router stop so,
       and the stop was not provoked. The trial on release 1.4's top routes
       its four nets without it (``make metal-eco-trial-stage``).
   * - P4
     - The script that chose the trial's net was not kept.
     - low
     - The release's change file is written by ``scripts/eco_changes.py``
       from the release top's final netlist and layout, and make fails if it
       differs from the committed copy.
     - ``make eco-changes``
   * - P5
     - The top's hold (+4.7 ps) was judged in the ECO rounds on the flow's
       extraction, without via resistance, so a change could thin it.
     - medium
     - The ECO's new nets are judged on sign-off's parasitics, net by net.
     - ``make eco-paths`` (hold of every new net at least 19 ps), sign-off's
       ``slack`` check (top hold +4.7 ps, as in release 1.2)
   * - G1
     - The SRAM gate's clock tap is any net of the register tree behind the
       core clock mux. If it lands behind a write-bus copy gate, the SRAM
       edge two cycles after a burst's last beat is blocked, so the last
       group of every burst is never written, and a tile read after the
       input goes idle takes stale data.
     - high
     - The plan states that the tap comes from a net reached through buffers
       only. The layout script already walks the tree through buffers only,
       so no net behind a clock gate was ever a candidate.
     - ``flow/top/cts_post.tcl`` (the walk), every top bench run on the
       final netlist (gate-level simulation in sign-off), ``make
       gating-activity``
   * - G2
     - With ``SE`` on ``test_mode`` the new gates are open in capture, so a
       stuck-at fault on a gate's enable logic (the ``held != 0`` term, the
       bus copies' ``beat_valid | bist_grant``) is never observed by scan.
       A tile with its enable stuck at 0 stops for good in function.
     - medium
     - Release 1.4 left the gap and stated it. From release 1.5 every new
       gate takes ``SE`` from ``scan_en``, the tile gate from the tile's own
       pin (its stagger group's), so it is transparent in shift and follows
       its enable in capture, as the older gates do.
     - ``make scan-capture-gates-tile`` and ``scan-capture-gates-top`` (a
       stuck-at-0 and a stuck-at-1 planted on each new gate's ``ENA`` must
       each change a captured value at a chain output), the floorplan check
       (no ``SE`` pin on ``test_mode``), every bench run, ``make
       gating-activity``
   * - G3
     - An ``ICGx1`` driving an SRAM clock pin (33 to 42 fF with its wire)
       has a 478 to 600 ps transition at SS, over the 320 ps limit.
     - medium
     - The layout flow resizes each SRAM gate to ``ICGx4`` before it hangs
       the SRAM on it, as in release 1.3. The plan now says so.
     - sign-off's ``electrical`` check (slew) on the final top
   * - G4
     - The power target counts the SRAMs at their Liberty power, which the
       SRAM gates alone cut from 39 to about 10 mW, so the target can be met
       with no saving in the logic, and the requirements' full load (SRAMs
       at 3 mW) stays near 100 mW.
     - medium
     - The target is kept as the release defines it, named for what it
       counts. The release record also gives the power without the SRAMs,
       which the level, bus and tile gates change, and the idle target
       measures those gates.
     - the release record's table of power by part
   * - G5
     - The spare flops' clock joins the net that clocks most flops, which in
       a tile is now the gated clock. A later fix in the post queue with a
       spare flop would miss the edge that samples a post to an idle tile.
     - low
     - Spare flops join the ungated net that clocks most flops
       (``flow/common/spares.tcl`` leaves out nets driven by a clock gate).
     - the spare placement's log line naming the net, ``make spares-tile``
   * - G6
     - ``held`` was counted from ``tu_valid`` and ``res_taken`` at the pins
       through an adder, against the rule that every tile input reaches a
       register with no logic in front of it.
     - low
     - ``post_seen`` and ``taken_seen`` take the pins, ``held`` counts from
       them, and ``post_seen`` opens the gate for the edge after a post.
     - tile bench, every run (posts to an idle tile, 4x4 latency),
       ``make gating-activity``
   * - G7
     - The plan said an idle block clocks only its port registers, the
       context loader and the register port, and left out the buffer
       slices, ``rate_output``, ``mbist``, ``reset_ctrl`` and the tiles'
       ungated registers.
     - low
     - The plan lists every register that stays clocked on an idle block.
     - ``make idle-power``
   * - G8
     - A grant that the arbiter makes at its last edge before a core reset
       reaches the tile as ``res_taken`` in the tile's first cycle after the
       reset, because the tile's reset pin rises one edge earlier. Counted,
       it wrapped ``held`` to 15, and the next post brought it to 0 and shut
       the gate on a TU: the top bench's ``resets`` run hung a tile.
     - high
     - ``taken_seen`` drops a ``res_taken`` sampled while ``reset_n`` is
       low. The plan's claim that a wrap costs only power was wrong and is
       gone.
     - ``top:resets``, ``make gating-activity`` (every run, with the stale
       grant left out of the monitor's own count)
   * - G9
     - With ``held`` counted from registered pins, ``linger`` kept the gate
       open for a third edge after the last ``res_taken``, which nothing
       needs, and the plan described it two ways.
     - low
     - ``linger`` is gone: ``held`` falls one edge after the pin, so the
       gate already passes the edge that clears ``res_valid``.
     - ``make gating-activity`` (no rise from the second edge after a tile's
       count at its pins returns to 0)
   * - H1
     - The ``AO22`` of the new clock select takes ``test_mode`` beside
       ``scan_clk``, so the timer infers a clock gating check there. The
       tile's flow constraints gave ``test_mode`` a minimum input delay of 0
       and no hold exception, so the check asked it to hold through the
       scan clock's high phase: every hold report of the tile's flow was led
       by ``u_clock_mux.u_select/B2`` at about -4,850 ps, which hid the
       tile's worst register hold.
     - medium
     - The tile's flow constraints cut hold from ``test_mode``, as the
       top's do, because it changes only while every clock is stopped.
       Sign-off's modes hold it by case analysis.
     - the tile's flow reports (the worst hold is a register's), sign-off's
       ``slack`` check of the tile
   * - H2
     - With hold repaired at global routing only at ends under the 10 ps
       margin, and left there, the extracted wires of the final report read
       the tile's worst ends at 8.3 ps at FF (sign-off 8.4 ps). Flat timing
       reads a tile's hold 4 to 6 ps worse, so the margin kept for it was
       spent.
     - medium
     - The repair aims 2 ps over the margin, at ends that miss it only.
     - sign-off's ``slack`` check of the tile (hold at FF at least 10 ps),
       ``make flat-timing``
   * - H3
     - The threshold recovery at the top accepted a swap as long as no slew
       count rose. A weaker driver on a net that the ECO rounds left with 6%
       of slew room reads under the limit in the flow and over it at
       sign-off, whose extraction counts via resistance.
     - medium
     - A swap stands only if every net that the cell drives stays under
       280 ps (the kit's 320 ps limit less 12%), and the stage stops if the
       slew room ends under 5%, as in the ECO rounds.
     - the stage's ``after`` line (slew room), sign-off's ``electrical``
       check of the top
   * - H4
     - At the change from shift to capture ``scan_en`` falls 8.0 to 9.0 ns
       after the last group-0 shift edge, and the capture edge follows in
       phase on all four clocks at the next group-0 edge. Groups 1 to 3
       therefore have 1.0 to 2.0 ns to see it fall, but the top's flow
       constraints cut setup from ``scan_en`` into them and the shift mode
       times it against their staggered edges. A gate whose ``SE`` still
       sees ``scan_en`` high at the capture edge passes that edge whatever
       its enable, and so does a scan flop's select.
     - medium
     - The top's flow constraints cut setup into groups 1 to 3 from
       ``scan_in`` only, so ``scan_en`` is timed into every group against
       the in-phase edge and repaired in the flow. The tile times its own
       ``scan_en`` against its scan clock with the 9.3 ns budget.
     - the top's flow timing of ``scan_en`` into groups 1 to 3,
       ``make scan-capture-gates-top``
   * - H5
     - The group's nonzero flag was registered in the beat copy from the
       level port through a 256-input OR. Hold cells padded each data bit
       ahead of the fork into the OR, so the OR's path carried them too,
       and sign-off found ``lvl0_data[64]`` to ``beat_nonzero`` 3.9 ps short
       of setup at SS.
     - medium
     - The flag is the OR of the copied data, taken from the input register
       by the write-bus copies at the next edge as before, so the latency
       is unchanged and the port's path ends at the copy.
     - every top bench run, sign-off's ``slack`` check of the top
   * - V1
     - A run ends with one stuck SRAM cell (mask 0x0001), and ``core_rst_n``
       is low for 1 to 3 cycles starting 2 to 30 core cycles after ``done``
       rose, while ``BIST_STATUS`` is read at every second ``reg_clk`` edge.
       The register domain loads its copy of the mask at the first edge
       that sees the synchronized ``done``, and the core reset had cleared
       the mask under it. Reads showed 0x00000012 (``done``, ``fail`` 0,
       mask 0), so software that stops at the first ``done`` takes the
       failing SRAM to be good.
     - high
     - The mask has no reset and changes only while ``done`` is low, one
       cycle after a grant and at the end of each half of a run. The edge
       that loads the copy therefore always takes the run's mask. The
       crossing's reason in the sign-off configuration states this.
     - ``make bist-status`` (``core_reset``), ``make bist-status-fault``
   * - V2
     - After a completed run, a second ``start`` is written, and
       ``reg_rst_n`` is first sampled low 3.1 to 4.0 core cycles before the
       grant would come. ``done`` was cleared one cycle before the grant,
       and the register reset then removed the start, so the drain went
       back to idle with no run and ``done`` already low. The status read
       0x00000010 and the last run's result was lost.
     - medium
     - ``done`` falls in the cycle after the grant. The register port hides
       it while ``busy`` reads 1, and the synchronized ``busy`` rises no
       later than the synchronized ``done`` falls.
     - ``make bist-status`` (``reg_reset``), ``make bist-status-fault``
