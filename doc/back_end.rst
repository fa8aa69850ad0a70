Back end and register ring
==========================

The back end turns the merged symbol stream into bytes. The run counter
(``run_counter``, ``u_runs``) adds up RUNA and RUNB digits, checks the
block size and reports each block's error, the move-to-front list
(``mtf_list``, ``u_mtf``) resolves the ranks, and the packer
(``byte_packer``, ``u_packer``) expands runs and forms the ``out_*``
beats. All three run on ``clk`` with the synchronous core reset ``rst``
and move ``RANKS_PER_CYCLE`` symbols a cycle. They are written for
``RANKS_PER_CYCLE`` of 1 and 2. The register ring node (``ring_node``,
``u_ring``) is described after them, with its crossings and the effect of
each reset.

Cycle ``c`` is the clock period that ends with edge ``c``, as in the front
end section.

Pipeline
--------

Each stage hands on to the next with a valid and ready pair. A stage
takes a new beat when it is empty or when its own beat leaves in the same
cycle, so the chain runs without bubbles while ``out_ready`` is high.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - register
   * - ``E``
     - run counter
     - the merge beat is taken (``merge_valid`` and ``merge_ready``)
       into the run counter's stage register
   * - ``E+1``
     - list lookahead
     - one-hot lookup selects, position selects and byte counts
   * - ``E+2``
     - list lookup
     - the looked-up bytes and their counts, and the rewritten list
   * - ``E+3``
     - packer queue
     - the entry is written into the packer's 8-entry queue
   * - ``E+4``
     - output register
     - ``out_valid`` is high with the first bytes
   * - ``E+5``
     - 
     - the sink takes the beat, at the earliest

A symbol taken at edge ``E`` leaves the block in the beat that the sink
can take at edge ``E+5``. This holds for a rank and for the first digit
of a run alike. In the block's first-byte count, ``E`` is edge 7, so the
first byte leaves at edge 12.

Chain signals
~~~~~~~~~~~~~

Slot ``i`` of a beat is the ``i``-th symbol of the merge beat, with its
fields in bits ``8i+7:8i`` (bytes and ranks) or ``20i+19:20i`` (counts).

.. list-table:: Run counter to list
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``runs_valid``, ``runs_ready``
     - 1, 1
     - handshake
   * - ``runs_rank_valid``
     - R
     - the slot holds a rank
   * - ``runs_run_valid``
     - R
     - the slot holds a run digit
   * - ``runs_keep``
     - R
     - the slot's bytes are sent. Low for a slot that would take the
       block past its size, and for every slot after it up to the end of
       the block
   * - ``runs_rank``
     - 8R
     - the rank (symbol less 1)
   * - ``runs_share``
     - 20R
     - the digit's share in bytes
   * - ``runs_second_below``
     - 1
     - both slots hold ranks and the second is at or below the first
       (``r1 <= r0``). Always 0 at R = 1
   * - ``runs_end``
     - 1
     - the block ends after this beat

.. list-table:: List to packer
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``list_valid``, ``list_ready``
     - 1, 1
     - handshake. ``list_ready`` is a flop output
   * - ``list_bytes``
     - 8R
     - the slot's byte
   * - ``list_count``
     - 20R
     - how many times the byte is sent: 1 for a rank, the share for a
       run digit, 0 for an empty or dropped slot
   * - ``list_end``
     - 1
     - the block ends after this entry

Run counter
-----------

Symbols 0 and 1 are RUNA and RUNB, and a symbol ``s`` from 2 up is rank
``s-1``. The run counter keeps the digit position ``k`` of the current
run, counted from 0 and carried from one beat to the next. A RUNA digit
sends ``2^k`` copies of the list's front byte and a RUNB digit ``2^(k+1)``
copies. A later digit never changes an earlier share, so each share is
passed on in the beat in which its digit arrives. A rank, and the end of
the block, set ``k`` back to 0. Above position 20 the position stays at 20,
because every share from there on is larger than any block.

The stage register holds, for each slot, the kind, the rank, the share,
and the number of bytes of the beat up to and including the slot, and
for the beat whether its second rank is at or below its first. Since
every share is a power of two, that sum is formed without an adder.

Block size
~~~~~~~~~~

