Specification
=============

The gateway core carries four HD-SDI links over IP in IHP SG13G2 at 115 MHz. On the ingest side each link's
20-bit words are packed into SMPTE ST 2022-6 datagrams and passed to the chip's packet engine. On the playout
side datagrams arrive on two network paths (A and B). We keep the first copy of each sequence number as SMPTE
ST 2022-7 describes for a seamless protection receiver, reorder, and play the stream out to the serializer at
a word clock that our own DPLL steers.

The block is built at two levels. One channel partition is hardened once and placed four times along the
south edge, and the top level holds the shared logic in a strip along the north edge. The four copies are
identical and take no parameter, so one GDS, abstract and timing model serve all four places.

The plan estimated 16,000 cells a partition and 12,000 at the top. The first synthesis (typical library, no
scan, no repair) gave the counts in the table. The floorplan below is derived from the area of the flow's own
synthesis. Nothing was padded or cut to reach a size.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells (first synthesis, before scan)
     - SRAMs
     - contents
   * - ``sdi_channel``
     - ``u_channel0`` to ``u_channel3``
     - 28,200 each
     - 5
     - ingest front, packer, staging memory and framer, RX inputs, duplicate check, jitter buffer, playout,
       DPLL, channel registers
   * - ``sdi_gateway`` (top)
     - one
     - 16,700
     - none
     - link deskew, media time counter, TX arbiter, two RX classifiers and the 2x4 crossbar, register ring node
       and register bank, frame-store pass-through

Ports, the datagram layout, registers, the ring protocol and the outcome of every conflict are given in the
interface description, which is what verification works from. This note gives the structure behind them, the
derivation of every size and margin, the floorplan and clocking, and the behaviour at each error.

Datagram format and rates
-------------------------

A datagram is 178 words of 64 bits. IPv4 (20 bytes), UDP (8), RTP (12) and the ST 2022-6 HBRMT header (8,
no video timestamp) fill six words, and the 1,376-byte payload fills 172 (SMPTE ST 2022-6, sections on the
RTP header and the HBRMT payload header). The packet engine adds only the Ethernet header, and the UDP
checksum is sent as zero.

* At 74.25 MHz a link carries 1.485 Gb/s, so it fills 134,902 payloads a second, one every 852.5 core cycles.
  At 74.176 MHz it is one every 853.3 cycles.
* Four channels at 178 words each load the TX port to 4 x 178 / 852.5 = 83.5%. The workload run of the top
  testbench measures this as ``tx_load_pct`` (TX words accepted over core cycles in its steady window, all
  four links at 74.25 MHz, ``pkt_tx_ready`` high), and it must be at least 83.0.
* A 1080i59.94 frame is 2,475,000 words, 49.5 Mbit, which is 4,496.7 payloads. Because every frame starts at
  payload byte 0 of a new datagram, a frame is 4,497 datagrams and the last one ends in zero fill.
* 11,008 payload bits are 550.4 words, so datagram *i* of a frame starts at bit offset (8 *i*) mod 20 and
  carries the end of 550 or 551 words (551 when that offset is 12 or 16).
* A datagram period is 27 x 10^6 x 11,008 / 1.485 x 10^9 = 200.15 ticks of ``media_time``.

Channel partition
-----------------

Ingest path
~~~~~~~~~~~

* ``sdi_rx_front`` (``rx_wclk``) registers the word and valid at the south pins and writes a 16-entry
  asynchronous FIFO with Gray pointers. Its read side (``core_clk``) sends each word north on ``link_*`` as
  soon as it can.
* The top's deskew returns the words on ``desk_*`` (about 65% of cycles valid), with ``desk_align`` marking
  the aligned start of a group.
* ``tx_packer`` finds frame starts (the EAV of line 1), packs 20-bit words into 64-bit words, holds them in a
  32-word write buffer and writes the staging SRAM. It samples ``media_time`` at the first 64-bit payload word of
  each datagram, closes the datagram at the frame's last word, and applies the staging overflow rule below. A
  word leaves the frame-start window as soon as the words after it stop matching the EAV of line 1, so a
  frame's last datagram is staged once its last word has arrived. A 64-bit word that ends exactly with an SDI
  word is held until the frame's next word or close, since only then is its marker known.
* ``tx_framer`` keeps a 12-word prefetch of the next staged datagram, builds the six header words from the
  channel registers and per-datagram state (identification, checksum, sequence number, timestamp, marker,
  frame count), and sends the datagram on ``tx_*`` after a grant. It sends the zero tail of a frame's last
  datagram without storing it.

Playout path
~~~~~~~~~~~~

* ``rx_input`` (A and B) registers each stream, reads the sequence number and marker from word 3 and the
  timestamp from word 4, and holds payload words in a 4-word skid buffer until the bank rotation lets them
  into the jitter buffer.
