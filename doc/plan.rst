Dodoma-L2S Specification
========================

Dodoma-L2S is one slice of the L2 cache of a multi-instance inference GPU.
The chip has 128 slices, 16 MB in all, and each slice serves one HBM3E
channel. The slice is 16-way set associative with 64 sets and 128-byte lines,
and every line is split into two 64-byte sectors. It is built in the ASAP7 kit
and runs at 1.2 GHz (period 833.3 ps), because 64 bytes a clock at that rate
matches the channel's 76.8 GB/s.

Up to eight instances share the slice. Each instance has its own hit ways, fill
ways and set group, as in the way partitioning of "DAWG: A Defense Against Cache
Timing Attacks in Speculative Execution Processors" (MICRO 2018). Hits never
cross instances, and every instance replaces lines by its own age state.

What you see at the pins and registers is specified in the Dodoma-L2S Interface.
This document describes how the slice is built and where its sizes come from.
The limits that sign-off holds the design to are the specification's limits, and
they are stated here where they are derived.

Structure
---------

The slice is a top level with five hardened partitions. Each bank holds four of
the 16 ways, so bank b holds ways 4b to 4b+3.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Instances
     - Contents
   * - ``l2s_slice``
     - top
     - West strip (crossbar pin registers, request queue for write data, status
       registers, response buffer and return path, AXI4-Lite slave, clock divider,
       reset synchronizers) and east strip (memory-side pin registers)
   * - ``l2s_bank``
     - ``u_bank0`` to ``u_bank3``
     - One tag macro, ten data macros, age flops, tag check and compare, data
       SEC-DED, write merge
   * - ``l2s_ctrl``
     - ``u_ctrl``
     - Policy table and registers, request queue of headers, in-flight table,
       verdict logic, repartition walker (unit ``ctrl_lookup``), eviction buffer
       of eight register-file macros, fill store, writeback and memory read
       ports, data command scheduler (unit ``ctrl_mover``)

Every bank is the same design with no parameter override and no bank number
input. The controller sends each bank its own masks and commands.

Lookup pipeline
---------------

A request is accepted at the west pins at edge n. Its lookup then passes the
stages below, one clock each. Cycle c is the time between edges c and c+1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - Where
     - What is registered
   * - n
     - top
     - Header, write data and byte enables at the pins (P0)
   * - n+1
     - controller
     - Request queue entry and issue register Q: the header, the instance's hit
       mask, fill mask and set group, and the remapped set
   * - n+2
     - banks
     - The tag macro captures the set, and the bank registers the lookup (B2)
   * - n+2
     - controller
     - Search of the in-flight table by set and PA[18:13], and of the sets that
       hold a victim or flushed line still waiting for its writeback (C2)
   * - n+3
     - banks
     - Corrected tag row, hit per way, check-bit flags per way and the ages of the
       set, at the bank boundary (B3)
   * - n+4
     - controller
     - Verdict (C4): hit merge, corrections for the three older lookups, victim
       pick, retry decision
   * - n+4
     - banks
     - Speculative read of the hit way's data (the macros capture the address)
   * - n+5
     - banks
     - Corrected read data (D5), the verdict (V5) and the write data (W5)
   * - n+5
     - top
     - Status record in the pin registers
   * - n+6
     - banks
     - Tag row write, age update and the data write of a crossbar write
   * - n+6
     - top
     - First read beat in the return register of its bank pair, and the write
       acknowledge in its second register
   * - n+7
     - top
     - First response beat, or the write acknowledge, in the pin registers

Read beats pass a return register in the west strip (see Response path), so the
crossbar captures the first beat of a read hit at edge n+8, against a limit of 12,
and the status record at edge n+6, one clock inside the limit of 7.

That clock of margin covers one held lookup slot. Each cycle in which Q issues
nothing, or issues something else, while a request waits delays that request by
one clock, and a request delayed twice reports its status at n+8. The slice
therefore takes no lookup slot from a request it has already accepted. The
slots it needs for its own work (tag writes, data moves, walker lookups) start as
gaps that the top leaves at the pins, and the few holds that remain are matched
by such a gap (see Acceptance gaps and holds). A request that is not retried is
then delayed at most once and reports its status by n+7, unless one of the
backstops described there holds it again.

A retry breaks this bound for more requests than the retried one. The rewind asks
for its gaps at the verdict, and a gap asked for in cycle c closes edge c+2, so
for a lookup decided at n+4 the edges n+1 to n+5 stay open. The requests accepted
at those edges are late even when they were never issued before the rewind,
because status records leave in acceptance order. In the testbench's case, a read
hit retried once for a corrected tag error with a request accepted at every edge,
the retried read is issued again five slots late, and it and each of the five
requests behind it report their status at their own n+11. Their first beats follow
the status by two clocks, as for every hit, and are captured at n+13, one clock
over the limit of 12 (test=review3, case 2). Before the return registers the beat
came at n+12. The requirement allows no exception to its 7 clocks for the status
or to its 12 clocks for the first beat, so the latency of retried requests and of
the requests behind them is an open item. A miss that retries, for example when
it finds no free fill way or a full in-flight table, delays the hits behind it in
the same way.

Corrections at the verdict
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup reads the tags at n+2 and the ages during cycle n+2, but the three
lookups ahead of it decide at n+1, n+2 and n+3, and their tag rows and ages reach
the bank too late for that read (see Tag row writes). The verdict stage therefore
keeps the decided updates of those three lookups and applies them before it
decides. They are the tag rows, the ages, the ways reserved for misses, the
in-flight allocations and retirements, the victims waiting for their writeback
and the grants of buffer rows. Note that the C2 search at n+2 is
also too early to see an allocation made at C4 by one of the three older lookups,
so the same corrections cover it.

The corrections also replace the bank's check-bit flags. For every way that one
of the three older verdicts rewrote, the verdict ignores the bank's CE and UE
flags and decides on the corrected entry. The row that the bank read may be one
that a newer write is about to replace. For example, a dirty-bit write of the same
way one to three lookups after a row with a double error is built from that row as
it was sent, without the error. Acting on the flag would invalidate the newer
entry, and one error could be counted twice. Because the bank never reports a hit
in a way with a check-bit error, a hit in such a way must come from the corrected
entry.

With the corrections applied, the verdict obeys these rules:

- A miss to a line that an older lookup has just allocated joins that entry.
- A way held by an in-flight entry, whether a miss, a fill in flight or a flush,
  is never picked.
- A miss in a set that holds a dirty victim or a flushed line whose writeback
  has not been sent retries until it has been sent. This holds from the verdict
  that picks the victim, before its data is in a buffer row. Hits in the set go
  on.
- An in-flight entry retires only after every lookup that saw it has passed C4.

In-flight search
~~~~~~~~~~~~~~~~

The in-flight table compares the set and six tag bits (PA[18:13]) of every
entry with the lookup at C2. It does not compare the rest of the tag or the
instance, which keeps the 64-entry compare inside the cycle. A candidate is
confirmed at the verdict only when the bank hits the entry's way, because the
tag row holds the entry's line from its allocation on and the bank compares the
whole tag and the instance. A lookup with two candidates retries. A false
candidate can therefore delay a lookup but never changes its outcome.

Retries
~~~~~~~

When the verdict cannot complete a lookup, the controller rewinds. The lookup and
every younger lookup in the pipeline are discarded and issued again from the
request queue, in acceptance order. A discarded lookup gives no status record and
changes no state. The causes are:

- no free way in the requester's fill mask,
- too little room in the eviction buffer (see Misses, fills and writebacks),
- a full in-flight table,
- two candidates in the in-flight search,
- a read that would be the third waiting read of an entry, or its second while
  the shared waiter pool is full,
- a write to a line whose in-flight entry holds a waiting read,
- a miss in a set with an unsent dirty victim or flushed line,
- a line whose in-flight entry is closed,
- a miss while the mover's queue of memory reads holds ten or more reads,
- a tag check-bit error (the scrub write is made before the rewind).

The request queue holds eight headers, so a rewind never needs the crossbar to
send a request again. The status latency that a rewind costs the requests behind
it is given under Lookup pipeline.

Tag row writes
~~~~~~~~~~~~~~

The tag macro has one port and no write mask. Every tag write completes an access
that read the same row at B3, merged with the corrections above, so a row is
never written from a stale copy. The writes are:

- the allocation of a miss, which writes the new tag with both sectors valid and
  removes the victim at the same time,
- the dirty bit set by a write hit to a clean sector, or by a write parked on a
  new allocation,
