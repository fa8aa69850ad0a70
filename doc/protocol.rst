Lane protocol models
====================

The lanes, the group scheduler, the result buffers and the merge follow an
ordering protocol. A lane decodes its group from a guessed start, the true
end of the group before it confirms the lane or makes it replay, and the
merge reads the confirmed symbols in group order. A replay decodes from the
true end into the lane's replay store and rejoins the recorded symbols at
the first replayed end that meets the lane's start or a recorded end. A
store that fills without a match stands, and the lane decodes the rest of
the group after it. Two Murphi models check this protocol with the rumur
model checker. The first, ``protocol/messages.m``, models the units as
message-passing processes that each step on their own. The second,
``protocol/lane_pipeline.m``, models one lane and the merge cycle by cycle,
because the lane pipeline reads the protocol state (the true end, the
recorded ends and the replay store) and writes it back cycles later.

Both models check the same properties:

* ownership: no result entry is written while it holds a symbol that the
  merge has not read, and the merge reads only confirmed symbols,
* data: the merged symbol sequence equals the true symbol sequence, symbol
  by symbol, and the block ends with the true outcome,
* order: the merge takes the groups in order and every group's symbols in
  stream order,
* deadlock: every reachable state has a step that changes it, and from
  every reachable state the end of the block (or of the group, in the
  pipeline model) can be reached,
* replay store: the store never takes a symbol beyond its last place, a
  rejoin happens only at the lane's start or at one of the recorded ends
  held in flops, and that end is a true symbol boundary of the group.

The pipeline model also checks that no stored symbol of the older group is
overwritten before the merge has read it, that the merge reads no stored
symbol that a later rejoin could still drop, and that a group ends with
all of its symbols.

In the message model, a message that arrives in a state that does not
expect it is an error. Cover statements in each model name the cases it
must reach, for example a confirmation in a decode cycle, a replay with a
trip in flight, a read through the merge bypass, a rejoin on a pair's
first symbol, a full store, a pair split at the store's last place or a
stored symbol passed on while the replay runs, and a cover that is never
hit fails the run.

Running the models
------------------

You need the Debian package ``rumur``. Run the models from the top of the
repository::

    make model

The target generates each verifier with ``rumur --threads 2``, compiles it
with ``cc -O2 -mcx16 ... -lpthread`` and runs it under a limit of 300
seconds. The verifiers and their logs go to ``build/protocol/``. The target
fails when a verifier cannot be built, reports an error, misses a cover or
runs out of time. Set ``MODEL_THREADS`` or ``TIME_LIMIT`` on the command
line to change these. The models do not use ``THREADS``, because the
top-level build exports it with the flow's count of 8.

The fault check runs faulted copies of the models::

    make -C protocol faults

``protocol/faults.sh`` makes each copy with one ``sed`` edit, builds and
runs it, and passes only when every copy fails with the property that the
fault names. An edit that matches nothing, a copy that passes, fails on
another property or runs out of time fails the check.

Message model
-------------

The message model contains the selector queue, the group scheduler, two
lanes, their result buffers and the merge. Every step of a unit is a rule
of its own, so the checker tries every order of events between the units.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - model
   * - lanes
     - 4
     - 2
   * - symbols per group
     - 50
     - 2
   * - result buffer
     - 64 symbols (32 words)
     - 3 symbols
   * - symbols decoded before confirmation
     - 64
     - 3
   * - groups per block
     - up to 32767
     - 1 to 3
   * - symbols per block
     - any
     - 1 to 5, the last one end-of-block, an invalid code, or a code that
       runs past the body
   * - code lengths
     - 1 to 20 bits
     - 1 or 2 bits, every combination
   * - guessed start
     - from the running mean length of each table
     - any bit from 2 before to 2 after the true start
   * - selectors
     - one per group
     - 1 to 3, arriving one at a time, possibly fewer than the groups
   * - run counter abort
     - any time
     - after the first merged symbol, or never
   * - replay store
     - 16 symbols
     - 1 symbol
   * - recorded ends compared during a replay
     - 24
     - 2 of the 3 entries

