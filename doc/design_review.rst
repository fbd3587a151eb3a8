Dodoma-L2S Design Review
========================

The architecture plan of the slice was reviewed against its requirements by
working concrete cases through it and recomputing its budgets. Every finding below
was shown with a failing case. Rows R1 to R13 and N1 come from the first review
and rows S1 to S6 from a second one, and all of them held for the plan as it was
written. Row M1 collects the sequences that the protocol models found in the plan,
which the Dodoma-L2S Protocol Models describe as cases 3 to 5. The fixes are part
of the Dodoma-L2S Specification and the Dodoma-L2S Interface, and the user-visible
outcome of each sequence is listed in the Interface, section Sequences from the
design reviews.

A later change to the architecture is reviewed the same way and added here.

The Result column gives the state of the testbench on the RTL of commit 7196cfb.
Its data, status order, way mask and isolation checks pass in all ten runs, and
test=errors passes whole. The other runs fail, eight of them on the status latency
check, whose limit of 7 clocks is an open target of the Dodoma-L2S Specification
(Lookup pipeline), and test=workload on its fill and writeback rates. The routed
figures are those of the bank's run R1 and are estimates, because they rest on the
abstract SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 14 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A lookup decides on tags, ages and in-flight state that the three lookups
       ahead of it have not yet written. Two misses to one set pick the same way,
       a read of sector 1 right after a miss on sector 0 fetches the line twice
       and loses a write made in between, a write hit followed by a miss evicts the
       line as clean, and a lookup can join an entry that has retired.
     - high
     - The verdict applies the pending updates of the three older lookups. A miss
       to a line just allocated joins it, reserved ways and ways with a fill in
       flight are never picked, and an entry retires only after every lookup that
       saw it has passed the verdict.
     - bench test=review and test=tagwrite (every distance from 1 to 8 clocks in
       each bank), protocol model (pipeline)
     - model passes. 7196cfb: data checks pass in test=review, run fails on hit
       latency (n+9). test=tagwrite on 6beb3db: no data, way or writeback error;
       the run fails only on late hit statuses (worst n+10). It caught each of
       three seeded faults that drop the correction from one older lookup
   * - R2
     - The tag macro writes whole rows. Dirty-bit writes to two ways of one set on
       consecutive clocks lose the first, and a fill that writes the row from the
       copy read at miss time reverts the set. Reading the row again for every fill
       drops fill bandwidth to about 43 bytes a clock.
     - high
     - Every tag write completes an access that read the same row, merged with the
       pending updates. A miss writes its tag once at allocation, and a fill writes
       no tag.
     - bench test=review, test=tagwrite, test=workload (fill rate)
     - 7196cfb: data checks pass in test=review, run fails on hit latency
       (n+9). test=workload fails, fill 34.92 bytes a clock (goal 63.0)
   * - R3
     - A line read hit and a sector read hit in another bank one clock later put
       two beats on the response port in one cycle, and back-pressure on
       ``xbar_rsp_ready`` drops beats.
     - high
     - Response buffer in the west strip. A request is accepted only with room
       reserved for all its beats, and back-pressure stops the request port.
     - bench test=review
     - 7196cfb: data checks pass in test=review, run fails on hit latency
       (n+9)
   * - R4
     - Two partial writes to one sector on consecutive clocks. The second reads the
       row before the first has written it, and writes the old bytes back.
     - high
     - The bank keeps the merged row in a register and forwards it to a read of the
       same row, and the controller never lets a read and a write meet in one group.
     - bench test=review
     - 7196cfb: data checks pass in test=review, run fails on hit latency
       (n+9)
   * - R5
     - A partial write to a line whose fill is in flight is replayed as a read, and
       its data, held only in the pin register, is lost.
     - high
     - Write-allocate. The data of a waiting write is parked in a buffer row with its
       byte enables and merged into the fill.
     - bench test=review
     - 7196cfb: data checks pass in test=review, run fails on hit latency
       (n+9)
   * - R6
     - A dirty victim stays reachable while it is evicted. A write to it after the
       copy is lost, a read with writeback credits at zero fetches stale data, and
       with the buffer full a fill overwrites the victim.
     - high
     - The victim leaves the tag at allocation, requests to it wait until its
       writeback is sent, the channel keeps a read behind an earlier writeback of
       the line, and a miss sends its read only once its victim holds buffer rows.
     - bench test=review, protocol model (messages)
     - model passes. 7196cfb: data checks pass in test=review, run fails on hit
       latency (n+9)
   * - R7
     - A stored tag error is read again by every replay, so the request never ends.
       At power-up nearly every random tag entry fails its check, and the rest give
       false hits or dirty garbage.
     - high
     - Correct, write back and replay. A double error or a repeated one invalidates
       the way, is counted and ends as a miss with an error when the line may have
       been dirty. After reset all 64 rows are written invalid while the ports are
       held off.
     - bench test=review, bench test=errors
     - 7196cfb: test=errors passes. Data checks pass in test=review, run fails on
       hit latency (n+9)
   * - R8
     - A dirty victim sector with a double error enters the buffer without check
       bits and leaves as good data, and a migrated sector gets fresh check bits.
     - high
     - Poison bit per buffer row and ``mem_wb_poison``. Lines are flushed and never
       migrated, so no sector gets new check bits on its way through the buffer.
     - bench test=review, bench test=errors
     - 7196cfb: test=errors passes. Data checks pass in test=review, run fails on
       hit latency (n+9)
   * - R9
     - During a repartition a miss carrying the old fill mask allocates a departing
       way after the walker has passed the set, so a dirty line is stranded. Policy
       writes and a second command mid-walk let another instance evict the lines or
       skip sets.
     - high
     - Wait until no pipeline stage or in-flight entry holds a departing way before
       the walk, enter each moving line in the in-flight table, refuse policy writes
       and REPART while busy, never let a fill mask overlap another instance's
       masks, clear departing ages, and change a set group only with no lines.
     - bench test=review, bench test=repart, protocol model (messages)
     - model passes. 7196cfb: data checks pass in test=review and test=repart,
       both runs fail on hit latency (n+9, n+8)
   * - R10
     - ``rst_n`` alone in mid-traffic lets fills of old reads match reused IDs and
       restarts credits too high, a registered ready completes a handshake on the
       asserting edge, and a divider cleared by ``rst_n`` stops ``clk_axil`` with no
       way to know its phase.
     - high
     - ``mem_link_up``, ready, valid and credit outputs gated by the synchronized
       reset, AXI4-Lite readies low while either domain is in reset, and a divider
       that is never reset and is aligned by ``clk_phase``.
     - bench test=review, bench test=reset
     - 7196cfb: data checks pass in test=review and test=reset, both runs fail on
       hit latency (n+9, n+8)
   * - R11
     - Flops 25 ps late, SRAM pins 40 ps early and 20 ps between partitions give
       85 ps, and 5% OCV on the unshared clock paths adds about 46 ps, for 131 ps
       against 100 ps.
     - high
     - No early SRAM clock, flops within 15 ps of their partition's mean, means
       within 10 ps, OCV as its own line, about 86 ps in all.
     - flat skew and insertion on the first clock tree, both corners
     - flat not yet run. Bank run R1 alone: skew 21.9 ps, mean insertion 208 ps
       at SS against 240 ps, SRAM clock pins -6 to +12 ps about the mean
   * - R12
     - With one timing corner the SRAM hold stays 50 ps at the fast corner, where an
       early SRAM clock offset shrinks to about 15 ps. Two buffers an input would
       take about 10% of a bank's cell area.
     - medium
     - HB3xp67 or HB4xp67 delay cells on the SRAM inputs that miss hold, budgeted
       at one an input, about 6 to 7% of a bank's cell area.
     - hold-buffer area on the first clock tree
     - bank run R1: delay cells on two SRAM inputs, hold cells 3.4% of cell area,
       hold +10.0 ps at FF. Controller not yet run
   * - R13
     - The partition sizes assumed two different cell areas, 0.087 um2 a cell in the
       bank and 0.168 um2 in the controller, so with one figure the bank reaches 57%
       and the controller 37%.
     - medium
     - Both sized from 0.12 um2 a cell, bank 250 x 140 um and controller 250 x 34 um.
     - utilization of the trial placement, outline set at RTL freeze
     - trial placement 51.6% and 54.4%, outline open
   * - N1
     - Counted from the corner pin, the crossbar and memory port budgets leave
       outputs up to 175 ps late.
     - none
     - Not taken. Port budgets count from the mean clock arrival at the registers,
       because the chip balances the slice's clock with its neighbours. The top's
       port registers stay within 30 ps of its mean arrival instead.
     - sign-off clock check (port registers)
     - not yet run at the top
   * - S1
     - A dirty victim X that has no buffer row yet is found neither in the tags nor
       in the buffer. A read of X then misses, fetches the old data from memory, and
       the newer data is written back after it. The same happens one to three clocks
       after the allocation, because the buffer search is too early.
     - high
     - A dirty victim blocks the misses of its set from the allocation on, and the
       verdict's corrections include the victims of the three older lookups. A
       miss in the set retries until the victim's writeback is sent.
     - bench test=review2, protocol model (messages)
     - model passes. 7196cfb: data checks pass in test=review2, run fails on hit
       latency (n+8)
   * - S2
     - With the buffer full of victims and credits withheld, writes to 32 absent
       lines take all 64 rows once credits return. No miss can then get a row for its
       dirty victim, so none sends its read, no fill frees a row, and the slice hangs.
     - high
     - A miss takes its victim rows and its park row together at the verdict, or
       retries.
     - bench test=review2, protocol model (messages)
     - model passes. 7196cfb: data checks pass in test=review2, run fails on hit
       latency (n+8)
   * - S3
     - A full-sector write three clocks behind a miss that took way W still finds the
       old tag valid in W and writes its data there, over a dirty victim that has not
       been read out. The victim is lost and the write is sent to the victim's
       address.
     - high
     - The bank writes crossbar data only after the controller's corrected verdict,
       at n+6, into the way the verdict names. Read hits that the verdict cancels
       never reach the response buffer.
     - bench test=review2
     - 7196cfb: data checks pass in test=review2, run fails on hit latency
       (n+8)
   * - S4
     - Reserving two beats for every line read until its fill returns needs 65,536
       flops in the response buffer, or limits fills to 23 bytes a clock. In
       reservation order, a hit behind a miss waits for the miss's fill.
     - high
     - A read that misses returns its reservation at the verdict, its replay gets a
       grant ahead of new requests, and beats leave in the order their reads start.
       The buffer has 12 beats.
     - bench test=review2, bench test=workload
     - 7196cfb: data checks pass in test=review2, run fails on hit latency
       (n+8). test=workload reads 64.00 bytes a clock and fails on fill and
       writeback, 34.92 each (goal 63.0)
   * - S5
     - A partial write re-encodes a codeword with a double error, so it reads as good
       data, and a poisoned sector read back from memory is stored with good check
       bits.
     - high
     - A codeword that was uncorrectable and is not wholly written is stored
       uncorrectable, and ``mem_fill_poison`` stores a poisoned fill the same way.
     - bench test=review2, bench test=errors
     - 7196cfb: test=errors passes. Data checks pass in test=review2, run fails on
       hit latency (n+8)
   * - S6
     - An asynchronous clear on the reset synchronizer drops the AXI4-Lite ready in
       mid-cycle. The master still samples it high, the slave does not, and no write
       response ever comes.
     - high
     - Reset synchronizers without an asynchronous clear, so that assertion and
       release start at a clock edge and the gating paths are timed.
     - bench test=review2, timing of the reset gating
     - 7196cfb: data checks pass in test=review2, run fails on hit latency
       (n+8). Timing of the reset gating not yet run
   * - M1
     - A read that waits on a fill and a later write to the same line share the
       entry, so the fill is merged with the write and the read returns data from
       after it. An entry retires at the edge at which a younger lookup captures
       it in the search, and that lookup then joins another line's miss. Another
       instance's miss fills the way of a flushed line before the line has been
       read out, so the writeback carries the wrong data.
     - high
     - An entry stays closed from its fill until the replays of its waiting reads
       have been issued, its victim has been sent and no lookup that captured it
       is still ahead of the verdict. A write to an entry with a waiting read
       retries until the entry retires, and parks only on an entry without one,
       before the fill. A flushed line holds its way and blocks every miss in its
       set until its writeback is sent.
     - bench test=review2, protocol models (messages, pipeline)
     - models pass. 7196cfb: data checks pass in test=review2, run fails on hit
       latency (n+8)

