Taree decoder specification
===========================

The Taree decoder is the entropy and move-to-front stage of a bzip2
decompression engine. It takes bzip2 block bodies on a 64-bit port from
the west, decodes their Huffman symbols in four lanes, undoes the run
coding of zero ranks and the move-to-front coding, and sends the
resulting bytes (the Burrows-Wheeler transformed block) east to the
inverse-transform engine, eight bytes a cycle at most. The header unit
loads the code tables and streams the group selectors on a second 64-bit
port. Configuration and status travel on a byte-wide register ring.

The ports, beat formats and registers are in the interface document
(Interface). This document describes how the block works inside.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
   * - input stage
     - ``stream_input``
     - ``u_input``
   * - table loader
     - ``table_loader``
     - ``u_loader``
   * - group scheduler
     - ``group_scheduler``
     - ``u_scheduler``
   * - decode lane
     - ``decode_lane``
     - ``u_lane_0`` to ``u_lane_3``
   * - merge
     - ``symbol_merge``
     - ``u_merge``
   * - run counter
     - ``run_counter``
     - ``u_runs``
   * - move-to-front list
     - ``mtf_list``
     - ``u_mtf``
   * - packer
     - ``byte_packer``
     - ``u_packer``
   * - ring node
     - ``ring_node``
     - ``u_ring``

Unit boundaries
---------------

The front end (input stage, loader, scheduler, lanes and merge) and the
back end (run counter, list and packer) meet at the merge output and at
the block activation. ``R`` is ``RANKS_PER_CYCLE``.

.. list-table:: Merge to run counter
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``merge_valid``
     - 1
     - a beat of symbols is offered
   * - ``merge_ready``
     - 1
     - the run counter takes it
   * - ``merge_count``
     - 2
     - number of symbols in the beat, 0 to R (0 only with ``merge_end``)
   * - ``merge_symbols``
     - 9R
     - symbol ``i`` in bits ``9i+8:9i``, in stream order
   * - ``merge_end``
     - 1
     - the block ends after this beat's symbols; end-of-block itself is
       not among the symbols
   * - ``merge_error``
     - 5
     - with ``merge_end``: the error that ended the block, one bit each
       for ``invalid_code``, ``bad_symbol``, ``run_overflow``, ``no_end``
       and ``no_selector`` (the ``STATUS`` bit order), 0 for a clean end

.. list-table:: Block activation
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``activate``
     - front to back
     - one-cycle pulse: a block's held parameters and list start take
       effect
   * - ``active_list``
     - front to back
     - 2048 bits, list position ``p`` in bits ``8p+7:8p``, valid with
       ``activate``
   * - ``active_level``
     - front to back
     - 4 bits, block size level, valid with ``activate``
   * - ``block_done``
     - back to front
     - one-cycle pulse: the block's ``out_last`` beat has been taken
   * - ``abort_request``
     - back to front
     - the run counter has found a run longer than the block; held until
       the front end sends ``merge_end``

The loader activates a held block when no block is in flight, that is,
after reset or after the previous block's ``block_done``. On
``abort_request`` the front end ends the block at once with ``merge_end``
and drops the rest of its body and selectors; the run counter discards
the symbols that arrive until that end and then ends the output with
``out_last``.

The ring node receives one-cycle event pulses in the ``clk`` domain:
``error_event`` (6 bits, ``STATUS`` order), ``replay_event`` and
``block_done``, and drives ``cfg_late_guess`` and ``cfg_margin`` (8 bits)
to the scheduler. The loader gives the ``protocol`` bit of
``error_event``, and the run counter the other five.

Lanes and speculation
---------------------

Groups of 50 symbols are numbered from 0 in each block. Group ``g`` goes
to lane ``g mod 4``, with selector ``g`` and a start position in the
window. The start of group 0 is bit 0 and is known. For a later group the
scheduler guesses the start from the last known true start, plus the
running mean length of each table for the groups in between, less
``MARGIN`` bits, plus 64 bits where ``CONTROL.late_guess`` is set, and
never before the last known start. The length of a group depends mainly
on its table, and the selectors of the groups in between are known when
the guess is made. The scheduler keeps
one mean for each of the six tables, which starts at 192 bits at each
block's start and moves an eighth of the way to each group's length as
the group ends.

A lane decodes from its start and writes each symbol, with the window
position just after its code (its end), into its result buffer. Until its
start is confirmed it decodes at most 64 symbols.

When a lane's group is confirmed and 50 of its symbols (or end-of-block)
have been decoded from the confirmed point, the end of the last one is
the group's true end ``E``. It goes to the lane of the next group:

* If ``E`` equals that lane's start, or the end of one of its recorded
  symbols, the lane is confirmed there. Of the symbols after that point,
  the first 50 stand, up to and including the first end-of-block or error
  among them, and the others are discarded, as are the symbols before
  it. A lane that had stopped decodes on from the last symbol that
  stands.