The store holds one symbol, fewer than the group's two, so that a full
store leaves part of the group to decode, as 16 symbols do of 50. A
replayed symbol is compared at once, so with this store no other unit can
see a replay before its outcome, and the model runs a replay as one step: the rejoin, the full store that
decodes the second symbol into the result buffer, or the end of the group
at an end-of-block or error. The merge reads a group's stored symbol
before its result entries.

The true parse of the body is chosen when a block is loaded. A lane that
decodes from a true boundary of its own group gets the true symbol. From
any other position it decodes with the wrong alignment or the wrong table,
and the model lets it produce a 1-bit or 2-bit symbol, an invalid code or
an end-of-block, so a speculative parse may land on the true end or jump
over it. The merge checks each symbol against its position in the true
sequence. After a block ends, the model starts the next block, which must
find every lane idle and every result buffer empty.

Pipeline model
--------------

The pipeline model contains one lane with its two-cycle loop (peek, then
decode), the long-code trip, the entry register, the result buffer written
one word a cycle, the table of recorded ends with the first two held in
flops, the replay store with its compare, and the merge reading that lane
with the bypass from the write data. Each rule firing is one clock cycle.
In every cycle the true end may arrive, the merge may be busy with another
lane, and a speculative decode may give any of six outcomes.

A missed lane waits until no trip is in flight and the merge has read the
older group's stored symbols, then replays from the true end. Each replay
trip writes the store, and the lane compares the ends of the entry two
cycles after its decode, while the next trip decodes, as in the RTL. A
rejoin cancels that trip and resumes from the recorded bit pointer. A
full store, or a stop without a match, drops the recorded symbols. While
the replay runs, the merge may read the stored symbols already compared
without a match. The store is reset when the lane takes a group.

The store of 2 symbols is smaller than the group of 3, so a full store
leaves a symbol to decode into the result buffer, and a pair can meet the
store's last place. With 2 of the 4 speculative symbols' ends in flops, a
replayed end can meet a recorded end beyond the flops, which counts as no
match, as beyond 24 of 64 in the block.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - model
   * - symbols per group
     - 50
     - 3
   * - result buffer
     - 32 words of 2 symbols
     - 3 words of 2 symbols
   * - previous group, not yet merged
     - up to 25 words and 16 stored symbols
     - 0 or 4 symbols, or 2 stored symbols with a guess 1 bit late
   * - symbols decoded before confirmation
     - 64
     - 4
   * - replay store
     - 16 symbols
     - 2 symbols
   * - recorded ends held in flops
     - 24
     - 2
   * - peek width
     - 8 bits
     - 3 bits, so a pair is decoded when both codes fit
   * - codes
     - 1 to 20 bits
     - 1 or 2 bits, and the first or the second symbol of the group may be
       a long code
   * - group end
     - 50 symbols, end-of-block or error
     - 3 symbols, or end-of-block or an invalid code at any symbol
   * - guessed start
     - from the running mean length of each table
     - 2 bits early, 1 bit early, exact or 1 bit late
   * - merge rate
     - one word a cycle
     - one word a cycle, or none when busy

Results
-------

Both models pass. The figures are from the last run of ``make model`` from
the top of the repository, with two threads and rumur 2025.02.02, which
took 5 minutes 58 seconds with the compiles. About a third of each run is
the state search, the rest is the single-threaded liveness pass.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - ``messages.m``
     - 3,257,659
     - 10,632,138
     - 186 s
   * - ``lane_pipeline.m``
     - 606,058
     - 1,651,690
     - 158 s

