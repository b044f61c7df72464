==================================
Lochan-FW interface specification
==================================

Lochan-FW is the SOME/IP service-discovery pinhole firewall of the zonal
gateway. It sees every frame that the switch core admits from its ten zone
ports and its CPU port, and it returns one verdict per frame, in frame order,
on which the switch core forwards or drops the frame. A frame is permitted
when a live pinhole matches it, when it is service discovery (SD) or ARP
traffic, or when the default policy permits it. The block opens pinholes by
reading the SD messages that pass through it. It takes its configuration from
frames of a local EtherType sent by the CPU port, and it returns
acknowledgments, counter values and exceptions on a report stream.

The block runs on ``clk_core`` at 125 MHz. A seconds count arrives from the
time-sync block on ``clk_tb`` at 25 MHz, which has no phase relation to
``clk_core``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Main clock, 125 MHz (8.0 ns).
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. It is asserted asynchronously and released
       through a synchronizer on ``clk_core``.
   * - ``tap_tvalid``
     - in
     - 1
     - clk_core
     - Stream tap (AXI4-Stream).
   * - ``tap_tready``
     - out
     - 1
     - clk_core
     - Low in core reset, during the table clear and whenever the block
       cannot take another frame (see Tap).
   * - ``tap_tdata``
     - in
     - 128
     - clk_core
     - Byte ``i`` of a beat in bits ``[8i+7:8i]``. Byte 0 of the first beat is
       byte 0 of the frame.
   * - ``tap_tkeep``
     - in
     - 16
     - clk_core
     - All ones except on the last beat, where it keeps bytes 0 to n-1 of the
       beat.
   * - ``tap_tlast``
     - in
     - 1
     - clk_core
     - Marks the last beat of a frame.
   * - ``tap_tuser``
     - in
     - 16
     - clk_core
     - Ingress port in ``[15:12]`` (zone ports 0 to 9, CPU port 10) and VLAN
       ID in ``[11:0]``. Read on the first beat of a frame only.
   * - ``verdict_valid``
     - out
     - 1
     - clk_core
     - A verdict is presented.
   * - ``verdict_ready``
     - in
     - 1
     - clk_core
     - The switch core takes the verdict.
   * - ``verdict_permit``
     - out
     - 1
     - clk_core
     - 1 forwards the frame, 0 drops it.
   * - ``verdict_reason``
     - out
     - 3
     - clk_core
     - Reason code (see Classes and verdicts).
   * - ``report_tvalid``
     - out
     - 1
     - clk_core
     - Report stream (AXI4-Stream) to the CPU port.
   * - ``report_tready``
     - in
     - 1
     - clk_core
     - The CPU port takes the word.
   * - ``report_tdata``
     - out
     - 64
     - clk_core
     - Report word.
   * - ``report_tlast``
     - out
     - 1
     - clk_core
     - Marks the last word of a message.
   * - ``clk_tb``
     - in
     - 1
     -
     - Time-base clock, 25 MHz, asynchronous to ``clk_core``.
   * - ``rst_tb_n``
     - in
     - 1
     - async
     - Time-base reset, active low. It is asserted asynchronously and released
       through a synchronizer on ``clk_tb``.
   * - ``tb_seconds``
     - in
     - 16
     - clk_tb
     - Seconds count in reflected binary Gray code.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It is held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. The RTL does not read them because the chains are
       stitched after synthesis.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. They are tied to 0 in the RTL.

All outputs are driven straight from flip-flops, and all inputs go
straight into flip-flops. The two exceptions are ``verdict_ready`` and
``report_tready``. Each of them drives the load enable of its output stage,
which loads a new beat when the receiver takes the current one or when the
stage holds nothing valid. No combinational path runs from an input to an
output. Once an output valid is high, its data stay unchanged until ready is
high at a clock edge.

Tap
===

A frame is the sequence of beats up to and including the beat with
``tap_tlast``. Its length is the number of kept bytes over all its beats.

Each frame uses one lookup slot, whether it is looked up or not, and a slot
comes every fourth cycle. Frames of four beats or more arriving back to back
therefore do not see ``tap_tready`` fall for this reason, while shorter frames
arriving faster are held back until the slot rate is met. ``tap_tready`` also
falls when the verdict queue could not take the frames that could still start,
so that verdict backpressure loses no verdict. It falls as well while a static
add or delete waits for the pinhole controller, or while more than three
configuration answers wait for the report queue, so that no configuration
frame is lost. At most eight answers wait.

Parsing
-------

Offsets count from byte 0 of the frame, and multi-byte fields are big-endian.