- the scrub of a corrected check-bit error,
- the invalidation of a way after an uncorrectable error,
- the walker's invalidation of a flushed line.

A fill needs no tag write, because the in-flight entry holds off hits on the line
until its data is in the bank.

The controller sends the row at C4 to each bank whose ways it changes. The bank
adds the check bits, applies any injected flips, and keeps the row in a ring of
four pending rows. It writes the oldest pending row into the macro at the first
edge at which no lookup is captured and the bank is not initializing. A lookup
captured at edge t reads the newest row of its set that is pending in cycle t-1,
in place of the macro's output. The bank registers that row at the capture edge,
and a single gate ahead of the check-bit decoder selects it. A row that arrives
at the capture edge itself belongs to one of the three older verdicts, which the
corrections cover, so each lookup sees each tag write exactly once, either in the
bank or at the verdict.

A row waits for a free slot. The controller asks for one gap at the pins for
every tag write (see below), and the free slot of that gap reaches the macro
three edges after the row arrives in the bank. The rows of three verdicts in a
row can therefore be pending together, and scrubs and flushes are verdicts like
the others. A fourth row waits when the free slot goes to something else: a
walker lookup, or a write issued again. Four tag-writing requests to one bank on
consecutive edges, followed by a full write of sector 1 and a line read that
would meet two writes, fill the four places without any walker. The walker walks
the sets one after another and can take several free slots in a row. The ring
holds four rows, so the backstop below acts in ordinary traffic, not only in rare
overflows.

The backstop is computed from registers. In every cycle the controller adds, for
each bank, the rows pending in the bank and the row that its verdict register
sends in that cycle, less one when no lookup takes the macro. This is the bank's
count at the next edge. When it reaches four, Q issues nothing in the next cycle,
so the macro takes the oldest row at the edge where the row of the verdict in
progress can arrive, and no bank ever holds a fifth. The hold delays the waiting
requests by one slot like any other hold. In the two sequences above
(test=review3, case 5) no status came later than n+7 and the bank's assertion on
its count never fired. A main reset empties the ring, and the banks' init then
writes every row.

Acceptance gaps and holds
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot that the slice takes for itself starts as a gap at the pins. The
controller asks the top for gaps on ``west_req_gaps``, and the top keeps a count
of the gaps it owes. It closes ``xbar_req_ready`` for one edge for each, on edges
that the holds below do not close already. A gap asked for in cycle c leaves no
request accepted at edge c+2, so Q issues nothing at c+3 unless requests wait.
That free slot serves the tag macro, the data macros and the beat slot at the
same time. When requests wait, the gap shortens the queue by one instead.

While it owes four gaps or fewer, the top leaves at least one open edge between
two gaps. A run of tag writes then gives free slots between lookups rather than a
run of free slots. A replay needs a free slot and a response grant, and the
controller holds at most four grants, so a long run of free slots outruns the
grants and is partly lost. The gaps asked on bit 1 are counted apart and paid
first, on consecutive edges, because the mover asks for two free slots in a row.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Need
     - Gaps asked for
   * - A tag write
     - One, at the verdict
   * - A rewind
     - One for each request that is issued again
   * - A data move of the mover that has found no slot for three clocks
     - Two in a row, and two more if it still waits six clocks later
   * - A walker lookup
     - One when the walker starts to wait, and one more six clocks later
   * - Pending tag rows that have found no free slot for four clocks
     - One
   * - A write issued again (see below)
     - One

The walker and the mover take only free slots, or the slot of a lookup that a
rewind issues again, because that lookup reports late in any case. The mover
needs two free slots in a row for a line replay, whose two beats take two beat
slots. When Q has issued nothing at an edge because no request was waiting, and
the top accepted no request at that edge, the controller keeps the next slot for
the replay as well, which delays no request.

The controller still holds Q for a cycle in the cases below, and the top leaves
gaps to match:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - No request accepted at
   * - A line read accepted at edge n keeps the next slot for its second beat
     - n+1
   * - A request accepted at edge n reads sector group g, and a write to group g
       was accepted at edge n-2
     - n+1
   * - As above, and a write to a group that the request reads was also accepted
       at edge n-1
     - n+1 and n+2
   * - A partial write of sector g accepted at edge n follows a write of sector g
       accepted at edge n-1
     - n+1
   * - No lookup is issued in cycle c, although a request accepted at edge c-1
       or earlier is waiting
     - c+2

A request reads group g when it is a read of sector g, a line read (both groups),
or a partial write of sector g. A full write and opcode 3 read no group. In the
second case the speculative read at n+4 would meet the data write of the earlier
write, also at n+4. The top compares only the groups, not the banks, so it also
closes ready for a read and a write in different banks.

To close edge n+1, the top decides the first four cases at edge n itself, from the
pins. The opcode, PA[6] and the byte enables of the request being accepted pass a
few gates, together with the registered opcodes and sectors of the two requests
before it, into the flop of ``xbar_req_ready``. These gates are timed within the
393 ps that the 415 ps input delay leaves (see Timing budgets). A pin
register alone would close the edge at n+2 at the earliest, and a request
accepted at n+1 would then be held twice.

A read that would meet the data writes of both the lookup in C2 and the write in
Q would be held twice. The controller then issues the write in Q once more, one
slot later, and discards its first copy before it changes any state. The read is
held once, and the second gap gives the extra slot back. This works only for a
write that reads no group that C2 writes, so the top leaves a gap after a partial
write that follows a write of its own sector.

The last case compares the queue's write and issue slot numbers rather than
counting issues, because a rewound lookup is issued again from its own slot. It
also follows a hold that one of the first four cases has already matched. A read
of sector g accepted at edge n, two edges after a write of sector g, waits in
cycle n+1, so the top closes edge n+3 as well as n+1, and one hold costs two
slots. The gaps show at the crossbar only as a lower rate of ``xbar_req_ready``,
and no request is lost.

Three backstops remain for cases that the gaps do not cover in time. The
controller holds Q when a bank's pending tag rows are full, and when a unit of
the mover has found no free slot for twelve clocks. Once the walker has waited
twelve clocks, the controller issues it ahead of requests.

Data array
----------

Each bank has two sector groups of five data macros. A row of a group is
{way, set} and holds one 64-byte sector as eight 72-bit SEC-DED codewords (64
data bits and 8 check bits each), in 576 of its 640 bits.

When the bank finds a hit at B3 and the lookup asks for a read, the bank reads
row {hit way, set} of the requested group or groups at n+4. D5 holds the
corrected data and a flag per codeword for an uncorrectable error. A line read
reads both groups at once and sends sector 1 one clock after sector 0. The beats
leave the bank only when the verdict at V5 says that the read is valid. A hit that
the verdict corrects away is dropped there and never reaches the response buffer.

A crossbar write is never written on the bank's own hit. The bank keeps the write
data in W5 and writes it at n+6, into the way that the verdict names. A full write
(all 64 byte enables set) is encoded and written, and it issues no speculative
read. The top marks it for the controller in bit 63 of ``west_req_header``, a bit
that the crossbar header leaves reserved. A partial write merges W5 into the D5
data of its own speculative read by byte enables, then encodes and writes. A
codeword whose read was uncorrectable and that the write does not cover completely
is written with the poison code (two check bits inverted, which the decoder always
reads as a double error), so the error stays visible.

The bank keeps the last merged row in a register. A data read of a row that is
written at the next edge returns that row, not the array's. With the rule below,
a read or a partial write that follows a write to the same row one or more clocks
later therefore sees the data of that write.

At each edge a group serves one access. A crossbar write has priority over a
controller data command, and the controller never issues both to one group at
one edge. The controller also never lets a speculative read of group g meet a
crossbar write of group g at the same edge. It holds Q for a cycle when that
would happen, or issues the earlier write again (see Acceptance gaps and holds).

Misses, fills and writebacks
----------------------------

A miss that can allocate takes an in-flight entry, a victim way and room in the
eviction buffer. The buffer has 64 rows of one sector each, and its users have
limits of their own:

- Dirty victims and flushed lines take one row for each dirty sector, with at
  most 16 lines at once, kept in a queue in allocation order.
- Parked writes take one row for each parked sector, with at most 8 park slots.
  Each slot holds its own 64 byte enables and the number of its row.

The mover reports the least of the free rows, free park slots and free victim
lines. The verdict grants from that count at C4, less what the two decisions
ahead of it may have taken, and counts each grant as one unit: two for a read
miss, three for a write miss, two for a flush and one for a parked write. A miss
is granted as if both sectors of its victim were dirty, because the verdict does
not wait to learn the victim's state. The victim's rows and the parked write's
row are taken together, or the lookup retries. No entry can then hold a parked
row while its victim waits for one, which would deadlock the slice (the
Dodoma-L2S Protocol Models, case 2).

