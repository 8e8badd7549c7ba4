Margins at the top
==================

The top of release 1.1 passes sign-off with three small margins: hold of
+5.0 ps (capture at FF), hold cells at 7.5% of its own cell area against the
8% limit, and flat setup of +2.2 ps (func at SS). Each is set by a handful of
paths, and the three are linked, because every picosecond of hold margin that
the flow buys is paid in hold cells, and the hold cells on the port paths are
what the flat setup margin loses. We looked at what sets each margin, why,
and what would widen it, on the layouts of the release run ("Release 1.1: the
release run").

.. list-table::
   :header-rows: 1

   * - margin
     - set by
     - main cause
     - widest change found
   * - hold, +5.0 ps (capture, FF)
     - outputs of group 1 to 3 tiles into top registers
     - 58 ps between scan clocks, tile pins aimed 20 ps early, and a top
       clock tree that the flow's extraction reads 10 ps early
     - tile lead of 15 ps, once the flow stops over-padding the tile inputs
       (+9.3 ps in capture, func stays at +7.3 ps)
   * - hold cells, 7.5% of 8%
     - level input registers (sign-off needs about half), then the flow's
       own views
     - sign-off needs 67.8 of 194.4 um2, and the rest comes from the flow's
       margins, its merged constraint file and cells that no view wants
     - about 5.5% with no hold repair in the clock-tree hook and hold
       repaired against the mode files
   * - flat setup, +2.2 ps (func, SS)
     - level, reset and rate inputs into the spine
     - port budgets counted from the block's mean, and hold cells on the
       same inputs that sign-off does not need
     - +15.3 ps without those cells, about +28 ps with the top's reference

What was read and run
---------------------

We read the sign-off command's timing folders of top-signoff-3 (worst paths
and the slack of every endpoint, every mode at SS, TT and FF), the flat timing
reports and clock arrivals of ``make flat-timing``, the tile clock-pin report,
the ECO round logs and the clock-tree hook's log of the release run. On
copies of the final netlists, DEF, database and SPEF of both levels, and of
sign-off's own extraction of the top, we then ran timing sessions of our own:

- OpenSTA with sign-off's extraction, its register views and the mode files.
  It gives sign-off's slack to the hundredth of a picosecond on the paths
  that we compared (capture at FF: +5.02 ps on ``u_mbist.fail_mask[2]``).
- The router's timer with the same inputs. It reads the late arrival through
  the top's clock mux about 2 ps later than OpenSTA (+3.0 ps on that path),
  and ran the per-cell work below, which it does in a minute a mode and
  corner.
- For each of the top's 2,521 hold cells, the worst hold path through it in
  three views: sign-off (its extraction, every mode at SS, TT and FF), the
  flow's extraction with the mode files (SS and FF), and the flow's
  extraction with the flow file ``constraints/cre_top.sdc`` (SS and FF).
- A flat session in func at SS, loaded as ``make flat-timing`` loads it
  (+2.18 ps, as in the release run), and again with the ports counted from
  the top's reference register.
- Hold repairs on a copy of the final top as an ECO round makes them (flow
  file, both corners, the repair option that pads only the misses), at
  margins of 5, 10, 15 and 20 ps, with the flow's extraction and with
  sign-off's. These place cells and estimate their wires, and are not routed.
- The tile clock lead changed in capture at FF, as source latency on
  ``scan_clk1`` to ``scan_clk3``, in sign-off's view.

Hold at sign-off: +5.0 ps
-------------------------

Hold is thinnest in capture at FF. Eight endpoints have less than 10 ps
there, 65 less than 15 ps. In func and bist the worst is +7.3 ps (write data
into ``tile[7].u_sram_b``), in shift +9.3 ps (the scan hop below).