* The EtherType is at bytes 12 and 13. When it is 0x8100 the frame carries an
  802.1Q tag, the EtherType proper is at bytes 16 and 17, and the layer-3
  header (L3) starts at byte 18. Otherwise L3 starts at byte 14.
* The VLAN ID is always taken from ``tap_tuser[11:0]`` on the first beat. The
  VLAN field of a tag is not read.

.. list-table:: IPv4 fields
   :header-rows: 1
   :widths: 50 50

   * - Field
     - Bytes
   * - Version and IHL
     - L3+0
   * - Flags and fragment offset
     - L3+6 and L3+7
   * - Protocol
     - L3+9
   * - Source address
     - L3+12 to L3+15
   * - Destination address
     - L3+16 to L3+19
   * - Source port
     - L3+20 and L3+21
   * - Destination port
     - L3+22 and L3+23

Classes and verdicts
--------------------

The class of a frame is set by the first of these rules that applies:

1. A frame with fewer bytes than L3 (14, or 18 with a tag) is TRUNCATED.
2. EtherType 0x88B5 is CONFIG. The frame is decoded as configuration only
   when it arrived on port 10.
3. EtherType 0x0806 is ARP.
4. Any EtherType other than 0x0800 (IPv6 included) is NO_LOOKUP.
5. An IPv4 frame with fewer than L3+24 bytes, which ends before its
   destination port is complete, is TRUNCATED.
6. An IPv4 frame is NO_LOOKUP when its version is not 4, its IHL is not 5,
   it is a fragment (MF set or a fragment offset other than 0), or its
   protocol is neither TCP (6) nor UDP (17).
7. UDP with destination port 30490 is SD.
8. All other frames are looked up. It is HIT when a live pinhole matches its
   key and MISS otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 30

   * - Code
     - Reason
     - ``verdict_permit``
   * - 0
     - HIT
     - 1
   * - 1
     - MISS
     - default policy
   * - 2
     - SD
     - 1
   * - 3
     - ARP
     - 1
   * - 4
     - CONFIG
     - 0
   * - 5
     - NO_LOOKUP
     - default policy
   * - 6
     - TRUNCATED
     - 0
   * - 7
     - not used
     -

The default policy is a configuration bit (deny after reset). A frame takes
the value that the bit has when the frame's key is formed. A SET_POLICY frame
therefore changes the verdict of the frames behind it on the tap and of none
ahead of it.

An SD frame gets the SD verdict whether or not its message is learned.

Verdict order and latency
-------------------------

The block returns exactly one verdict per frame, in the order in which the
frames arrived. Cycle 0 of a frame is the cycle in which its first beat
transfers. When ``verdict_ready`` is high and frames of at least four beats,
whose first four beats transfer in consecutive cycles, arrive no closer than
four cycles apart, ``verdict_valid`` for the frame is high by cycle 12 at the
latest. The latency that the testbench reports for a frame is the index of the
first cycle in which that frame's verdict is valid. The requirement allows 14.

With one lookup slot every four cycles the block sustains 31.25 M lookups/s.

Pinhole key
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[108:97]``
     - VLAN ID
   * - ``[96]``
     - Protocol, 1 for TCP and 0 for UDP
   * - ``[95:48]``
     - Lower endpoint
   * - ``[47:0]``
     - Higher endpoint

An endpoint is the 48-bit value ``{address[31:0], port[15:0]}``. The source
and destination endpoints are compared as unsigned numbers, and the smaller
one goes into ``[95:48]``. A frame and its reply therefore have the same key.
When both endpoints are equal the order does not matter. Static pinholes from
configuration are normalized in the same way.

For example, a UDP flow on VLAN 100 between 192.168.10.5 port 30501 and
192.168.10.20 port 40000 has the key ``109'h0c8_c0a8_0a05_7725_c0a8_0a14_9c40``.

Hash functions
==============

Both tables use one folding function. The input value is zero-extended to a
multiple of the chunk width n and cut into chunks ``c_i = v[n*i+n-1 : n*i]``
for i = 0, 1 and so on. The row index is the XOR of all chunks. In the
rotating variant each chunk is first rotated left within its n bits by
``i mod n`` places, so that bit n-1 wraps to bit 0. In the plain variant no
chunk is rotated.

