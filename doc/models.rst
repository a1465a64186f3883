Protocol models
===============

The receive side keeps the first copy of each sequence number from paths A and B in an eight-slot table, and
the order in which headers, payload words, ends of copies and playout releases reach that table is the main
hazard of the channel. We model-checked it in Murphi with rumur before ``dup_check`` and ``jitter_buffer`` were
written. There are two models in ``model/murphi``:

* ``st2022_7.m`` is the protocol in messages. Each step is one whole event (a header, a payload word, the end
  of a copy, a playout start or release), so it covers every interleaving of the two paths and the playout
  without timing.
* ``dup_check_pipe.m`` is the duplicate check cycle by cycle. One rule firing is one ``core_clk`` cycle, in
  which each path offers at most one event and the playout at most one action. It has the slot table, the
  registered decision of the check stage that is written to the table one cycle later, and the single bypass
  of the previous cycle's claim.

``make model`` generates C with rumur into ``build/model``, compiles it with ``cc -O2 -mcx16``, runs both with
two threads and a limit of five minutes each, and fails on an error, on the time limit or on a cover that was
never reached. It is not part of CI.

Properties
----------

Both models check the same four properties.

* Ownership. A path writes a word, completes or frees a slot only while its own writer bit is set and the slot
  holds the copy's sequence number. A writer bit is set only on a slot that is filling or full and only while
  that path is still sending the datagram of that slot. Every slot that is not empty holds exactly one sequence
  number, at its own index (seq mod slots) and inside the window.
* Data. Every word is tagged with the sequence number of the copy that wrote it. A full slot, and every slot
  that playout finishes reading, holds the words of exactly its own sequence number, from either copy.
* Order. Between two acquisitions the released sequence numbers (played or fill) follow each other by one, so
  no slot is played twice or out of order. The playout index always holds the next sequence number or nothing.
  While the channel is unacquired nothing is read, and in the pipeline model no decision is registered.
* Deadlock. No reachable state is stuck (rumur's check with ``--deadlock-detection stuck``). The playout
  release depends only on its time having come, never on the table, so a stalled copy cannot hold it. The
  message model also proves, as a liveness property, that from every state a state is reachable in which every
  due slot has been released.

An event that a slot's state does not expect is an error in both models, for example a copy that ends on a slot
it owns while the slot is empty, an in-window header that finds its slot holding another sequence number, or a
writer bit that is set for a slot of another sequence number.

Environment and sizes
---------------------

The source sends sequence numbers in order. Each path starts its datagrams in order, may lose any of them, may
end a copy short after any number of payload words (none included) and may stall in the middle of a copy for as
long as it likes. A path holds at most ``LAG`` datagrams back. When the source sends another, the oldest one is
lost on that path, so a stalled path never stops the source. The source may jump its sequence number by half the
modulus while no datagram is waiting on either path.

Time is abstracted into one count, the datagrams sent whose playout time has not yet come (at most ``AHEAD``).
Playout may release a slot whenever this count is above zero, which covers every playout delay and every packet
delay. The flush's quiet condition (``FLUSH_QUIET``) is abstracted into a free choice at each out-of-window
header that meets the count of headers in a row, so a flush may come at any such header.

.. list-table::
   :header-rows: 1

   * - constant
     - channel
     - ``st2022_7.m``
     - ``dup_check_pipe.m``
   * - slots, window
     - 8
     - 4
     - 4
   * - sequence modulus
     - 65,536
     - 16
     - 8
   * - payload words per datagram
     - 172 (178 in all)
     - 2
     - 2
   * - out-of-window headers before a flush
     - 8
     - 2
     - 2
   * - ``LAG``, datagrams a path may hold back
     - any
     - 2
     - 2
   * - ``AHEAD``, sent but not yet due
     - any
     - 5
     - 4
   * - sequence jump
     - any
     - 8
     - 4
   * - header check to first payload word
     - 2 cycles
     - not modelled
     - 2 cycles

Four slots still show wrap of the slot index, the window's edge on both sides and a second copy of a slot that is
already full. The modulus is large enough that no header of the paths' lag or the source's lead can alias into
the window, and small enough that the sequence number wraps in every long run, so the window is checked across
the wrap. In the pipeline model ``AHEAD`` of 4 means that only a sequence jump puts a header ahead of the window,
because with 5 the run took 227 s. Two payload words are the fewest with which a slot can hold words of both
copies.

Left out, and why:

* Timestamps, markers, the bit phase and fill word counts. They ride with the slot and do not change who owns it.
* Bank phases of the jitter buffer. The two copies write identical words, and the bank rotation keeps the
  reader and both writers on different banks in every cycle, so the order of two writes of one word is free.
* Reordering inside one path, and a path that delivers two copies of one datagram. The classifier passes each
  path in order, and the pipeline model would double its state for a case the table handles as a duplicate.
* Resets and ``rx_enable``. A reset clears the table, which is the same state as the start of the model.
* The playout FIFO, the DPLL and the ``tx_wclk`` side. Playout is the release of slots, in time or as fill.

Results
-------

Runs with rumur 2025.02.02 and two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``st2022_7.m``
     - 4,552,416
     - 21,495,072
     - 49 s
     - no error, liveness holds
   * - ``dup_check_pipe.m``
     - 2,153,968
     - 31,469,080
     - 139 s
     - no error

Each model has covers on the cases that matter (a second copy that joins, a short copy that leaves the slot to
the other, a stalled copy released as fill, a late copy of a released sequence number, a header ahead of the
window, a flush at a header, an acquisition after a flush, a wrap during playout, and in the pipeline model the
bypass, the same-cycle tie, a tie at an acquisition and at one after a flush, a header dropped in the cycle of
a flush, a join written as a claim and both kinds of dropped decision). Every cover is reached, and
``make model`` fails if one is not.

Findings
--------

The first versions of the models followed the plan's text. They found the counterexamples below, each of which
is now a rule of the next section and a bench case of the last.

* M1, acquisition on an empty table (message model). The plan acquires whenever no slot is filling or full. A
  copies seq *s*, playout releases *s*, and the table is then empty. B's copy of *s* arrives late, acquires
  again at *s*, and *s* is played twice. It happens in normal operation whenever the table drains between
  datagrams.
* M2, writer bit left after playout (message model). B completes *s*, A's copy of *s* joined before that and is
  still writing. Playout reads *s* and frees it, but A's writer bit stays set on the empty slot, and A's
  remaining words and its end then act on whatever sequence number claims the slot next.
* P1, claim written after its release (pipeline model). A header for the next playout number *n* is checked in
  cycle *t* and finds the slot empty. Playout releases *n* as fill in cycle *t* + 1, and the claim is then
  written, leaving a filling slot for *n* behind the window that nothing will ever release.
* P2, join of a slot that was freed (pipeline model). B claims *s* in cycle *t*, and A's header of *s* in
  *t* + 1 sees B's claim through the bypass and joins. B's copy ends short in *t* + 2, the only writer bit in the
  table is B's, so the slot is freed, and the join then sets A's bit on an empty slot. A's complete copy is lost.
* P3, stale claim in the bypass (pipeline model). B's header of *n* is checked in the cycle in which playout
  releases *n* as fill. In the next cycle the claim is still registered, and A's header of *n* + 8 (*n* + 4 in the model, the
  same slot and now in the window) sees it through the bypass and finds its slot filling with another sequence number.
