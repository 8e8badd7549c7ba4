Spare cells and the incremental ECO
===================================

Release 1.2 adds spare clusters to both levels (specification, section
"Spare cells") and makes the top's ECO rounds incremental (record
"Incremental ECO rounds"). These runs built both levels with them, from the
floorplans of the committed scripts, before the release run. Each ran
``make final-tile`` or ``make final-top`` in the working tree, the tile with
8 threads and the top with 6.

Tile
----

Run tile-spares-1 placed 10 clusters. Every register was within 26.4 um of
a cluster centre after global placement, and within 28.9 um on the final
layout (``make spares-tile``), against 35 um. Legalization moved no spare
more than 0.8 um. The spares take 18.1 um2, 0.51% of the tile's cell area.
The routed tile uses 3,554 of the 6,180 um2 of the L's rows with its taps,
57.5%, the same as release 1.1, because its other cells came out 17 um2
smaller. Its sign-off run (``signoff run signoff/cre_tile.toml``) gave
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (tile-signoff-7)
     - tile-spares-1
   * - setup, func SS
     - +39.9 ps
     - +27.2 ps
   * - hold, FF
     - +11.6 ps
     - +11.1 ps
   * - clock power
     - 0.793 mW
     - 0.800 mW
   * - clock skew
     - 17.5 ps
     - 13.1 ps
   * - power, full load
     - 4.46 mW
     - 4.50 mW
   * - IR drop
     - 0.30%
     - 0.33%