Each entry then moves through these steps in order:

#. The victim's dirty sectors are read from the bank into buffer rows, corrected,
   with a poison bit per row for a sector that held an uncorrectable codeword.
   The mover chooses among the four oldest victim lines, and a line with both
   sectors left offers the sector whose group the lookup of that cycle leaves
   free. In a cycle in which both groups are free, such a line is read with one
   command of both groups, and the bank returns sector 1 a cycle after sector 0.
   The mover starts no other read into the controller in that next cycle. It reads a pair only
   when the lookup issued next is not a write, because the park of a write would
   take the buffer's write port in the cycle of the second beat.
#. Once every dirty sector of the victim is in the buffer, the line read is sent
   on ``mem_rd`` with one read credit. Line reads leave in allocation order.
#. Both fill beats arrive on ``mem_fill`` (in either order) and enter the fill
   store of 12 beats. A parked row of the same sector is merged into the beat by
   its byte enables, and the beat is loaded into the bank write register and
   written into the bank. A poisoned fill beat is written with the poison code in
   every codeword that parked bytes do not cover completely.
#. When both sectors are written, the entry is closed, and lookups of its line
   retry. The reads that waited on the entry are replayed as data reads of the
   known way, with response beats granted by the top.
#. When the replay of every waiting read has been issued to the bank and the
   victim has been sent, the entry stays closed for three more cycles, so that
   every lookup that captured it at C2 passes C4. It then retires.

The victim's rows leave on ``mem_wb`` as soon as writeback credits allow, one
credit a beat and sector 0 first, independently of the fill. Victim lines leave
in the order of their allocation. A clean victim needs no rows and counts as
sent at once.

A read that meets an open in-flight line joins the entry. Every entry has one
waiter of its own, and a second read takes one of eight waiter slots that all
entries share. A third read, or a second read while the shared slots are full,
retries.

A write that meets an in-flight line parks only while the entry holds no waiting
read and has not been filled. Its data goes into the park row of its sector,
merged with any write parked there before. A write to a line whose entry holds a
waiting read retries until the entry retires and then hits the filled line. The
waiting read therefore returns the data from before the write, as acceptance
order requires, and never a fill merged with a later write (the Dodoma-L2S
Protocol Models, case 3).

Fill data is written into the bank and served by replays from there, so no path
runs from the east edge to the west edge.

Response path
-------------

The banks' read beats reach the west strip through two return registers,
``u_return_low`` beside banks 0 and 1 and ``u_return_high`` beside banks 2 and 3.
Each holds the OR of its two banks' ``west_rd_*`` for one clock. The write data
leaves from five copies of the W register (``write_copy[0..4]``), one beside each
partition in stack order from bank 0 to bank 3. Every copy loads the same request
queue slot at the same edge, so the banks and the controller see the W bus at the
same time as with one register. A partition takes its write data only a short wire
after the launching edge, so one copy cannot serve partitions that lie far apart.
These registers exist for the layout.
Without them the four 512-bit read buses and the W bus met the response buffer in
one column of the west strip, where the router could not complete them and the
wires missed the clock by about 400 ps at the slow corner.

The return registers delay the read beats by one clock. The controller drives an
acknowledge in cycle n+4 and keeps free for it the slot of the bank beats of cycle
n+5, so the top registers the acknowledge twice to keep it in that slot behind the
return registers.

Read beats and acknowledges leave through a response buffer of ``RSP_BEATS`` = 13
beats in the west strip. The top accepts a request only when it can reserve one
beat (two for a line read) and free a request queue slot. A read that misses
returns its reservation at C4 (``west_rsp_release``), because it would otherwise
hold a beat for a whole memory round trip. The top grants every released beat back
to the controller (``west_rsp_grant``, one a cycle) ahead of new requests. When no
grant is owed, it still tops the controller up to two standing grants, so that a
replay can start as soon as its fill is written. The mover holds two replays in
order, so that one can go in every cycle that no lookup takes. It issues a replay
only with grants for all its beats in hand, and reports the grants that the
command spends on ``west_rsp_spent`` (1 for a sector, 2 for a line). The top
counts::

   free = RSP_BEATS - held - reserved - granted

A grant is counted from the edge at which it is given until its beat enters the
buffer, and the beat is then held until the crossbar takes it. Every granted beat
therefore keeps its place in the buffer, and back-pressure cannot lose a replay
beat. Two further limits bound the grants:

- at most 4 grants are at the controller, counted until ``west_rsp_spent``
  reports them,
- at most 8 replay beats are between their grant and their arrival in the
  buffer.

The standing grants pause while a request waits at the pins for response room,
so that a long replay backlog cannot starve new requests. Released beats are
still granted back.

Every beat that enters the buffer uses a reservation, or a grant when it is a
replay. The top ORs the two return registers and the acknowledges of the controller,
which are one-hot by construction, so beats of different requests never meet.
When ``xbar_rsp_ready`` is held low, the buffer fills, ``xbar_req_ready`` falls,
and no beat is lost.

Errors
------

The bank checks the tag check bits of all four way entries of the row at B3,
corrects a single-bit error and flags an uncorrectable one per way. On a corrected
error the controller writes the corrected row back (scrub), counts it and rewinds.
An uncorrectable error, or a second error in the same way on the replay, makes the
controller invalidate that way, count it, and let the lookup go on as a miss. The
response of that lookup carries an error when the lost line may have been a dirty
copy of the requested line.

The controller counts the lines of each instance (LINES_i) from the instance and
valid bits of the entries that its verdicts replace or invalidate. An error in
those bits would make an invalidation take a line from the wrong instance, or
from none. The bank therefore sends these five bits from the entry's copy, unless
the copy is uncorrectable, and from the corrected entry otherwise. With at most two
flipped bits in an entry, one of the two is intact. An error in the copy alone is
reported as a corrected tag error, so the scrub rewrites the whole entry, and a
way with an error in either part never hits. The 10-bit decode of the copy drives
the select, so the 43-bit decode passes one more mux on its way to the bank
boundary.

Data check bits are decoded on every read of the array. Corrected data goes on,
and the bank pulses a count for the controller. An uncorrectable codeword flags the
beat with an error on a read, sets the poison bit of the row on an eviction, and is
kept poisoned by partial writes and fills as described above. A poisoned row is
written back with ``mem_wb_poison``, and the channel returns such data with
``mem_fill_poison``.

Single and double errors can be injected through the INJECT register. The
controller passes the flips to the bank with the next tag row write or the next
fill write into the data array. The controller keeps no copy of a tag flip. A
younger tag row write of the same set, which the corrections build from the row as
sent, therefore removes it, and the Interface states when this happens (Error
injection).

Repartition
-----------

A repartition of instance i with departing ways D runs in the controller:

#. FILL_MASK_i loses D at once, so no new miss of i can allocate in D.
#. The walker waits until no pipeline stage and no in-flight entry holds a way of
   D for instance i.
#. It walks sets 0 to 63 with tag-only lookups, which take free lookup slots
   (see Acceptance gaps and holds). Each line of i in D is entered in the in-flight table while it moves,
   its dirty sectors are read into the buffer and written back, and its way is
   invalidated.
#. It clears the ages of D in every set.
#. HIT_MASK_i loses D, and the busy bit clears.

A flush entry starts closed, so lookups of its line retry, and it holds its way
like a miss until it retires. It also blocks every miss in its set, of any
instance, until its writeback has been sent. Without these two rules a miss of
another instance could fill the way, or fetch the flushed line from memory,
before the line had been read out (the Dodoma-L2S Protocol Models, case 4).

Lines are flushed, never migrated. A flushed line is fetched again from memory by
the next miss of its instance, into a way that the instance still fills.

Memories
--------

Every macro sits behind a wrapper with a project simulation model, because the kit
ships no model for the tag macro and a register-file model with the wrong ports.
The views are abstract and have a single timing corner, so every SRAM timing
figure in this document is an estimate. The macros have 218 ps access, 50 ps setup
and 50 ps hold.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 8 36

   * - Use
     - Wrapper
     - Macro
     - Count
     - Organization
   * - Tag
     - ``sram_tag_64x256``
     - ``fakeram7_64x256``
     - 1 a bank
     - Row = set, four 64-bit way entries
   * - Data
     - ``sram_data_256x128``
     - ``fakeram_256x128``
     - 10 a bank
     - Two groups of five, row = {way, set}, one sector a row
   * - Eviction buffer
     - ``rf_2p_64x64``
     - ``fakeregfile_64x64``
     - 8
     - Side by side, 64 rows of 512 bits, one sector a row

