Dividend-CRE integration notes
==============================

``cre_top`` is a 400 x 350 um hard block on ASAP7. It contains eight copies of
the tile ``cre_tile`` in two rows of four on a central spine, and 16
``fakeram7_64x256`` SRAMs, a pair in the notch of each L-shaped tile. Signals
are routed on M1 to M7, and the supply comes from M8 and M9 straps fed by bumps
on a 50 um pitch. The ports and registers are given in "Dividend-CRE
interface" and the port budgets in "Dividend-CRE timing budgets". These notes
give what the chip must provide around the block and what it receives with it.

Figures from the layout name the run that gave them. Runs tile-signoff-12
and top-signoff-8 are the sign-off runs of the release run of release 1.5
(``make signoff`` from a clean checkout of commit 25036a4), and
tile-signoff-11 and top-signoff-7 those of release 1.4. Earlier figures
name runs of release 1.1 (tile-signoff-7, top-signoff-3) and of the layout
of commit 537fd9c (top-signoff-1), whose top had a 95.904 um tile pitch.
Floorplan and pin figures are taken from the layout scripts of the checkout.
The tile is signed off. The top passes every check of its sign-off run but
the macro check, which reads the L-shaped tile as its bounding box, a limit
of the command that the README lists.

Releases 1.4 and 1.5 change nothing at the ports: the pins, their sides
and layers, the port budgets, the register map and every outcome in
"Dividend-CRE interface" are those of release 1.3. What changed for the chip
is the power (section "Power") and the clock gates inside the block, which
pass every edge in shift and follow their enables in capture from release
1.5 on (section "Test").

Floorplan and pins
------------------

The tiles stand at a pitch of 96.336 um, which leaves 9.774 um channels
between them. The row of four is 375.570 um long and starts 12.960 um from
the west edge, so the west strip is 12.960 um wide and the east strip
11.470 um. The north row (tiles 0 to 3, west to east) stands from 220.320 to
345.330 um, and the south row (tiles 4 to 7) is mirrored about the spine
from 4.998 to 130.008 um. The spine between them is 90.312 um high and holds
the top's own cells.

Every port stands on the edge nearest the logic that uses it. Under a tile
only M7 passes, north to south, with no row for a repeater, so the clock,
reset, test and scan pins on the south edge stand in front of the channels
and strips. Positions are in um from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um)
     - ports
   * - west
     - y 176.2 to 219.3 (north half of the spine)
     - ``lvl0_*`` (290 pins)
   * - west
     - y 131.0 to 174.2 (south half of the spine)
     - ``lvl1_*`` (290 pins)
   * - east
     - y 176.2 to 219.3
     - ``ctx_*`` (71 pins)
   * - east
     - y 131.0 to 174.2
     - ``rate_*`` (50 pins)
   * - north
     - anywhere along the edge
     - ``reg_clk``, ``reg_rst_n`` and the register port (77 pins)
   * - south
     - x 1.6 to 12.5 (west strip)
     - ``scan_in`` and ``scan_out`` of chains 8 to 15 and 40 to 47 (tiles 0 and 4)
   * - south
     - x 100.0 to 108.8 (first channel)
     - chains 16 to 23 and 48 to 55 (tiles 1 and 5)
   * - south
     - x 196.4 to 205.1 (middle channel)
     - ``core_clk`` (at x 200.745 on M5), ``core_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_clk0`` to ``scan_clk3``, chains 0 to 7
   * - south
     - x 292.7 to 301.5 (third channel)
     - chains 24 to 31 and 56 to 63 (tiles 2 and 6)
   * - south
     - x 389.0 to 398.4 (east strip)
     - chains 32 to 39 and 64 to 71 (tiles 3 and 7)

Pins on the north and south edges are on M5 and M7, and pins on the east and
west edges on M4 and M6. Within its span a pin's exact place is chosen by the
pin placer, so the top's LEF is the reference. That LEF blocks every layer
from M1 to M9 over the whole die, so the chip routes nothing over the block.
It also carries an ``OVERLAP`` rectangle over the die, which a tool reading
the kit's technology LEF drops with an undefined-layer message.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - requirement on the chip
   * - ``core_clk``
     - 1176 ps (850 MHz)
     - func, bist
     - held low in shift and capture
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - func, bist
     - held low in shift and capture
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - shift, capture
     - held low in func and bist. At most 50 ps apart at the block's pins,
       apart from the stagger

