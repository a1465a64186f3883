run08: coverage and mutants of the top-level bench
==================================================

We ran sign-off's coverage and mutant checks on the top-level bench at both levels (``signoff run
signoff/sdi_channel.toml --only coverage`` and ``--only mutants``, the same for ``sdi_gateway``, three
threads each). The RTL is that of commit 790642c, with the playout fix for the lost-datagram word (F5), so all
ten runs pass. Expected values still come from ``model/sdi_model_pkg.sv``, which gained the DPLL filter update
and the frame length that a ``FRAME_WORDS`` above the frame gives at playout, both as the interface describes
them.

Coverage
--------

Both levels passed the 90% bars at the first run, but some rules had never been exercised:

* the DPLL's 20-bit and 24-bit saturation and its upper clamp
* a count of eight out-of-window headers held while ``FLUSH_QUIET`` has not yet passed
* a due check that finds its first full slot two to six slots past the head
* a frame that ends at its marker datagram because ``FRAME_WORDS`` is longer
* a copy longer than 255 words, and a header that waits for the previous copy's end mark
* ``test_mode``, a ring request whose core side enters reset, datagrams that close before word 2
* four of the arbiter's round-robin branches

Each now has a case in an existing run. The coverage figures are:

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``sdi_channel``
     - 98.29% (1090 of 1109)
     - 100% (1109 of 1109)
     - 95.81% (457 of 477)
     - 100% (475 of 475)
   * - ``sdi_gateway``
     - 98.15% (1647 of 1678)
     - 100% (1678 of 1678)
     - 96.43% (729 of 756)
     - 100% (752 of 752)

Two arms are excluded in the signoff configurations, because no input reaches them:

* ``playout_unpacker``, ``fill_marker ? 7'd0``. A fill runs only for an audible fill entry, which playout
  queues for a paced fill of an empty slot, and that entry carries a marker bit of 0.
* ``ring_node``, ``access_refused_held ? STATUS_RESET`` (top only). A channel leaves core reset at most two
  cycles after the top, and a register request reaches its pins three or more cycles after the top leaves
  reset, so every channel access is acknowledged.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - all, first run
     - all, final
     - control, first run
     - control, final
   * - ``sdi_channel`` (bars 26 and 14)
     - 20 of 30
     - 27 of 30
     - 16 of 20
     - 17 of 20
   * - ``sdi_gateway`` (bars 26 and 14)
     - 25 of 30
     - 27 of 30
     - 16 of 20
     - 16 of 20

The gateway's first run already had the coverage cases above. Each survivor that a test could reach got a
case that catches it:

.. list-table::
   :header-rows: 1

   * - survivor
     - case that catches it
   * - playout word queue overwritten while full (``queue_first``)
     - ``dpll``: channel 3 loses a datagram, and the datagram after the fill must give its DPLL update
   * - register index with bit 6 ignored
     - ``registers``: every channel index with bit 5, 6 or 7 added reads 0
   * - played-word and underflow crossings
     - ``registers``: ``PLAYED_WORDS`` plus the underflows since a tx reset equal the tx_wclk edges less one,
       read with tx_wclk stopped. With tx_wclk stopped after a tx reset, ``STATUS[1]`` stays set
   * - spurious B writer bit on one slot
     - ``rx_copies``: after a short A copy, B's later copy claims the slot afresh, in all eight slots
   * - silently released slot ending the frame
     - ``resets``: after a tx reset the output must be blanking, at most one partial word, then the stream
       without a gap. A second long tx reset rejoins at a datagram of another bit phase
   * - flush that does not end the playout read
     - ``rx_loss``: the playout is cut within 200 cycles of the flushing header
   * - B acquiring with A's copy a cycle later (channel 1)
     - ``registers``: both orders of copies a cycle apart on idle paths, in every channel
   * - ``test_mode`` at a channel's tx clock mux
     - ``registers``: in test mode each channel's tx side takes one word per scan_clk edge with tx_wclk stopped
   * - a frame's last word spilling into a 64-bit word of its own
     - ``framing``: channel 3 packs frames of 1,540 words
   * - skid buffer parity, header waiting for the previous copy
     - ``rx_copies``: A sends five copies back to back, each of the first four cut by the next one's first word

At the top, mutants are drawn in one instance at a time. The cases for B's acquisition and for test mode were
written for survivors in channel 1 and channel 2, and they run in every channel. One mutant of the main draw
and three of the control draw were proved equivalent at the top.

Remaining survivors at the channel level:

* ``done_end[3]`` in the packer only moves the completion of a datagram by a few cycles, which the request
  rule already covers.
* ``PLAYED_WORDS`` bit 21 needs 2^21 words, about 28 ms.
* The write side of the ingest FIFO ignoring its reset in ``test_mode`` is seen only through a packed frame on
  scan_clk.
* Control: the skid buffer's end flag rewritten while full (no input fills it behind an end mark), the SSRC
  field loaded six cycles after the header (a register write would have to land in those six cycles), and
  path B's parity register inverted (the back-to-back case runs on path A).

Remaining survivors at the top:

* ``level[2]`` held at 1 in the framer's unread count of channel 1. At a grant the prefetch level is 12, or
  covers the whole stored payload, so the subtraction never sees a level with bit 2 clear.
* ``header_pending`` ignored in channel 1's path B. It needs a header held behind the previous copy's end mark
  on that path, followed by a copy that alone completes its slot. The back-to-back case runs on channel 0's
  path A.
* A status counter's saturation in channel 0, which needs 2^32 events.
* Control: ``dropped_event`` and ``word_index`` without reset. The first holds a one-cycle pulse and the
  second is set by every first word, so only a flop that starts at 1 would show.
* Control: ``paced`` held at 1 in channel 1's blanking enable. After a new acquisition the blanking then comes
  from an empty FIFO, which shows only in ``PLAYOUT_UNDERFLOW``.
* Control: the load enable of channel 2's integral stage. That channel's frequency words are checked only for
  range and spacing.

Finding
-------

When ``rst_core_n`` falls in the ring cycle that sends a request's last word, the node answers RESET at once
and places the response from the slot of that last word. The interface's Register ring section says that
the four slots of a taken request leave ``ring_out`` with valid low, so one of the two needs a change. The
bench asserts the reset one ring cycle later, where the response is placed after the request's slots.

Bench time
----------

The new cases add 21% of simulated time (4,497 us over the ten runs against 3,712 us). On the shared machine,
at the same load, the ten runs took 46.7 s before and 58.0 s after, and sign-off's bench check reported 67 s
at a load of 14. Scaled from run06's 20.7 s, that is about 26 s on an idle machine, against the limit of 40 s.
Gate-level simulation was not run.