* P4, copy that ends in the cycle of its claim (pipeline model). A copy whose last word is word 5 ends in the
  cycle after its header check, when its claim is not yet in the table, so the end is ignored. The claim is then
  written, and the slot stays filling with the writer bit of a copy that has ended.

Rules for the RTL
-----------------

These rules close every finding above, and both models pass with them.

Acquisition and window:

* Acquisition happens only while the channel is unacquired, after ``rst_core_n`` or after a flush. An empty
  table is no reason to acquire again (M1). The acquiring header sets the next playout number, becomes the playout
  reference and claims its slot.
* The window is *d* = (seq - next) mod 65,536 < 8. A header ahead of the window, or behind it (a late copy of a
  released sequence number), is dropped, counts one in ``RX_OUT_OF_WINDOW`` and counts toward the flush. Any
  header in the window, duplicate or not, restarts that count.
* The flush takes place at the out-of-window header that meets the flush condition. It clears every slot with
  both writer bits and both registered decisions, and ends a read in progress at once. The flushing header is
  dropped and counted like any other header outside the window, and a B header in the same cycle is dropped
  with the table. The channel is then unacquired, and the next header on either path acquires. A registered
  decision cannot in fact meet a flush, because its header restarted the count a cycle earlier.
* The RTL is stricter within one cycle. An in-window header on either path restarts the count whatever the
  order of A and B, and it prevents a flush in its cycle. The RTL therefore flushes only at headers where the
  models may flush, and the models cover the cycle without a flush through their free choice of the quiet
  condition.
* With A and B headers in the same cycle while unacquired, after reset or after a flush, A acquires and B is
  judged against A's window, with a table that is empty apart from A's claim.

Check pipeline:

* A header is checked in cycle *t* against the table and the next playout number as they stand at the start of
  *t*. The decision (claim of an empty slot, join of a slot filling with the same sequence number, or a
  duplicate) is registered and written to the table at the end of *t* + 1.
* The check sees a claim registered in *t* - 1 as a filling slot of that sequence number, but only while that
  sequence number is still in the window at the start of *t* (P3). No other bypass is needed.
* In one cycle A is checked first and B sees A's decision, so with the same sequence number A claims and B
  joins (A wins a tie). A full slot makes both duplicates.
* The table write is the same for a claim and a join: if the slot is empty at that point the slot becomes
  filling with the decision's sequence number, and then the path's writer bit is set. A join whose slot was
  freed in the same cycle becomes a claim (P2).