The constraints take 35 ps of setup uncertainty on ``core_clk`` and
``reg_clk``, 300 ps on the scan clocks and 8 ps of hold uncertainty on every
clock. The chip's jitter must fit within them.

``core_clk`` enters at the middle of the south edge and runs up the channel
between tiles 5 and 6 to the spine. Every port budget counts from the mean
clock arrival at the block's own registers, so the chip's clock tree must
balance its port registers against that arrival and not against the pin. In
top-signoff-3 (the release run) the top's registers were reached 644 ps after
the pin at SS, with 102.2 ps of skew between them. The stand-alone SDC files
give the reference arrival of each clock at each corner as numbers.

In shift the group edges come 0, 2.5, 5.0 and 7.5 ns into each 10 ns cycle on
``scan_clk0`` to ``scan_clk3``. In capture the four clocks are in phase. The
block's hold repair between stagger groups counts on the 50 ps bound, so it
is a requirement on the chip's four scan clock paths. In test the top's
core and register domains both run on ``scan_clk0``.

Resets
------

Both resets are synchronous and active low, so each clock must run while its
reset is low. A reset acts at the first edge of its own clock that samples it
low, so one cycle of that clock is the minimum length. Ready, valid and
acknowledge outputs are low from the next cycle until the reset pipeline has
finished, so no handshake completes in between, and the chip needs no count
of its own.

.. list-table::
   :header-rows: 1

   * - reset
     - clock and budget
     - outcome when asserted alone
   * - ``core_rst_n``
     - ``core_clk``, 700 ps input budget
     - TUs in flight and their results are dropped, both context banks count
       as not loaded, a running BIST stops (``aborted``), ``ERROR`` and the
       BIST result are cleared. Register accesses go on.
   * - ``reg_rst_n``
     - ``reg_clk``, 4 ns input budget
     - ``reg_ack`` stays low, and a pending BIST start and ``aborted`` are
       cleared. A start that the core has not granted is dropped. Traffic
       goes on, and a running BIST completes and can be read afterwards.

At power-up both resets must be low together until ``reg_clk`` has risen
once. Until then the flag that lets the core take a BIST start is unknown.
After that edge each reset can be asserted alone, for one cycle of its clock
or longer, and the two can be released in either order. The full list of
outcomes is in the interface note, section "Resets".

Power
-----

The chip places a bump every 50 um over the die, 8 columns by 7 rows with the
first centre 25 um from the south-west corner, VDD and VSS alternating in a
checkerboard with VDD at that first bump. The block's supply pins are its M9
straps. Each rail has a 1.6 um strap every 10 um on M9 (vertical) and on M8
(horizontal), VDD centred 2.5 um and VSS 7.5 um past each multiple of 10 um,
so two straps of each rail pass under every bump on each layer, and the bump
feeds those of its own rail. The straps cover 16% of each layer per rail.

Below them the grid has M7 straps 0.544 um wide every 10.8 um, running north
to south over the tiles, M6 straps on a 5.4 um pitch and two M5 straps per
rail every 5.4 um outside the tiles, and M1 and M2 rails. The tiles join M7 at their own M6 straps. The
SRAMs join through a grid of their own on M5 and M6 from their M4 pins.

Static drop is held to 3% a rail at 1.25 times full-load power, which is 2.4%
at the workload's own power. The two levels' drops add, so the top's grid
gets 1.9% and a tile 0.5%. The shift workload is held to the same shares.
Drop is measured from the bump points with 16 um pads, so the bumps and the
package are outside these figures.

For the chip's power budget, at 850 MHz and the typical corner:

