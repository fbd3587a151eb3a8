Dodoma-L2S Interface
====================

The slice ``l2s_slice`` takes requests from the crossbar on its west edge and
serves them from its 16 ways, fetching and writing back lines through one memory
channel on its east edge. A configuration master sets the ways of each of eight
instances through an AXI4-Lite slave. This document gives everything that you can
see at these ports and registers, and it is the reference for the testbench.

How the slice is built and why its sizes are what they are is described in the
Dodoma-L2S Specification.

Ports
-----

The ports are synchronous to the rising edge of ``clk``, except the resets and the
AXI4-Lite ports, which use ``clk_axil``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Description"
   :widths: 20 6 7 67

   "clk", "in", "1", "Main clock, 1.2 GHz (833.3 ps)"
   "clk_phase", "in", "1", "High in the clk cycle that ends at a rising edge of the chip's 600 MHz clock (see Clocks)"
   "rst_n", "in", "1", "Main domain reset, active low, asynchronous"
   "rst_axil_n", "in", "1", "AXI4-Lite domain reset, active low, asynchronous"
   "scan_en", "in", "1", "1 in scan shift only, 0 in functional operation"
   "scan_in", "in", "91", "Scan chain inputs (parameter SCAN_CHAINS). Ports 0 to 63 lead straight into the partitions' chains, 64 to 90 into the slice's own"
   "scan_out", "out", "91", "Scan chain outputs. Ports 64 to 90 are 0 in the RTL until the slice's chains are stitched"

Crossbar
~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Description"
   :widths: 20 6 7 67

   "xbar_req_valid", "in", "1", "Request valid"
   "xbar_req_ready", "out", "1", "The slice accepts a request at this edge"
   "xbar_req_header", "in", "64", "Request header (see Requests)"
   "xbar_req_wdata", "in", "512", "Write data, byte k on bits [8k+7:8k]"
   "xbar_req_wstrb", "in", "64", "Byte enables, bit k for byte k"
   "xbar_rsp_valid", "out", "1", "Response beat valid"
   "xbar_rsp_ready", "in", "1", "The crossbar takes the beat at this edge"
   "xbar_rsp_id", "out", "12", "Request ID of the beat"
   "xbar_rsp_data", "out", "512", "Read data, byte k on bits [8k+7:8k], zero for an acknowledge"
   "xbar_rsp_last", "out", "1", "Last beat of the request"
   "xbar_rsp_error", "out", "1", "The beat carries an error (see Errors)"
   "xbar_sts_valid", "out", "1", "Status record valid, one cycle, no back-pressure"
   "xbar_sts_id", "out", "12", "Request ID"
   "xbar_sts_hit", "out", "1", "1 for a hit"
   "xbar_sts_way", "out", "4", "Way hit or allocated (bank x 4 + way in bank)"

Memory channel
~~~~~~~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Description"
   :widths: 20 6 7 67

   "mem_rd_valid", "out", "1", "One line read, one cycle, uses one read credit"
   "mem_rd_addr", "out", "33", "Line address PA[39:7]"
   "mem_rd_id", "out", "7", "Read ID, 0 to IFT_ENTRIES - 1 (IFT_ENTRIES is 64)"
   "mem_rd_credit", "in", "1", "A one-cycle pulse returns one read credit"
   "mem_fill_valid", "in", "1", "One fill beat, uses one fill credit"
   "mem_fill_id", "in", "7", "ID of the read that the beat answers"
   "mem_fill_beat", "in", "1", "Sector of the beat"
   "mem_fill_data", "in", "512", "Sector data"
   "mem_fill_poison", "in", "1", "The beat holds known-bad data"
   "mem_fill_credit", "out", "1", "A one-cycle pulse gives the channel one fill credit"
   "mem_wb_valid", "out", "1", "One writeback beat, uses one writeback credit"
   "mem_wb_addr", "out", "33", "Line address PA[39:7]"
   "mem_wb_beat", "out", "1", "Sector of the beat"
   "mem_wb_data", "out", "512", "Sector data"
   "mem_wb_poison", "out", "1", "The sector held an uncorrectable error"
   "mem_wb_credit", "in", "1", "A one-cycle pulse returns one writeback credit"
   "mem_link_up", "out", "1", "Low while the main domain is in reset or initializing"

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``clk_axil``, with a 12-bit byte address, 32-bit data
and no protection signals.

.. csv-table::
   :header: "Channel", "Ports"
   :widths: 20 80

   "Write address", "axil_awvalid (in), axil_awready (out), axil_awaddr[11:0] (in)"
   "Write data", "axil_wvalid (in), axil_wready (out), axil_wdata[31:0] (in), axil_wstrb[3:0] (in)"
   "Write response", "axil_bvalid (out), axil_bready (in), axil_bresp[1:0] (out)"
   "Read address", "axil_arvalid (in), axil_arready (out), axil_araddr[11:0] (in)"
   "Read data", "axil_rvalid (out), axil_rready (in), axil_rdata[31:0] (out), axil_rresp[1:0] (out)"

The data, ID, address and header bits are registered at the pin, and the data,
ID and address outputs come straight from a flop. These ports pass gates inside
the block, within their port's budget:

* ``xbar_req_valid``, and the opcode, PA[6] and byte enables of a request, on
  their way into the flop of ``xbar_req_ready`` (see Flow control and
  throughput).
