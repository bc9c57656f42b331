Nilgiri-XC interface
====================

Nilgiri-XC takes eight member streams of 66-bit blocks on its west edge, maps
each egress member to one ingress member through a crossbar, queues every
egress member in its own SRAM buffer and hands the blocks to the transmit
gearbox on the east edge when it pulls. Configuration and status are reached
over a register ring on the north edge. This note gives everything that can be
seen at the ports and in the registers, so that a testbench can be written from
it alone.

Ports
-----

All core-side ports are timed to the core clock, which is ``clk_pll_a`` in mode
A and ``clk_pll_b`` in mode B. Ring ports are timed to ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Description
   * - ``rx_valid``
     - in
     - 8
     - west
     - core
     - One bit per ingress member. High when the member's two blocks are valid.
   * - ``rx_data``
     - in
     - 1056
     - west
     - core
     - Member m in bits [132m+131:132m]. Block 0, the earlier one, in the low 66 bits.
   * - ``tx_pull``
     - in
     - 8
     - east
     - core
     - One bit per egress member. Each pull takes two blocks.
   * - ``tx_valid``
     - out
     - 8
     - east
     - core
     - Answers the pull sampled three cycles before.
   * - ``tx_data``
     - out
     - 1056
     - east
     - core
     - Packed as ``rx_data``.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - north
     - ring
     - One ring flit per ring cycle.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - north
     - ring
     - One ring flit per ring cycle.
   * - ``ring_node_id``
     - in
     - 6
     - north
     - ring
     - This block's node address on the ring. Tied off at chip level, and
       static while ``rst_ring_n`` is high.
   * - ``clk_pll_a``, ``clk_pll_b``, ``clk_ring``, ``clk_scan``
     - in
     - 1 each
     - south
     -
     - 1.125 GHz, 625 MHz, 250 MHz and 100 MHz.
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1 each
     - south
     - async
     - Asserted low, asserted asynchronously.
   * - ``clk_sel``
     - in
     - 1
     - south
     - async
     - Static. 0 selects ``clk_pll_a``, 1 selects ``clk_pll_b``.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - scan
     - Held low in both functional modes.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - south
     - scan
     - Sixteen scan chains. ``scan_out`` is low in functional mode.

Blocks
------

A block keeps the clause 82 bit order, with bit 0 sent first. The sync header
is bits [1:0] and the block type of a control block is bits [9:2].

.. list-table::
   :header-rows: 1

   * - Kind
     - Definition
   * - data block
     - bits [1:0] = 2'b10
   * - control block
     - bits [1:0] = 2'b01
   * - idle block
     - control block, type 8'h1E, bits [65:10] all zero
   * - overhead block
     - control block, type 8'h4B, O code bits [37:34] = 4'h5
   * - OMF bit
     - bit [11] of an overhead block
   * - multiframe start
     - an overhead block with OMF = 0 whose member's previous overhead block
       had OMF = 1. The first overhead block after a reset or a hunt restart is
       never a multiframe start.

Any other value of bits [1:0] is carried as data. The block never changes a
block's content. It only drops, keeps or adds whole idle blocks.

The member streams carry FlexE overhead as the OIF *Flex Ethernet
Implementation Agreement* defines it in its section on the FlexE overhead
frame and multiframe. The following figures come from that document. A 100G
FlexE instance has one overhead block every 20,461 blocks (the overhead block
and 1,023 repetitions of a 20-slot calendar), eight overhead blocks make an
overhead frame, and 32 overhead frames (256 overhead blocks) make a
multiframe, with OMF at 0 in the first 16 frames and at 1 in the last 16. Only
the first block of an overhead frame is a control block of type 0x4B with O
code 5, and it carries OMF. The other seven carry further overhead fields and
the management channel.