.. list-table:: Worst hold paths at sign-off, capture at FF (ps, placement in um)
   :header-rows: 1

   * - endpoint
     - launched by
     - slack
     - delay cells on path
     - capture clock, late
     - placed at
   * - ``u_mbist.fail_mask[2]``
     - ``tile[1]`` ``bist_fail``, ``scan_clk1``
     - +5.0
     - none
     - 411.7
     - north edge (137, 348)
   * - ``tile[4].u_slice.released[0]``
     - ``tile[4]`` ``buf_release_a``, ``scan_clk2``
     - +5.7
     - 27.3
     - 394.0
     - spine (142, 137)
   * - ``tile[7].u_slice.released[1]``
     - ``tile[7]`` ``buf_release_b``, ``scan_clk1``
     - +5.9
     - 32.6
     - 386.2
     - spine (266, 151)
   * - ``u_mbist.fail_mask[3]``
     - ``tile[1]`` ``bist_fail``, ``scan_clk1``
     - +6.0
     - none
     - 411.7
     - north edge (139, 349)
   * - ``tile[1].u_slice.groups_left[2]``
     - ``tile[1]`` ``rd_en_a``, ``scan_clk1``
     - +8.1
     - 21.2
     - 399.0
     - spine (162, 212)
   * - ``tile[2].u_slice.released[0]``
     - ``tile[2]`` ``buf_release_a``, ``scan_clk2``
     - +8.1
     - 49.5
     - 388.6
     - spine (204, 204)
   * - ``row[0].u_dispatcher.bus_header[42]`` (SI)
     - ``bus_header[41]``, ``scan_clk0``
     - +9.3
     - none
     - 398.1
     - spine (124, 192)

