======================================
Perdita-TXS chroma upsampling sampler
======================================

Perdita-TXS is the chroma upsampling sampler of one GPU texture unit. It turns
4:2:0 video surfaces with 10-bit samples into 4:4:4 pixels for display
composition. A request names ``SITES`` adjacent chroma sites. For each site the
sampler reads a 4 by 4 luma neighbourhood, picks an edge direction, gathers four
chroma taps along that direction for each of the four output pixels that the
site covers, filters them with programmable coefficients, adds a luma-guided
detail correction and returns one result beat of ``LANES`` pixels.

The block is one flat hard macro in ASAP7, closed at 1.35 GHz at the slow
corner (SS, 0.63 V, 100 C), and is laid out at 8 lanes and, as a second
macro, at 12 lanes. This document defines every bit that can be seen at
the ports. The reference model in ``model/txs_model.py`` follows it, and
:doc:`interface` gives the port-level rules in the form that the testbench
checks.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8 or 12, also defined at 4; the design takes it from the define
       ``TXS_LANES`` (default 8)
     - output pixels per result beat
   * - ``SITES``
     - ``LANES / 4``
     - chroma sites per request, one gradient unit each
   * - ``PORTS``
     - ``3 SITES``
     - window file read ports

Lane ``l`` serves site ``s = l / 4`` and output phase ``p = l mod 4``, with
``p = 2 dy + dx``. The planned size is 8 lanes. The 8-lane and 12-lane sizes
are laid out (see Floorplan). The rules below define every size, and the table gives the
values that follow from them.

.. list-table:: Sizes
   :header-rows: 1

   * - ``LANES``
     - ``SITES``
     - ``PORTS``
     - ``out_data`` width
     - Peak at 1.35 GHz
   * - 4
     - 1
     - 3
     - 80 bits
     - 5.4 Gpixel/s
   * - 8
     - 2
     - 6
     - 160 bits
     - 10.8 Gpixel/s
   * - 12
     - 3
     - 9
     - 240 bits
     - 16.2 Gpixel/s

Surfaces, tiles and coordinates
===============================

The surface is held in tiles. A tile covers 48 by 64 luma samples (columns by
rows) and the 24 by 32 chroma sites over them. Tile ``(tx, ty)`` holds luma
samples ``x = 48 tx .. 48 tx + 47`` and ``y = 64 ty .. 64 ty + 63``, and chroma
sites ``u = 24 tx .. 24 tx + 23``, ``v = 32 ty .. 32 ty + 31``. Chroma site
``(u, v)`` is the centre of luma samples ``2u, 2u + 1`` by ``2v, 2v + 1``.

Tile coordinates are 7-bit and wrap modulo 128, so the tile to the left of
``tx = 0`` is ``tx = 127``. A request gives its first site as a tile and a
position in that tile, because the tile width of 24 sites is not a power of
two.

Samples outside the picture are the L1's responsibility. A site on the top or
left border has a window in tile ``-1`` (tag 127), and the L1 must keep such
tiles resident with replicated border samples, as it must for rows and columns
beyond the bottom and right borders. The sampler does no clamping and holds no
surface size. A request whose window touches a tile that is not resident
returns a miss.

Request
=======

A request is accepted on a rising edge of ``core_clk`` with ``req_valid`` and
``req_ready`` both 1.

.. list-table:: ``req_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned on ``out_tag``
   * - 22:16
     - ``tx``
     - tile column
   * - 29:23
     - ``ty``
     - tile row
   * - 34:30
     - ``sx``
     - first site's column in the tile, 0 to 23, a multiple of ``SITES``
   * - 39:35
     - ``sy``
     - site row in the tile, 0 to 31
   * - 63:40
     - reserved
     - ignored

Site ``s`` of the request is chroma site ``(sx + s, sy)`` of tile
``(tx, ty)``. A request with ``sx`` above 23, ``sy`` above 31 or ``sx`` not a
multiple of ``SITES`` is malformed. It reads no memory and returns as a miss.
At 12 lanes the well-formed values of ``sx`` are 0, 3, 6 and so on up to 21.

Windows
=======

Coordinates below are relative to tile ``(tx, ty)``. A coordinate below 0 or
beyond the tile's last column or row lies in the neighbouring tile, at that
tile's coordinate plus or minus the tile size.

The luma window ``L[r][c]`` has four rows ``r = 0..3`` at ``y = 2 sy - 1 + r``
and ``2 SITES + 2`` columns at ``x = 2 sx - 1 + c``. Site ``s`` uses the 4 by 4
part ``W_s[r][c] = L[r][2s + c]`` for ``c = 0..3``.

The chroma window has four rows at ``v = sy - 1 .. sy + 2`` and the columns
``u = sx - 2 .. sx + SITES + 1``. Chroma sample ``C(dv, du)`` of site ``s`` is
the Cb/Cr pair at ``(sx + s + du, sy + dv)``.

A request touches the tiles in the product of these rows and columns of tiles:

- tile rows ``ty - 1`` if ``sy = 0``, ``ty``, and ``ty + 1`` if ``sy >= 30``;
- tile columns ``tx - 1`` if ``sx <= 1``, ``tx``, and ``tx + 1`` if
  ``sx >= 23 - SITES``.

It hits when every touched tile is resident, and is a miss otherwise.

Memories
========

Words
-----

