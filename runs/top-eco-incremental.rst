Incremental ECO rounds
======================

The top's ECO stage repairs the routed database in rounds on extracted
wires (record "ECO rounds on extracted wires"). Until now a round that found
a miss repaired it, stripped every signal wire and called the flow's global
and detailed routing stages, so each round moved the wires and the timing of
every net. On the release build, setup went from +16.3 ps before round 1 to
+0.5 ps before round 2, and hold from -12.8 to -3.7 and then +3.8 ps over
three rounds, while the clean test left setup out.

A round now changes only what it repairs:

- It judges the extracted wires as before, at both corners, and calls the
  round clean only if setup meets too.
- Setup is repaired first, and only if it misses. The repair keeps every
  buffer and the logic, and may resize standing cells.
- The standing cells of their old size are then locked. The hold repair
  (misses only, aimed 10 ps high in the run below and 5 ps high since
  release 1.2), the buffers at the SRAM inputs and bare ports, and the slew
  repair add cells in free sites.
- Detailed placement moves only the new and resized cells, at most
  ``ECO_MAX_MOVE`` (10 um). A standing cell that moves further stops the
  stage.
- The wires of the nets whose pins changed, or whose cells moved or were
  resized, are removed. Incremental global routing and the router's detailed
  routing complete those nets against the standing wires, with the
  detailed-route stage's iteration limit. Fill and the supply connections
  follow.
- Each round prints the cells added, resized, removed and moved, the nets
  stripped and the nets whose wires changed, and the figures before and
  after on extracted wires. A round fails if the router leaves a violation
  or a net without wire.

Run
---

We ran ``make eco-top final-top`` with 4 threads on a copy of the release
build, from its routed database, with the flow files of the release. The
stage took 38 s. The old stage took about 2 minutes on 8 threads for the
same database. The round's log::

  round 1 before: setup 16.3 ps, hold -12.8 ps, 0 slew and 0 capacitance misses, slew room 10.1%
  round 1 added: 404 cells
  round 1 resized: 0 cells
  round 1 removed: 0 cells
  round 1 moved: 0 standing cells, at most 0.00 um (bound 10 um), new cells at most 0.00 um from their first place
  round 1 rerouted: 804 nets stripped and routed again, 870 nets with changed wires
  round 1 after: setup 1.2 ps, hold 3.9 ps, 0 slew and 0 capacitance misses, slew room 9.8%
  round 2 before: setup 1.2 ps, hold 3.9 ps, 0 slew and 0 capacitance misses, slew room 9.8%
  round 2 clean: nothing to repair

The 404 cells are 402 hold buffers and 2 port buffers. The hold repair
placed them legally itself, so detailed placement moved nothing. The router
closed with no violation in 5 s. At least 66 nets that kept their wires
changed them, neighbours that the router moved to make way. A second run
gave a byte-identical database.

