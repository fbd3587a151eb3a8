Dodoma-L2S Protocol Models
==========================

Miss handling, same-line ordering, the replay of lookups and the repartition walk
are checked with two Murphi models before their RTL is written. The message model
follows requests, in-flight entries, eviction buffer rows, parked writes, fills,
writebacks and the walker as separate events, and treats each lookup verdict as
one step in acceptance order. The pipeline model follows the lookup pipeline edge
by edge, with the tag macro, the in-flight table and the three older verdicts that
the verdict stage corrects with. Both are checked exhaustively by rumur at the
smallest sizes at which requests collide.

Running the models
------------------

You run both models with ``make model``, or alone with
``make -f model/murphi/model.mk model``. The target needs the Debian package
``rumur``. It generates each checker with four threads, compiles it with
``-O2 -mcx16`` and runs the checkers one after another, with their logs in
``build/murphi/``. A checker that finds an error prints the failed property and
leaves the trace in its log. A checker that runs past 300 s fails. The target is
not part of CI.

The message model runs in two configurations, made from the same file by the
constant ``REPARTITION``:

* ``messages``: three lines of instance 0 compete for two ways, with no
  repartition.
* ``messages_repartition``: two lines of instance 0 and one line of instance 1.
  Instance 0 starts with both ways and gives up way 1, which instance 1 then
  receives through a policy write.

Results of the last run, on four threads:

.. csv-table::
   :header: "Model", "States", "Rules fired", "Time (s)", "Result"

   "messages", "2,656,591", "9,188,418", "80", "no error"
   "messages_repartition", "358,001", "1,292,367", "12", "no error"
   "pipeline", "826,351", "3,083,046", "50", "no error"

Most of the time goes into the liveness pass that follows the search.

What is checked
---------------

Every model checks the same four properties. A property that fails stops the
checker with a trace.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A line of an instance is held by at most one way. A line is in at most one
       of these places: the tags (with no fill pending), an in-flight entry that
       has not been filled, or a buffer row as an unsent dirty victim. The rows in
       use stay within the pool.
   * - Data
     - A read returns the value made by all the writes accepted before it and
       by none after it, whether it hits, waits on a fill or follows a
       writeback and a refetch.
   * - Order
     - Requests of one instance to one line take effect in acceptance order. This
       follows from the data check, because each read records its expected value
       when it is accepted.
   * - Deadlock
     - From every reachable state, a state with no request outstanding and no
       entry in flight can be reached (a rumur ``liveness`` property). Credits
       and memory latency are delays that can always end, so the property fails
       only where no order of events completes the outstanding requests.

The message model also checks isolation. No fill mask overlaps another
instance's hit or fill mask, each fill way is a hit way, and after the walk way 1
holds no line of instance 0.

In the message model, a message that arrives in a state that does not expect it
is an error. A fill must find its entry with the read sent, not yet filled and its
victim already read out.

Message model
-------------

.. list-table::
   :header-rows: 1

   * - Size
     - ``messages``
     - ``messages_repartition``
   * - Sets
     - 1
     - 1
   * - Ways
     - 2
     - 2
   * - Instances
     - 1
     - 2
   * - Lines
     - 3 (all of instance 0)
     - 2 of instance 0, 1 of instance 1
   * - In-flight entries
     - 2
     - 2
   * - Buffer rows
     - 2
     - 2
   * - Request queue
     - 1
     - 1
   * - Read waiter slots per entry
     - 1
     - 1
   * - Data values
     - 1 bit
     - 1 bit

Each write is a partial write. It is modelled as an increment of the line's
value, so the result depends on the data it is merged into, and a fill merged
under a parked write gives the right value only when the fill itself is current.
Memory returns a fill at any time after the read is sent. A writeback is applied
to memory as it is sent, which is what the channel's promise to keep a read
behind an earlier writeback of the same line gives a later read.

The lookup is one step, taken by the oldest request. It hits, joins a miss in
flight, allocates, answers a request without fill ways, or retries with no
change. The mover steps are the victim read into its row, the memory read, the
fill write with the parked data merged, the replay of the waiting read, the
writeback and the retirement.

Pipeline model
--------------

One rule is one rising edge of ``clk``. It decides the verdict of the oldest
lookup, retires entries, writes a pending tag row into the macro or takes a new
one, ages the table entries, shifts the verdict history, and then rewinds or
advances the younger lookups and takes a new request at the pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - What the model keeps
   * - Issue (Q)
     - n+1
     - the request
   * - Search (C2, B2)
     - n+2
     - in-flight match and victim block from the table as it stood before the
       edge, and the tag row as the bank gives it: the newest pending row, else
       the macro's row
   * - Tag read (B3)
     - n+3
     - the row, and whether it met a check-bit error
   * - Verdict (C4)
     - n+4
     - the tag row written by the verdict, kept for three edges
   * - Pending row
     - n+5
     - the row waits in the bank, and enters the tag macro at an edge that
       captures no lookup

