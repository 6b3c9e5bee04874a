Fulvetta-FPE interface
======================

Fulvetta-FPE takes parsed-packet descriptors from the parser of two 100GbE
ports, pairs the two directions of each IPv4 flow, and sends one 256-bit
merged record out when the flow ends. This note specifies what is seen at the
ports and registers. Everything a testbench needs to predict the outputs is
here, including the outcome wherever two requests can meet on one flow,
location or resource.

Ports
-----

All signals are sampled and driven on the rising edge of their clock.

================== === ===== ============ =====================================================
Port               Dir Width Clock        Meaning
================== === ===== ============ =====================================================
``clk``            in  1     --           Core clock, 1.0 GHz
``rst_n``          in  1     async        Core reset, active low
``desc_valid``     in  1     ``clk``      Descriptor offered
``desc_ready``     out 1     ``clk``      Descriptor accepted in this cycle if offered
``desc_data``      in  192   ``clk``      Descriptor (see Descriptor)
``rec_valid``      out 1     ``clk``      Merged record offered
``rec_ready``      in  1     ``clk``      Merged record taken in this cycle if offered
``rec_data``       out 256   ``clk``      Merged record (see Merged record)
``ring_clk``       in  1     --           Register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in  1     async        Ring reset, active low
``ring_in_valid``  in  1     ``ring_clk`` Ring word valid
``ring_in_data``   in  16    ``ring_clk`` Ring word
``ring_out_valid`` out 1     ``ring_clk`` Ring word valid, to the next node
``ring_out_data``  out 16    ``ring_clk`` Ring word, to the next node
``ring_id``        in  6     static       Node number on the ring, strapped by the chip
``scan_en``        in  1     static       Scan shift enable, low in functional mode
``scan_in``        in  12    ``clk``      Scan chain inputs
``scan_out``       out 12    ``clk``      Scan chain outputs, low in the RTL
================== === ===== ============ =====================================================

Both links use the usual valid/ready rule: a transfer happens on a rising edge
where valid and ready are both high. The sender keeps valid and data stable
until the transfer. ``desc_ready`` and ``rec_valid`` come straight from flops,
and ``rec_data`` is driven from flops. While ``rec_valid`` is low and no
record waits in the block, ``rec_data`` keeps the value that it takes at the
first rising edge after the last transfer, or at the end of a core reset, so
an idle link does not toggle.

Descriptor
----------

======= ========= ==============================================================
Bits    Field     Meaning
======= ========= ==============================================================
31:0    src_addr  IPv4 source address
63:32   dst_addr  IPv4 destination address
79:64   src_port  Source port
95:80   dst_port  Destination port
103:96  protocol  IP protocol number
119:104 length    Packet length in bytes
167:120 timestamp Arrival time in ticks of the parser's clock, 48 bits, wraps
175:168 flags     TCP flags: bit 0 FIN, bit 1 SYN, bit 2 RST, bits 3 to 7 as TCP
191:176 reserved  Ignored
======= ========= ==============================================================

FIN and RST count only when ``protocol`` is 6 (TCP). Other flags are not used.

Descriptor rate
~~~~~~~~~~~~~~~

``desc_ready`` is high in at most every second cycle, so the block accepts at
most one descriptor every two cycles (500 M descriptors/s at 1.0 GHz). With
``rec_ready`` held high it accepts one descriptor in every second cycle,
whatever the flows do. It is low while the core is in reset, while the flow
table is being cleared after reset, while the core fetches its registers from
the ring after reset, and while the record queue could not take every record
that the descriptors in flight might produce (see Back-pressure).

Flow identity
-------------

A flow is the set of descriptors with the same protocol and the same pair of
endpoints, in either direction. An endpoint is the 48-bit number
``{addr, port}``. The endpoint with the smaller number is the low endpoint. If
``{src_addr, src_port}`` is less than or equal to ``{dst_addr, dst_port}`` the
descriptor's canonical direction is 0, otherwise 1.

