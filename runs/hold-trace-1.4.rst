Hold cells and thin margins of release 1.4
==========================================

We traced the hold cells, the clock arrivals around the new gates and the
thinnest hold margins on release 1.4's final layouts, commit af7c585, as
the release run left them. Nothing was built or changed. Every figure
below comes from the router's timer with one corner loaded. It read the
final database, the sign-off command's own extraction of that corner
(top-signoff-7, tile-signoff-11), the sign-off libraries and the mode
constraints of the release commit (``func`` unless a mode is named). The
script is ``scripts/hold_trace.tcl``. Arrivals are in ps. A register's
"mid" arrival is halfway between its early and late clock arrival, the
value that the port budgets' mean is taken over.

The top's reference
-------------------

The port budgets count from the register nearest the mean clock arrival.
The helper takes the mean over every rising-edge register of ``core_clk``,
halfway between early and late arrival. Macros (the SRAMs and the tiles)
and clock gates are left out. At FF that is 3,012 registers, with a mean
of 352.5 ps. The register nearest it is ``u_context_loader.bc_data[4]``
(early 324.4, late 380.5). At SS the mean is 629.3 ps and the reference is
``tile[4].u_slice.tu_mask[54]``.

Note that a hold check from a port launches at the reference register's
early arrival and captures at the end register's late arrival, and that
the timer gives no reconvergence credit between the two. A level register
clocked exactly at the mean still sees about 56 ps between the two at FF,
most of it the 5% derate over 350 ps of tree. That gap, not the offset of
the gated copy, is what the padding on the level inputs pays for.

Hold cells of the top by port
-----------------------------

The top holds 3,275 hold cells (416 HB1, 325 HB2, 1,552 HB3, 944 HB4, 37
BUFx2 and one BUFx4, all named ``hold*``, which is the test that
``cell_mix.py`` applies). That script counts area only and follows no
chain. We took each cell's fan-in back to its start points. A cell whose
fan-in holds a live input port (case-analysis constants left out) is
counted under that port, and every other cell under the module of the
pins it pads. Release 1.4's record counted 1,724 cells at the level
inputs' registers by following each chain forward, so the two counts
differ a little in method.

.. list-table:: Hold cells by input port, top at FF
   :header-rows: 1

   * - port
     - bits
     - hold cells
     - cells on one bit's own path
   * - ``lvl0_data``
     - 256
     - 805
     - 3 (225 bits) or 4 (31 bits)
   * - ``lvl1_data``
     - 256
     - 804
     - 2 (1 bit), 3 (230 bits) or 4 (25 bits)
   * - ``lvl0_info``
     - 32
     - 55
     - 1 to 4
   * - ``lvl1_info``
     - 32
     - 48
     - 1 to 3
   * - ``lvl0_info`` with ``lvl0_valid``
     -
     - 37
     - shared, after the ``taken`` logic
   * - ``lvl1_info`` with ``lvl1_valid``
     -
     - 23
     - shared, one with ``ctx_*`` too
   * - ``lvl0_valid``, ``lvl1_valid`` alone
     - 1, 1
     - 14, 7
     -
   * - ``ctx_data``
     - 64
     - 257
     - 2 to 7, mostly 4
   * - ``ctx_info``, ``ctx_valid``
     - 3, 1
     - 6
     -
   * - ``rate_ready``
     - 1
     - 4
     -
   * - ``reg_*``
     -
     - 6
     -
   * - ``core_rst_n``
     - 1
     - 3
     -
   * - all level ports
     -
     - 1,793
     -
   * - all other ports
     -
     - 276
     -

Of the level cells, 1,591 pad single data bits into the gated beat copy
and 24 sit after the ``|lvl_data`` reduction into ``beat_nonzero``. The
info and valid cells end on the ungated registers (header, ``in_tu``,
``lvl_ready``, error flags) and on 35 beat copy bits of ``info``.