On ``activate`` the run counter loads ``active_level`` times 100000 as the
bytes left in the block. Levels 0 and 10 to 15 are taken as 9. As a beat
leaves the stage, each slot's running sum is compared with the bytes
left. The first slot whose sum passes it, and every later slot, gets
``runs_keep`` low, so the share or byte that would pass the limit is not
sent. A share that ends exactly on the limit is sent.

When a beat passes the limit, the run counter

* pulses ``run_overflow_event`` (one cycle, one cycle after the beat
  leaves), which sets ``STATUS.run_overflow``,
* raises ``abort_request``, unless the beat itself or the beat taken from
  the merge in the same cycle carries ``merge_end``,
* drops the symbols of every later beat up to the one with
  ``merge_end``, and passes that end on, so that the block ends with
  ``out_last``.

``abort_request`` falls in the cycle after the merge beat with
``merge_end`` is taken.

The front end ends a block on its own errors with ``merge_error``, which
the stage register keeps with the end beat. As that beat leaves the stage,
the run counter pulses ``error_event_front`` with it (one cycle, one cycle
after the beat leaves), unless the block has passed its limit in that beat
or an earlier one. On an overflow the block's error is therefore
``run_overflow`` alone, also where the front end ended the block on an
error that lies after the overflow. ``STATUS`` takes the bit at the end
of the pulse (edge ``E+2`` in the pipeline table), at least two edges
before the output register can take the block's ``out_last`` beat.

Move-to-front list
------------------

The list holds 256 bytes in flops, in 16 banks of 16 positions. It is
loaded from ``active_list`` on ``activate``, which comes only while no
block is in flight. No reset clears it.

Lookahead stage
~~~~~~~~~~~~~~~

The ranks are known a cycle before the list is read, so the lookahead
stage turns them into registered selects. With two ranks ``r0`` and ``r1``
in a beat, the second is looked up in the list after the first has moved,
so its byte is at position ``r1-1`` of the old list when ``r1 <= r0`` and
at ``r1`` otherwise. A run digit takes the front byte at its point in the
beat, which is the first rank's byte when a rank comes before it in the
same beat.

.. list-table:: Lookup selects at two ranks a cycle
   :header-rows: 1

   * - slot 0
     - slot 1
     - byte 0
     - byte 1
   * - rank ``r0``
     - rank ``r1``
     - ``list[r0]``
     - ``list[r1-1]`` if ``r1 <= r0``, else ``list[r1]``
   * - rank ``r0``
     - run digit or empty
     - ``list[r0]``
     - ``list[r0]``
   * - run digit or empty
     - rank ``r1``
     - ``list[0]``
     - ``list[r1]``
   * - run digit or empty
     - run digit or empty
     - ``list[0]``
     - ``list[0]``

Each lookup select is registered one-hot, 256 bits a slot, so that a
select flop drives eight gates and the lookup is an AND-OR tree. The
select of slot 1 is decoded from ``r1`` alone and rotated down by one
place when ``runs_second_below`` is high. The run counter compares the
two ranks as it takes the beat, so the comparison's fanout to 256 selects
starts from a flop. The
stage also registers, for every position from 2 to 255, whether it takes
the byte from one or two places before it:

* shift by two where ``i <= r1`` and ``i-1 <= r0``,
* shift by one where exactly one rank reaches it (``i <= r1`` with
  ``i-1 > r0``, or ``i > r1`` with ``i <= r0``),
* otherwise keep its byte.

A bank is touched when a rank of the beat reaches its first position.

Lookup stage
~~~~~~~~~~~~

In one cycle the two bytes are looked up and the list is rewritten.
Position 0 takes the byte of the beat's last rank. Position 1 takes byte
0 when the beat has two ranks, ``list[0]`` when it has one, and keeps its
byte otherwise. Every other position takes its own byte or the one one or
two places before it. This is the block's one-cycle loop: a 256-to-1 byte
selection followed by a 3-to-1 selection.

``runs_ready`` is high while the lookahead register or the lookup
register is empty, or while ``list_ready`` is high. It is formed from
those three flops directly rather than from the lookup enable, because it
reaches the merge through ``merge_ready`` and the merge needs most of
the cycle after it.