* ``dup_check`` keeps the slot table: eight slots, each with state (empty, filling, full), sequence number,
  timestamp, marker, word count and one writer bit per path. It reads and writes the table in one cycle, with
  a bypass of the previous cycle's claim, so copies that arrive in the same cycle or back to back are judged
  in order (A first in a tie).
* ``jitter_buffer`` holds four 512x64 banks. Slot *s* word *k* is in bank *k* mod 4 at address 64 *s* + *k* / 4.
* ``playout`` reads slots in sequence order, unpacks 64-bit words to 20-bit words, counts the frame's words
  and writes a 16-entry asynchronous FIFO to ``tx_wclk``. Its read side drives ``sdi_tx_data`` and counts
  played words in a Gray counter that is read in ``core_clk``.
* ``dpll`` measures each played datagram against its timestamp and sends ``freq_word``.
* ``chan_regs`` holds configuration and status behind the ``reg_*`` bus.

Receive rules
~~~~~~~~~~~~~

A header claims slot ``seq mod 8`` when the slot is empty and ``seq`` lies in the window from the next
playout number *p* to *p* + 7 (modulo 65,536). Within the window the eight numbers have eight different slots,
so a slot never holds a number other than the one its header claimed. A second copy of a filling slot with
the same ``seq`` sets its own writer bit and writes too, because its words are identical and its bank phase
differs. The slot becomes full when either copy completes, and is freed only when every writer has ended
short. A path writes or frees a slot only while its writer bit is set and the slot's ``seq`` matches, so a
late end of one copy can never free a slot that another number has since claimed.

The window and slot rules were checked as a message model (a header or end that a state does not expect is
an error) and as a cycle model of the one-cycle read and write with its bypass. What the models cover and
leave out is in the models note.

Acquisition:

* While the channel is unacquired (after reset, after ``rx_enable`` rises and after a flush), the next
  header on either path sets *p* to its ``seq``, its timestamp becomes the playout reference, and it claims
  its slot. A B header in the cycle of A's acquisition is judged against A's new window, so it joins A's
  slot, claims its own or is dropped as out of window.
* An empty table while acquired is not a reason to acquire again. The message model showed that a late copy
  of a number already played would then acquire behind the playout and be played twice. An outage is carried
  by fill instead, since *p* advances by one at every release, played or filled, and the source's numbers
  come back inside the window.
* Eight headers in a row outside the window flush the table only if, in addition, neither path has delivered
  a header in the window for ``FLUSH_QUIET`` core cycles. The reset value, 6,820 cycles, is eight datagram
  periods (8 x 852.5). A burst of stale or misrouted datagrams on one path therefore never flushes a table that
  the other path keeps filling.
* The header that completes the flush condition empties the table and is dropped, and the next header on
  either path acquires.
* Every cycle with an in-window header, on either path and in either order, restarts the count of headers
  outside the window. An in-window header in the same cycle as what would be the eighth outside one therefore
  prevents the flush.
* The quiet counter restarts one cycle after the in-window header, because restarting it from the window
  check in the same cycle was the slowest path of the placed partition. One cycle in 6,820 cannot be
  observed.
* Every release clears both writer bits of its slot, so the tail of a copy still writing a released slot can
  never reach the slot's next number.

Playout timing:

* The first full slot after an acquisition starts when ``media_time`` reaches its timestamp plus
  ``PLAYOUT_DELAY``. After that, playout is paced by space in the playout FIFO, so slots leave at the
  ``tx_wclk`` word rate. Pacing every slot by its timestamp would release each one just as the 16-word FIFO
  needs it, and the loop would settle where the FIFO runs empty.
* A sender may leave a time gap with no sequence gap (RTP's timestamp is the sampling instant and its sequence
  number a count of packets, as in ours after a cut frame). Pacing by space alone would then play the later
  datagrams early by the gap. A slot whose first word is ready more than the FIFO's lead before its due time,
  and more than the lead earlier than the last played datagram's phase error (0 if that was late), therefore
  waits until its due time, with blanking written meanwhile. A time gap moves a slot's time at once, while the
  error that the DPLL steers out moves by a fraction of a tick a datagram, so playout that the DPLL pulls in
  never waits and the filter sees the whole error. The lead is the unpacker's 4 words and the FIFO's 16, 20
  words or 7.3 ticks at 74.176 MHz, taken as 8 ticks, so in steady state no slot waits and pacing stays by
  space.
* Blanking is written up to the cycle in which the first word of the slot that starts or rejoins is loaded, so
  the FIFO meets that slot full. A slot of a few words, such as a frame's short last datagram, then covers the
  change to the next slot.
* Every acquisition can fall in the middle of a frame, and the receiver cannot tell the bit phase there. The
  output therefore sends blanking until a datagram with the marker has been played (its words discarded), and
  unpacking starts at the next datagram with bit phase 0 and frame word count 0.
* A frame ends when ``FRAME_WORDS`` words have been played or at the end of a marker datagram, and the next
  datagram restarts the bit phase.