The definition above takes every control block with type 0x4B and O code 5 as
an overhead block, and the reset values of ``OH_SPACING`` (20,461) and
``MF_LENGTH`` (256) assume that every block of the overhead frame carries that
code. In a stream in which only the first block of each frame carries it, the
overhead blocks come every 163,688 blocks, 32 to a multiframe. That spacing
does not fit the 16 bits of ``OH_SPACING``, so the overhead monitor then counts
an event at every overhead block. Alignment and the idle edits do not use
``OH_SPACING``.

An idle block is an *allowed idle* when neither the block before it nor the
block after it in its member's stream is an overhead block. Only allowed idles
are edited.

Receive and crossbar
--------------------

``rx_valid[m]`` and ``rx_data`` are sampled at every core clock edge. Each
egress member e takes the stream of the ingress member named in its
``MEMBER_CTRL.ingress`` field. Several egress members can take one ingress, and
each then receives every pair in the same cycle. A pair is never split: after a
change of ``ingress``, every pair that a member receives comes whole from the
old or from the new ingress, and the change takes effect within eight core
cycles of the register write.

A pair sampled at the rx port reaches the member's write side four core cycles
later. From there on it counts in the member's fill.

Transmit and pull latency
-------------------------

A ``tx_pull[e]`` sampled at core edge t is answered at edge t+3: ``tx_valid[e]``
is high in the cycle that ends with edge t+3, and ``tx_data`` then holds the two
blocks. ``tx_valid[e]`` is low in every cycle that answers no pull. Every pull
of an enabled member out of reset is answered with two blocks:

- the next two blocks of its queue, or
- idle blocks where the queue has no block ready, which counts one underflow
  event per pull (``UNDERFLOW_COUNT``), or
- idle blocks, without an underflow, while the member belongs to a group that
  has not released it.

A pull is answered by one queue block and one inserted idle when the member
inserts, and by three queue blocks less the deleted idle when it deletes. A
pull that finds one block ready is answered by that block and an idle, and
counts one underflow. A disabled member, or one in reset, answers no pull.
While the core reset is asserted, ``tx_valid`` is low at once, without waiting
for a clock edge.

Member queue
------------

Each egress member's queue holds 1,024 blocks. The fill of a member is the
number of blocks that its write side has accepted and its read side has not yet
delivered. The read side takes a pull's blocks out of the fill one core cycle
after the pull is sampled.

A block is ready for delivery once its four-block word has been written to the
buffer and read back. The read side holds up to four words, each from the edge
at which its read starts until the pull that takes its last block. At every
edge at which no word's last pair reaches the write side and fewer than four
words are held, it reads the oldest complete word that it has not yet read,
and the blocks of that word are ready for a pull sampled two edges later. In
an empty queue a word is therefore ready for a pull sampled three edges after
its last pair reaches the write side. A block that waits for the rest of its
word, or behind four held words, is counted in the fill but not yet ready.

A member writes only whole four-block words. When the fill is above 1,020 just
before a word's first pair would count in it, the word is dropped whole and one
overflow event is counted. No other block is dropped or repeated, except by the
idle edits below and by a group's hunt.

Each member keeps its fill in a window set by ``FILL_SETPOINT`` and
``FILL_WINDOW``. For a member outside every group:

- while fill > setpoint + window, the read side deletes every allowed idle that
  it delivers, at most one per pull, provided that two blocks are still ready
  for a pull sampled at the next edge after this pull has taken its three
  (otherwise the idle passes unedited), and
- while fill < setpoint - window, it inserts one idle block immediately before
  each allowed idle that it delivers, at most one per pull.

When both blocks of a pull are allowed idles, the first of them is deleted.
Both edits count an event (``DELETE_COUNT``, ``INSERT_COUNT``). The edit logic
acts on the fill of four core cycles before at the latest. So a fill that
crosses a threshold in cycle c edits every allowed idle delivered from cycle
c+4 on, for as long as it stays beyond that threshold, with the proviso
above for deletions. An allowed idle
delivered in cycles c+1 to c+3 may or may not be edited.