A tag way entry is 64 bits. Bits [35:0] are the data {tag[28:0], inst[2:0],
valid[1:0], dirty[1:0]}, and bits [42:36] are seven SEC-DED check bits over them
(Hsiao (43,36)). Bits [47:43] hold a copy of {inst, valid}, bits [52:48] are five
SEC-DED check bits of the copy's own (Hsiao (10,5)), and bits [63:53] are zero and
never read. Valid and dirty bit s belong to sector s. The tag is
PA[39:11], which includes the two set bits that a set group can remap, so lines
stay distinct after a remap.

The eviction buffer holds dirty victims, flushed lines and parked write data. The
byte enables of the eight park slots (64 a slot) and the poison bit of every row
are flops beside it.

Partition ports
---------------

Every partition output comes from a flop of that partition, and the receiver
registers it, or a macro captures it, at the next edge. Buses that carry one
field for each bank are concatenated at the controller, bank b at bits
[b*W +: W]. At the top a bank's port ``ctrl_x`` connects to the controller's
``bank_x``, and a bank's ``west_x`` to the top. Both partitions also have ``clk``,
``rst_n`` (synchronous, from the top's reset flop behind the synchronizer),
``scan_en`` and its scan chains (``scan_in`` and ``scan_out``, eight in a bank and
32 in the controller).

Bank ports
~~~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 24 6 7 63

   "ctrl_lk_valid", "in", "1", "Lookup in cycle c. The tag macro captures ctrl_lk_set at edge c+1"
   "ctrl_lk_set", "in", "6", "Remapped set"
   "ctrl_lk_tag", "in", "29", "PA[39:11]"
   "ctrl_lk_inst", "in", "3", "Instance"
   "ctrl_lk_hit_mask", "in", "4", "This bank's bits of the hit mask"
   "ctrl_lk_fill_mask", "in", "4", "This bank's bits of the fill mask (selects the ages sent back)"
   "ctrl_lk_sectors", "in", "2", "Sectors that must be valid for a hit. 00 is a tag-only lookup"
   "ctrl_lk_rd_groups", "in", "2", "Groups read speculatively at edge c+3 on a hit"
   "ctrl_lk_partial", "in", "1", "Partial write, whose read feeds the merge"
   "ctrl_lk_id", "in", "12", "Request ID"
   "ctrl_lk_line", "in", "1", "Line read, two beats"
   "ctrl_tr_valid", "out", "1", "B3 result of the lookup of cycle c, driven in cycle c+2"
   "ctrl_tr_hit", "out", "4", "Hit per way. Its valid sectors cover ctrl_lk_sectors, tag and instance are equal, its hit mask bit is set and it has no uncorrectable error"
   "ctrl_tr_row", "out", "144", "Corrected row, way w at [36w+35:36w]"
   "ctrl_tr_ce", "out", "4", "Corrected error per way"
   "ctrl_tr_ue", "out", "4", "Uncorrectable error per way"
   "ctrl_tr_age", "out", "16", "Ages of the set, way w at [4w+3:4w]"
   "ctrl_vb_valid", "in", "1", "Verdict in cycle c for the result driven in cycle c-1, registered as V5"
   "ctrl_vb_read_ok", "in", "1", "The speculative beats may go to the top"
   "ctrl_vb_error", "in", "1", "Force an error on those beats"
   "ctrl_vb_write", "in", "1", "Write W5 at edge c+2 into way ctrl_vb_way"
   "ctrl_vb_way", "in", "2", "Way in the bank"
   "ctrl_vb_partial", "in", "1", "Merge W5 into D5 by byte enables"
   "ctrl_tw_valid", "in", "1", "Tag row write. The row is pending from edge c+1 and is written at the first later edge without a lookup"
   "ctrl_tw_set", "in", "6", "Row"
   "ctrl_tw_row", "in", "144", "New row, layout of ctrl_tr_row. The bank adds the check bits"
   "ctrl_tw_flip", "in", "2", "Invert stored bit A, bit B"
   "ctrl_tw_flip_way", "in", "2", "Way entry that takes the flips"
   "ctrl_tw_flip_a, ctrl_tw_flip_b", "in", "6 each", "Bit positions in the 64-bit entry"
   "ctrl_age_valid", "in", "1", "Age update, flops written at edge c+2"
   "ctrl_age_set", "in", "6", "Set"
   "ctrl_age_mask", "in", "4", "Ways updated"
   "ctrl_age_value", "in", "16", "New ages"
   "ctrl_dc_valid", "in", "1", "Data command. The bank registers it in cycle c+1 and the macros act at edge c+2"
   "ctrl_dc_write", "in", "1", "1 writes ctrl_fd_data, 0 reads"
   "ctrl_dc_groups", "in", "2", "Groups. A read of both gives two beats, sector 0 first"
   "ctrl_dc_way, ctrl_dc_set", "in", "2, 6", "Row"
   "ctrl_dc_to_west", "in", "1", "Read beats go to the top (replay), else to the controller"
   "ctrl_dc_id", "in", "12", "Request ID of a replay"
   "ctrl_dc_line", "in", "1", "Replay of a line read"
   "ctrl_dc_error", "in", "1", "Force an error on replayed beats"
   "ctrl_dc_flip", "in", "2", "Invert bit A, bit B of codeword 0 of this write"
   "ctrl_dc_flip_a, ctrl_dc_flip_b", "in", "7 each", "Bit positions in the 72-bit codeword"
   "ctrl_fd_data", "in", "512", "Write data, in the cycle of the command"
   "ctrl_fd_poison", "in", "8", "Per codeword, store the poison code"
   "ctrl_vd_valid", "out", "1", "Victim or flush beat to the controller, all zero when not valid"
   "ctrl_vd_beat", "out", "1", "Sector"
   "ctrl_vd_data", "out", "512", "Corrected data"
   "ctrl_vd_ue", "out", "8", "Uncorrectable flag per codeword"
   "ctrl_init_done", "out", "1", "All 64 tag rows written invalid after reset"
   "ctrl_err_ce, ctrl_err_ue", "out", "1 each", "Pulse for a data read with a corrected or an uncorrectable codeword"
   "west_wd_data, west_wd_strb", "in", "512, 64", "W bus, the write data of the lookup whose verdict is in cycle n+4"
   "west_rd_valid", "out", "1", "Response beat, all zero when not valid"
   "west_rd_id", "out", "12", "Request ID"
   "west_rd_last, west_rd_error, west_rd_replay", "out", "1 each", "Last beat, error, beat of a replay"
   "west_rd_data", "out", "512", "Data"

Controller ports
~~~~~~~~~~~~~~~~

The controller's ``bank_*`` ports are the banks' ``ctrl_*`` ports above, with
inputs and outputs swapped. Broadcast fields (``bank_lk_*`` except the masks,
``bank_tw_set``, ``bank_tw_flip_way``, ``bank_tw_flip_a``, ``bank_tw_flip_b``,
``bank_age_set``, ``bank_dc_flip_a``, ``bank_dc_flip_b``, ``bank_fd_*``) are one
net to all four banks. ``bank_vd_*`` is the OR of the four banks, made in the top,
because the controller reads at most one bank a cycle. The other ports are below.

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 24 6 7 63

   "west_req_valid, west_req_header", "in", "1, 64", "Accepted request from the pin register, cycle n. The top sets bit 63 for a write with all 64 byte enables"
   "west_req_open", "in", "1", "The top's registered xbar_req_ready, before its reset gating. Low in cycle c means no request is accepted at edge c+1"
   "west_req_gaps", "out", "2", "Each bit set asks for one gap at the pins, bit 0 for a tag write and bit 1 for the other needs"
   "west_req_retire", "out", "1", "The oldest queue slot is free"
   "west_wq_valid, west_wq_index", "out", "1, 3", "The lookup of queue slot west_wq_index issued, cycle n+1"
   "west_wd_data, west_wd_strb", "in", "512, 64", "W bus copy, for parking"
   "west_sts_valid, west_sts_id, west_sts_hit, west_sts_way", "out", "1, 12, 1, 4", "Status record, cycle n+4"
   "west_ack_valid, west_ack_id, west_ack_error, west_ack_line", "out", "1, 12, 1, 1", "The top registers a beat of zero data at n+7 (two beats when west_ack_line)"
   "west_rsp_release", "out", "2", "Reserved beats returned by a read that waits for a fill"
   "west_rsp_grant", "in", "1", "One beat granted for a replay"
   "west_rsp_spent", "out", "2", "Grants spent by a replay command, 1 or 2, a one-cycle pulse from a flop"
   "west_cfg_valid, west_cfg_write, west_cfg_addr, west_cfg_wdata", "in", "1, 1, 12, 32", "Register access, one clk cycle"
   "west_cfg_done, west_cfg_rdata, west_cfg_error", "out", "1, 32, 1", "Answer, two cycles after west_cfg_valid"
   "west_link_up", "out", "1", "Banks initialized and the controller out of reset"
   "east_rd_valid, east_rd_addr, east_rd_id", "out", "1, 33, 7", "To the mem_rd pin registers"
   "east_rd_credit", "in", "1", "From the pin register"
   "east_fill_valid, east_fill_id, east_fill_beat, east_fill_data, east_fill_poison", "in", "1, 7, 1, 512, 1", "From the mem_fill pin registers"
   "east_fill_credit", "out", "1", "One fill credit"
   "east_wb_valid, east_wb_addr, east_wb_beat, east_wb_data, east_wb_poison", "out", "1, 33, 1, 512, 1", "To the mem_wb pin registers"
   "east_wb_credit", "in", "1", "From the pin register"
   "bank_init_done, bank_err_ce, bank_err_ue", "in", "4 each", "One bit a bank"

Inside the controller, ``ctrl_lookup`` owns the request queue, policy table,
registers, in-flight table, verdict and walker, and ``ctrl_mover`` owns the
eviction buffer, the fill store, the memory-side ports and the data commands. The
signals between them are driven from flops of the sender and are listed in the
controller's source. The one exception is ``write_next``, which tells the mover
in the cycle of the issue decision that the next lookup may be a write.

Sizes and throughput
--------------------

Throughput
~~~~~~~~~~

The slice takes one lookup a clock, less one for each tag write. A read hit or a
write hit to a dirty sector writes no tag, so a stream of them reaches one lookup a
clock and 64 bytes a clock. The workload goal is 990 lookups per 1,000 clocks,
which allows one slot in a hundred for other tag writes.

Group conflicts cost lookup slots without any tag write. In a stream of hits that
repeats a full write of sector 0, a read of sector 1 and a read of sector 0, the
read of sector 0 meets the write accepted two edges before it and is held. Each
hold closes two edges, the one that matches it and the one that the catch-all
closure adds (see Acceptance gaps and holds). The second closed edge moves the next
group, so that its read is not held, and the stream takes eight slots for six
requests. With three more reads of sector 1 in each group, every group is held,
and one slot a hold would give 857 lookups per 1,000 clocks. Neither stream writes
a tag, so both fall short of the requirement's one lookup a clock (see the table
below), which is an open item.

