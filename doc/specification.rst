Dividend-CRE specification
==========================

Dividend-CRE estimates the HEVC residual-coding rate of candidate transform
units (TUs) for the encoder's mode decision. Quantized levels stream in as 4x4
groups on two level inputs, and for each TU the block returns its rate in
units of 1/256 bit, computed with the CABAC context states that were loaded at
the start of the CTU. The block is hardened on ASAP7 at 850 MHz (1176 ps) in
two levels: eight identical logic-only tiles (``cre_tile``) and a top
(``cre_top``) that holds the 16 SRAMs, the dispatchers and the block's ports.

The ports, the register map and the rules that govern requests meeting on one
resource are given in the note "Dividend-CRE interface". The rate is defined in
"Rate computation". This document gives the structure, clocking, modes,
floorplan and budgets, with the derivation of each main size and margin.

Data flow
---------

- Each level input (``lvl0``, ``lvl1``) accepts one 4x4 group a cycle. Input 0
  feeds the north row (tiles 0 to 3) and input 1 the south row (tiles 4 to 7).
- The row's dispatcher picks a tile at the TU's first beat: an idle tile if
  there is one, else the tile with a free buffer and the fewest groups left.
  Each group is written into that tile's free buffer SRAM at word y*8+x. A
  buffer slice next to each tile on the spine keeps that tile's buffer states
  and builds the coded-group mask from a nonzero bit that travels with the
  write bus. The write bus is registered twice, once for the row's two western
  tiles and once for its two eastern tiles (see Floorplan). After the last beat the slice posts the TU to the tile (buffer,
  header, mask).
- The tile reads the groups back in reverse scan order, from the last group
  that holds a nonzero level down to group 0, and releases the buffer after
  its last read. Groups past the last one are never read. A group strictly
  between the last group and group 0 whose mask bit is clear costs one cycle
  for its coded flag. Group 0 always costs its 16 significance flags when it
  is not the last group, and reads as zeros without an SRAM access when its
  mask bit is clear.
- A TU whose mask is empty codes no residual. The tile releases its buffer at
  accept and returns rate 0 through the normal result path.
- ``LANES`` lanes take ``LANES`` coefficients a cycle in reverse scan order. A
  beat may span two groups, so throughput scales with ``LANES``.
- Each tile returns one 48-bit result per TU. The top arbitrates the eight
  tiles onto ``rate_*`` round robin. The order of results between tiles is
  free, and the tag identifies the TU.

Context states arrive as 13 beats of 64 bits a bank. Every tile keeps two banks
of 114 contexts, and each TU selects one in its header. The context loader
keeps, for each bank, a loading flag, a loaded-since-reset flag and an in-use
count, so that a load never changes a bank under a TU that uses it. The rules
are in the interface note, section "Context load".

Units
-----

.. list-table:: Top
   :header-rows: 1

   * - unit
     - function
   * - ``level_input`` (2)
     - input register, header and sideband checks, group nonzero detect
   * - ``dispatcher`` (2)
     - tile and buffer choice, buffer states, write bus, SRAM write control,
       and a buffer slice a tile for the coded-group mask, TU post and
       count of groups left
   * - ``sram_bank`` (16)
     - wrapper of ``fakeram7_64x256`` with its owner select (write, tile
       read, BIST)
   * - ``context_loader``
     - ``ctx_*`` port, bank-in-use protection, broadcast to the tiles
   * - ``rate_output``
     - round-robin arbiter of the tile results onto ``rate_*``
   * - ``reg_port``
     - register file on ``reg_clk``, request/acknowledge protocol
   * - ``reg_bridge``
     - synchronizers between ``reg_clk`` and ``core_clk``, BIST start gate
   * - ``mbist``
     - March C- controller for the 16 SRAMs
   * - ``reset_ctrl``
     - reset pipelines of both domains, reset-done flags for port gating,
       the register domain's flag on the core clock

.. list-table:: Tile
   :header-rows: 1

   * - unit
     - function
   * - ``tile_read_port``
     - A/B read select, read register, BIST compare of each read word
   * - ``scan_sequencer``
     - post queue, last position, reverse group and coefficient order for the
       three scans, last-position cost, read issue, buffer release
   * - ``group_context``
     - coded-group flags, right-and-below pattern, significance contexts,
       per-group prefix counts
   * - ``level_lanes``
     - greater-than-one and greater-than-two flags and contexts, context set,
       Rice parameter chain, escape length, sign bins
   * - ``context_store``
     - two banks of 114 contexts of 7 bits, written from the broadcast
   * - ``rate_accumulator``
     - cost lookup, adder tree, per-TU sum, result register

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``sram_bank``, ``clock_gate``, ``clock_mux`` and
``synchronizer``.

``LANES`` is a package constant (``cre_pkg::LANES``), never a parameter
override at an instance, so the tile's netlist, views and RTL agree. It is
chosen at the trial synthesis between 3 and 4. Five lanes are excluded: two
inputs of 16 coefficients a cycle bound the block at 32 coefficients a cycle,
which is 25.6 after the locked goal's scaling by 4/5 against its minimum of
29.

The Rice parameter chain is the known long path. Each lane compares its level
with the four thresholds (3, 6, 12, 24) one stage ahead, so the chain through
the lanes is one step of a five-state saturating select a lane, with a reset
where a lane starts a new group. The context set, the greater-than-one context
and the first-eight and first-greater-than-one positions come from per-group
prefix counts one group ahead, so they are not serial across lanes.

Latency and throughput
----------------------

A 4x4 TU without contention takes 14 + ceil((n + 1)/LANES) cycles from the
cycle its beat is taken to the cycle its rate is valid, with n the scan index
of its last position, so at most 18 at four lanes, against the limit of 20.
The steps below are for n = 15.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - level input register
     - 1
   * - dispatch and write-bus register
     - 1
   * - SRAM write, TU post register
     - 1
   * - tile accept
     - 1
   * - read issue
     - 1
   * - SRAM read, tile read register
     - 2
   * - group analysis
     - 1
   * - lanes (ceil(16/LANES) beats and one stage)
     - 5
   * - cost sum, TU accumulate
     - 2
   * - tile result register, arbiter, output register
     - 3
   * - total
     - 18

At three lanes the sum is 20, with no margin, so at three lanes the buffer
slice issues the first read with the post.