Lookup-slot change
------------------

The change keeps every lookup's status within 7 clocks by taking the slots that
the slice needs for itself as gaps at the pins instead of from accepted requests.
Tag row writes wait in a ring of four pending rows in each bank, a lookup reads the
newest pending row of its set, and backstop holds remain. It was reviewed in the
same way, from the requirements, the Dodoma-L2S Specification and the Dodoma-L2S
Interface only, and rows L1 to L8 hold its findings. Each is covered by a sequence
of test=review3. The testbench also checks in every run that ``xbar_req_ready`` is
low at each edge that the first four cases of the Interface's acceptance table
close.

The Result column gives the state of the testbench on the RTL of commit e85df9e,
in Verilator and in the four-state simulator, which print the same results.
test=review3 fails in case 6. Verilator stops at the bank's assertion there, and
the four-state simulator goes on until the error limit ends the run, so the
sequences after case 6 are not reached. The figures named in the table are printed by the run and are
not held to a goal.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 14 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - The documents said that every crossbar input goes straight into a flop, so a
       request accepted at n could close ready at n+2 at the earliest. A read
       accepted at n+1 behind a line read held for a group conflict, or behind a
       write and a partial write of its sector, would then be held twice and
       report at n+8.
     - high
     - The top decodes the opcode, PA[6] and the byte enables from the pins into
       its ready flop, so the first four cases close n+1 (and n+2). The documents
       now say so and name these gates as the one timed exception inside the
       415 ps input budget.
     - bench test=review3, cases 1A and 1B, every status held to n+7, and the
       ready check in every run
     - e85df9e: pass. Every status of 1A and 1B by n+7, and ready low at every
       closed edge in all twelve runs
   * - L2
     - Read hits L, A, B, C, D and E on consecutive edges, and L retried. C, D and
       E are neither retried nor issued again, yet they report late, which the
       documents did not allow for.
     - high
     - None in the design. The documents now say which requests report late (the
       retried one and those accepted at the five edges after it) and keep their
       latency as an open item against the requirement.
     - bench test=review3, case 2, which prints the status latency of each
       request, and the figure retry_status_latency, which a goal of the
       slice's sign-off holds to 7 clocks
     - e85df9e: L, retried once for a corrected tag error, and the reads accepted
       at the five edges after it each report at n+11, later reads at n+6. Run
       B13: the figure is 11 and the goal fails. Open
   * - L3
     - A stream of hits that repeats a full write of sector 0, a read of sector 1
       and a read of sector 0 writes no tag, but every read of sector 0 that
       follows the write by two edges is held.
     - medium
     - None in the design yet. Pending crossbar writes per group, written at the
       next edge at which their group is free, would remove the hold. The
       documents give the rate as an open item.
     - bench test=review3, case 3, figure mixed_lookups_per_kcycle
     - e85df9e: 750 lookups per 1,000 clocks, every status by n+7. Open
   * - L4
     - Misses whose fill ways all lie in one bank, every victim dirty in both
       sectors, need five data accesses a miss in that bank, which serves four
       every two clocks. One line every two clocks cannot be reached.
     - medium
     - The documents state that the rate of one line every two clocks needs
       allocations in two or more banks, give the bound of 2.5 clocks (3 clocks
       for reads of one sector) for one bank, and keep it as an open item.
     - bench test=review3, case 4, figures one_bank_fill_bytes_per_cycle and
       one_bank_sector0_fill_bytes_per_cycle
     - e85df9e: 24.91 and 23.80 bytes a clock of fill, writeback 24.81 and
       23.80, against bounds of 51.2 and 42.7. Open
   * - L5
     - Four tag-writing requests to one bank on consecutive edges and a line read
       held twice fill the ring without a walker, and the walker can take free
       slots back to back. An exact backstop would need the verdict in progress.
     - medium
     - The backstop counts each bank's rows from registers, including the row
       that the verdict register sends, and stops Q for a cycle when the count
       reaches four, so no fifth row arrives. The documents derive the fourth place
       from the write issued again and the walker.
     - bench test=review3, case 5, both sequences with every status held to n+7,
       and the bank's assertion on its count
     - e85df9e: pass, no status after n+7 and no overflow. A probe of the count
       outside the testbench showed four rows pending and the backstop holding Q
       in both sequences
   * - L6
     - A double tag error in a way that a younger verdict rewrites within three
       lookups is still flagged by the bank to a lookup that reads the older row.
       Acting on it would invalidate the newer entry and count the error twice.
     - medium
     - The verdict ignores the bank's CE and UE flags for every way that one of
       the three older verdicts rewrote and decides on the corrected entry. The
       documents now say so.
     - bench test=review3, case 6: an allocation with a double flip, a miss four
       lookups later and a read of its line, then a double flip in a way that a
       second write of the same way rewrites before a read
     - e85df9e: the first sequence passes (TAG_UE_COUNT 1, the new line hits).
       The second fails at cycle 21505: the read four lookups after the flip (ID
       ea1) misses, a second copy of the line is allocated in way 13 with old
       data, and the bank's one-hit assertion fails at the next lookup of the
       line. The rewrite three lookups after the flip (ID ea6) fails the same way
       at cycle 21919. The bank reports no hit in a way with a check error, and
       the verdict takes hits only from the bank. Open
   * - L7
     - An injected tag flip is lost when another tag row write of the same bank
       and set follows within three lookups, because that row is built from the
       row as sent.
     - low
     - The Interface states the outcome under Error injection.
     - bench test=review3, case 7, with the second write 1 to 4 lookups after
       the armed one, and in the same way
     - e85df9e: the flip is lost at 1 to 3 lookups (TAG_CE_COUNT 0) and found
       at 4 (1), as stated. The same-way sequence comes after case 6 and is not
       reached
   * - L8
     - The catch-all closure adds a second closed edge after a hold that a pin
       case already matched, so each group hold costs two slots. Adding three
       reads of sector 1 to each group of L3 gives 750 lookups per 1,000 clocks
       instead of 857.
     - low
     - None in the design yet. Applying the catch-all only to holds that no pin
       case matched would remove it. The documents give the cost and the rate as
       an open item.
     - bench test=review3, case 8, figure mixed_hold_lookups_per_kcycle
     - e85df9e: 750 lookups per 1,000 clocks, every status by n+7. Open