Each bank has its own ``clock_gate``. Its enable is ``activate`` or a
touched bank in a cycle in which the lookup stage takes a beat. Its test
enable is ``scan_en``. A bank that no rank reaches is not clocked.

Packer
------

The packer keeps up to 8 list entries in a shifting queue, the head
entry in place 0 and the next entry in place 1. Each cycle it spends up
to 8 bytes on the byte lanes. The head entry's counts are spent first,
slot 0 first, and decremented. Once the head entry is spent, and unless
it carries ``list_end``, the next entry's counts fill the byte lanes left
in the beat in the same way. Up to two entries are thus spent in a cycle.
They leave the queue, the entries behind them move up by one or two
places, and a new entry is written into the first free place behind
them. An entry that is not spent keeps its remaining counts.
``list_ready`` is registered and is low only while all 8 places are
full.

Because the head and the next entry sit in fixed places, the fill reads
their counts straight from the flops, and the shift that follows the fill
is the only select behind it. Assertions in the packer check that the
queue never takes an entry while all 8 places are full and that its
entries fill the places from 0 without a gap.

The first count that does not fit takes the lanes left, and its new
value is the count less 8 plus the lanes filled before it. The count
less 8 is formed from the entry's register alone, so only a 4-bit sum and
a carry select wait for the lanes that the earlier counts fill. The lanes
filled are never more than 8, because the skid register never holds
more than 8 bytes.

Beats and backpressure
~~~~~~~~~~~~~~~~~~~~~~

The output register drives ``out_*`` directly. Behind it is one skid
register. While the output register is empty, new bytes go straight into
it. While it presents a beat, new bytes are appended in the skid register,
and when the beat is taken the skid register, with the bytes of that
cycle, becomes the next beat. ``out_ready`` drives only these two
registers and the ``block_done`` flop, and the decision how many bytes
to take in a cycle depends on registered state only.

With ``out_ready`` high, each beat carries the bytes that the packer
produced in one cycle, which is up to 8. Under backpressure the skid
register fills to 8 bytes, so beats after a stall are full. Bytes beyond
``out_count`` in a beat are undefined.

When the entry with ``list_end`` is spent, the beat that holds its last
byte carries ``out_last``. An end with no bytes of its own gives an
``out_last`` beat with ``out_count = 0`` when no beat is open to carry it.
``block_done`` pulses in the cycle after the ``out_last`` beat is taken.

Throughput
~~~~~~~~~~

The back end takes ``RANKS_PER_CYCLE`` symbols every cycle as long as
``out_ready`` is high and the packer's queue has room. A run share of more
than 8 bytes takes the packer one cycle per 8 bytes, while the list goes
on filling the queue behind it. The packer then catches up by spending
two short entries a cycle, and the list stops only while all 8 places are
full.

Register ring node
------------------

The ring node runs on ``ring_clk`` with ``ring_rst``. The registers
(``CONTROL``, ``MARGIN``, ``STATUS``, ``BLOCKS``, ``REPLAYS``) are flops on
``clk`` with ``rst``. ``ID`` is a constant read through the same path.

Frames
~~~~~~

The node holds two frame slots. Bytes from ``ring_in`` are written
straight into the slot being filled, which is the input register of the
port. The header is decided as it arrives:

* a request with a hop count above 0 is stored with the count less 1,
* a request with hop count 0 is marked for this node,
* a reply is stored unchanged.

A frame's first byte is offered on ``ring_out`` at the earliest three
``ring_clk`` edges after the edge that took its last byte. An access
leaves when it has completed as well. Frames leave in the order in which
they arrived. ``ring_in_ready`` falls when both slots are taken. A slot is
freed at the edge that loads its last byte into the output register
(``ring_out_data``), and ``ring_in_ready`` rises in the next cycle, so the
node holds two frames in its slots and the last byte of an older frame in
its output register.

Accesses
~~~~~~~~

The oldest frame's access is executed on ``clk`` through a four-phase
handshake:

#. The ring side loads the write flag, address and data into its request
   registers and raises ``request`` at the same edge.
#. The core side sees ``request`` through a synchronizer, captures the
   request fields, executes the access in the next cycle, loads the read
   value into ``result`` and raises ``ack`` at the same edge.
#. The ring side sees ``ack``, takes ``result`` into the frame and lowers
   ``request``.