* ``xbar_rsp_ready``, which has no pin register.
* ``mem_rd_credit``, ``mem_fill_valid`` and ``mem_wb_credit``, which are gated
  by ``mem_link_up`` before their flop.
* The ready, valid, credit and link outputs, after their flop, through the reset
  gate (see Resets), and ``xbar_rsp_last`` and ``xbar_rsp_error``, which are
  gated by ``xbar_rsp_valid``.

Requests
--------

A request is accepted at a rising edge of ``clk`` at which ``xbar_req_valid`` and
``xbar_req_ready`` are both high. This edge is called edge n below. The crossbar
holds the request unchanged until it is accepted, as usual for a valid and ready
handshake. ``xbar_req_ready`` comes from a flop, so it never depends on
``xbar_req_valid`` in the same cycle. The flop is loaded at each edge from the
slice's state and from the request accepted at that edge, which lets a request
accepted at edge n close acceptance at edge n+1.

.. list-table:: Request header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - Opcode
   * - [4:2]
     - Instance, 0 to 7
   * - [16:5]
     - Request ID
   * - [50:17]
     - PA[39:6], the address of the sector
   * - [63:51]
     - Reserved, ignored

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 16 76

   * - Code
     - Request
     - Effect
   * - 0
     - Read sector
     - Returns the 64-byte sector at PA[39:6]
   * - 1
     - Read line
     - Returns both sectors of the line PA[39:7], sector 0 first. PA[6] is ignored
   * - 2
     - Write sector
     - Writes the bytes of ``xbar_req_wdata`` whose ``xbar_req_wstrb`` bit is set
       into the sector at PA[39:6]
   * - 3
     - Reserved
     - Ignores the tags, so a tag error stays for the next lookup of the set.
       Changes no cache state and returns one beat with an error

Write data and byte enables are ignored for opcodes other than 2. A write with
every byte enable set is a full write. Any other write is partial, including one
with no byte enable set, which changes no byte but is otherwise handled as a write
(it can allocate the line and mark the sector dirty).

A request ID must not be reused until the last response beat of the request that
used it has been taken.

Address fields
~~~~~~~~~~~~~~

The sector is PA[6], the tag is PA[39:11] and the line address is PA[39:7]. The set
comes from PA[12:7], with the top two bits remapped by the requester's set group
register (SET_GROUP_i, fields ``mask`` and ``base``)::

   set = { (PA[12:11] & ~mask) | (base & mask), PA[10:7] }

With ``mask`` = 2'b11, an instance uses only the 16 sets of group ``base``. Because
the tag keeps PA[12:11], lines stay distinct after a remap.

Status records
--------------

Every accepted request gives exactly one status record, unless a main reset
intervenes, and the records leave in acceptance order. ``xbar_sts_valid`` is high
for one cycle and the crossbar must take the record.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Outcome
     - ``xbar_sts_hit``
     - ``xbar_sts_way``
   * - Hit (see Cache behaviour)
     - 1
     - The way hit
   * - Miss that allocates a way
     - 0
     - The allocated way
   * - Request to a line whose fill is in flight
     - 0
     - The way of that line
   * - Miss of an instance with an empty fill mask
     - 0
     - 0
   * - Opcode 3
     - 0
     - 0

Responses
---------

A response beat is taken at a rising edge of ``clk`` at which ``xbar_rsp_valid``
and ``xbar_rsp_ready`` are both high. The slice holds the beat until it is taken,
and ``xbar_rsp_ready`` may stay low for any time.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - Request
     - Beats
     - Data
     - ``xbar_rsp_last``
   * - Read sector
     - 1
     - The sector
     - 1
   * - Read line
     - 2
     - Sector 0, then sector 1
     - 1 on the second beat
   * - Write sector
     - 1
     - Zero (acknowledge)
     - 1
   * - Read that misses with an empty fill mask
     - 1, or 2 for a line
     - Zero
     - 1 on the last beat
   * - Write that misses with an empty fill mask
     - 1
     - Zero, the write is dropped
     - 1
   * - Opcode 3
     - 1
     - Zero
     - 1

Beats of different requests can leave in any order, so the crossbar matches them
by ``xbar_rsp_id``. The two beats of a line read leave in order, but beats of other
requests can come between them. A write is acknowledged once its data has a place
in the slice, which for a miss is before the line arrives from memory. The error
flag is described under Errors.

Latency
~~~~~~~

For a lookup that is not retried (see Retries), the crossbar sees:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Edge
     - Limit
   * - Status record captured
     - n+6
     - n+7
   * - First beat of a read hit captured
     - n+8
     - n+12
   * - Second beat of a line read hit captured
     - n+9
     -
   * - Write acknowledge, opcode 3 beat, first beat for an empty fill mask
     - n+8
     -

The beat times hold while ``xbar_rsp_ready`` stays high and no older beats wait in
the slice. Every beat passes a register stage in the west strip, which keeps the
wires from the banks short (see the Dodoma-L2S Specification, Response path), so a
read hit's first beat follows its status record by two clocks. The data of a read
miss returns after its fill, at a time set by the memory channel.

The slice can hold a request's lookup back for a cycle (see Flow control and
throughput), which delays its status record and its beats by one clock, so the
record is then captured at n+7. It holds a request that is not retried at most
once, unless an internal queue is about to overflow, as the Dodoma-L2S
Specification describes under Acceptance gaps and holds.