Every memory word is 64 bits. A luma word holds six samples of one row, and a
chroma word holds three Cb/Cr pairs of one row. Bits 63:60 are stored as
written and never read.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - luma
     - ``10k + 9 : 10k``, ``k = 0..5``
     - sample at ``x = 6w + k``
   * - chroma
     - ``20k + 9 : 20k``, ``k = 0..2``
     - Cb at ``u = 3w + k``
   * - chroma
     - ``20k + 19 : 20k + 10``
     - Cr at ``u = 3w + k``

Banks and addresses
-------------------

The twelve banks are 256 by 64 single-port SRAMs. Each holds four tile slots
of 64 words. A luma word of row ``y`` and word column ``w = x / 6`` (0 to 7)
and a chroma word of row ``v`` and word column ``w = u / 3`` (0 to 7) in slot
``k`` are placed as follows.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bank
     - Address (8 bits)
   * - luma
     - ``2 (y mod 4) + (w mod 2)``, banks 0 to 7
     - ``64 k + 4 (y / 4) + w / 2``
   * - chroma
     - ``v mod 4``, fill banks 8 to 11
     - ``64 k + 8 (v / 4) + w``

The luma window of one request is four consecutive rows, each in its own
pair of banks, and its columns start at the odd column ``2 sx - 1``. At 8
lanes the six columns always span exactly two consecutive word columns, and at
4 lanes the four columns span one or two. A request at these sizes reads at
most one word from each luma bank and never conflicts. At 12 lanes ``sx`` is
``3m``, and the eight columns ``6m - 1`` to ``6m + 6`` take the last sample
of word ``m - 1``, all of word ``m`` and the first sample of word ``m + 1``.
Words ``m - 1`` and ``m + 1`` of a row lie in one bank, so the luma carry
below supplies column 0. A chroma window row is one chroma bank.

A luma bank skips the SRAM for a read of the word that its read data
register already holds: the bank's last access was a read of the same
address, and no write has come since the last core reset or that read. The
register then keeps its word, so the read data at the crossbar is the same
as with a memory read and only the SRAM's clock stays still. Neighbouring
requests share most luma words, and on the workload run this halves the
luma banks' SRAM cycles. The chroma banks read a new word for nearly every
request and always use the SRAM.

Luma carry
----------

At 12 lanes column 0 of a request's luma window, sample 5 of word ``m - 1``
in each of the four rows, is sample 5 of word ``m`` of the request three
sites to its left. The sampler keeps four such samples (40 bits) in the carry
register, and a request uses them when it continues the previous request,
which is the request accepted last before it. A request continues the
previous request when all of these hold:

- the previous request was accepted after the last core reset and is
  well-formed;
- no tag command was accepted at the edge at which the previous request was
  accepted, or at a later edge before this request's;
- this request's position is the successor of the previous one, which has
  the same ``tx``, ``ty`` and ``sy`` and an ``sx`` larger by 3 where the
  previous ``sx`` is 18 or less, and the same ``ty`` and ``sy`` with
  ``sx = 0`` and ``tx`` one larger (modulo 128) where the previous ``sx`` is
  21.

No successor is malformed, so a malformed request never continues. A request
at ``sx = 24`` that follows one at ``sx = 21`` in the same tile, for example,
does not continue it.

A request that continues reads words ``m`` and ``m + 1`` of each row, one
word from each luma bank, and takes column 0 from the carry. Every other
request stays two cycles in stage 1, and every stage from 2 on comes one
cycle later. For such a request accepted at edge ``n``, the luma banks sample
the addresses of word ``m - 1`` of each row at edge ``n + 2`` and those of
words ``m`` and ``m + 1`` at edge ``n + 3``. Both bank cycles use the tile-tag
compare of the first cycle. A malformed request is held in the same way,
although it reads no memory. ``req_ready`` is 0 in the cycle that follows the
edge at which such a request is accepted (see Flow control), so no request is
accepted at the next edge and the extra bank cycle never meets another
request. A request that continues can come any number of cycles after the
previous one.

Every well-formed request reads the luma words of its window, whether it
hits or misses, and loads the carry with sample 5 of its word ``m``. Words of
a tile that is not resident are read from an unspecified slot. A request that
continues and hits touches every tile that holds its column 0, and no tag
command came between it and the previous request. Those tiles were therefore
resident when the previous request read them, and the carry holds the right
samples.

A request that does not continue keeps its own column 0 in the same register
between its two bank cycles. The carry register is loaded as follows for a
request accepted at edge ``n``.

.. list-table::
   :header-rows: 1

   * - Request
     - Edge
     - Carry register takes
   * - continues the previous one
     - ``n + 4``
     - sample 5 of word ``m``
   * - does not continue
     - ``n + 4``
     - sample 5 of word ``m - 1``, its column 0
   * - does not continue
     - ``n + 5``
     - sample 5 of word ``m``

The previous request's load always comes at an earlier edge, and no two
loads fall at one edge, because the luma banks serve one request a cycle.

The carried samples are those that the previous request read. A write
to those words in between falls under the rule for writes to a slot whose
tag is valid (see Fill port), and the request may see the old or the new
sample. At 4 and 8 lanes there is no carry, and every request spends one
cycle in stage 1.

A second luma bank cycle for every request would be simpler, but it would
hold 12 lanes to one request in two cycles, 6 pixels a cycle, which is below
what 8 lanes reach on mixed content. The carry costs a 40-bit register, a
compare of the request position at the request port and the stage 1 hold,
all built at 12 lanes only.