* A registered decision is dropped if its sequence number has left the window after that cycle's release (P1),
  or if the same path's copy ends in that cycle (P4).

Write side:

* A payload word is written only if the path's writer bit is set and the slot holds the copy's sequence number,
  read from the table without a bypass. The header is word 4 and the first payload word is word 6, so the
  decision is always in the table before it.
* At the end of a copy, and only with its writer bit set and its sequence number in the slot, the path clears
  its writer bit. A complete copy makes a filling slot full. A short copy frees a filling slot whose other
  writer bit is clear and leaves it filling otherwise. A full slot stays full. An end without the writer bit is
  ignored by the table.

Playout:

* A full slot stays full during its read and is freed after its last word has been read, when the next playout
  number advances. A header for that sequence number during the read is a duplicate, and one for the number eight
  beyond it is still out of the window.
* A slot that is not full when its time comes is played as fill at once. It is freed and the next playout number
  advances in that cycle, whatever its writers are doing.
* Every release, played or fill, clears both writer bits (M2). A copy still writing a released slot then loses
  its remaining words and its end.
* A header for the number eight beyond the next playout number, checked in the cycle of that release, sees the
  old window and is dropped as out of window. We accept this loss of one cycle's width.

Bench cases
-----------

Each finding, and each rule that the models settled, is a testbench case. Sequence numbers are relative to an
acquisition at *s*, and cycles are ``core_clk`` cycles at the channel's ``rxa`` and ``rxb`` ports. The payload of
both copies of one sequence number is identical.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - stimulus
     - expected
   * - M1
     - A sends *s* complete. Wait until *s* has been played and no other datagram is in the table. B then sends
       *s* complete, followed by *s* + 1 on both paths.
     - B's *s* counts in ``RX_OUT_OF_WINDOW``, ``ACQUISITIONS`` stays 1, *s* is played once, then *s* + 1.
   * - M2
     - B sends *s* complete. A's copy of *s* starts 3 cycles after B's, and A stalls after 120 words. Playout
       plays *s*. B sends *s* + 8 complete. A then sends the rest of *s* and ends it.
     - Slot *s* + 8 plays B's words of *s* + 8 exactly. A's late words of *s* are not written.
   * - P1
     - Lose *n* on both paths. Send A's header of *n* so that its word 4 is in the cycle before the playout
       gives up on *n*, and repeat with word 4 in the same cycle. A then sends *n* + 8 complete.
     - *n* is played as fill (``PLAYOUT_FILL`` counts one), *n* + 8 is claimed and played normally.
   * - P2
     - B's word 4 of *s* in cycle *t*, A's word 4 of *s* in *t* + 1. B's last word is word 6 (short, in
       *t* + 2). A completes.
     - *s* is played with A's words. ``RX_SHORT`` counts one, ``RX_DUPLICATES`` counts one.
   * - P3
     - Lose *n* on A. B's word 4 of *n* in the cycle in which playout releases *n* as fill. A's word 4 of
       *n* + 8 in the next cycle, then A completes *n* + 8.
     - *n* is fill, *n* + 8 is played with A's words, no copy is counted as a duplicate.
   * - P4
     - A sends a datagram of *s* whose last word is word 5, B loses *s*. Then *s* + 1 to *s* + 8 on both paths.
     - *s* is played as fill, ``RX_SHORT`` counts one, slot *s* mod 8 is claimed again by *s* + 8.
   * - tie
     - A and B word 4 of *s* in the same cycle, both complete. Then the same with B one cycle ahead of A.
     - *s* played once. ``RX_DUPLICATES`` counts one each time.
   * - short
     - A and B copies of *s* 0, 1 and 3 cycles apart, A cut at word 120 (short), B complete. Then A complete,
       B cut.
     - *s* is played with complete words. ``RX_SHORT`` counts one each time.
   * - stall
     - A claims *s* and stalls for ten datagram periods while B loses *s* and carries the rest.
     - *s* is played as fill on time, later slots play on time, A's late words and end change nothing.
   * - both short
     - A and B copies of *s* both cut at word 120.
     - The slot is freed after the second end, *s* is played as fill.
   * - acquire tie
     - After reset, A and B word 4 in the same cycle, A with *s*, B with *s* + 1. Repeat after a flush.
     - A acquires at *s*, B claims *s* + 1. Both are played.
   * - jump
     - Running at *s*, the source jumps by 1,000. Keep sending on both paths.
     - Eight out-of-window headers, then after ``FLUSH_QUIET`` the next header flushes and is dropped, and
       the header after it acquires. ``RX_OUT_OF_WINDOW`` counts the flushing header too, ``ACQUISITIONS``
       counts one more, no slot of the old numbers is played after the flush.
   * - edge
     - Word 4 of *n* + 8 in the cycle in which *n* is released.
     - Counted in ``RX_OUT_OF_WINDOW``.