Every faulted copy of ``make -C protocol faults`` fails on the property
that it names. The figures are from the last run of that target, and the
state count at which a copy fails changes from run to run with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - property that fails
     - states, time
   * - pipeline
     - the replay compare uses the low 2 bits of each end, so it meets an
       end that the lane did not record
     - rejoin at an end that is not a recorded true end
     - 10,621, 1 s
   * - pipeline
     - a pair whose first symbol takes the store's last place also takes
       its second
     - replay store overflowed
     - 63,220, 2 s
   * - pipeline
     - a replay starts before the merge has read the older group's stored
       symbols
     - stored symbol overwritten before the merge read it
     - 44,523, 2 s
   * - pipeline
     - the merge reads every stored symbol while the replay runs
     - merge passed a replayed symbol that a rejoin may drop
     - 8,655, 0 s
   * - pipeline
     - a rejoin at the first symbol of a pair keeps the pair's second
       symbol in the store
     - merged symbol differs from the true symbol
     - 54,610, 2 s
   * - pipeline
     - the group end counts the stored symbols twice
     - group ended with symbols lost
     - 18,840, 1 s
   * - messages
     - the replay compare uses the low bit of each end
     - rejoin at an end that is not a recorded true end
     - 4,129, 0 s
   * - messages
     - a replay does not end when its store is full
     - replay store overflowed
     - 11,499, 0 s

Before the replay store was added, each model was also run with one
deliberate fault at a time, in a copy that is not kept. Every fault was
found.

.. list-table::
   :header-rows: 1

   * - model
     - fault
     - result
   * - messages
     - a stopped lane decodes on when the true end lies beyond it
     - deadlock
   * - messages
     - every symbol after the confirmation point stands
     - merged symbol differs from the true symbol
   * - messages
     - a stopped lane that is confirmed stays stopped
     - deadlock
   * - messages
     - block stop clears the merge but not the lanes
     - deadlock at the next block
   * - messages
     - the merge starts a group at its read pointer
     - merge read an unconfirmed entry
   * - pipeline
     - the merge reads the buffer in the cycle a word is written
     - result word read in its write cycle
   * - pipeline
     - replay leaves the trip in flight
     - merged symbol differs from the true symbol
   * - pipeline
     - the free-word check allows for one symbol, not a pair
     - result word overwritten before the merge read it
   * - pipeline
     - a stopped lane decodes on when the true end lies beyond it
     - deadlock
   * - pipeline
     - the merge starts a group at the first allocated symbol
     - merge read an unconfirmed symbol

What the models leave out
-------------------------

The message model leaves out the timing of the units, the result word
layout (an entry holds one symbol), pairs and long codes, the window
buffers and their input stall, bad symbols (which take the same path as
an invalid code), the table port, and the guess policy. Block stop clears
every unit in one step. The model has two lanes, so it checks the hand-off
of a true end between neighbours and the reuse of a lane for a later
group, but not three groups in flight on three different lanes. Its
replay runs in one step, and the lane that takes a second group (group 2
on lane 0) follows group 0, which never replays, so the message model
never has an older group that holds stored symbols.

The pipeline model has one lane. Its predecessor is reduced to the cycle
in which the true end arrives, and the other lanes to the cycles in which
the merge is busy. It leaves out block stop, the window stall (the bit
buffer always holds the peeked bits), the selector queue and the errors
other than an invalid code. It matches a true end in one cycle against a
table of every recorded end of the group, in any cycle, also with a trip
in flight. The RTL compares only between trips, when no trip is in flight
and no entry retires, and scans the result buffer for the ends beyond the
24 in flops. The replay compare, in contrast, is modelled as built: the
start and the ends in flops only, two cycles after the replayed entry's
decode.

To keep the pipeline model within its time limit, its older group holds 0
or 4 result symbols (2 adds only a middle amount of pressure on the
result words), or 2 stored symbols and no result symbols, the latter only
with a guess 1 bit late. A long code can only be the group's first or
second symbol, so the model leaves out a long code as the group's last
symbol and as the first symbol decoded after a full store. The merge sees the store count and the stored symbols in the
cycle in which they change, a cycle earlier than the registered view of
the RTL, which is safe only because the count of safe symbols never falls
during a replay.

Both models record the end of a speculative end-of-block, and the
confirmation compare can match it. The RTL records no end for an entry
that stops the lane, so its lane replays where the models confirm after
that end-of-block. Both lead to the true parse. The replay compare of
both models, like the RTL, ignores such ends.