Tile tags
---------

Each slot ``k`` has a tag ``{valid, tx, ty}``. A tile is resident when a slot
holds a valid tag equal to it; if several do, the lowest slot is used. All tags
are invalid after core reset. SRAM contents are not reset.

Edge direction
==============

Each site's gradient unit sums absolute luma differences over ``W = W_s``:

- ``S_H = sum over r = 0..3, c = 0..2 of |W[r][c+1] - W[r][c]|``
- ``S_V = sum over r = 0..2, c = 0..3 of |W[r+1][c] - W[r][c]|``
- ``S_D45 = sum over r = 0..2, c = 0..2 of |W[r+1][c] - W[r][c+1]|``
- ``S_D135 = sum over r = 0..2, c = 0..2 of |W[r+1][c+1] - W[r][c]|``

The sums are weighted to 36 terms each: ``G_H = 3 S_H``, ``G_V = 3 S_V``,
``G_D45 = 4 S_D45`` and ``G_D135 = 4 S_D135`` (at most 36,828, 16 bits). The
direction is the one with the lowest ``G``; ties go to the first in the order
H, V, D45, D135. If ``G_max - G_min`` is below the 16-bit threshold of the
request's configuration set, the isotropic kernel is used instead. A threshold
of 0 never selects it.

.. list-table:: Kernels
   :header-rows: 1

   * - Code
     - Kernel
   * - 0
     - H, horizontal
   * - 1
     - V, vertical
   * - 2
     - D45, from lower left to upper right
   * - 3
     - D135, from upper left to lower right
   * - 4
     - ISO, isotropic

Taps
====

Each lane takes four taps ``k = 0..3`` at offsets ``(dv, du)`` from its site.
The directional kernels use the same taps for every phase.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Tap ``k`` at ``(dv, du)``
   * - H
     - ``(0, k - 1)``
   * - V
     - ``(k - 1, 0)``
   * - D45
     - ``(k - 1, 1 - k)``
   * - D135
     - ``(k - 1, k - 1)``
   * - ISO
     - ``(dy - 1, dx - 1)``, ``(dy - 1, dx)``, ``(dy, dx - 1)``, ``(dy, dx)``

The ISO taps are the four chroma sites nearest the output pixel, so its reset
coefficients give bilinear interpolation.

Filter, detail correction and rounding
======================================

The output pixel of lane ``(s, p)`` is luma sample ``(2 (sx + s) + dx,
2 sy + dy)``, which is ``L[1 + dy][1 + 2s + dx]``. Its detail term is

``d = 4 L[1 + dy][1 + 2s + dx] - (L[1][1 + 2s] + L[1][2 + 2s] + L[2][1 + 2s] + L[2][2 + 2s])``

a signed value from -3069 to 3069. For each channel (Cb and Cr) with the taps
``C_k`` of the lane's kernel, the coefficients ``c_k`` (signed 8-bit, value
``c_k / 64``) and the gain ``g`` (unsigned 6-bit, value ``g / 64``) of the
request's configuration set:

``F = sum over k of c_k C_k``

``T = 4 F + g d``

``out = clip(floor((T + 128) / 256), 0, 1023)``

``floor`` rounds toward minus infinity, so the division with 128 added rounds
half up. ``T`` fits in 23 bits signed. A miss returns 0 in every lane.

Lane ``l`` occupies ``out_data[20l + 9 : 20l]`` (Cb) and
``out_data[20l + 19 : 20l + 10]`` (Cr).

Configuration
=============

Register sets
-------------

A configuration set is 83 bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - ``16 kernel + 4 p + k``, 0 to 79
     - coefficient ``c_k`` of kernel code ``kernel`` and phase ``p``
   * - 80
     - threshold bits 7:0
   * - 81
     - threshold bits 15:8
   * - 82
     - gain in bits 5:0; bits 7:6 are ignored

The ring holds one shadow set in the ``ring_clk`` domain, and the core holds
two active sets and a set pointer. Core reset loads both active sets with the
reset values below and sets the pointer to 0.

.. list-table:: Reset values
   :header-rows: 1

   * - Item
     - Value
   * - H, V, D45, D135 coefficients
     - 64 for ``k = 1`` (the site itself), 0 otherwise
   * - ISO coefficients, phase ``p``
     - 36 for ``k = 3 - p``, 4 for ``k = p``, 12 for the other two
   * - threshold
     - 0
   * - gain
     - 0

Ring
----

The ring is a daisy chain on ``ring_clk``. All its inputs are sampled on the
rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Behaviour
   * - ``ring_in_data``
     - 8
     - byte shifted in
   * - ``ring_in_shift``
     - 1
     - shift strobe: when the shadow is not frozen, byte ``i`` takes byte
       ``i + 1`` for ``i < 82``, byte 82 takes ``ring_in_data``, and the old
       byte 0 goes to ``ring_out_data``
   * - ``ring_in_commit``
     - 1
     - commit strobe: starts a commit of the shadow as it stands after the
       same edge
   * - ``ring_out_data``
     - 8
     - the byte shifted out by the last shift, registered
   * - ``ring_out_shift``
     - 1
     - ``ring_in_shift`` of the previous cycle, 0 while frozen or in ring reset
   * - ``ring_out_commit``
     - 1
     - ``ring_in_commit`` of the previous cycle, 0 in ring reset

The master shifts the 83 bytes of the farthest block first; for this block the
byte shifted first ends in byte 0. A shift strobe while the shadow is frozen is
ignored and not passed on.