The 104-bit flow key is laid out as follows.

======= ===========================
Bits    Field
======= ===========================
31:0    low endpoint address
63:32   high endpoint address
79:64   low endpoint port
95:80   high endpoint port
103:96  protocol
======= ===========================

The forward direction of a flow is the canonical direction of its first
descriptor. Every descriptor of the flow in that direction is a forward
packet, every other one a reverse packet.

Hash indexes
~~~~~~~~~~~~

The table has two ways of 256 locations. A flow may live at index ``h0`` of
way 0, at index ``h1`` of way 1, or in the stash. Both indexes are the low
eight bits of a reflected CRC over the key's 13 bytes, byte ``k`` being key
bits ``8k+7:8k``, in the order ``k = 0`` to ``12``, without a final inversion::

    crc = seed
    for each byte b:
        crc = crc ^ b
        repeat 8 times:
            crc = (crc >> 1) ^ (poly if crc & 1 else 0)
    index = crc & 0xff

``h0`` uses the CRC-32 polynomial 0xEDB88320 with the seed in SEED0, ``h1``
uses the CRC-32C polynomial 0x82F63B78 with the seed in SEED1.

Flow records
------------

The block keeps, for each live flow, a forward and a reverse direction record,
and flow state. All timestamp differences are taken modulo 2^48 and read as
signed 48-bit numbers. A negative difference counts as zero. This keeps a
reverse packet that carries a slightly older stamp from the other port from
turning into a huge lag.

Direction record fields:

================ ====== ===================================================
Field            Width  Update by a packet of this direction
================ ====== ===================================================
packets          32     incremented, wraps
bytes            40     ``length`` added, wraps
first_ts         48     stamp of the direction's first packet
last_ts          48     stamp of the direction's latest packet in arrival order
max_turn_lag     48     maximum of the turn lags of this direction
turns            32     incremented on a turn, wraps
================ ====== ===================================================

A packet is a turn when the flow's previous packet, in acceptance order, went
the other way. Its turn lag is its stamp minus the other direction's
``last_ts``, as a signed difference clamped at zero. The first reverse packet
of a flow is therefore always a turn.

Flow state holds the forward direction, whether the reverse direction has been
seen, the direction of the latest packet, one FIN-or-RST bit per direction,
and the sweeper epoch of the latest packet.

Flow end
--------

A flow ends in one of three ways, given by the merged record's reason code.

====== ============ ==========================================================
Code   Reason       When
====== ============ ==========================================================
0      close        a packet leaves both directions with FIN or RST seen; that
                    packet is the flow's last
1      idle         the sweeper finds the flow idle (see Ageing)
2      evict        a new flow needs the location and the stash is full (see
                    Table placement)
====== ============ ==========================================================

A descriptor accepted after the one that closed, aged or evicted its flow
starts a new flow with the same key. Every accepted descriptor is counted in
exactly one merged record, and the descriptors of one record are a run of the
flow's descriptors that is unbroken in acceptance order.

Merged record
-------------

======== ============= =========================================================
Bits     Field         Value
======== ============= =========================================================
103:0    key           flow key
104      first_dir     canonical direction of the forward packets
105      reverse_seen  1 if the flow has a reverse packet
107:106  reason        see Flow end
115:108  byte_ratio    ``L(forward bytes) - L(reverse bytes)``, signed
123:116  packet_ratio  ``L(forward packets) - L(reverse packets)``, signed
139:124  fwd_packets   forward packets, saturated at 65535
155:140  rev_packets   reverse packets, saturated at 65535
171:156  turn_count    turns of both directions, saturated at 65535
199:172  response_lag  reverse ``first_ts`` minus forward ``first_ts``
227:200  max_turn_lag  larger of the two directions' maximum turn lags
255:228  duration      stamp of the flow's last packet minus forward ``first_ts``
======== ============= =========================================================