.. list-table:: Hold cells between registers, by the module they pad
   :header-rows: 1

   * - end
     - hold cells
   * - tiles' input pins
     - 775
   * - top-level registers and outputs outside the named modules
     - 88
   * - buffer slices
     - 85
   * - dispatchers
     - 67
   * - memory BIST
     - 65
   * - level inputs (register to register)
     - 51
   * - rate output
     - 26
   * - context loader
     - 13
   * - register bridge
     - 12
   * - reset control
     - 3
   * - SRAM pins
     - 1
   * - more than one module
     - 20
   * - total
     - 1,206

The level data are padded well beyond what sign-off needs. Bit 0 of row 0
carries three cells (101.8 ps) and keeps 56.1 ps of hold slack at FF in
``func``::

   324.4 ^ u_context_loader.bc_data[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   331.3 ^ lvl0_data[0] (in)
   348.2 ^ input79/Y (BUFx2_ASAP7_75t_SL)
   385.7 ^ hold12859/Y (HB4xp67_ASAP7_75t_R)
   421.5 ^ hold12860/Y (HB4xp67_ASAP7_75t_R)
   450.0 ^ hold12861/Y (HB3xp67_ASAP7_75t_R)
   334.3 ^ row[0].u_level_input.u_beat_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   389.7 ^ row[0].u_level_input.beat_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    56.1   slack (MET)

The least level-data hold slack at FF is +37.3 ps in ``func`` and
``bist`` (``row[0].u_level_input.beat_nonzero``) and +22.9 ps in
``capture`` and ``shift``, where the ports count from ``scan_clk0``'s
reference. Without its cells bit 0 would miss by about 45 ps, so two
cells in place of three would do for most bits. The flow's hold repair
runs at global route against its own constraints, which froze the
reference at clock tree synthesis (``row[1].u_dispatcher.bus_data[292]``,
early 325.1 ps on the final layout, about where the sign-off reference
is). We did not find why that repair padded about 25 ps more than the
final layout needs. Its log of the ends it padded was not kept.

Level registers and their clocks
--------------------------------

.. list-table:: Clock arrival at FF of the registers that the level ports feed (ps; mean 352.5)
   :header-rows: 1

   * - registers
     - count
     - early, least
     - mid, least to most
     - mid, mean
     - against the mean
     - late, most
   * - row 0 beat copy, behind ``row[0].u_level_input.u_beat_gate``
     - 265
     - 330.1
     - 359.3 to 363.3
     - 361.2
     - +8.7 (+6.8 to +10.8)
     - 392.7
   * - row 0 header (``beat_header``)
     - 25
     - 323.0
     - 351.2 to 363.1
     - 353.4
     - +0.9
     - 391.5
   * - row 0 other ungated
     - 5
     - 323.7
     - 352.0 to 363.1
     - 358.1
     - +5.6
     - 391.5
   * - row 1 beat copy, behind ``row[1].u_level_input.u_beat_gate``
     - 265
     - 320.3
     - 348.3 to 355.0
     - 353.8
     - +1.3 (-4.2 to +2.5)
     - 384.1
   * - row 1 header
     - 25
     - 320.7
     - 348.6 to 354.2
     - 350.4
     - -2.1
     - 382.6
   * - row 1 other ungated
     - 5
     - 320.9
     - 348.8 to 351.8
     - 350.4
     - -2.1
     - 379.5

Over the whole top at FF the ungated registers average 342.6 ps, the beat
copies 357.5 ps and the four bus copies 348.0 to 358.6 ps. Row 1's beat
copy sits within 2.5 ps of the mean, row 0's 7 to 11 ps after it, and
yet both rows carry the same padding (799 and 792 cells on single bits).
The offset of the gated copy is therefore a small part of the cost.

.. list-table:: Clock gates of the top at FF
   :header-rows: 1

   * - gate
     - place (um)
     - CLK early, late
     - leaves, mid mean
     - below the gate
     - clock buffers below
     - registers (um)
   * - ``row[0].u_level_input.u_beat_gate``
     - 69.7, 205.6
     - 273.5, 321.9
     - 361.2
     - 63.5
     - 11
     - x 53.9 to 130.8, y 193.7 to 217.5
   * - ``row[1].u_level_input.u_beat_gate``
     - 74.0, 147.6
     - 258.1, 304.2
     - 353.8
     - 72.7
     - 13
     - x 50.3 to 130.5, y 133.0 to 160.5
   * - ``row[0].u_dispatcher.bus_copy[0].u_bus_gate``
     - 124.7, 185.9
     - 253.3, 298.6
     - 358.6
     - 82.7
     - 10
     - x 76.0 to 124.5, y 186.4 to 217.2
   * - ``row[0].u_dispatcher.bus_copy[1].u_bus_gate``
     - 268.7, 183.2
     - 241.8, 285.6
     - 348.0
     - 84.3
     - 16
     - x 268.6 to 305.6, y 181.3 to 217.5
   * - ``row[1].u_dispatcher.bus_copy[0].u_bus_gate``
     - 124.7, 164.8
     - 252.7, 297.7
     - 357.1
     - 81.9
     - 15
     - x 76.0 to 124.5, y 133.0 to 164.3
   * - ``row[1].u_dispatcher.bus_copy[1].u_bus_gate``
     - 268.4, 166.5
     - 243.7, 287.8
     - 351.2
     - 82.0
     - 15
     - x 268.6 to 308.0, y 132.2 to 165.9

"Below the gate" is the leaves' mid mean less the gate's clock pin mid.
Every gate hangs four or five buffers below the clock mux ``_17465_`` on
the ungated tree. The level pins stand on the west edge (row 0 at y 199.8
to 218.4 um, row 1 at y 138.3 to 156.3 um). The beat gates are placed 70
and 74 um in from that edge, inside the span of their copies, and the
header registers lie at the far side of each span (x 126.6 to 130.7 um).
The bus gates stand at the west end of the copy they clock (x 124.7 um
for copy 0, 268.5 um for copy 1).

Enable paths of the gates
-------------------------

Each gate's enable is timed by the clock gating check at ``ENA``. The
beat gate's enable is ``lvl*_valid & lvl_ready`` (``taken``) straight
from the port, and the bus gate's is ``beat_valid | bist_grant`` from
registers.

.. list-table:: Gating checks at ENA (ps)
   :header-rows: 1

   * - gate
     - setup at SS
     - hold at FF
   * - row 0 beat gate (from ``lvl0_valid``)
     - +208.2
     - +73.6
   * - row 1 beat gate (from ``lvl1_valid``)
     - +153.3
     - +96.6
   * - row 0 bus gates, copy 0 and 1
     - +629.3, +475.2
     - +133.9, +194.0
   * - row 1 bus gates, copy 0 and 1
     - +637.2, +550.9
     - +156.4, +184.7

The worst of them, at SS::

   680.1 ^ tile[4].u_slice.tu_mask[54]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  1210.1 v input external delay
  1212.2 v lvl1_valid (in)
  1296.7 v _17488_/Y (AND2x4_ASAP7_75t_SL)
  1383.5 v row[1].u_level_input.u_beat_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  1623.2 ^ row[1].u_level_input.u_beat_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -51.5 library setup time
   153.3 slack (MET)

The port's launch counts from the reference register, not from the gate,
so the gate's clock pin could arrive 153 ps earlier at SS (row 1, 208 ps
for row 0) before this check goes negative. An earlier gate clock only
adds to the hold side. The bus gates have 475 ps or more. Note that this
does not match top-gating-6, where lifting the gates one net took the
flow's setup to +2.6 ps. That figure was the flow's own, under its own
constraints, and we did not find which path it was.