A missed line costs one lookup slot and one tag write slot, so misses run at one
line every two clocks at most. A line is 128 bytes, so this gives 64 bytes a clock
of fill, and the same of writeback when every victim is dirty in both sectors. Each
of the four byte rates has a goal of 63.0 bytes a clock.

That rate also needs the data arrays. A read miss whose victim is dirty in both
sectors uses the arrays of its way's bank five times: two victim reads, two fill
writes and one replay read. A bank serves one access per group at each edge, four
every two clocks, so misses reach one line every two clocks only when they
allocate in two or more banks. When every fill way of an instance lies in one
bank, the bound is one line every 2.5 clocks (51.2 bytes a clock of fill and of
writeback) for reads spread over both sectors, and one every 3 clocks (42.7 bytes
a clock) when every read is of sector 0, because that group then takes three
accesses a miss. A line read miss takes six accesses. The requirement's 64 bytes a
clock has no condition on the fill masks, so this is an open item as well.

The review run of the testbench (test=review3) prints these rates as figures that
no goal holds:

.. list-table::
   :header-rows: 1

   * - Stream, requests sent back to back
     - Figure
     - Bound
     - Run B13
   * - Full write of sector 0, read of sector 1, read of sector 0, all hits
     - Lookups per 1,000 clocks
     - 1,000
     - 750
   * - As above, with three more reads of sector 1
     - Lookups per 1,000 clocks
     - 1,000
     - 750
   * - Read misses of both sectors, fill ways in one bank, dirty victims
     - Fill and writeback bytes a clock
     - 51.2
     - 25.02 and 24.83
   * - Read misses of sector 0, fill ways in one bank, dirty victims
     - Fill and writeback bytes a clock
     - 42.7
     - 24.08 and 23.91

A line read hit closes the next edge for its second beat, so line read hits run
at one every two clocks, again 64 bytes a clock. A line read miss takes more: a
lookup slot, the closed edge for its second beat, a gap for its tag write and two
free slots in a row for the replay of its two beats. Line read misses therefore
fall well short of one line every two clocks. In run B13 (test=workload) they fill
and write back 25.61 bytes a clock, one line every five clocks, which is an open
item.

Read hits mixed with read misses also fall short of one lookup a clock less one
per tag write. The replay grants of the misses take room in the response buffer,
which then closes acceptance. The rates are given under Buffers, and they are an
open item.

The workload run of the testbench (test=workload, run B13) measured these rates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run B13
   * - Lookups per 1,000 clocks
     - 990
     - 1,000
   * - Read bytes a clock
     - 63.0
     - 64.00
   * - Write bytes a clock
     - 63.0
     - 64.00
   * - Fill bytes a clock, read sector misses
     - 63.0
     - 56.06
   * - Writeback bytes a clock, read sector misses
     - 63.0
     - 56.03
   * - Fill and writeback bytes a clock, read misses of sector 0
     - 63.0
     - 46.35 and 46.15
   * - Fill and writeback bytes a clock, line read misses
     - 63.0
     - 25.61 and 25.61

Each of the three miss streams follows its own setup: instance
0 holds all 16 ways of every set with lines dirty in both sectors, the oldest way
of set s lies in bank s mod 4, the misses go to new lines in sets 0, 1, 2 and on,
back to back, and the memory answers every read after 40 clocks. Read sector
misses alternate between the sectors. Credits never run short and
``xbar_rsp_ready`` stays high.

Fill and writeback are open for all three streams. Read sector misses come at one
every 2.28 clocks against two, misses of sector 0 alone at one every 2.76 clocks.

A replay needs a cycle in which no lookup is issued, and a stream of misses
gives exactly one such cycle per miss, the slot of its tag write. Each tag write
closes the pins for one edge, and its free slot reaches Q about six clocks after
the lookup, so a run of lookups comes back as a run of free slots of the same
length. The top therefore spaces the gaps (see Acceptance gaps and holds), and
lookups and free slots alternate. The mover also holds two replays, so that the
second can go in the next free cycle. Without either, filled entries waited for
their replays and the in-flight table filled up, so that misses retried.

At full rate the victim beats on ``bank_vd_*`` must also arrive every clock,
since all four banks share that bus. A line with both sectors left offers the
sector that the lookup of the cycle leaves free, and in a cycle without a lookup
it is read whole, with the second beat in the next cycle. In cycles without a
lookup, lines with one sector left go first, because a lookup cycle can only
serve them when it holds the other group.

The rest of the gap is lost on that bus. In run B5 it carried a beat in 87% of
the clocks of the steady fill window. A victim read cannot go when the fill write
or the replay of the cycle takes the bank of every waiting line, because a bank
takes one data command a clock. The memory reads then wait for their victims, a
full read queue makes misses retry, and the mover asks for gaps for the waiting
moves. A second data command port in the bank would help only in cycles without a
lookup, because in a lookup cycle the fill write and the victim read both need
the group that the lookup leaves free.

In-flight table
~~~~~~~~~~~~~~~

At full fill rate a line is allocated every two clocks, so every entry covers two
clocks of the time from allocation to retirement. ``IFT_ENTRIES`` entries keep
the full rate as long as that time stays under 2 x ``IFT_ENTRIES`` clocks:

.. list-table::
   :header-rows: 1

   * - Entries
     - Round trip covered
   * - 48
     - 96 clocks (80.0 ns)
   * - 64 (default)
     - 128 clocks (106.7 ns)
   * - 96
     - 192 clocks (160.0 ns)

The range 48 to 96 is allowed, and the trial synthesis set ``IFT_ENTRIES`` to
64. With 48 entries the lookup side of the controller is only about 9% smaller,
and the table covers 96 clocks of round trip instead of 128. ``mem_rd_id`` and
``mem_fill_id`` carry the entry number in 7 bits.

