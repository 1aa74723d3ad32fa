Carbon-TXE interface
====================

Carbon-TXE faces four neighbours. The queue scheduler sends descriptor records
and takes back announce credits. The coherent link controller takes line reads,
returns fills under credits and sends snoop invalidates. Four MACs take one
frame stream each, and the register ring passes through the engine. Everything
here is seen at the top-level pins of ``carbon_txe``. The partition buses
inside the engine are described in the Carbon-TXE specification, section
Partition buses.

Unless a row says otherwise, a valid/ready pair transfers in every cycle in
which both are high at the rising edge of its clock. A valid without a ready
transfers in every cycle in which it is high. Every input is registered in its
first cycle, and every output comes from a flop. The one exception is
``lnk_rd_ready``, which advances the link read queue in its own cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 5 6 11 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz core clock from the link PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low (section Resets)
   * - ``port_clk0`` .. ``port_clk3``
     - in
     - 1
     -
     - 781.25 MHz port clocks, one per MAC, asynchronous to every other clock
   * - ``port_rst_n0`` .. ``port_rst_n3``
     - in
     - 1
     - async
     - Port resets, active low, one per port clock
   * - ``ring_clk``
     - in
     - 1
     -
     - 200 MHz register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``dsc_valid``
     - in
     - 1
     - core
     - Descriptor record valid
   * - ``dsc_ready``
     - out
     - 1
     - core
     - Record accepted when high. Low only in core reset and in the version-table sweep after it
   * - ``dsc_data``
     - in
     - 128
     - core
     - Descriptor record (section Descriptor records)
   * - ``dsc_credit``
     - out
     - 4
     - core
     - Bit N pulses for one cycle per announce credit returned to port N
   * - ``lnk_rd_valid``
     - out
     - 1
     - core
     - Line read valid
   * - ``lnk_rd_ready``
     - in
     - 1
     - core
     - Line read taken by the link
   * - ``lnk_rd_addr``
     - out
     - 46
     - core
     - Line address, bits 5:0 always 0
   * - ``lnk_rd_tag``
     - out
     - 10
     - core
     - Read tag {port, slot}
   * - ``lnk_fill_valid``
     - in
     - 1
     - core
     - Fill valid, no ready (fill credits)
   * - ``lnk_fill_tag``
     - in
     - 10
     - core
     - Tag of the read that the fill answers
   * - ``lnk_fill_data``
     - in
     - 512
     - core
     - Line data, byte k in bits 8k+7:8k
   * - ``lnk_fill_credit``
     - out
     - 1
     - core
     - One pulse per fill credit returned to the link
   * - ``lnk_snp_valid``
     - in
     - 1
     - core
     - Snoop invalidate valid
   * - ``lnk_snp_ready``
     - out
     - 1
     - core
     - Snoop accepted when high
   * - ``lnk_snp_addr``
     - in
     - 46
     - core
     - Snooped address, bits 5:0 ignored
   * - ``lnk_snp_ack``
     - out
     - 1
     - core
     - One pulse per accepted snoop, in acceptance order
   * - ``macN_valid``
     - out
     - 1
     - port_clkN
     - Beat valid, high every cycle from ``sop`` to ``eop``
   * - ``macN_data``
     - out
     - 128
     - port_clkN
     - Beat data, byte 0 of the beat in bits 7:0
   * - ``macN_sop``
     - out
     - 1
     - port_clkN
     - First beat of a frame
   * - ``macN_eop``
     - out
     - 1
     - port_clkN
     - Last beat of a frame
   * - ``macN_empty``
     - out
     - 4
     - port_clkN
     - Unused bytes of the ``eop`` beat, 0 on every other beat
   * - ``macN_err``
     - out
     - 1
     - port_clkN
     - Frame cut short, only together with ``eop``
   * - ``rng_in_valid``
     - in
     - 1
     - ring
     - Ring word valid
   * - ``rng_in_data``
     - in
     - 32
     - ring
     - Ring word (section Register ring)
   * - ``rng_out_valid``
     - out
     - 1
     - ring
     - Ring word valid, two ring cycles after the input word
   * - ``rng_out_data``
     - out
     - 32
     - ring
     - Ring word, forwarded or answered
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 21
     - per chain
     - Scan chain inputs (Carbon-TXE integration notes, section Scan)
   * - ``scan_out``
     - out
     - 21
     - per chain
     - Scan chain outputs

