BIST status across resets
=========================

Two faults in the path from ``mbist`` to ``BIST_STATUS`` (review V1 and V2)
were reproduced with a new bench, ``tests/bist/bist_status_tb.sv``, on the
top's RTL with one stuck cell in tile 0's buffer A, so that every run ends
with the failing mask 0x0001. The bench was run on the RTL of commit 0617d05
(release 1.5 with documents) and on the mended RTL of f47ca48. Both clocks
run at their periods, both banks are loaded and there is no traffic.

Core reset after done (V1)
--------------------------

The register domain loaded its copy of the mask at the first edge that saw
the synchronized ``done``, two to three register cycles after ``done`` rose.
A core reset in that time cleared ``fail_mask`` in the core while the
synchronized ``done`` still read 1. The sweep resets the core 0 to 28 cycles
after ``lvl0_ready`` rises at the end of the run, for 1 to 3 cycles, and
reads the status at every second register edge. Before the mend::

  bist status: core reset of 2 cycles at ready + 7: 1 of 84 reads show done with another result (first 00000012), last read 00000010
  bist status: core reset of 3 cycles at ready + 17: 1 of 85 reads show done with another result (first 00000002), last read 00000010
  bist status: 29 core resets after done, 10 with reads that show done
  21 passed, 9 failed

Nine resets, at ready + 7 and from ready + 11 to ready + 18, gave a read of
``done`` with ``fail`` 0 and mask 0. The mend takes the reset off the mask,
which changes only while ``done`` is low (one cycle after a grant and at the
end of each half of a run). After it, 19 of the 29 resets are seen after
``done``, each with mask 0x0001, and every case ends on the cleared result::

  bist status: 29 core resets after done, 19 with reads that show done
  30 passed, 0 failed

Register reset across the grant (V2)
------------------------------------

``done`` was cleared in the drain one cycle before the grant, and a register
reset could still remove the start in the next cycle. The sweep follows a
completed run with 35 starts, each followed by a two-cycle register reset
whose first sampling edge moves in half core periods from about 10 core
cycles before the grant to 7 after it. Before the mend::

  bist status: register reset 18.232 ns after the start write: status 00000010, no run followed
  bist status: register reset 18.820 ns after the start write: status 00000010, no run followed
  bist status: 35 register resets across the grant, 19 followed by a run
  35 passed, 2 failed

``done`` now falls in the cycle after the grant. After the mend every case
reads ``done`` with mask 0x0001, with or without a run::

  bist status: 35 register resets across the grant, 19 followed by a run
  37 passed, 0 failed

``make bist-status`` runs both sweeps, and ``make bist-status-fault`` runs
them on a copy of the RTL with the mend reversed and passes only when both
faults are seen. CI runs both.

Layout
------

The first layout of the mended top stopped in the clock-tree stage on a
deleted net::

  [ERROR STA-0104] a Net in the list was deleted.

The tree now fed both SRAM gates of each tile from one leaf, and the list of
leaves that the gates had left held each net twice, so the second removal of
unloaded buffers met a net that the first had deleted. The stage now takes
each leaf once by name (``SRAM gates left 16 leaf nets, 8 of them apart``),
and the top ran to its final layout with flow setup +25.8 ps and hold +7.9
ps after the threshold recovery. Sign-off figures of the release run are in
the release record.

Not checked: the bench runs on the RTL only, not on the netlists.