The verdict uses the row of the newest older verdict that wrote the tags, and
falls back to the row read at B2 only when none of the three did. It sees an
entry allocated within the last three edges even though the C2 search did not.
Lookups are never held for a tag write. A pending row enters the macro only at an
edge at which no lookup moves from Issue to Search, and the lookup in Issue waits
only while the pending rows are full. A retry discards the oldest lookup and all
younger ones, and they are issued again in order from the next edge. A corrected
tag error scrubs the row with the merged row and then retries.

.. list-table::
   :header-rows: 1

   * - Size
     - ``pipeline``
   * - Sets, ways, instances
     - 1, 1, 1
   * - Lines
     - 2
   * - In-flight entries
     - 2
   * - Buffer rows
     - 2
   * - Pending tag rows
     - 2
   * - Request queue
     - 3 (enough to fill Q, C2 and B3 on three edges in a row)
   * - Corrected tag errors
     - at most 1 in a run
   * - Data values
     - 1 bit

The bank's data path is taken as correct: a speculative read returns the data of
all older writes, which the bank gets from its merge register and from the hold
of Q against a write two lookups ahead. A fill is written at the earliest three
edges after its allocation.

Rules the models settle
-----------------------

The specification must state the rules below, and the testbench must check them.
Each rule in the table was shown necessary by a counterexample from the models,
which you get back by setting the named constant to ``false``. Case 2 also needs
``ADDRS`` = 4 and the option ``--deadlock-detection stuttering``, which reports
the hang during the search.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Rule
     - Constant
     - Case
   * - A dirty victim's address blocks requests to its line from the verdict
       that picks it until its writeback is sent, whether or not its data is in
       a buffer row yet.
     - ``VICTIM_BLOCKS_AT_ALLOC``
     - 1
   * - A miss takes its victim rows and the row for its parked write together at
       the verdict, or it retries. The pool must hold at least as many rows as one
       miss takes (four in the slice: two victim sectors and two parked sectors).
     - ``ROWS_TAKEN_TOGETHER``
     - 2
   * - A write to a line whose in-flight entry holds a waiting read retries until
       the entry retires. A read may join an entry that holds parked writes.
     - ``WRITE_WAITS_FOR_READER``
     - 3
   * - A flush entry reserves its way, as a miss does, until it retires. No miss
       of any instance can then pick the way before the flushed line has been
       read out.
     - ``FLUSH_RESERVES_WAY``
     - 4
   * - An entry retires at an edge only when no lookup in C2 or B3 matched it and
       no lookup in Q has its line, because the Q lookup captures its C2 match at
       that same edge.
     - ``RETIRE_WAITS_FOR_ISSUE``
     - 5
   * - A lookup reads the newest pending tag row of its set in place of the
       macro's row.
     - ``PENDING_ROW_BYPASS``
     - 6

These rules were also needed to write the models, and they hold in all runs:

* An entry is closing once its fill is written. Every lookup of its line retries
  until it retires.
* An entry retires only when its fill is written, the replay reads of its waiting
  reads have been issued to the bank, and its victim has been sent or was clean.
  The entry is then removed within one edge after the retry that emptied the
  pipeline, so a stream of retries on its line cannot keep it alive.
* A write that parks on an entry sets the dirty bit of the allocated way when it
  is clear. With the waiting-read rule a write only ever joins a write miss,
  whose allocation is already dirty, so the models do not need this write.
* The verdict treats the victim of each allocation among the three older
  verdicts as blocking. This is case 1 inside the pipeline, shown by the
  two-way copy described under Larger runs.
* A victim is read into its row before the line's memory read is sent, and the
  fill is written only after that.

Testbench cases
---------------

Each counterexample below is a case for the testbench. Lines X, Y, Z and W map to
one set and belong to one instance unless the case says otherwise. The design
must give the outcome shown.

Case 1, refetch of an unsent dirty victim
   Write X misses into way 0 and fills, so X is dirty. Read Y misses and picks
   way 0, so X leaves the tag and waits for its buffer row. Read X then misses,
   picks way 1 and sends its memory read while the newest X is still in the
   slice. The design must retry read X until the writeback of X is sent, and
   read X must return the written data. Repeat with ``mem_wb_credit`` withheld
   and with read X one to three clocks behind read Y.