The 20 spare flops hang on leaves of the tree (``make spares-tile`` finds
each clock pin on a leaf net with the tile's own registers). The clock
power rose by 6.4 uW, 0.8%, which is what 20 more clock pins of about 4,000
cost, and the skew did not grow. Setup lost 12.7 ps. The tile's placement
differs from release 1.1 everywhere, since the spares went in before
detailed placement, and its worst path is another one.

Top
---

Run top-spares-1 placed 32 clusters, 66.3 um2 or 2.6% of the top's own cell
area. The count is over the 25 that the area calls for, because four
registers of the register port, in the thin row of cells along the north
edge, had no bin with room within 31 um (the nearest lay 31.4 to 32.3 um
away). The distance rule then kept adding clusters near them. On the final
layout every register is within 32.6 um of a cluster and every notch
channel foot within 28.1 um.

Sign-off's structure, frozen, equiv, rtl and crossings checks passed with
the spares and needed no entry for them. The slack check passed (setup
+24.7 ps, hold +7.0 ps). The cell-mix check failed::

  MISS  hold buffer area 9.0% (limit 8.0%)
        hold buffer area with the spares counted 8.7%

Hold cells on the tile inputs of stagger groups 1 to 3 had grown from
34.1 um2 in release 1.1 to 64.3 um2, almost all on ``tu_mask`` and
``tu_header``. These paths run from the top's registers on ``scan_clk0`` to
tiles on other scan clocks, and in capture mode they carry the 58 ps of
skew that the scan clock ports may have. The clock tree showed one change
from release 1.1. In test mode the top's registers came at 469 ps on
average, against 374 ps before, while ``core_clk`` still came at 376 ps.
The tree builder had fed the core clock mux's ``scan_clk0`` pins from a
leaf 90 ps later than ``core_clk`` reached the mux::

  core mux, scan pin:  (scan_clk0 ^) r 323.4:364.9
  core mux, core pin:  (core_clk ^)  r 233.8:265.3

The clock tree hook now moves each mux's ``scan_clk0`` pins up the scan
clock tree until ``scan_clk0`` reaches the mux no later than ``core_clk``
reaches the core mux (commit ecf4dee). Run top-spares-2 read the arrival
at the mux output, where the flow's input delay on ``test_mode`` arrives
as data on ``scan_clk0`` (2,669 ps), so it lifted the pins to the root and
hold fell to -50.9 ps before the ECO. The hook reads the input pins since
run top-spares-3, which lifted the core mux's pins three nets, to 127.3 ps
against 153.1 ps at the fast corner. The top's registers then came at
356 ps in test mode, but the hold cells only fell to 8.1%, with 59.4 um2
on the tile inputs. The scan clock's latency was not the main cause.

The ECO's hold repair aimed 10 ps above zero, which raised every end under
10 ps to 10 ps in each round. Run top-spares-4 aims 5 ps high, the flow's
own margin, and relies on the next round for what extraction still finds:
three rounds, clean with setup +7.1 ps and hold +5.1 ps on the flow's
extraction.

The record "Margins at the top" found that the router's setup repair in the
clock tree hook pads hold as it goes, although the hook leaves hold to
global routing. In top-spares-4 it put 143 hold buffers on 53 ends, against
clock wires estimated on M5 alone. Run top-spares-5 takes them out again
right after that repair (commit 50ad4b8), and global routing and the ECO
pad what the routed clocks still need: two rounds repaired, the third was
clean with setup +6.5 ps and hold +5.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - top-spares-1
     - top-spares-3
     - top-spares-4
     - top-spares-5
   * - top registers in test mode
     - 374 ps
     - 469 ps
     - 356 ps
     - 356 ps
     - 356 ps
   * - ECO rounds that repaired
     - 3 (full reroute)
     - 3
     - 1
     - 2
     - 2
   * - hold cells, own cell area
     - 7.5%
     - 9.0%
     - 8.1%
     - 7.7%
     - 7.4%
   * - of which on tile inputs
     - 34.1 um2
     - 64.3 um2
     - 59.4 um2
     - 52.4 um2
     - not read
   * - SLVT cells
     - 1.1%
     - 7.0%
     - 5.3%
     - 5.3%
     - 5.3%
   * - sign-off setup, hold
     - +13.2, +5.0 ps
     - +24.7, +7.0 ps
     - not run
     - +24.7, +5.8 ps
     - +26.1, +4.7 ps
   * - flat setup (func SS), hold (FF)
     - +2.2, +10.9 ps
     - not run
     - not run
     - +21.0, +6.9 ps
     - +20.7, +6.1 ps

The 64 spare flops of the top hang on leaves of the core clock's tree, as
``make spares-top`` finds. In the release run (top-signoff-4, the layout
of top-spares-5) the top's clock power is 2.27 mW against 2.20 mW in release
1.1, 3% more, where the spare flops are 2% of the tree's sinks. The skew of
the top's registers is 78 ps against 102 ps, so the spares did not widen it.

Flat timing (``make flat-timing``) read the top of each run with the tile
of tile-spares-1, and the tile clock-pin check passed on top-spares-4. In
top-spares-5 sign-off's worst hold is a scan path of the write bus in func
at FF, from ``row[1].u_dispatcher.bus_data[509]`` to the scan input of
``bus_data[273]``, +4.7 ps. The two registers hang on different leaves of the
tree, 69 ps apart, of which reconvergence gives back 28 ps. The ECO's last
judgement read +5.2 ps as the worst hold on the flow's extraction, which
has no via resistance. We did not read this path there.

The pictures ``top-spares.svg`` and ``tile-spares.svg`` in this folder
(``make picture-spares`` on the layouts of the release run) show the
clusters over the registers, each with the 35 um that it reaches.

What stays open
---------------

- The tile inputs of groups 1 to 3 take more hold cells than in release
  1.1 (52.4 against 34.1 um2 in top-spares-4), and the share is back under
  release 1.1's only because the tree hook's buffers went. We did not find
  why those inputs need 18 um2 more. Their own hold at the tile's pins is 5 to 10 ps
  smaller in the new tile's views, and the pins are aimed from the tile's
  insertion delay, which also moved by 6 ps. The top's placement differs
  throughout: timing-driven placement left 5,355 repair buffers, 1,895 of
  them in SLVT, where release 1.1 had 7,003 with 50 in SLVT.
- SLVT rose from 1.1% to 5.3% of the top's cells with those buffers, well
  under the 35% limit.
- The spare count at the top follows the register port's thin row: 32
  clusters where 25 give 2%.
