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
   * - SRAM inputs
     - 754.4
     - 212.6
     - 6.2
     - 2.7
     - 48.6
     - 145.7
   * - level input registers
     - 111.0
     - 212.5
     - 175.8
     - 197.1
     - 223.9
     - 227.7
   * - buffer slices
     - 12.0
     - 58.1
     - 32.4
     - 39.6
     - 46.4
     - 58.5
   * - dispatcher
     - 32.0
     - 70.7
     - 19.6
     - 46.5
     - 26.3
     - 42.3
   * - tile inputs, groups 1 to 3
     - 22.9
     - 103.7
     - 53.3
     - 135.2
     - 94.0
     - 85.1
   * - other
     - 78.4
     - 74.2
     - 50.5
     - 79.9
     - 66.3
     - 82.9
   * - top's own share
     - 29.2%
     - 24.4% (global route)
     - 12.9% (global route)
     - 18.3% (global route)
     - 18.1%
     - 21.1%

Top-clock-1 to top-clock-4 are trials of the clock structure on the frozen
RTL of 3a609c2, judged at global route before the ECO. Top-final-3b and
top-final-11 are layouts of the final RTL (c205ec0) after their ECO rounds:
the first with the SRAM clocks tapped ahead of the clock mux, which the
sign-off command's RTL check rejected, the second, released, behind it
(record "SRAM write-data hold").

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

What limits it
--------------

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

The best figure is 18.1% of the top's own cell area (505.5 of 2,792.4 um2,
``make cell-mix-top`` on top-final-3b), on a layout that the RTL check
rejected. The released layout, top-final-11, has 21.1% (642.2 of 3,040.3
um2), the SRAM inputs of the outer columns taking 146 um2 since their clocks
come after the registers. The block as a whole has 4.4% (``make
cell-mix-block``, 220,880 cells), inside the specification's 8%. The top's
own share stays listed in ``signoff/pending`` as ``hold_buffers_top``.