The tile
--------

The tile's final layout holds 1,247 hold cells (1,069 BUFx2, 178 BUFx4),
the same count as tile-gating-5. Release 1.3's tile had about 1,167: the
record "Closing the clock-gated layouts" gives 1,435 for tile-gating-3
and 268 more than release 1.3. At FF the mean is 179.5 ps over 4,014
registers.

.. list-table:: The tile's registers at FF (ps)
   :header-rows: 1

   * - registers
     - count
     - mid mean
     - mid, least to most
     - early least, late most
   * - behind ``u_tile_gate``
     - 1,127
     - 180.3
     - 174.4 to 184.5
     - 158.8, 201.0
   * - behind the group gates (context store beats, group load, read port)
     - 2,559
     - 179.3
     - 172.6 to 184.5
     - 157.7, 201.4
   * - ungated (inputs, counter and gate control)
     - 328
     - 178.8
     - 174.6 to 182.2
     - 159.9, 197.5

The tile gate's clock pin arrives at 74.2 ps early and 89.6 ps late, and
its leaves 98.4 ps later on average, through 49 clock buffers (42 of them
BUFx10). The ungated tree of the tile has 40 buffers on its own net and the
tile 246 in all. Every group gate hangs from the ungated tree, not from the
tile gate. The gated logic is clocked 1.5 ps after the ungated registers
on average and at most 10 ps apart at the extremes.