``L(x)`` is the bit length of ``x`` (0 for 0, 1 for 1, 2 for 2 and 3, and so
on), so the ratios are base-2 logarithms rounded down to whole steps. The
reverse values are 0 when the reverse direction was not seen, and so is
``response_lag``. The three 28-bit lag and duration fields are signed
differences clamped at zero and saturated at 2^28 - 1.

Record order and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted here from the cycle after a descriptor's transfer, which is
its cycle 0. A descriptor's update is written to its flow's records, or its
flow handed to join, in its cycle 6 (the limit is cycle 9). A flow ends in the
cycle in which it is handed to join, and at most one flow ends in a cycle:

* a descriptor that closes its flow, or that takes the way 0 location of a
  flow and evicts it, ends that flow in its own write cycle;
* the sweeper ends an idle flow at the visit of its location;
* the insert engine ends a carried flow that it evicts.

Records leave on the ``rec_`` link in the order that their flows ended. While
no record waits in the block and ``rec_ready`` is high, a record is offered on
``rec_valid`` exactly three cycles after its flow ended, so the record of a
flow that a descriptor closes is offered in that descriptor's cycle 9 (at the
limit, cycle 12). A record that waits behind another has no fixed latency and
keeps its place in the order.

A flow ends no later than cycle 4 of the first descriptor of its key that it
does not hold, two cycles before that descriptor's own write. That descriptor
starts a newer flow of the key, which cannot end before the write, so the
records of one key leave in the order of their descriptors. This holds for a
flow that the insert engine evicts too. The engine stops matching the carried
flow when it decides to evict it, but a descriptor accepted two cycles after
one that the flow holds is still counted in the flow, and the engine hands the
flow to join once the last of these has been written. A descriptor of the key
accepted after a longer gap starts the newer flow, and the evicted record
leaves first.

Back-pressure
~~~~~~~~~~~~~

The block holds up to 64 records in its queue and a few more in flops.
``desc_ready`` is low in the cycle after any cycle in which 48 or more records
wait in the queue memory, which keeps its other 16 places for the records
already in flight. No record is ever dropped, and ``rec_ready`` may stay low for
any time. The sweeper reserves space before it ends a flow, and waits while it
cannot.

Table placement
---------------

A new flow goes to a free one of its two locations, way 0 first. With both
full, it goes to way 0's location and the flow there moves to the insert
engine's carry, if the engine is idle. A stash return does not make the engine
busy. The engine moves the carried flow to its other location, displacing the
flow there, up to eight times. With the engine busy, the new flow goes to the
stash. With the engine busy and the stash full, the new flow takes way 0's
location and the flow there is evicted (reason 2).

An engine that has made eight moves, or that cannot write its target way for
eight frames (16 cycles), parks the carried flow in the stash, or evicts it
when the stash is full. Descriptors' writes to that way go first. Writes to
the other way do not hold the engine. None of this changes what a record
holds: a flow keeps its records wherever it lives, and a packet of a flow that
is being moved is counted in that flow.

Ageing
~~~~~~

The sweeper takes one step every 256 cycles. Step ``k`` visits index
``k mod 256`` in both ways and stash slot ``k mod STASH_DEPTH``. A 10-bit epoch
counts steps. The epoch advances as each step starts, before its visits. Each
packet stores the current epoch in its flow. A visited flow is idle when
CONTROL.age_enable is set and ``(epoch - stored epoch) mod 1024`` is greater
than TIMEOUT.

A visited stash flow that is not idle moves to a free one of its table
locations, way 0 first. It is never placed by displacement, parked or
evicted. It keeps its stash slot, and its place in STASH_LEVEL, until it is
written to the table, and it stays in the stash if both locations are full,
the write waits eight frames or a new flow takes the engine.