.. list-table::
   :header-rows: 1
   :widths: 20 35 10 20 15

   * - Way
     - Input
     - n
     - Rotation
     - Chunks
   * - Pinhole way 0
     - key, 109 bits
     - 9
     - none
     - 13
   * - Pinhole way 1
     - key, 109 bits
     - 9
     - ``i mod 9``
     - 13
   * - Offer way 0
     - offer key, 45 bits
     - 8
     - none
     - 6
   * - Offer way 1
     - offer key, 45 bits
     - 8
     - ``i mod 8``
     - 6

The last pinhole chunk holds ``key[108]`` alone. The example key above gives
row 271 in way 0 and row 475 in way 1. The same endpoints over TCP give rows
335 and 347. The offer key of service 0x1234, instance 0x0001, VLAN 100 and
UDP (``45'h0246800020c8``) gives row 44 in way 0 and row 168 in way 1.

Time base
=========

``now`` is a 16-bit count of seconds held in the ``clk_core`` domain. It is 0
after a core reset, and all expiry arithmetic is modulo 2^16.

The block registers ``tb_seconds`` on ``clk_tb``. Beside it, a flag on
``clk_tb`` shows that the time base is running. The flag is 0 while the
time-base domain is in reset and becomes 1 one ``clk_tb`` cycle after the
release. The count bits and the flag each pass a two-flop synchronizer into
``clk_core``. The synchronized count then passes a filter, which accepts a
value only after it has been the same in three consecutive ``clk_core``
cycles, and the accepted value is Gray-decoded. The filter accepts no value
while the synchronized flag is low. A change of ``tb_seconds`` reaches ``now``
within 200 ns.

Reference
---------

The reference is the last filtered count that the block has accepted. There is
no reference after a core reset or while the synchronized flag is low. After
the flag rises, the first value that the filter accepts from samples taken
after the rise becomes the reference, and ``now`` does not move.

While a reference is held, each change of the filtered count is handled as
follows:

* A count equal to the reference plus 1 advances ``now`` by one and becomes
  the reference.
* Any other count is a time step. ``now`` does not move, the new count becomes
  the reference, TIME_STEP is counted and a TIME_STEP report is sent.

Lost time
---------

A prescaler counts ``clk_core`` cycles and ticks once every D cycles, where D
is the divisor register (125,000,000 after reset, one tick per second at
125 MHz). The prescaler restarts whenever ``now`` advances from the count,
whenever a reference is taken and on each time step.

* At the second tick after a restart, time is declared lost. TIME_LOST is
  counted, one TIME_LOST report is sent, and ``now`` advances by one.
* While time is lost, each further tick advances ``now`` by one.
* Lost time ends when the filtered count changes, and that change is then
  handled as described under Reference. It also ends when a new reference is
  taken.

The rule runs in the same way while the flag is low, that is while the time
base is in reset. ``now`` then holds until the second tick after the last
restart, and from then on it advances once per tick. A time-base reset whose new
reference is taken before that second tick does not move ``now`` at all.

Liveness and expiry
===================

A pinhole row is live when it is valid and static, or when it is valid and
``(expiry - now) mod 2^16`` lies in 1 to 32767. An offer row is live under the
same rule, and offers are never static.

* A newly learned row gets ``expiry = now + min(TTL, clamp) + 1``. TTL is the
  24-bit TTL of the SD entry, and clamp is the TTL clamp register (32766 after
  reset). The added second keeps a TTL from being shortened by the part of the
  current second that has already passed. A new row has 1 to 32767 seconds
  left and is live.
* A refresh of a live learned pinhole keeps whichever of the old and the
  candidate expiry gives the larger ``(x - now) mod 2^16``. A refresh therefore
  does not shorten a pinhole.
* Static pinholes are written with expiry 0, which is not read.

Pinhole table
=============

The table has two ways of 512 rows of 128 bits. A key K has one home row in
each way, given by the hash functions.

.. list-table:: Pinhole row
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[108:0]``
     - Key
   * - ``[124:109]``
     - Expiry
   * - ``[125]``
     - Valid
   * - ``[126]``
     - Static
   * - ``[127]``
     - 0

Beside the two ways, the controller holds a stash of ``STASH_DEPTH`` entries
in the same format (4 in this build, 4 to 12 accepted) and the entry in flight
during a kick-out chain. After a core reset is released, all rows of both
tables is written to 0 (512 cycles) while ``tap_tready`` stays low.

Lookup
------

A looked-up frame's key is compared with its two home rows, all stash entries
and the entry in flight. The frame is HIT when a matching copy is live.

Insertion and refresh
---------------------

A learned or static request for key K is executed in these steps:

1. When K is live in a home row or in the stash, the request is a refresh. A
   learned request moves the expiry of a learned entry later as described in
   Liveness and expiry. A static request makes the entry static (static bit 1,
   expiry 0). A learned request that finds a static entry changes nothing.
2. Otherwise, when a home row is not live (invalid, or expired and not
   static), K is written there. Way 0 is taken when both homes qualify.
3. Otherwise both homes are live. When both are static, K goes to the stash
   (step 5). When at least one is not static, K is written over a non-static
   home (way 0 when both qualify), and the entry that was there becomes the
   entry in hand.
4. The entry in hand tries the home that it was not taken from. When that row
   is not live, the entry is written there and the chain ends. When it is live
   and not static, the entry is written there and the row's entry becomes the
   entry in hand. When that row is static, the entry goes back over the home
   that it came from if that row is not static, and the row's entry becomes
   the entry in hand. When both homes of the entry in hand are static, it goes
   to the stash.
5. An entry sent to the stash takes a free stash place, or else a place that
   holds a learned entry that has expired, which is then dropped and counted
   in PH_AGED. When every place holds a live entry, the stash is full and the
   entry is dropped. A live entry dropped at a full stash counts PH_FAIL, and
   a PH_FAIL report gives its key, static bit and expiry. An entry in hand
   that has expired by then is dropped without a report and counted in
   PH_AGED. The dropped entry is K or an entry that K displaced.

Each write that displaces a live entry is one move, the first write of K
included. When 16 moves have been made and an entry is still in hand, that
entry goes to the stash without trying its other home. Only live rows are
displaced, and a static row is never displaced.

A request that ends in step 1 counts PH_REFRESH, whether or not the row
changes. A request whose key is written into a row or the stash counts
PH_INSERT, and a request whose own key is dropped counts PH_FAIL only.

Stash
-----

A learned stash entry that has expired is dropped and counted in PH_AGED. When
the controller has no request to execute, it moves stash entries into home rows
that are not live. An entry whose two homes are both not live returns to way 0.
The order in which stash entries return to the ways is free.

Delete
------

A delete from configuration removes all copies of K, in a row or in the stash,
static or learned. A delete of a key that is not present changes nothing.

A stop-subscribe does not delete a pinhole. The pinhole ages out, so that several
eventgroups of one client that share a pinhole keep it until the longest TTL
ends.

Aging
-----

Both ways are scanned together, one row every four cycles, so that a pass
takes 512 x 4 cycles (16.4 us) when no clear waits. A learned row that is valid
and not live is cleared (written to 0) and counted in PH_AGED. When the
controller writes a row at any edge after the scan read it, the scan result
for that row and any clear still pending for it are dropped. A row that was
written after the scan read it is therefore never cleared by that read, and
an expired row that an insert overwrites first is not counted in PH_AGED. Aging
starts when the table clear has ended.

Because ``now`` only moves in steps of one and each expired row is cleared
within one pass, no expired row becomes live again when ``now`` wraps.

Offer table
===========

The table has two ways of 256 rows of 128 bits. It is keyed by service,
instance, VLAN and protocol, so a server that offers one service over UDP and
over TCP holds two rows.

.. list-table:: Offer key (45 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[44:29]``
     - Service ID
   * - ``[28:13]``
     - Instance ID
   * - ``[12:1]``
     - VLAN ID of the SD frame
   * - ``[0]``
     - Protocol, 1 for TCP and 0 for UDP

.. list-table:: Offer row
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``[44:0]``
     - Offer key
   * - ``[76:45]``
     - Server address
   * - ``[92:77]``
     - Server port
   * - ``[100:93]``
     - Major version
   * - ``[108:101]``
     - 0
   * - ``[124:109]``
     - Expiry
   * - ``[125]``
     - Valid
   * - ``[126]`` and ``[127]``
     - 0

The offer table is a cuckoo table with a bounded kick-out chain and no stash.

* An add overwrites a live row that holds the same offer key in either home,
  with the new endpoint, major version and expiry, even when the new expiry is
  earlier. Way 0 is used when it holds the key live, or when it is not live and
  way 1 does not hold the key live. Way 1 is used next under the same rule.
* When both homes hold live rows of other keys, the offer is written into its
  way 0 home and the row it displaces becomes the entry in hand. The entry in
  hand is written into its home in the other way, and the row found there is
  displaced in turn, so the chain alternates between the ways. It ends when an
  entry in hand is written into a row that was not live.
* The chain makes at most eight moves after the first write. If the eighth move
  still displaces a live row, that displaced offer is dropped, OFFER_FAIL is
  counted and an OFFER_FAIL report is sent with its key and endpoint.
* A delete clears the rows that hold the offer key.
* A lookup finds a live row with the offer key in either home.
* The offer ways are aged like the pinhole ways, one row every four cycles and
  256 x 4 cycles (8.2 us) per pass. Offer aging is not counted.

SD messages
===========

Buffer and queue
----------------

Frames of class SD are written into the SD buffer, 256 rows of 128 bits
(4 KB) used as one circular buffer. Each frame is stored from its byte 0, one
beat to a row. A queue of up to 16 messages records the start row, the number
of rows, the VLAN ID and whether the frame was tagged. A message takes its
place in the queue at the frame's first beat and frees it when the SD engine
has finished the message.

A frame is not learned, and SD_DROP is counted, when any of these holds:

* the queue is full at its first beat,
* the buffer has no free row left before its last beat,
* it is longer than 2,048 bytes (128 rows).

All other SD frames are stored whole and counted in SD_MSG. Messages are
processed in the order in which they arrived, each after its last beat has
been stored, and the entries of a message in their order.

A message holds its queue place until the engine has finished it. From the
later of the cycle after its last beat and the cycle in which the message
ahead of it is finished, and while the parser writes no beat into the buffer,
the engine takes at most the sum of these terms:

.. list-table:: Engine time per message
   :header-rows: 1
   :widths: 80 20

   * - Term
     - Cycles
   * - Each message
     - 23
   * - Each option of the options array
     - 8
   * - Each entry
     - 10
   * - Each option reference of an entry (up to 30 per entry)
     - 1
   * - Each reference from an OfferService to an IPv4 endpoint option, in
       addition
     - 8
   * - Each reference from a SubscribeEventgroup to an IPv4 endpoint option,
       in addition
     - 14
   * - Each cycle in which a request waits for the offer or pinhole
       controller to take it
     - 1

Each cycle in which the parser writes the buffer adds at most one cycle. The
subscribe figure includes the offer lookup, which the offer controller answers
within five cycles of taking it. The waits depend on the other work of the two
controllers. The offer controller takes no request while it completes the
engine's previous one, which can take eight kick-out moves and an OFFER_FAIL
report, or while an aging clear of its own waits. The pinhole controller takes
no learned request while it executes the previous one, a static request or a
stash move, or while a static request waits. For example, a message of 2,048
bytes with 15 endpoint options and 112 subscribe entries, each of which
references all 15 options in both runs, takes at most 51,663 cycles (413 us)
before waits are added.

Message header
--------------

The SOME/IP header starts at P = L3 + 28 (byte 42 untagged, 46 tagged).

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Bytes
     - Size
     - Field
     - Required value
   * - P
     - 4
     - Message ID
     - 0xFFFF8100
   * - P+4
     - 4
     - Length
     - not checked
   * - P+8
     - 4
     - Request ID
     - not checked
   * - P+12
     - 1
     - Protocol version
     - 0x01
   * - P+13
     - 1
     - Interface version
     - 0x01
   * - P+14
     - 1
     - Message type
     - 0x02
   * - P+15
     - 1
     - Return code
     - not checked
   * - P+16
     - 1
     - SD flags
     - not checked
   * - P+17
     - 3
     - Reserved
     - not checked
   * - P+20
     - 4
     - Entries length Le
     - a multiple of 16
   * - P+24
     - Le
     - Entries
     -
   * - P+24+Le
     - 4
     - Options length Lo
     -
   * - P+28+Le
     - Lo
     - Options
     -

A message is malformed when a required value differs, when Le is not a
multiple of 16, or when P+28+Le+Lo exceeds the frame length. The sum is
formed without wrapping, and a frame too short to hold both length fields
fails the test. A malformed message is ignored as a whole and counted once in
SD_MALFORMED.

Options
-------

Each option has a 2-byte length, a 1-byte type and then as many bytes as the
length gives, so it occupies 3 + length bytes. The options array is walked from
its start to its end, and its options are numbered from 0. Only the first 16
can be referenced by entries. An option whose header or body runs past the end
of the array makes the whole message malformed.

An IPv4 endpoint option has type 0x04 and length 9.

.. list-table:: IPv4 endpoint option body
   :header-rows: 1
   :widths: 20 10 70

   * - Byte after the type
     - Size
     - Field
   * - 0
     - 1
     - Reserved
   * - 1
     - 4
     - IPv4 address
   * - 5
     - 1
     - Reserved
   * - 6
     - 1
     - L4 protocol, 0x06 TCP or 0x11 UDP
   * - 7
     - 2
     - Port

Options of other types, endpoint options of other lengths and endpoint options
with other protocols are skipped, and they keep their index.

Entries
-------

.. list-table:: Entry, 16 bytes
   :header-rows: 1
   :widths: 15 10 75

   * - Byte
     - Size
     - Field
   * - 0
     - 1
     - Type
   * - 1
     - 1
     - Index of the first option of run 1
   * - 2
     - 1
     - Index of the first option of run 2
   * - 3
     - 1
     - Number of options in run 1 (high nibble) and run 2 (low nibble)
   * - 4
     - 2
     - Service ID
   * - 6
     - 2
     - Instance ID
   * - 8
     - 1
     - Major version
   * - 9
     - 3
     - TTL
   * - 12
     - 4
     - Minor version (service entries), or reserved, flags and counter, and
       eventgroup ID (eventgroup entries)

A run of n options starting at index i references options i to i+n-1, and a
run with n = 0 references none. An entry whose runs reference an index at or
above the number of options in the message, or at or above 16, is skipped and
counted in SD_MALFORMED. The other entries of the message still take effect.
This check applies to entries of all types.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Type
     - TTL
     - Action
   * - 0x01
     - above 0
     - OfferService. For each referenced IPv4 endpoint option, the offer row
       (service, instance, VLAN, protocol of the option) is added or
       overwritten with the option's address and port, the entry's major
       version and ``expiry = now + min(TTL, clamp) + 1``.
   * - 0x01
     - 0
     - StopOffer. The offer rows of (service, instance, VLAN) for UDP and for
       TCP are deleted.
   * - 0x06
     - above 0
     - SubscribeEventgroup. For each referenced IPv4 endpoint option, which
       gives the client endpoint and protocol p, the offer (service, instance,
       VLAN, p) is looked up. When it is live and the entry's major version
       equals the offer's or is 0xFF, the controller gets a pinhole request
       with the key of VLAN, p, the client endpoint and the offer's server
       endpoint, and the entry's TTL.
   * - 0x06
     - 0
     - StopSubscribeEventgroup. Nothing changes.
   * - other
     -
     - Nothing changes.

Runs are taken in order, run 1 first. The SD engine reads ``now`` when it
processes the entry, for the expiry and for the offer's liveness. A subscribe
that finds no live offer or a different major version changes nothing and is
not counted. A second subscribe for the same key refreshes the pinhole, so the
later expiry wins. A second offer for the same offer key overwrites the first.

A pinhole learned from an SD frame takes effect when the controller writes it.
Frames that reach the lookup before then take the default policy. Pinholes
come only from subscribes, so a TCP client that opens its connection before it
subscribes gets the default policy for those frames. This is a limitation of
the function, not a fault.

Configuration frames
====================

A frame of class CONFIG that arrived on port 10 is decoded. It is decoded once
its first L3+20 bytes are in, or at its last beat when it is shorter, and its
report may leave before its last beat. CONFIG frames from other ports are
denied and otherwise ignored, and they get no report. A frame with EtherType
0x88B5 that is shorter than L3 is TRUNCATED and is not decoded.

The payload starts at L3 (byte 14, or 18 with a tag). Multi-byte operands are
big-endian.

.. list-table:: Payload
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Field
   * - L3+0
     - Opcode
   * - L3+1
     - Sequence number, returned in the report
   * - L3+2 onwards
     - Operands

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 18 40 34

   * - Code
     - Name
     - Operands
     - Effect
   * - 0x01
     - SET_POLICY
     - L3+2 bit 0, 1 for permit
     - Sets the default policy.
   * - 0x02
     - SET_CLAMP
     - L3+2 and L3+3, clamp
     - Sets the TTL clamp. Values above 32766 are taken as 32766.
   * - 0x03
     - SET_PRESCALER
     - L3+2 to L3+5, divisor
     - Sets the prescaler divisor. Values below 2 are taken as 2.
   * - 0x04
     - ADD_STATIC
     - L3+2 and L3+3 VLAN ID (low 12 bits), L3+4 protocol (6 or 17), L3+5
       reserved, L3+6 to L3+9 address A, L3+10 and L3+11 port A, L3+12 to
       L3+15 address B, L3+16 and L3+17 port B
     - Static pinhole request. The block normalizes the key.
   * - 0x05
     - DELETE
     - as ADD_STATIC
     - Deletes the pinhole.
   * - 0x06
     - READ_COUNTER
     - L3+2, counter index 0 to 15
     - Returns a COUNTER report instead of an ACK.
   * - 0x07
     - CLEAR_COUNTERS
     - none
     - Sets all counters to 0.

Every decoded frame gives exactly one report. A valid READ_COUNTER gives a
COUNTER report, and any other frame an ACK with one of these status values,
checked in this order:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 3
     - The frame has fewer than L3+20 bytes, whatever its opcode. Opcode and
       sequence bytes that the frame does not contain are reported as 0.
   * - 1
     - Unknown opcode.
   * - 2
     - Bad operand (a counter index of 16 or more, or a protocol other than 6
       or 17 in ADD_STATIC or DELETE).
   * - 0
     - Accepted.

A frame with a status other than 0 has no effect. CONFIG counts the frames with
status 0, READ_COUNTER included.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 25 10 25 40

   * - Register
     - Bits
     - After core reset
     - Written by
   * - Default policy
     - 1
     - 0 (deny)
     - SET_POLICY
   * - TTL clamp
     - 16
     - 32766
     - SET_CLAMP
   * - Prescaler divisor
     - 32
     - 125,000,000
     - SET_PRESCALER

The default policy applies per frame as described in Classes and verdicts. The
clamp applies from the next expiry that the SD engine computes. The prescaler
loads a new divisor at its next tick or restart, so the interval then running
keeps the old divisor. A static add or delete takes effect when the pinhole
controller executes it, in order with its other requests. Its ACK is sent when
the controller accepts the request, not when it has executed it. No order is
guaranteed between the change and frames that are already on the tap, and
frames whose first beat transfers 100 cycles or more after the ACK leaves see
the change.

Report messages
===============

A report message is one to three 64-bit words, and ``report_tlast`` marks its
last word. The words of a message leave back to back, not interleaved with
another message, and ``report_tvalid`` stays high from the first word of a
message to its last. Messages wait in a report queue of four messages, and up
to three words of earlier messages can wait beyond it in the output stage. An
event message (PH_FAIL, OFFER_FAIL, TIME_STEP or TIME_LOST) that finds the
queue full is dropped whole and counted in REPORT_DROP. The event behind a
dropped message is still counted in its own counter. A configuration answer is
never dropped. It waits, and the tap stops as described under Tap. Every
queued word leaves exactly once and in order, whatever ``report_tready`` does.
When two sources raise messages in the same cycle, their order in the queue is
free. The ACK of a static add always comes before
any PH_FAIL report that the add causes.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Type
     - Words
     - Layout (fields not listed are 0)
   * - 0x01 COUNTER
     - 1
     - ``[63:56]`` 0x01, ``[55:48]`` sequence, ``[39:32]`` index, ``[31:0]``
       value
   * - 0x02 ACK
     - 1
     - ``[63:56]`` 0x02, ``[55:48]`` sequence, ``[47:40]`` opcode,
       ``[39:32]`` status
   * - 0x03 PH_FAIL
     - 3
     - Word 0 ``[63:56]`` 0x03, ``[48]`` static, ``[15:0]`` expiry. Word 1
       ``[44:0]`` key ``[108:64]``. Word 2 key ``[63:0]``.
   * - 0x04 OFFER_FAIL
     - 2
     - Word 0 ``[63:56]`` 0x04, ``[44:0]`` offer key. Word 1 ``[47:16]``
       server address, ``[15:0]`` server port.
   * - 0x05 TIME_STEP
     - 1
     - ``[63:56]`` 0x05, ``[47:32]`` reference before the step, ``[31:16]``
       new count, ``[15:0]`` ``now``
   * - 0x06 TIME_LOST
     - 1
     - ``[63:56]`` 0x06, ``[31:16]`` reference, ``[15:0]`` ``now``

Counts in TIME_STEP and TIME_LOST are binary. TIME_LOST gives ``now`` as it was
before the advance that comes with the declaration. Its reference field is the
last reference taken, which the block keeps while the reference is invalid,
or 0 when none has been taken since the core reset.

Counters
========

Sixteen 32-bit counters wrap at 2^32. A core reset and CLEAR_COUNTERS set them
to 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Index
     - Name
     - Counts
   * - 0
     - PKT
     - Verdicts
   * - 1
     - PERMIT
     - Verdicts with permit 1
   * - 2
     - DENY
     - Verdicts with permit 0
   * - 3
     - HIT
     - Verdicts with reason HIT
   * - 4
     - SD_MSG
     - SD frames stored whole in the buffer
   * - 5
     - SD_DROP
     - SD frames not stored
   * - 6
     - SD_MALFORMED
     - Malformed messages, and entries skipped for bad option runs
   * - 7
     - PH_INSERT
     - New pinholes, learned or static
   * - 8
     - PH_REFRESH
     - Pinhole requests that found their key live
   * - 9
     - PH_FAIL
     - Pinhole entries dropped at a full stash
   * - 10
     - OFFER_FAIL
     - Offers that could not be stored
   * - 11
     - PH_AGED
     - Pinhole rows cleared by aging, and expired stash entries dropped
   * - 12
     - TIME_STEP
     - Time steps
   * - 13
     - TIME_LOST
     - Declarations of lost time
   * - 14
     - CONFIG
     - Configuration frames with status 0
   * - 15
     - REPORT_DROP
     - Event messages dropped at a full queue

The four verdict counters count when a verdict enters the verdict queue, which
can be before it leaves on the verdict port. SD_MSG and SD_DROP count a frame
by the tenth cycle after its last beat. A READ_COUNTER value is the count at one
cycle between the decode of its frame and its report. Whether events in the
cycle of a clear are counted is free, and this includes the CONFIG count of the
CLEAR_COUNTERS frame itself and of a READ_COUNTER frame that reads CONFIG.

Resets
======

No port accepts a transfer while the logic behind it is in reset.
``verdict_ready`` and ``report_tready`` may take any value during a reset.

Core reset alone
----------------

While ``rst_core_n`` is low, all ``clk_core`` registers are reset.
``tap_tready``, ``verdict_valid`` and ``report_tvalid`` are 0.

* Frames in flight lose their verdicts, and queued reports are lost.
* The configuration registers return to their reset values, the counters to
  0, and ``now`` to 0 with no reference. The SD buffer and its queue, the
  stash and the entry in flight are emptied.
* After the release, the block clears all rows of both tables in 512 cycles
  with ``tap_tready`` low. The first transfer that it accepts afterwards is
  taken as the first beat of a frame.
* The time-base domain keeps running. The reference is taken again from the
  first count that the filter accepts after the synchronized flag rises.

The tap carries no start-of-frame marker and the verdict port carries no tag.
The gateway must therefore reset the switch core's tap and verdict logic and
the CPU port's report receiver with ``rst_core_n``, so that both sides restart
at a frame boundary.

Time-base reset alone
---------------------

While ``rst_tb_n`` is low, the ``clk_tb`` register of the count and the flag
are reset.

* The core keeps ``now``, its tables and its traffic. The lost-time rule runs
  while the flag is low.
* After the release, the first count that the filter accepts becomes the new
  reference and advances nothing.

Scan shift
----------

While ``scan_en`` is high, the internal reset of each domain follows its reset
pin through a multiplexer in the reset synchronizer, so that shifting a
pattern through the synchronizer flops never resets the chains. Entering or
leaving shift mode leaves the state undefined, and a core reset must follow.
The time-base domain needs no reset, because its registers reload at every
``clk_tb`` edge. They hold defined values two ``clk_tb`` edges after shift
ends.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Lookup and a controller write of one row
     - A lookup samples both home rows, the stash and the entry in flight at
       one clock edge and finds any live copy that exists at that edge. A
       lookup of a key that is being inserted or deleted at that moment may
       see either state.
   * - Lookup and a kick-out move
     - The moved entry is visible at each lookup edge, in its old row, in
       flight or in its new row.
   * - Refresh, delete and aging clear of one row
     - They are executed in the controller's order. An aging clear never
       erases a row that was written after the scan read it.
   * - Insert or refresh and a stash move of one key
     - The controller executes one at a time, and a key is not live in two
       places.
   * - SD buffer write and read
     - The parser's writes have priority, and the SD engine reads in the other
       cycles. They do not meet on one row, because the engine reads only
       messages that are stored whole and the parser writes only free rows.
   * - Configuration during traffic
     - The default policy applies per frame from the frame behind the
       SET_POLICY frame. Clamp and divisor apply from their next use. Static
       pinholes apply from the cycle in which the controller writes them.
   * - Two subscribes for one key
     - The second refreshes the pinhole, and the later expiry wins.
   * - Two offers for one offer key
     - The later overwrites the earlier.
   * - Verdict backpressure
     - The verdict queue holds all frames in flight, and ``tap_tready``
       falls before it can overflow.
   * - Report backpressure
     - The report queue absorbs four messages behind the words already in the
       output stage. Further event messages are dropped whole and counted in
       REPORT_DROP. A configuration answer is never dropped. It waits, and the
       tap stops as described under Tap.
   * - Counter events and a counter read or clear
     - Free within the cycle of the read or clear, as stated under Counters.
