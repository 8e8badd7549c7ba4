Dividend-CRE timing budgets
===========================

Every port of both levels is timed against the mean clock arrival at the
registers of its level, so a budget below is the time from that mean edge to
the port (inputs) or from the port to the next mean edge (outputs). Times are
in ps, as the ASAP7 libraries give them, and loads in fF. A clock cycle leaves
1176 - 35 = 1141 ps for a core path at the slow corner (SS, 0.63 V, 100 C)
and 10000 - 300 = 9700 ps for a scan path. Hold is checked at SS and FF with
8 ps of uncertainty, and every delay carries 5% of on-chip variation, early
and late. The SRAM has a typical view only, so its delays and checks take 10%
instead, and every figure that rests on it is an estimate.

Each mode has its own constraint file, and each level has one more file for
the flow, in which all clocks are defined and ``scan_en`` and ``test_mode`` are
left free, so that hold is repaired on gated registers in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - tile file
     - top file
   * - func
     - ``core_clk``, ``reg_clk``
     - ``test_mode`` 0, ``scan_en`` 0, scan clocks 0
     - ``cre_tile_func.sdc``
     - ``cre_top_func.sdc``
   * - shift
     - scan clocks, staggered
     - ``test_mode`` 1, ``core_clk`` and ``reg_clk`` 0
     - ``cre_tile_shift.sdc``
     - ``cre_top_shift.sdc``
   * - capture
     - scan clocks, in phase
     - ``test_mode`` 1, ``scan_en`` 0, ``core_clk`` and ``reg_clk`` 0
     - ``cre_tile_capture.sdc``
     - ``cre_top_capture.sdc``
   * - bist
     - ``core_clk``, ``reg_clk``
     - as func, and the BIST grant 1
     - none
     - ``cre_top_bist.sdc``
   * - flow
     - all, scan clocks in phase
     - none
     - ``cre_tile.sdc``
     - ``cre_top.sdc``

The figures below for cells come from the kit's RVT Liberty. At SS a flop has
65 ps from clock to QN and 28 ps of setup, and a ``BUFx2`` driving a short
wire takes 40 ps. At FF the flop takes 29 ps and the buffer 19 ps, and the
flop needs 9 ps of hold.

Tile boundary
-------------

Every tile output comes straight from a flop and every tile input reaches a
flop through at most the read select, so each boundary path is a flop at the
top, a spine wire and a flop in the tile (or the reverse). The plan puts the
top's wires at about 600 ps at SS (the write bus and the result wires, with
their repeaters), and the SRAM read at about 385 ps. We give the top a round
share of each cycle and leave the tile the rest, which is far more than a
flop next to its pin needs.

- Spine inputs (``tu_*``, ``ctx_*``, ``res_taken``, the ``bist_*`` inputs and
  ``rst_n``). The top needs 65 ps from its clock to QN and about 600 ps of
  wire, so the budget is 700 ps. The tile keeps 441 ps for its input buffer,
  its wire to the first flop and setup. The earliest change at the pin comes
  from a top flop next to the tile at FF, 29 + 19 = 48 ps after the edge,
  less 30 ps of clock skew between the two levels, so the minimum is 20 ps.
- Spine outputs (``rd_en_*``, ``rd_addr``, ``buf_release_*``, ``res_*`` and
  ``bist_fail``). The top needs about 600 ps of wire and 28 ps of setup, so
  the budget is 700 ps, and the tile keeps 441 ps for 65 ps of clock to QN,
  40 ps of output buffer and its wire. The minimum is 0.
- SRAM read data (``rd_data_a``, ``rd_data_b``). The SRAM gives its data
  218 x 1.10 = 240 ps after its clock, and the first estimate of 385 ps adds the M4
  crossing of the notch channel and the offset of the SRAM clock pin from the
  tile's registers. With 65 ps of margin the budget is 450 ps, which leaves
  the tile 691 ps for the read select and setup. The earliest change is
  218 x 0.90 = 196 ps after the SRAM clock, less 50 ps for an SRAM clock pin
  ahead of the tile's registers, rounded down to 140 ps. Both are estimates.

In shift and capture the tile's functional ports keep these budgets against
``scan_clk``. ``test_mode`` is held by case analysis in every mode and has no
budget.

Scan ports of the tile
~~~~~~~~~~~~~~~~~~~~~~

One tile view serves all four stagger groups, so its scan budgets cover the
earliest and the latest group. In func ``scan_in`` is held low by case
analysis, like the other test controls, and ``scan_out`` keeps the spine
output budget against ``core_clk``, which the last register of a chain meets
easily. At the top, ``scan_en`` and ``scan_in`` change
8.0 to 9.0 ns after a group-0 edge (see below), which a tile of group g sees
2.5g ns later against its own edge.