A retry delays more requests than the retried one. Status records leave in
acceptance order, and the slice asks for the acceptance gaps that make up for a
retry only when the retried lookup reaches its verdict, four edges after it was
accepted. Every request accepted in the five edges after a retried request that
was not held is therefore late as well, whether or not it was issued before the
retry. When a read hit is retried once for a corrected tag error and a request is
accepted at every edge, the retried request and each of these five requests
report their status at their own n+11, and later requests report at n+6 again.
The first beats of these six reads are captured at their own n+13, two clocks
after the status as for every hit, and those of later reads at n+8.

The requirement allows no exception to the limit of 7 clocks for the status or to
the limit of 12 clocks for the first beat of a hit. The latency of retried
requests, of the requests delayed behind them, and of requests held by an internal
queue that is about to overflow is therefore an open item, to be settled with the
customer.

Flow control and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``xbar_req_ready`` is low while the main domain is in reset or initializing, while
fewer than two request slots are free, or while fewer than two response beats can
be reserved. The slice accepts a request every clock while nothing stalls.

The slice takes the lookup slots that it needs for itself (a tag write, a data
move, a repartition lookup, or a request issued again after a retry) without
delaying accepted requests. Each such slot shows at the pins as an edge at which
``xbar_req_ready`` is low. The slice also holds a lookup back for a cycle for the
second beat of a line read and for a read that would meet an earlier write in its
sector group. To keep these holds from adding up, ``xbar_req_ready`` is also low
for one edge in these cases:

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Case
     - No request accepted at
   * - A line read is accepted at edge n
     - n+1
   * - A request accepted at edge n reads sector g, and a write of sector g (of
       any address) was accepted at edge n-2
     - n+1
   * - As above, and a write of a sector that the request reads was also
       accepted at edge n-1
     - n+1 and n+2
   * - A partial write of sector g is accepted at edge n, and a write of sector g
       was accepted at edge n-1
     - n+1
   * - The slice held its lookups back in cycle c while a request accepted at edge
       c-1 or earlier was waiting
     - c+2
   * - The slice needs a slot for itself in cycle c
     - c+2 or later, one edge for each slot

A read sector or a partial write reads its own sector, a line read reads both, and
a full write or opcode 3 reads none. The slice decides the first four cases from
the request at the pins and the two requests before it, so that ``xbar_req_ready``
is already low at the edge after the acceptance. The last two cases depend on
state inside the slice and cannot be predicted at the pins. All of these show only
as a lower rate of ``xbar_req_ready``, and no request is lost.

Note that the fifth case also follows a hold that one of the first four cases has
already matched. A read of sector g accepted at edge n, two edges after a write of
sector g, waits in cycle n+1, so edge n+3 is closed as well as edge n+1, and the
hold costs two slots.

With every response taken at once and the channel answering at full rate, these
streams are sustained:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Stream
     - Rate
   * - Read sector hits, writes to dirty sectors
     - One request a clock (64 bytes a clock)
   * - Read line hits
     - One request every two clocks (64 bytes a clock)
   * - Writes to clean sectors
     - One lookup and one tag write slot each
   * - Full writes of sector g to dirty sectors, each followed by a read hit of
       the other sector and a read hit of sector g
     - Three requests every four clocks
   * - As above, with three more read hits of the other sector after each group
     - Six requests every eight clocks
   * - Misses that allocate in two or more banks
     - At most one line every two clocks (64 bytes a clock of fill, and of
       writeback when every victim is dirty in both sectors)
   * - Misses whose fill ways all lie in one bank, every victim dirty in both
       sectors
     - At most one line every 2.5 clocks for reads of both sectors, and one
       every 3 clocks when every read is of the same sector
   * - Read hits mixed with read misses to new lines
     - Below one lookup a clock less one per tag write, because the replays of
       the misses take room in the response buffer

A miss with a dirty victim uses the data arrays of its bank five times, and a
bank serves four accesses every two clocks, which sets the limit for misses in one
bank. The requirement asks for one lookup a clock, less one for each tag write,
and 64 bytes a clock in each direction, without these conditions. The streams
that mix writes with reads of the same sector, the hits mixed with misses and the
misses in one bank fall short of it, which is an open item. The rates that the
testbench measures are given in the Dodoma-L2S Specification under Throughput
and Buffers.

Cache behaviour
---------------

Each request names one of eight instances, and each instance has its own hit mask,
fill mask and set group. A way entry holds a tag, the instance that owns the line,
and a valid and a dirty bit for each sector.

Hits
~~~~

A request hits when a way of its set is in the requester's hit mask and holds a
valid line with the same tag and the same instance, covering the requested sectors,
without an uncorrectable tag error and without a fill in flight. Instances never
hit each other's lines, even at the same address.

Misses
~~~~~~

A miss of an instance with a non-empty fill mask allocates a way and fetches the
whole line, and both sectors become valid. A write that misses is acknowledged at
once and merged into the line when it arrives (write-allocate). A request to a line
that is already being fetched joins that fetch, so one line is read from memory
only once for an instance at a time. A write joins only a fetch on which no read
waits, as described under Ordering.

A miss of an instance whose fill mask is empty allocates nothing. A read gets its
beats with zero data and an error, and a write is dropped and acknowledged with an
error.

Victim choice
~~~~~~~~~~~~~

A miss picks its way among the requester's fill ways, leaving out any way that an
older miss has reserved or whose fill is still in flight:

#. an invalid way (both sectors invalid), the lowest-numbered one first,
#. otherwise the way with the largest age, the lowest-numbered one on a tie.