#. The core side sees ``request`` low and lowers ``ack``. The ring side
   starts the next access only once it sees ``ack`` low.

An access takes about two ``ring_clk`` cycles and three ``clk`` cycles
each way. For a frame whose last byte arrives at edge ``A`` with no older
frame in the node, ``request`` rises at edge ``A+1`` and ``ack`` follows
within five ``clk`` periods, well before edge ``A+2``. ``u_ack_sync``
passes it at edge ``A+3``, the reply is made at edge ``A+4``, and its
bytes are loaded into the output register at edges ``A+5`` to ``A+7``.
With ``ring_out_ready`` high the last byte is taken at edge ``A+8``.

The reply has kind 2 or 3, bits 5:0 of the header are 0, and the data is
the value read, or the request's data for a write. Writes to
``ID``, ``BLOCKS``, ``REPLAYS`` and unknown addresses are ignored, and
unknown addresses read 0. ``CONTROL`` bits 7:1 and ``STATUS`` bits 7:6
read 0.

``STATUS`` bits are set by ``error_event`` and cleared by a write of 1.
A set and a clear of the same bit in the same ``clk`` cycle leave it set.
``BLOCKS`` counts ``block_done`` modulo 256 and ``REPLAYS`` counts
``replay_event`` up to 255.

Crossings
~~~~~~~~~

Every signal that crosses between the clocks is listed here. Each
synchronizer is a ``sync_cell``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
     - why it is safe
   * - ``request``
     - ring to core
     - synchronizer ``u_request_sync``
     - a level that changes once per handshake phase
   * - ``request_write``, ``request_address``, ``request_data``
     - ring to core
     - qualified by ``request`` after ``u_request_sync``
     - loaded only at the edge that raises ``request``, and held until
       the next access starts, which needs ``ack`` seen low after this
       access. The ring reset does not clear them.
   * - ``ack``
     - core to ring
     - synchronizer ``u_ack_sync``
     - a level that changes once per handshake phase
   * - ``result``
     - core to ring
     - qualified by ``ack`` after ``u_ack_sync``
     - loaded at the edge that raises ``ack``, and changed again only by
       a later access, which needs ``request`` low and then high. ``ack``
       passes the two ``ring_clk`` flops of ``u_ack_sync`` before
       ``slot_data`` takes ``result``. The core reset does not clear it.
   * - ``rst``
     - core to ring
     - synchronizer ``u_reset_sync``
     - a level, used only to refuse accesses

The qualified data must reach its capture flops within one ``clk``
period, which the constraints set with a maximum delay on these paths.
The synchronizers give the data at least one full period of the faster
clock to settle before it is captured.

Resets
------

Each reset pin goes through ``reset_sync`` on its own clock. The flops of
the synchronizer hold the active-low pin level, so no gate sits between
the pin and the first stage. ``rst_early`` is the second stage and ``rst``
the third, both active high.

Core reset alone
~~~~~~~~~~~~~~~~

``rst`` clears the run counter, the list's pipeline and the packer, so
every symbol and byte in the back end is lost. ``out_valid`` falls at the
first edge at which ``rst`` is high, and a beat that was offered and not
taken is withdrawn. The list contents are kept but are loaded again by the
next ``activate``.

In the ring node, the registers return to their reset values and an
access in flight ends in one of two ways:

* It completed on the core side before the reset reached the ring side,
  and its reply is normal.
* It is refused. The reply has bit 0 of the header set and data 0, and
  the access is not executed after the reset.

