Dividend-CRE interface
======================

This note gives everything that can be seen at the ports and registers of
``cre_top`` and ``cre_tile``, so that a testbench can be written from it. The
rate itself is defined in the specification, section "Rate computation".

All transfers on ``core_clk`` are sampled on its rising edge. A valid/ready
port transfers one beat in every cycle where both are high. Once ``valid`` is
high it must stay high, with its data unchanged, until the beat is taken.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1176 ps
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 10 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - synchronous reset of the register domain, active low
   * - ``lvl0_valid``, ``lvl1_valid``
     - in
     - 1
     - ``core_clk``
     - level beat valid
   * - ``lvl0_ready``, ``lvl1_ready``
     - out
     - 1
     - ``core_clk``
     - level beat taken when high with valid
   * - ``lvl0_data``, ``lvl1_data``
     - in
     - 256
     - ``core_clk``
     - one 4x4 group of signed 16-bit levels
   * - ``lvl0_info``, ``lvl1_info``
     - in
     - 32
     - ``core_clk``
     - TU header, group position and last flag
   * - ``ctx_valid``
     - in
     - 1
     - ``core_clk``
     - context beat valid
   * - ``ctx_ready``
     - out
     - 1
     - ``core_clk``
     - context beat taken when high with valid
   * - ``ctx_data``
     - in
     - 64
     - ``core_clk``
     - 64 bits of a bank image
   * - ``ctx_info``
     - in
     - 5
     - ``core_clk``
     - bank (bit 0) and beat number (bits 4:1)
   * - ``rate_valid``
     - out
     - 1
     - ``core_clk``
     - result valid
   * - ``rate_ready``
     - in
     - 1
     - ``core_clk``
     - result taken when high with valid
   * - ``rate_data``
     - out
     - 48
     - ``core_clk``
     - tag (47:32) and rate (31:0)
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register access request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - 1 in shift
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     -
     - scan clocks of stagger groups 0 to 3, 10 ns
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - scan clocks
     - chains 0 to 7 at the top, chains 8+8t to 15+8t in tile t

Level inputs
------------

Input 0 feeds tiles 0 to 3 and input 1 feeds tiles 4 to 7. A TU arrives as a
sequence of beats on one input, one 4x4 group a beat, and ends with the beat
whose ``last`` bit is set. The next beat after a ``last`` beat starts a new TU.
The groups of a TU may come in any order. The level at position (x, y) of the
group (x, y from 0 to 3, x to the right) is
``lvlN_data[16*(4*y+x) +: 16]``, two's complement.

.. list-table:: ``lvlN_info``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``tag``
     - returned with the rate
   * - 17:16
     - ``log2_size``
     - TU size minus 2 in log2: 0 is 4x4, 3 is 32x32
   * - 18
     - ``chroma``
     - 0 luma, 1 chroma
   * - 20:19
     - ``scan``
     - 0 diagonal, 1 horizontal, 2 vertical; 3 is taken as diagonal
   * - 21
     - ``bank``
     - context bank used by the TU
   * - 22
     - ``sdh``
     - sign data hiding enabled
   * - 23
     - ``ts_enable``
     - transform_skip_flag is coded (4x4 TUs only, else ignored)
   * - 24
     - ``ts_flag``
     - value of transform_skip_flag
   * - 27:25
     - ``group_x``
     - group column in the TU
   * - 30:28
     - ``group_y``
     - group row in the TU
   * - 31
     - ``last``
     - last beat of the TU

Bits 24:0 form the TU header. The header of a TU is taken from its first beat.