Return registers and reset alignment
------------------------------------

Two later changes to the top were reviewed in the same way, against the
requirements, the Dodoma-L2S Specification and the Dodoma-L2S Interface. The first
puts a register on the read return of each bank pair, so that the first beat of a
read hit is captured at n+8 instead of n+7, and the write acknowledges move with
it. The write data also leaves from five copies of the W register, one for each
partition. The second lets the main domain enter and leave reset only at a
``clk`` edge that is also a ``clk_axil`` edge, closes the AXI4-Lite readies from a
``clk_axil`` copy of the reset at the same edge, and qualifies the issue of
register accesses by the synchronized AXI reset. Rows T1 to T3 hold the findings.

The review found no other fault. For the return registers it checked that every
source of beats (read hits, replays, acknowledges and the second beat of an
acknowledge) moves by exactly one clock, so that one beat a slot still holds, that
the return registers are cleared in and after reset, that a full buffer under
back-pressure loses no beat, and that a hit that is not retried returns its first
beat by n+10 and a write its acknowledge at n+8. For the reset change it checked
the entry and release edges, that no register access is issued in the release
cycle, a two-cycle pulse of ``rst_n`` or ``rst_axil_n`` in mid-traffic, power-up
with ``clk_phase`` in either phase, and the first access after each reset.