An entry keeps the set, PA[18:13] and the way of its line rather than the whole
address, since the bank's hit on that way confirms the line (see In-flight
search).

Buffers
~~~~~~~

The eviction buffer has 64 rows of 512 bits (4 KB, 32 lines). Victims use at most
16 lines of it and parked writes at most 8 rows, so no more than 40 rows are in
use at once. At full writeback rate a dirty line arrives every two clocks, so the
queue of 16 victim lines covers 32 clocks from a victim's allocation to its
writeback.

The fill store holds ``FILL_CREDITS`` = 12 beats. A beat returns its credit when
it is loaded into the bank write register, which never stalls, so 12 beats cover
a credit loop of 12 clocks at one beat a clock. The credit and fill pin registers
and the channel take about four of them, which leaves about eight clocks for a
beat to wait for its bank behind victim reads and replays.

The response buffer holds 13 beats. A read hit holds its reservation from
acceptance at n until its beat is captured at n+8, eight clocks. Because
``xbar_req_ready`` comes from a flop and needs room for two beats, about ten
beats are held at one beat a clock, and the other three carry replay grants. The
controller can hold up to four grants, and a read that misses has its released
beat granted straight back, so in streams that mix hits with misses the grants
hold more than two beats most of the time. Twelve beats were enough before the
return registers added a clock to the round trip, and the thirteenth beat, which
costs about 1,050 cells in the top, makes up for the beat that each read now
holds for that clock. A fourth grant still costs an accepted request, and
streams that mix hits with misses stay below the requirement. The review run of
the testbench (test=review3) sends read hits of one
instance to lines it holds in ways 0 to 7, with one read miss of a second instance
to a new line in its ways 8 to 15 in every k requests, back to back, with
``xbar_rsp_ready`` high:

.. list-table::
   :header-rows: 1

   * - Misses
     - Bound, lookups per 1,000 clocks
     - Run B13
   * - One in 4
     - 800
     - 680.8
   * - One in 8
     - 888.9
     - 764.7
   * - One in 16
     - 941.2
     - 802.9

The bound is one lookup a clock less one per tag write, counted from the misses
that the window reports. Each window prints its rate as a figure, and a goal of
the slice's sign-off holds it to its bound. This shortfall is an open item.

The request queue has eight slots in the top (write data and byte enables) and in
the controller (headers). A slot is used from acceptance at n until the verdict at
n+4 retires it, about six clocks at one request a clock, and ready again needs two
free slots, so eight slots keep one request a clock.

Cells
~~~~~

The figures below are those of the trial synthesis, against the plan's estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Trial synthesis
     - Sign-off ceiling
   * - ``l2s_bank``
     - 21,000 cells
     - 23,607 cells with clock gating, 4,351 registers (run S3; 28,213 without gating, run S1)
     - 42,000
   * - ``l2s_ctrl``
     - 21,000 cells
     - 57,254 cells with clock gating, 18,351 registers (run S3)
     - 42,000
   * - ``l2s_slice`` own logic
     - 12,000 cells
     - 21,732 cells (run S3)
     - 24,000
   * - whole slice
     - 117,000 cells, 52 macros
     - 173,414 cells, 52 macros (run S3)
     -

The controller exceeds both its estimate and its ceiling, mainly because of the
in-flight table, the 12-beat fill store and the bookkeeping of the eviction
buffer (victim queue, park slots and their byte enables). Its cell count is a
sign-off miss until it is reduced. The top's own logic is mostly storage. Its
response buffer (13 x 526 bits), write-data queue (8 x 576), two return
registers (2 x 527), five W register copies (5 x 576) and pin registers hold
about 16,400 flops. With the return registers and the W register copies,
synthesis of the top gives 26,231 cells (16,436 flops) against 21,868 before,
which is above the 24,000 cells of the table; the sign-off size check allows 1.5
times that figure. The OR of four banks was one OR4 cell a bit, and the two pairs
now take two NOR2 cells and an OR2 cell a bit.

Floorplan
---------

Outline
~~~~~~~

The slice was planned at about 315 um wide and 660 um tall, near the required 2:1.
The routed partitions are 251.1 x 159.84 um (bank) and 251.1 x 112.32 um
(controller), so the stack is 4 x 159.84 + 112.32 + 4 x 12 = 799.7 um, and with a
9 um margin at each end and the core margins the outline is 819.2 um tall. The
width follows from the 2:1 target: 819.2 / 2 = 409.6 um, less the partitions'
251.1 um and the core margins of 1.08 um, leaves 157 um for the two strips. The
west strip takes 102 um and the east strip 55 um, because the west strip holds
most of the slice's own logic (the crossbar registers, the request queue and the
response buffer, about 12,000 of its 13,051 flops). The outline is
409.2 x 819.2 um (2.0:1).

The five partitions form one column between the strips, so every bank touches
both. All traffic between partitions runs north and south, because a top-level
route over a partition can use only M7, which is vertical. No top-level bus
crosses the die from west to east.

.. code-block:: text

    y=819 +------+--------------------------+-----+
          |      |  u_bank3 (MX)            |     |
          |      +--------------------------+     |
          | West |  u_bank2 (MX)            | East|
          | strip+--------------------------+strip|
   xbar_  |      |  u_ctrl                  |     |  mem_
          |      +--------------------------+     |
          |      |  u_bank1                 |     |
          |      +--------------------------+     |
          |      |  u_bank0                 |     |
    y=0   +------+--------------------------+-----+
          x=0  102                         353   409

Partition sizes
~~~~~~~~~~~~~~~

Utilization is standard cells plus macros over the partition's core. The limits
are 52% in a bank and 54% in the controller. The partitions were first sized from
0.12 um2 a cell, before any synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``l2s_bank``
     - ``l2s_ctrl``
   * - Macros
     - 10 x 16.72 x 84 + 33.25 x 46.8 = 15,601 um2
     - 8 x 8.36 x 28 = 1,873 um2
   * - Cells (21,000 x 0.12)
     - 2,520 um2
     - 2,520 um2
   * - Height at the target, 250 um wide
     - 18,121 / (0.52 x 250) = 139.4 um
     - 4,393 / (0.54 x 250) = 32.5 um
   * - Planned size
     - 250 x 140 um
     - 250 x 34 um

This gave a stack of 4 x 140 + 34 + 4 x 12 = 642 um and an outline of 660 um
with a 9 um margin at each end. The floorplan now takes each core height from the
synthesized cell area at the partition's utilization limit, with the core 250 um
wide. The routed partitions have these sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - ``l2s_bank``
     - ``l2s_ctrl``
   * - Size
     - 251.1 x 159.84 um
     - 251.1 x 112.32 um

Banks
~~~~~

The ten data macros stand in one row along the bank's south edge, with the logic
along the north edge, next to the pins to the controller. Their pins are on M4
along one vertical edge, so a macro is placed R0 (pins west) or MY (pins east) and
never rotated. They are paired
MY and R0 so that each pair faces across one pin channel. The tag macro is at the
west end of the row, nearest the request entry. The row takes 10 x 16.72 + 33.25 =
200.5 um of the 250 um edge, which leaves about 8 um for each of the five pin
channels and the tag macro's channel. The macros obstruct M1 to M4, so M5 and M6
cross them.

Controller
~~~~~~~~~~

The eight register-file macros stand in one row (8 x 8.36 = 67 um wide), with the
logic beside them. The request path enters at the west edge and the memory ports
leave at the east edge, so the request queue and in-flight table belong toward the
west and the fill store toward the east.

Strips and channels
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Region
     - Width
     - Contents
   * - West strip
     - 102 um
     - Crossbar pin registers, status registers, request queue, response buffer,
       return path (banks 0 and 1 merge below the controller, banks 2 and 3
       above), AXI4-Lite slave, and at the south end the clock divider and reset
       synchronizers
   * - East strip
     - 55 um
     - Memory-side pin registers, fill distribution, writeback from the
       controller
   * - Channels
     - 11.8 to 12 um
     - Repeaters on the buses between partitions, and the OR gates that merge the
       banks' victim beats on their way to the controller

Buses between partitions
~~~~~~~~~~~~~~~~~~~~~~~~

Banks 0 and 3 face their neighbours, not the controller, so their buses to the
controller cross a whole bank on M7, and so do the controller's broadcasts to the
far banks. No repeater fits over a partition. The layout flow therefore buffers
every partition output whose loads lie beyond the next partition. The first buffer
stands in the channel at the driving pin, and one more stands in each channel that
the net passes, so no unbuffered wire spans more than one partition, about 172 um
of M7. Repair leaves these wires whole, because a repeater that it adds over a
partition can only be legalized into a strip, and its wires then cross the
partition sideways, where no layer runs.