Neither model wraps bit positions. Where the block holds a position as a
13-bit window address, as in the result word, every comparison with it
(true end against a recorded end, start or bit pointer) must use the sign
of the 13-bit difference. The window
size and the guess policy must keep every position that a lane holds
within 4096 bits of its predecessor's true end.

Findings
--------

The rules of the specification (Lanes and speculation) were checked as
written first. Two of them are wrong and two are incomplete:

* A lane stops at an error before its start is confirmed. When the true
  end then lies beyond the stop, none of the cases applies, and the rule
  "the lane decodes on" cannot be followed, so the block hangs. A stopped
  lane must replay.
* "The symbols after that point stand" keeps symbols that the lane decoded
  past the group's 50th symbol with its own table. They belong to the next
  group and are decoded again there with that group's table. Keeping them
  sends wrong symbols.
* The rules do not say what a stopped lane does when it is confirmed. It
  must decode on from the last symbol that stands.
* The front-end bus table sends ``block_stop`` only to the input stage
  and the loader. A lane that
  still holds a speculative group never goes idle, so the next block's
  tables are never loaded. The block stop must also clear the scheduler,
  the lanes and their result buffers.

The replay store of version 2.0 was then added to both models as the
decode lanes page (Speculation and confirmation) and the lanes' RTL
describe it. The models found no fault in those rules. They did show what
the rules rely on, and these points are now rules below:

* A replay must not start while the older group still has stored symbols
  that the merge has not read, or it overwrites them.
* The merge may pass on a stored symbol during the replay only once a
  compare has found no match at it. The second symbol of a pair is
  dropped at a rejoin on the pair's first symbol, so a merge that reads
  ahead of the compares sends it twice.
* A lane that holds E and has no free result word must wait and not
  replay. With the recorded symbols kept for a rejoin, the wait is needed
  and free of deadlock in both models.

The top-level ``make model`` ran the verifiers with ``THREADS`` from the
flow settings (8), not 2, because the top-level makefile exports it. The
models now use ``MODEL_THREADS``.

The rules below include these corrections and the decisions that the
models had to make. The pipeline rules describe the design that the
pipeline model checks. A lane built another way must keep the same
properties.

Rules for the RTL
-----------------

Scheduler and true ends
~~~~~~~~~~~~~~~~~~~~~~~

* The scheduler keeps one true-end register per lane. The true end of
  group g waits there until the lane of group g+1 takes that group. When
  it is already there at hand-out, the group starts at it, confirmed.
* After a group ends in end-of-block or an error, the scheduler hands out
  no further group. When the true end of the last group with a selector
  arrives and all selectors are in, the block ends with ``no_selector``
  after that group.

Lane before confirmation
~~~~~~~~~~~~~~~~~~~~~~~~

* A lane that is not confirmed stops at an invalid code, a symbol beyond
  the alphabet, an end-of-block, a code that needs a bit after the body,
  or when a further trip could take it past 64 symbols. The stop is
  written to the result buffer as an entry in stream position.
* A lane records the end of every symbol in the edge in which it advances
  its bit pointer, so a compare in any cycle sees every symbol decoded
  before that cycle, including symbols not yet written to the result
  buffer.

Confirmation and replay
~~~~~~~~~~~~~~~~~~~~~~~

These rules apply while the lane holds the true end E of its predecessor.

* If E equals the start or the recorded end of a symbol of this group, the
  lane is confirmed after that symbol. Symbols before it are dropped.
* Otherwise, if E is before the start, or before the bit pointer, or the
  lane has stopped, the lane replays from E.
* Otherwise the lane keeps E and decodes on, or waits for a free result
  word, and compares again after each entry.
* After confirmation only the first 50 symbols stand, cut at the first
  end-of-block or error among them. What follows, including any error or
  end-of-block, is dropped, and the group ends at once when its 50 symbols
  are already there. A stopped lane that is confirmed with fewer decodes
  on.
* The symbols that the decode stage delivers in the cycle of a
  confirmation count towards the 50. Derive the count from the write
  position less the confirmed first entry, not from a counter that starts
  after the confirmation cycle.