* A missing slot is played as the 550 or 551 words that would have completed inside it, with the bit phase
  advanced by 8, so the raster and the played-word count keep time. Skipping it instead would join the next
  datagram to the wrong remainder and shift every later word by 8 bits.
* The word that begins in a missing or silently released slot and completes in the next datagram carries the
  next datagram's bits in its low part and the blanking word's bits above them. Zeros there can make its luma
  000h to 003h, values reserved for timing references that active video never carries. With the blanking
  word's bits the luma lies between 040h and 07Fh, and the chroma, where the missing bits reach it, between
  200h and 2FFh.
* While the ``tx_wclk`` side is in reset, and until the first marker after an acquisition, slots are released
  on time and their words discarded, so latency does not grow by the length of the reset. No word of a slot
  that a tx reset cuts is played after the side comes back, wherever it is held, because playout rejoins only
  at the next full slot that falls due, and blanking is sent until then. A missing slot ahead of that one is released silently
  when it falls due. Playing it as fill would start the fill when the full slot falls due and leave every
  later slot a datagram period late.

DPLL
~~~~

The DPLL follows the received timestamps. At each played datagram's first payload word, as the word enters
the playout FIFO, it forms the phase error *e* = ``media_time`` - (timestamp + ``PLAYOUT_DELAY``), a signed
32-bit count of 27 MHz ticks. A positive *e* means playout is late, so the frequency word rises.

* One update per played datagram. A slot played as fill gives none and the error is held.
* The PI filter uses left-shift gains from ``DPLL_GAIN`` (proportional 14, integral 3 at reset). One tick of
  error (37 ns) must move the word clock by several ppm, which is thousands of 2^-32 steps, so the error is
  multiplied rather than divided. It is first saturated to 20 bits, since any larger error saturates the
  output anyway. With one update per datagram (7.41 µs, 200 ticks) the reset gains give a damping of about 0.6
  and a time constant of about 19 ms.
* The integrator is kept in output units and clamped to the output range, so it cannot wind up during a long
  error.
* The output is clamped to ±100 ppm, which is ±429,497 in units of 2^-32.
* While the ``tx_wclk`` side is in reset nothing enters the FIFO, so the integrator and the output hold.
* The played-word counter (Gray, ``tx_wclk`` to ``core_clk``) is not used by the loop. It serves the tx reset
  rule and the ``PLAYED_WORDS`` status.

Measuring at the FIFO's input ties the loop to the datagram's own timestamp. A lost datagram or a late
acquisition then costs one skipped update rather than a step in a running count.

Top level
---------

* ``link_deskew`` writes each link's ``link_*`` words into its own flop FIFO of ``DESKEW_DEPTH`` + 3 entries.
  A group (single, dual 0+1 and 2+3, or quad) starts when every member holds an EAV at its head, and then all
  members are read in the same cycle whenever all hold a word. A member's overflow, its rx reset, an EAV at
  some heads but not at all, or a new ``LINK_MODE`` flushes the group.
* ``media_time`` is a 27 MHz RTP count kept in ``core_clk`` by a 32-bit fractional accumulator, with rate and
  offset set by registers.
* ``tx_arbiter`` grants whole datagrams round-robin among the four channels, chains the four TX streams past
  the channels in two registered stages that merge mid-block, and drives ``pkt_tx_*`` from an 8-word output
  FIFO. Each channel's ``tx_ready`` comes from a credit counter for that FIFO.
* ``rx_classifier`` (A and B) holds words 0 to 2 of each datagram, matches word 2 against one entry per
  channel, and steers the datagram onto that path's shared 64-bit bus along the strip with a valid for its
  channel. Unmatched datagrams, and datagrams for a channel whose ready is low, are dropped and counted, so
  one channel never stalls the others.
* ``ring_node`` terminates the register ring in ``ring_clk`` and passes other frames on with a latency of
  four cycles. Register accesses cross to ``core_clk`` by a four-phase handshake with held data, and
  ``top_regs`` serves the top registers and the four ``reg_*`` buses.
* ``fs_pass`` is the frame-store pass-through, made of exactly two ``fs_clk`` register stages of 136 bits, placed a
  third and two thirds of the way across the block, with no logic between.

Sizes and margins
-----------------

Staging buffer
~~~~~~~~~~~~~~

The staging SRAM is single-port. The packer delivers one 64-bit word every 5 cycles on average (1.485 Gb/s
over 64 bits at 115 MHz is 0.202 words a cycle), and a granted datagram must leave without a gap.

* During the 172 payload cycles of a burst the SRAM is read in nearly every cycle, and 172 x 0.202 = 34.7
  packer words arrive. The SDI side has no back pressure.
* With one more word for the 64-bit word being assembled, the path needs at least 36 words of flop buffering.
* We use 44: a 32-word write buffer ahead of the SRAM and a 12-word prefetch behind it, filled before the
  request.