Malformed input has these outcomes. A case with a flag sets that sticky flag
in ``ERROR`` at the ``core_clk`` edge that takes the beat.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - flag
   * - group outside the TU size (``group_x`` or ``group_y`` at least ``2**log2_size``)
     - the beat is taken and its levels are dropped. Its header still counts
       when it is the TU's first beat, and its ``last`` bit still ends the TU
     - ``range``
   * - header bits of a later beat differ from the first beat
     - the first beat's header is kept
     - ``header``
   * - a group sent twice in one TU
     - the later beat replaces the earlier one
     - none
   * - a group never sent (``last`` early)
     - the group counts as all zero
     - none
   * - beats after the last group that the size holds (``last`` late)
     - they belong to the same TU, by the rules above
     - none

``lvlN_ready`` follows these rules:

- A first beat is held while its context bank is being loaded or has not
  been loaded since the core reset, and while the row has no free buffer.
- While either bank is loading or not loaded, every first beat is taken at
  the earliest one cycle after it is presented, whichever bank it selects.
- Outside a core reset, ``lvlN_ready`` is high for every beat of a TU after
  its first.
- ``lvlN_ready`` may be low while ``lvlN_valid`` is low. Between TUs, with
  valid low, it is high only while a first beat of either bank would be
  taken at once.

A TU whose groups are all zero is answered with rate 0. The 4x4 latency, from
the cycle in which a 4x4 TU's only beat is taken to the cycle in which its
result is valid on ``rate_*``, is at most 20 cycles when the TU meets no other
traffic.

Context load
------------

A bank image is 832 bits, taken as 13 beats: beat b gives image bits
``[64*b +: 64]``. Context k (0 to 113) is image bits ``[7*k +: 7]``: bits 6:1
are the probability state index (0 to 62) and bit 0 is the most probable
symbol. The contexts are numbered as follows.

.. list-table::
   :header-rows: 1

   * - contexts
     - syntax element
   * - 0 to 17
     - last_sig_coeff_x_prefix
   * - 18 to 35
     - last_sig_coeff_y_prefix
   * - 36 to 39
     - coded_sub_block_flag
   * - 40 to 81
     - sig_coeff_flag
   * - 82 to 105
     - coeff_abs_level_greater1_flag
   * - 106 to 111
     - coeff_abs_level_greater2_flag
   * - 112 to 113
     - transform_skip_flag (luma, chroma)

A load is 13 beats with beat numbers 0 to 12 in order. Its bank is the bank bit
of its beat 0. When beat 0 is presented, the bank is marked loading and no new
TU that selects it is accepted at either level input. ``ctx_ready`` stays low
on beat 0 until every TU accepted earlier on that bank has left its tile. Up to
two of their results may still wait at ``rate_*``. Beat 0 is taken at the
earliest at the second ``core_clk`` edge after the one that first samples it,
whatever the other bank does. From then on the load is never stalled by the
block: ``ctx_ready`` is high for beats 1 to 12. A TU accepted before the load's
beat 0 was presented uses the old states, and one accepted after the load uses
the new ones. A TU accepted in the same cycle as beat 0 is first presented
counts as earlier. A TU that selects the bank is taken at the earliest at the
fifth ``core_clk`` edge after the one that takes beat 12, once every tile has
written the new states. A beat whose number is not the next one expected is
written as the next expected one and sets the ``context`` error flag at the
``core_clk`` edge that takes the beat. Beat 0 is the expected one after beat 12
and after reset.

Rate output
-----------