Every endpoint is captured on ``scan_clk0``. The worst path, from sign-off's
hold report::

  0.1734 ^ tile[1].u_tile/scan_clk (cre_tile)
  0.3864 v tile[1].u_tile/bist_fail (cre_tile)
  0.4819 v u_mbist.fail_mask[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  0.4117 ^ u_mbist.fail_mask[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  0.0580   inter-clock uncertainty
  0.0050   slack (MET)

Four things add up on these paths:

- Each of the six worst is an output of a tile of groups 1 to 3 into a top
  register, so it carries the 58 ps of hold uncertainty between scan clocks
  (the 50 ps that the scan clock ports may differ by, "Dividend-CRE timing
  budgets", section "Scan timing"). Sign-off needs that term, and without it
  these paths would have about 60 ps.
- The tile pins of groups 1 to 3 are aimed 20 ps ahead of the top's
  registers (``scan_group_lead`` in ``flow/top/cts_post.tcl``), which helps
  the tile inputs and costs the tile outputs the same. At FF these tiles'
  registers come 5 to 11 ps ahead of the top's mean in the flow's
  extraction, and 10 ps more in sign-off's. The two ``fail_mask``
  registers stand at the north edge beside the register port, 130 um from
  ``tile[1]``'s pin, on the latest branch of the top's tree, 18 ps after the
  mean of the top's registers and 3 ps before the latest.
- The flow's extraction, which has no via resistance, reads the top's clock
  tree early against sign-off's: by 8.7 to 14.2 ps (9.8 ps on average) at
  each of the 3,009 register clock pins at FF, while the tile clock pins move
  by 2 ps. The flow read ``fail_mask[2]`` at +15.3 ps (capture clock 402.1 ps
  against 413.8 ps), so neither the global-route repair nor the ECO padded it.
  The padded paths above were brought to the flow's aim and lost the same
  10 ps at sign-off.
- The ECO aims 10 ps and routes every signal wire anew in each round. The
  routed result came back 6 to 8 ps under the repair's estimate (+4.4 ps to
  -3.7 ps after round 1, +10.0 ps to +3.8 ps after round 2), and the last
  round counts as clean at 0 ps.

.. list-table:: What would widen the hold margin
   :header-rows: 1

   * - change
     - hold at sign-off, capture FF
     - cost
   * - tile lead of groups 1 to 3 from 20 to 15 ps
     - +9.3 ps (the scan hop above), ``fail_mask[2]`` +10.0 ps, tile inputs
       +11.1 ps at worst, with no new cell in sign-off's view
     - the flow reads the tile inputs 14 ps tighter than sign-off does
       (median 19.5 against 33.8 ps on the padded ones), so with today's
       flow the ECO aim of 10 ps adds 202 cells (+11.7 um2, hold cells 7.9%)
   * - the flow judges hold with the top's clock tree 10 ps later (via
       resistance in its extraction, or 10 ps more hold uncertainty from
       ``scan_clk1`` to ``scan_clk3`` into ``scan_clk0`` in the flow file),
       and the last ECO round must read 5 ps, not 0
     - about +7 ps
     - with sign-off's extraction in the trial: 2 cells at 5 ps, 43 cells
       (+2.5 um2, 7.6%) at 10 ps, and one or two more ECO rounds of about
       a minute each
   * - ECO aim of 15 ps with the flow's extraction as it is
     - about +10 ps
     - 414 cells, +24.1 um2, hold cells 8.3%, over the limit
   * - less than 58 ps between scan clocks
     - -
     - not open to us, since it is the ports' skew bound

In func and bist the worst stays at +7.3 ps on the SRAM write data, which
none of these rows touches except the later judgement. The lead only pays
once the flow stops over-padding the tile inputs (next section), so the hold
cells are cut first, then the lead is moved, then the judgement.

Hold cells: 7.5% of 8%
----------------------

For each hold cell we took its run of hold cells on the worst path through
it, and asked how much of that run each view needs: the shortfall that the
path would have without the run, over the run's delay, at the view's worst
mode and corner. The columns are nested. Sign-off comes first, and each
later column is what the next view asks on top: the flow's extraction and
timer with the mode files, the flow's 5 ps margin, the flow file instead of
the mode files, and the ECO's 10 ps aim. "No view" is the rest. A cell is
counted under the endpoint of its worst path at sign-off.

.. list-table:: Hold-cell area by endpoint and by what needs it (um2)
   :header-rows: 1

   * - endpoint
     - cells
     - area
     - sign-off
     - flow's timer and wires
     - 5 ps margin
     - flow file
     - 10 ps aim
     - no view
   * - port registers (level, context, rate and reset inputs)
     - 1,535
     - 124.8
     - 61.5
     - 0.8
     - 7.7
     - 18.0
     - 9.6
     - 27.3
   * - tile inputs, groups 1 to 3
     - 570
     - 35.9
     - 2.0
     - 1.8
     - 3.6
     - 9.5
     - 5.9
     - 13.2
   * - SRAM inputs (write data of tiles 7 and 6)
     - 281
     - 22.9
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.2
     - 22.6
   * - scan inputs (mask register chain, dispatcher)
     - 53
     - 4.4
     - 1.7
     - 0.0
     - 0.2
     - 0.2
     - 0.3
     - 2.1
   * - top registers from tiles of groups 1 to 3
     - 53
     - 4.2
     - 1.7
     - 0.0
     - 0.0
     - 0.0
     - 0.1
     - 2.4
   * - output ports (``reg_rdata``)
     - 29
     - 2.2
     - 1.0
     - 0.1
     - 0.2
     - 0.3
     - 0.2
     - 0.4
   * - all
     - 2,521
     - 194.4
     - 67.8
     - 2.7
     - 11.6
     - 28.0
     - 16.4
     - 67.9

Sign-off needs 67.8 um2, 2.6% of the top's cell area. The flow's margins and
views add 58.7 um2 (2.3%), and 67.9 um2 (2.6%) is wanted by no view.

.. list-table:: Hold-cell area by the stage that put it in (um2)
   :header-rows: 1

   * - stage
     - cells
     - area
     - sign-off
     - no view
   * - clock-tree hook
     - 362 (340 of them buffers)
     - 29.9
     - 1.1
     - 25.3
   * - global-route hook
     - 1,667
     - 135.4
     - 63.6
     - 31.7
   * - ECO rounds
     - 492
     - 29.2
     - 3.2
     - 10.9

The port-register and tile-input cells stand in the spine. Most SRAM cells
are buffers in the strip along the south edge under tiles 6 and 7 (241 cells,
19.3 um2), 30 to 80 um of wire from the write-data pins of SRAM B of tile 7
that they feed. The mask-chain and register-port cells stand at the north
edge.

The causes, by size:

- The level inputs need about half their cells at sign-off, for the reason in
  the record "Hold cells at the top": each input's hold counts from the
  reference register's early arrival to the port register's late one, with
  5% derate on each side of the tree and no reconvergence credit. This part
  is a hold margin that sign-off itself asks for.
- The flow file leaves the scan clocks running. The top's clock muxes are
  OA222 gates, and with the other clock's pins toggling the timer takes
  ``core_clk``'s early arrival through the mux's faster pin: 159.8 ps at the
  mux output at FF with the flow file, 168.7 ps with the functional file, on
  the same wires. Every hold path launched by a top register or counted from
  a top reference is then timed about 9 ps short, and the flow pads it
  (28.0 um2).
- The router's setup repair in the clock-tree hook also repairs hold. The
  hook's note says hold is left to global routing, but its log shows 124
  hold ends and 362 hold buffers, placed with the clock nets estimated on M5
  and with delay cells still barred. 25.3 of their 29.9 um2 are now wanted by
  no view, most of them the SRAM write data, which keep a median of 128 ps of
  hold slack at sign-off. No later repair takes a cell out.
- The rest of "no view" is the steps of the delay cells (the run of HB3 and
  HB2 on ``lvl0_data[78]`` gives 57 ps at FF where the flow's own aim needs
  37 ps), and cells whose paths changed after they were placed. The level
  inputs sit at a median of 23 ps of hold in the flow's own view and 32 ps at
  sign-off.

.. list-table:: What would widen the hold-cell share
   :header-rows: 1

   * - change
     - hold cells (estimate)
     - cost
   * - no hold repair in the clock-tree hook (the router's setup repair needs
       its own setting for that, in ``tools/``)
     - -25 um2, to about 6.6%
     - a top rebuild from the tree, after which the global-route repair
       meets the 4.6 um2 that some view still wants with delay cells
   * - hold repaired against the four mode files instead of the flow file,
       at global routing and in each ECO round
     - up to -28 um2, about 5.5% with the change above
     - four timing set-ups per repair (each repair takes seconds), and each
       mode's setup then rests on its own repair and on sign-off
   * - a higher hold margin in the flow (trial, flow's extraction)
     - +0.2 um2 at 5 ps, +3.3 at 10, +24.1 at 15, +63.7 at 20
     - this is what the hold margin above costs

22 delay cells kept the names of the port buffers they replaced, so the
hold-cell count leaves them out: 1.5 um2, 0.06 points.

Flat setup: +2.2 ps
-------------------

Flat timing's worst setup paths in func at SS are the inputs of the level,
reset and rate ports into their registers in the spine, and the tiles' own
paths follow at +31.1 ps.

.. list-table:: Worst flat setup paths, func at SS (ps)
   :header-rows: 1

   * - endpoint
     - from
     - flat
     - sign-off
     - delay cells on path
     - not needed by sign-off (its hold without them)
     - flat without them
   * - ``row[0].u_level_input.beat_nonzero``
     - ``lvl0_data[78]``
     - +2.2
     - +17.6
     - 201.0 (three)
     - ``hold13329``, 57.3 (+9.4)
     - +59.5
   * - ``row[1].u_level_input.core_ready``
     - ``core_rst_n``
     - +6.7
     - +13.2
     - 74.7 (two buffers)
     - both (+29.5)
     - +81.4
   * - ``row[1].u_level_input.header_error``
     - ``lvl1_info[12]``
     - +12.3
     - +18.5
     - 169.0 (two in the port buffers, one hold cell)
     - ``hold13174``, 32.4 (+17.2)
     - +44.7
   * - ``u_reset_ctrl.core_ready``
     - ``core_rst_n``
     - +14.0
     - +21.9
     - 89.6 (one)
     - it (+28.3)
     - +103.7
   * - ``u_rate_output.waiting_low[5]``
     - ``rate_ready``
     - +15.3
     - +30.7
     - 61.4 (one, needed by a ``tile[5]`` output)
     - none
     - +15.3
   * - ``row[1].u_level_input.beat_nonzero``
     - ``lvl1_data[199]``
     - +19.0
     - +32.4
     - 182.3 (three)
     - ``hold13330``, 36.6 (+11.0)
     - +55.6
   * - ``u_context_loader.bc_data[28]``
     - ``ctx_data[28]``
     - +28.1
     - +51.7
     - 302.9 (four)
     - none
     - +28.1

The level ports stand on the west edge and their registers 65 to 150 um
into the spine. ``core_rst_n`` enters at the south edge (197, 0) and crosses
165 um through the channel between tiles 5 and 6 to ``row[1]``'s register, and
``rate_ready`` enters on the east edge. The worst path, from the flat report::

     4.39  682.96 ^ tile[5].u_tile/u_group_context.group_states[16]$_DFF_P_/CLK
   530.00 1212.96 v input external delay
    87.01 1347.03 v hold12418/Y (HB3xp67_ASAP7_75t_R)
    56.72 1403.75 v hold12419/Y (HB2xp67_ASAP7_75t_R)
    57.27 1683.98 v hold13329/Y (HB2xp67_ASAP7_75t_R)
             2.18   slack (MET)

Two causes:

- The flat run counts the port budgets from the register nearest the mean
  arrival of both levels. At SS the tiles' registers average 633.9 ps and
  the top's 619.5 ps, so the block's mean is 632.7 ps, and the reference is a
  tile register with a late arrival of 683.0 ps, where sign-off's
  (``u_context_loader.bc_data[63]``) has 667.5 ps. Every input path is 15.4 ps
  shorter than at sign-off. The hand-off constraints count from a top register
  as well (670.2 ps), and with the top's reference our flat session reads
  +14.5 ps.
- The same inputs carry the delay cells of their hold repair: 61 to 303 ps at
  SS on the paths above. A delay cell is 2.4 times slower at SS than at FF
  (HB3: 36 ps and 87 ps), where the clock tree is 1.8 times slower, so every
  picosecond padded for hold at FF costs 2.4 ps of setup at SS. On five of
  the seven endpoints the last cell is one that sign-off does not need, put
  in by the flow file's view, the ECO's aim or the global-route repair, and
  on both ``beat_nonzero`` registers it is the cell at the D pin that every
  path shares.

.. list-table:: What would widen the flat setup margin
   :header-rows: 1

   * - change
     - flat, func at SS
     - cost
   * - the six hold cells above that sign-off does not need taken out after
       the last ECO round, where every mode keeps its hold margin without
       them
     - +15.3 ps (the ``rate_ready`` path), then +28.1 ps and the tiles'
       +31.1 ps (slack plus the cells' delay, not re-timed)
     - 0.45 um2 fewer hold cells, and sign-off hold at the two
       ``beat_nonzero`` registers falls to +9.4 and +11.0 ps
   * - flat port budgets counted from the top's own registers, as sign-off and
       the hand-off constraints count them
     - +14.5 ps at once, about +28 ps with the row above
     - nothing in the layout, but the flat run then no longer charges the
       tiles' later registers to the ports

The level inputs' own runs (``hold12418`` with ``hold12419``, and their
kind) give 58 to 60 ps at FF where sign-off asks 17 to 19 ps. The
difference is the delay cells' steps and the flow's views again, and it
shrinks with the mode-file repair.

Not checked
-----------

- No layout was rebuilt. The trial repairs place cells and estimate their
  wires, and the release run's ECO rounds lost 6 to 8 ps from such estimates
  to the routed result. The "without them" figures are the slack plus the
  removed cells' delay, not a new timing run.
- The lead of 15 ps was tried as source latency on the scan clocks of groups
  1 to 3 in capture at FF only, in sign-off's view. Shift, SS and TT were not
  timed with it, nor the flow's tile-pin aim that would produce it.
- The hold-cell columns take each cell's run out alone, on the worst path
  through the cell. Cells that share a net, or two runs on one path taken
  out together, can behave otherwise. The stage of a cell is told by the
  databases it appears in, since the global-route repair's own log was
  written over by the ECO rounds.
- The per-cell views ran in the router's timer, within 0.1 to 2 ps of
  sign-off on the paths that we compared. Flat timing at FF, the tiles' own
  paths and the flow's view at TT were not looked at.
- Moving the ``fail_mask`` registers off the north edge, nearer the spine
  and earlier on the tree, was not tried.
- Every figure on an SRAM path rests on the SRAM's typical view.