Commit
------

A commit is a four-phase request and acknowledge handshake across the clocks.
The ring sets its request at the commit edge and freezes the shadow. The core
synchronizes the request, waits until no request that carries the inactive
set's number is between stage 1 and the lanes' last stage, copies the shadow
into the inactive set and flips the pointer in the same cycle, and raises its
acknowledge. The ring drops its request on the synchronized acknowledge, the
core drops its acknowledge on the synchronized request, and the shadow thaws
when the synchronized acknowledge is low again.

Each request takes the pointer's value at stage 1 as its set number and uses
that set for its threshold, coefficients and gain, so no request mixes sets.

The ring master must keep these rules, and the testbench asserts them:

- after a commit strobe, no shift or commit strobe for the next 24 ``ring_clk``
  cycles (the handshake takes at most 8 cycles, and the wait for in-flight
  requests of the inactive set at most 60 core cycles);
- no strobe sampled before the ninth rising edge of ``ring_clk`` after
  ``ring_rst_n`` rises;
- no commit strobe while ``core_rst_n`` is low or sampled before the ninth
  rising edge of ``ring_clk`` after it rises.

A commit strobe that the ring sees while the core is in reset is ignored, and
the shadow is not frozen. A commit whose handshake is cut by a reset of either
domain is either complete or not taken; the active sets never hold part of a
shadow.

Fill port
=========

The L1 writes memory words and tile tags through the fill port. A transfer is
accepted on a rising edge of ``core_clk`` with ``fill_valid`` and
``fill_ready`` both 1. Transfers take effect in the order in which they are
accepted.

.. list-table:: ``fill_cmd`` and ``fill_addr``
   :header-rows: 1

   * - ``fill_cmd``
     - Command
     - ``fill_addr``
     - ``fill_data``
   * - 0
     - write
     - 11:8 bank (0 to 7 luma, 8 to 11 chroma, 12 to 15 ignored), 7:0 address
     - the word
   * - 1
     - set tag
     - 1:0 slot
     - 6:0 ``tx``, 13:7 ``ty``
   * - 2
     - clear tag
     - 1:0 slot
     - ignored
   * - 3
     - no operation
     - ignored
     - ignored

The fill port has a two-entry input queue, and ``fill_ready`` is 1 when it can
take a transfer. Each luma and each chroma bank has a channel that holds one
pending write.

- A luma write waits in its channel until a cycle in which no request reads
  the luma banks. All pending luma writes go in that cycle. When a luma write
  has waited 16 cycles, or the queue's head is blocked by it, the request port
  makes one bubble.
- At 12 lanes a bubble asked in the cycle in which a request that does not
  continue the previous one is accepted falls into that request's
  ``req_ready`` gap. It frees no luma cycle, because the request reads the
  banks in both of its stage 1 cycles, and the fill port asks again in the
  next cycle. A luma write thus keeps asking until a bubble has freed a cycle
  for it.
- A chroma write waits until the chroma fetch leaves its bank free in a cycle.
  When it has waited 16 cycles, the chroma fetch holds for one cycle before its
  next request.
- A write to a slot whose tag was cleared waits until every request that hit
  that slot's old tile has finished its last bank read.
- A set tag waits until every earlier write has reached its bank. It then
  takes effect and invalidates the window file entries read from that slot.
- A clear tag takes effect when it reaches the head of the queue, and
  invalidates the window file entries read from that slot.
- A tag command (set or clear) accepted at an edge applies to every request
  accepted at a later edge, and to no request accepted at that edge or
  before. To keep this order, ``req_ready`` is 0 from the cycle after a tag
  command is accepted until the cycle after it has taken effect.
- Fields that a command does not use (``fill_addr`` bits 11:2 and
  ``fill_data`` bits 63:14 of a set tag, all but ``fill_addr`` bits 1:0 of a
  clear tag, and both fields of a no-operation) are ignored.

A write to a slot whose tag is valid is allowed, but the order with requests in
flight is free: such a request, and later ones until the slot's tag next
changes, may read the old or the new word.

Pipeline
========

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - request accepted into the boundary register
   * - 1
     - tile-tag compare, miss flag, luma addresses, set number
   * - 2
     - luma banks sample the address
   * - 3
     - luma words registered
   * - 4 to 6
     - luma window, gradient sums, minimum, threshold, detail terms
   * - 7
     - chroma window lookup and fetch list; the direction queue's head
   * - 8
     - chroma banks sample the address
   * - 9
     - chroma words registered
   * - 10
     - bank crossbar writes the window file
   * - 11
     - window file read into the lanes' input registers
   * - 12 to 15
     - multiply, sum, detail correction, round and clip
   * - 16
     - result register drives ``out_*``

A request accepted at edge ``n`` that meets no conflict has its result on
``out_*`` from edge ``n + 16``, so ``out_valid`` rises 16 cycles after
acceptance and the beat can be taken at edge ``n + 17``. The latency figure
counts the 16 cycles from acceptance to the result at the pins.
Results leave in request order, misses included. The back end (stages 8 to
16) never stalls, and at 4 and 8 lanes neither does the front end (stages 0
to 6). At 12 lanes a request that does not continue the previous one holds
stage 1 for a second cycle (see Luma carry), which counts as a luma bank
conflict. Without other conflicts its result is on ``out_*`` from edge
``n + 17``. The gap in
``req_ready`` after it leaves no request waiting behind it. Stage 7 is the
only other stage of variable length, and the direction queue ahead of it
absorbs the difference.