* A replay cancels the trip in flight and the long-code trip. The entry
  register and any unwritten part of a result word finish their writes,
  because a rejoin takes up the recorded symbols. The replay sets the bit
  pointer to E and sends ``replay_event``.
* When a group ends, the trip issued in that cycle is cancelled, and the
  second symbol of a pair that ends it is dropped.

Replay store
~~~~~~~~~~~~

* A replay starts only when no trip is in flight and the lane's older
  group, if any, has no stored symbol left for the merge. The store count
  is cleared when the lane takes a group and when a replay starts.
* Replayed symbols go to the store, never to the result buffer. The lane
  compares the end of each replayed entry, and for a pair also the end of
  its first symbol, with its start and the recorded ends held in flops,
  in the cycle after the entry retires. The trip decoded in that cycle is
  cancelled by any outcome other than no match.
* At a match the group is the stored symbols up to the matching end
  followed by the recorded symbols after it, and the lane resumes at the
  recorded bit pointer, with the stop that the recorded decode had met.
  A match on a pair's first symbol drops the pair's second symbol.
* A pair whose first symbol takes the store's last place leaves the second
  symbol to the next trip.
* A full store without a match stands. The recorded symbols are dropped
  and the lane decodes the rest of the group into the result buffer from
  the end of the last stored symbol.
* An end-of-block or error during the replay, without a match, ends the
  group after the stored symbols.
* While the replay runs, the merge reads only the stored symbols that a
  compare has passed without a match. Once the lane is confirmed it reads
  all stored symbols, then the result buffer from the confirmed entry.

Result buffer and merge
~~~~~~~~~~~~~~~~~~~~~~~

* Every group starts in a new result word. Symbols are packed two to a
  word across trips, so a word that holds one symbol is written and later
  written again with the second.
* The lane tells the merge, for each group, the entry after the
  confirmation point and the number of symbols that stand. The merge moves
  its read pointer there when it starts the group, which frees the dropped
  entries, and reads at symbol granularity.
* A lane holds at most two groups in its result buffer, the one it decodes
  and one that the merge has not finished. It takes no new group while it
  holds two.
* A lane issues a trip only when the word of its second possible symbol is
  free, that is, holds nothing the merge has still to read.
* When the merge reads the word that the lane writes in the same cycle, it
  takes the word from the write data, the first half from the lane's copy
  of the half-filled word. A word is never read from the macro in the
  cycle it is written.

Block stop
~~~~~~~~~~

* ``block_stop`` goes to the scheduler and every lane as well as to the
  input stage and the loader. In the same edge the scheduler drops its
  queue and true ends, and each lane drops its group, its true end, its
  trips, its entry register, its replay store count and its result buffer
  pointers. ``front_idle`` rises only after that, so the tables of the
  next block are loaded into lanes with empty stores.

Corrections to the specification
--------------------------------

In the specification, section Lanes and speculation, the rules read as
follows once corrected:

* If ``E`` equals that lane's start, or the end of one of its recorded
  symbols, the lane is confirmed there. Of the symbols after that point,
  the first 50 stand, up to and including the first end-of-block or error
  among them, and the others are discarded. A lane that had stopped
  decodes on from the last symbol that stands.
* If ``E`` lies before the lane's start, or the lane has decoded past
  ``E`` without a symbol ending at ``E``, or the lane has stopped, or its
  result buffer is full before it reaches ``E``, the lane replays.
* A lane that is not confirmed stops at an error, an end-of-block, the end
  of the body or its 64th symbol. An error becomes the block's error only
  if the confirmed decode reaches it within the group's 50 symbols.

In section Front-end buses, ``block_stop`` goes from the merge to the input
stage, the loader, the scheduler and every lane.

Test cases for the testbench
----------------------------