* A read issued in cycle *t* reaches the wrapper's output register in *t* + 3 and can leave the prefetch in
  *t* + 4. While the burst takes one word a cycle, four prefetch entries are therefore always held by reads in
  flight, and only the other entries free SRAM cycles for writes. The 12-word prefetch lets the SRAM take 8
  writes during a burst, so the write buffer must hold 35 - 8 = 27 words plus what it held at the grant.
* An 8-word prefetch frees only 4 write cycles. The write buffer then reaches 31 of its 32 words, and the
  framer has to insert a gap in every datagram. With 12 words the ingest testbench saw a high-water mark of
  25 to 28 words over every ``tx_ready`` pattern and about 4,600 datagrams of a full 1080i59.94 frame.

Request rule
~~~~~~~~~~~~

A channel raises ``tx_request`` only while its write buffer holds at most two words. The grant reaches the
channel at least two cycles after the request and the burst starts a few cycles later, by which time at most
one more word has arrived. The write buffer then peaks at 3 + 27 = 30 of its 32 words.

Without the rule a channel that has just finished a burst, with about 30 words still waiting for the SRAM,
could be granted again at once, and 60 words would have to be held against 32. After a burst the write buffer
drains at one word in every cycle that the SRAM is not refilling the prefetch, so the next request comes
about 40 cycles later.

Staging overflow
~~~~~~~~~~~~~~~~

The staging SRAM holds 512 words, 2.9 datagrams. At each datagram's start the packer admits the datagram
only if 172 words are free beyond the words already buffered (write buffer and SRAM occupancy). Otherwise
the whole datagram is discarded and counted, its sequence number is used up so the receiver sees one loss, and
its bit phase still advances so later datagrams of the frame stay in place. The write buffer therefore always
drains and a channel recovers after any stall of ``pkt_tx_ready``.

The longest stall without a loss follows from the worst phase, in which the stall begins as a datagram
closes and before its first word leaves. The closed datagram has 160 words in the write buffer and SRAM (12
are in the prefetch). Once granted it fills the arbiter's 8-word FIFO with its six header words and two
payload words, so 158 stay. The next start, one period later, sees 158 + 172 = 330 words and is admitted. The
start after that, two periods (1,705 cycles) after the close, sees 502 words and is admitted only if 162 of
them have been read by then. After ``pkt_tx_ready`` returns, that read takes about 200 cycles, because the
FIFO drains first and the SRAM still takes the packer's writes.

* With one link the grant comes about 20 cycles after the close, so the longest stall without a loss is
  1,705 - 20 - 200, about 1,480 cycles (12.9 µs).
* With four channels at the nominal load a channel can wait behind a datagram of each of the other three
  (3 x 185 = 555 cycles) before its grant, so the figure is 1,705 - 555 - 200, about 950 cycles (8.3 µs).
* The last datagram of a frame is shorter (126 words in 1080i59.94). The start after it comes 228 cycles
  sooner and needs 116 words read instead of 162, so one link tolerates about 1,300 cycles (11.3 µs). With
  four channels the channel last in the round robin can then still be sending the datagram before the short
  one when the stall begins, and the figure falls to about 640 cycles (5.6 µs).

The 10 µs stall of the request-rule test (one live link) is inside the one-link figure.

