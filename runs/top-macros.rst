Macro check at the top
======================

Sign-off's ``macros`` check fails at the top on 16 overlaps, one for each
SRAM and its tile. From run top-macros-1 (``signoff run
signoff/cre_top.toml --only macros`` on the layout of commit 537fd9c, sign-off
1.6d, run again in this round as the earlier rows with 'tool:' asked)::

  OPEN  macros       10 of 11 items passed, 260 s
        fail overlap: 16 overlaps: tile[0].u_sram_a.u_ram and tile[0].u_tile
        at (12.96, 220.32), tile[0].u_sram_b.u_ram and tile[0].u_tile at
        (12.96, 220.32), tile[1].u_sram_a.u_ram and tile[1].u_tile at
        (108.864, 220.32), ...

The check's own survey of the layout (``placement/survey.tsv`` of that run)
writes each instance as its bounding box::

  instance  tile\[0\].u_sram_a.u_ram  fakeram7_64x256  1  12960 222480  46210 269280
  instance  tile\[0\].u_tile          cre_tile         1  12960 220320  99522 345330

The tile's box is the whole 86.562 x 125.01 um outline, and the SRAM's box
(12.96 to 46.21 um, 222.48 to 269.28 um) lies inside it, in the notch, which
runs from 12.96 to 57.996 um and from 220.32 to 318.33 um. The overlap that
the check reports is at the tile's origin, the corner of its box. The tile's
LEF gives the L only as obstructions, because the kit's technology LEF has
no ``OVERLAP`` layer to draw it on, so a check of bounding boxes cannot see
the notch.

The row ``cre_top:macros`` in ``signoff/pending`` stays a 'tool:' row on that
evidence. ``make check-final-top`` stands in for it: it holds each SRAM pair
inside its tile's notch and clear of the L, with the channel widths and pin
sides. It must fail on a layout with one SRAM moved 20 um east onto its
tile's L (``make check-top-fault``, now in CI), and does. It passes on
top-final-3b.

Run again on the release layout
-------------------------------

The check was run once more on the released layout of commit 4503d57
(``signoff run signoff/cre_top.toml --only macros``, sign-off 1.6d, 181 s),
since every 'tool:' row is retried once a round. The result is unchanged::

  OPEN  macros       10 of 11 items passed, 181 s
        fail overlap: 16 overlaps: tile[0].u_sram_a.u_ram and tile[0].u_tile
        at (12.96, 220.32), tile[0].u_sram_b.u_ram and tile[0].u_tile at
        (12.96, 220.32), tile[1].u_sram_a.u_ram and tile[1].u_tile at
        (109.296, 220.32), ...

The reported points are again the tiles' origins, the corners of their
bounding boxes, now at the 96.336 um pitch. The check's help names no
outline other than the box, so the row stays open as a tool limit.

It was run again on release 1.6's final top, rebuilt at ead16f7 (run
top-picture-1.6), with sign-off 1.6d in 121 s. It reports the same 16
overlaps at the same points, so the row stays open.
