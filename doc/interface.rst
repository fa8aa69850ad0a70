Interface
=========

The ``taree`` block has four transfer ports, each with a valid/ready
handshake, plus clocks, resets and scan. A transfer happens on a rising
edge of its clock when valid and ready are both high. Valid, once raised,
must stay high with its data unchanged until the transfer happens. Ready
may change at any time. Every data port is registered at the block edge,
and every ready output comes from a flop.

The top-level parameter ``RANKS_PER_CYCLE`` sets how many move-to-front
ranks the block resolves each cycle. It changes no port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - ring clock, 10 ns or longer, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``cmp_valid``
     - in
     - 1
     - ``clk``
     - west
     - compressed word valid
   * - ``cmp_ready``
     - out
     - 1
     - ``clk``
     - west
     - compressed word accepted
   * - ``cmp_data``
     - in
     - 64
     - ``clk``
     - west
     - block body bits, first bit in bit 63
   * - ``cmp_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of a block body
   * - ``tbl_valid``
     - in
     - 1
     - ``clk``
     - west
     - table beat valid
   * - ``tbl_ready``
     - out
     - 1
     - ``clk``
     - west
     - table beat accepted
   * - ``tbl_kind``
     - in
     - 3
     - ``clk``
     - west
     - beat kind, see below
   * - ``tbl_data``
     - in
     - 64
     - ``clk``
     - west
     - beat payload
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - east
     - output beat accepted
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - east
     - decoded bytes, byte ``j`` in bits ``8j+7:8j``
   * - ``out_count``
     - out
     - 4
     - ``clk``
     - east
     - number of valid bytes, 0 to 8
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a block
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring byte from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring byte accepted
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring byte to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring byte accepted by the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, held at 0 in the functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - scan chain outputs, 0 until scan is stitched

Compressed input
----------------

A block body is the bit string that follows the last code-length field of
a bzip2 block header, starting with the first Huffman code. It is sent
most significant bit first: bit 63 of the first word is the first body
bit, bit 62 the second, and so on. ``cmp_last`` marks the word that holds
the body's last bit. Bits after the last body bit in that word are
ignored. Every body starts in a new word.

The block accepts the first word of a block body only when all of the
following hold:

* the block's tables and its first selector beat have been accepted on
  the table port,
* the previous block's end-of-block (or error) has passed the
  move-to-front list, and its last byte has left the output port.

After ``cmp_last`` is accepted, ``cmp_ready`` stays low until the next
block meets these conditions. While ``cmp_valid`` is high, the block's
first word is accepted within 15 ``clk`` cycles from the first cycle in
which both conditions hold and the previous body has been accepted up to
its ``cmp_last`` word. Within a body, ``cmp_ready`` falls only when every
lane's window buffer is full.

When a block ends, by end-of-block or by an error, the block drops the
rest of the body. Words already accepted are discarded, and further words
are accepted, one a cycle, and discarded up to and including the one with
``cmp_last``.

Table port
----------

The header unit sends each block's decoding state as a sequence of beats,
in this order:

1. one ``PARAMS`` beat,
2. 32 ``LIST`` beats,
3. 12 ``LIMIT`` beats for each table in use (any order among them),
4. ``ENTRY`` beats, in any order, fastest in row order (see below),
5. ``SELECT`` beats, as many as the selector count needs.

A ``LIMIT`` or ``ENTRY`` beat after its block's first ``SELECT`` beat is
forbidden before the body starts.

.. list-table:: Beat kinds
   :header-rows: 1

   * - ``tbl_kind``
     - name
     - payload
   * - 0
     - ``PARAMS``
     - ``[8:0]`` alphabet size A (3 to 258), ``[23:9]`` selector count
       (1 to 32767), ``[27:24]`` block size level (1 to 9),
       ``[30:28]`` table count (2 to 6), other bits 0
   * - 1
     - ``LIST``
     - eight list bytes. Beat ``k`` byte ``j`` (bits ``8j+7:8j``) is the
       start value of list position ``8k+j``
   * - 2
     - ``LIMIT``
     - ``[2:0]`` table, ``[7:3]`` code length L (9 to 20),
       ``[28:8]`` limit (21 bits), ``[39:29]`` slot offset (11 bits)
   * - 3
     - ``ENTRY``
     - ``[38:0]`` entry, ``[46:39]`` index, ``[49:47]`` page
   * - 4
     - ``SELECT``
     - 21 selectors, selector ``i`` of the beat in bits ``3i+2:3i``;
       beat ``k`` carries the selectors of groups ``21k`` to ``21k+20``.
       Selector values of the table count or above are forbidden.
   * - 5 to 7
     - reserved
     - accepted and dropped, and ``STATUS.protocol`` is set