When every fill way is reserved or waiting for its fill, the request retries until
one is free. Dirty sectors of the victim are written back. Clean sectors are dropped.

Ages
~~~~

Each way of each set has a 4-bit age, 0 after reset. When a request of instance i
hits or allocates way w in one of i's fill ways, every other way of i's fill mask in
that set whose age is at most w's previous age ages by one (saturating at 15), and
w's age becomes 0. A hit in a way outside i's fill mask changes no age. Because fill
masks of different instances never overlap, every instance replaces lines by its
own age state only. The ways that one instance allocates depend on another
instance's traffic only through the time at which its own fills complete.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Same instance, same line
     - They take effect in acceptance order. A read returns the data of every
       write to its bytes accepted before it and of none accepted after it. This
       holds through hits, misses, joined fetches, retries and evictions.
   * - Same instance, different lines
     - Independent. Their responses can leave in any order.
   * - Different instances, same address
     - Each instance has its own copy, with no coherence between them. An instance
       sees another's writes only through memory, after the other's copy has been
       written back and its own copy has left the cache. The order is not defined.
   * - A write and a later read of the same line
     - The read sees the write, whether or not the acknowledge has left.
   * - A read that waits on a fetch and a later write of the same line
     - The write is retried until the fetch has ended, and it then hits. The read
       returns the data from before the write.
   * - Status records
     - Always in acceptance order.
   * - Response beats of different requests
     - Any order.
   * - A policy register write and requests
     - Requests accepted after the write response use the new value. Requests
       accepted before it can use either value.
   * - An AXI4-Lite read and write pending together
     - The order is free. Read back a written value only after its write response.
   * - Line reads on ``mem_rd`` and accepted requests
     - Any order.
   * - Line reads on ``mem_rd``
     - In the order of the misses that allocated them.
   * - A read on ``mem_rd`` and an earlier writeback of the same line in the same
       set
     - The slice sends the read only after the writeback beats have been sent, and
       the channel must return data that includes them. Between instances whose set
       groups place the line in different sets, the order is free.
   * - Fill beats
     - The two beats of a read ID in either order, interleaved with other IDs.
   * - Writeback beats
     - Sector 0 first when both sectors of a line are dirty, not necessarily back
       to back. Lines in the order in which they were chosen as victims or
       flushed.

Memory channel
--------------

Link and credits
~~~~~~~~~~~~~~~~

``mem_link_up`` is low while the main domain is in reset and until the slice has
initialized its tags. While it is low, the slice sends nothing on ``mem_rd``,
``mem_wb`` and ``mem_fill_credit`` and ignores ``mem_fill_valid``,
``mem_rd_credit`` and ``mem_wb_credit``. The channel must drop its outstanding fills
and forget all credits whenever it sees ``mem_link_up`` low.

When ``mem_link_up`` rises, the slice holds no read and no writeback credits, and
the channel holds no fill credits. The slice then gives ``FILL_CREDITS`` = 12 fill
credits, one pulse a cycle, and one more each time a fill beat moves from its fill
store into a bank. The channel therefore never holds more than 12 fill credits.
The channel gives read and writeback credits by pulses, and it may hold up to 64
of each kind outstanding at the slice.

Reads and fills
~~~~~~~~~~~~~~~

``mem_rd_valid`` is high for one cycle for each line read. The ID names the
in-flight entry and is not used again until both fill beats for it have arrived.
The channel answers each read with two fill beats carrying the same ID, one for each
sector. A beat with ``mem_fill_poison`` set is stored so that every read of it
returns an error (see Errors).

Writebacks
~~~~~~~~~~

Only dirty sectors are written back. Each beat is a self-contained write of the
sector {``mem_wb_addr``, ``mem_wb_beat``}, so a line sends one or two beats.
``mem_wb_poison`` marks a sector that held an uncorrectable error.

Registers
---------

The register map uses 32-bit registers at 12-bit byte addresses. Address bits [1:0]
are ignored, registers are written whole, and ``axil_wstrb`` is ignored. Write
address and write data can arrive in either order. The slave serves one access at a
time and answers OKAY (2'b00) or SLVERR (2'b10). Bits not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C325301
     -
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] tag initialization done, [1] memory link up, [2] walk busy
   * - 0x010 + 0x10 x i
     - HIT_MASK_i
     - RW
     - 0xFFFF for i = 0, else 0
     - [15:0] ways that instance i may hit
   * - 0x014 + 0x10 x i
     - FILL_MASK_i
     - RW
     - 0xFFFF for i = 0, else 0
     - [15:0] ways that instance i may fill
   * - 0x018 + 0x10 x i
     - SET_GROUP_i
     - RW
     - 0
     - [1:0] mask, [5:4] base
   * - 0x01C + 0x10 x i
     - LINES_i
     - RO
     - 0
     - [10:0] valid lines of instance i
   * - 0x100
     - REPART
     - WO
     -
     - [2:0] instance, [31:16] departing ways. A write starts a walk
   * - 0x104
     - REPART_STATUS
     - RO
     - 0
     - [0] busy, [13:8] set being walked (0 once the last set is walked), [16]
       last REPART write refused
   * - 0x110
     - TAG_CE_COUNT
     - RO, write clears
     - 0
     - [31:0] corrected tag errors
   * - 0x114
     - TAG_UE_COUNT
     - RO, write clears
     - 0
     - [31:0] ways invalidated for a tag error
   * - 0x118
     - DATA_CE_COUNT
     - RO, write clears
     - 0
     - [31:0] data reads with a corrected codeword
   * - 0x11C
     - DATA_UE_COUNT
     - RO, write clears
     - 0
     - [31:0] data reads with an uncorrectable codeword
   * - 0x120
     - INJECT
     - RW
     - 0
     - [0] tag arm, [1] data arm, [2] sticky, [15:8] bit A, [23:16] bit B,
       [24] flip bit B too
   * - 0x130
     - IFT_USED
     - RO
     - 0
     - [6:0] in-flight entries in use
   * - 0x134
     - BUF_USED
     - RO
     - 0
     - [6:0] eviction buffer rows in use