MAC ports are named ``mac0_`` to ``mac3_`` with N the port number. Port N is
served by partition ``u_portN``.

Descriptor records
------------------

The scheduler sends three kinds of record on ``dsc_data``. An announce
describes one frame in one transmit buffer and lets the engine prefetch its
lines. A commit or an abort decides the oldest undecided announce of its port.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - 2'b01 announce, 2'b10 commit, 2'b11 abort, 2'b00 ignored (no effect, no credit)
   * - 125:124
     - port
     - Port 0 to 3
   * - 123:112
     - bytes_m1
     - Announce only. Frame length in bytes minus 1, so 1 to 4,096 bytes
   * - 111:46
     - reserved
     - Ignored
   * - 45:0
     - address
     - Announce only. Buffer address, bits 5:0 ignored

A frame of B bytes occupies ceil(B/64) consecutive 64-byte lines starting at the
line of the buffer address and wrapping from the top of the 46-bit address
space to address 0, so a frame has at most 64 lines. Its first byte is byte 0
of that line. Commit and abort records carry only kind and port, and the
other bits are ignored.

The scheduler holds 16 announce credits per port after a core reset and
spends one per announce. It must not announce to a port without a credit.
Commits and aborts need no credit and are always accepted. Decisions of one
port must arrive in that port's announce order, each after its own announce.
Records of different ports may interleave freely.

The credit of an announce comes back on ``dsc_credit[N]`` as soon as the
announce has been split into the line table, not when its frame is sent
(Carbon-TXE design review, finding R1). Lines in flight are therefore limited
by the line table alone (128 per port), even for 64-byte frames. Each port keeps
one decision for every descriptor not yet retired, up to 144, so
``dsc_ready`` never falls because of traffic. An announce dropped by a port
reset also returns its credit, unless it is withheld (section Port reset).

A frame is sent on its port's MAC only after its commit has been accepted. Its
bytes are sent in order and whole, and frames of one port leave in announce
order. An aborted frame never appears on the MAC.

Link reads
----------

Each line of an announce becomes one link read, issued as soon as the line is
split, before its frame is decided. A line made stale by a snoop is read again
under the same tag (a recall). The link cannot tell the two apart.

* ``lnk_rd_valid`` rises with ``lnk_rd_addr`` and ``lnk_rd_tag`` and holds all
  three unchanged until the cycle in which ``lnk_rd_ready`` is high.
* One read can leave per cycle. Up to four reads wait in the engine's queue.
* The tag is {port[1:0], slot[7:0]}. A tag is never reused while its read has
  no fill. Two reads of one address can be outstanding under different tags.
* ``lnk_rd_ready`` may be held low for any time. The engine then stops issuing
  new lines and recalls, and everything else goes on.

Fills and credits
-----------------

The link answers every read with exactly one fill. It holds 8 fill credits after
a core reset, spends one per fill and regains one for every cycle in which
``lnk_fill_credit`` is high. It must not send a fill without a credit.

* A fill may come in any cycle, back to back, and in any order among the
  outstanding reads.
* The earliest legal fill for a read is in the cycle after the read's
  handshake.
* ``lnk_fill_tag`` must be the tag of an outstanding read.
* ``lnk_fill_credit`` is high in the cycle after a fill is written into the
  payload buffer, which is the second cycle after the fill's cycle unless the
  fill had to wait. It is high in at most one cycle per fill and carries one
  credit per cycle, so when two fills are written in one cycle the second
  credit comes in the next cycle without a credit of its own.