A visit skips a location that a descriptor in its cycle 5 writes, or whose
index in that way is a hash index of a descriptor in its cycle 3, and a stash
slot that a descriptor in its cycles 3 to 5 matches or is placed in, and the
location is judged at its next visit. A visit waits while
descriptors write its way, and skips the way once they have written it every
second cycle for 32 cycles. A step that cannot hand a flow to join, or a stash
flow to the insert engine, before the next step starts is retried at the next
step, and the index does not advance. While ageing stays enabled, a flow idle
for more than ``(TIMEOUT + 1) * 256`` cycles is exported at the first visit of
its location that is not skipped, if that visit falls less than 1024 steps
after its last packet. At a later visit, as after ageing was disabled, the
wrapped difference decides, and a flow can wait one more round (256 steps).

Register ring
-------------

The ring runs on ``ring_clk``. Each node passes every word from ``ring_in`` to
``ring_out`` one ``ring_clk`` cycle later. A frame is three words on
consecutive cycles with valid high: a header, then data bits 15:0, then data
bits 31:16. Valid is low for at least one cycle between frames.

Header:

======== =======================================================
Bits     Field
======== =======================================================
7:0      register address
13:8     node number
15:14    operation: 0 write, 1 read, 2 response, 3 reserved
======== =======================================================

A write or read frame whose node number equals ``ring_id`` is answered in
place: the node sends on the same three words with the operation set to 2 and
the data set to the register's value after the operation. Writes to read-only
or unused addresses are ignored, and unused addresses read 0. Every other frame
passes unchanged.

Registers
~~~~~~~~~

========= ============== ====== ============ =======================================================
Address   Name           Access Reset        Meaning
========= ============== ====== ============ =======================================================
0x00      ID             RO     --           ``0x4650_0100`` plus ``ring_id``
0x01      CONTROL        RW     0x0000_0001  bit 0 age_enable; other bits read 0
0x02      SEED0          RW     0xFFFF_FFFF  CRC-32 seed for way 0, used from the next core reset
0x03      SEED1          RW     0xFFFF_FFFF  CRC-32C seed for way 1, used from the next core reset
0x04      TIMEOUT        RW     0x0000_0020  bits 7:0 idle timeout in sweeper epochs; other bits read 0
0x10      DESC_COUNT     RO     0            descriptors accepted
0x11      RECORD_COUNT   RO     0            merged records sent on the ``rec_`` link
0x12      FLOW_COUNT     RO     0            flows created
0x13      CLOSE_COUNT    RO     0            flows ended by FIN or RST
0x14      IDLE_COUNT     RO     0            flows ended by the sweeper
0x15      EVICT_COUNT    RO     0            flows evicted
0x16      DISPLACE_COUNT RO     0            flows moved by the insert engine from one table location to another
0x17      PARK_COUNT     RO     0            carried flows parked in the stash after waiting eight frames (16 cycles)
0x18      RETRY_COUNT    RO     0            sweeper steps retried because join had no space or the insert engine could not take a stash flow
0x19      STASH_LEVEL    RO     0            flows in the stash
========= ============== ====== ============ =======================================================

The nine counters live in the core and are 32 bits wide, and STASH_LEVEL is
the stash occupancy at the time of the copy. They wrap, and a core
reset clears them. The ring holds a copy of them that is refreshed over the
crossing at least once every microsecond while both clocks run and neither
side is in reset, so a read returns a value at most that old.

CONTROL and TIMEOUT reach the core within one microsecond of the frame's last
word, and the core uses each value from then on. Writes closer together than
that may reach the core only as the later value. SEED0 and SEED1 reach the core
only at the end of a core reset, since a new seed on a live table would strand
every flow.

Resets
------

Both resets may be asserted at any time and act synchronously inside the
block. Both clocks run while either reset is asserted. ``ring_clk`` may stop
at other times: the core keeps its traffic, a core reset's fetch waits for it,
and the counter copies are refreshed again once it runs.