Instance i runs from 0 to 7, so the policy registers span 0x010 to 0x07F. A read of
REPART, which is write-only, or of an unmapped address returns 0 with SLVERR.

Refused writes
~~~~~~~~~~~~~~

A refused write has no effect and answers SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write to
     - Refused when
   * - HIT_MASK_i, FILL_MASK_i, SET_GROUP_i, REPART
     - A walk is busy. A refused REPART also sets REPART_STATUS[16], which the next
       accepted REPART clears.
   * - FILL_MASK_i
     - The new value overlaps the hit or fill mask of another instance, or is not
       inside HIT_MASK_i.
   * - HIT_MASK_i
     - The new value overlaps the fill mask of another instance, or does not contain
       FILL_MASK_i, or removes a way while LINES_i is not 0 or a request of instance
       i is between acceptance and its status record.
   * - SET_GROUP_i
     - The value changes while LINES_i is not 0 or a request of instance i is
       between acceptance and its status record.
   * - ID, STATUS, LINES_i, REPART_STATUS, IFT_USED, BUF_USED, unmapped addresses
     - Always.

A request that has been accepted but has not yet given its status record can
still allocate a line that LINES_i does not count yet, so these two writes are
refused while instance i has such a request. Send them while the instance is idle.

To move ways between instances, you therefore write FILL_MASK before HIT_MASK when
you shrink an instance that holds no lines, and you use REPART when it holds lines.
To change the set group of an instance, first take all its ways away with REPART,
then write SET_GROUP_i, then give the ways back.

Counters
~~~~~~~~

The four counters saturate at 0xFFFFFFFF, and any write clears one to 0 (even
during a walk). TAG_CE_COUNT counts each way entry that a lookup finds with a
corrected error. TAG_UE_COUNT counts each way that is invalidated for a tag error.
The data counters count each read of the data array (one sector, or both sectors of
a line read) in which at least one codeword was corrected, or was uncorrectable.
They count every kind of read, including a victim read, a replay, the read of a
partial write, and a speculative read that is later discarded by a retry, so a
repeated lookup can count twice.

Error injection
~~~~~~~~~~~~~~~

INJECT inverts stored bits so that you can test the check bits.

- With the tag arm set, the next tag row write inverts bit A of the way entry that
  the write is for, and bit B too when bit 24 is set. That is the allocated way,
  the way whose dirty bit is set, the scrubbed or invalidated way, or the walked
  way. Bits 0 to 35 of the entry are data and bits 36 to 42 are their check
  bits. Bits 43 to 47 are a copy of the instance and valid bits (bits 2 to 6), and
  bits 48 to 52 are the copy's check bits. The writes of the initialization after
  reset are never affected.
- With the data arm set, the first sector that the next fill writes into the data
  array gets bit A of codeword 0 inverted, and bit B too when bit 24 is set.
  Codeword 0 holds bytes 0 to 7 of the sector, in 72 bits (0 to 71). Crossbar
  writes that hit are never affected.
- Without sticky, an arm bit clears after one use, which a read of INJECT shows.
  With sticky, every such write takes the flips until you clear the arm.

Bit B must differ from bit A. The effect of positions outside the ranges above is
not specified. Note that with the sticky tag arm the scrub and invalidation writes
take the flip too, so a set keeps failing until you clear INJECT.

An injected tag flip is lost when one of the three lookups after the one whose
tag row write takes it also writes a tag row of the same set in the same bank. That
row is built from the row as it was sent, without the flip, and it replaces the
flipped row. A later read then finds no error, and neither TAG_CE_COUNT nor
TAG_UE_COUNT counts it. A lookup that reads the set four or more lookups after the
flipped write, before the later row replaces it, finds the error as usual. To make
sure that an injected error is seen, leave the set alone for three lookups after
the write that takes the flip.

Repartition
-----------

A repartition takes ways D away from instance i while traffic goes on. You start
it by writing REPART with the instance in [2:0] and D in [31:16]. If no walk is
busy, the write is accepted and:

#. FILL_MASK_i loses D at once, and the busy bits (STATUS[2], REPART_STATUS[0])
   are set.
#. Once no request of i holds a way of D in the pipeline or in flight, the slice
   walks sets 0 to 63 (REPART_STATUS[13:8]). Every line of i in D is written back
   if dirty and invalidated, and LINES_i falls accordingly.
#. The ages of D are cleared in every set.
#. Once the writebacks of the flushed lines have been sent, HIT_MASK_i loses D,
   and the busy bits clear.

