=========
Interface
=========

This page gives what you see at the ports of ``txs_sampler`` and the outcome
of every case in which requests, fills, commits and resets meet on one
resource. Field layouts and arithmetic are in :doc:`specification`.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the macro
   * - ``core_clk``
     - in
     - 1
     - 1.35 GHz
     - south
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
   * - ``ring_clk``
     - in
     - 1
     - 250 MHz
     - south
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
   * - ``req_valid``, ``req_data[63:0]``
     - in
     - 1, 64
     - ``core_clk``
     - west
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - west
   * - ``out_valid``, ``out_data[20 LANES - 1:0]``, ``out_tag[15:0]``,
       ``out_miss``
     - out
     - 1, 160, 16, 1
     - ``core_clk``
     - west
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - west
   * - ``fill_valid``, ``fill_data[63:0]``, ``fill_addr[11:0]``,
       ``fill_cmd[1:0]``
     - in
     - 1, 64, 12, 2
     - ``core_clk``
     - north
   * - ``fill_ready``
     - out
     - 1
     - ``core_clk``
     - north
   * - ``ring_in_data[7:0]``, ``ring_in_shift``, ``ring_in_commit``
     - in
     - 8, 1, 1
     - ``ring_clk``
     - south
   * - ``ring_out_data[7:0]``, ``ring_out_shift``, ``ring_out_commit``
     - out
     - 8, 1, 1
     - ``ring_clk``
     - south
   * - ``scan_en``, ``test_mode``, ``scan_in[31:0]``
     - in
     - 1, 1, 32
     - scan
     - south
   * - ``scan_out[31:0]``
     - out
     - 32
     - scan
     - south

Timing budgets
==============

The outside share of the period is the specification's. Every input but
``out_ready`` goes straight into a register, and every output but
``req_ready``, ``fill_ready``, ``out_valid``, ``ring_out_shift`` and
``ring_out_commit`` (each a register ANDed with its domain's reset) comes from
a register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
     - Inside
   * - request (``req_*``)
     - 45% of 740.7 ps
     - 407 ps
   * - fill (``fill_*``)
     - 55%
     - 333 ps
   * - result (``out_*``)
     - 40%
     - 444 ps
   * - ring (``ring_*``)
     - 50% of 4 ns
     - 2 ns

Handshakes
==========

Every valid/ready port transfers on a rising edge at which both are 1. A
source must hold valid and its data until the transfer. The block holds
``out_valid``, ``out_data``, ``out_tag`` and ``out_miss`` stable while
``out_valid`` is 1 and ``out_ready`` is 0. ``out_data``, ``out_tag`` and
``out_miss`` are undefined while ``out_valid`` is 0.

Each accepted request gives exactly one result beat, in the order of
acceptance. At most 20 requests are accepted and not yet returned.
``req_ready`` and ``fill_ready`` may rise while the matching valid is 0 and
may fall without a transfer.

With every touched tile resident, no fill traffic, conflict-free requests
(one beat each) and ``out_ready`` at 1, ``req_ready`` stays at 1 and the
result of a request accepted at edge ``n`` is on ``out_*`` from edge
``n + 16`` and taken at edge ``n + 17`` (at 12 lanes, ``n + 17`` and ``n + 18``
for a request that does not continue the previous one). After back-pressure,
a result is on ``out_*`` from the later of two edges: the one at which the
previous beat is taken, and the one at which it would be there with
``out_ready`` held at 1.

Meeting on one resource
=======================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two fill transfers to the same word
     - The later one wins.
   * - Fill write, then a request that reads the word, slot tag valid
     - The order is free until the slot's tag next changes: the request may
       return the old or the new word.
   * - Tag command and requests
     - A set or clear tag accepted at edge ``n`` applies to every request
       accepted after edge ``n`` and to none accepted at or before it.
       ``req_ready`` is 0 while a tag command waits to take effect.
   * - Clear tag of slot ``k`` with requests in flight that hit it
     - Requests accepted before the clear return the old tile's data.
       Requests accepted after it miss on that tile.
   * - Writes to a cleared slot
     - Held until every request that hit the old tile has done its last
       bank read, so no such request sees new data.
   * - Set tag of slot ``k`` after writes to it
     - Takes effect only after every earlier write has reached its bank. A
       request accepted in the first cycle after the set is accepted (once
       ``req_ready`` allows it) hits and returns the new tile's data.
   * - Set tag and the window file
     - Entries read from slot ``k`` are invalidated, so no later request
       reuses a word of the old tile.
   * - Two slots with the same tag
     - The lowest slot is used.
   * - Commit with requests in flight
     - Each request uses the set that was active when it passed the tag
       stage, for its threshold, coefficients and gain alike. Results switch
       from the old set to the new one once, in request order.
   * - Two commits in a row
     - The second copy waits until no request that uses the inactive set is
       in flight; the ring master's wait of 24 ``ring_clk`` cycles covers it.
   * - Shift strobe while the shadow is frozen
     - Ignored and not passed on (a master that keeps the wait rule never
       sends one).
   * - Commit strobe while the core is in reset
     - Ignored, and the shadow is not frozen.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``core_rst_n`` low
     - ``req_ready``, ``fill_ready`` and ``out_valid`` fall at once. At the
       next edges the pipeline, queues, result buffer and fill channels are
       emptied, credits restored, tags and window file invalidated, both
       active sets loaded with the reset values and the pointer set to 0.
       Pending fill writes and results not yet taken are lost. SRAM contents
       and the ring's shadow are kept.
   * - ``ring_rst_n`` low
     - The commit request and the ring's output strobes are cleared, and
       ``ring_in_shift`` and ``ring_in_commit`` are ignored at every edge. The
       shadow and ``ring_out_data`` keep their contents, and the core runs on.
   * - Either reset in any cycle of a commit handshake
     - The commit is complete or not taken; no active set holds part of the
       shadow. A ring reset never starts a commit.
   * - Both resets together
     - Both of the above.
   * - Minimum length
     - 16 ns with both clocks running.
   * - First access after ``core_rst_n`` rises
     - A request or fill transfer in the first cycle in which ``req_ready``
       or ``fill_ready`` is 1. A commit strobe sampled at the ninth rising
       edge of ``ring_clk`` after the pin rises, or later.
   * - First access after ``ring_rst_n`` rises
     - Any ring strobe sampled at the ninth rising edge of ``ring_clk``
       after the pin rises, or later.

Scan
====

In shift mode (``scan_en`` and ``test_mode`` at 1) both clock ports carry the
100 MHz scan clock. The reset pins then drive only the gates of the ready,
valid and ring strobe outputs and of the ring's strobe inputs, and the logic
is held out of reset. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 29 hold
``core_clk`` flops and 30 and 31 ``ring_clk`` flops. The RTL ties ``scan_out`` to 0, and
the netlist drives each bit from the last flop of its chain. The chain order
is written by the flow's scan stitch step.