Case 2, buffer rows taken by parked writes
   Read X misses and a write hits it, so X is dirty. Write Y misses and fills,
   so Y is dirty. Write Z misses with victim Y and write W misses with victim X.
   If each parked write takes a row and the victims wait for rows, the two
   parked rows fill a pool of two, neither victim gets a row, no memory read is
   sent and the slice hangs with all credits available. The design must retry
   write W until both its rows are free. Run it in the slice with all 64 rows
   held by parked writes and unsent victims, then return the credits.

Case 3, write after a read that waits on the same line
   Read X misses and waits for the fill. Write X then finds the entry in flight
   and parks. The fill is merged with the parked data before the read is
   replayed, so read X returns the data of a write accepted after it. The design
   must retry write X until the entry retires, and read X must return the old
   data.

Case 4, fill into a way that is still being flushed
   Instance 0 reads X, which is allocated in way 1, and then writes it, so X is
   dirty. A repartition removes way 1 from instance 0, and the walker enters X
   in the in-flight table for its flush. Instance 1 receives way 1, and its read
   Y misses into way 1 and fills before X has been read out. X's writeback then
   carries Y's data, and a later read of X by instance 0 returns it. The design
   must hold way 1 for the flush entry until it retires, so read Y retries and
   read X returns the written data.

Case 5, entry retired at the edge of a search
   Write X misses and allocates entry E. Read Y, behind it, retries because the
   only way is reserved. Read X is issued, and its C2 search captures E at the
   same edge at which E, filled, retires. Read Y then allocates E for Y, and read
   X joins Y's miss at its verdict. The design must keep E until read X has
   passed C4, so read X retries and returns the data of write X.

Case 6, tag read while the tag write is pending
   Write X misses, and its verdict sends the new row to the bank. Read X,
   accepted at the edge of that verdict, has its tag captured while the row still
   waits for a free slot. Read from the macro alone, it sees the old row, and the
   write lies four verdicts back, outside the corrections, so the verdict sees no
   valid X while the table holds X in flight. The design must give the lookup the
   pending row. The testbench checks that read X joins the miss and returns the
   written data.

What the models leave out
-------------------------

The models leave out the following, which the testbench must cover:

* Sectors and line reads. A line is one sector, so a miss takes at most one
  victim row and one parked row, and the read of sector 1 one clock after a miss
  on sector 0 appears only as a second lookup of the same line.
* Byte enables and full-sector writes. Every write merges into the old data.
* Ages and the replacement order. The message model picks any free fill way and
  the pipeline model has one way.
* Response beat reservations, grants and the response buffer. Crossbar, memory
  and credit delays are free, so withheld credits appear only as delays.
* The acceptance gaps at the pins and the other holds of Q. A lookup waits in
  Issue only while the pending tag rows are full, and a pending row enters the
  macro at any edge without a capture, so every order of tag writes and lookups
  is reached.
* Resets, ``mem_link_up``, and credit counts after reset.
* Uncorrectable tag errors, data check bits and poison. The pipeline model
  injects one corrected tag error.
* More than one set, the set groups, policy writes other than the one that gives
  way 1 to instance 1, and a refused second repartition.
* The AXI4-Lite side.

The message model has a request queue of one, so the queue and the rewinds are
checked only in the pipeline model. The pipeline model has a single way in
``make model``, and case 1 needs two.

Larger runs
-----------

Two sizes that matter exceed the five minutes of ``make model`` and were run once
on copies of the models. The copies replace the liveness property with rumur's
stuttering deadlock detection, which finds a state from which every enabled rule
leads back to the same state, but not a cycle of retries. The copies are made by
changing the constants and the ``liveness`` line with ``sed``.

.. csv-table::
   :header: "Copy", "Change", "States", "Time (s)", "Result"

   "messages, four lines", "``ADDRS`` = 4", "30,854,169", "435", "no error"
   "pipeline, two ways", "``WAYS`` = 2, ``LINES`` = 3", "46,520,000", "600", "no error, search not complete"

The four-line message copy reaches case 2 and shows that taking the rows together
avoids it. The two-way pipeline copy was stopped at 600 s with states still
queued, so it covers only the states it reached. It does reach case 1 inside the
pipeline. With the check of the older allocations' victims removed from its
verdict, it fails the ownership check after 20,486 states. Write X hits a clean X
in way 0 and sets its dirty bit, read Y misses one edge later and takes way 0 with
victim X, and read X, one edge behind read Y, sees X gone from way 0 and allocates
way 1 while X waits for its buffer row. The testbench runs this sequence as part
of case 1.