The core side takes a request only after it has seen ``request`` low once
since its reset, so no access is executed twice and none is executed after
its refusal. While the ring side sees the core in reset, which is from at
most three ``ring_clk`` edges after ``rst`` rises until at most three
edges after it falls, every access to this node is refused at once.
Frames for other nodes and replies pass as usual.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` resets the whole ring, so every node and the ring's own
controller leave their frames at the same time. The node drops every
frame it holds, including a frame partly received or partly sent.
``ring_out_valid`` falls at the first edge at which ``ring_rst`` is high.
After the reset the node takes the next byte as byte 0 of a frame.

An access in flight has its ``request`` withdrawn. The core side may
already have executed it, so a write may have taken effect, but no reply
is sent. The core side executes each rise of ``request`` once, so the
access is never repeated. The registers and the decoding are not
affected.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during either reset. The lengths count the time that
the pin is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what sets it
   * - ``rst_n``
     - 40 ns (4 ``ring_clk`` periods, 32 ``clk`` periods)
     - The ring side can take up to three ``ring_clk`` edges to see
       ``rst``, and at the last of them it may still raise ``request``.
       That request must pass ``u_request_sync`` (up to three ``clk``
       periods) while ``rst`` is high, so that the core side sees it high
       before it arms and never executes the access that the ring side
       refuses. ``rst`` must therefore last more than three ``ring_clk``
       periods and three ``clk`` periods, about 34 ns. ``rst`` is high for
       the pin's low time less at most one ``clk`` period, so 40 ns leaves
       it at least 38.75 ns. The core pipelines need only one ``clk`` edge.
   * - ``ring_rst_n``
     - 40 ns (4 ``ring_clk`` periods)
     - ``ring_rst`` is then high for at least 3 ``ring_clk`` periods. In
       that time the core side sees ``request`` low and lowers ``ack``
       (at most 5 ``clk`` periods), and ``u_ack_sync`` flushes the old
       ``ack`` (2 ``ring_clk`` edges), so the first access after the
       reset never meets a stale ``ack``.
   * - both
     - 40 ns
     - the same as each alone. At power-up the lengths count from the
       first clock edges.

With a shorter ``rst_n`` pulse, a request that the ring side raises just
before it sees ``rst`` can reach the core side after ``rst`` has fallen.
The core side then executes an access that the ring side refuses. A
pulse that the ring side never sees can leave an access waiting for good,
because the core side waits for ``request`` to fall and the ring side
waits for ``ack``.

Scan chains
-----------

In the ``shift`` mode the tester drives ``clk`` and ``ring_clk`` at 10 ns
and in phase, and ``scan_en`` is 1. All 15,569 flops are scan flops on
eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. The chains are
stitched after global placement and are balanced within one flop. The
lockup latches are not counted in a chain's length, because a latch
does not add a shift cycle.

The core flops are cut west to east into eight slices of equal flop
count, and each slice is walked up its west half and down its east half,
so that every chain starts and ends near the scan pins on the south
edge. The 100 ``ring_clk`` flops form one run, walked from north to
south, in the chain whose slice lies nearest to them. The run is put in
at the point of that chain that adds the least wire, with at least one
core flop after it. Every chain therefore starts and ends on a ``clk``
flop. A chain never ends on a flop that feeds another flop's data pin,
so no synchronizer's first stage drives a ``scan_out`` pin. The same
rule picks the flop ahead of each lockup latch, because a synchronizer
stage may feed only its next stage and a latch's data pin counts as a
second load. Once the clock tree is built, the part of each chain
before its first lockup latch is ordered again by leaf clock net,
keeping its first and last flops.

Lockup latches
~~~~~~~~~~~~~~

The ``ring_clk`` tree is much shorter than the ``clk`` tree. At SS
``ring_clk`` reaches its flops about 100 ps after the pin and ``clk``
about 360 ps after it on average, so a bit shifted from a ``ring_clk``
flop straight into a ``clk`` flop would overtake the capture edge. A lockup
latch therefore sits wherever a chain changes clock, in both directions.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - clock
     - placed after
   * - ``scan_lockup_3_to_ring``
     - ``DLLx1_ASAP7_75t_L``
     - ``clk``, on the leaf net of the flop before it
     - the last core flop ahead of the ``ring_clk`` run
   * - ``scan_lockup_3_to_core``
     - ``DLLx1_ASAP7_75t_L``
     - ``ring_clk``, on the leaf net of the flop before it
     - the last flop of the ``ring_clk`` run

``DLLx1`` is transparent while its clock is low. Each latch takes the
clock of the flop that launches into it, so a bit launched on a rising
edge leaves the latch at the following falling edge, half a shift period
later. That covers up to 5 ns of clock skew between the trees for hold,
and still leaves about 4 ns for setup at the next rising edge. ``DLL*``
cells are on the synthesis don't-use list, and only the chain stitching
creates them. Sign-off lists them as allowed latches.

Chain order
~~~~~~~~~~~

The heads and tails follow the placement. These are the chains of the
current placement.

.. list-table::
   :header-rows: 1

   * - chain
     - first flop
     - last flop
     - flops
     - lockup latches
   * - 0
     - ``u_loader.port_data[16]_reg``
     - ``active_list[1275]_reg``
     - 1,947
     - 0
   * - 1
     - ``active_list[1186]_reg``
     - ``active_list[1133]_reg``
     - 1,946
     - 0
   * - 2
     - ``active_list[1114]_reg``
     - ``active_list[1954]_reg``
     - 1,946
     - 0
   * - 3
     - ``u_runs.remaining[14]_reg``
     - ``u_lane_1.recorded_end[243]_reg``
     - 1,946
     - 2
   * - 4
     - ``u_lane_1.recorded_end[282]_reg``
     - ``u_packer.slot_count[1][9]_reg``
     - 1,946
     - 0
   * - 5
     - ``u_lane_2.recorded_end[216]_reg``
     - ``u_lane_2.recorded_end[23]_reg``
     - 1,946
     - 0
   * - 6
     - ``u_lane_3.recorded_end[73]_reg``
     - ``u_packer.skid_count[3]_reg``
     - 1,946
     - 0
   * - 7
     - ``u_lane_3.recorded_end[138]_reg``
     - ``out_data[51]_reg``
     - 1,946
     - 0

Chain 3 is the only one that changes clock. Counted from ``scan_in[3]``,
it runs through these parts:

.. list-table::
   :header-rows: 1

   * - flops
     - clock
     - first
     - last
   * - 1 to 1,719
     - ``clk``
     - ``u_runs.remaining[14]_reg``
     - ``u_runs.stage_drop_reg``
   * - 1,720 to 1,819
     - ``ring_clk``
     - ``u_ring.request_data[6]_reg``
     - ``ring_out_data[5]_reg``
   * - 1,820 to 1,946
     - ``clk``
     - ``u_lane_1.recorded_end[247]_reg``
     - ``u_lane_1.recorded_end[243]_reg``

``scan_lockup_3_to_ring`` lies between flops 1,719 and 1,720, and
``scan_lockup_3_to_core`` between flops 1,819 and 1,820.

Shift timing at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the ``shift`` mode slacks after the clock tree, on global
routes, in picoseconds. The clock gates are timed as open, as sign-off
times them.

.. list-table::
   :header-rows: 1

   * - path
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``u_runs.stage_drop_reg`` to ``scan_lockup_3_to_ring``
     - 4,911.7
     - 4,926.9
     - 57.7
     - 24.6
   * - ``scan_lockup_3_to_ring`` to ``u_ring.request_data[6]_reg``
     - 4,313.5
     - 4,484.6
     - 5,284.2
     - 5,150.6
   * - ``ring_out_data[5]_reg`` to ``scan_lockup_3_to_core``
     - 4,625.4
     - 4,658.6
     - 59.3
     - 24.7
   * - ``scan_lockup_3_to_core`` to ``u_lane_1.recorded_end[247]_reg``
     - 5,095.7
     - 5,058.0
     - 4,755.8
     - 4,837.1
   * - the worst ``scan_out`` pin
     - 5,651.4 (``scan_out[2]``)
     - 5,797.9 (``scan_out[0]``)
     - 91.2 (``scan_out[4]``)
     - 47.6 (``scan_out[4]``)

The hold check into each latch is against the closing edge of the same
clock, launched from a flop on the same leaf net, so it needs no more
margin than a flop to flop step. The scan shift simulation
(``scripts/scan_shift.sh``) shifts every chain of a database, latches
included, and checks every flop against its place in the chain order.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - behaviour
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``enable`` or ``test_enable`` is captured while ``clk`` is low and
       ANDed with ``clk``, as in an integrated clock gate. Synthesis maps
       the module to ``ICGx1_ASAP7_75t_R``.
   * - ``sync_cell``
     - ``clk``, ``d``, ``q``
     - two flops, ``stage_1`` and ``stage_2``. ``q`` is ``stage_2``.
   * - ``reset_sync``
     - ``clk``, ``reset_pin_n``, ``rst_early``, ``rst``
     - a ``sync_cell`` on the pin and a third flop. ``rst_early`` and
       ``rst`` are the inverted second and third stages.