A fill is written into the payload buffer in the cycle after it is on the pins,
unless a send has the first claim on its bank or an older fill of its bank is
still held. A send has the first claim when its line's fill came in the last
five cycles, when it follows such a send of its port within three cycles, or
when it has lost the bank to a fill before and is still waiting. Waiting fills
are held, at most the 8 that the credits allow. In each cycle the oldest held
fill whose bank is free is written, and the fill on the pins is written beside
it when no held fill is left on its bank, so fills of different banks and their
credits can come out of arrival order. The line's send does not wait for a
held fill unless the fill is still held when the send is requested, four
cycles after the fill at the earliest. A fill that gives its bank to a send
costs no write cycle, but while the link fills in every cycle its credit comes
back only after the link's next pause. The link therefore slows down only
while one payload bank has more fills and sends waiting than it can serve, or
once more than five fills have given their bank to a send since it last
paused.

Snoops and acknowledges
-----------------------

A snoop invalidate tells the engine that the line at ``lnk_snp_addr`` has been
written. The engine bumps the version of the matching version-table entry and
marks every prefetched copy of the line stale in every port. Stale lines that
have not yet been bound to a frame are read again.

* ``lnk_snp_ready`` comes from a flop. It is low in core reset and in the
  version-table sweep after it, and it falls when three snoops wait in the
  engine's four-entry queue.
* The engine accepts one snoop per cycle. A snoop waits only in a cycle in
  which an issue, recall or release takes the snoop's bank after the snoop has
  taken it in four cycles of its wait.
* ``lnk_snp_ack`` pulses once for every accepted snoop, whether or not the line
  is held, in acceptance order. It comes 8 cycles after the acceptance cycle
  when the snoop does not wait, and later by the cycles it waits.

The link must order reads and snoops to one line as the home agent does. A read
whose handshake is in a later cycle than the acceptance of a snoop must be
served with data that contain the write behind that snoop. A read whose
handshake is in or before the cycle of the snoop's acceptance may return the old
or the new data, because the engine marks that read's line stale in either case.

The acknowledge is the point after which the snoop is in force. From the cycle
in which ``lnk_snp_ack`` pulses, no frame is bound with a line whose data
predate the snoop's write. A frame bound before that cycle is sent with the
data it holds (section Requests that meet, and the Carbon-TXE specification,
section Frame binding).

MAC streams
-----------

Each port drives one 128-bit stream with no ready. A frame is a run of beats
with ``macN_valid`` high in every cycle from the ``sop`` beat to the ``eop``
beat. A frame of one beat has ``sop`` and ``eop`` on the same beat. Valid is low
between frames, and the next frame may start in the cycle after an ``eop``.

* Beat k of a frame carries frame bytes 16k to 16k+15, byte 16k in bits 7:0.
* ``macN_empty`` is 16 minus the valid bytes of the ``eop`` beat, so 0 for a
  full beat, and 0 on an ``eop`` beat with ``err``. It is 0 on every other
  beat.
* ``macN_sop``, ``macN_eop``, ``macN_err`` and ``macN_empty`` are 0 while
  ``macN_valid`` is low. ``macN_data`` is undefined then and in the unused bytes
  of the ``eop`` beat.
* ``macN_err`` is high only on an ``eop`` beat, and only when the frame has been
  cut short. The MAC must then discard the frame. Two events cut a frame: the
  port FIFO runs dry inside the frame (an underrun), or a core reset arrives
  while the frame is open. The ``eop`` beat with ``err`` carries no frame data.
  The rest of an underrun frame is discarded inside the engine.

Every frame is bound before its first beat (Carbon-TXE specification, section
Frame binding), so a snoop or a late fill never opens a gap inside a frame.
The MAC needs no buffering beyond its own.

Register ring
-------------