Each counterexample above becomes a case that the testbench must run.
Every case checks the output against the reference model byte for byte,
checks ``STATUS`` and ``out_last``, and fails on a time-out. The crafted
blocks use different code lengths in neighbouring groups, so a symbol
decoded with the wrong table gives a different byte.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - stopped lane replays
     - Tables with an incomplete code, so that some 8-bit prefixes are
       invalid, and ``MARGIN`` at 255, so that guesses fall well before the
       true start and speculative parses meet invalid codes and
       end-of-block codes. Repeat with tables whose end-of-block code is 1
       or 2 bits long.
     - no error, ``REPLAYS`` above 0, output matches
   * - stopped lane confirmed
     - A crafted group whose bits just before its true start decode, with
       its own table, to an end-of-block that ends exactly at the true
       start, with the guess placed there by ``MARGIN``.
     - no error, output matches
   * - symbols past the group end
     - Default ``MARGIN`` and ``CONTROL.late_guess`` set and cleared at
       random between groups through the ring, with ``out_ready`` held low
       in bursts, so that lanes wait long for their true end and decode up
       to 64 symbols. Include a block with an invalid code and one with
       end-of-block among symbols 51 to 64 of a group's speculative parse.
     - no error, output matches
   * - pair at the group end
     - A block whose 50th symbol of a group is the first of a pair, with
       the two groups on different tables.
     - output matches
   * - stop with lanes ahead
     - A block that ends by end-of-block in its second group, and one that
       ends by an invalid code, each followed at once by a clean block,
       with ``out_ready`` low across the boundary.
     - the second block matches, ``BLOCKS`` counts both
   * - merge skips dropped symbols
     - Default settings on the short case, which confirms most groups
       after dropped symbols.
     - output matches, ``REPLAYS`` below the group count
   * - replay with a trip in flight
     - ``CONTROL.late_guess`` set for a whole block, so every group
       replays, with long codes near group starts.
     - output matches, ``REPLAYS`` above 0
   * - full result buffer
     - ``out_ready`` held low until the lanes stall, then released, and
       repeated in mid-group, with ``MARGIN`` at 0 and at 255.
     - output matches, no hang
   * - merge bypass
     - The first-byte latency cases, and a case in which the merge waits
       for a lane that is replaying.
     - output matches, first-byte bound met
   * - replay behind a replayed group
     - ``CONTROL.late_guess`` set and ``MARGIN`` 0 on case
       ``replay_behind``, whose groups are 192 bits and each hold a run of
       700 to 1,500 bytes, so that the packer holds the merge back and a
       lane misses on its next group while the merge has not finished the
       older group that the lane replayed into its store.
     - output matches, no hang, in ``+test=late_guess
       +case=replay_store,replay_behind``
   * - missing selector and abort
     - The missing-selector error block and the run-overflow block, each
       followed by a clean block.
     - ``no_selector`` or ``run_overflow`` set, clean block matches

The merge probe (``scripts/probe_bench.sh``) counts the sequence in every
bench run. A miss counts when the lane's older group holds stored symbols,
so that the replay must wait, and a replay start counts when an earlier
group on another lane still holds stored symbols that the merge has not
read. The counts below are from one probe run of each case, at
``RANKS_PER_CYCLE`` = 2.

.. list-table::
   :header-rows: 1

   * - run
     - misses behind the lane's older group
     - of them with stored symbols unread
     - replays behind another lane's group
   * - ``late_guess``, ``replay_behind``
     - 30
     - 8
     - 34
   * - ``late_guess``, ``replay_store``
     - 0
     - 0
     - 3
   * - ``late_guess``, ``random_text``
     - 0
     - 0
     - 8
   * - ``workload``
     - 126
     - 3
     - 3,734
   * - ``codes``, ``long_body``
     - 0
     - 0
     - 104

The other eight runs give 0 misses behind the lane's older group and at
most 12 replays behind another lane's group. The RTL holds such a replay
until the merge leaves the older group, not only until it has read the
stored symbols, so 22 of the 30 misses of ``replay_behind`` wait with the
store already read. Its misses wait 104.5 cycles on average before the
replay starts. A copy of
the RTL whose replay does not wait for the older group (``store_free``
held at 1 in the decode lane) fails ``replay_behind`` at block 0, byte
4,200, in cycle 2,122, and passes the workload, both stress runs and the
other ``late_guess`` cases.
