Hold cells at the top
=====================

The specification holds hold buffers under 8% of cell area. Over the whole
block (the top and its eight tiles) they were 5.5% in top-signoff-1, but 29.2%
of the top's own cell area (1,011 of 3,459 um2). Each level is handed over
on its own, so the top's own share is held to the limit too. We counted the
hold cells of each layout by the endpoint that each one serves, following
its output through buffers and inverters to the first register, SRAM or tile
pin.

.. list-table:: Hold cell area by endpoint (um2)
   :header-rows: 1

   * - endpoint
     - top-signoff-1
     - top-clock-1
     - top-clock-3
     - top-clock-4
     - top-final-3b
     - top-final-11
     - top-final-12
     - top-final-13
   * - SRAM inputs
     - 754.4
     - 212.6
     - 6.2
     - 2.7
     - 48.6
     - 145.7
     - 35.8
     - 22.1
   * - level input registers
     - 111.0
     - 212.5
     - 175.8
     - 197.1
     - 223.9
     - 227.7
     - 235.8
     - 105.7
   * - buffer slices
     - 12.0
     - 58.1
     - 32.4
     - 39.6
     - 46.4
     - 58.5
     - 63.8
     - 2.5
   * - dispatcher
     - 32.0
     - 70.7
     - 19.6
     - 46.5
     - 26.3
     - 42.3
     - 53.6
     - 0.6
   * - tile inputs, groups 1 to 3
     - 22.9
     - 103.7
     - 53.3
     - 135.2
     - 94.0
     - 85.1
     - 71.0
     - 35.7
   * - other
     - 78.4
     - 74.2
     - 50.5
     - 79.9
     - 66.3
     - 82.9
     - 74.7
     - 27.7
   * - top's own share
     - 29.2%
     - 24.4% (global route)
     - 12.9% (global route)
     - 18.3% (global route)
     - 18.1%
     - 21.1%
     - 17.9%
     - 7.5%

Top-clock-1 to top-clock-4 are trials of the clock structure on the frozen
RTL of 3a609c2, judged at global route before the ECO. Top-final-3b and
top-final-11 are layouts of the final RTL (c205ec0) after their ECO rounds:
the first with the SRAM clocks tapped ahead of the clock mux, which the
sign-off command's RTL check rejected, the second, released, behind it
(record "SRAM write-data hold"). Top-final-12 is the layout of 318ffec, with
the M7 straps moved off the block edges (record "Release 1.0"), and
top-final-13 that of 9e85226, with the fourth attempt below. Both are counted
after their ECO rounds.

Three attempts
--------------

1. Port registers on an earlier branch (top-clock-1). The leaf buffers whose
   registers are mostly port registers (640 registers on 37 leaves) were hung
   up the tree until the registers came 25 ps ahead of the mean at FF. The
   level input hold did not fall (111 to 212 um2), and the registers that
   these feed took hold cells (dispatcher 71, buffer slices 58 um2). The run
   still had the clock muxes' false skew, which made every short path worse.
2. The clock structure (top-clock-3, the fix of the record "SRAM write-data
   hold"): SRAM clocks ahead of the registers, the clock mux pins joined,
   the tile clock pins aimed at the top's registers. The top's share fell
   to 12.9% at global route, and the SRAM inputs' hold cells from 754 to
   6 um2.
3. Port registers on an earlier branch again (top-clock-4), now on the
   corrected tree and 40 ps ahead of the mean at FF. The level input hold
   stayed where it was (197 um2), the dispatcher's rose from 20 to 47 um2, and
   the share rose to 18.3%.

Fourth attempt: pad only the misses
-----------------------------------

The three attempts above moved clocks. The fourth looked at what the hold
repair does with the paths that it is given. We replayed the global-route
stage of top-final-12 from its clock-tree database, timed it before the hold
repair, and repeated the repair. Before it, only 14 scan inputs (SI pins) had
less than the 5 ps margin at FF, all but four of them the crossings from the
register domain into ``u_mbist``. After it, 1,263 scan inputs sat behind a
delay cell of their own, and 1,800 delay cells served scan inputs alone. A
typical one, timed before the repair::

  Startpoint: row[0].u_dispatcher.ahead[3]$_DFF_P_
  Endpoint: row[0].u_dispatcher.ahead[1]$_DFF_P_
  Corner: fast
   -69.60  354.82   clock reconvergence pessimism
          24.21   slack (MET)

The repair's own log shows the same thing. In rows 11 to 38 of its table it
added 3,300 cells while the worst ends and the total hold miss stayed where
they were::

  11 |  31 | 1603 | 0 | +0.1% | -55.619 | -1612.812 | reg_rdata[2]
  38 | 111 | 4755 | 0 | +0.3% | -55.619 | -1670.676 | reg_rdata[2]

The router's hold repair pads, by default, ends that already meet the hold
margin as well as those that miss it. With the option that limits it to the
misses (``tools/README.rst``), the same replay put in 1,588 cells where it
had put 4,904, with hold at +5.0 ps and setup at +18.1 ps after it. The
option is now given to the repair at global routing and to each ECO round.
On the full flow (top-final-13) the ECO was clean in round 3 (setup +0.6 ps,
hold +3.8 ps in the flow's judgement). Sign-off's slack and electrical checks
pass on that layout (``signoff run signoff/cre_top.toml --only
slack,electrical,clocks``; the clock check was stopped before it ended, to
free the machine for the release run). Its worst hold is +5.0 ps (capture at
FF), where top-final-11 had +12.8 ps, since the ends that met hold are no
longer padded, and its worst setup +13.2 ps (func at SS). Flat timing (func
SS setup +2.2 ps, FF hold +10.9 ps) and the tile clock-pin check pass too.

What limited the first three
----------------------------

The level input registers alone hold 228 um2 of hold cells in top-final-11,
7.5% of the top's cell area. The port budgets count from a reference register
at the mean clock arrival (the sign-off command's ``at_mean_arrival``), and
an input's hold check takes that register's early arrival for the launch and
the port register's late arrival for the capture, with no reconvergence
credit between them::

  281.5 ^ row[1].u_level_input.beat_data[162]$_DFF_P_/CLK   (reference, early)
  290.0 v lvl1_data[138] (in)
  342.8 ^ row[1].u_level_input.beat_data[138]$_DFF_P_/CLK   (capture, late)
    0.0   clock reconvergence pessimism

The 5% derate on each side of a tree of about 560 ps at SS and 320 ps at FF
costs 30 to 60 ps on every input bit, before any real skew, and a port
register earlier by a tree level moves the same amount onto the registers
that it feeds. The tile inputs of groups 1 to 3 (94 um2) carry the 58 ps of
hold uncertainty between scan clocks in capture, which the specification
takes from the 50 ps bound between the scan clock ports.

Result
------

The top's hold cells are 194.4 of 2,604.6 um2 of its own cell area on
top-final-13, 7.5% against the specification's 8% (``make cell-mix-top``),
and the block's are 3.0% of 30,743 um2 (``make cell-mix-block``, 213,313
cells). The level inputs still hold 105.7 um2 of it, 4.1 points, for the
reason above, so the margin to the limit is small. The release run of this
layout is recorded in ``release-1.1.rst``, and ``hold_buffers_top`` is off
the pending list.