A dense 32x32 TU takes about 1024/LANES + 14 cycles in a tile, 270 at four
lanes. Eight tiles then give 8 x 1024 / 270 = 30.3 coefficients a cycle,
against the goal of 29 at four lanes and the input bound of 32.

A tile overlaps successive TUs: the first read of a posted TU takes the next
free read slot after the last read of the one before, without waiting for
that TU to leave the pipeline. A tile therefore returns a stream of 4x4 TUs at
one result every ceil(16/LANES) cycles, and the output bound of one result a
cycle limits the block to 16 coefficients a cycle for 4x4 streams on both
inputs.

``LANES`` is 4. At the trial synthesis (1176 ps, slow corner) the tile came to
20,925 cells and 3,988 registers at four lanes and 20,913 cells and 4,017
registers at three, with the same area, because the three-lane carry and wider
selects use up the saving. Three lanes would lose a quarter of the throughput
and the 4x4 latency margin for no area, so four are used.

Tile choice
-----------

An idle tile is picked first, because a TU there starts at once. When no
tile of the row is idle, the new TU waits behind the one TU in its tile's
other buffer. The tile reads that TU at one coded group every 16/LANES
cycles, so the wait follows the coded groups that TU has left to read, not
its size. A nearly drained 32x32 TU frees its tile sooner than a 16x16 TU
that has just been posted.

Each buffer slice therefore counts the coded groups written into its tile's
buffers and not yet read. A written group with a nonzero level adds one, a
rewritten group takes back its old nonzero bit, and each tile read takes one
off, since the tile reads every coded group exactly once. The dispatcher
compares the four counts of its row into a registered order one cycle ahead,
and the choice picks the first tile in that order that has a free buffer, the
lower index on a tie. The order sees a beat four cycles after the port takes
it and a read two cycles after the tile issues it, so it can trail the
buffers by a few groups. The count leaves out the one cycle that each
uncoded group between the last group and group 0 costs, which is small
against the 16/LANES cycles of a coded group.

We measured both rules on the same case in the top bench's ``latency`` run.
Tiles 0 to 2 hold dense 32x32 TUs, a dense 16x16 TU has just gone to idle
tile 3, and tile 0 is about five groups from the end of its TU when a 4x4 TU
arrives.

.. list-table::
   :header-rows: 1

   * - rule
     - tile
     - 4x4 latency (cycles)
   * - smallest TU in the filled buffer
     - 3, behind the 16x16 TU
     - 82
   * - fewest groups left
     - 0, behind the end of the 32x32 TU
     - 39

Neither meets the 20 cycles, which hold only without contention. The two
rules differ only where the tile with the smallest TU has more groups left
than another, and the wait follows the groups left, so fewest groups left is
the rule (review finding C1).

Memories
--------

All 16 SRAMs are ``fakeram7_64x256``: 64 words of 256 bits, 33.25 x 46.8 um,
every pin on one 46.8 um edge on M4, obstructions M1 to M4. A word holds one
group, so one SRAM holds one 32x32 TU, and each tile has two (A and B) as
ping-pong buffers. Its Liberty is a typical view only (clock to output 218 ps,
setup and hold 50 ps), so it takes a 10% derate, and every figure that rests
on it is an estimate. Its GDS is not shipped, so it is a black box in DRC and
LVS. The project's behavioural model is ``rtl/macro/fakeram7_64x256.sv``.

Each SRAM has one owner a cycle: the dispatcher (fill), its tile (drain) or
``mbist``. Ping-pong keeps fill and drain of one tile apart. ``mbist`` owns the
SRAMs only after a grant in the core domain, given once the inputs have
drained at TU boundaries, every buffer is released and every tile is idle. The
grant is a core flop, so a core reset ends BIST.

``done`` and the failing mask stand from the end of a run until the cycle
after the next grant. A core reset clears ``done`` and leaves the mask, which
the register port shows only with ``done``. The register domain copies the
mask once, at the first edge at which its synchronized ``done`` reads 1, and
the core changes the mask only while ``done`` is low, so the copy is always
the mask of the run that raised ``done``. Clearing ``done`` after the grant,
not before it, means that a start which a register reset removes in the
drain leaves the last result readable.