TX port load and ready loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The arbiter issues the next grant in the cycle that the last word of the current datagram reaches its merge
  stage, and the first word of the next datagram reaches the merge stage about 7 cycles later (grant
  register, the port registers on both sides, the channel's two cycles, the chain stage). A datagram then
  occupies about 185 cycles, and four of them take 740 of the 852.5 cycles of a period. The port has about 13%
  in hand to work off a backlog.
* ``tx_ready`` high in cycle *c* lets a word reach the merge stage in cycle *c* + 6 at the latest. Eight
  credits cover that loop at one word a cycle, so the output FIFO never overflows and the TX path runs at
  full rate while ``pkt_tx_ready`` is high.

Ingest and playout FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~

* The ingest FIFO is written at most at 74.25 MHz + 100 ppm and read at 115 MHz, so it only holds the words
  in flight across the Gray pointer synchronizers (about two core cycles and two word cycles). 16 entries
  leave a wide margin at both word rates.
* The playout FIFO is written at up to one word a core cycle and read at ``tx_wclk``. Its 16 entries cover the
  pointer round trip (two cycles of each clock and the registers), the four-cycle jitter buffer read and the
  unpacker, so the reader never sees it empty while a slot is full.

Deskew FIFO
~~~~~~~~~~~

``DESKEW_DEPTH`` (32 planned, 16 to 48 accepted) is the tolerated skew in words, 13.5 ns each at 74.176 MHz,
so 32 words tolerate 432 ns. When one link lags by exactly that much, the leading link holds ``DESKEW_DEPTH``
words after its EAV word plus the EAV word itself, one word for the difference of the two links' crossings and
one for the start decision. The FIFO therefore has ``DESKEW_DEPTH`` + 3 entries (the head register and
``DESKEW_DEPTH`` + 2 stored words). The depth is set after the first synthesis to bring the top nearest 12,000
cells.

The first synthesis of the top (partitions as black boxes, typical library, before scan) gives the counts
below. Each word of depth costs about 280 cells (four links of 21 bits).

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - mapped cells
     - flops
     - area (µm², typical, no scan)
   * - 16
     - 16,655
     - 5,667
     - 407,726
   * - 32
     - 21,227
     - 7,023
     - 516,722
   * - 48
     - 26,139
     - 8,367
     - 622,911

No accepted depth brings the top near 12,000 cells, because the rest of the top already takes about 10,600
(1,524 of them the port registers that the partition interface requires). ``DESKEW_DEPTH`` is therefore 16,
which tolerates 216 ns of skew. These figures are estimates from a typical-corner run.

Jitter buffer
~~~~~~~~~~~~~

* Eight slots of 256 words take 2,048 words, four banks of 512. A slot needs 172 payload words, and 256 keeps
  the address a plain concatenation of slot and word.
* Word *k* of every slot lies in bank *k* mod 4, 64 words a bank. Writer A, writer B and the playout reader
  own the banks in a fixed four-phase rotation, so in each cycle each of them owns exactly one bank and the
  fourth phase is spare. A stream of consecutive words follows the rotation at one word a cycle after an
  initial wait of at most three cycles, which the 4-word skid buffer absorbs. Three streams at full rate
  therefore never collide.
* The window of eight sequence numbers bounds the delay. A header for *p* + 8 arrives when *p* must already
  have been released, so ``PLAYOUT_DELAY`` less the smallest network delay must stay below seven datagram
  periods, about 1,400 ticks (52 µs). Two to four periods leave room for packet delay variation.

SRAM timing and hold padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 20 SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.5 x 191.3 µm, pins on the bottom edge only, Metal1 to
Metal4 blocked), behind one wrapper. The wrapper ties the bit mask high, the BIST pins low and ``A_DLY`` high.
Every SRAM input is driven by a register of its own beside the macro with no logic between, and ``A_DOUT``
goes straight into a register beside the pins. That register has no enable and loads in every cycle, since
the macro holds its last read data on ``A_DOUT`` until the next read. An enable mux would cost about 0.14 ns
on the path that binds setup.

The read path binds setup. At the slow corner the clock-to-output is 6.42 to 6.56 ns, 6.89 ns with the 5%
derate, which leaves about 1.2 ns of the 8.434 ns (period less uncertainty) for the wire and the capture
register.

On the input side the macro's hold requirement is large against a register's clock-to-output of about 0.40 ns
(slow) and 0.17 ns (fast). With the 5% early derate and 50 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - pins
     - hold required, slow / fast
     - one delay cell, slow / fast
     - two delay cells, slow / fast
   * - ``A_DIN``
     - 1.05 / 0.41 ns
     - 1.045 against 1.10, 0.447 against 0.46 (both fail)
     - 1.71 against 1.10, 0.73 against 0.46
   * - ``A_ADDR``
     - 0.85 / 0.34 ns
     - 1.045 against 0.90, 0.447 against 0.39
     - 1.71 against 0.90, 0.73 against 0.39
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.41 / 0.19 ns
     - 1.045 against 0.46, 0.447 against 0.24
     - 

The delay cell is ``sg13g2_dlygate4sd3_1`` (0.6 to 0.7 ns slow, 0.3 ns fast), and each path's arrival is
(clock-to-output + delay) x 0.95. One cell misses on ``A_DIN`` by 55 ps at the slow corner and 13 ps at the
fast one. On ``A_ADDR`` it passes by only 56 ps at the fast corner, less than the skew between a macro's clock
pin and its input registers, so ``A_ADDR`` gets two cells like ``A_DIN``. We therefore plan two cells on every
``A_DIN`` and ``A_ADDR`` pin and one on ``A_MEN``, ``A_WEN`` and ``A_REN``: 5 x (2 x 73 + 3) = 745 cells, about
12,200 µm² a partition.

* Each ``A_CLK`` must arrive no later than the clock of its own input registers, since a late macro clock adds
  to every hold requirement above.
* The setup requirement at these pins is negative and the input registers sit beside the macro, so the padding
  lies on paths with over 6 ns of slack and never on a setup-critical path.
* The hold requirements are the largest entries of the macro's timing tables at the slow (1.08 V, 125 °C) and
  fast (1.32 V, -55 °C) corners.

Floorplan
---------