While the input brings a pair in every cycle, a word is completed at every
second edge and read at the others, which only keeps up with pulls of two
blocks. At full input and pull rates a member therefore stops deleting after
at most eight deletions, and then passes every allowed idle above its window
unedited for as long as both rates stay full.

Each edit moves the member's later overhead blocks by one block in its output.
An output overhead period that contains an edit is therefore one block shorter
or longer than the same period at the input.

A member outside every group starts with its first block after reset and never
hunts.

Group alignment
---------------

A group is the set of members whose ``MEMBER_CTRL.in_group`` is set and whose
``MEMBER_CTRL.group`` names it. Groups 0 to N_GROUPS-1 exist, where
``N_GROUPS`` is read from ``ID``. A member whose group number is N_GROUPS or
more takes no part in alignment and behaves as a member outside every group.
The members of one group leave the block aligned on the overhead multiframe.

Hunt
   Every member of a hunting group discards its stream and keeps its queue
   empty until it receives a multiframe start. From that block on it keeps
   every block, and answers pulls with idle blocks without delivering from its
   queue. When the multiframe start is block 1 of its pair, the member's words
   stay aligned to pairs. Block 0 of that pair fills the first place of the
   first word, is not counted in the fill and is never delivered. The member
   whose multiframe start comes last is the reference. When several are last
   in the same cycle, the lowest member number is the reference. In that tie
   a member whose multiframe start was block 1 of the pair while the
   reference's was block 0 has an offset of -1, which reads 0x7FF. Each
   member's *offset* is the number of blocks it has accepted from its own
   multiframe start on, less the number the reference has accepted, counted
   in the cycle in which the reference accepts its multiframe start.

   If a member that has found its multiframe start has accepted more than
   ``MAX_SKEW`` blocks, and another member of the group then takes three
   cycles or more to accept its multiframe start, every member of the group
   discards its queue and the hunt restarts. A group can therefore lock with
   a lead of up to MAX_SKEW + 5 blocks, which it reaches at two blocks per
   cycle when the reference's multiframe start is block 1 of its pair.

   The leading member's fill runs ahead of the reference's by its lead, and a
   word is dropped above a fill of 1,020 (Member queue). ``MAX_SKEW`` plus the
   group's ``FILL_SETPOINT`` and ``FILL_WINDOW`` must therefore stay below
   1,016 blocks, less the largest amount by which the reference's fill rises
   above its window and less any blocks by which a member is pulled later
   than the reference. Larger values are not supported. Before the first pull
   answered from the queue (Release), the reference's fill can rise up to 11
   blocks above a setpoint of 17 or more at full input rate, and that rise
   counts where it passes the window.

Release
   The group is released once the reference's fill is at least its setpoint
   and the offsets, computed one member per cycle, are loaded. All members
   are released in the same cycle. The first pull answered from the queue is
   the first one sampled at or after the later of two core edges: the fifth
   edge after the one at which the reference's fill first reaches its
   setpoint, and the thirteenth edge after the one at which the reference's
   multiframe start reaches the write side. Each member then delivers from
   its multiframe-start block on, so that the multiframe start is block 0 of
   the first pull answered from the queue. When the members are pulled in the
   same cycles, their multiframe starts leave in the same cycle.