Flow control
------------

``req_ready`` comes from a register. It is 1 in a cycle only if all of these
held in the cycle before:

- a result credit is left after that cycle's acceptance and returns (there are
  20 credits, one for each entry of the result buffer);
- the requests that stages 0 to 7 and the direction queue hold in the next
  cycle (the one accepted in that cycle included, and none whose last stage 7
  beat is in that cycle) are at most seven, or eight if the request in stage 7
  in the next cycle waits for its first beat or is in its first or last beat
  (the direction queue holds nine requests, its head included);
- the fill port asks for no bubble, and no tag command is waiting to take
  effect;
- at 12 lanes, the request accepted in that cycle, if any, continues the
  previous one;
- the core is not in reset.

With resident conflict-free requests, ``out_ready`` at 1 and no fills,
``req_ready`` stays at 1 and a request is accepted in every cycle. At 12
lanes this needs every request to continue the one before it.

Window file and chroma fetch
============================

The window file holds twelve entries of one chroma word each, three for each
chroma bank. It stores the 60 bits that carry pairs, because bits 63:60 are
never read. The chroma fetch keeps a directory with each entry's slot and
address and a valid bit. For the request at the head of the direction queue it lists the chroma
words that its lanes' taps need: in each window row, the words that cover the
tap columns of all its sites in that row. A row needs at most three words.

A word is needed when it holds at least one tap column of a lane in that
row; a word between two needed words that holds no tap is not read. A miss or
malformed request needs no word and holds stage 7 for one beat.

A needed word that the directory holds is a hit. The other words of a bank
take, from left to right, the lowest-numbered entries of that bank that hold
no needed word. Each stage-7 cycle (a beat) fetches at most one word from each
chroma bank, so the fetch takes ``F`` beats, the largest number of missing
words in one bank. The ``PORTS`` read ports read ``PORTS`` entries in a beat,
so the read takes ``R = ceil(N / PORTS)`` beats for ``N`` needed words. ``R``
is at most 2 at every size, because a request needs at most 12 words, and at
4 lanes at most 6. Reads start in the last fetch beat, so the request holds
stage 7 for

``B = max(F, 1) - 1 + R``

beats. Every extra beat is a bank conflict, as is a beat that a chroma fill
takes. The lanes load their taps from the beat that reads them and start
stage 12 after the last read beat. A later request's first write to the window
file lands after this request's last read.

The chroma fetch table gives ``N``, ``R`` and the cold-window ``F`` at each
size for every combination of kernels and word alignment, and the mixed-edge
rates that the model derives from these rules. It is generated by
``model/fetch_table.py``.

Throughput
==========

Peak throughput is one request a cycle. A request holds the request port for
one cycle, or two at 12 lanes when it does not continue the previous one, and
holds stage 7 for ``B`` beats. The direction queue between the two lets them
overlap, so the busier of the two sets the sustained rate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Conflict-free traffic
     - Mixed-edge workload
     - Set by
   * - 4
     - 100% of peak
     - 59.8% of peak
     - stage 7, since a V, D45 or D135 site needs four words, one in each
       row, and an ISO site up to six, so most requests take two read beats
       on three ports
   * - 8
     - 100% of peak
     - 80.2% of peak
     - stage 7
   * - 12
     - 100% of peak when every request continues the one before
     - 75.9% of peak
     - stage 7, with 290 beats against 230 port cycles for 220 requests

Conflict-free traffic takes one beat a request, and at 12 lanes each request
also continues the one before, so every size accepts one request a cycle. At
12 lanes a stream in which no request continues the previous one, such as a
column of requests or scattered single requests, is held by the request port
to one request in two cycles. That is at most half of peak, and less where
stage 7 needs more than two beats a request. In a column of H, H, H requests
at ``sx = 6`` (``sy`` from 6 to 15), for example, each request fetches three
words from one chroma bank and takes three beats, which gives 33% of peak.

The mixed-edge figures are those of the chroma fetch table (``python3
model/fetch_table.py``). It runs the sites of the ``workload`` case through
the beat rules at each size, with stage 7 and the request port taken as
saturated. At 12 lanes each row starts with a request that does not
continue, which gives the 10 port cycles above the 220 requests. The 12-lane
workload is a variant of the 8-lane one that drops the sites at the row ends
that do not fill a whole request. By these rules the workload keeps above
half of peak at every size, as the table shows, and the sign-off checks it at
8 and 12 lanes.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 740.7 ps (1.35 GHz)
     - everything but the ring
   * - ``ring_clk``
     - 4 ns (250 MHz), asynchronous to ``core_clk``
     - the shadow set, the ring's strobes and the commit request

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its domain. Registers are reset synchronously from a
third, plain flop behind the synchronizer, one edge later, and only control
registers are reset. ``req_ready``, ``fill_ready``, ``out_valid``,
``ring_out_shift`` and ``ring_out_commit`` are gated by the synchronizer's
asynchronously asserted output, so they fall as soon as the reset is asserted
and no handshake completes at the first edge of a reset. The ring
synchronizer's output also gates ``ring_in_shift`` and ``ring_in_commit``, so
a strobe at any edge while ``ring_rst_n`` is low is ignored (the shadow keeps
its contents, ``ring_out_data`` keeps its byte and no commit starts). Nothing
else sees the asynchronous assertion.