The Result column gives the state of the testbench on the RTL of commit 4da4e47,
with ``RSP_BEATS`` = 13, in Verilator and in the four-state simulator, which print
the same results.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 14 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - T1
     - A read hit retried once for a corrected tag error, with a read hit
       accepted at every edge. The retried read and the reads accepted at the
       five edges after it capture their first beat at n+13, one clock over the
       limit of 12, where it was n+12 before the change. The testbench's beat
       check skipped every hit whose late status it excused, so it did not see
       this.
     - medium
     - None in the design. Only a shorter rewind can bring the beat back to
       n+12, and that would need its own review. The documents list the beat
       with the status as an open item, and the testbench now holds every hit
       that it checks to the beat limit, with or without an excused status.
     - bench test=review3, case 2, which prints the first beat of each read,
       and the figure retry_first_beat_latency, which a goal of the slice's
       sign-off holds to 12 clocks
     - IDs e6c to e71 report at n+11 and capture their first beat at n+13.
       Later reads capture theirs at n+8. Run B13: the figure is 13 and the goal
       fails. Open
   * - T2
     - Read hits mixed with read misses to new lines, back to back with
       ``xbar_rsp_ready`` high. The controller holds more than two replay
       grants most of the time, and with 12 beats the response buffer then
       closes acceptance for lack of room. The streams lose 4% to 11% of their
       lookups against the design before the change. The workload run had no
       window that mixes hits with misses.
     - medium
     - ``RSP_BEATS`` raised to 13, about 1,050 cells. The streams still fall
       short of one lookup a clock less one per tag write, which the documents
       list as an open item.
     - bench test=review3, windows with one miss in 4, 8 and 16 requests,
       whose figures ``mixed_lookups_per_kcycle_k4``, ``_k8`` and ``_k16`` goals
       of the slice's sign-off hold to their bounds
     - 680.8, 764.7 and 802.9 lookups per 1,000 clocks against bounds of 800,
       888.9 and 941.2 (run B13). The three goals fail. Open
   * - T3
     - The Interface said that the main domain takes the reset at t+2 or t+3
       after ``rst_n`` is first sampled low. While the divider leaves out an
       edge to align, as after power-up, this is t+4, as the Interface's own
       power-up case shows with the reset taken at the fifth edge.
     - low
     - Text only. The Interface (Resets) now gives t+4 while the divider
       aligns, and the Specification (Divided clock) one to three cycles after
       the synchronizer.
     - bench test=reset,phase=1, in which ``clk_phase`` starts high, and
       every run from random start states
     - pass