The partitions stand in a row along the south edge with channels of just under 40 µm between them, and the
top logic fills a strip along the north edge. The plan's figures (die 4.30 x 2.20 mm, partitions 1.03 x
1.95 mm, strip 0.22 mm) assumed 16,000 cells a partition. The synthesized channel holds 2.3 times that. At the
plan's width of 1,030 µm its cells need a partition 2.82 mm tall, and the die would be 4.25 x 3.10 mm (1.37:1)
against the required 2:1. The partition is therefore 1,230 µm wide: the 784.5 µm SRAM column with its margin on
the west and a 435 µm strip east of it for the vertical traffic. Both heights follow from the flow's own
synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top strip
   * - cells after scan replacement (flow synthesis, slow library, ABC buffers removed)
     - 932,879 µm²
     - 583,050 µm²
   * - utilization before the tree and repair
     - 53 / 1.18 = 44.9%
     - 50 / 1.15 = 43.5%
   * - placeable area
     - 2.077 mm²
     - 1.341 mm²
   * - macros and pin-edge halos
     - 5 x 784.48 x 191.34 µm plus 5 x 784.48 x 10 µm, 0.79 mm²
     - none
   * - core width
     - 1,220.4 µm (4.8 µm margins)
     - 5,039.04 µm
   * - core height
     - 622 rows of 3.78 µm, 2,351.16 µm
     - 71 rows, 268.38 µm
   * - outline
     - 1,230 x 2,358.72 µm
     - strip of 268.38 µm

* The tree, repair and hold padding add 15 to 20% to the cell area on this kit, so the partition reaches 53%
  and the strip 50% once routed. The placed partition is at 47.2% after global placement, and the placed top
  fills 47.6% of its strip.
* The SRAM column (0.96 mm of macros and two 110 µm channels) still leaves a band at top and bottom.
* The partition pitch is 1,269.60 µm, so the channels between partitions are 39.6 µm.
* Under the partitions a 15.12 µm band holds the south ports' buffers.
* The die is 5,048.64 x 2,649.78 µm, 1.9:1. The top-level floorplan note gives the derivation of the pitch,
  the band and the strip.

Partition
~~~~~~~~~

The five SRAMs form one column on the west side, at R0 or MX so that every pin edge faces logic. From south
to north:

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - south band
     - SDI front and back end, playout, DPLL
   * - bank 3 (MX), bank 2 (R0)
     - pin edges facing a 110 µm channel
   * - bank 1 (MX), bank 0 (R0)
     - pin edges facing a second 110 µm channel
   * - staging SRAM (MX)
     - pin edge facing north
   * - north band
     - interface registers, packer, framer, RX inputs, slot table, registers

The 435 µm strip east of the column carries the vertical traffic. All SRAM pins, with their registers and
hold padding, are therefore in the two channels or the north band. Two SRAMs' registers and padding need
40,000 to 53,000 µm² of channel at 53%, which is why the channels are 110 µm with a 10 µm halo on pin edges,
the height taken from the north band.

Partition pins are the SDI ports, ``rx_wclk``, ``tx_wclk``, ``rst_rx_n`` and ``rst_tx_n`` on the south edge,
right above the block's own pins, and everything else on the north edge. Utilization is 53%.

Top strip
~~~~~~~~~

* Each link's deskew FIFO sits above its channel.
* The arbiter, classifiers, ring node, register bank and media time counter sit mid-block under the
  ``pkt_*`` pins.
* RX A and RX B are one shared bus each along the strip with a valid and a ready per channel, and TX is a
  chained mux, so each stream crosses the strip once.
* The two ``fs_pass`` stages sit at a third and two thirds of the width, placed as fixed groups.
* ``fs_clk`` and ``core_clk`` enter mid-block, so their branches are equal.
* Utilization is 50%, since the strip is bound by its wires.

Layers and power
~~~~~~~~~~~~~~~~

* Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5 and TopMetal1, with supply pins
  on TopMetal1 and Metal5 straps over the SRAMs' Metal4 pins.
* The top routes signals up to TopMetal1 and has its grid on TopMetal2, which joins the partitions'
  TopMetal1. Over the strip the top also has TopMetal1 straps, because Metal1 rails and TopMetal2 both run
  horizontally and would never meet.
* The static IR drop limit of 3% is shared as 1.5% inside a partition and 1.5% at the top, because the drops
  add.

Clocks, modes and budgets
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - source
     - where used
   * - ``core_clk``
     - 8.695 ns
     - 0.261 ns
     - north pin
     - both levels
   * - ``rx_wclk{N}``
     - 13.468 ns (74.25 MHz)
     - 0.404 ns
     - south pin
     - partition N ingest front
   * - ``tx_wclk{N}``
     - 13.466 ns (74.25 MHz + 100 ppm)
     - 0.404 ns
     - south pin
     - partition N playout back end
   * - ``fs_clk``
     - 7.518 ns
     - 0.226 ns
     - north pin, mid-block
     - top pass-through
   * - ``ring_clk``
     - 40 ns
     - 1.2 ns
     - north pin
     - top ring node
   * - ``scan_clk``
     - 40 ns
     - 1.2 ns
     - north pin
     - every tree, ``shift`` only

Hold uncertainty is 50 ps on every clock. The two modes are ``func`` and ``shift``.

* In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) a clock mux at each tree root selects ``scan_clk``. The top
  has one ``core_clk`` mux ahead of the trunk, so the partitions' ``core_clk`` pins carry ``scan_clk`` through
  the same balanced trunk, and muxes for its ``fs_clk`` and ``ring_clk`` roots. Each partition muxes its
  ``rx_wclk`` and ``tx_wclk`` roots onto its ``core_clk`` port.