One result per TU: ``rate_data[47:32]`` is the tag and ``rate_data[31:0]`` the
rate in units of 1/256 bit. The order of results between TUs on different
tiles is free, and TUs on one tile return in order. ``rate_valid`` and
``rate_data`` hold while ``rate_ready`` is low.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` (with ``reg_rdata`` for a read), the requester drops
``reg_req``, and the block drops ``reg_ack``. ``reg_ack`` rises at the first
``reg_clk`` edge that samples ``reg_req`` high and falls at the first edge that
samples it low. A write takes effect at the edge at which ``reg_ack`` rises.
After a register reset, the first access is acknowledged at the earliest at
the third ``reg_clk`` edge after the first one that samples ``reg_rst_n`` high.
Every register lives in the register domain or is a synchronized copy of a
core level, so no access ever waits on the core. An access to an unused
address reads 0 and its write does nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - read
     - 31:16 0xC4E0, 15:8 ``LANES``, 7:0 version (2 from release 1.3, 1
       before)
   * - 0x01
     - ``BIST_CTRL``
     - read, write
     - 0 ``start``: write 1 to request a BIST run. Reads 1 until ``busy``
       reads 1. A ``start`` written while ``start`` reads 1 joins that
       request
   * - 0x02
     - ``BIST_STATUS``
     - read
     - 0 ``busy``, 1 ``done``, 2 ``fail`` (any SRAM failed), 3 ``aborted``,
       4 ``core_ready``, 31:16 failing SRAMs (bit 2t+b is tile t, buffer b).
       Bits 1, 2 and 31:16 read 0 while ``busy`` reads 1
   * - 0x03
     - ``ERROR``
     - read, write 1 to clear
     - 0 ``range`` on input 0, 1 ``range`` on input 1, 2 ``header`` on input 0,
       3 ``header`` on input 1, 4 ``context``

``busy``, ``done``, ``fail``, the failing mask, ``ERROR`` and ``core_ready``
are core flops read through synchronizers, so a register read shows a core
change up to 3 ``reg_clk`` cycles late. ``done`` and the mask hold from the
end of a run until the next run starts or the core is reset. While ``busy``
reads 1, ``done``, ``fail`` and the mask read 0, also in the first reads of
a run that follows a failing one. ``aborted`` is a
register-domain flag, set when ``busy`` falls without ``done`` and cleared by
the next ``start`` write. A ``start`` written while ``busy`` reads 1 is
ignored. A ``start`` that the core has not yet acknowledged with ``busy``
stays pending through a core reset and is taken after it. A core reset
clears ``ERROR``, and from version 2 a write to ``ERROR`` clears each flag
whose bit is written 1 (below). In version 1 only a core reset clears it.

Clearing ``ERROR``
~~~~~~~~~~~~~~~~~~

A write to 0x03 with bit i set clears flag i (i = 0 to 4) in the core, and
bits written 0 leave their flags as they are. Bits 31:5 are ignored. The
write is acknowledged like any other, without waiting on the core. The core
clears the flags 3 or 4 ``core_clk`` cycles after the ``reg_clk`` edge at
which ``reg_ack`` rises, within 4.7 ns with both clocks at their periods. The
clear needs ``core_clk`` running at its period, because a clear written while
``core_clk`` is stopped is acknowledged and lost.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read of ``ERROR`` after a clear
     - shows the flag cleared if the port takes the read at the third
       ``reg_clk`` edge after the one at which the clear's ``reg_ack`` rose
       (edge k), or later. The next access is taken at edge k+2 at the
       earliest, by a requester that answers ``reg_ack`` within the cycle,
       and such a read may still show the flag set. A requester that
       samples ``reg_ack`` on ``reg_clk`` edges has its next access taken at
       k+4, and always reads the flag cleared
   * - an error event of the same flag in the core cycle in which the clear
       takes effect
     - the flag stays set: the event wins
   * - an event in any later cycle
     - sets the flag again
   * - a second clear written before the first has reached the core
     - cannot occur with both clocks at their periods: the next access is
       taken at edge k+2 at the earliest, and the first clear is done within
       4.7 ns of edge k. Two clears in back-to-back handshakes act one after
       the other, each with its own mask
   * - a write of 0, a read of ``ERROR``, or a write to another address
     - clears nothing
   * - a core reset while a clear is crossing
     - the reset clears every flag. A clear that reaches the core during the
       reset, or in the 2 cycles after its pipeline ends, is dropped. One that
       reaches it later (a 1-cycle ``core_rst_n`` pulse, with the clear taken
       during it) clears the flags it names, after the reset. A clear is
       never applied twice: a core reset never replays one
   * - a register reset while a clear is crossing
     - the clear is done, once. It reached the core before the register
       reset could be seen there, and the reset raises no new request
   * - a clear written in the ``reg_clk`` cycle in which ``reg_rst_n`` is
       first sampled low
     - the port takes the write but does not acknowledge it (``reg_ack``
       stays low through the reset), and this first take may or may not
       clear the flags. The requester still holds ``reg_req``, so the port
       takes the write again once the reset pipeline has finished, and that
       take clears the flags and is acknowledged. A flag set by an event
       between the two takes is cleared by the second
   * - BIST running
     - the clear acts as in function. BIST neither sets nor reads the flags,
       and the clear does not touch BIST
   * - an ``ERROR`` access in the first ``reg_clk`` cycle after a register
       reset ends
     - is acknowledged once the register domain's reset pipeline has
       finished, as every access (see Resets). A clear written then acts as
       above. A read taken in that first cycle returns every flag as 0: the
       flags' register-side synchronizer is reset with the domain and shows
       them again from the next cycle on. The core levels of
       ``BIST_STATUS`` pass through synchronizers that are reset the same
       way
   * - an ``ERROR`` access in the first ``reg_clk`` cycle after a core reset
       ends
     - is taken at once. A read shows the flags of before the reset for up
       to 3 ``reg_clk`` cycles after the reset, as every core level, and 0
       from then on. A clear of a flag that is 0 changes nothing


BIST
----

A ``start`` request makes both level inputs and the context input go not ready
at their next TU or load boundary. Once every buffer is released and every tile
is idle, the core takes the SRAMs (``busy``), runs a March C- test with solid
backgrounds on the eight A buffers and then on the eight B buffers, marks every
buffer free, and reports ``done`` with the failing mask. Results still waiting
in the tiles are sent on ``rate_*`` during the test. The inputs accept traffic
again from the cycle after ``busy`` falls.

A run has a fixed length once the core has granted it. Before the grant, the
core waits for the inputs to drain and then for 16 idle cycles. On a block
without traffic the run takes the cycles below.

.. list-table::
   :header-rows: 1

   * - interval
     - length
   * - ``busy`` high in the core (the SRAMs owned by BIST)
     - 1301 ``core_clk`` cycles
   * - from the rise of ``busy`` to the rise of ``done`` in the core
     - 1300 ``core_clk`` cycles
   * - ``lvl0_ready`` and ``lvl1_ready`` low, from their fall after the core
       takes the start to their rise after ``busy`` falls
     - exactly 1317 ``core_clk`` cycles
   * - from the ``reg_clk`` edge at which the start write's ``reg_ack`` rises
       to a read that must show ``done``
     - at most 161 ``reg_clk`` cycles, with both clocks at their periods

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``core_rst_n`` low
     - TUs in flight and their results are dropped, both banks count as not
       loaded, a running BIST stops (``aborted`` reads 1 once the register
       domain sees ``busy`` fall), ``ERROR`` and the BIST result are cleared.
       ``lvlN_ready``, ``ctx_ready`` and ``rate_valid`` are low from the
       first cycle of the reset until the reset pipeline has finished, and
       ``core_ready`` reads 0. Register accesses go on, and a ``start``
       request that the core has not taken is taken after the reset.
   * - ``reg_rst_n`` low
     - ``reg_ack`` is low from the first cycle of the reset until the
       register domain's reset pipeline has finished, and a pending ``start``
       and ``aborted`` are cleared. Within 4 ``core_clk`` cycles of the first
       ``reg_clk`` edge that samples the reset, the core drops a start that
       it has not yet granted, so no run follows it. The core is not affected
       otherwise: traffic goes on, and a running BIST completes and can be
       read after the reset.
   * - both low
     - each domain as above. The two resets can be released in either
       order, and each port works again once its own reset pipeline has
       finished. A ``start`` written after the register reset has ended waits
       for the end of the core reset and is taken then.

A reset acts at the first clock edge that samples it low, so one cycle of
its own clock is enough. Ready, valid and ack are low from the next cycle on,
and a beat that was transferred at that edge is dropped with everything else
in flight. An ``ERROR`` flag that such a beat sets can still be read, like a
flag of before the reset.

At power-up both resets must be low together until ``reg_clk`` has risen
once. After that no order or overlap of the two resets is required.

Tile ports
----------

Every tile output comes from a flop, and every tile input reaches a flop
through at most the read select.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``scan_clk``
     - in
     - 1
     - functional clock and the stagger group's scan clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the tile's eight chains
   * - ``rd_data_a``, ``rd_data_b``
     - in
     - 256
     - read data of SRAMs A and B
   * - ``rd_en_a``, ``rd_en_b``
     - out
     - 1
     - read enable of SRAM A or B
   * - ``rd_addr``
     - out
     - 6
     - read word address (group y*8+x)
   * - ``tu_valid``
     - in
     - 1
     - one-cycle post of a filled buffer
   * - ``tu_buf``
     - in
     - 1
     - buffer of the post: 0 is A, 1 is B
   * - ``tu_header``
     - in
     - 25
     - TU header, as ``lvlN_info[24:0]``
   * - ``tu_mask``
     - in
     - 64
     - coded-group mask: bit y*8+x is set if group (x, y) has a nonzero level
   * - ``buf_release_a``, ``buf_release_b``
     - out
     - 1
     - one-cycle pulse: the buffer is read for the last time
   * - ``ctx_valid``
     - in
     - 1
     - one-cycle context beat
   * - ``ctx_bank``
     - in
     - 1
     - bank of the beat
   * - ``ctx_beat``
     - in
     - 4
     - beat number, 0 to 12
   * - ``ctx_data``
     - in
     - 64
     - beat data
   * - ``res_valid``
     - out
     - 1
     - result waiting
   * - ``res_data``
     - out
     - 48
     - tag and rate, as ``rate_data``
   * - ``res_bank``
     - out
     - 1
     - context bank of the TU of the result
   * - ``res_taken``
     - in
     - 1
     - one-cycle pulse: the result is taken
   * - ``bist_en``
     - in
     - 1
     - BIST owns the read port: the read register loads the selected SRAM
       every cycle
   * - ``bist_sel``
     - in
     - 1
     - SRAM compared: 0 is A, 1 is B
   * - ``bist_cmp``
     - in
     - 1
     - compare the read data now at the selected ``rd_data`` pins
   * - ``bist_pattern``
     - in
     - 1
     - expected value of every bit of that word
   * - ``bist_clear``
     - in
     - 1
     - clears ``bist_fail``
   * - ``bist_fail``
     - out
     - 1
     - sticky: a compare has failed; set 2 cycles after a failing ``bist_cmp``

Tile handshakes:

- A post is a one-cycle ``tu_valid`` pulse. The top never has more than two
  posts outstanding at a tile (one per buffer), and never posts a buffer that
  the tile has not released. The tile handles posted TUs in order. Reads are
  paced to the lanes (one group every 16/LANES cycles), and the first read of
  a posted TU takes the next free read slot after the last read of the TU
  before, without waiting for that TU to leave the pipeline.
- A TU whose mask is empty is released when the tile takes it in order (the
  cycle after its post on an idle tile), with a ``buf_release`` pulse, and
  returns rate 0.
- ``bist_en`` and ``bist_sel`` take effect one cycle after they change.
- ``res_valid`` stays high until the tile has seen a ``res_taken`` pulse, and is
  then low for at least one cycle before the next result. The top pulses
  ``res_taken`` once for each result, and grants a tile again only after it
  has seen that tile's ``res_valid`` low.
- The SRAM reads one cycle after ``rd_en``: data for a read enabled in cycle t
  is at the ``rd_data`` pins in cycle t+1.
- In test mode (``test_mode`` high) the read register holds its scanned value
  and the SRAM clocks are gated off at the top.