Hold
   The group makes the edits that the reference's fill calls for (as for a
   member outside every group, with the reference's setpoint and window), and
   no member edits on its own. One edit is ordered at a time. An edit is
   ordered only when every member of the group holds an allowed idle in its
   queue that it will deliver before its next overhead block and that has at
   least four blocks ahead of it in the queue once the pull of the cycle is
   answered. The order reaches the members two pulls later, and a pull without
   an edit takes at most two blocks, so the idle is still queued when the order
   arrives. A group therefore inserts only while every member holds at least
   eight blocks, or six in a cycle without a pull. No order is made while a
   member has delivered an overhead block that another member of the group has
   not, nor in the cycle in which a member delivers one, so every member makes
   the edit in the same overhead period. Every member then makes the edit at
   its first allowed idle, and the next edit waits until every member has made
   this one. An order follows the previous one by at least five core cycles,
   and by one more for each cycle in which a member still waits for a pull
   that brings its allowed idle. From one edit to the next a member
   therefore delivers the blocks of about six cycles, three while the edit
   is reported and the next order is made and three while that order reaches
   it, and then the blocks up to its next allowed idle. At 69% pulls with one
   allowed idle in every four blocks, that is about 12 blocks an edit for a
   group of two or three members pulled in the same cycles, or 8.3% of the
   pull rate, away from the ends of the overhead periods. The last six blocks
   or so of each overhead period bring no order: the block next to an
   overhead block is never an allowed idle, the period's last allowed idle is
   reported only while four blocks lie ahead of it once the pull is answered,
   and no order is made in the cycle in which the members deliver the
   overhead block. Where only the read-ahead queue reports (a queue with more
   than nine overhead blocks, or a part more than 63 blocks long, as described
   below), an idle is reported only from seven blocks ahead of the next block
   to be delivered, in the cycle before the order. About the last nine blocks
   of each period then bring no order, and an order also waits while no
   allowed idle lies seven to eleven blocks ahead. Such a group therefore
   follows a difference between its input and pull rates of up to 7% of the
   pull rate while the overhead blocks of its members' streams are at least
   64 blocks apart and no member's queue holds more than nine overhead blocks
   (8.3% over at least 55 of every 64 blocks is 7.1%). With overhead blocks
   at least 20 blocks apart it follows up to 3% at any depth of the queue
   (8.3% over 11 of every 20 blocks is 4.6%, and the margin to 3% allows for
   the read-ahead queue's waits and for the wander of the reference's fill
   below its window). A group is not supported on streams whose overhead
   blocks are less than 20 blocks apart.
   An ordered edit keeps its type until every member has made it, even where the
   reference's fill has moved meanwhile. A grouped member may insert again
   before the same allowed idle. It makes an ordered deletion under the same
   proviso as a member outside every group, so at full input and pull rates a
   deletion can stay unmade past an overhead block. A member that reaches an
   overhead block with the edit not yet made counts a loss event of its own
   (``LOSS_COUNT``) at each such overhead block, and the edit stays ordered.

Check
   Each member counts the blocks it delivers from release on, inserted idles
   included and deleted idles not. When every member has delivered its next
   overhead block, the counts are compared. Any difference is a loss of
   alignment, which counts one ``GROUP_LOSS_COUNT`` event and sends the group
   back to hunt. The idles of a pull answered for an underflow count as
   delivered blocks, so an underflow breaks alignment only where it leaves the
   counts different. Members pulled in different cycles never lose alignment
   for that reason alone, as long as they stay within one overhead period of
   each other in delivered blocks.

A member reports an allowed idle for the Hold rule when either of two sources
shows one. The first is a record of the parts into which the overhead blocks
cut its queue. It knows the last allowed idle of the part that it reads, of the
part that it writes, and of the newest eight parts between them. An older part
between overhead blocks is not known when its turn comes to be read. A part
between overhead blocks keeps its last allowed idle as a distance from its
start of at most 63 blocks, and the start is taken as the block after the first
one of the pull that passes the overhead block before it. A pull that passes
two overhead blocks leaves the next part unknown in the same way, and a pair
that brings two overhead blocks leaves every part between overhead blocks
before it unknown. The second source is the read-ahead queue, which shows
every allowed idle of the current overhead period that lies seven to eleven
blocks ahead of the next block to be delivered, at any depth of the queue. A
member whose queue holds more than nine overhead blocks, or more than 63 blocks
between two of them, can therefore hold an allowed idle further ahead that it
does not report, and the group then orders the edit once the idle comes within
eleven blocks. Neither source ever shows an idle that the member does not hold.