- Core reset alone empties the pipeline, the queues, the result buffer and the
  fill channels (pending writes are lost), restores the credits, invalidates
  the tags and the window file, loads the reset values into both active sets
  and drops any commit in progress. The ring keeps its shadow.
- Ring reset alone clears the commit request and the ring's strobes. The
  shadow keeps its contents and the core keeps running on its active sets. No
  commit starts from a ring reset.

A reset must be held for at least 16 ns (four ``ring_clk`` cycles, 22
``core_clk`` cycles) with both clocks running. The first request or fill
transfer may come in the first cycle in which ``req_ready`` or ``fill_ready``
is 1 after the reset; the ring's first strobe as stated under Commit.

Test
====

Every register is a scan flop except the reset and crossing synchronizers.
The spare flops (section Spare cells) are on no chain.
``scan_en`` and ``test_mode`` are 0 in functional mode and 1 in shift mode, in
which both clock ports carry the 100 MHz scan clock. ``test_mode`` takes the
gates of the ready, valid and ring strobe ports and of the ring's strobe inputs
from the reset pins and holds the logic out of reset, since scan shift loads
every flop through its scan input. There are 32 chains
(``scan_in[i]`` to ``scan_out[i]``): chains 0 to 29 on ``core_clk`` and 30 to
31 on ``ring_clk``, each of at most 600 flops at 8 lanes and 800 at 12. Clock gates sit on every
pipeline stage, window file entry, lane and ring group, on the write data of
each bank channel and on the control registers of the fetch, the fill control
and the result buffer, with their test enable on ``scan_en``.

The chains are stitched twice. Placement stitches them by location, and
the clock tree stage stitches them again by the leaf clock net on each
flop's clock pin: the leaf groups are walked in vertical stripes, up and
down in turn, and each chain takes the next 567 or so flops of the walk.
Between two flops of one leaf the skew is a few ps, so a shift path needs a
hold buffer only where the chain steps from one leaf to the next.

``scan_en`` and the logic resets (the outputs of the two reset
synchronizers) are buffer trees of their own, built after global placement
and kept from timing repair: clusters of at most 24 sinks within 20 um,
twelve buffers to a cluster above them. ``scan_en`` must settle at every
scan flop and clock gate before the clock edge, which the shift views give
as its setup arc against each clock.

Floorplan
=========

The outline is sized from the synthesized cell area at a starting
utilization of 62% and an aspect ratio of 1.6 to 1, and was fixed at RTL
freeze. The synthesis of the frozen RTL gave 11,351 um2 of standard cells, and
the twelve SRAMs take 12 x 16.72 x 42.0 = 8,427 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core area, (11,351 + 8,427) / 0.62
     - 31,900 um2
   * - core, 1.6 : 1 with the margin, on whole rows and sites
     - 226.368 x 140.670 um (521 rows)
   * - die, with a 1.08 um margin (four rows of the power rail pitch)
     - 228.528 x 142.830 um, 32,640.7 um2

The SRAMs form an array of four columns of three in the north-east corner,
flush with the north and east core edges, 86.88 x 126.96 um.
The pins of the SRAM are all on its west edge, so each pair of columns faces
across a 10 um channel, the west column of each pair mirrored (MY). The
channel holds each bank's address, write-data and read-data registers and its
hold buffers. The chroma banks and luma banks 0 and 1 stand in the pair nearer
the logic, luma banks 2 to 7 in the east pair. Stacked SRAMs stand 0.48 um
apart so that the wires to the lowest pins of one keep their spacing to the one
below. The 15 um strip south of the array holds standard-cell rows.

The logic fills the west 139 um. Request pins are on the upper half of the
west edge and result pins on its lower half, beside the lanes. Fill pins are on
the north edge above the array. Ring, clock, reset and test pins are on the
south edge, with ``core_clk`` at x = 141 um, where logic and array meet.

The logic is arranged along the data flow from the chroma banks to the result
pins. The window file stands in one fenced region on the lanes' east side at
mid-height. The lanes fill the logic around it and west of it, the result
buffer lines the west edge at the result pins, and the chroma fetch and its
crossbar lie between the region and the chroma banks.

.. list-table:: Window file region
   :header-rows: 1

   * - Item
     - Value
   * - region, core coordinates
     - x = 78 to 96 um, y = 40 to 100 um (18 x 60 um)
   * - cells in it
     - the window file's flops, clock gates and select registers, and the
       logic cells that feed only them or are fed only by them
   * - fill at synthesis
     - 540 um2 of 1,080 um2 (50%), at most 65%

The region is tall and narrow so that the six read ports leave it along
60 um of the lanes' edge rather than from one corner. At placement the read
ports' worst slack with ideal clocks was 12 to 42 ps in this region, against
-11 to 25 ps with the window file placed freely and 12 to 28 ps in a 28 x 28 um
region at the lanes' north-east corner (run record ``r08``).

The 12-lane block
-----------------

The 12-lane block is a second hard macro from the same RTL and flow. Its
outline is sized by the same rule from its own synthesis: 16,074 um2 of
standard cells and the same 8,427 um2 of SRAMs.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - core area, (16,074 + 8,427) / 0.62
     - 39,517 um2
   * - core, 1.6 : 1 with the margin, on whole rows and sites
     - 252.288 x 156.870 um (581 rows)
   * - die, with a 1.08 um margin
     - 254.448 x 159.030 um, 40,465.9 um2