During the walk, requests of every instance go on. Instance i still hits its lines
in D until the walk reaches them, and its misses allocate only in its remaining
fill ways. A request of i to a line that is being flushed waits until the line is
gone and then misses. A miss of any instance in the set of a flushed line waits
until the line's writeback has been sent. When the busy bits clear, no line of i
remains in D, and you can give D to another instance by writing its HIT_MASK and
then its FILL_MASK. A walk takes at least 64 lookup slots, and longer under
traffic or when many lines are dirty. It runs even when D holds none of i's ways.

Errors
------

Tags carry SEC-DED over each way entry, and data carries SEC-DED over each 64-bit
codeword.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - What you see
   * - Single-bit tag error in the row that a lookup reads
     - The entry is corrected and written back, TAG_CE_COUNT counts it, and the
       lookup is retried. The response has no error.
   * - Uncorrectable tag error, or a second error in the same way on the retry
     - The way is invalidated and its line is lost without a writeback.
       TAG_UE_COUNT counts it, LINES_i of the instance that owned the line falls
       by one, and the lookup goes on as a miss. When the way is in
       the requester's hit mask, every beat of the response has
       ``xbar_rsp_error`` = 1 (a write acknowledge included), because the lost
       line may have been a dirty copy of the requested one.
   * - Correctable data error
     - The data is corrected and DATA_CE_COUNT counts the read. The stored error
       is not scrubbed.
   * - Uncorrectable data error on a read
     - The beat of that sector has ``xbar_rsp_error`` = 1, and DATA_UE_COUNT
       counts the read.
   * - Uncorrectable data error in an evicted or flushed sector
     - The sector is written back with ``mem_wb_poison`` = 1.
   * - Write over an uncorrectable codeword
     - A codeword whose eight bytes are all written becomes good. Any other stays
       uncorrectable, so reads and writebacks keep flagging it.
   * - Fill with ``mem_fill_poison`` = 1
     - Every codeword of the sector that a parked write does not cover completely
       is stored uncorrectable.
   * - Opcode 3, empty fill mask
     - ``xbar_rsp_error`` = 1 on every beat, as under Responses.

Each way entry keeps a second copy of its instance and valid bits with check bits
of their own, so LINES_i stays exact after any error of up to two bits in an
entry. An error in the copy counts as a corrected tag error, even with two bits
flipped, because the entry itself is intact.

The slice cannot tell which line a tag error destroyed. A later read of another
instance that misses on that line gets the memory copy without an error flag, so
TAG_UE_COUNT is the signal that dirty data may have been lost.

A tag check error counts only in a way that none of the three lookups ahead has
just rewritten. When one of them has changed the way (a dirty bit, an allocation,
a scrub or an invalidation), the lookup ignores the error in that way and hits or
misses on the entry that the newer write gave it. The error is not counted, and
the newer write replaces the damaged entry.

Retries
-------

A lookup that cannot complete is retried from the slice's request queue, together
with every younger lookup, in acceptance order. A retried request has a later status
record and a later response, but gives only one of each. A lookup is retried when:

- a way entry of its set has a tag check error (see Errors),
- it misses and every way of the requester's fill mask is held by a fetch or a
  flush,
- it misses and the eviction buffer or the in-flight table has no room,
- it misses in a set that holds a dirty victim or a flushed line whose writeback
  has not been sent,
- it is a read that would be the third read waiting on one fetch, or the second
  while the slice already holds eight such second reads,
- it is a write to a line whose fetch has a waiting read,
- its line's fetch has been filled but has not yet ended,
- two lines of its set that agree with its tag in PA[18:13] are being fetched or
  flushed, which includes its own line.

The in-flight search compares only the set and PA[18:13], so the last cause can be
a false match, and it only delays the lookup. A retry also delays the status of
the requests accepted just after the retried one, as described under Latency. The
retried request and these requests miss the requirement's 7 clocks, which is an
open item.

Resets
------

The two resets are asynchronous inputs, each synchronized by two flops of its own
clock without an asynchronous clear, so that assertion and release both take
effect at a clock edge. Hold each reset low for at least two cycles of its clock.
While the logic behind a port is in reset, the port accepts no transfer.

The main domain enters and leaves reset only at a rising edge of ``clk`` that is
also a rising edge of ``clk_axil``, so that the AXI4-Lite readies, which run on
``clk_axil``, close at the same edge. If ``rst_n`` is first sampled low at rising
edge t of ``clk``, the main domain takes the reset at edge e, the first edge from
t+2 on that is also a ``clk_axil`` edge (t+2 or t+3, or t+4 while the divider
aligns to ``clk_phase``, as after power-up). From edge e on,
``xbar_req_ready``, ``xbar_rsp_valid``, ``xbar_rsp_last``, ``xbar_rsp_error``,
``xbar_sts_valid``, ``mem_rd_valid``, ``mem_wb_valid``, ``mem_fill_credit``,
``mem_link_up``, ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low, so no transfer is accepted after edge
e. The logic behind these ports first acts on the reset at edge e+1. A transfer at
edge e itself can still be accepted. A crossbar request is then lost in the reset,
and an AXI4-Lite access is answered with SLVERR.

If ``rst_n`` is first sampled high again at edge r, the main domain leaves reset
at the first ``clk_axil`` edge from r+3 on, and the AXI4-Lite readies may rise
from that edge on. The edge is one later than on assertion because the slice
looks at the synchronized reset of the two ``clk`` edges before each ``clk_axil``
edge, so that a two-cycle pulse of ``rst_n`` is not lost between ``clk_axil``
edges.