The BIST run length follows from the march in ``mbist``. March C- makes ten
operations on each word (w0; r0 w1; r1 w0; r0 w1; r1 w0; r0), one a cycle,
so one set of eight SRAMs of 64 words takes 640 cycles. Each set adds a
cycle that clears the tiles' fail flags and nine cycles that wait for the
last compare to reach the fail flag (bus register, SRAM read, compare and
the tile's stages). Two sets take 2 x (1 + 640 + 9) = 1300 cycles from the
grant to ``done``, and the grant falls one cycle later, after 1301. Before
the grant, the controller waits for 16 idle cycles after the core takes the
request, so that no tile still uses its read register. The level inputs are
not ready from the cycle after the request is taken until the grant falls,
16 + 1301 = 1317 cycles on a block without traffic.

Seen from the register port, the start crosses into the core in at most
three core edges (one of them for a late first synchronizer stage). The
grant follows 17 core edges later and ``done`` 1300 after that, 1320 x
1176 ps = 1552.3 ns in all. ``done`` then crosses back in at most three
register edges, is held at the fourth, and a read taken at the fifth shows
it, which adds 50 ns. A tester can therefore read ``done`` 1602.3 ns, or 161
register cycles, after the start write is acknowledged. The interface note
gives these figures as the rule.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - ``core_clk``
     - ``core_clk``
     - 1176 ps
     - func, bist
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - func, bist
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - shift, capture

In a tile, ``core_clk`` and ``scan_clk`` meet in a ``clock_mux`` at the clock
root, selected by ``test_mode``. The top's core and register domains each have
one ``clock_mux`` and take ``scan_clk0`` in test.

The ``clock_mux`` wrapper builds the select from two cells of the kit, an
inverter on ``test_mode`` and an ``AO22``, so that each clock enters the gate
on one pin. ``test_mode`` changes only while the clocks are stopped, so the
select needs no consensus term. Up to release 1.4 synthesis mapped the select
to an ``OA222`` with a consensus term, which took each clock on two pins of
different delay, and the timer took the early arrival through one pin and the
late arrival through the other. A port's budget counts from one register's
early arrival with no reconvergence credit, so every input port of both
levels paid that difference in hold cells: 20 ps at FF in function and 41 ps
in test at the top (run record "Release 1.5").

The SRAM clocks are placed on the register tree by the layout flow, not by the
tree builder. Each SRAM's clock gate stands in the spine at the foot of its
SRAM's notch channel and drives the SRAM's clock pin, 50 to 100 um away,
directly. It takes its clock through a chain of buffers of its own, about 60
um apart, from the net of the register tree behind the core domain's
``clock_mux`` that brings the SRAM clock closest to 5 ps ahead of the mean
arrival of the top's registers at the fast corner. A net ahead of the mux
would clock the SRAMs with ``core_clk`` in test mode as well. The mux stands
in the middle of the spine and the nets behind it arrive late, so the SRAM
clocks come from 22 ps ahead of the registers to 139 ps after them at FF
(estimates after the tree, run top-final-11). B buffers, whose clock pins
stand 47 um further from the spine, come about 50 ps after A buffers, and hold
repair pads the inputs of the late SRAMs. The write-bus copies, the tiles'
read ports and ``mbist`` launch the SRAMs' inputs at the registers' arrival,
and the SRAM asks 50 ps of hold (55 ps with the derate). The lead is held
small on the other side by the read data: the SRAM clock's wires do not slow
down at the slow corner as its buffers do, the SRAM's read delay is a typical
figure, and the tiles' read registers are clocked later at SS, so a larger
lead brings the read data to the tiles close to their hold there.

The tiles' clock pins are set so that each tile's registers (its pin plus the
insertion delay of its timing view) arrive with the top's registers on
``core_clk`` and on ``scan_clk0``, and 20 ps earlier on the scan clocks of
groups 1 to 3. The run record "SRAM write-data hold" has the figures.

The modes are ``func``, ``shift`` (``test_mode`` 1, staggered scan clocks),
``capture`` (``test_mode`` 1, scan clocks in phase) and ``bist`` (core clock,
SRAM owner held by case analysis on the BIST grant flop). The tile has
``func``, ``shift`` and ``capture``.

Resets are synchronous and active low: ``core_rst_n`` on ``core_clk`` and
``reg_rst_n`` on ``reg_clk``. Each domain can be reset alone, with the
outcomes in the interface note, section "Resets". No port completes a
handshake while logic behind it is in reset, including the cycles in which
the reset pipeline runs. A register access never waits on the core: every
register is in the register domain or is a synchronized copy of a core level.
A BIST start is a level held until the core's acknowledge is seen, so a
start written during a core reset is taken after it, and no start can be
replayed or acknowledged twice.

The core takes the start request only while a synchronized copy of the
register domain's reset-done flag is high. The request is a register-domain
flop that is unknown until the register reset has reached it, and a core that
left reset first would sample it and could start BIST on a live block. The
same gate ends a start that the core has not yet granted as soon as a
register reset begins, two register cycles before the register domain
clears the request, so a register reset never leaves a run behind it (review
finding C2).

At power-up the gate's own flag is unknown until ``reg_clk`` has risen once
with ``reg_rst_n`` low. Both resets must therefore be low together until that
edge, which the core's reset pipeline stretches by three core cycles. After
that each reset can be asserted alone, for one cycle of its clock or longer,
and the two can be released in either order. The rule is stated in the
interface note, section "Resets".

Scan and staggered shift
------------------------

- Stagger groups of two tiles, chosen so that no two adjacent tiles share a
  group: group 0 is tiles 0 and 6, group 1 tiles 1 and 7, group 2 tiles 2 and
  4, group 3 tiles 3 and 5. The top's own flops are in group 0.
- The shift SDC states the stagger as source latency of 0, 2.5, 5.0 and 7.5 ns
  on ``scan_clk0`` to ``scan_clk3``, so transfers between groups show as hold
  paths at every group boundary. In capture the clocks are in phase.
- The four scan clock ports may differ by at most 50 ps, apart from the
  stagger. This skew is added to the 8 ps of hold uncertainty (and to the
  300 ps of setup uncertainty) between different scan clocks in the shift,
  capture and flow SDC, and is a requirement on the chip's scan clock paths.
- ``scan_in`` is held low in function and BIST, so that it is no crossing
  into the core domain.
- Chains never cross a group: eight in each tile and eight at the top, ordered
  by placement, at most 700 flops each. A chain or registered test signal that
  does cross a group gets a lockup latch (``DLLx1``), only between adjacent
  groups.
- ``scan_in`` changes after the group-3 shift edge and before the next group-0
  edge, and ``scan_out`` is sampled at that group-0 edge, so every chain loads
  the same bit on each shift cycle. The shift SDC constrains both against the
  staggered clocks, and the chain description states the window.
- ``scan_en`` changes at the shift-to-capture and capture-to-shift boundaries
  after the last group's shift edge and before the next group-0 edge. The
  shift SDC times it against the staggered clocks, with no case analysis on
  it, and the chain description gives the tester this window. The flow's SDC
  leaves ``scan_en`` and ``test_mode`` free, so that hold is repaired on every
  gated register.
- ASAP7 scan flops (``SDFH*``) have only QN, so chains invert. Flops are
  swapped after the floorplan and stitched by placement after the first
  global placement, by the project's own scripts.
- In test mode each tile's read register holds its scanned value and the SRAM
  clocks are gated off, so no unknown reaches a chain.
- Clock gates are ``ICGx1`` with SE on ``scan_en``, so that in shift every
  register behind a gate shifts and in capture each gate follows its own
  enable. The SRAM gates hold SE at 0 (section "Clock gating"). ``scan_en``
  gets a buffer tree and no flop.

Floorplan
---------

Tile
~~~~

Cell area is sized at 0.3645 um2 a scan flop (``SDFHx1``) and 0.10 um2 for
every other cell, plus 16% for taps, clock tree and repair. The first estimate of 4,000
flops and 22,000 other cells give 1,458 + 2,200 = 3,658 um2, or 4,243 um2 with
the 16%, which a 95 x 125 um L with a 45 x 98 um notch (7,465 um2) held at
56.8%.

The trial netlist came out smaller: 20,925 cells with 3,988 flops, and
3,562 um2 of cells once routed with its clock tree and hold buffers, which
filled only 49.3% of that L's rows. The tile was therefore narrowed after the
trial synthesis. It is now an L of 86.562 x 125.01 um (1,603 sites by 463
rows) with a 45.036 x 98.01 um notch at its spine-side west corner. Its rows,
0.54 um inside the outline, cover 85.482 x 123.93 - 45.036 x 98.01 =
6,180 um2, and the routed tile uses 3,554 um2 of them with its taps, 57.5%.
Utilization here counts cells and taps, not fill, over the area of the L's
rows. A first cut at 86.022 um wide routed at 58.1%, just over the limit, so
the tile gained ten sites. Release 1.4's clock gating took the tile to
58.1% again, through hold cells that the flow's repair put on ends that met
their margin, and release 1.5's tile uses 3,570 um2, 57.8% (record "Release
1.5").

The SRAM pair stands in the notch, stacked (2 x 46.8 = 93.6 um of the 98 um),
mirrored so that the pin edges face the notch wall, which leaves an
45.036 - 33.25 = 11.786 um channel. The 265 write nets of a pair run in it as M5
verticals (245 tracks at 0.048 um pitch), with M7 taking the rest, and the
read wires cross it straight on M4. The tile's ``rd_data_a`` and ``rd_data_b``
pins stand on the notch wall on M4, each at the height of its SRAM pin. Logic
runs from the read port eastward, so results and contexts sit on the spine
edge of the east arm. The tile routes on M1 to M6 and has its supply pins on
M6 straps.

Top
~~~

The die is 400 x 350 um (multiples of 50 um, to match the bumps). The tiles
stand in two rows of four at a pitch of 96.336 um (a multiple of 0.432 um, so
that every tile lies on the site and M5 track grids), which leaves 9.774 um
channels and a row of 375.570 um. The west strip (level inputs) is 12.960 um
and the east strip (arbiter and context loader) 11.470 um. The pitch is one
grid step more than the first 95.904 um, at which the notch walls of tiles 1
and 5 lay exactly on an edge of the global router's 0.57 um cells, and the
read pins there found no track (run record "Global-route overflow at the read
pins"). The south row is
mirrored about the spine. Two rows of 125.01 um and a 90.312 um spine take
340.332 um of the 350. The north row's origin (220.32 um) is on the 2.16 um
grid of the rows and the M4 tracks.

The spine is the top's placement region, and its width is set by its wiring.
Horizontal wires can only run there, because the tiles block M1 to M6 and M7
runs vertically over them. Each row's write bus is registered twice in its
dispatcher, one copy at the middle of the notch channels of the row's two
western tiles and one at those of its two eastern tiles, so that the level
data cross the row once, eastward, and a bus bit runs back west only to its
pair's western notch. The copies are equal registers, which synthesis keeps
apart (its register policy keeps equal registers), and the floorplan script
stops if a copy has none. A cut across the spine then carries about 1,000 nets
where the first floorplan had 2,000 (x 173 um), and up to about 1,400 beside
the eastern copies (x 258 um). A 40.6 um spine (a 300 um die) gave the global
router about 1,870 tracks across it, which overflowed in the write-bus
regions even with the copies, so the die gained one bump row (review findings
T1 and T6).

Channels between tiles, and between an SRAM pair and its tile, are 12 um at
most (the encoder floorplan's limit). They keep no placement rows, so they
hold no cells: a cell there stands level with an SRAM but reaches its pins,
which face the notch wall, only round a tile's arm. The strips and the spine
hold the top's cells. The top routes signals on M1 to M7.

Level inputs are on the west edge beside their row's half of the spine
(``lvl0`` north, ``lvl1`` south), context load (north half) and rate output
(south half) on the east edge beside the spine, and the register port on the
north. Clock, reset, test and scan ports are on the south edge in front of the
channels and strips, since under a tile only M7 passes, and only north to
south, with no row for a repeater. The top's
own test pins and ``core_clk`` use the middle channel, and each tile column's
chains the strip or channel on its outer side.

Spare cells
-----------

Both levels carry clusters of unused cells in their base layers, so that a
late logic fix can be made in the metal and via layers alone. The spares are
added by ``flow/common/spares.tcl`` after global placement and legalized with
the rest of the design. Each is named ``spare_CC_ROLE``, where CC numbers the
cluster.

.. list-table:: One cluster
   :header-rows: 1

   * - role
     - cell (RVT)
     - count
     - use in a fix
   * - ``flop0``, ``flop1``
     - ``SDFHx1``
     - 2
     - a new state bit, in the design's own scan flop
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small term, and the synchronous reset in front of a new flop
   * - ``inv0``, ``inv1``
     - ``INVx1``
     - 2
     - polarity, and the inverted QN of a new flop
   * - ``aoi``, ``oai``
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a hold-or-load term in front of a flop
   * - ``xor``
     - ``XOR2x1``
     - 1
     - a compare or a polarity under control
   * - ``buf0``, ``buf1``
     - ``BUFx2``
     - 2
     - a long new wire, or a delay for hold
   * - ``icg`` (top only)
     - ``ICGx1``
     - 1
     - a new gated clock, with SE on ``scan_en`` as the older gates of the design
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's constants

A cluster takes 1.81 um2 in a tile and 2.07 um2 at the top. The sizes are
the x1 drives that the design itself uses, because the platform bars the
smaller ``xp`` sizes and a spare must be legal for the flow that repairs
around it.

Every spare input sits on one of the cluster's tie nets (``spare_CC_high``
for the NAND2 and AOI21 inputs, ``spare_CC_low`` for all others), and every
output is open. Logic spares, tie cells and tie nets are kept from repair.
The one exception is the flop's clock pin. It joins the ungated net that
clocks most of the level's flops before the clock tree is built (a net
behind a clock gate would lose the edges that the gate stops, review G5), so the tree builder
hangs each spare flop on a nearby leaf, balanced with the rest. A fix that
uses a spare flop therefore needs no new clock branch, which in metal alone
would be the hardest part of it. The cost is one clock pin per spare flop,
20 of about 4,000 sinks in a tile and 64 of about 3,000 at the top. The
release record gives what they cost in clock power and skew. The spare
flops are not on the scan chains. A chain would drive their scan inputs and
load their outputs, against the rule above, and a fix that takes a flop
would first have to close the chain round it. Their scan inputs and enables
are tied low like their data inputs. The chain description
lists them as unscanned spares, and the flush and capture runs count them
apart from the scan flops.

Clusters are placed from the placement, not by hand. A fix adds a wire from
its logic to a cluster and back, about twice the distance D. At the slow
corner the cluster's ``BUFx2`` drives 3.28 ps a fF (its Liberty table between
2.9 and 11.5 fF), and the platform's signal wire has 32.3 ohm and 0.173 fF a
um. We allow such a detour 5% of the 1,176 ps period:

.. math::

   3.28 \cdot 0.173 \cdot 2D + \tfrac{1}{2} \cdot 0.0323 \cdot 0.173 \cdot (2D)^2 \le 59\ \text{ps}

which holds up to 2D = 75.7 um. We set D = 35 um (53 ps), Manhattan, from
every register of a level to the centre of its nearest cluster. At the top
the same distance holds from the foot of every notch channel (the end of the
channel on the tile's spine edge). Every other unit named for the top (the
spine, level inputs, context loader, rate output, register port and BIST
controller) is covered by its registers. The script picks the cluster
centres from the registers' places: each centre goes to the middle of the
registers nearest to it, measured in Manhattan distance, and then to the
nearest bin of 20 x 20 rows with room for twice a cluster outside the
write-bus regions. It adds clusters until every register and channel foot is
within 31 um in a tile and 25 um at the top, which leaves 4 um and 10 um for
later moves. At the top the clock tree's legalization moved a write-bus
register 9.8 um (run record "Release 1.5"). A register whose nearest
bin with room lies further than that gets a cluster at that bin and is left
to the final check. The count is at least the one that gives the spare area
below. ``scripts/check_spares.py`` holds the
final layout to 35 um.

A tile holds 10 clusters (18.1 um2), at least 0.5% of its cell area, and the
L's rows must still stay at or under 58% utilization with the spares
counted. The top holds at least 25 clusters, about 2% of its own cell area.
The distance rule adds clusters where the registers stand in thin strips,
such as the register port's row along the north edge, so the count and the
share of a release come from its placement and are given in its record.