A grouped member's fill window is its setpoint raised by its offset. A write to
``MEMBER_CTRL`` that changes the member's group membership sends the old and
the new group to hunt. ``GROUP_STATUS`` shows the hunt from the second core
edge after the one at which the write takes effect, and the queues of both
groups' members are discarded at the fourth. A member that leaves a group
keeps its queue. A group with no member is empty. A grouped member that is in
reset or disabled holds its group at the start of its hunt, where no member
keeps a block and the found mask stays 0.

Overhead monitor
----------------

Each member's write side counts the blocks from one overhead block to the next
on its input. An overhead block that follows the previous one by a number of
blocks other than ``OH_SPACING``, or a multiframe start that follows the
previous multiframe start by a number of overhead blocks other than
``MF_LENGTH``, counts one ``OH_ERROR_COUNT`` event. A pair with two such blocks
counts one event. The first overhead block and the first multiframe start
after a reset are not judged.

The buffer word carries two parity bits per block and a word sequence number.
A parity or sequence mismatch at the read side counts one ``ERROR_COUNT``
event. The block is delivered as read.

Ring protocol
-------------

A flit is 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - [63:62]
     - kind
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - [61:56]
     - destination
     - node address
   * - [55:50]
     - source
     - node address
   * - [49:48]
     - status
     - in responses: 0 OK, 1 RETRY, 2 ERROR; 0 in requests
   * - [47:32]
     - address
     - register word address, echoed in the response
   * - [31:0]
     - data
     - write data, or read data in a response (0 when the status is not OK, and
       for writes)

The node samples ``ring_in`` at every ring edge. A flit sampled at ring edge t
appears on ``ring_out`` in the cycle that ends with edge t+2, unchanged, unless
it is a request (kind 0 or 1) whose destination equals ``ring_node_id``. Such a
request is taken off the ring, and in its place the node sends:

- an ERROR response if the core is in reset,
- a RETRY response if an access is in flight,
- nothing (``ring_out_valid`` low) otherwise, and the access starts.

The node keeps one access in flight, from the request until its response has
been sent. The response goes out in the first cycle that the node has free,
that is one in which it forwards no flit and sends no RETRY or ERROR response.
Every response carries the requester's address as destination, ``ring_node_id``
as source, and the request's address. The node sends no request of its own,
and forwards responses and reserved flits whatever their destination. A
request for another node is never changed.

An access to a word address that the register map below does not name gets an
ERROR response and changes nothing. A write to a read-only register other
than a counter is answered OK and changes nothing.

An access reaches the core registers over a request and acknowledge crossing.
A write takes effect in the core at one core edge, all 32 bits together, and
its OK response is sent only after it has taken effect. A read returns the
register's value at one core edge.

Registers
---------