* The setup and hold arcs of the scan flop's D pin have no condition on scan enable, so in ``shift`` every
  functional path between two trees is timed and repaired too.
* ``core_clk`` insertion is at most 5.1 ns from the block pin and 2.7 ns inside a partition, and skew at most
  0.6 ns over every register and SRAM clock pin of both levels. We plan about 2.2 ns of top trunk to the
  partition pins and 2.4 ns inside.
* Other clocks have skew at most 0.5 ns and insertion at most 2.7 ns in ``func``. ``scan_clk`` runs through
  the functional trees and is judged by shift-mode hold.

Crossings are ``rx_wclk`` to ``core_clk`` (ingest FIFO, Gray pointers, two-flop synchronizers), ``core_clk``
to ``tx_wclk`` (playout FIFO), ``tx_wclk`` to ``core_clk`` (played-word counter, Gray), ``ring_clk`` and
``core_clk`` (handshake with held data), and each reset. ``fs_clk`` crosses nothing.

Boundary hazards and their treatment:

* Top-to-partition ports launch and capture on trees of very different depth. Every partition port is
  registered beside its pin, the top's trunk delivers ``core_clk`` to the partition pins early by the
  partition's own insertion, and flat timing across both levels is the check.
* The pass-through stages stand a third of the block apart with no logic between. The ``fs_clk`` tree is
  built so the east group is never clocked later than the west group, which keeps hold positive at the fast
  corner with the shortest wire.
* In ``shift``, ``scan_clk`` drives trees whose insertion differs by over 2 ns. Chains change tree only
  through lockup latches, the partitions take ``scan_clk`` through the balanced trunk, and hold is repaired
  with the shift constraints in the flow.

Resets
------

Each reset is synchronized into each domain that it reaches by a two-flop synchronizer with asynchronous
assertion, and ``test_mode`` bypasses every synchronizer. Each asynchronous FIFO and the played-word counter
take both of their domains' resets, each side through its own synchronizer, so both pointers are zero when
either side leaves reset and neither side moves until it has seen the other leave reset. The exception is
``rst_tx_n`` into ``core_clk``, which asserts on a ``core_clk`` edge through a plain two-flop synchronizer,
because ``full``, ``tx_running`` and the played counts feed ``core_clk`` logic that only ``rst_core_n``
clears. A read pointer caught in its jump to zero there can upset ``full`` only for words that the reset
discards. The ``sdi_tx`` pin register takes both pins, so the blanking word follows the fall of either. The ring node's ring side sees
``rst_core_n`` through a level synchronizer, so that it can answer RESET and abandon a handshake.

Minimum length
~~~~~~~~~~~~~~

A reset must be seen by every domain that takes it through a synchronizer. A level that crosses a two-flop
synchronizer is certain to be captured only if it lasts two periods of the receiving clock, and one more
period covers the unknown phase of the receiving edge. The minimum length is therefore three periods of the
slowest clock that the reset reaches. The assertion reaches the own domain and every FIFO side at once, so
pipelines and the FIFO pointers need no clock edge to clear, apart from ``rst_tx{N}_n`` in ``core_clk``,
which clears there at the second or third edge. 41 ns is more than three ``core_clk`` periods, so that
domain sees it too. The word clocks are taken at their slowest,
74.176 MHz less 100 ppm, 13.48 ns.