If ``rst_axil_n`` is low at rising edge u of ``clk_axil``, then from edge u+1 on
all the AXI4-Lite ready outputs and ``axil_bvalid`` and ``axil_rvalid`` are low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The main domain restarts. The cache contents are lost without writeback,
       requests in flight end without status or response, the policy table,
       counters and INJECT return to their reset values, and a walk ends.
       ``mem_link_up`` falls, and the channel drops its fills and credits. An
       AXI4-Lite access in progress is answered with SLVERR (read data 0). After
       release the slice writes every tag invalid (about 70 clocks), then raises
       ``mem_link_up``, STATUS[0] and ``xbar_req_ready``, and the credits start
       again as under Memory channel.
   * - ``rst_axil_n`` alone
     - AXI4-Lite accesses in progress are abandoned without a response. A write
       whose address and data had both been accepted may or may not take effect.
       The policy table, the counters and all traffic are untouched.
   * - Either
     - The clock divider keeps running.

A request accepted in the first cycle in which ``xbar_req_ready`` is high after a
reset is served normally, as a miss. An AXI4-Lite access in the first cycle in which
its ready is high after ``rst_axil_n`` is served normally. While the main domain is
initializing, the AXI4-Lite slave already answers, and STATUS[0] shows when
initialization is done.

Power-up
~~~~~~~~

At power-up, hold ``rst_n`` and ``rst_axil_n`` low from the start, with ``clk``
running and ``clk_phase`` alternating. Until the synchronizers have taken the
resets in, the output flops hold whatever they powered up with, so the receivers
must ignore the outputs at the first edges. Edges are counted from power-up, and
an output is taken as the value sampled at the edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outputs
     - Ignored at
     - Low from
   * - ``xbar_req_ready``, ``xbar_rsp_valid``, ``xbar_rsp_last``,
       ``xbar_rsp_error``, ``xbar_sts_valid``, ``mem_rd_valid``,
       ``mem_wb_valid``, ``mem_fill_credit``, ``mem_link_up``
     - The first five rising edges of ``clk``
     - The sixth rising edge of ``clk``
   * - ``axil_`` outputs
     - The first three rising edges of the 600 MHz clock
     - The fourth rising edge of the 600 MHz clock (the seventh or eighth of
       ``clk``)

The other ``xbar_`` and ``mem_`` outputs are undefined until their valid is first
high. Before those edges the crossbar, the memory channel and the configuration
master count no transfer, credit or change of ``mem_link_up``. From those edges on
the outputs stay low until the resets end, and the rules above apply as after any
other reset.

The edges follow from the synchronizer depth and the divider. ``rst_n`` reaches the
second flop of its synchronizer at the second rising edge of ``clk``, and the main
domain takes it at the next rising edge of ``clk_axil``, together with the AXI4-Lite
readies. The clock divider is never reset, so ``clk_axil`` can rise at any of the
first three edges of ``clk``, and it may leave out one edge while it aligns to
``clk_phase``. The main domain therefore takes the reset by the fifth edge of
``clk``, and the ready, valid and credit outputs are low from then on.
``axil_bvalid`` and ``axil_rvalid`` fall at the second rising edge of ``clk_axil``,
once ``rst_axil_n`` has passed its own synchronizer, and that edge comes by the
sixth edge of ``clk`` at the latest. If ``clk_phase`` starts to alternate only after
``clk`` has started, count the 600 MHz edges from the first edge at which it
alternates, because the divider follows ``clk_phase``.

Clocks
------

``clk_axil`` is ``clk`` divided by two inside the slice. It rises at every second
rising edge of ``clk`` and runs from power-up, without a reset. The configuration
master runs on the chip's 600 MHz clock, which must rise together with
``clk_axil``, so the slice takes its phase from ``clk_phase``.

The chip drives ``clk_phase`` high in every ``clk`` cycle that ends at a rising edge
of its 600 MHz clock, and low in the others, so it alternates. ``clk_phase`` has the
input delay of the crossbar ports. Once aligned, ``clk_axil`` rises exactly at the
``clk`` edges at which ``clk_phase`` is sampled high.

When ``clk_phase`` shows that ``clk_axil`` rose at a wrong edge, the divider leaves
out one rising edge, so that one ``clk_axil`` cycle lasts three ``clk`` cycles, and
is aligned from then on. At most one more rising edge falls on a wrong edge before
that. ``clk_axil`` never rises at two consecutive ``clk`` edges, so no ``clk_axil``
cycle is shorter than 1,666.7 ps. After power-up, ``clk_axil`` is aligned within six
``clk`` cycles of ``clk_phase`` starting to alternate, also in a four-state
simulation. Keep ``rst_axil_n`` low until then.

In scan shift (``scan_en`` = 1), ``clk_axil`` follows every edge of ``clk``.

Sequences from the design reviews
---------------------------------