Ring words pass through the engine on ``rng_in`` and ``rng_out``. Every word
with ``rng_in_valid`` high in ring cycle R leaves on ``rng_out`` in cycle R+2.
``rng_out_data`` keeps its last value while ``rng_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 31:26
     - node
     - Target node. This engine is node 1
   * - 25
     - write
     - 1 write, 0 read
   * - 24
     - done
     - Set by the node that executed the word
   * - 23:16
     - register
     - Register address
   * - 15:0
     - data
     - Write data, or read data on the way back

A word with node 1 and done 0 is executed. A read replaces the data field with
the register value. A write updates a writable register and leaves the data
field unchanged. Both set done. Every other word is forwarded unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 56

   * - Address
     - Register
     - Access
     - Contents
   * - 0x00
     - ID
     - R
     - 16'h7E01
   * - 0x01
     - SCRATCH
     - RW
     - 16 bits. Cleared by a ring reset only
   * - 0x02
     - CONTROL
     - W
     - Writing bit 0 as 1 clears all counters. Reads 0
   * - 0x10
     - FETCH_COUNT
     - R
     - Link reads of new lines
   * - 0x11
     - RECALL_COUNT
     - R
     - Link reads of recalled lines
   * - 0x12
     - SNOOP_HIT_COUNT
     - R
     - Snoops that bumped a version
   * - 0x13
     - SHARE_COUNT
     - R
     - Line issues that made a version-table way shared
   * - 0x14 .. 0x17
     - FRAME_COUNT0 .. 3
     - R
     - Frames of port 0 to 3 whose last line has been written to the port FIFO
   * - 0x18 .. 0x1B
     - ABORT_COUNT0 .. 3
     - R
     - Descriptors of port 0 to 3 retired by an abort or a port-reset flush.
       A frame still in the line table when a port-reset flush starts counts
       in ABORT_COUNTn

Unknown registers read 0, and writes to read-only or unknown registers have no
effect. Counters are 16 bits wide and wrap. They count in ``core_clk`` and are
cleared by a core reset and by CONTROL. A write to CONTROL clears them within
four core cycles of the ring cycle that executes it. The ring reads a copy that
a repeating handshake refreshes, so a read can miss events of the last ten ring
cycles. A counter reads 0 while the ring sees the core in reset. FETCH_COUNT
counts a read when it enters the link read queue and RECALL_COUNT when the
issue unit accepts the recall, so they can run up to six reads ahead of the
handshakes on ``lnk_rd_``.

A ring reset clears the node's pin and output registers and SCRATCH from the
third ring edge after the fall. Counters, their ring copy and the core side are
not affected. A word inside the node when the reset arrives may still be
executed and leave, or be lost, but is never changed. A CONTROL write executed
before the reset clears the counters once, and a ring reset never clears
them. Words presented in the first two ring cycles after ``ring_rst_n`` rises
are dropped as well, because the node's synchronized reset is still low. The first word taken is the one presented in
the third ring cycle, or in the fourth when the release meets the synchronizer
in its setup window.

Resets
------

Each reset pin is asynchronous and active low. Inside the engine it is
asserted and released through a two-flop synchronizer in every clock that must
react to it. Minimum lengths and the internal sequence of each reset are in the
Carbon-TXE specification, section Resets. At the pins the rules are as follows.

Core reset
~~~~~~~~~~

``core_rst_n`` resets the whole core clock domain of the NIC, so the link
controller and the scheduler must be reset with it (Carbon-TXE design review,
finding R6). No fill, snoop, record or credit from before the reset may reach
the engine after it. After the reset the link holds 8 fill credits again and the
scheduler 16 announce credits per port.

* From the third ``core_clk`` edge after ``core_rst_n`` falls, or the fourth
  when the fall meets the synchronizer in its setup window, ``dsc_ready``,
  ``dsc_credit``, ``lnk_rd_valid``, ``lnk_fill_credit``, ``lnk_snp_ready`` and
  ``lnk_snp_ack`` are low. Reads, snoops and acknowledges that were open, and
  anything taken at the first two edges, are forgotten.