- ``scan_en`` and ``scan_in``: at least 500 ps after the tile's edge (group
  3), and at most 9000 ps (group 0) plus 300 ps for the top's ``scan_en``
  tree and spine wire, so 9300 ps. The tile keeps 9700 - 9300 = 400 ps for its
  own ``scan_en`` tree and setup.
- ``scan_out``: the tester strobes it at the next group-0 edge, which for a
  group-3 tile comes 2500 ps after its own edge. The tester's setup takes
  500 ps and the top's wire 300 ps, so the tile must deliver within 1700 ps,
  which is an output budget of 10000 - 1700 = 8300 ps. The tile keeps 1400 ps
  after uncertainty. The minimum is 0.

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R``, a mid-size
buffer like the ones that the top places at the tile's pins. A tile output
sees 4 fF: a 20 um stub at 0.17 fF/um and the input of the top's first buffer
(0.5 fF). A top output sees 10 fF: 50 um of wire to the neighbouring block's
input buffer.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - ports
     - way
     - clock
     - min
     - max
     - source
   * - ``lvl0_*``, ``lvl1_*`` (valid, data, info)
     - in
     - ``core_clk``
     - 0
     - 530
     - specification
   * - ``lvl0_ready``, ``lvl1_ready``
     - out
     - ``core_clk``
     - 0
     - 590
     - derived
   * - ``ctx_valid``, ``ctx_data``, ``ctx_info``
     - in
     - ``core_clk``
     - 0
     - 640
     - specification
   * - ``ctx_ready``
     - out
     - ``core_clk``
     - 0
     - 590
     - derived
   * - ``rate_valid``, ``rate_data``
     - out
     - ``core_clk``
     - 0
     - 590
     - specification
   * - ``rate_ready``
     - in
     - ``core_clk``
     - 0
     - 640
     - derived
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - 0
     - 700
     - derived
   * - ``reg_*`` and ``reg_rst_n``
     - in, out
     - ``reg_clk``
     - 0
     - 4000
     - specification
   * - ``scan_en``, ``scan_in``
     - in
     - ``scan_clk0``
     - 8000
     - 9000
     - derived (shift and capture)
   * - ``scan_out``
     - out
     - ``scan_clk0``
     - 0
     - 500
     - derived (shift and capture)

In shift and capture the functional and register ports keep these budgets
against ``scan_clk0``, which clocks the top's own core and register domains in
test. In func and bist ``scan_in`` is held low by case analysis, and paths
to ``scan_out`` are cut, because nothing samples it outside shift. The minimum of every specified budget is 0, which the specification's
limits require.

- ``lvlN_ready`` and ``ctx_ready``: the upstream block uses ready to hold or
  advance its output register, much as the entropy coder does with
  ``rate_valid``, so these take the rate output's 590 ps. Our side keeps
  551 ps.
- ``rate_ready``: it comes from the east neighbour that also sends the
  context load, so it takes the context load's 640 ps. The arbiter keeps
  501 ps for its hold logic.
- ``core_rst_n``: it enters the two-stage reset pipeline directly, so we
  need only the port buffer, up to 200 um of wire from the south edge and
  setup. The chip's reset source gets 700 ps, as a spine input does.
- ``test_mode`` is held by case analysis in every mode.
- The chip must hold ``scan_in`` low (or at least static) outside the test
  modes, as the functional files assume.

Scan timing
-----------

In shift the group edges fall at 0, 2.5, 5.0 and 7.5 ns of each 10 ns cycle.
The shift file gives them as source latency on ``scan_clk1`` to ``scan_clk3``,
so a transfer from an earlier group into a later one is a hold path of up to
7.5 ns.

- ``scan_en`` and ``scan_in`` change 8.0 to 9.0 ns after the group-0 edge,
  which is 0.5 to 1.5 ns after the group-3 edge. Every group then sees the
  change at least 0.5 ns after its last edge and at least 1.0 ns before its
  next one. Against ``scan_clk0`` and with 350 ps of uncertainty this leaves
  650 ps for the ``scan_en`` tree from the port to every scan flop and clock
  gate. The chain description gives the tester this window.
- ``scan_out`` is strobed at the next group-0 edge with 500 ps of tester
  setup, so a group-3 chain has 2500 - 500 - 350 = 1650 ps from its own edge
  to the port.
- The four scan clock ports may be up to 50 ps apart. This skew is added to
  the uncertainty between different scan clocks, 58 ps for hold and 350 ps
  for setup, in shift, capture and the flow file.