The outline was fixed from that synthesis ahead of the layout. The luma
carry's change of release 1.3 (see the README, section RTL freeze) gives
16,146 um2, so the layout starts at 62.1% of this core.

The SRAM array, the pin edges and the layers are those of the 8-lane block.
The array keeps its size, so the logic fills the west 165 um and the strip
south of the array is 30 um deep, where the third gradient unit finds room
beside the other two. The window file drives nine read ports of 60 bits
into twelve lanes and has 4,436 cells (710 um2) at synthesis.

.. list-table:: Window file region at 12 lanes
   :header-rows: 1

   * - Item
     - Value
   * - region, core coordinates
     - x = 90 to 114 um, y = 45 to 111 um (24 x 66 um)
   * - fill at synthesis
     - 710 um2 of 1,584 um2 (45%), at most 65%

The region keeps the 8-lane shape and its place at mid-height west of the
fetch, scaled to the larger file and logic. At global placement the
farthest tap register of each read port stands 77 um from the region
(64 um at 8 lanes), and after the placement's repair every read port keeps
49 to 70 ps of slack with ideal clocks, as at 8 lanes (run record ``r19``).

Scan keeps its 32 chains, which the ports fix, so the chains at 12 lanes
hold up to 800 flops. The block at 4 lanes is defined in this document,
built from the same RTL and checked by the testbench, but not laid out.

Layers and power
----------------

Signals route on M2 to M7. One third of the M7 tracks is reserved for the
display bus that runs over the block: vertical M7 routing blockages 1.92 um
wide every 5.4 um over the whole height (35% of the tracks).

The power grid is a mesh from the M1 and M2 rails up to M9, where the top
feeds the block. Narrow vertical M5 straps (0.12 um, a VSS and VDD pair every
5.4 um, the first VSS strap centred 1.89 um into the core) join the rails
through via stacks, and over the array the same straps join the SRAMs' M4
supply pins. The offset puts two whole pairs over the rows of each bank
channel, at least 1.3 um from the rows' ends, so that the channel rows reach
both supplies on both sides. Horizontal M6 straps (0.288 um, a pair every
5.4 um) join them to vertical M7 straps (0.544 um, a pair over every M5 pair,
clear of the bands), which take a quarter of the M7 tracks. Horizontal M8
straps (1.6 um, a pair every 10.8 um) and vertical M9 straps (1.6 um, a pair
every 21.6 um) carry the grid, and the M9 straps are the block's supply pins.
Each layer is joined only to the next, with cuts at a 0.078 um pitch from M6
to M8 and 0.114 um from M8 to M9, so that no via stack leaves an M6 pad over
the width limit or an M7 pad without enclosure. The mesh above M5 adds less
than 0.1% of drop at the workload's power; the drop measured at sign-off is in
the run records.

Clocks
------

One ``core_clk`` tree serves the flops and the clock gates. The clock gates
are ICGx4 cells in the layout (ICGx1 in the RTL), so that each drives its
leaf buffers itself, one tree level less than behind an x1 gate. A leaf
buffer drives up to 40 clock pins.

The SRAMs are not balanced with the flops. The SRAM wants 50 ps of hold on
every input, which the channel's address and write data registers, clocked
together with it, meet only with hold buffers, about four on each of the
876 inputs of the twelve banks. Each SRAM's clock gate is therefore left off
the tree while it is built and then hung on the clock net of the earliest of
the clock gates over its address and write data registers, and it drives
the SRAM's clock pin directly. The SRAM clock so leads the registers
of that gate by their leaf buffer, and the others by a few ps (5 to 15 ps at
FF on a trial layout of this flow), the inputs need almost no hold buffers,
and the read path from the SRAM to the channel's read data registers gains
the same time. The layout figures give this lead apart from the skew, as
intended skew.

The tree builder balances the gated branches only coarsely, so after the
SRAM gates are hung back the clock tree stage balances each tree in eight
rounds. Each round routes the design globally, times the trees at SS and
finds, from the root down, the highest buffer or clock gate whose registers
all lie more than 10 ps on one side of the tree's median arrival. That cell
takes the size on its ladder (``BUFx2`` to ``BUFx16f``, ``ICGx2`` to
``ICGx5``) that leaves the fewest register picoseconds outside the band,
counted over it and the cells that share its driver, as long as the slew at
its output and at its sample register stays within 60 ps. The skew target is
40 ps, as the spread of the nominal arrivals at the flops' clock pins.