.. list-table:: The tile's hold cells at FF, by launch and capture
   :header-rows: 1

   * - launch, capture
     - hold cells
   * - context store beat gate to context store beat gate
     - 596
   * - input ports to ungated registers (``tu_mask`` 170, ``ctx_data`` 155,
       ``tu_header`` 67, other 27)
     - 419
   * - other group gates (group load, context store, read port) among
       themselves or with ungated registers
     - 91
   * - with a register behind ``u_tile_gate`` at either end
     - 140
   * - ungated to ungated
     - 1

By capturing module: context store 811, scan sequencer 278, group context
47, level lanes 41, read port 29, rate accumulator 16, side cost 15, and
10 elsewhere. So the tile gate itself accounts for about 140 cells. Most
of the tile's padding is on the context store's beat registers, shifted
in from their neighbours, and on the input ports.

The two thinnest margins
------------------------

Top at FF, +4.0 ps in every mode (sign-off's ``hold.rpt``). The path is a
scan stitch from a buffer slice on the ungated tree to a bus copy
register behind its gate, with no logic or hold cell between::

  321.6 ^ tile[6].u_slice.tu_header[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
  351.5 v row[1].u_dispatcher.bus_data[94]$_DFF_P_/SI (SDFHx4_ASAP7_75t_SL)
  298.1 ^ row[1].u_dispatcher.bus_copy[1].u_bus_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  376.2 ^ row[1].u_dispatcher.bus_data[94]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    8.0   clock uncertainty
  -40.5   clock reconvergence pessimism
    3.7   library hold time
    4.0   slack (MET)

The capture clock is 54.6 ps after the launch clock. The two split at
``clkbuf_leaf_2__09661_``, which gives 40.5 ps of credit back, and the
29.9 ps from ``QN`` to ``SI`` covers the rest with 4.0 ps left. The
margin is set by the bus gate's subtree (the gate and three buffers) being
longer than the slice's branch. The flow's hold repair aims at 5 ps. Its
final report gives +4.5 ps as the worst hold in its own extraction but
does not list this path, so we can't say what the flow read on it.

Flat shift hold at FF, +4.8 ps (``flat/shift_ff.paths``). The path is the
top's ``rate_data[26]`` output, timed against the reference of both levels
together, which is a tile register behind its group load gate::

  307.7 ^ u_rate_output.rate_data[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
  380.0 v rate_data[26] (out)
  303.0 ^ tile[0].u_tile/u_group_context.u_load_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  375.5 ^ tile[0].u_tile/u_group_context.group_coeff[227]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    8.0   clock uncertainty
   -8.3   clock reconvergence pessimism
    4.8   slack (MET)

Here the margin is set by the reference. The flat mean sits in the
tiles, about 68 ps after the top's output register, and the output has
only 72.3 ps of path (an inverter and the port buffer) with no hold cell.
The top's own constraints count from the top's own mean, so neither the
flow nor the top's sign-off pads this output.

What was not checked
--------------------

- The enable paths were read under the mode constraints alone. Reading
  them under the flow's own constraints failed in our session, because the
  written constraints call the helper that they no longer source.
- Why the flow padded the level data about 25 ps beyond the final need is
  open. The padding was not removed in a trial, so the saving is
  estimated from the slacks above.
- Release 1.3's figures are those of its records, because no 1.3 layout is
  on disk. The tile's 1.3 hold count is derived, not read.
- TT was not read.