* If ``E`` lies before the lane's start, or the lane has decoded past
  ``E`` without a symbol ending at ``E``, or the lane has stopped short
  of ``E``, the lane replays from ``E``
  with its own table into its replay store, a flop store of 16 symbols.
  Each replayed symbol's end is compared with the lane's start and its
  recorded ends. At the first match the replay stops: the group is the
  replayed symbols followed by the recorded symbols after the matching
  end, and the lane is confirmed. A replay sends ``replay_event``. The
  lane keeps the ends of its first 24 recorded symbols in flops for these
  comparisons, and a match beyond them counts as none.
* If the replay store fills without a match, the 16 stored symbols stand
  and the recorded symbols are discarded. The lane is confirmed and
  decodes the rest of the group into its result buffer from the end of
  the last stored symbol, which gives the same symbols as a decode of the
  whole group from ``E``. The merge may already have passed stored
  symbols on, so they are never decoded again.
* A pair of symbols whose first symbol takes the store's last place does
  not take its second symbol. The lane compares the first symbol's end,
  and the next trip decodes the second symbol's bits again.
* A lane that waits for result space while it holds ``E`` waits and does
  not replay. The space is freed by the merge, which never waits for this
  lane's group while it reads an older one.
* Otherwise the lane decodes on until one of the cases above applies.

The merge reads each group's confirmed symbols, in group order: first any
replayed symbols from the lane's replay store, then the recorded symbols
from its result buffer.

A lane that is not confirmed stops at an error, an end-of-block, the end
of the body or its 64th symbol. An error becomes the block's error only if
the confirmed decode reaches it within the group's 50 symbols. The
further rules that the protocol models settled are in the Speculation
protocol document.

Resets
------

Each reset pin goes through a synchronizer of three flops on its own
clock, the first of which samples the asynchronous pin. The third stage is
the domain's internal reset. Every ready output is its flop ANDed with the
inverse of the second stage, and the ready flop itself is cleared by the
internal reset, so ready stays low from the second stage's rise until one
cycle after the internal reset ends. The first stage is left out, because
it can be metastable, and ready still falls no later than the internal
reset rises.

Clocks
------

``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns or longer, asynchronous
to each other. Every signal that crosses between them goes through a synchronizer
or is held stable by a handshake whose request or acknowledge does.

Front-end buses
---------------

The input stage, the loader and the lanes share these buses. Word and bit
positions count from the start of the current block's body.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``window_write``, ``window_address[6:0]``, ``window_data[63:0]``
     - input stage to every lane
     - writes body word ``n`` at address ``n mod 128`` of each window
       buffer, one cycle after the word is accepted
   * - ``bypass_valid``, ``bypass_index[15:0]``, ``bypass_data[63:0]``
     - input stage to every lane
     - the same word, from the input register, in the cycle in which it
       is written; a lane whose bit buffer waits for word ``bypass_index``
       takes it from here
   * - ``words_written[15:0]``
     - input stage to every lane
     - number of body words written so far (modulo 65536)
   * - ``body_complete``, ``last_index[15:0]``
     - input stage to every lane
     - the word with ``cmp_last`` has been written, and its index
   * - ``lane_oldest[15:0]``
     - each lane to the input stage
     - the lowest word index that the lane may still read; the input
       stage keeps ``words_written - min(lane_oldest)`` at most 124,
       and an idle lane drives a value at or above ``words_written``
   * - ``body_start``
     - loader to input stage, scheduler and lanes
     - one-cycle pulse: the block's tables and first selector beat are in
       and the block is active, so the input stage may accept its body
   * - ``block_stop``
     - merge to input stage, loader, scheduler and every lane
     - one-cycle pulse with the block's ``merge_end``: drop the rest of
       the body (up to ``cmp_last``) and the remaining ``SELECT`` beats
   * - ``front_idle``
     - scheduler to loader
     - no lane holds a group of the current block; ``LIMIT`` and
       ``ENTRY`` beats may be written
   * - ``table_write``, ``table_index[7:0]``, ``table_row_a[255:0]``,
       ``table_row_b[63:0]``, ``table_write_a``, ``table_write_b``
     - loader to every lane
     - writes one row into every lane's bank A and bank B
   * - ``table_read``, ``table_index[7:0]``; ``table_read_a[255:0]``,
       ``table_read_b[63:0]``
     - loader to lane 0, and back
     - reads a row for a read-modify-write; data one cycle later
   * - ``limit_write``, ``limit_table[2:0]``, ``limit_length[4:0]``,
       ``limit_value[20:0]``, ``limit_offset[10:0]``
     - loader to every lane
     - one ``LIMIT`` beat
   * - ``selector_valid``, ``selector[2:0]``, ``selector_ready``
     - loader to scheduler
     - the selector queue, one selector a cycle
   * - ``selectors_done``
     - loader to scheduler
     - every selector of the block has left the queue
   * - ``active_alphabet[8:0]``, ``active_tables[2:0]``
     - loader to lanes and scheduler
     - the active block's alphabet size and table count

Table macros are single-port. The loader writes them only while
``front_idle`` is high, and a lane reads them only while it decodes.