.. list-table::
   :header-rows: 1

   * - reset
     - clocks it reaches
     - slowest
     - minimum length
   * - ``rst_core_n``
     - ``core_clk``, every ``rx_wclk`` and ``tx_wclk``, ``ring_clk``
     - ``ring_clk``, 40 ns
     - 3 x 40 = 120 ns
   * - ``rst_rx{N}_n``
     - ``rx_wclk{N}``, ``core_clk`` (FIFO read side and the top's deskew)
     - ``rx_wclk{N}``, 13.48 ns
     - 3 x 13.48 = 41 ns
   * - ``rst_tx{N}_n``
     - ``tx_wclk{N}``, ``core_clk`` (FIFO write side, counter, DPLL)
     - ``tx_wclk{N}``, 13.48 ns
     - 3 x 13.48 = 41 ns
   * - ``rst_fs_n``
     - ``fs_clk``
     - 7.518 ns
     - 3 x 7.518 = 23 ns
   * - ``rst_ring_n``
     - ``ring_clk``
     - 40 ns
     - 3 x 40 = 120 ns

``rst_ring_n`` also clears the ring side of the handshake. Its core side sees the request fall within three
core cycles (26 ns) and drops its acknowledge. The ring side is released two ``ring_clk`` edges after the pin
rises, so it never sees a stale acknowledge, and 120 ns covers that with room.

Effect of each reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``rst_core_n`` returns every ``core_clk`` register of both levels to its reset value and holds the word
  clock sides of every FIFO and counter in reset. Datagrams in flight are lost, the sequence numbers and
  counters restart at 0, and the channels acquire again after it. The ring keeps forwarding and answers
  requests for this node with RESET.
* ``rst_rx{N}_n`` clears channel N's ingest FIFO on both sides and flushes N's deskew group. The packer closes
  the frame that the group's next ``desk_align`` cuts, after every word that arrived before the cut, and
  staged datagrams are still sent.
* ``rst_tx{N}_n`` clears channel N's playout FIFO and played-word counter on both sides, and ``sdi_tx`` sends
  blanking. Playout keeps releasing slots on time and discards their words, and the DPLL holds, so nothing
  received is lost. Latency returns to the playout delay within one datagram after the reset ends if playout
  was on time before it, and is never later than before it.
* ``rst_fs_n`` clears the two pass-through stages.
* ``rst_ring_n`` clears the ring node and loses the words in flight on the ring. An access already in the
  core side completes, but its response is not sent.

Port behaviour during each reset and the release timing are listed in the interface description.

Behaviour at errors
-------------------

.. list-table::
   :header-rows: 1

   * - error
     - behaviour
   * - ``pkt_tx_ready`` low for a long time
     - Staged datagrams wait. A datagram that finds no room for 172 words at its start is discarded, counted
       in ``TX_DROPPED``, and its sequence number skipped. No loss for the stalls derived under `Staging
       overflow`_.
   * - A frame shorter than ``FRAME_WORDS`` (early frame start)
     - The datagram is closed with zero fill and the marker, ``TX_FORMAT_ERRORS`` counts one, and the new
       frame starts at byte 0 of a new datagram.
   * - A deskew group member stops, loses words, overflows or is reset
     - The group is flushed, after a short loss at the next EAV, and sends nothing valid until every member
       has an EAV at its head again. ``DESKEW_FLUSHES`` counts. The members' packers close their frames at the
       next ``desk_align``.
   * - A misplaced EAV in an aligned group
     - The group is flushed and aligns again at the next common EAV.
   * - A datagram matching no channel
     - Dropped and counted in ``RX_UNMATCHED_x``.
   * - A datagram for a channel in reset
     - Dropped whole and counted in ``RX_DROPPED_RESET_x``. The other channels are not stalled.
   * - A datagram lost on both paths
     - Played as 550 or 551 blanking words with the bit phase advanced by 8. ``PLAYOUT_FILL`` counts. Every
       later word is in place.
   * - A copy that ends short or stalls
     - The other copy, if any, completes the slot. A slot with no writer left is freed and later played as
       fill. ``RX_SHORT`` counts.
   * - Copies A and B of one datagram back to back or in the same cycle
     - The second copy writes the same slot. ``RX_DUPLICATES`` counts.
   * - An outage on both paths
     - Each missing slot is played as fill when its turn comes, and the stream resumes in place when the
       datagrams return.
   * - A sequence jump
     - Eight out-of-window headers and ``FLUSH_QUIET`` cycles without an in-window header flush the table,
       and the next header acquires.
   * - Acquisition in mid-frame
     - Blanking until a marker datagram has been played, then unpacking from phase 0.
   * - Playout FIFO empty
     - The blanking word is sent and ``PLAYOUT_UNDERFLOW`` counts.
   * - ``tx_wclk`` side in reset
     - Slots are released on time and discarded, the DPLL holds, and latency returns after the reset.
   * - A source frequency offset
     - The DPLL steers ``tx_wclk`` by up to 100 ppm and holds the latency at the playout delay.
   * - A ring request while one is in progress, or while the core side is in reset
     - Answered in place with BUSY or RESET.
   * - A register access to a channel in reset
     - Answered with status RESET.

Test
----

Full scan uses ``sg13g2_sdfrbpq_1``. Each partition has eight chains and the top six, balanced in length.
Where a chain passes from one tree to another it gets a lockup latch (``sg13g2_dllrq_1``), because in
``shift`` one clock drives trees whose insertion differs by over 2 ns. Every channel has clock gates
(``sg13g2_slgcp_1``, behind a wrapper) on at least the DPLL, the framer, the playout unpacker and the write
buffer, with the test enable tied to ``scan_en``.

The project's own checks beyond sign-off are a shift simulation through every chain, a four-state reset
simulation in which no control output is unknown after reset, flat timing across both levels, and the
targets that sign-off does not measure (hold buffers by path class, utilization, insertion and skew across
the hierarchy).

Budgets
-------

* Hold buffers are at most 10% of standard-cell area at each level, reported by path class (crossing, port,
  macro, scan). Hold repair is a scripted stage of its own, and the class report reads each hold buffer's path
  from the routed database.
* Utilization is standard-cell area over the core less the macros and their halos, 53% in partitions and 50%
  in the top strip, measured on the routed layout.
* Placed timing at the slow corner, with scan, clock gates, 5% OCV and uncertainty, must be within 5% of the
  period before routing starts.