Sideways runs are possible only in the channels, and the two channels beside the
controller carry those of two banks each. Bank 0 and bank 3 therefore make their
runs in their own outer channels, the first buffer standing under the load's pin.
The controller's broadcasts make their run once, in the channel where they already
reach bank 2, and go straight north and south from there. The OR gates of the
victim beat bus stand in the channel under the controller, at the x of the bank
pins that they join.

The west ends of the two channels beside the controller hold the tag row pins of
the near banks and the controller, and global routing finds them full. It then
leads some crossings to the outer banks round through the west strip, with
several hundred ohms of vias, instead of making their sideways run in those
gcells. The route stage therefore looks at the first global route and gives each
crossing that enters the strip a repeater in its loads' channel, straight below
or above its driver. The crossing then drops straight down M7, and its sideways
run starts from the repeater, in a channel that holds the pins of one partition.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Level
     - Edge
     - Pins
   * - ``l2s_slice``
     - West
     - ``xbar_*``, 1,188 pins
   * - ``l2s_slice``
     - East, 259 to 559 um
     - ``mem_*``, 1,115 pins
   * - ``l2s_slice``
     - South-west corner
     - ``clk``, ``clk_phase``, ``rst_n``, ``rst_axil_n``, ``axil_*`` (106 pins)
   * - ``l2s_slice``
     - South, west half
     - ``scan_en``, ``scan_in``, ``scan_out`` (183 pins)
   * - partitions
     - West
     - ``west_*`` and ``clk`` (at mid-height)
   * - ``l2s_ctrl``
     - East
     - ``east_*``
   * - partitions
     - Toward each other
     - Ports between banks and controller, on the edge that faces the other
       partition

The bank is one design, so its controller-side pins are on its north edge and
banks 2 and 3 are placed mirrored about the x axis (MX). Mirroring keeps every
macro's pins on a vertical edge, and the tag macro stays at the west end. The
controller has the per-bank ports of banks 0 and 1 on its south edge and those of
banks 2 and 3 on its north edge. The memory-side pins span the 300 um of the east
edge centred on the controller, because all their traffic goes to the controller's
east edge.

Each partition is moved by less than 0.192 um (the common period of the M4 and M6
tracks) so that its pins lie on the slice's routing tracks, because the router
reaches a partition pin only along a track. A bank placed MX cannot have both: its
height of 159.84 um is not a multiple of 0.192 um, so its M4 pins are put on
tracks and its 472 M6 pins stand 8 nm off them. Along the height of each mirrored
bank the slice's M6 tracks therefore take the bank's own offset. A bank height
that is a multiple of 0.192 um would put both layers on tracks without this.

Layers
~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Clocking
--------

Trunk
~~~~~

The clock enters at the south-west corner, where the chip's spine taps every
slice. The trunk runs north through the west strip and taps each partition's clock
port on its west edge at mid-height. Most flops and 44 of the 52 macros lie in the
banks, while the controller is mostly logic, so the two kinds of partition reach
different insertion delays inside. Each partition's routed view states its own
insertion delay as the earliest and latest clock tree paths behind its port, and
the tree builder takes a port as a sink that lies that far ahead of its registers.
It therefore pads the nearer and earlier taps itself, and the registers of all
five partitions and of the top arrive together. The routed views give a mean
insertion of 190 ps in the bank and 197 ps in the controller at the slow corner,
so the controller's tap comes about 7 ps earlier than a bank's, not 40 ps later
as first planned.

The nets from the clock pin to the partition ports form the trunk, and they get a
rule of double width and double spacing on M6 and M7. Every clock wire of the top
keeps to M4 and above, whose resistance is that of the M5 value that the tree is
built against. Without that limit the routed branches to the far banks came out
slower than the estimate, and the ports that met at the slow corner stood up to
110 ps apart at the fast one.

A trunk of equal repeaters, with the top's own tree built apart and pad cells in
front of the early ports, was tried first. It met the ports within 36 ps of each
other at the fast corner, but the top's own tree then had to wait for the far
banks, and its registers came to about 650 ps, over the 595 ps limit.

Budgets
~~~~~~~

All budgets are at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Segment
     - Budget
   * - Corner pin to any partition clock port
     - 300 ps
   * - Bank clock port to its flops and macros (mean)
     - 240 ps
   * - Controller clock port to its flops and macros (mean)
     - 200 ps (its routed view has 197 ps, see Trunk)
   * - Flops and SRAM clock pins about their partition's mean
     - within 15 ps
   * - Partition means
     - within 10 ps of each other
   * - Top port registers about the top's mean
     - within 30 ps
   * - Corner pin to any sink
     - 560 ps planned, 595 ps limit
   * - Corner pin to any ``clk_axil`` sink
     - within 15 ps of the main clock's mean, 714 ps limit
   * - Skew across the hierarchy
     - 86 ps planned, 100 ps limit

The latest sink is at 300 + 240 + 15 = 555 ps, planned as 560 ps. The 5% late
derate makes that 588 ps, which leaves 7 ps to the limit of 595 ps.

The skew plan counts two sinks in different partitions. Their flops can be 15 ps
either side of their means, and the means 10 ps apart, which gives 15 + 10 + 15 =
40 ps. The two clock paths share only the first stretch of the trunk, about 80 ps,
so about 460 ps of each is unshared. The 5% early and late derates on those
stretches add 0.10 x 460 = 46 ps, for 86 ps in all and 14 ps of margin. The SRAM
clock pins get no early offset, because that would add to this figure.

The paths that carry this skew at the fast corner are the one-cycle paths between
the partitions, from the banks' B3 results into the verdict and from the verdict
back to the banks.

The routed bank of run R1 (bank RTL without clock gates) measured the figures
below, the insertion at the slow corner. They are estimates, because the SRAM
clock pins and the SRAM timing come from the abstract views. No flat run across
the hierarchy has been made yet, and the controller has no clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Run R1
   * - Mean insertion, bank clock port to sinks
     - 240 ps
     - 208 ps
   * - Skew inside the bank
     - 30 ps (15 ps either side of the mean)
     - 21.9 ps
   * - SRAM clock pins about the mean
     - within 15 ps
     - -6 to +12 ps

The SRAM clock pins are left on the register tree with the flops, and they land
inside the flops' spread, so the bank needs no separate SRAM branch.

Divided clock
~~~~~~~~~~~~~

``clk_axil`` is ``clk`` divided by two in a ``clock_gate`` wrapper, whose enable is
a toggle flop that runs from power-up and is never reset. Its test enable is
``scan_en``, so the AXI domain shifts at the scan clock rate. The clock is defined
on the gate's output with ``-edges {1 2 5}``. ``clk_phase`` aligns the toggle to the
chip's 600 MHz clock, as the Dodoma-L2S Interface describes under Clocks. The
crossings between ``clk`` and ``clk_axil`` are synchronous and timed, with no
synchronizers. Every signal that crosses, but the main reset below, is held for a
whole ``clk_axil`` cycle.

The main domain takes its synchronized reset only at a ``clk`` edge that is also a
``clk_axil`` edge. A ``clk`` flop behind the synchronizer, enabled by the
divider's toggle, drives the reset of the main domain, and a ``clk_axil`` flop
takes the same value at the same edge and closes the AXI4-Lite readies. The
readies are therefore low before the logic behind them first sees the reset, and
they open again at the edge at which it leaves reset. They are gated by the
``clk_axil`` flop alone, because a gate from a ``clk`` flop that changes between
``clk_axil`` edges would leave about 60 ps of the 750 ps output budget. The path
into the ``clk_axil`` flop is an ordinary one-cycle ``clk`` path.

Both flops take the synchronizer output of the last two ``clk`` edges, so that a
two-cycle ``rst_n`` pulse between ``clk_axil`` edges, or one while the divider
leaves out an edge, is not lost. Against the synchronizer output alone, the main
reset then comes one to three ``clk`` cycles later (three only while the divider
leaves out an edge to align, as after power-up), and its release two or three.

SRAM hold
~~~~~~~~~

The SRAM views have one corner, so their 50 ps hold stays 50 ps at the fast
corner. An early SRAM clock would not provide it and would break the skew plan, so
the hold repair puts delay cells (HB3xp67 or HB4xp67, which the project frees from
the platform's don't-use list) on the SRAM inputs that miss hold at FF. Hold is
repaired to a slack of 10 ps at FF, of which about 6 ps covers what flat timing
loses inside a block and 4 ps covers differences in extraction.