Symbols
~~~~~~~

A symbol is a 9-bit value. 0 is RUNA and 1 is RUNB. A symbol ``s`` from
2 to A-2 is the move-to-front rank ``s-1``. A-1 is end-of-block. A symbol
of A or above is an error.

Short-code entries
~~~~~~~~~~~~~~~~~~

Pages 0 to 5 hold the tables. The entry at page ``t``, index ``v`` tells
what the 8 bits ``v`` (the next 8 body bits, first bit in bit 7) start
with, in table ``t``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - valid
     - 0: no code of the table starts with these 8 bits (an invalid code)
   * - 1
     - escape
     - 1: the 8 bits start a code of 9 to 20 bits, and the fields below
       are 0
   * - 10:2
     - sym0
     - first symbol
   * - 14:11
     - len0
     - its code length, 1 to 8
   * - 23:15
     - sym1
     - second symbol
   * - 27:24
     - len1
     - its code length, or 0 where no second symbol is given
   * - 38:28
     - 
     - 0

A second symbol can be given only when the 8 bits hold two whole codes
and the first is not end-of-block, and it may be left out (``len1`` = 0).
A table with no code of 9 bits or more has no escape entry.

Long codes
~~~~~~~~~~

Pages 6 and 7 hold the symbols of codes of 9 to 20 bits, for all tables
together, four to an entry. Slot ``s`` (0 to 2047) is field ``s[1:0]`` of
the entry at page ``6 + s[10]``, index ``s[9:2]``. Field ``f`` is entry
bits ``9f+8:9f``, and bits 38:36 are 0.

For a code that escapes, the lane takes the next 20 body bits as ``w``
(first bit in bit 19). With the ``LIMIT`` beats of table ``t``, the code
length is the smallest L from 9 to 20 whose limit is above ``w``. If no
limit is above ``w``, the code is invalid. The code's slot is
``((w >> (20 - L)) + offset_L) mod 2048``.

For canonical codes, where ``first_L`` is the first code of length L and
``count_L`` the number of codes of that length, the header unit sends
``limit_L = (first_L + count_L) << (20 - L)``, and
``offset_L = (base_t + index_L - first_L) mod 2048``, where ``base_t`` is
the first slot of table ``t`` and ``index_L`` the number of the table's
long codes shorter than L.

Row order
~~~~~~~~~

An entry's row is its index. The fastest order sends, for each row, its
entries in page order, and the loader writes such a row into every lane's
table banks at one entry a cycle. An entry that is not the next page of
the row being collected costs a read-modify-write of its row, which keeps
``tbl_ready`` low for two more cycles. Any order gives the same tables.

Flow control
~~~~~~~~~~~~

``PARAMS`` and ``LIST`` beats of the next block are taken into a holding
register while the current block still decodes. ``LIMIT`` and ``ENTRY``
beats wait, with ``tbl_ready`` low, until the current block's last symbol
has left the lanes. ``SELECT`` beats wait while the selector queue is
full. A ``SELECT`` beat beyond the selector count is dropped and sets
``STATUS.protocol``. The parameters and list start of the next block take
effect when the current block's end-of-block passes the move-to-front
list.

Output
------

Each beat carries ``out_count`` bytes in its low byte lanes, byte 0
first. Beats need not be full. ``out_last`` marks a block's last beat, and
may come with ``out_count = 0``, which ends the block and carries no
bytes. A block that ends in an error also ends with ``out_last``. The
block sends no byte of the next block before the ``out_last`` beat.

``out_valid`` and the beat stay unchanged while ``out_ready`` is low.

Register ring
-------------

The ring carries 3-byte frames, byte 0 first, through every node of the
chip in turn. Byte 0 is the header: bits 7:6 are the kind and bits 5:0
the hop count of a request. Byte 1 is the register address and byte 2 the
data.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - handling in a node
   * - 0
     - read request
     - hop count 0: executed and replaced by a read reply, else forwarded
       with the hop count less 1
   * - 1
     - write request
     - hop count 0: executed and replaced by a write reply, else forwarded
       with the hop count less 1
   * - 2
     - read reply
     - forwarded unchanged
   * - 3
     - write reply
     - forwarded unchanged