============== =========================== ===================================================
Reset          Minimum low time            Effect alone
============== =========================== ===================================================
``rst_n``      8 ``clk`` cycles            Every flow, queued record and counter is dropped.
                                           ``desc_ready`` and ``rec_valid`` go low within 3
                                           cycles and stay low until the table is clear. After
                                           release the core clears the table (256 cycles) and
                                           fetches CONTROL, TIMEOUT, SEED0 and SEED1 from the
                                           ring, then raises ``desc_ready``. The ring keeps its
                                           registers and keeps passing frames.
``ring_rst_n`` 4 ``ring_clk`` cycles       The ring registers return to their reset values and
                                           the counter copies to 0 until the next refresh.
                                           ``ring_out_valid`` goes low within 3 ``ring_clk``
                                           cycles. A frame in passage is lost. The core
                                           keeps its copies of CONTROL, TIMEOUT and the
                                           seeds, and its traffic, so after a ring reset
                                           alone the ring shows defaults that the core does
                                           not use until they are written again or the core
                                           is reset.
============== =========================== ===================================================

The descriptor link accepts nothing until ``desc_ready`` rises, which the
fetch holds off while the ring is in reset. After ``ring_rst_n`` rises the node
needs two ``ring_clk`` cycles, in which words are dropped, then waits for a
cycle with ``ring_in_valid`` low before it reads a header. Words that arrive
between those two points are passed on unchanged. A frame that starts in the
third cycle after release, or later after a gap, is answered.

After a core reset each counter copy keeps a value of its own counter from
before the reset until its first refresh, at most a microsecond after
``desc_ready`` rises. When both resets are asserted together and ``rst_n``
rises first, the fetch may complete before the ring reset has acted, and the
core then keeps the values from before the ring reset. A fetch that starts
while the ring is in reset waits for it and takes the reset values. The fetch
takes CONTROL, TIMEOUT, SEED0 and SEED1 in one ``ring_clk`` cycle, so all four
come from before a ring reset or all from after it.

Where requests meet
-------------------

Each case below has one outcome that the testbench can check.

* Two descriptors of one flow in flight: processed in acceptance order. Each
  record equals the one that serial processing gives.
* A descriptor two or more cycles behind the one that creates its flow, puts
  it in the stash or moves another flow into the carry: counted in that same
  flow. No flow is ever inserted twice.
* A descriptor of a flow that the insert engine is carrying, displacing,
  parking or evicting, or that the sweeper is returning from the stash:
  counted in that flow, before its record leaves if the flow is evicted. While
  the engine evicts a flow, a descriptor of its key counts in it or starts a
  newer flow as Record order and latency states.
* A descriptor behind the one that closes its flow: starts a new flow.
* A sweeper visit to a location that a descriptor in flight writes or may
  write: the location is skipped (see Ageing). A descriptor accepted after the sweeper has
  ended its flow starts a new flow.
* A new flow that displaces while the insert engine returns a stash flow: the
  displacement goes ahead, and the stash flow stays in the stash.
* A flow end while the queue is full: the record waits inside the block; see
  Back-pressure.
* A ring write during traffic: takes effect in the core within a microsecond;
  a flow visited before then is judged by the old TIMEOUT.
* Seeds written during traffic: take effect only at the next core reset.
* A read and a write of one register in two frames: answered in ring order.

Scan
----

With ``scan_en`` high every clock gate is open and the memories are disabled.
The 12 chains shift on ``clk`` and ``ring_clk``, which the tester runs at
100 MHz in phase, the two arriving at the block's clock pins within 40 ps
of each other. The chains and their lengths are given in the integration
notes. In the RTL ``scan_out`` is low.

``scan_en`` must be low in functional operation. While it is high every
memory is disabled and every register of the block is undefined, the ring's
included. Both resets must then be pulsed for their minimum times, as at
power-up, before the ring is used or descriptors are offered.