All registers are 32 bits wide and belong to the core domain. Bits that are not
listed read 0 and ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x4E58, [15:8] 0x01, [7:0] N_GROUPS
     - as listed
   * - 0x001
     - ``OH_SPACING``
     - RW
     - [15:0] blocks from one overhead block to the next (the reset value is
       a 100G FlexE instance's overhead spacing, see Blocks). The overhead
       monitor alone reads it. A group is supported on streams whose
       overhead blocks are at least 20 blocks apart (Group alignment, Hold).
     - 20461
   * - 0x002
     - ``MF_LENGTH``
     - RW
     - [8:0] overhead blocks per multiframe (the reset value counts all
       eight blocks of each FlexE overhead frame, see Blocks)
     - 256
   * - 0x003
     - ``MAX_SKEW``
     - RW
     - [10:0] largest lead in a hunt, in blocks (supported range under Group
       alignment, Hunt)
     - 900
   * - 0x004
     - ``SCRATCH``
     - RW
     - [31:0] no effect on the datapath
     - 0

Member m (0 to 7) has its registers at 0x100 + 0x10 x m.

.. list-table:: Member registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0
     - ``MEMBER_CTRL``
     - RW
     - [0] enable, [6:4] ingress, [8] in_group, [14:12] group
     - enable 1, ingress m, in_group 0, group 0
   * - 0x1
     - ``FILL_SETPOINT``
     - RW
     - [10:0] setpoint in blocks
     - 64
   * - 0x2
     - ``FILL_WINDOW``
     - RW
     - [9:0] half width of the window in blocks
     - 16
   * - 0x3
     - ``FILL``
     - RO
     - [10:0] fill, [26:16] offset (0 outside a group)
     - 0
   * - 0x4
     - ``UNDERFLOW_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0x5
     - ``OVERFLOW_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0x6
     - ``INSERT_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0x7
     - ``DELETE_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0x8
     - ``ERROR_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0x9
     - ``OH_ERROR_COUNT``
     - counter
     - [15:0]
     - 0
   * - 0xA
     - ``LOSS_COUNT``
     - counter
     - [15:0]
     - 0

Group g (0 to N_GROUPS-1) has its registers at 0x200 + 0x10 x g.

.. list-table:: Group registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0
     - ``GROUP_STATUS``
     - RO
     - [1:0] state (0 empty, 1 hunt, 2 filling, 3 locked), [6:4] reference
       member (the last reference chosen, 0 after reset, while the group is
       empty or hunting), [15:8] members that have found their multiframe
       start
     - 0
   * - 0x1
     - ``GROUP_LOSS_COUNT``
     - counter
     - [15:0]
     - 0

The state is *filling* from the reference's multiframe start to the release,
and *locked* from the release on.

A counter counts events of its member or group and saturates at 0xFFFF. A write
of any value clears it. An event in the same core cycle as a clearing write is
counted after the clear, so the counter then reads 1. No event is ever lost
except at saturation.

Member enable
-------------

Clearing ``MEMBER_CTRL.enable`` stops the member. Its ``tx_valid`` is low from
the moment the write's OK response leaves the ring node, its queue is
discarded, and its clock stops a few cycles later. From 16 core cycles after
that OK response on, the member's clock does not toggle until the bit is set
again. ``scan_en`` and the core reset run the clock of every member, a
disabled one included.

Setting the bit again starts the member as after a core reset: empty queue,
counters kept, hunting if it belongs to a group. Every pull sampled 16 or
more core cycles after that write's OK response has left the ring node is
answered. The member's registers, counters included, keep their values and
stay accessible while it is disabled.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in each domain that it resets. With the clock running, a port
accepts its first transfer at the third edge of its clock after the reset pin
rises: ``rx_valid`` and ``tx_pull`` at the third core edge, ``ring_in`` at the
third ring edge. Transfers sampled before that are ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every register returns to its reset value, every queue empties, every
       group hunts. ``tx_valid`` is low at once and stays low, ``rx_valid`` and
       ``tx_pull`` are ignored. The core clock keeps running. The ring node
       keeps forwarding and answers every access to this node with ERROR, an
       access in flight included.
   * - ``rst_ring_n`` alone
     - The ring node is cleared. ``ring_out_valid`` is low from the first ring
       edge after the pin falls, ``ring_in`` is
       ignored, and an access in flight is dropped without a response. A write
       that has reached the core by then takes effect whole; otherwise it has
       no effect. The core keeps its registers and its traffic.
   * - both (chip reset)
     - Both of the above, and the core clock stops while both pins are low.
       The core clock starts from the source that ``clk_sel`` selects within
       eight cycles of that source after the first pin rises, and the core
       reset is released at the second core edge at which the clock runs with
       ``rst_core_n`` high. A pin held low after the other has risen is a
       reset of its domain alone.

A reset of either domain clears both halves of the ring crossing. The core acts
only on a request that it has seen rise after its own reset ended, and the ring
node raises a request only while the acknowledge is low. So no access is ever
made twice, and none is made after it was answered with ERROR.

Clock selection
---------------

``clk_sel`` is changed only with traffic stopped. The core clock moves to the
selected source within eight cycles of the slower source, with no phase shorter
than half a period of the faster source (444 ps). A switch to PLL B is made
before PLL A is stopped, and PLL A runs again before a switch back to it.
``test_mode`` selects ``clk_scan`` for the core and ring logic.
