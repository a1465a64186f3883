run06: the top-level bench under signoff
========================================

The bench (``tb/``, expected values from ``model/sdi_model_pkg.sv``) ran under ``signoff run
signoff/sdi_gateway.toml --only design,bench`` with 8 cores: Verilator builds it in under a minute and the ten
runs take 30 s together.

The first build took over 25 minutes, because Verilator had inlined every run into one coroutine of 192,902
lines; with one process per run the largest function has about 31,000 lines. The first complete run then failed
every run. Each failure was traced to its cause against the specification:

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - ``reset_sweep``: words of a slot cut by a tx reset played after the reset
     - RTL
     - the unpacker sends blanking for them (commit 6f24203)
   * - ``registers``: ``DESKEW_FLUSHES`` reads 1 after reset
     - RTL
     - the reset levels in the synchronizer's first cycles count no flush (commit 6f24203)
   * - ``workload``, ``framing``, ``rx_copies``: blanking where video was expected
     - bench: its source stopped mid-frame, and the design plays fill as specified
     - bench
   * - ``deskew``: watchdog
     - bench: it assumed ``DESKEW_DEPTH`` 32 against the design's 16
     - bench
   * - ``rx_copies``: no cut, stall or loss happened
     - bench: its plan keys were 32 bits wide
     - bench
   * - ``resets``: ready high in core reset
     - bench: reset dropped in the time step of the sampling edge
     - bench
   * - ``tx_stall``: word withdrawn while ``pkt_tx_ready`` was low
     - bench: ``pkt_tx_ready`` changed at the sampling edge
     - open
   * - ``dpll``: filter check
     - bench: right-shift gains against the specification's left shifts
     - open
   * - ``registers``: ``DPLL_GAIN`` reset value
     - bench: expects 0 against 0x30E
     - open
   * - ``rx_loss``: sequence jump
     - bench: expects acquisition on an empty table; the specification acquires only after a flush
     - open
   * - ``workload``: ``PLAYOUT_UNDERFLOW`` reads 6
     - bench: counts every blanking word since the tx reset; the design writes blanking into the FIFO before
       the first slot, so few of them come from an empty FIFO
     - open

State at commit 6a35064: 19 of 24 bench items pass (``framing``, ``rx_copies``, ``deskew``, ``resets``,
``reset_sweep`` among them); ``workload``, ``tx_stall``, ``rx_loss``, ``dpll`` and ``registers`` fail, each on
the bench-side cause in the table, and stand in ``signoff/pending``. ``FIGURE tx_load_pct`` is not yet printed,
since the workload run stops at its first failure. Mutants, coverage and gate simulation were not run.

State at commit 535874f (CI run in a clean clone): the bench's later corrections made ``workload``, ``dpll``
and ``registers`` pass, and the workload run prints ``FIGURE tx_load_pct 83.58`` against the goal of at least
83.0, with write buffer high-water marks of 27, 27, 27 and 28 words. ``tx_stall`` still fails on the bench's
race at ``pkt_tx_ready``, ``rx_loss`` on blanking at frame 1 word 1100 after the sequence jump, and
``rx_copies``, which passed at 6a35064, now fails on blanking at frame 10 word 2201; the causes of the last two
are not yet traced. All three stand in ``signoff/pending``.

State at commit 9fba8a8: the bench now drives ``pkt_tx_ready`` from a static process, so ``tx_stall`` passes.
Eight of the ten runs pass, in 20.7 s together. ``rx_copies`` and ``rx_loss`` fail on one RTL miss (F5): when a
datagram is lost, the 20-bit word that starts in its fill and ends in the next received datagram is sent as the
blanking word, where the interface's Playout section gives it that datagram's bits (``rx_loss``, frame 1 word
1100 at 84,252 ns). It stands in ``signoff/pending`` and is the next RTL fix.

State at commit 790642c: the word that starts in a lost datagram's fill and ends in the next received datagram
was sent as the blanking word, because the unpacker marked it with a flag at the end of every fill or silent
release that left a nonzero bit phase. The interface's Playout section gives that word the next datagram's bits
in its low part, with its other bits free. The flag is removed from ``playout_unpacker.v``, so the word is
taken from the bit buffer, which already holds the next datagram's bits below zeros for the lost part.

.. list-table::
   :header-rows: 1

   * - run
     - before (9fba8a8)
     - after (790642c)
   * - rx_loss
     - fails, frame 1 word 1100: 10200 against 25217 (mask 0000f)
     - passes
   * - rx_copies
     - fails, frame 8 word 2201
     - passes
   * - all ten runs, channel and gateway configurations
     - eight pass
     - ten pass (15 of 15 and 24 of 24 bench items)

The free high bits of that one word are the fill's zeros, so where the leftover phase is 10 bits or more its
luma half is 000h, a value that active video never carries. The interface allows it; a downstream receiver
that checks for reserved values would flag that word. This is listed as a weakness in the README.