A reply carries the request's address, and as data the value read or the
value written. Bit 0 of a reply's header is 1 where the core was in reset
and the access was not executed (the data is then 0). Frames leave in the
order in which they arrived. A frame leaves at the earliest three
``ring_clk`` cycles after its last byte arrived, or when the access has
completed. ``ring_in_ready`` rises in the cycle after a frame's last byte
has moved into the output register, so a node holds two frames in its
slots and the last byte of an older frame in its output register.
While ``ring_out_ready`` is high, a frame's last byte is taken within 8
``ring_clk`` cycles from the first cycle in which the frame is the oldest
in the node's slots and its last byte has arrived.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x7A
     - block identifier
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x00
     - bit 0 ``late_guess``: every guessed group start is moved 64 bits
       later, which makes most speculation wrong
   * - 0x02
     - ``MARGIN``
     - read, write
     - 0x20
     - bits subtracted from each guessed group start
   * - 0x03
     - ``STATUS``
     - read, write 1 to clear
     - 0x00
     - sticky errors: bit 0 ``invalid_code``, bit 1 ``bad_symbol``,
       bit 2 ``run_overflow``, bit 3 ``no_end``, bit 4 ``no_selector``,
       bit 5 ``protocol``
   * - 0x04
     - ``BLOCKS``
     - read
     - 0x00
     - blocks ended, modulo 256
   * - 0x05
     - ``REPLAYS``
     - read
     - 0x00
     - lane replays, stopping at 255

Other addresses read 0 and ignore writes. ``CONTROL`` and ``MARGIN`` take
effect for the next group that the scheduler hands to a lane. All
registers but ``ID`` are held in the ``clk`` domain and are reset by
``rst_n``.

Where a ring write clears a ``STATUS`` bit in the same cycle as an error
sets it, the bit stays set. A read of ``BLOCKS`` or ``REPLAYS`` returns the
value at some cycle between the request's arrival and its reply.

Errors
------

.. list-table::
   :header-rows: 1

   * - error
     - ``STATUS`` bit
     - detected when
   * - invalid code
     - ``invalid_code``
     - the confirmed decode meets an entry with valid 0, or a long code
       above every limit
   * - symbol beyond the alphabet
     - ``bad_symbol``
     - the confirmed decode gives a symbol of A or above, or a rank beyond
       the list start
   * - run longer than a block
     - ``run_overflow``
     - the block's byte count passes its level times 100000
   * - body ends without end-of-block
     - ``no_end``
     - the confirmed decode needs a bit after the body's last word
   * - missing selector
     - ``no_selector``
     - the confirmed decode needs a group beyond the selector count
   * - table port misuse
     - ``protocol``
     - a reserved beat kind, a ``SELECT`` beat beyond the selector
       count, a ``LIST`` beat beyond the 32nd of its block or after one of
       its block's ``LIMIT``, ``ENTRY`` or ``SELECT`` beats, or a ``LIMIT``
       or ``ENTRY`` beat after its block's body has started

The block sends every byte of the symbols that come before the error in
the stream. A run sends each digit's share as the digit arrives (2^k
bytes for RUNA and 2^(k+1) for RUNB in digit position k), so the shares of
a run's earlier digits are sent even when a later symbol is in error. On
``run_overflow`` the share or byte that would take the block past its
limit is not sent. Where the 50th symbol of a group is the first of an
entry's two symbols, the second belongs to the next group and is decoded
again with that group's table.

Each of the first five errors ends the block: its output ends with
``out_last``, the rest of its body and its remaining ``SELECT`` beats are
dropped, and the next block starts clean. A block's error bit is set in
``STATUS`` before its ``out_last`` beat is offered. The scheduler running
ahead of the selectors is a stall, never an error.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each sampled by a
synchronizer of three stages on its own clock. The internal reset is the
third stage. A ready output falls at the second edge after its reset pin
was sampled low and rises one cycle after the internal reset ends. A word
or frame accepted before its ready falls is lost. Both clocks must run
during either reset.

While a port's ready is low for its reset, its source may lower valid.
After a core reset the sources start again with a block's ``PARAMS`` beat
and that block's first body word, and send its tables in full.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 4 ``ring_clk`` periods (40 ns at 10 ns, 32 ``clk`` periods)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (40 ns at 10 ns)
   * - both together
     - 4 ``ring_clk`` periods (40 ns at 10 ns)

The Back end document (Resets) derives these lengths and gives what each
reset alone does to an access in flight between the clocks.
