Design review
=============

The plan was reviewed before any design work by reviewers who had no part in writing it and who were given
only the requirements and the plan. Each pass worked concrete cases through one kind of fault across the whole
design (ordinary operation, limits and mode changes, and the budgets) and reported only faults it could show.
A second pass over the fixed plan found four more faults (R17 to R20). R21 came from the ingest testbench once
the framer was built. The specification includes every fix below.

Bench runs are named by the top testbench's plusargs. ``make model`` runs the Murphi models. R9 to R11, R15 and
R16 are layout faults, and their rows name the flow step or check that covers them and what has not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One link at 74.25 MHz with ``pkt_tx_ready`` high. During the 172 payload cycles of a burst 34.7 packer
       words arrive with no back pressure, against 32 words of buffer, so about 3 words are lost in every
       datagram.
     - serious
     - At least 36 words of buffering, built as a 32-word write buffer and a prefetch filled before the
       request (12 words, see R21).
     - ``+test=tx_stall``: one live link, every datagram against the model, high-water mark printed, no drop.
       ``+test=workload`` prints the high-water mark of each channel at full load.
   * - R2
     - 1080i59.94 is 4,496.7 datagrams a frame. Packing straight through puts the next frame's first 149 words
       in the marker datagram, and the receiver plays 2,976 fill bits a frame and slips its 20-bit phase. A
       loopback bench passes because both sides make the same error.
     - serious
     - Every frame starts at payload byte 0 of a new datagram. TX closes the datagram at the frame's last word
       and zero-fills it with the marker set. RX stores the marker, stops at the frame's word count and restarts
       the phase.
     - ``+test=framing``: an independent ST 2022-6 framing model checks 4,497 datagrams a 1080i59.94 frame,
       the zero tail, the marker and the byte 0 start, and RX fed from the model plays exactly ``FRAME_WORDS``
       words a frame.
   * - R3
     - With the DPLL locked, a slot is released only when ``media_time`` reaches its timestamp plus the
       delay, which is exactly when the 16-word playout FIFO needs it, so the loop settles where the FIFO runs
       empty.
     - serious
     - The timestamp starts playout only at acquisition and at a rejoin. After that playout is paced by FIFO
       space, and only a slot more than the FIFO's lead (8 ticks) ahead of its time and of the last played
       datagram's phase error waits for it.
     - ``+test=dpll``: packet delay variation and a 50 ppm source offset. The DPLL locks, no underflow, and
       latency equals the playout delay within one datagram.
   * - R4
     - ``rst_rx_n`` alone mid-datagram clears the write pointer's Gray bits at once, so the read side can see
       a code such as 01001 and pop stale words, or 18 words in a 16-word FIFO. ``rst_core_n`` and
       ``rst_tx_n`` alone do the same to the playout FIFO and the played-word counter, and the DPLL runs to its
       clamp.
     - serious
     - Each asynchronous FIFO and the played-word counter take the resets of both domains through
       synchronizers, and neither side moves until it has seen the other leave reset. The DPLL holds in tx
       reset.
     - ``+test=resets``: each reset alone at its minimum length in mid-traffic. ``+test=reset_sweep +seed=2``:
       minimum-length resets at eight instants across each crossing and all resets together. No word leaves a
       FIFO unless written after the reset, and ``freq_word`` stays in range.
   * - R5
     - Datagram 201 is lost on both paths. 11,008 bits are 550.4 words, so skipping it joins 202 to the wrong
       remainder, every later word is 8 bits off and TRS never appears again.
     - serious
     - A missing slot is played as 550 or 551 fill words with the bit phase advanced by 8.
     - ``+test=rx_loss``: one datagram lost on both paths at each bit phase (8, 16, 4, 12, 0), at a frame start
       and at a marker, every later word (TRS included) compared with the model.
   * - R6
     - Copies A and B of seq 100 back to back. B is dropped at its header, then A stalls or ends short at word
       120, so seq 100 is lost although B delivered it, and a later free by index can release another number's
       slot.
     - serious
     - A second copy of a filling slot writes too, with one writer bit per path. Full when either completes,
       freed only when every writer ended short. A path writes or frees only with its bit set and a matching
       seq.
     - ``make model`` (both models, with a short and a stalled copy). ``+test=rx_copies``: copies 0 to 4 cycles
       apart in both orders, A cut at word 120 with B 0, 1 and 3 cycles behind, and A stalled for ten
       datagrams.
   * - R7
     - After ``rst_core_n`` the next playout number is 0 and the source is at 40,000, so no header lies in the
       window until the sequence wraps, 0.19 to 0.49 s later. An outage longer than eight datagrams does the
       same.
     - serious
     - While unacquired, the next header acquires. Out-of-window headers with no in-window traffic flush the
       table, and the next header acquires. The message model later narrowed the plan's rule (acquire whenever
       no slot is filling or full), because a late copy of a played number then acquired behind the playout and
       was played twice.
     - ``+test=rx_loss``: start at seq 0x8000, ten datagrams lost on both paths, then a jump of 1,000. Output
       runs again (slots released on time, blanking at the pins) within the playout delay plus two datagrams of
       the acquisition, and video words resume at the next frame start (R20). ``make model`` with a sequence
       jump.
   * - R8
     - A quad group is running and link 2 loses lock. The others overflow in about 50 cycles, and when link 2
       returns at a random word the group resumes across different lines, misaligned until reset.
     - serious
     - Overflow, a member's rx reset or a misplaced EAV flushes the group, which sends nothing valid until it
       aligns again.
     - ``+test=deskew``: dual and quad groups, one link stopped for 2 µs mid-line and restarted at a random
       word, aligned again at the next common EAV.
   * - R9
     - In ``shift`` each partition took ``scan_clk`` on its own pin outside the balanced trunk, about 2 ns
       earlier than the top's registers. The scan flop's D arcs have no condition on scan enable, so about 600
       partition-to-top paths fail hold.
     - serious
     - One ``core_clk`` mux at the top ahead of the trunk. Partitions take ``scan_clk`` on their ``core_clk``
       pins and mux their word clock roots onto it.
     - Top hold in ``shift`` at the fast corner after the top's clock tree, the port class of the hold-buffer
       report, and flat timing in ``shift`` on routed layouts (the own checks). In the routed partition
       (run09) ``scan_clk`` reaches the SDI capture registers 2.4 ns after the pin, so the top's shift SDC
       counts the SDI budgets from the mean arrival, and the ``fs_clk`` and ``ring_clk`` root muxes take
       their test input from the ``core_clk`` register tree (1.5 ns early from the ``scan_clk`` pin, run13).
       Sign-off then passes the port skew and the SDI windows and meets hold in ``shift`` at every corner
       (run18).
   * - R10
     - Metal1 rails and TopMetal2 both run horizontally, so a TopMetal2-only grid reaches at best one rail in
       20 in the top strip.
     - serious
     - TopMetal1 straps over the strip, joined to Metal1 and TopMetal2.
     - ``check_power_grid`` on each supply net after the top's grid step, and the check for unconnected supply
       pins that CI runs on the partition. Both are clean on the placed top, and sign-off's grid check passes on
       the routed top (run13).
   * - R11
     - A 0.17 mm strip holds 0.40 to 0.42 mm² of top cells at 56 to 58% (73 to 76% with 40 µm halos), and 594
       nets cross into the middle on 708 Metal3 and Metal5 tracks.
     - serious
     - A strip sized from the top's synthesized area and from the nets that cross it, whichever is taller.
       RX A and B are one shared bus each with a valid and ready per channel, and TX is a chained mux, so each
       stream crosses once.
     - Sized from its area alone (268.38 µm), the strip overflowed in 2,167 gcells at global route, where
       about 1,000 nets cross it (run10). Sized for those nets on 60% of its Metal3 and Metal5 tracks
       (351.54 µm), it routes globally without overflow (run12, run13). With the deskew FIFOs fenced over their partitions and the packet
       pins over the units that take them, the 76 rows that the outline allows route globally without
       overflow (run30), but 77 rows do not detail-route (run38). The strip keeps 94 rows for the crossing
       nets, and its detailed route ends with no violation (run50), with the die over its outline goal
       (pending).
   * - R12
     - ``DESKEW_DEPTH`` = 32 must tolerate 432 ns, but the leading link then holds 33 words plus one of
       crossing difference and one of decision, so a 32-entry FIFO overflows at the stated skew every line.
     - moderate
     - The FIFO has ``DESKEW_DEPTH`` + 3 entries, and the parameter is the tolerated skew in words.
     - ``+test=deskew``: a quad group at 74.176 MHz with one link late by exactly ``DESKEW_DEPTH`` x 13.5 ns at
       a random phase, no flush, timestamps equal across the group. It runs at the depth the design is built
       with.
   * - R13
     - ``rst_tx_n`` alone for 20 µs stalls playout in its slot, so the output stays 20 µs late for good once
       the DPLL locks to it.
     - moderate
     - While tx is in reset, playout keeps releasing slots on time and discards their words.
     - ``+test=resets``: ``rst_tx_n`` alone for 5 µs and 60 µs. Latency returns to the playout delay within one
       datagram, nothing dropped.
   * - R14
     - ``pkt_tx_ready`` low for 10 µs with one live link. Two datagrams then go back to back, and 60 words must
       be held against 32.
     - moderate
     - A channel requests the arbiter only while its write buffer holds at most two words.
     - ``+test=tx_stall``: one live link, ``pkt_tx_ready`` low for 10 µs, every packed word checked at
       ``pkt_tx_*``, high-water mark printed.
   * - R15
     - With one delay cell the SRAM hold path gives (0.40 + 0.70) x 0.95 = 1.045 ns against 1.10 ns at the slow
       corner and 0.447 against 0.46 ns at the fast one. ``A_ADDR`` has too little margin with one cell as well.
     - moderate
     - Two delay cells on every ``A_DIN`` and ``A_ADDR`` pin, one on ``A_MEN``, ``A_WEN`` and ``A_REN``.
       ``A_CLK`` arrives no later than its input registers' clock.
     - Partition hold after the clock tree (the flow's hold stage) at the slow and fast corners to the SRAM
       pins, and the macro class of the hold-buffer report. In the first full sign-off of the routed partition
       (run09) func hold is met at every corner, and its 745 planned SRAM cells stay in the macro class. In
       run22's sign-off (PASS) hold is met in both modes at every corner (+0.046 ns), with the same 745 cells.
   * - R16
     - Two SRAMs' registers and padding need 40,000 to 53,000 µm² of channel at 53%, and an 80 µm channel with
       a 40 µm halo has none left.
     - moderate
     - Channels of 110 µm, halo 10 µm on pin edges, the height taken from the north band.
     - Partition floorplan check in CI (SRAM order, spacing, orientation and keep-outs, utilization), clean
       at 1,230 µm, and global placement density in the channels. Global route of the partition gave no
       overflow and detailed routing no violation (run07), once the channel fences held only their SRAM
       wrappers during global placement.
   * - R17
     - The DPLL compared words played with the count that ``media_time`` gives since the reference. That count
       assumes the nominal word rate, so a source 50 ppm off the media clock (or a 74.176 MHz source) makes the
       jitter buffer gain or lose words steadily until it runs dry or overflows.
     - serious
     - The DPLL measures each played datagram against its own timestamp plus the playout delay, once per
       datagram, and holds at a fill slot.
     - ``+test=dpll``: fast and slow sources with the loop closed, a 50 ppm source with packet delay variation,
       latency held at the playout delay and every update checked against the filter.
   * - R18
     - ``pkt_tx_ready`` low for 30 µs with one live link. The staging SRAM fills, the write buffer backs up and
       overflows in the middle of a datagram, and the rest of the frame is sent with a broken bit phase. The
       request rule can also keep the channel from ever requesting again.
     - serious
     - At a datagram's start, a datagram without room for 172 words is discarded whole and counted, its
       sequence number skipped and its bit phase advanced.
     - ``+test=tx_stall``: four live links and ``pkt_tx_ready`` low for 45 µs. ``TX_DROPPED`` equals the gaps
       in the sequence, every later datagram is checked and the channels resume.
   * - R19
     - Path B delivers eight stale datagrams in a row (an old sender on the same address) while path A carries
       the live stream. The eight out-of-window headers flush a healthy table, and the output falls to blanking
       until the next marker.
     - moderate
     - A flush also needs ``FLUSH_QUIET`` core cycles (eight datagram periods) without an in-window header on
       either path.
     - ``+test=rx_copies``: a burst of late B copies while A loses one gives one fill and no flush.
       ``+test=rx_loss``: a jump with slots still full flushes after ``FLUSH_QUIET``. ``make model`` with a
       sequence jump.
   * - R20
     - The receiver acquires at datagram 1,001 of a frame, which starts at bit offset 8. It knows neither that
       phase nor the frame's word count, so it plays misaligned words with false TRS and ends the frame at the
       wrong word.
     - serious
     - After every acquisition the output sends blanking until a marker datagram has been played, and unpacking
       starts at the next datagram with phase 0 and word count 0.
     - ``+test=rx_loss``: acquisition in mid-frame, blanking until the marker, then every word of the next frame
       against the model.
   * - R21
     - One link at 74.25 MHz with ``pkt_tx_ready`` high. A staging read reaches the prefetch four cycles after
       its request, so four prefetch entries are always held by reads in flight. An 8-word prefetch then frees
       only four SRAM cycles for writes during a burst, the write buffer reaches 31 of its 32 words, and the
       framer has to put a gap into every datagram.
     - moderate
     - A 12-word prefetch, which frees eight write cycles and keeps the write buffer at 30 words or fewer.
     - ``+test=tx_stall`` and ``+test=workload``: the high-water mark of each channel and no gap in a datagram
       while ``pkt_tx_ready`` is high. The ingest testbench saw 25 to 28 words.

Checked and found sound
-----------------------

* The slot index and the window across the 16-bit sequence wrap, with the window taken modulo 65,536.
* Copies A and B in the same cycle.
* The bank rotation of the jitter buffer with 4-word skid buffers.
* The rates of both SDI FIFOs at 74.176 and 74.25 MHz with 100 ppm.
* The 3% setup uncertainties.
* The die at about 2:1 and partition utilization of 52 to 55%.
* The SRAM read path with about 1.2 ns of slack.
* The split of ``core_clk`` insertion between the top trunk and the partitions.
* The split of the IR drop limit between the levels.
* The pin counts on every edge.
* The TX load of 83.5%.

The pass on ordinary operation stopped after three findings, so it covered fewer cases than the other two.