The design reviews and the protocol models found the sequences below, and the
identifiers are those of the Dodoma-L2S Design Review. Each row gives what you see
when the sequence runs.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Case
     - Sequence
     - Outcome
   * - R1
     - Two read misses to one set, one clock apart
     - Different ways are allocated, and each request returns its own line.
   * - R1
     - Read of sector 1 one clock after a read miss on sector 0 of the same line,
       with a write to the line accepted in between
     - One line read is sent. The write is retried until the fetch has ended and
       then hits (status hit 1, same way), and so does the read of sector 1 behind
       it, which returns the written bytes.
   * - R1
     - Write hit on a clean line in the oldest way, then a miss in the same set that
       picks that way
     - The line is written back with the written bytes.
   * - R2
     - Write hits to two ways of one set on consecutive clocks, then evictions of
       both
     - Both lines are written back with their data.
   * - R3
     - Line read hit, then a sector read hit in another bank one clock later
     - All three beats arrive. With ``xbar_rsp_ready`` held low for a long time,
       ``xbar_req_ready`` falls and no beat is lost.
   * - R4
     - Writes of bytes 0 to 31 and then 32 to 63 of one sector on consecutive
       clocks, then a read
     - The read returns both writes.
   * - R5
     - Partial write that misses, and a write to a line whose fill is in flight,
       each followed by a read
     - Each write is acknowledged at n+8, and each read returns the merged line.
   * - R6
     - Read of an evicted dirty line while writeback credits are withheld
     - The read waits, and after the writeback is sent it returns the written data
       from memory.
   * - R6
     - Eviction buffer full, then one more miss with a dirty victim
     - The miss is retried until rows are free and then completes.
   * - R7
     - Single-bit, double-bit and repeated tag errors, and the first access after
       reset
     - As under Errors. The first access after reset is a miss.
   * - R8
     - Uncorrectable data error in a dirty victim, and in a flushed line
     - Both sectors leave with ``mem_wb_poison`` = 1.
   * - R9
     - Repartition in mid-traffic with misses of the instance in flight to the
       departing ways, then a policy write and a second REPART during the walk
     - The misses complete and their lines are flushed by the walk. Both writes
       answer SLVERR, and REPART_STATUS[16] is set.
   * - R10
     - ``rst_n`` alone in mid-traffic, and a start with ``clk_phase`` in the wrong
       phase
     - As under Resets and Clocks. Fills for reads sent before the reset are
       ignored while ``mem_link_up`` is low.
   * - S1
     - A read of dirty line X after X was chosen as a victim, with writeback
       credits withheld or one to three clocks later
     - The read waits until X's writeback is sent, then returns X's written data
       from memory.
   * - S2
     - Cache full of dirty lines, eviction buffer full with credits withheld, then
       two sector writes to each of 32 absent lines
     - Writes retry until their victim and their data have rows. All complete once
       writeback credits return, and none is lost.
   * - S3
     - Read A misses and takes way W with dirty line X, and a full write of A's
       line is accepted three clocks later
     - The write is retried until A's fetch has ended and then hits. X is written
       back intact, A returns the line from before the write, and a later read of
       A's line returns the written data.
   * - S4
     - Read misses at full rate, with a read hit accepted just after a miss
     - The hit's first beat is captured at n+8.
   * - S5
     - Partial write into a sector with an uncorrectable codeword that it does not
       cover, and a poisoned line written back and read again
     - Reads keep returning an error and evictions keep setting
       ``mem_wb_poison``.
   * - S6
     - ``rst_n`` falls just before a ``clk_axil`` edge while a write address is
       offered
     - The ready outputs change only at clock edges, so the master and the slave
       agree on the handshake, and an accepted access is answered with SLVERR.
   * - M1
     - Read X misses and waits for its fill, then a write to X is accepted
     - The write is retried until the fetch of X has ended, and then hits. The
       read returns the data of X from before the write, and a later read returns
       the written data.
   * - M1
     - Write X misses. A miss of line Y in the same set is retried because its
       only fill way is held, and read X is accepted as the fetch of X ends
     - Read X returns the data of write X.
   * - M1
     - A walk flushes dirty line X of instance 0 from way w, way w is given to
       instance 1, and a read of instance 1 misses in X's set
     - The read is retried until the writeback of X has been sent, and X's
       writeback carries X's written data.
   * - L1
     - A full write of sector 0, a read of sector 1, a line read and a read of
       sector 1 on consecutive edges, all hits, and a write of sector 0, a partial
       write of sector 0 and a read of sector 0
     - ``xbar_req_ready`` is low at the edge after the line read and at the edge
       after the partial write. Every status is captured by n+7.
   * - L2
     - A read hit retried once for a corrected tag error, with a read hit accepted
       at every edge after it
     - The retried read and the reads accepted at the five edges after it report
       their status at n+11 and return their first beat at n+13. Later reads
       report at n+6 and return their first beat at n+8.
   * - L3
     - Groups of a full write of sector 0, a read of sector 1 and a read of
       sector 0, all hits
     - Three requests every four clocks, every status by n+7.
   * - L4
     - Read misses of an instance whose fill ways all lie in one bank, with every
       victim dirty in both sectors
     - At most one line every 2.5 clocks, or every 3 clocks when every read is of
       sector 0.
   * - L5
     - Four tag-writing requests to one bank on consecutive edges, then a full
       write of sector 1 and a line read, and bursts of six tag-writing requests
       to one bank during a walk
     - Every status is captured by n+7.
   * - L6
     - An allocation whose row takes an injected double error, a miss in the same
       set four lookups later and a read of that miss's line, and a double error
       in a way that a second write to the same way rewrites before a read
     - In the first sequence the error is counted once and the new line hits
       afterwards. In the second no error is counted and the read hits.
   * - L7
     - An injected tag flip followed one to three lookups later by a tag row write
       to the same set and bank
     - The flip is lost and TAG_CE_COUNT stays 0. Four lookups later, the error is
       found and counted.
   * - L8
     - As L3, with three more read hits of sector 1 in each group
     - Six requests every eight clocks.