.. list-table::
   :header-rows: 1

   * - state
     - block power
     - of which the 16 SRAMs
     - run
   * - full load, each SRAM at its Liberty power
     - 63.56 mW (top's own cells 16.09, SRAMs 10.21, tiles 8 x 4.658)
     - 10.21 mW, an estimate
     - top-signoff-8
   * - full load as the requirements define it, each SRAM at 3 mW more
     - 111.56 mW
     - 58.21 mW
     - top-signoff-8
   * - idle: contexts loaded, no TU in flight, clock running
     - 10.36 mW (top's own cells 2.78, SRAMs 2.06, tiles 8 x 0.690)
     - 2.06 mW, an estimate
     - ``make idle-power``, release run of release 1.5

Release 1.4 drew 64.59 mW at full load and 10.25 mW idle, and release 1.3
91.43 mW and 61.91 mW, measured the same way. The SRAM has a typical Liberty only, so every figure with the SRAMs in
it is an estimate.

.. list-table::
   :header-rows: 1

   * - mode
     - level
     - power
     - worst static drop
     - share
     - run
   * - func, full load
     - ``cre_tile``
     - 4.658 mW
     - 0.317%
     - 0.5%
     - tile-signoff-12
   * - func, full load
     - ``cre_top``
     - 111.56 mW, each tile at 4.658 mW and each SRAM at its Liberty power
       plus 3 mW
     - 0.611% VDD
     - 1.9%
     - top-signoff-8
   * - shift
     - ``cre_tile``
     - 2.062 mW
     - 0.056% VDD, 0.066% VSS
     - 0.5%
     - ``make ir-shift-tile``, release run of release 1.5
   * - shift
     - ``cre_top``
     - 22.08 mW, each tile at 2.062 mW
     - 0.150% VDD (1.05 mV), 0.111% VSS (0.78 mV)
     - 1.9%
     - ``make ir-shift-top``, release run of release 1.5

Full load is all tiles on random 32x32 TUs with each SRAM at 3 mW. The drop
check can only add a fixed figure to what the SRAM's Liberty gives under the
workload, so the functional run adds 3 mW to each SRAM, which errs on the
safe side by the Liberty's own figure. Releases 1.2 and 1.3 counted each
SRAM at its Liberty's 2.44 mW alone. In function the SRAM clocks run only
for an access, in shift test mode stops them, which ``make ir-shift-top``
checks in the run's activity, and each SRAM draws its leakage and a little
pin power.

In the 1.2 ns after a shift edge the drop is computed, since it needs tiles
at different powers. It is at most 0.971% on VDD and 0.865% on VSS at the
top (group 0, release run of release 1.5), and 0.351% on VSS in a tile
(measured), a margin
check and not a limit. The run records "Top power" and "Shift-mode IR drop" give the
reports. Capture and BIST were not measured on their own, and dynamic drop on
a single edge was not checked.

Test
----

Scan is full, with 72 chains. Chains 0 to 7 hold the top's own flops, and
chains 8+8t to 15+8t hold those of tile t. No chain crosses a stagger group,
so no chain has a lockup latch, and ``scan_en`` and ``test_mode`` reach their
flops through buffers alone. Chains are at most 700 flops long. The tile's are
at most 499 (``make dft-checks`` on the layout of tile-signoff-5).

.. list-table::
   :header-rows: 1

   * - chains
     - flops of
     - stagger group and clock
   * - 0 to 7
     - top
     - 0, ``scan_clk0``
   * - 8 to 15, 56 to 63
     - tiles 0 and 6
     - 0, ``scan_clk0``
   * - 16 to 23, 64 to 71
     - tiles 1 and 7
     - 1, ``scan_clk1``
   * - 24 to 31, 40 to 47
     - tiles 2 and 4
     - 2, ``scan_clk2``
   * - 32 to 39, 48 to 55
     - tiles 3 and 5
     - 3, ``scan_clk3``

The tester drives and strobes every chain against the group-0 edge.

.. list-table::
   :header-rows: 1

   * - signal
     - rule, with the period of 10 ns
   * - ``scan_in``, ``scan_en``
     - change 8.0 to 9.0 ns after a group-0 edge, which is after the group-3
       edge and before the next group-0 edge
   * - capture pulse
     - the next group-0 edge after ``scan_en`` falls, on all four scan clocks
       in phase
   * - ``scan_out``
     - strobed at the next group-0 edge, with 0.5 ns of tester setup
   * - ``test_mode``
     - 1 in shift and capture, 0 in func and bist, changed only while every
       clock is stopped
   * - ``scan_in`` outside test
     - held low in func and bist

Every chain therefore loads the same bit on each shift cycle. Every clock
gate takes its test enable from ``scan_en``, so in shift it passes every
edge and in capture it follows its functional enable, and scan observes the
gates' enables. The SRAM clock gates stay shut in both. ASAP7 scan flops
have only an inverted output, so a chain may invert from ``scan_in`` to
``scan_out``, and the chain description gives each chain's parity.
Compression belongs to the chip.

The chain descriptions are written from the final netlists by
``make handoff`` into ``build/handoff/cre_tile/cre_tile_chains.txt`` and
``build/handoff/cre_top/cre_top_chains.txt``, and by ``make dft-checks`` into
``build/dft/``, where the chain flush and capture of every chain run on the
same netlists. A description gives the timing rules above as ``rule``
records, then each chain's ports, clock, group, length and parity, each tile
segment with its place and orientation at the top, and each flop with its
cell and place in the layout.

BIST
----

Memory BIST is started and read through the register port.

1. Write 1 to ``BIST_CTRL.start`` (address 0x01, bit 0).
2. Read ``BIST_STATUS`` (address 0x02) until ``done`` (bit 1) or ``aborted``
   (bit 3) is set.
3. ``fail`` (bit 2) shows that some SRAM failed, and bits 31:16 name them
   (bit 2t+b is tile t, buffer b, with A as 0).

The core first lets both level inputs and the context input run to a TU or
load boundary, then waits until every buffer is released and every tile is
idle. It then runs March C- on the eight A buffers and the eight B buffers in
turn, 640 cycles a set. Results still waiting in the tiles leave on
``rate_*`` during the test. On a block without traffic the run takes the
times below, as the specification derives them in section "Memories".

.. list-table::
   :header-rows: 1

   * - interval
     - length
   * - from the grant to ``done`` in the core
     - 1300 ``core_clk`` cycles
   * - ``busy`` (the SRAMs owned by BIST)
     - 1301 ``core_clk`` cycles
   * - level inputs not ready
     - 1317 ``core_clk`` cycles
   * - from the start write's ``reg_ack`` to a read that shows ``done``
     - at most 161 ``reg_clk`` cycles, with both clocks at their periods

A start written while ``busy`` reads 1 is ignored, and a core reset ends a
run. ``core_ready`` (bit 4) shows that the core is out of reset.

Hand-off views
--------------

``make handoff`` builds both levels to GDS from the checkout and then writes
the views into ``build/handoff/``. Once the layouts exist,
``make handoff-views`` writes the views alone. It reads the final databases,
and a missing one fails the run rather than starting a layout stage.

.. list-table::
   :header-rows: 1

   * - view
     - ``cre_tile/``
     - ``cre_top/``
   * - GDS
     - ``cre_tile.gds``
     - ``cre_top.gds``, with the tiles merged and the SRAMs empty
   * - LEF abstract
     - ``cre_tile.lef``
     - ``cre_top.lef``
   * - netlist
     - ``cre_tile.v``
     - ``cre_top.v``
   * - Liberty at SS, TT and FF
     - ``cre_tile_ss.lib`` and so on
     - ``cre_top_ss.lib`` and so on (estimates)
   * - SPEF at SS, TT and FF
     - ``cre_tile_ss.spef`` and so on
     - ``cre_top_ss.spef`` and so on
   * - SDC of each mode and corner
     - ``sdc/cre_tile_func_ss.sdc`` and so on (func, shift, capture)
     - ``sdc/cre_top_func_ss.sdc`` and so on (func, shift, capture and
       bist, estimates)
   * - chain description
     - ``cre_tile_chains.txt``
     - ``cre_top_chains.txt``

The kit's extraction rules hold one process corner, so the three SPEF files
of a level are the same extraction, and they carry no via resistance. Each
Liberty view is written in a session of its own corner from the flow's
constraints without their driving cell. Exceptions given with ``-through``
or ``-to`` are left out of it, so it can be tighter than the block on those
paths.

The project's constraints take their reference clock arrivals from the
layout while they are read. The stand-alone SDC files carry them as numbers
instead, one mode at one corner each, with propagated clocks, and name the
register that gives each reference. Each output carries its own delay, which
credits the clock tree that its register shares with the reference register.
``make handoff`` times every file on the final database with its parasitics,
once with the project's constraints and once alone, and fails unless the
worst setup and hold slack of the design and of every port agree within 1 ps,
the timed endpoints are the same, and the stand-alone file reads without a
warning. The comparison is written to ``build/handoff/sdc_check.txt``. Every
run also checks that the comparison fails on a tile file with the
``res_valid`` budget moved by 5 ps and on one that names a port the tile does
not have.

``build/handoff/MANIFEST.rst`` lists every view with its size and the target
that made it, and marks the top's timing views as estimates. It gives the
commit and whether the working tree was clean, and whether the source digests
in each layout's stage keys match the checkout. It fails on a missing or empty
view, on a top GDS without the tile, and on a missing SRAM view of the kit.

The shift-mode IR reports come from ``make ir-shift-tile ir-shift-top`` and
are recorded in "Shift-mode IR drop".

Late fixes
----------

Both levels hold spare cells for a fix in the metal layers alone
(specification, section "Spare cells"). The reports ``build/cre_tile/spares.txt``
and ``build/cre_top/spares.txt`` of ``make spares-tile spares-top`` list each
spare with its place and the tie cell on each input. The spare flops sit on
leaves of their level's clock tree and on no scan chain. A flop that a fix
takes into use is therefore clocked already, and the fix stitches it into a
chain in metal, as release 1.3's ECO did.

A metal-only fix is written as a change file in ``eco/``, one edit a line,
applied in order. Text after ``#`` is a comment.

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``net NAME``
     - makes the net NAME, which must not exist yet
   * - ``disconnect INSTANCE/PIN``
     - takes the pin off its net
   * - ``connect INSTANCE/PIN NET``
     - puts the pin on NET, which exists already or was made by an earlier
       line

A pin that is on a net is disconnected before it is connected again, except
a spare input, which leaves its tie net when it is connected. No pin that was
on a net may end on none, every net that the change touches must end with
one driver, and no supply pin may be named. ``flow/common/metal_eco.tcl``
makes the change on a level's final database, strips the wires of the
touched nets and routes them again against the standing wires, and writes
the database, a DEF and a report of the cells touched, the nets rerouted and
the layers whose shapes changed. It stops if any cell, fill cell, block pin
or the outline differs from its start. The fix then needs its own sign-off
configuration with the level's limits and a ``[frozen]`` table that keeps
``base_layers``, as ``signoff/cre_top_metal_trial.toml`` has for the trial
in the record "Metal-only ECO trial on the top". A functional fix also needs its RTL
change as a patch, the netlist that synthesis makes from it for the
equivalence check, and the bench run on the new RTL.

The top's own ECO rounds after routing change only what they repair (record
"Incremental ECO rounds"). The tile has no repair after detailed routing, so
no ECO round runs there.

The ERROR register
------------------

``ERROR`` (0x03) holds the five sticky flags of malformed input. Software
clears a flag by writing 1 to its bit, and bits written 0 keep their flags.
A read taken at the third ``reg_clk`` edge after the clear's acknowledge or
later shows the clear, and a core reset clears every flag. The outcomes where
a clear meets an event, another clear, a reset or BIST are in "Dividend-CRE
interface", section "Clearing ERROR". ``ID`` reads version 2.

Release 1.3 added the clear as a metal-only ECO on release 1.2's top. From
release 1.4 it is part of the RTL and is laid out with the rest, so the
top's hand-off views come from its own flow, the spare cells are all spares
again, and the chain description lists no used spare. The register behaves
exactly as in release 1.3.

SRAM views
----------

The SRAM's Liberty is a typical view only (clock to output 218 ps, setup and
hold 50 ps), which the top reads at every corner with a 10% derate. Every
timing figure on a path through an SRAM is therefore an estimate, among them
setup and hold at the SRAM pins and the read data into the tiles. The top's
timing views are made with the SRAMs in place, so the manifest marks all of
them as estimates: the Liberty views, the arrivals and output delays in the
SDC files, and the top's rows in the SDC comparison. The tile contains no
SRAM, and its figures are not estimates.

The SRAM's GDS is not part of the kit, so the 16 SRAMs are black boxes in the
top's GDS, in its DRC and in its LVS. ASAP7 has no LVS deck, so LVS traced the
GDS's metal and vias to the pins of the cells, the tiles and the SRAMs. The
chip must merge the SRAM layout and check the SRAMs in its own DRC and LVS.
The power figures count each SRAM at its Liberty power, so they are
estimates as well.

Tile abstract
-------------

The tile's LEF has a rectangular ``SIZE`` of 86.562 x 125.01 um with
obstructions on M1 to M6 over the two arms of the L only, so the
45.036 x 98.01 um notch is free for the SRAM pair and its wires. The read
pins stand on the notch wall on M4, the spine pins on the south edge of the
east arm, and the supply pins on M6 straps. The kit's technology LEF defines
no ``OVERLAP`` layer, so the L is only in these obstructions. A tool that
reads only bounding boxes reports each SRAM pair as overlapping its tile, as
sign-off's macro check did with 16 overlaps in top-signoff-1 to
top-signoff-3. The top's flow
adds the L on an ``OVERLAP`` layer to run-time copies of the technology LEF
and the tile's LEF, and the project's floorplan check
(``make check-final-top``) holds every SRAM against the L.
