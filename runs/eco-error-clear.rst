ERROR clear as a metal-only ECO
===============================

Release 1.3 makes ``ERROR`` write-1-to-clear and has ``ID`` read version 2
(specification, section "ECO: ERROR write-1-to-clear"; interface note,
section "Clearing ERROR"). The change was made on the spare cells of release
1.2's top, in the metal and via layers alone. This record gives the change,
the three runs that it took to close it, and the figures of the last one.
The release run's own figures are in the record "Release 1.3": its ECO
stage wrote the same change file, and its ECO'd top (top-eco-signoff-1)
gave the figures of eco-clear-3 below.

The change
----------

``scripts/eco_changes.py`` writes ``eco/error_clear.txt`` from release 1.2's
final netlist and layout (``make eco-changes``): 47 new nets and 174 pin
edits on 47 spare cells in 11 clusters, and 16 standing cells touched (the
five flags' next-state gates, ``reg_rdata[0]`` and ``reg_rdata[1]``, and the
nine scan receivers). The script finds each signal by its function over
named registers and ports, so a rebuild that renames nets still finds them.
From its report (``build/eco/spares.txt``)::

  signal access                   net8439                  driven by rebuffer8447
  signal address not 3            net13575                 driven by hold13632
  signal address 0                net12025                 driven by hold12082
  spare_06_flop0         clear synchronizer               127.49   208.17       4.5
  spare_07_flop0         clear edge and gate              127.55   213.57       5.8
  spare_09_flop0         clear request                    144.29   348.03      55.6
  spare_12_flop1         clear mask bit 4 (to flag)       160.87   347.76     226.6
  spare_06_flop0 between tile[0].u_slice.tu_buf$_DFFE_PP_ and tile[0].u_slice.tu_header[18]$_DFFE_PP_, 1.5 um of new scan wire

Each spare was chosen by distance: the synchronizer's cluster is the one
nearest to ``reg_ready_core``'s synchronizer, the edge and gate the one
beside it, each flag's ``AOI21`` the nearest free one to the flag, the ID
gates the nearest to ``reg_rdata[0]``, the request the nearest to the access
term, and the mask flops among the register port's clusters, shared out so
that the longest wire to a flag is shortest. The report names the two
nearest standing cells of each spare. The nine flops went into top chains 5
and 7, each between two flops of its own clock leaf where the leaf had a
link, and the six register-domain flops moved to the ``reg_clk`` leaves of
the register port's flops beside them.

The metal-only stage (``make eco-top``) rerouted 117 nets and changed M1 to
M7 and V1 to V6, with no router violation::

  cells and fill: 157099 instances, the same masters in the same places
  nets added: 47
  nets rerouted: 117
  router violations: none on rerouted nets, 0 elsewhere
  layers changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

``runs/top-eco.svg`` (``make picture-eco``) draws each new connection over
the tiles.

Three runs
----------

Each run is the stage and sign-off's ``slack`` and ``electrical`` checks on
the result (``signoff run signoff/cre_top_eco.toml --only
slack,electrical``).

Run eco-clear-1 wired the register port's inputs straight to the new flops.
Hold missed at the mask and request flops in every mode::

  fail hold/shift/FF: -0.081157 ns (at least 0), reg_wdata[0] to spare_04_flop0/D; 7 of 9456 endpoints miss
  fail hold/func/SS: -0.037867 ns (at least 0), reg_wdata[0] to spare_04_flop0/D; 3 of 15668 endpoints miss
  fail slew/func/SS: 1 pins over; worst spare_12_flop0/D 0.3659 ns (at most 0.32)

The input budgets count from the mean register arrival, and in the test
modes the ``reg_clk`` tree comes through its clock mux at 0.399 ns at FF
against a mean of 0.304 ns, so a port input with no delay misses by the
difference. The flow had given the old register-port paths delay cells
(``HB1xp67`` to ``HB4xp67``), which no spare provides. ``reg_wdata[1]`` runs
235 um from the die's north-east corner along the register port's row, on
the lower metals, and its slew missed. The long crossing wires over the
tiles (up to 227 um) met the slew limit unrepeated, against the estimate of
the plan's review (review E1).

Run eco-clear-2 took each input down into the spine and back through spare
buffers, or an ``XOR2`` with one input on its low tie, for at least 270 um of
wire in stretches of at most 215 um. Port hold was met, and two new misses
showed::

  fail hold/shift/FF: -0.036493 ns (at least 0), reg_addr[2] to u_reg_port.reg_rdata[1]$_DFFE_PP_/D
  fail slew/func/SS: 1 pins over; worst spare_04_flop0/D 0.4475 ns (at most 0.32)

The version gate of ``reg_rdata[1]`` read the address decode before its
delay cells, and an ``XOR2`` stage drove 140 um.

Run eco-clear-3 takes every address term from behind the most delay cells
that carry it, and lets an ``XOR2`` stage drive 80 um at most. Every item
passes::

  PASS  electrical   25 of 25 items passed, 238 s
  PASS  slack        72 of 72 items passed, 239 s
  figures: period_ns=1.176 setup_slack_ns=0.02466 hold_slack_ns=0.004676

.. list-table:: Against release 1.2 (sign-off, every mode)
   :header-rows: 1

   * - figure
     - release 1.2 (top-signoff-4)
     - eco-clear-3
   * - setup at SS
     - +26.1 ps
     - +24.7 ps
   * - hold at FF
     - +4.7 ps
     - +4.7 ps
   * - worst path
     - ``lvl0_valid`` to ``beat_header[0]``
     - ``lvl0_valid`` to ``beat_header[17]``

The worst setup path is the level input's, as before. It lost 1.4 ps, which
the six spare flops' move off the ``core_clk`` leaves explains through the
mean register arrival that the input budget counts from. Hold is set by the
same write-bus scan path as in release 1.2.

New paths
---------

``make eco-paths`` reads every new net in each mode at SS and FF on the
parasitics of the ECO'd top's sign-off run, which include the vias'
resistance. From eco-clear-3's run (``build/eco/paths/summary.txt``)::

  net                              setup_ps where           hold_ps where         slew_ps
  eco_clear_gate                      574.1 bist_SS            66.9 bist_FF          76.4
  eco_clear_gate_1                    574.1 bist_SS           123.8 bist_FF         202.2
  eco_clear_mask_4                    753.1 bist_SS           156.2 capture_FF      255.1
  eco_clear_mask_4_data_0            5268.7 capture_SS         19.0 capture_FF      140.9
  eco_clear_mask_1_data_0            5104.9 capture_SS        141.7 capture_FF      316.8
  eco_flag_1_hold                     798.6 bist_SS            61.8 bist_FF          70.9
  47 nets over 8 runs; no miss

The core paths of the clear (gate to flags) keep 574 ps of setup and 60 ps of
hold. The crossing paths from the mask flops are within their one-period
bound with over 750 ps to spare. The thinnest figures are the hold of the
``reg_wdata[4]`` detour (19.0 ps) and the slew of ``reg_wdata[1]``'s first
stretch, 190 um from the port's buffer in the die's corner to cluster 30
(316.8 ps against 320 ps).

Not checked here
----------------

- The metal-only stage's fall-back for a routing that stops on untouched
  nets (DRT-1231) did not run, because the router did not stop (review P3).
- A clear taken in the very ``reg_clk`` cycle in which the register reset is
  first sampled may or may not clear at that take. The bench checks the
  acknowledged take after the reset, not the first one.