``scripts/check_spares.py`` lists every spare with its place and the tie
cell on each input, and fails on a spare input that is floating or on
another net, on a spare output that drives a net, and on a register or
channel foot beyond D. ``make spares-fault`` shows it failing on a bad
layout. The cell-mix check reports the spares on their own and gives the
hold-cell and SLVT shares with and without them, and it judges the shares
without them, so spares never dilute the hold-cell share. Sign-off's
structure, equivalence, RTL and crossing checks pass with the spares and
list none of them, so the sign-off configurations carry no entry for them.
The chain description lists each spare flop with the reason that it is on
no chain.

Power
-----

Bumps on a 50 um pitch cover the die, VDD and VSS alternating in a
checkerboard. Each bump feeds M9 (vertical) and M8 (horizontal) straps, M7
straps reach the tiles' M6 pins and the top's own M5/M6 grid, and the SRAM M4
pins join through M5. Each rail's M8 and M9 straps cover about 16% of the
layer or more, with source points across each bump's footprint. From
release 1.4 each rail of the top's own grid has two M5 straps every 5.4 um,
2.7 um apart, each with via stacks down to the M1 and M2 rails. With one
strap a rail, the rail segment between two stacks under the write-bus
drivers at the spine's edges carried most of the worst drop (run record
"Top VDD drop at the spine under tile 0"), and the second strap halves that
segment.

Static IR drop is held to 3% a rail at 1.25 times full-load power, which is
3 / 1.25 = 2.4% at the workload's own power. The levels' drops add, so the
2.4% is shared as 1.9% for the top's grid and 0.5% inside a tile. Full load is
all tiles on random 32x32 TUs, with each SRAM at 3 mW. Each tile counts at
its own full-load power. The drop check can only add a fixed figure to what
the SRAM's Liberty gives under the workload, so from release 1.4 the
functional sign-off run adds 3 mW to each SRAM (``power.macro_mw``), which
errs on the safe side by the Liberty's own figure. The block's power is the
check's figure less the 48 mW added. Releases 1.2 and 1.3 counted each SRAM
at its Liberty's 2.44 mW alone, under the 3 mW of full load, so their drop
figures are low by that difference. Once the SRAM clocks stop between
accesses the Liberty figure falls far below 3 mW, and the added figure
carries the requirement. The SRAM's Liberty is a typical view only, so the
top's power and drop are estimates. The shift workload (all chains shifting random fill under
the stagger) is held to the same shares. Test mode stops the SRAM clocks, so
in shift an SRAM draws little more than its 0.13 mW of leakage.

Clock gating
------------

From release 1.4 the block stops the clocks of what has no work. Every gate
is an ``ICGx1`` behind the ``clock_gate`` wrapper, and none changes what is
seen at a port in any cycle. The layout flow sizes each SRAM gate up to
``ICGx4``, because it drives its SRAM's clock pin directly (review G3). The
gates and their enables:

.. list-table::
   :header-rows: 1

   * - gate
     - what it clocks
     - enable (``ENA``)
     - ``SE``
   * - ``sram_bank`` (16)
     - the SRAM's clock pin
     - ``!test_mode & (bus_select | read_enable)``
     - 0
   * - ``level_input`` (2)
     - the beat copy (data, address, first, last, keep), whose data give
       the group's nonzero flag
     - ``lvl_valid & lvl_ready``
     - ``scan_en``
   * - ``dispatcher`` (4, one a bus copy)
     - the copy's write, buffer, address, data, flags and header
     - ``beat_valid | bist_grant``
     - ``scan_en``
   * - ``cre_tile`` (one a tile)
     - the sequencer behind the post queue, lanes, side cost and rate
       accumulator
     - ``!reset_n | post_seen | held != 0``
     - ``scan_en``

An ``ICGx1`` latches ``ENA | SE`` while its clock is low and passes the next
rising edge only if the latch holds 1. An enable that is valid before the
rising edge at which registers load therefore gates exactly that edge.

An idle block (contexts loaded, no TU in flight) still clocks these
registers in every cycle: the level inputs' control and header registers
and ``beat_valid``, the write buses' tile selects, the buffer slices, the
context loader, ``rate_output``, ``mbist``, ``reset_ctrl``, the register
port and bridge with their synchronizers, and in each tile the post queue,
the context beat register, the read port's BIST registers, the group
analysis's two control registers, the reset register and the tile gate's own
registers. The clock trees up to each gate
run as well (review G7).

SRAMs
~~~~~