* ``dsc_ready`` and ``lnk_snp_ready`` rise at the 131st ``core_clk`` edge after
  ``core_rst_n`` rises, or the 132nd when the release meets the synchronizer in
  its setup window. A record or snoop presented in the first cycle with ready
  high is accepted.
* A MAC frame open at the third ``port_clkN`` edge after the fall (the fourth
  in the synchronizer's setup window) is closed at that edge with a beat that
  has ``eop`` and ``err`` set. Nothing else of it is sent. Beats of the first
  two port cycles go out as usual. The ports keep
  their clocks and stay idle until new frames are committed.
* The register ring keeps forwarding. Counters read 0 until the core is out of
  reset, and SCRATCH keeps its value.

Port reset
~~~~~~~~~~

``port_rst_nN`` resets port N alone. The other ports keep line rate
throughout (Carbon-TXE design review, finding R7).

* From the third ``port_clkN`` edge after ``port_rst_nN`` falls, or the fourth
  when the fall meets the synchronizer in its setup window, every ``macN_``
  output is 0. A frame open at that time is cut without ``eop``. The
  MAC of that port is expected to be reset with it.
* The engine flushes the port. Every line and descriptor that the port holds,
  and every announce that it receives while the flush runs, is treated as
  aborted. The credit of each dropped announce is returned.
* The flush ends in the first cycle in which the release of the reset has been
  seen in ``core_clk`` (two core cycles after ``port_rst_nN`` rises) and the
  port holds no line and no queued announce. The port resumes with the first
  announce that arrives after that cycle. The MAC never sees a frame without
  ``sop``.

The decisions of descriptors that were dropped undecided still arrive from the
scheduler, and they must not be paired with new descriptors. The port keeps a
discard count for this (Carbon-TXE design review, case C3). The count goes up by
one for each descriptor that the flush drops undecided and for each announce
that arrives during the flush. While the count is above zero, each commit or
abort for the port is discarded and takes one off the count. A decision arriving
with the count at zero decides the oldest undecided descriptor as usual. The
count is 10 bits wide and survives port resets. A core reset clears it.

Credits of announces dropped while the count is 768 or more are withheld, so
the scheduler runs out of credits before the count can overflow. Withheld
credits are returned one per cycle once the count has fallen below 768.
Whether the credit of the announce that takes the count to 768 is withheld
depends on the cycle in which the announce is dropped, and a testbench must
accept both.

For a testbench, a frame that has not completely left the MAC when the reset
asserts is lost, a frame announced during the flush is dropped, and a frame
announced after the flush ends is sent when committed. The end of the flush
cannot be seen at the pins, so a frame announced shortly after the release may
go either way. On a port that holds no line and no queued announce when
``port_rst_nN`` rises, an announce accepted from the second core edge after the
rise is kept when no announce to the port was accepted in the two core cycles
before it.

Ring reset
~~~~~~~~~~

``ring_rst_n`` resets the register ring node alone (section Register ring). The
core and the ports are not affected, and counters keep counting.

Resets together
~~~~~~~~~~~~~~~

Resets may be asserted and released in any order and overlap in any way, each
for at least its own minimum length. Their effects add up. There is no
required order between the raw reset pins.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one line, one
version-table entry or one unit, or says that the order is free. A snoop is
said to be compared at a line when its version broadcast reaches the port's
line table. That happens 7 cycles after its acceptance when it does not wait,
one cycle before its acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Snoop and the issue of a new line to one entry
     - The version-table bank serializes them. In a cycle in which both ask,
       the snoop goes first unless the snoop has already taken the line's bank
       in four cycles of the issue's wait. If the snoop's write comes first, the issue records the new
       version and the line is not stale (the link then owes new data by the
       read rule above). If the issue comes first, the snoop marks the line
       stale. Either order is correct, and neither is promised.
   * - Snoop and the fill of one line
     - Order free. The stale mark does not depend on the fill. A line marked
       stale before its fill waits for the fill and is then recalled, so that
       the old read lands before the slot's tag is used again.
   * - Snoop and the binding check of a frame
     - A snoop compared before the binding point makes the frame wait for the
       line's recall. A snoop compared in or after the binding point does not
       affect the frame. Since the acknowledge follows the compare by one cycle,
       every snoop acknowledged by the binding point is in the frame's data.
   * - Snoop and a recall of one line
     - Serialized in the bank. A snoop written before the recall's bank access
       is in the recalled version, and the refetched data must contain it. A
       snoop written after it marks the line stale again, and the line is
       recalled once more after the refill lands.
   * - Snoop and the release of one entry
     - Order free. A released line is no longer in the line table, so a later
       broadcast finds nothing. A snoop to an entry whose count has reached 0
       changes no version and is still acknowledged.
   * - Snoop after a frame's binding point
     - The frame is sent with the data it holds, which stay in the payload
       buffer until each line is released. The snoop is acknowledged as usual
       and counted as a hit if the entry is still referenced. Lines of the same
       address in later frames or other ports are marked stale.
   * - Two snoops to one line, back to back
     - Both bump the version (the bank forwards its last write), both are
       broadcast and both are acknowledged, in order.
   * - Abort and the fill of one line
     - Order free. An aborted line leaves the table when it is the oldest line
       and its issue result is back. A filled line frees its slot at once. An unfilled line leaves its
       slot draining, and the slot is freed by the late fill.
   * - Abort and a recall of one line
     - An aborted line already in recall waits for the recall's result, then
       leaves, and the refill frees its slot when it lands. No new recall
       starts in a port while the oldest descriptor in its line table is
       aborted, from four core cycles after that is first the case.
   * - Two ports, or two descriptors, on one line address
     - Each line has its own slot, tag, read and fill. Both reference one
       version-table way, whose count covers both. A snoop marks both stale.
       Their fills may come in any order.
   * - Lines of different addresses in one full set
     - When both ways of a set are referenced by other addresses, the new line
       joins the shared way, or way 0 becomes shared if neither is. A snoop to
       any address of the set then bumps the shared way, and marks stale only
       the lines of the snooped address. No issue ever waits for a way.
   * - Lines of different addresses with one set and tag
     - They share one version-table way. A snoop to either bumps the way and
       marks stale only the lines of its own address. The others take the
       way's new version and are not read again.
   * - Fill and send on one payload bank
     - The fill takes the bank unless the send is fresh (its line's fill came
       in the last five cycles, or it follows such a send of its port within
       three cycles) or has lost the bank to a fill before. The send then takes
       it and the fill waits in the engine, to be written beside a later fill,
       and its own line is not delayed. A send waits for another line's fill
       once at most, and a frame on the MAC is never cut by fills.
   * - Sends of two ports on one payload bank
     - Fresh sends go first, the one due earlier first and the lower port on a
       tie. A fresh head line is due six cycles after its fill's notice and
       the frame's second line two cycles after the line it follows. Sends
       that lost the bank to a fill come next, then the fill, then other
       sends, each class round robin, one send per bank and cycle. A head
       line and its second line meet the fill-to-MAC bound when their bank
       has up to six fresh reads in six cycles. Four ports' head fills on one
       bank in four cycles in a row, with their second lines there too, make
       one line a cycle late and miss the bound (open).
   * - Fill and a send of the same slot
     - A send waits until every held fill of its slot is written, including
       the fill of an earlier line that used the slot.
   * - Recall and new lines at the issue
     - Recalls go first and new lines of the four ports are taken round robin.
       A request that the snoop has kept from its bank for four cycles goes
       ahead of both, and one on a bank that the snoop has taken in each of
       the last three cycles goes after both. A port's lines issue in order.
   * - Decision in the cycle a port reset is first seen
     - The decision belongs to the oldest undecided descriptor, which is
       dropped with the others, so it is not counted again.
   * - Core reset and an open MAC frame
     - Closed by an ``eop`` beat with ``err`` in the next port cycle.