The budget assumes the worst case of one delay cell on every SRAM input. A bank has
1,644 SRAM inputs (138 on each data macro and 264 on the tag macro), so the cells
would take 1,644 x 0.087 = 144 um2 with HB3xp67 and 168 um2 with HB4xp67. That is
5.7 to 6.7% of the bank's 2,520 um2 of cells, inside the 10% limit for hold
buffers. The controller's 1,136 register-file inputs would take about 100 um2, or
4%.

In run R1 the logic delay in front of the macros already covered hold on all but
two SRAM inputs, which got delay cells. All hold cells of the bank together take
3.4% of its cell area, and the worst hold slack at FF is +10.0 ps. These figures
are estimates, because they rest on the abstract SRAM views.

Timing budgets
--------------

Top ports
~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, since the chip
balances the slice's clock with its neighbours. The ports that pass gates inside
the block are listed in the Interface under Ports. Every other input goes
straight into a flop, and every other output comes straight from one. The gated
ports are timed within their budgets below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Left for the slice
   * - ``xbar_*``
     - ``clk``
     - 415 ps
     - 833.3 - 415 - 25 = 393 ps
   * - ``mem_*``
     - ``clk``
     - 335 ps
     - 833.3 - 335 - 25 = 473 ps
   * - ``axil_*``
     - ``clk_axil``
     - 750 ps
     - 1,666.7 - 750 - 25 = 892 ps
   * - ``clk_phase``
     - ``clk``
     - 415 ps, because it travels with the crossbar signals from the spine
     - 393 ps

The minimum delays are 20 ps on inputs and 0 ps on outputs. Every port is driven
by BUFx4_ASAP7_75t_R and loaded with 4 fF. ``rst_n`` and ``rst_axil_n`` are
asynchronous inputs into their synchronizers, bounded by a ``set_max_delay`` with
the hold check removed.

Partition ports
~~~~~~~~~~~~~~~

Every path between partitions is one cycle from flop or macro to flop or macro.
Of the 833.3 ps, the setup uncertainty takes 25 ps and the 5% derate about 40 ps,
which leaves about 770 ps:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - Sending partition, clock to output and buffering to its pin
     - 120 ps
   * - Top-level wire with repeaters
     - 150 ps
   * - Receiving partition, pin to capture with setup
     - about 500 ps

Each partition's constraints count from the mean clock arrival at its registers.
The sender's own timing already takes the 25 ps setup uncertainty from the
period, so every output has ``set_output_delay -max`` 688 ps
(833.3 - 25 - 120) to leave it the whole 120 ps, and ``-min`` 0. Every input,
``rst_n`` included, has ``set_input_delay -max`` 270 ps (120 + 150) and ``-min``
20 ps, which leaves the receiver 833.3 - 25 - 270 = 538 ps before the derate. The
scan ports are constrained in the shift mode only. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs loaded with 4 fF. The insertion-delay budgets at
the clock ports are those under Clocking.

Modes
~~~~~

There are two modes. In ``func``, ``clk`` runs at 833.3 ps and ``clk_axil`` at
1,666.7 ps with ``scan_en`` at 0. In ``shift``, ``scan_en`` is 1 and every clock
runs at 10 ns (100 MHz). The setup uncertainty is 25 ps and the hold uncertainty
8 ps. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as
well. The SRAMs, which have only one view, get a 10% derate.

Power
-----

A partition has M1 rails with M2 followpins, M5 and M6 straps, and its supply pins
on M6. M5 straps also cross the macros. The top has M7 straps to reach the
partition pins and an M8 and M9 mesh. Supply comes from flip-chip bumps, VDD and
VSS each on a 40 um square grid offset by 20 um from each other, so the slice has
about 120 of each. A bump is a 16 um pad on the M9 straps.

The static drop limit of 2% a rail is shared between the levels, because their
drops add. A partition may drop 0.8% from its supply pins, and the top 1.2% from
the bumps to the partition pins. At the typical corner's 0.7 V these are 5.6 mV and
8.4 mV.

The macro power used for the drop is 3 mW for each 256x128 and 64x256 macro and
1.5 mW for each two-port macro. That gives 33 mW a bank, 12 mW in the controller
and 144 mW in all. Cell power comes from the workload run of the testbench. At
the top each partition counts with the power of its own sign-off run, and its
current enters the top's grid along its M6 supply pins, through every M6 to M7
via, because the partition's own straps spread it over its whole area.

Test
----

The design has full scan. Flops use synchronous reset, because no ASAP7 scan flop
has an asynchronous one. The reset synchronizers (``sync_2ff``) have no
asynchronous clear either, because both clocks run during reset. The divider's
clock gate sits in the ``clock_gate`` wrapper around ICGx1_ASAP7_75t_R, with the
test enable on ``scan_en``. Synthesis also turns register enables into the kit's
ICG cells. It ties their test enables, and the layout flow joins them to
``scan_en`` with the scan flops, so that every gated register shifts.

Each bank has eight chains on its own ports and the controller 32, because it
holds 18,351 scan flops against a bank's 4,351, so that every chain comes near
600 flops. The RTL ties ``scan_out`` to 0,
and the layout flow swaps the flops and stitches the chains by location after the
first global placement. SDFHx1 has only an inverted output, so a chain inverts at
every flop. Shift runs at 100 MHz in mode ``shift``.

At the top, every partition chain has a scan port of its own, and the RTL wires
the port straight to the partition, so no slice flop sits on a partition chain.
The ports follow the stack from the south. The slice's own flops take the ports
above them, and the layout flow stitches these chains by location after the first
global placement. The RTL ties their ``scan_out`` to 0. ``SCAN_CHAINS`` is 91:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Flops in each
   * - 0 to 7
     - ``u_bank0`` chains 0 to 7
     - 635 (5,077 / 8)
   * - 8 to 15
     - ``u_bank1`` chains 0 to 7
     - 635
   * - 16 to 47
     - ``u_ctrl`` chains 0 to 31
     - 576 (18,421 / 32)
   * - 48 to 55
     - ``u_bank2`` chains 0 to 7
     - 635
   * - 56 to 63
     - ``u_bank3`` chains 0 to 7
     - 635
   * - 64 to 90
     - slice flops
     - about 609

The partition figures come from the routed partitions that the slice's layout R1
used. Synthesis of the slice gives 16,436 flops of its own, with the return
registers and the five write-data registers, so the 27 slice chains hold about 609
each, which lies within the 576 to 635 of the partition chains. No slice chain may end on a synchronizer's first stage.

Protocol models
---------------

Miss handling, same-line ordering, the replay on check-bit errors and the
repartition walk are the main risks of the design, so they are model-checked in
Murphi before and alongside the RTL. One model covers the messages (requests,
in-flight entries, fills, writebacks, buffer rows, parked writes and the walker),
and one covers the lookup pipeline cycle by cycle with the corrections, rewinds and
row grants above. ``make model`` runs both. Their sizes, what they leave out, and
the sequences they found are described in the Dodoma-L2S Protocol Models, and each
of those sequences is a case of the testbench.

Three of their rules changed the design as it was planned. They are stated above,
under Misses, fills and writebacks and under Repartition:

- An entry stays closed from its fill until its replays are issued, its victim is
  sent and no lookup that captured it is still ahead of the verdict.
- A write retries on an entry that holds a waiting read.
- A flushed line holds its way and blocks the misses of its set until its
  writeback is sent.

Targets
-------

The sign-off command measures timing, power, drop, routing and the checks of the
netlist. The project's own scripts measure the targets below, and each stays listed
as pending with its figure until it is met.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Target
     - Limit
     - Measured by
   * - Utilization, bank and controller
     - 52%, 54%
     - placement check
   * - Channels between partitions
     - at most 12 um
     - placement check
   * - SLVT share of cells
     - at most 35%
     - cell count of each netlist
   * - Hold buffer area
     - under 10% of cell area
     - cell count after routing
   * - Insertion from the corner pin, ``clk`` and ``clk_axil``
     - 595 ps, 714 ps
     - flat timing
   * - Skew across the hierarchy
     - 100 ps
     - flat timing
   * - Status and first beat of a hit
     - 7 and 12 clocks
     - testbench assertions
   * - Throughput
     - see Throughput
     - testbench workload run
   * - Scan shift through every chain
     -
     - scan simulation
   * - No unknown control output after reset
     -
     - four-state simulation
   * - Setup and hold across the hierarchy
     - at both corners
     - flat timing with extracted parasitics

The measured figures are given in the Integration notes, each with the run that
made it.