An SRAM's Liberty charges every clock edge, whether ``ce_in`` is high or
not, and ``ce_in`` is high in about 21% of the workload's cycles. The gate
passes an edge only in a cycle with an access, which is a fill write or a
BIST access (``bus_select``, the write bus's SRAM select) or a tile read
(``read_enable``, the tile's ``rd_en_a`` or ``rd_en_b``). That is exactly the
term that drives ``ce_in``, so the SRAM sees each edge at which ``ce_in`` is
high and no other. The layout flow takes each SRAM gate's clock from a net
of the register tree behind the core domain's clock mux, found by a walk
through buffers only, so no net behind another clock gate can feed an SRAM
gate (review G1). An SRAM does nothing at an edge with ``ce_in`` low, and
its read data holds, so stopping those edges changes no read word. In test
mode the gate stays shut as before, so that in shift and capture no unknown
leaves an SRAM. ``SE`` stays at 0 for the same reason.

Both enable terms come from registers: ``bus_select`` from the row's
write-bus register (or the BIST march on the same bus) and ``read_enable``
from the tile's read-issue register. They are the paths that reach ``ce_in``
today, ended at the gate's ``ENA`` instead of the SRAM pin.

Level inputs and write buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat copy of each level input and the two copies of each row's write bus
loaded in every cycle, because a valid flag of their own qualifies them and
an enable would have put ``lvl_valid`` in front of 270 register enables.
Idle data on the level ports then switched the copies, the write buses and
their repeaters along the spine. Each copy now stands behind one gate.

* The beat copy loads only at an edge that takes a beat
  (``lvl_valid & lvl_ready``). ``beat_valid`` keeps its own reset and still
  loads in every cycle. The header register keeps its load enable on the
  first beat.
* A write-bus copy loads only when a beat is in the input register
  (``beat_valid``) or the BIST grant is held. The tile selects
  (``bus_beat_tile``, ``bus_sram_tile``) keep their reset and load in every
  cycle.

A consumer of the beat copy or a bus copy reads it only under its valid
flag or a tile select, which load in the same edge as the data, so the held
values are never used. The ``lvl_valid`` path now ends at one gate pin
instead of a repeater tree, and the gate stands beside the port.

Tiles
~~~~~

A tile's logic runs on ``clk``, the output of its ``clock_mux``. Registers
that sample a tile input port stay on ``clk``: the post queue and its
pointers, the context store with its beat register and bank gates, the read
port with its read register gate and BIST compare, the reset register and
the gate's own enable registers. The group analysis stays on ``clk`` as
well, because its registers are behind a gate of their own that loads only a
taken group, and a second gate in series made them about 30 ps later than
the contexts that feed them, which hold repair then padded. Everything else
(the sequencer behind the queue, lanes, side cost and the rate accumulator
with the result register) runs on ``gated_clk``, behind the tile gate.

``held`` counts the TUs that the tile holds, from the cycle after its post
enters the queue to the cycle after its ``res_taken`` pulse is sampled. It
counts from ``post_seen`` and ``taken_seen``, which take ``tu_valid`` and
``res_taken`` from the pins, so that every tile input still reaches a
register with no logic in front of it (review G6). All three registers are
reset from the reset pin with the post queue. Every TU, an empty one too,
returns exactly one result, so ``held`` is 0 exactly when the tile has no
work. It is at most 7 (two posts, four result slots and the result
register), and four bits hold it.

The tile's reset pin rises one edge before the top's arbiter leaves reset.
A grant that the arbiter made at its last edge before a core reset
therefore reaches the tile as ``res_taken`` in the tile's first cycle after
the reset, for a result that the reset has cleared. ``taken_seen`` drops a
``res_taken`` sampled while ``reset_n`` is low. Counted, it would wrap
``held`` to 15, and the next post would bring it to 0 and shut the gate on
a TU (the top bench's ``resets`` run showed this hang).

The enable opens in time for each event:

* A post sampled at edge k sets ``post_seen`` at k and ``held`` at k + 1.
  Before this release the sequencer first acted on it at edge k + 1 (from
  the queue's valid flag), and ``post_seen`` opens the gate for k + 1. At
  edge k itself the sequencer had no work, so stopping it there changes
  nothing.
* A context beat is written by the bank gates on ``clk``, which the tile
  gate does not cover, so a load needs no open tile gate.
* A ``res_taken`` pulse is sampled while ``held`` is nonzero, since the
  result is still held. ``held`` falls one edge later, so the gate passes
  the edge that clears ``res_valid``.
* A core reset reaches ``reset_n`` one edge after the pin. The enable is
  high while ``reset_n`` is low, so the gate passes every edge at which the
  registers behind it sample ``reset_n`` low, the same edges at which they
  were reset before.
* BIST uses only the read port's registers on ``clk``, so the tile gate
  stays shut through a BIST run on an idle block.

When the gate closes, every valid flag behind it is 0, and the registers
behind it would keep their values at an edge anyway, except data registers
that no valid flag selects.

Test
~~~~

Every gate but the SRAM gates takes ``SE`` from ``scan_en``, as the older
gates do. In shift (``scan_en`` high) each gate is transparent, so every
register behind it shifts on its scan clock. In capture (``scan_en`` low)
each gate follows its functional enable, so a capture edge reaches the
registers behind it only when the scanned state or the ports open it, and a
stuck-at fault on the enable changes a captured value. The project's capture
check plants a stuck-at-0 and a stuck-at-1 on each new gate's ``ENA`` in
turn and needs each to show at a chain output (review G2). In release 1.4
these gates took ``SE`` from ``test_mode`` and stood open in capture, so no
pattern observed their enables. The SRAM gates stay shut in shift and
capture. The gates' enable registers are on the chains like any other
register. Every enable is
known before a core reset ends: in a tile from the second edge after the
reset is first sampled (``held`` and the two pin registers are reset from
the pin, and ``reset_n`` follows it one edge later), and at the top from the
fourth, once the reset pipeline has reached the level inputs, the buffer
slices and the tiles' read issue.

Gate timing
~~~~~~~~~~~

Each gate's enable path is a setup and hold path to the gate's ``ENA``,
checked at SS with 5% OCV against the gate's own clock pin, which arrives
ahead of the registers behind it by the gate and its subtree, and for hold
at SS and FF. Sign-off's clock-gating checks cover it in every mode. The SRAM clock arrival plan (the
SRAM clock pins about 5 ps ahead of the registers' mean) and the tile
clock-pin check (each tile's registers within 30 ps of the top's) stay as
they are. The tile gate stands at the tile's clock root, so its subtree is
part of the tile's insertion delay in the tile's timing views.

Power targets
~~~~~~~~~~~~~

These are own goals, and the specification's limits do not change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - target
   * - power at full load with each SRAM at its Liberty power (the top's
       power check under ``test=workload``, each tile at its own run's
       figure)
     - 91.43 mW
     - at most 70 mW
   * - idle power (core clock at 850 MHz, contexts loaded, no TU in flight;
       the top's own cells, the 16 SRAMs and the eight tiles each at its own
       idle figure, over a window of a bench run)
     - 61.91 mW, by ``make idle-power`` on release 1.3's layouts (record
       "Idle power of release 1.3"), an estimate
     - at most one third of release 1.3's, 20.6 mW
   * - static drop at full load
     - 0.81% VDD with the SRAMs at 2.44 mW
     - within the shares with each SRAM at 3 mW or more

This figure is the power check's figure less the 48 mW that the functional
run adds for the SRAMs (see Power). Most of its fall comes from the SRAM
gates, which the Liberty figure follows, so the release record also gives
the power without the SRAMs, which the level, bus and tile gates change
(review G4). The requirements' full load, with each SRAM at 3 mW, is the
check's own figure.

The release run of release 1.4 (record "Release 1.4", runs tile-signoff-11
and top-signoff-7) gave 64.59 mW at full load with each SRAM at its Liberty
power, 10.25 mW idle by ``make idle-power``, and a static drop of 0.667%
on VDD and 0.61% on VSS with each SRAM at 3 mW over its Liberty power. The
release run of release 1.5 (record "Release 1.5", runs tile-signoff-12 and
top-signoff-8) gave 63.56 mW, 10.36 mW and 0.611% on VDD. The SRAM figures
rest on a typical-only view, so all of them are estimates.

Budgets
-------

The first estimates of size came before any RTL. The frozen design's sizes
are those of synthesis at 1176 ps and the slow corner, on the tile's RTL as
frozen (run tile-signoff-5) and on the top's RTL of commit c205ec0, the last
change after the freeze. The ceilings are twice the first estimates.

.. list-table:: Sizes in cells
   :header-rows: 1

   * - level
     - first estimate
     - first synthesis
     - frozen design
     - ceiling
   * - tile
     - about 26,000, of which 4,000 flops
     - 20,925, of which 3,988 registers (trial synthesis)
     - 20,909, of which 3,988 registers
     - 52,000
   * - top's own cells
     - about 16,000
     - 8,788, of which 2,359 registers (run 3 of the top's first
       placements)
     - 10,722, of which 3,007 registers
     - 32,000

The tile's registers came out as estimated, and the whole difference lies in
its other cells, about 16,900 against 22,000. Their mean area in the frozen
netlist is 0.106 um2, close to the 0.10 um2 of the sizing rule (see
Floorplan), so the estimate was high in its count of logic cells and not in
their area. It was not broken down by unit, so the difference cannot be
traced to one. A synthesized count also leaves out what layout adds, that
is buffers on wide fan-outs, the clock tree and hold cells. The routed tile
has 24,065 cells without taps and fill (run tile-route-1), which is closer to
the first estimate.

The top's first synthesis came to about half its estimate. Since then it has
gained 648 registers. Most of them are the second copy of each row's write
bus (review finding T1), which holds 293 registers a row in the frozen
netlist. The rest came with smaller changes, among them the count of groups
left for each tile after the freeze (review finding C1). Layout adds more at
the top than in a tile. The first placement run already had 15,105 cells
after placement repair, mostly buffers from timing-driven placement and port
buffers.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - flops
     - at most 5,600 a tile and 5,600 at the top (8 chains of 700)
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 35 ps (core) and 300 ps (scan) uncertainty
   * - hold
     - SS and FF, every mode, 8 ps
   * - ports
     - level inputs 530 ps, context load 640 ps, rate output 590 ps,
       register port 4 ns both ways
   * - SLVT
     - at most 35% of cells
   * - hold buffers
     - under 8% of cell area
   * - throughput
     - a dense 32x32 TU in at most 280 tile cycles at four lanes; at least
       29 coefficients a cycle at four lanes with both inputs on dense 32x32
       TUs
   * - 4x4 latency
     - 20 cycles
   * - tile utilization
     - 58%
   * - top channels
     - 12 um at most
   * - static IR drop
     - 1.9% top, 0.5% tile, in function and in shift

The port budgets that the limits leave open, and the budgets at the tile
boundary, are derived in the note "Dividend-CRE timing budgets".

RTL freeze
----------

The RTL of both levels is frozen from commit 3a609c2 on. That commit made the
last change that a layout run called for, the second write-bus register set
of each row (review finding T1). A later change to the RTL needs a reason
from a report, a review or a failing test, and enters the review table.

Each later change of the RTL has its row in the review table:

.. list-table::
   :header-rows: 1

   * - change
     - levels
     - review
   * - the tile choice, the BIST start gate and the status read while BIST
       is busy
     - top
     - C1 to C3
   * - ``ERROR`` write-1-to-clear
     - top
     - E1 to E3
   * - clock gating
     - tile, top
     - G1 to G9
   * - the test enable of the newer gates, the clock select from kit cells,
       the nonzero flag from the copy register
     - tile, top
     - G2, H1 to H5
   * - the BIST result through a core reset and a register reset
     - top
     - V1, V2

The last change is commit f47ca48.

Registers
---------

The register map is given in the note "Dividend-CRE interface", section
"Register port". ``ERROR`` (0x03) holds five sticky flags of malformed input and
is write-1-to-clear: a write sets no flag and clears each flag whose data bit
is 1, and an error event of a flag in the cycle of its clear wins. A core
reset clears every flag. ``ID`` reads version 2. The clear crosses from the
register domain as described under "ECO: ERROR write-1-to-clear" below, which
release 1.3 made as a metal-only change and release 1.4 holds in the RTL.

ECO: ERROR write-1-to-clear
---------------------------

This section keeps the plan and record of release 1.3's change as history.
From release 1.4 the same logic is part of the RTL (``reg_port``,
``reg_bridge``, ``level_input`` and ``context_loader``) and is synthesized
and laid out with the rest, so the spare cells named below are spares again.

Release 1.3 lets software clear ``ERROR`` (0x03) bit by bit from the register
port, and ``ID`` reads version 2. Release 1.2 could clear the flags only with
a core reset, which drops every TU in flight. The change is made as a
metal-only ECO on release 1.2's top, on the spare cells of its base layers.
The RTL, scripts and flow of release 1.2 stay as they are, so ``make`` still
rebuilds that top. The RTL, bench and model changes are patches in ``eco/``
that make applies to copies in ``build/``. The tile does not change.

RTL change
~~~~~~~~~~

A register-port write to 0x03 raises ``clear_request`` in ``reg_port`` for
one ``reg_clk`` cycle, and ``clear_mask`` holds the write data's bits 4:0 of
every cycle. Neither has an enable or a reset. The core takes the request
well inside that cycle, while the requester still holds the data of the
acknowledged write (see below), and the access that raises the request
needs ``reg_ready``, which the register reset clears first.

In ``reg_bridge`` a two-flop ``synchronizer`` and one more flop
(``clear_seen``) find the rising edge of the request on ``core_clk``. In the
core cycle after the edge, ``error_clear`` carries the mask to the five
flags if ``reg_ready_core`` is high. A flag then becomes

.. code-block:: text

   flag <= (flag & !error_clear[i]) | event

so an event of the same flag in the same cycle wins. The synchronizer and
``clear_seen`` have no reset. They follow the request through a core reset,
so a core reset never replays a clear. The gate on ``reg_ready_core`` keeps
the core from taking a clear while the register domain is in reset, and it
holds the clear at 0 while the chain is still unknown after power-up.

Timing of the crossing
~~~~~~~~~~~~~~~~~~~~~~

The request is taken at the ``reg_clk`` edge that raises ``reg_ack`` (edge
k). The synchronizer samples it at the first ``core_clk`` edge after k, the
edge is seen one cycle later, and the flag is cleared at the next edge:
within 3 core cycles of edge k, 4 if the first stage resolves late, so
within 4.7 ns, against the 10 ns for which the request and the mask stand
still. The flags' own synchronizer in the register domain samples at k+1,
which already sees the cleared flag, shows it at k+2, and a read taken at k+3
returns it. The clear adds no cycle to any other path. The request and mask
paths are bounded to one core period by the existing constraint on every
crossing between the two domains, which keeps the mask settled at least one
core cycle before a flag samples it. No constraint changes.

No access waits on the core. A clear is acknowledged like any other write.

Gates and spares
~~~~~~~~~~~~~~~~

The flags stand in the spine, not at the die's edges: the two of level input
0 at (129, 202) um, those of level input 1 at (128, 155) and the context flag
at (250, 196). The register port's cells stand in the row along the north
edge, at y = 348 between x = 80 and 165. The longest new wires are the mask
and request, about 150 to 240 um from the north row down to the spine, which
cross the tile row on the upper metals.

Every spare flop is clocked on a ``core_clk`` leaf. The six register-domain
flops (request and mask) are moved to the ``reg_clk`` leaf of the
``reg_port`` flops beside them, a change of six sinks and no tree cell.

.. list-table:: Spare cells of the ECO (cluster, place)
   :header-rows: 1

   * - cluster
     - place (um)
     - cells used
     - function
   * - 06
     - (131, 208)
     - flop0, flop1, inv0, inv1, aoi, buf0, buf1
     - the synchronizer's two stages; flag 0 (range, input 0); detours
       of ``reg_wdata[0]`` and ``reg_write``
   * - 07
     - (131, 213)
     - flop0, nand0, nor0, buf0, buf1, aoi
     - ``clear_seen``, the edge and the ``reg_ready_core`` gate, the gate's
       drivers south and east; flag 2 (header, input 0)
   * - 08, 05
     - (136, 165), (131, 138)
     - aoi
     - flags 1 and 3 (range and header, input 1)
   * - 17
     - (250, 208)
     - aoi
     - flag 4 (context)
   * - 09
     - (147, 348)
     - flop0, nand0, nor0, inv0, buf0; flop1, inv1, buf1; xor
     - ``clear_request`` (write, address 3, take) and its driver; mask bit
       3; a detour stage
   * - 12
     - (163, 348)
     - flop0, flop1, inv0, inv1, buf0, buf1
     - mask bits 1 and 4 and their drivers
   * - 04
     - (82, 348)
     - flop0, flop1, inv0, inv1, buf0, buf1; nand0, nand1, nor0, nor1,
       aoi; xor
     - mask bits 0 and 2 and their drivers; ``ID`` version 2; a detour stage
   * - 03, 14, 30
     - (73, 213), (187, 213), (341, 213)
     - buf0, buf1 (03), buf0 (14, 30)
     - detours of ``reg_wdata[1]`` to ``reg_wdata[3]``

Each flag's next state is an AO32 whose second product is the flag (its QN
inverted) and the reset. The ECO moves that product's flag input to an
``AOI21`` of the cluster beside it: ``!((gate & mask[i]) | !flag)``, which is
the flag with the clear applied. The flops store the true values of the
RTL's registers, so the ECO netlist's flops match the patched RTL's one for
one. ``ID`` version 2 turns the version-1 bit off and the version-2 bit on in
reads of address 0: ``reg_rdata[0]`` takes ``D & !(access & address 0)``
through two ``NAND2`` and a ``NOR2`` as inverter, and ``reg_rdata[1]`` takes
``D | (access & address 0)`` through the ``AOI21`` and the other ``NOR2``.

The register port's inputs reach the old registers through the delay cells
of the flow's hold repair, and the new flops need the same. In the test
modes the ``reg_clk`` tree comes through its clock mux about 100 ps later
than the mean register arrival that the input budgets count from, so an input
wired straight to a new flop missed hold by up to 81 ps at FF. A metal-only
change has no delay cell, so each of these inputs is taken down into the
spine and back through spare buffers, for at least 270 um of wire with no
stretch over 215 um, which also keeps the slew of the long runs within the
limit. The address terms are taken from behind their delay cells.

The script ``scripts/eco_changes.py`` writes the change file from release
1.2's final netlist and layout: it finds each signal by its function over the
registers and ports named above, picks the spares by distance, takes the
inputs through the detours, stitches the used flops into the scan chains, and
reports each choice's distance and the cells beside it.

Each used spare flop is stitched into the top chain link nearest to it, in
metal: the link's receiving flop takes its scan input from the spare, and the
spare takes the link's source and the ``scan_en`` net of that source. The
register-domain flops go into links between ``reg_port`` flops on the same
leaf. Every top flop is in stagger group 0, so no lockup latch is needed, and
each chain grows by the flops put into it. The chain description is
written again from the ECO netlist.

If the metal-only change cannot meet 850 MHz at SS after well-founded
attempts, the fall-back is the smallest all-layer ECO: new cells in free
sites, no standing cell moved, with a ``[frozen]`` table that keeps the
placement but not the base layers.