- Chains stay in one group, so no scan path crosses a group. The only
  transfers from an earlier group into a later one are the top's functional
  outputs into the tiles of groups 1 to 3 (tiles 1, 2, 3, 4, 5 and 7). Their
  registers take ``scan_in`` while ``scan_en`` is high, and a capture pulse
  comes only with the clocks in phase, so in shift the hold check on these
  functional inputs (``rst_n``, ``tu_*``, ``ctx_*``, ``res_taken`` and the
  ``bist_*`` inputs) is cut. Their setup check stays, as do every scan path
  and every test signal.
- In capture the clocks are in phase and ``scan_en`` is held at 0, so the
  same functional paths are timed with the full hold check.
- In test mode the tile's read register is clocked only through the SE pin of
  its clock gate, because ``test_mode`` holds ENA low. The timer takes a gate
  with a constant ENA as stopped whatever SE does, so the tile's shift file
  sets that ENA (``u_tile_read_port.u_read_gate.u_icg``) to an unknown value.
  Without it the chain through the read register and its scan output go
  untimed in shift.

Register and core crossings
---------------------------

``reg_clk`` and ``core_clk`` are asynchronous. Every path between them ends in
a two-flop ``synchronizer`` or is loaded under the output of one, so each is
bounded to one core period (1176 ps, clock latency ignored) and its hold
check is cut. No clock group or full false path is used. In shift and capture
both domains run on ``scan_clk0`` and nothing crosses.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - BIST start request
     - ``u_reg_port``
     - ``u_reg_bridge.u_start_sync``
     - synchronizer
   * - register domain's reset done, which gates the start in the core
     - ``u_reset_ctrl.reg_ready``
     - ``u_reset_ctrl.u_reg_ready_sync``
     - synchronizer
   * - BIST busy and done, core reset done
     - ``u_mbist``, ``u_reset_ctrl``
     - ``u_reg_bridge.u_status_sync``
     - synchronizer
   * - input and context error flags
     - ``u_level_input``, ``u_context_loader``
     - ``u_reg_bridge.u_error_sync``
     - synchronizer
   * - BIST failing mask
     - ``u_mbist``
     - ``u_reg_bridge.mask_held``
     - qualified by the synchronized done

Each reset enters its own domain's pipeline and reaches the other domain only
through these synchronized levels, so no reset crosses.

In the functional modes one more path shows as a crossing, and is listed
with its reason and not verified: the top's own chains end on registers of
both domains, while the scan outputs are timed against ``core_clk``. Nothing
samples the scan outputs outside shift.

BIST mode
---------

The ``bist`` file is the functional one with the grant register of ``mbist``
held at 1 (its QN at 0), so the SRAM address, data and enables come from the
march and the tiles' read ports compare. The functional file leaves the grant
free, so that the paths that change with it are timed too.

Flow files
----------

The flow files define every clock of their level. The clock muxes pass one
kind of clock at a time, so the functional clocks and the scan clocks form
logically exclusive groups. The scan clocks stand in phase, as in capture,
and the functional ports carry their budgets against both the core clock and
the scan clock, so that hold is also repaired for capture. ``test_mode`` is
static and changes only while the clocks are stopped, so it has a 2 ns budget
against the scan clock, which bounds the clock selects and gate enables that
it drives, and no hold check. At the top ``scan_in`` is cut from setup into
groups 1 to 3, which take it only in shift, but ``scan_en`` is timed into
every group against the in-phase edge, because the capture edge follows its
fall in phase on all four clocks (review H4). Timing views of the tile must be written from the flow file
without its driving cells, which would otherwise be counted into every arc of
the view.

What has been checked
---------------------

- The early sign-off check (constraints, exceptions and completeness in every
  mode and corner, with ideal clocks) passes on the synthesized, placed and
  routed tile, and on the synthesized and placed top. On the placed top it
  was run with the routed tile's timing views, so the paths through the tiles
  and the shift cut at their inputs were judged too.
- The whole-run timing of the routed tile passes in all three modes at SS, TT
  and FF, with extracted parasitics and the mean-arrival references.
- The top's whole sign-off run top-signoff-1 timed every mode at SS, TT and
  FF with extracted parasitics, on the layout of commit 537fd9c. Shift and
  capture passed, and so did setup in every mode. Hold missed in func and
  bist at TT and FF on the SRAMs' write-data pins (-37.6 ps at FF), figures
  that rest on the SRAM's typical view. Its crossing check passed. The
  crossing of the register domain's reset-done flag came with the RTL
  changes after the freeze and was not in that run.