The start of the top's ``[frozen]`` section in sign-off is the routed layout
before the first round. Its ``frozen`` check compares that with the final
layout. We ran it on the new layout and, with every item kept, on the
release layout for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - old stage (release build)
     - incremental rounds
   * - rounds that repaired
     - 2
     - 1
   * - cells added
     - 502
     - 404
   * - cells resized
     - 33
     - 0
   * - standing cells moved
     - 37
     - 0
   * - nets rerouted (sign-off's figure)
     - 14,206
     - 883
   * - last judgement: setup, hold
     - +0.6 ps, +3.8 ps
     - +1.2 ps, +3.9 ps
   * - last judgement: slew room
     - 10.2%
     - 9.8%
   * - sign-off worst setup (func, SS)
     - +13.2 ps
     - +19.6 ps
   * - sign-off worst hold
     - +5.0 ps (capture, FF)
     - +1.1 ps (capture, FF)
   * - sign-off worst slew (func, SS)
     - 0.2699 ns (at most 0.3007)
     - 0.2709 ns (at most 0.3007)
   * - top's hold buffer area
     - 7.5%
     - 7.3%
   * - stage time
     - about 2 min (8 threads)
     - 38 s (4 threads)

The frozen check passes with ports, logic, clock tree, pins, pin order and
outline kept (``signoff run signoff/cre_top.toml --only frozen``), and the
slack and electrical checks pass on the new layout. On the release layout
the same check finds the netlist, 37 moved cells and the base layers
changed. Placement held on our run, but is not in the keep list, because a
round that repairs setup may move a resized cell within the bound. The fill
cells, which each round and the fill stage place anew, carry no signal pin,
so no kept item sees them and the section needs no exception.

Release 1.2
-----------

In the release run of release 1.2 (``runs/release-1.2.rst``) the stage ran
on the top with spare cells, with the hold aim at 5 ps. A 10 ps aim had
raised every end under 10 ps to 10 ps in each round and took the top's hold
cells to 8.1% (record "Spare cells and the incremental ECO"). Two rounds
repaired, and the second repaired setup, which the first round's hold
buffers had taken to -10.0 ps. The third judged the layout clean::

  round 1 before: setup 22.8 ps, hold -12.4 ps, 0 slew and 0 capacitance misses, slew room 9.5%
  round 1 added: 155 cells
  round 1 moved: 0 standing cells, at most 0.00 um (bound 10 um), new cells at most 0.00 um from their first place
  round 1 rerouted: 306 nets stripped and routed again, 368 nets with changed wires
  round 2 before: setup -10.0 ps, hold 5.2 ps, 0 slew and 0 capacitance misses, slew room 9.5%
  round 2 resized: 2 cells
  round 2 rerouted: 4 nets stripped and routed again, 2 nets with changed wires
  round 3 before: setup 6.5 ps, hold 5.2 ps, 0 slew and 0 capacitance misses, slew room 9.5%
  round 3 clean: nothing to repair

The resized cells did not move. Sign-off's frozen check passed on the
release, with 155 cells added, 2 resized, none removed or moved, and 406
nets rerouted against the routed layout before round 1.

What failed or stayed unchecked
-------------------------------

- The first try left the standing cells free during the hold repair. It
  resized 27 of them and pushed 22 neighbours aside by 0.05 to 0.38 um to
  make room for its buffers. The standing cells are now locked before it,
  and the repair puts in 402 buffers where it had put 373 and resized 27.
- The setup branch did not run on the release database, since setup met.
  We forced it in a scratch copy of the script with a late derate of 1.09,
  which also put 1,199 ends under the hold margin. Three rounds closed it,
  with no standing cell moved and no routing violation:

  .. list-table::
     :header-rows: 1

     * - round
       - before (setup, hold)
       - added
       - resized
       - after (setup, hold)
     * - 1
       - -22.0 ps, -30.2 ps
       - 1,369
       - 3
       - -24.2 ps, +7.9 ps
     * - 2
       - -24.2 ps, +7.9 ps
       - 36
       - 12
       - -1.3 ps, +10.0 ps
     * - 3
       - -1.3 ps, +10.0 ps
       - 0
       - 1
       - +0.3 ps, +10.0 ps

  In round 1 the setup repair's estimate read +2.1 ps, and after the hold
  repair's 1,324 buffers and the routing the extraction read -24.2 ps. In
  round 2 the estimate (+0.2 ps) was 1.5 ps kinder than the extraction. A
  setup miss can therefore take more than one round. A setup repair
  restricted to threshold swaps and buffers could not mend the miss of
  round 1 and was taken back.
- The guards were seen to fail once in scratch copies: with one detailed
  routing iteration the router left 15 violations and the round stopped,
  and with the cells unlocked and a bound of 0 um the round stopped on a
  move of 0.38 um.
- Detailed routing in ECOs with OpenROAD's router has stopped on pins
  without access (DRT-1231) on untouched nets. This did not occur here, and
  the script has no retry for it.
- Sign-off's worst hold fell from +5.0 to +1.1 ps (capture at FF, from
  ``tile[1].u_tile/bist_fail`` to ``u_mbist.fail_mask[2]``). The old stage
  repaired hold twice, with 492 hold buffers in all, and this one once, with
  402. The ECO's own worst hold reads +3.9 ps. We did not trace the path
  further.
- Sign-off's routing and placement checks pass on the new layout (the kit
  has no antenna rules). Its DRC, LVS, power and IR checks were not run.
- The count of nets with changed wires compares each wire's length, segment
  count and bounding box, so it can miss a wire that changed in place.
  Sign-off's figure (883) compares the shapes.