The roots of the trees
(the clock nets at the pins, at each gate's output and at the top buffer) are
routed with double spacing on every layer. Their width stays at the minimum,
because the width tables of M5 and M6 allow no width between the minimum and
five times it (0.12 um on M5, 0.16 um on M6). A trunk of those widths was
built and routed: the wider wires moved the tree's balance, put 62 ps of skew
against the worst path and cost 12 ps of setup slack (run record ``r04``).
The trunk rule is therefore double spacing at minimum width. ``ring_clk`` has its own small tree
in the south-west.

Spare cells
===========

The base layers carry spare cells, so that a late fix of the logic can be
made by a change of the metal and via layers alone. The spares stand in
clusters. Each cluster holds one cell of each kind below and two tie-low
cells, 16 cells in all, in two abutting rows about 4.3 um long.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (RVT)
     - Use in a fix
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - gating a condition, a missed term
   * - AOI, OAI
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
     - and-or terms of control; with an inverter on the select, an
       ``AOI22x1`` and an output inverter form a 2:1 multiplexer, which the
       library does not have
   * - XOR, XNOR
     - ``XOR2x1``, ``XNOR2x1``
     - a compare bit, a flipped polarity
   * - inverter
     - ``INVx1``, ``INVx2``
     - polarity, a select's complement
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - a longer wire, a load split
   * - scan flop
     - ``SDFHx1``
     - a missed register or pipeline stage
   * - clock gate
     - ``ICGx1``
     - an enable for a new or changed register group
   * - tie
     - ``TIELOx1`` (two)
     - holds the inputs of the others

The gates use the drives that the flow itself places. The flow bars the
fractional drives (``*xp*``, ``x1p*``) from the logic, so the single drives
are the smallest. Inverters and buffers come in two drives, since a fix
often ends on a longer wire. The scan flop and the clock gate are those
that the design itself uses. Every spare is of the RVT flavour, the flavour
of most of the design's flops, which keeps their leakage low. A metal-only
fix cannot change a spare's flavour, so a fix on a tight path must allow for
RVT delays.

Names and ties
--------------

Every spare and every tie cell of the spares is named ``spare_NN_KIND``,
where ``NN`` is the cluster's number and ``KIND`` the cell's name in lower
case without the library suffix (``spare_07_nand2x1``, ``spare_07_tielo0``).
The tie cells drive the nets ``spare_NN_low0`` and ``spare_NN_low1``. The
first takes the inputs of the NAND, NOR, AOI and OAI gates, the second those
of the XOR and XNOR gates, the inverters, buffers, flop and clock gate, so
that no tie drives more than the flow's fanout limit of 24. Every input pin
of a spare is on one of these nets, including the flop's ``CLK``, ``D``,
``SI`` and ``SE`` and the clock gate's ``CLK``, ``ENA`` and ``SE``. Every
output (``Y``, ``QN``, ``GCLK``) is left unconnected.

The spares and their tie nets are fixed and marked dont_touch, so that
placement, timing repair and the clock tree builder leave them as they are.
Because the clock pins are tied low, the spare flops and clock gates are on
no clock net, and the tree builder never sees them. They are on no scan
chain: the chain stitching leaves out every instance named ``spare_*``.
The timer reports the 67 spare flop clock pins as unclocked register pins,
and the flow gate accepts that for those pins alone. The tied inputs are
constant, so they add no unconstrained endpoint.

To use a spare, you clear dont_touch on its tie net and on the spare, move
its input pins from the tie net to the nets of the fix, and connect its
output. The database refuses to reconnect a pin of a dont_touch cell or net.
A spare counts as free while every input is still on a tie net of the spares
and no output drives anything.

Placement
---------

The clusters are spread over the standard-cell rows, so that their density
follows the logic: the lanes and the control west of the SRAM array, the
bank channels between the SRAMs and the strip below the array. The stage
that places them runs after the scan swap and before global placement, and
finds every position from the floorplan:

- The row pieces are cut at every x where any piece or the window file
  region begins or ends, and pieces of the same span in abutting rows are
  stacked into rectangles. Pieces inside the region form rectangles of their
  own, and rows across the region's edge hold no spares.
- Each rectangle of width W and height H is divided into round(W / 20 um)
  by round(H / 20 um) equal parts, at least one each way, and a cluster
  stands at the centre of each part, on the free sites nearest to it, clear
  of the taps.
- The clusters inside the window file region join its placement group, so
  that the fence holds them like its own cells.

At the 20 um pitch this gives 4 by 7 clusters west of the window file
region, 2 by 7 east of it, a column of two below the region, three inside it
and two above it, seven in each bank channel and four in the strip south of
the array, 67 in all.

Count and reach
---------------

A cell lies no farther from the centre of its part than half the part's
width and height together, measured as a Manhattan distance, and a cluster's
cells stand within 3.8 um of its centre, where a tap pushes a row aside. The
largest parts are those east of the window file region, 21.5 by 20.1 um, so
no cell lies farther than 20.8 + 3.8 = 24.6 um from a spare of each kind,
inside the 25 um of the rule below. 25 um of signal wire is 4.3 fF at the
platform's wire estimate (0.173 fF/um), about the input load of five
``NAND2x1`` gates (0.92 fF each at SS), which a single-drive spare can take.
The count grows with the inverse square of the pitch: 15 um would need about
120 clusters, and 30 um would allow up to about 34 um.

The rule is: every cell of every unit lies within 25 um (Manhattan, between
cell centres) of a free spare of each kind. The units are those of the
layout picture, found by instance name, and the cells that match no unit
count as other logic. ``make layout-figures`` reports the spares by kind and,
for each unit, its farthest cell from a free spare of each kind, and fails
where the rule is broken. ``spare_reach`` in ``flow/config.tcl`` holds the
25 um.

.. list-table:: Cost (run record ``r10``)
   :header-rows: 1

   * - Item
     - Value
   * - clusters, cells
     - 67 clusters, 938 spares and 134 tie cells, 1,072 cells
   * - share of the 72,918 synthesized cells
     - 1.29% spares, 1.47% with the ties
   * - area
     - 136.8 um2, 1.0% of the standard-cell area, 0.43% of the core
   * - utilization after routing
     - 70.74%, against 69.95% without spares
   * - farthest cell from a free spare of any kind
     - 22.2 um, in the other logic; 19.7 to 21.2 um in the named units
