Interface
=========

The block ``sdi_gateway`` carries four HD-SDI links over IP. Each channel partition (``sdi_channel``, placed
as ``u_channel0`` to ``u_channel3``) packs its link into SMPTE ST 2022-6 datagrams and plays received datagrams
back out, and the top level holds the shared units between the partitions and the chip. This note gives what
is seen at the ports and registers of both levels, which is what the testbench checks. Sizes and their
derivation are in the specification.

Every port of the block is synchronous to one clock and is registered at the pin side that owns it. Every
partition port is registered beside its pin inside the partition, and the top drives every partition input
from a register and registers every partition output. A signal therefore takes one ``core_clk`` cycle to cross
between the levels, and a value that leaves a top register in cycle *t* is seen by the partition's logic in
cycle *t* + 2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source edge
     - drives
   * - ``core_clk``
     - 115 MHz (8.695 ns)
     - north, mid-block
     - both levels
   * - ``rx_wclk0`` to ``rx_wclk3``
     - 74.25 or 74.176 MHz
     - south
     - ingest front of channel N
   * - ``tx_wclk0`` to ``tx_wclk3``
     - 74.25 or 74.176 MHz, steered by 100 ppm at most
     - south
     - playout back end of channel N
   * - ``fs_clk``
     - 133 MHz (7.518 ns)
     - north, mid-block
     - frame-store pass-through
   * - ``ring_clk``
     - 25 MHz (40 ns)
     - north
     - register ring node
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - north
     - every tree in ``shift``

All clocks are asynchronous to one another. Every reset is active low, asserts asynchronously and is released
through a two-flop reset synchronizer in each domain that it reaches. The exception is ``rst_tx{N}_n`` in
``core_clk``, which the playout FIFO's write side and the played-word counter take through a two-flop
synchronizer, so it asserts there at the second or third ``core_clk`` edge after the pin falls. ``test_mode`` bypasses every reset
synchronizer, so the pin then drives the reset directly.

.. list-table::
   :header-rows: 1

   * - reset
     - own domain
     - other domains that take it
     - minimum length
   * - ``rst_core_n``
     - ``core_clk``, both levels
     - every ``rx_wclk`` and ``tx_wclk`` FIFO side, each ``sdi_tx`` pin register, the ring node's ring side
     - 120 ns
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - ``rx_wclk`` of channel N
     - the ingest FIFO's read side, the top's deskew
     - 41 ns
   * - ``rst_tx0_n`` to ``rst_tx3_n``
     - ``tx_wclk`` of channel N
     - the playout FIFO's write side, the played-word counter, the DPLL
     - 41 ns
   * - ``rst_fs_n``
     - ``fs_clk``
     - none
     - 23 ns
   * - ``rst_ring_n``
     - ``ring_clk``
     - none (the core side of the node sees its request fall)
     - 120 ns

The minimum lengths hold while the clocks run and are derived in the specification (section Resets). A
reset's effect alone, and what each port does meanwhile, is given in `Resets`_ below.

Top ports
---------

The tables list every port of ``sdi_gateway`` by edge. Budgets are the largest input or output delay that
the neighbour uses, and every minimum delay is 0 ns. The south ports are timed against the clock as it
arrives at our pin, the others against the mean clock arrival.

South edge, one set per channel N (0 to 3):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``sdi_rx{N}_data``
     - in
     - 20
     - ``rx_wclk{N}``
     - 5.4 ns input delay
   * - ``sdi_rx{N}_valid``
     - in
     - 1
     - ``rx_wclk{N}``
     - 5.4 ns input delay
   * - ``sdi_tx{N}_data``
     - out
     - 20
     - ``tx_wclk{N}``
     - 5.4 ns output delay
   * - ``rx_wclk{N}``, ``tx_wclk{N}``
     - in
     - 1 each
     - 
     - 
   * - ``rst_rx{N}_n``, ``rst_tx{N}_n``
     - in
     - 1 each
     - asynchronous
     - 

North edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
   * - ``pkt_tx_data``
     - out
     - 64
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_tx_valid``, ``pkt_tx_first``, ``pkt_tx_last``
     - out
     - 1 each
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_tx_channel``
     - out
     - 2
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_tx_ready``
     - in
     - 1
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_rxa_data``, ``pkt_rxb_data``
     - in
     - 64 each
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_rxa_valid``, ``pkt_rxa_first``, ``pkt_rxa_last`` and the ``pkt_rxb_`` set
     - in
     - 1 each
     - ``core_clk``
     - 3.8 ns
   * - ``pkt_rxa_ready``, ``pkt_rxb_ready``
     - out
     - 1 each
     - ``core_clk``
     - 3.8 ns
   * - ``freq{N}_word``
     - out
     - 24
     - ``core_clk``
     - 4.2 ns output delay
   * - ``freq{N}_valid``
     - out
     - 1
     - ``core_clk``
     - 4.2 ns output delay
   * - ``core_clk``, ``fs_clk``, ``ring_clk``, ``scan_clk``
     - in
     - 1 each
     - 
     - 
   * - ``rst_core_n``, ``rst_fs_n``, ``rst_ring_n``
     - in
     - 1 each
     - asynchronous
     - 
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
     - 
   * - ``scan_in``, ``scan_out``
     - in, out
     - 38 each
     - ``scan_clk``
     - 

West and east edges:

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - dir
     - width
     - clock
     - budget
   * - ``fs_in``
     - west
     - in
     - 136
     - ``fs_clk``
     - 3.4 ns
   * - ``fs_out``
     - east
     - out
     - 136
     - ``fs_clk``
     - 3.4 ns
   * - ``ring_in_data``
     - west
     - in
     - 16
     - ``ring_clk``
     - 16 ns
   * - ``ring_in_valid``, ``ring_in_first``
     - west
     - in
     - 1 each
     - ``ring_clk``
     - 16 ns
   * - ``ring_out_data``
     - east
     - out
     - 16
     - ``ring_clk``
     - 16 ns
   * - ``ring_out_valid``, ``ring_out_first``
     - east
     - out
     - 1 each
     - ``ring_clk``
     - 16 ns

In ``func``, ``test_mode`` and ``scan_en`` are held low. Bits 0 to 5 of ``scan_in`` and ``scan_out`` are the
top's six chains, and bits 6 + 8N to 13 + 8N are the eight chains of channel N.

Partition ports
---------------

``sdi_channel`` has the ports below and no parameter. Ports are ``core_clk`` unless stated, and every one is
registered beside its pin. In ``shift`` the ``core_clk`` port carries ``scan_clk``, and the partition has no
scan clock port of its own.

.. list-table::
   :header-rows: 1

   * - group
     - port
     - dir
     - width
     - meaning
   * - clocks
     - ``core_clk``, ``rx_wclk``, ``tx_wclk``
     - in
     - 1 each
     - ``rx_wclk`` and ``tx_wclk`` are muxed onto ``core_clk`` when ``test_mode`` is high
   * - resets
     - ``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``
     - in
     - 1 each
     - from the top pins of the same role
   * - test
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
   * - test
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_out`` is tied low in RTL, the chains are inserted in synthesis
   * - SDI in (south, ``rx_wclk``)
     - ``sdi_rx_data``, ``sdi_rx_valid``
     - in
     - 20, 1
     - straight from the top pins
   * - SDI out (south, ``tx_wclk``)
     - ``sdi_tx_data``
     - out
     - 20
     - straight to the top pins
   * - link to deskew
     - ``link_data``, ``link_valid``
     - out
     - 20, 1
     - ingest words in ``core_clk``
   * - deskew back
     - ``desk_data``, ``desk_valid``, ``desk_align``
     - in
     - 20, 1, 1
     - aligned words, ``desk_align`` with the first word after the group starts
   * - TX
     - ``tx_request``
     - out
     - 1
     - a datagram can be sent without a gap
   * - TX
     - ``tx_grant``
     - in
     - 1
     - one-cycle pulse, send one datagram
   * - TX
     - ``tx_ready``
     - in
     - 1
     - flow control, see `TX request, grant and ready`_
   * - TX
     - ``tx_data``, ``tx_valid``, ``tx_first``, ``tx_last``
     - out
     - 64, 1, 1, 1
     - datagram words
   * - RX path A
     - ``rxa_data``, ``rxa_valid``, ``rxa_first``, ``rxa_last``
     - in
     - 64, 1, 1, 1
     - datagram words from the A classifier
   * - RX path A
     - ``rxa_ready``
     - out
     - 1
     - low only while the channel's core logic is in reset
   * - RX path B
     - ``rxb_data``, ``rxb_valid``, ``rxb_first``, ``rxb_last``, ``rxb_ready``
     - as path A
     - 
     - 
   * - frequency
     - ``freq_word``, ``freq_valid``
     - out
     - 24, 1
     - DPLL output
   * - time
     - ``media_time``
     - in
     - 32
     - 27 MHz count from the top
   * - registers
     - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - one-cycle request
   * - registers
     - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - answer, see `Register bus`_

The SDI ports and their clocks and resets sit on the partition's south edge right above the block's own pins,
and everything else is on its north edge. The top joins ``sdi_rx{N}_*``, ``sdi_tx{N}_data``, ``rx_wclk{N}``,
``tx_wclk{N}``, ``rst_rx{N}_n`` and ``rst_tx{N}_n`` straight to channel N, and gives the same ``scan_en`` and
``test_mode`` to every channel. Each channel's ``rst_core_n`` is the top's own synchronized core reset, so a
channel asserts its core reset with the top and leaves it exactly two cycles after the top.

SDI words and frames
--------------------

An SDI word is 20 bits, ``{Y[9:0], C[9:0]}``, as the deserializer delivers the interleaved luma and chroma
streams of SMPTE ST 292-1. On ``sdi_rx{N}`` a word is taken at each rising ``rx_wclk{N}`` edge with
``sdi_rx{N}_valid`` high. On ``sdi_tx{N}`` a word leaves at every ``tx_wclk{N}`` edge, and there is no valid.

* The blanking word is ``20'h10200`` (Y = 0x040, C = 0x200). It is sent whenever no played word is available.
* An EAV is the four words ``20'hFFFFF``, ``20'h00000``, ``20'h00000`` and XYZ, where XYZ has its H bit (bit 6
  of each half, so bits 16 and 6 of the word) set. An SAV has H clear.
* The two words after an EAV carry the line number (LN0, LN1) in both halves as in SMPTE ST 292-1, section on
  line number data.
* A frame starts at the first word of the EAV of line 1.
* The frame length in words is the ``FRAME_WORDS`` register (2,475,000 for 1080i59.94). Both the packer and the
  playout use it, so a bench may run a small format.

Datagram format
---------------

A datagram is 178 words of 64 bits on every stream port. Byte 0 of the datagram is bits [63:56] of word 0,
and every field is in network byte order. Words 0 to 5 hold the IPv4, UDP and RTP headers of RFC 791, RFC 768
and RFC 3550 and the 8-byte HBRMT payload header of SMPTE ST 2022-6 (section on the HBRMT payload header, with
no video timestamp), and words 6 to 177 hold the 1,376-byte media payload.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - value sent
   * - 0
     - [63:56]
     - version and IHL
     - 0x45
   * - 0
     - [55:48]
     - TOS
     - ``IP_CTL[15:8]``
   * - 0
     - [47:32]
     - total length
     - 1,424 (0x0590)
   * - 0
     - [31:16]
     - identification
     - counts datagrams sent, 0 after reset
   * - 0
     - [15:0]
     - flags and fragment offset
     - 0x4000
   * - 1
     - [63:56]
     - TTL
     - ``IP_CTL[7:0]``
   * - 1
     - [55:48]
     - protocol
     - 17
   * - 1
     - [47:32]
     - header checksum
     - IPv4 header checksum of words 0 to 2 (bytes 0 to 19)
   * - 1
     - [31:0]
     - source IP
     - ``SRC_IP``
   * - 2
     - [63:32]
     - destination IP
     - ``DST_IP``
   * - 2
     - [31:16]
     - UDP source port
     - ``UDP_PORTS[31:16]``
   * - 2
     - [15:0]
     - UDP destination port
     - ``UDP_PORTS[15:0]``
   * - 3
     - [63:48]
     - UDP length
     - 1,404 (0x057C)
   * - 3
     - [47:32]
     - UDP checksum
     - 0
   * - 3
     - [31:24]
     - RTP version and flags
     - 0x80
   * - 3
     - [23]
     - RTP marker
     - 1 on the last datagram of a frame
   * - 3
     - [22:16]
     - RTP payload type
     - ``RTP_CTL[6:0]``
   * - 3
     - [15:0]
     - RTP sequence number
     - counts datagrams, 0 after reset, dropped datagrams included
   * - 4
     - [63:32]
     - RTP timestamp
     - ``media_time`` at the datagram's first payload word
   * - 4
     - [31:0]
     - SSRC
     - ``RTP_SSRC``
   * - 5
     - [63:56]
     - HBRMT byte 0 (Ext, F, VSID)
     - ``HBRMT_CTL[7:0]``
   * - 5
     - [55:48]
     - HBRMT byte 1 (FRCount)
     - counts every frame that the packer closes, one whose marker datagram was dropped included, 0 after
       reset
   * - 5
     - [47:40]
     - HBRMT byte 2
     - ``HBRMT_CTL[15:8]``
   * - 5
     - [39:32]
     - HBRMT byte 3
     - ``HBRMT_CTL[23:16]``
   * - 5
     - [31:0]
     - HBRMT bytes 4 to 7 (MAP, FRAME, FRATE, SAMPLE, FMT-RESERVE)
     - ``HBRMT_FMT``
   * - 6 to 177
     - [63:0]
     - payload bytes 0 to 1,375
     - 20-bit words, MSB first

Payload packing:

* Payload byte *n* is in word 6 + *n* / 8, bits [63 - 8 (*n* mod 8) : 56 - 8 (*n* mod 8)].
* SDI words are packed MSB first (bit 19 of the SDI word first), continuously, word after word.
* A frame starts at payload byte 0 of a new datagram. Datagram *i* of a frame (from 0) starts at bit offset
  (8 *i*) mod 20 of the frame's word stream, so its first payload bits finish a word that began in datagram
  *i* - 1 whenever that offset is not 0.
* The last datagram of a frame carries the frame's last word, then zero bits to the end of its payload, and has
  the marker set. In 1080i59.94 a frame is 4,497 datagrams.
* The RTP timestamp is the value of ``media_time``, as registered at the channel's pins, in the cycle in
  which the SDI word that completes the datagram's first 64-bit payload word arrives on ``desk_*``.

A receiver needs only words 3 and 4 (sequence number, marker, timestamp) and the payload. The classifiers
read word 2, and nothing else in words 0 to 5 is checked on receive.

Stream ports
------------

``pkt_tx``, ``pkt_rxa``, ``pkt_rxb`` and the partition's ``tx``, ``rxa`` and ``rxb`` ports all carry one 64-bit
word per ``core_clk`` cycle. ``first`` marks word 0 and ``last`` marks word 177, and both are meaningful only
with ``valid`` high.

pkt_tx (out)
~~~~~~~~~~~~

* A word is transferred in each cycle in which ``pkt_tx_valid`` and ``pkt_tx_ready`` are both high at the pins.
* Once ``pkt_tx_valid`` is high, the word and its flags stay unchanged until they are transferred.
* Every datagram is exactly 178 words, from ``pkt_tx_first`` to ``pkt_tx_last``, and datagrams are never
  interleaved.
* ``pkt_tx_channel`` gives the channel (0 to 3) on every word of the datagram.
* With ``pkt_tx_ready`` held high the words of a datagram come in consecutive cycles. After ``pkt_tx_ready``
  has been low, ``pkt_tx_valid`` may be low between words of a datagram for a few cycles.
* ``pkt_tx_ready`` may change in any cycle. The packet engine may hold it low for any time, and no datagram
  is then lost or reordered unless a channel's staging memory fills (see `Channel transmit`_).
* Grants go round-robin. After a datagram of channel *n* the next datagram comes from the first channel in
  the order *n* + 1, *n* + 2, *n* + 3, *n* (mod 4) that has one ready. After ``rst_core_n`` channel 0 comes
  first.

pkt_rxa and pkt_rxb (in)
~~~~~~~~~~~~~~~~~~~~~~~~

* A word is transferred in each cycle in which ``pkt_rx*_valid`` and ``pkt_rx*_ready`` are both high.
* ``pkt_rx*_ready`` is low while ``rst_core_n`` holds the top in reset and high in every other cycle. It rises
  one cycle after the top's core logic leaves reset, and a word offered in that first cycle is taken.
* ``pkt_rx*_valid`` may be low between words of a datagram for any number of cycles.
* Paths A and B are independent. Each has its own classifier, its own bus along the strip and its own
  counters, so datagrams on A and B never compete for anything before the channel.

RX classifier
~~~~~~~~~~~~~

Each path's classifier decides a datagram at its word 2 and steers it, whole, to one channel's ``rx*``
port or drops it.

* A datagram opens at a word with ``first`` high and closes at a word with ``last`` high. A word that arrives
  with no datagram open and without ``first`` is discarded and not counted.
* Channel *n* matches when ``MATCH_x_PORT n`` bit 16 (enable) is set, word 2 bits [63:32] equal
  ``MATCH_x_IP n`` and word 2 bits [15:0] equal ``MATCH_x_PORT n`` bits [15:0]. If several channels match,
  the lowest numbered one takes the datagram.
* A datagram that matches no channel is dropped and counts one in ``RX_UNMATCHED_x``. So does a datagram that
  closes before its word 2, or that a new ``first`` cuts before its word 2.
* A matched datagram whose channel has ``rx*_ready`` low at the top when its word 0 is steered is dropped
  whole and counts one in ``RX_DROPPED_RESET_x``. If the channel's ready falls later in the datagram, the rest
  of the datagram is dropped and the datagram counts one there too.
* A matched datagram reaches its channel in order, words 0 to the last, with ``first`` and ``last`` as they
  arrived. A datagram that a new ``first`` cuts after word 2 is delivered as far as it came, without
  ``last``. Its channel ends it when the channel's next datagram on that path begins, and counts it short if
  its word 4 had come.
* The match registers are read at the cycle of the decision. A write to them in the same cycle as a decision
  may or may not apply to that datagram (the order is free).
* The latency from ``pkt_rx*`` to the channel's pin is not fixed, because words 0 to 2 wait for the decision.
  Words never overtake one another.

TX request, grant and ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between the top's ``tx_arbiter`` and a channel, cycles are counted at the partition pins.

* ``tx_request`` is high while the channel has a complete datagram staged, its prefetch holding 12 words (or
  the whole stored payload, if that is shorter) and its write buffer holding at most two words. It is low in
  reset.
* The arbiter sends ``tx_grant`` as a one-cycle pulse to one channel at a time. It grants only a channel
  whose ``tx_request`` it has registered high, and it sends no other grant until the last word of the granted
  datagram has reached its output stage.
* A channel answers every grant with exactly one datagram. The staged datagram and the prefetch stay until
  they are sent, so a grant is answered even if ``tx_request`` fell in the meantime because the write buffer
  grew past two words.
* With ``tx_grant`` high in cycle *g*, ``tx_request`` is low from cycle *g* + 2 at least until the cycle after
  the datagram's ``tx_last``.
* ``tx_ready`` is a level. The channel may send a word (``tx_valid`` high) in cycle *t* + 2 only if
  ``tx_ready`` was high at its pin in cycle *t*. The arbiter sizes ``tx_ready`` by credits for its 8-word
  output FIFO, so no word the channel sends under this rule is ever lost.
* The channel sends the granted datagram's words in order from its first possible cycle, one in every cycle
  that ``tx_ready`` allows, and never sends a word without a grant.
* ``tx_enable`` does not affect datagrams already staged. They are requested and sent as usual.

Channel transmit
~~~~~~~~~~~~~~~~

* The packer starts at the first frame start after reset, after ``desk_align`` or after ``tx_enable`` rises,
  and packs every word of the frame. While ``tx_enable`` is low the packer starts nothing new and the words
  are discarded. A frame that has begun is packed to its end even if ``tx_enable`` falls.
* The packer closes a frame when ``FRAME_WORDS`` words have been packed, or earlier at a new frame start, and
  stages the frame's last datagram once its last word has arrived. Only a frame whose last words could begin
  the EAV of line 1 waits for the words that decide whether they start a frame, or for the next
  ``desk_align``. A new frame start before ``FRAME_WORDS`` words counts one in ``TX_FORMAT_ERRORS``, and so does a frame that
  ``desk_align`` cuts. If the word after a frame's last word is not a frame start, ``TX_FORMAT_ERRORS`` counts
  one and the words up to the next frame start are discarded.
* At each datagram's start the packer checks that the staging memory has room for a whole datagram (172
  words) beyond the words already buffered (at most 340 words held in the write buffer and the SRAM), and that
  fewer than four datagrams are waiting. Datagrams waiting are those closed and not yet sent to their last
  word, the one being sent included. If not, the datagram is discarded whole and counts one in
  ``TX_DROPPED``. Its sequence number is used up and its bit phase in the frame still advances, so the
  receiver sees one loss and the later datagrams of the frame stay in place.
* ``TX_DATAGRAMS`` counts datagrams whose last word has left the channel.
* ``WBUF_HIGH_WATER`` holds the highest write buffer occupancy seen (0 to 32 words).

Channel receive
~~~~~~~~~~~~~~~

The channel takes one word per cycle on each of ``rxa`` and ``rxb``, in any cycle, and keeps the first copy of
each sequence number in an eight-slot jitter buffer (SMPTE ST 2022-7, section on the receiver). The rules below
are what the slot table does, in the order in which headers reach it. A header is the datagram's word 4, and
its sequence number and marker come from word 3.

* ``rx_enable`` is sampled at each datagram's word 0. A datagram that starts while it is low is ignored and
  not counted, and playout carries on with what the table holds, then with fill. When ``rx_enable`` rises the
  table is cleared, a playout read ends and the channel is unacquired.
* ``RX_DATAGRAMS_A`` and ``RX_DATAGRAMS_B`` count each datagram whose word 0 is taken with ``rx_enable`` high.
* The window is the eight sequence numbers from the next playout number *p* to *p* + 7, modulo 65,536. The
  slot of sequence number *s* is *s* mod 8.
* Acquisition. While the channel is unacquired (after ``rst_core_n``, after ``rx_enable`` rises and after a
  flush), the next header on either path sets *p* to its sequence number, takes its timestamp as the playout
  reference and claims its slot. ``ACQUISITIONS`` counts one and ``STATUS[0]`` is set. An empty table while
  acquired is no reason to acquire again, since a late copy of a number already played would then be played a
  second time.
* A B header in the cycle of A's acquisition is judged against A's new window. With A's sequence number it
  joins A's slot (``RX_DUPLICATES`` counts one), with another number in the window it claims its own slot, and
  outside the window it is dropped and counts one in ``RX_OUT_OF_WINDOW``. It does not count toward a flush,
  because the count of headers outside the window starts from zero at the acquisition.
* A header in the window whose slot is empty claims it. The slot becomes filling, with the path's writer bit
  set, and the datagram's payload is written.
* A header in the window whose slot is filling with the same sequence number sets its own writer bit and
  writes too. Its words are the same as the first copy's. ``RX_DUPLICATES`` counts one.
* A header in the window whose slot is full is dropped and counts one in ``RX_DUPLICATES``.
* A header outside the window, ahead of it or behind it, is dropped and counts one in ``RX_OUT_OF_WINDOW``.
  Every header in the window (claim, second copy or duplicate) restarts the count of out-of-window headers in
  a row. A cycle with an in-window header on either path ends with the count at zero, whatever the order of
  the A and B headers in it.
* A datagram that ends before its word 4 has no header and is ignored by the slot table.
* A copy is complete when its last word is word 177. The slot becomes full when either copy completes.
* A copy ends short when its last word comes earlier or later than word 177, or when a new ``first`` cuts
  it. Its writer bit is cleared. A filling slot with no writer bit left is freed (empty), and a full slot stays
  full. ``RX_SHORT`` counts every copy that ends short after its word 4 was taken, whether or not it holds a
  slot. A copy that ends before its word 4 is not counted.
* A path writes or frees a slot only while its writer bit is set and the slot's sequence number is its own.
* Every release of a slot, played or as fill, clears both of its writer bits. The rest of a copy still
  writing it, and its end, are then ignored and never touch the slot's next number.
* *p* moves only by one at each release, or at an acquisition.
* Flush. When eight headers in a row (both paths together) are outside the window, and in addition no header
  in the window has come on either path for ``FLUSH_QUIET`` core cycles, the header that completes the eight
  flushes the table. Once the count stands at eight, any later header outside the window flushes as soon as
  the quiet time has passed. Every slot is emptied, a playout read ends and the channel is unacquired. The
  flushing header itself is dropped and counts one in ``RX_OUT_OF_WINDOW``, and the next header on either path
  acquires.
* An in-window header on the other path in the same cycle as what would be the flushing header prevents the
  flush. If both headers of a cycle are outside the window and together complete the eight, the table is
  flushed and both are dropped and counted.
* The quiet time runs from the cycle after the last in-window header or acquisition, since the counter restarts
  one cycle late. At 6,820 cycles the difference cannot be observed.

Playout
~~~~~~~

* After an acquisition, playout starts at the first full slot when ``media_time`` reaches its timestamp plus
  ``PLAYOUT_DELAY`` (compared as a signed 32-bit difference). From then on it is paced by space in the
  16-word playout FIFO and plays slots in sequence order, one slot per sequence number.
* A full slot whose first word is ready more than 8 ticks before its timestamp plus ``PLAYOUT_DELAY``, and
  more than 8 ticks earlier against that time than the phase error of the last played datagram (taken as 0
  when positive, and 0 from each start or rejoin), waits until ``media_time`` reaches its timestamp plus
  ``PLAYOUT_DELAY``, with blanking written once the words before it are in the FIFO. The 8 ticks cover the
  unpacker's 4 words and the FIFO's 16 at 74.176 MHz (7.3 ticks), so a slot that FIFO space brings up on time,
  or as early as the datagram before it, never waits.
* A full slot stays full while it is read and is released after its last word, so a header for *p* during the
  read is a duplicate and a header for *p* + 8 is outside the window until the release.
* After every acquisition the output sends blanking words until a datagram with the marker set has been
  played, and that datagram's words are discarded. Unpacking then starts at the next datagram with bit phase 0
  and a frame word count of 0.
* Within a frame, words are unpacked until ``FRAME_WORDS`` words have been played or a marker datagram ends.
  The rest of that datagram is discarded and the next datagram starts the next frame at bit phase 0.
* A slot that is not full when playout reaches it is played as fill. It gives the 550 or 551 words that
  complete inside the missing datagram, and the bit phase advances by 8 as for a received one. Each of these
  words is the blanking word. A word that begins in a missing datagram, or in one released silently, and
  completes in the next one carries the next datagram's bits in its low part and the bits of the blanking word
  above them. The slot's writer bits are cleared. ``PLAYOUT_FILL`` counts every missing slot that is
  released, played as fill or released silently.
* While no slot is being played (before the first slot, until the first marker after an acquisition, after a
  tx reset until playout rejoins, and while a slot waits for its time), the channel writes blanking words into
  the playout FIFO as fast as it has room, up to the cycle in which the first word of the next slot played is
  loaded.
* When the playout FIFO is empty at a ``tx_wclk`` edge the blanking word is sent and ``PLAYOUT_UNDERFLOW``
  counts one (counted in ``core_clk``). Apart from a slot that cannot be read in time, this happens only for the
  few words after a reset of either side ends, before the channel has written into the cleared FIFO.
* ``PLAYED_WORDS`` counts words read from the playout FIFO at ``tx_wclk``, blanking words written by the channel
  included. Blanking sent from an empty FIFO is not counted. It clears when either side of the FIFO is reset.
* While the ``tx_wclk`` side is in reset, and until the first marker after an acquisition, each slot is released
  when ``media_time`` reaches its timestamp plus ``PLAYOUT_DELAY`` and its words are discarded. A missing slot
  is released as fill when a later full slot falls due. After the ``tx_wclk`` side leaves reset, and after the
  first marker, playout rejoins at the first full slot that falls due once the cut slot has been read, so
  latency is again ``PLAYOUT_DELAY`` unless that slot fell due during the read, and is otherwise no later than
  before the reset. A missing slot ahead of it is released silently when it falls due, and its bit phase and
  frame word count advance as for any silent release.
* When a tx reset cuts a slot being played, the slot is read to its end at the unpacker's full rate (one SDI
  word a ``core_clk`` cycle, and one more cycle to load each 64-bit word) with its words discarded, and it is
  released after its last word is read. None of its words still in the channel when the ``tx_wclk`` side
  comes back is played, and blanking is sent until the rejoin slot starts. The word that straddles the cut slot and the rejoin slot carries either the cut
  slot's bits or the blanking word's above the rejoin slot's (free).

Frequency words
~~~~~~~~~~~~~~~

``freq{N}_word`` is a signed offset of the ``tx_wclk{N}`` frequency in units of 2^-32, clamped to
±429,497 (±100 ppm). ``freq{N}_valid`` is high for one cycle when a new value appears, at most once per
played datagram. The value holds between updates.

* At each played datagram's first payload word, as it enters the playout FIFO, the DPLL takes the phase error
  *e* = ``media_time`` - (timestamp + ``PLAYOUT_DELAY``) as a signed 32-bit count. A positive *e* means
  playout is late, so the frequency word rises.
* The filter is proportional and integral with left-shift gains from ``DPLL_GAIN`` (*kp* = bits [4:0],
  *ki* = bits [12:8], reset 14 and 3). The error is first saturated to the signed 20-bit range (-524,288 to
  524,287). Then *P* = sat24(*e* << *kp*) and *I* = sat24(*e* << *ki*), where sat24 saturates to the signed
  24-bit range. The integrator *acc* becomes clamp(*acc* + *I*), and the output is clamp(*P* + *acc*), where
  clamp limits to ±429,497 and the output uses the integrator after this update.
* ``freq_valid`` follows the sampled word by a fixed filter pipeline of about ten cycles. The exact count is
  free, and ``media_time`` is taken in the cycle the word enters the FIFO.
* A slot played as fill gives no update, and neither does a slot released silently (while the ``tx_wclk`` side
  is in reset, or before the first marker after an acquisition). The integrator and the output then hold.
* An update still in the filter when ``rst_tx{N}_n`` falls is sent or dropped (free). After that
  ``freq{N}_valid`` stays low and ``freq{N}_word`` holds.
* While ``dpll_enable`` is low each played datagram sends ``freq_word`` = 0 with ``freq_valid``, and the
  integrator is cleared.

Link deskew
-----------

The ingest FIFO of each channel sends its words north on ``link_*`` (about 65% of cycles valid at 74.25 MHz).
The top's ``link_deskew`` holds each link's words in a FIFO of ``DESKEW_DEPTH`` + 3 entries and returns them
on ``desk_*``. ``LINK_MODE`` sets the groups.

.. list-table::
   :header-rows: 1

   * - ``LINK_MODE``
     - groups
   * - 0
     - four single links
   * - 1
     - dual, links 0 and 1, links 2 and 3
   * - 2 or 3
     - quad, links 0 to 3

* While a group is not aligned, each member drops words until the oldest word in its FIFO is an EAV (marked
  on its XYZ word) and then waits. The group starts when every member waits at an EAV, and those words leave
  on ``desk_*`` in the same cycle with ``desk_align`` high. The first word that a group delivers with
  ``desk_align`` is the XYZ word of its EAV, so the packer starts no frame at the EAV where its group starts.
* Once aligned, the group reads one word from every member in each cycle in which every member holds one, so
  the members of a group always present their words in the same cycle.
* The group is flushed when a member's FIFO overflows, when a member's ``rst_rx_n`` is asserted, when an
  aligned read finds an EAV at some members' heads but not at all, or when ``LINK_MODE`` is written with a
  new value. A flushed group sends nothing valid until it has started again.
* Because an aligned group reads only when every member holds a word, a member never underflows. A member
  that stops makes the others overflow within ``DESKEW_DEPTH`` + 3 of their words after its own lead is used
  up. A member that loses fewer words than that while its source runs on is found at the next EAV, where the
  group flushes as at a misplaced EAV.
* ``DESKEW_FLUSHES`` counts one for every cycle in which any group begins a flush. A flush that an rx reset
  holds counts once, and groups that flush in the same cycle count once together. A ``LINK_MODE`` write with a
  new value counts one, whether or not a group is aligned, unless every group is already held flushed by an
  rx reset.
* Every group leaves ``rst_core_n`` already flushed, so ``DESKEW_FLUSHES`` reads 0 after reset although the rx
  reset levels reach the deskew through synchronizers that show every link in reset for the first cycles. Only
  a flush that begins after reset counts.
* ``DESKEW_STATUS`` bit N is set while link N's group is aligned.
* In single mode a link never sees a misplaced EAV. Its group flushes only on overflow, rx reset or a mode
  change.

A link may lag the others of its group by up to ``DESKEW_DEPTH`` words (13.5 ns each) without a flush.
``DESKEW_DEPTH`` is 16 in this design, so the tolerated skew is 216 ns.

Register bus
------------

The top's register bank reaches each channel by its own ``reg_*`` bus. Cycles are counted at the partition
pins.

* A request is ``reg_valid`` high for one cycle with ``reg_write``, ``reg_addr`` (a word index) and
  ``reg_wdata``.
* The channel answers with ``reg_ack`` high for one cycle exactly three cycles later. With a read,
  ``reg_rdata`` holds the value in that cycle. With a write its value is free.
* Requests take effect in the order they were issued. A read returns the register's value before any event
  of the cycle in which it is decoded, and a read after a write returns the written value. The top issues one
  request at a time.
* A channel in reset ignores ``reg_valid`` and gives no ``reg_ack``. The top then answers the ring access
  with status RESET.
* An address that holds no register reads as 0 and ignores writes. A write to a read-only register is
  acknowledged and has no effect, except that a write to a counter clears it.

Channel registers
-----------------

Registers are 32 bits. Unused bits read as 0. Access types are RW (read and write), RO (read only) and RC (read
only, and any write clears it). Counters are RC, saturate at 0xFFFFFFFF, and count each event once. An event
in the same cycle as the clearing write is kept, so the counter then reads 1. Reset values not given are 0.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x53444943
     - 
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``tx_enable``, [1] ``rx_enable``, [2] ``dpll_enable``
   * - 0x02
     - ``FRAME_WORDS``
     - RW
     - 2,475,000
     - [21:0] frame length in SDI words
   * - 0x03
     - ``SRC_IP``
     - RW
     - 0
     - IPv4 source address
   * - 0x04
     - ``DST_IP``
     - RW
     - 0
     - IPv4 destination address
   * - 0x05
     - ``UDP_PORTS``
     - RW
     - 0
     - [31:16] source port, [15:0] destination port
   * - 0x06
     - ``IP_CTL``
     - RW
     - 0x00000040
     - [7:0] TTL (64), [15:8] TOS
   * - 0x07
     - ``RTP_SSRC``
     - RW
     - 0
     - 
   * - 0x08
     - ``RTP_CTL``
     - RW
     - 0x00000062
     - [6:0] payload type (98)
   * - 0x09
     - ``HBRMT_CTL``
     - RW
     - 0
     - [7:0] header byte 0, [15:8] byte 2, [23:16] byte 3
   * - 0x0A
     - ``HBRMT_FMT``
     - RW
     - 0
     - header bytes 4 to 7, byte 4 in [31:24]
   * - 0x0B
     - ``PLAYOUT_DELAY``
     - RW
     - 0
     - [31:0] 27 MHz ticks
   * - 0x0C
     - ``DPLL_GAIN``
     - RW
     - 0x0000030E
     - [4:0] proportional left shift (14), [12:8] integral left shift (3)
   * - 0x0D
     - ``FLUSH_QUIET``
     - RW
     - 6,820
     - [15:0] core cycles
   * - 0x10
     - ``TX_DATAGRAMS``
     - RC
     - 0
     - datagrams sent
   * - 0x11
     - ``TX_DROPPED``
     - RC
     - 0
     - datagrams discarded at a full staging memory
   * - 0x12
     - ``TX_FORMAT_ERRORS``
     - RC
     - 0
     - frames closed early
   * - 0x13
     - ``WBUF_HIGH_WATER``
     - RC
     - 0
     - [5:0] highest write buffer occupancy
   * - 0x14
     - ``RX_DATAGRAMS_A``
     - RC
     - 0
     - datagrams taken on path A
   * - 0x15
     - ``RX_DATAGRAMS_B``
     - RC
     - 0
     - datagrams taken on path B
   * - 0x16
     - ``RX_DUPLICATES``
     - RC
     - 0
     - copies that found their slot filling or full
   * - 0x17
     - ``RX_OUT_OF_WINDOW``
     - RC
     - 0
     - headers outside the window
   * - 0x18
     - ``RX_SHORT``
     - RC
     - 0
     - copies that ended short after word 4
   * - 0x19
     - ``PLAYOUT_FILL``
     - RC
     - 0
     - missing slots released
   * - 0x1A
     - ``PLAYOUT_UNDERFLOW``
     - RC
     - 0
     - blanking words sent from an empty FIFO
   * - 0x1B
     - ``ACQUISITIONS``
     - RC
     - 0
     - acquisitions
   * - 0x1C
     - ``FREQ_WORD``
     - RO
     - 0
     - [23:0] current ``freq_word``
   * - 0x1D
     - ``STATUS``
     - RO
     - 
     - [0] acquired, [1] tx side in reset, [2] rx side in reset, [3] ``tx_request``
   * - 0x1E
     - ``PLAYED_WORDS``
     - RO
     - 0
     - words played at ``tx_wclk``

A write to ``WBUF_HIGH_WATER`` restarts it from the write buffer's occupancy in that cycle. Configuration
registers may be written at any time. The framer reads the header registers when it builds a datagram's
header, the packer reads ``FRAME_WORDS`` at each frame start, and the playout reads it at each frame start and
``PLAYOUT_DELAY`` at each comparison. A write in the same cycle as one of these reads may or may not apply
(the order is free).

Top registers
-------------

The ring addresses bytes. Address bits [15:12] select the target (0 the top, 1 to 4 channels 0 to 3, 5 to 15
nothing), bits [11:2] are the word index and bits [1:0] are ignored. A channel register with index *w* is at
byte address ((N + 1) << 12) | (*w* << 2). A channel index above 0xFF, and every address of targets 5 to
15, reads as 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53444754
     - 
   * - 0x001
     - ``LINK_MODE``
     - RW
     - 0
     - [1:0] 0 single, 1 dual, 2 and 3 quad
   * - 0x002
     - ``MEDIA_RATE``
     - RW
     - 0x3C1AB68A
     - fraction of a 27 MHz tick per core cycle, 2^-32 units (27/115)
   * - 0x003
     - ``MEDIA_TIME``
     - RW
     - 0
     - read gives ``media_time``, write loads it and clears the fraction
   * - 0x004
     - ``DESKEW_STATUS``
     - RO
     - 0
     - [3:0] aligned, one bit per link
   * - 0x005
     - ``DESKEW_FLUSHES``
     - RC
     - 0
     - group flushes
   * - 0x008 + 2n
     - ``MATCH_A_IP`` n
     - RW
     - 0
     - destination IP for channel n, path A
   * - 0x009 + 2n
     - ``MATCH_A_PORT`` n
     - RW
     - 0
     - [15:0] UDP destination port, [16] enable
   * - 0x010 + 2n
     - ``MATCH_B_IP`` n
     - RW
     - 0
     - destination IP for channel n, path B
   * - 0x011 + 2n
     - ``MATCH_B_PORT`` n
     - RW
     - 0
     - [15:0] UDP destination port, [16] enable
   * - 0x018
     - ``RX_UNMATCHED_A``
     - RC
     - 0
     - datagrams on A that matched no channel
   * - 0x019
     - ``RX_UNMATCHED_B``
     - RC
     - 0
     - likewise on B
   * - 0x01A
     - ``RX_DROPPED_RESET_A``
     - RC
     - 0
     - datagrams on A for a channel in reset
   * - 0x01B
     - ``RX_DROPPED_RESET_B``
     - RC
     - 0
     - likewise on B
   * - 0x01C
     - ``TX_GRANTS``
     - RC
     - 0
     - grants sent

``media_time`` advances by the carry of a 32-bit fraction that adds ``MEDIA_RATE`` in every core cycle, one
cycle after the carry. A write to ``MEDIA_TIME`` wins over the count in its cycle, and the count goes on from
the written value. The top registers ``media_time`` before the partitions, and each partition registers it
again, so every channel sees the same value two cycles after the top.

Register ring
-------------

The ring runs on ``ring_clk`` with 16-bit words. The node terminates one address, ``NODE_ADDRESS`` (a
parameter, 6'd1), and forwards everything else with a fixed latency.

A frame is four words, the first with ``ring_*_first`` high, each with ``ring_*_valid`` high. Gaps between the
words of a frame are allowed.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [15:10]
     - node address
   * - 0
     - [9]
     - write (1) or read (0)
   * - 0
     - [8]
     - response (1) or request (0)
   * - 0
     - [7:0]
     - status, 0 OK, 1 BUSY, 2 RESET (requests send 0)
   * - 1
     - [15:0]
     - byte address
   * - 2
     - [15:0]
     - data [31:16]
   * - 3
     - [15:0]
     - data [15:0]

Node behaviour:

* Every word that the node does not take or answer leaves ``ring_out_*`` exactly 4 ``ring_clk`` cycles after it
  arrived on ``ring_in_*``, with ``valid``, ``first`` and data unchanged. This covers frames for other nodes,
  every response and words outside a frame.
* A request for this node (address ``NODE_ADDRESS``, response bit 0) that arrives while the node is idle is
  taken. Its four slots leave ``ring_out`` with valid low, and the access is passed to ``core_clk`` by a
  four-phase handshake with held address and data.
* The response of a taken request carries ``NODE_ADDRESS`` in word 0 with the response bit set, the write bit
  as sent and status OK, the byte address as word 1, and in words 2 and 3 the read data or the written data.
  If the target was a channel in reset, or the core side entered reset before answering, the status is RESET.
* The response is placed in four consecutive ``ring_out`` cycles that would otherwise be empty and that lie
  outside any passing frame, at the first such place after the answer is ready.
* A request for this node that arrives while another is in progress is answered in place with status BUSY. A
  request is in progress from its last word until its response has left and the handshake has returned to
  idle. A request whose words are still arriving is not yet in progress, so a new request for this node
  replaces it. A request that arrives while the ring side sees the core side in reset is answered in place
  with status RESET. Answered in place means the same four slots, word 0 with the response bit and status
  set, and words 1 to 3 unchanged.
* The ring side's view of the core reset restarts with the node, so it shows the core side in reset for the
  first two ``ring_clk`` cycles after the node leaves ``rst_ring_n``. A request for this node whose first word
  is the first word to arrive after the node leaves reset is therefore answered RESET in place.
* A request cut short by a new ``first`` before its word 3 is abandoned without a response.
* With the ring otherwise empty, a response's last word leaves within 16 ``ring_clk`` cycles after the
  request's last word arrived. A request whose first word arrives 8 or more ``ring_clk`` cycles after the
  previous response's last word left is always taken, unless the core side is in reset.

Frame-store pass-through
------------------------

``fs_out`` equals ``fs_in`` delayed by exactly two ``fs_clk`` cycles. There is no logic between the two 136-bit
register stages. While ``rst_fs_n`` is low both stages hold 0, and the first word taken after the reset ends
appears two cycles later.

Resets
------

The table gives what each reset does alone, with every other reset high.

.. list-table::
   :header-rows: 1

   * - reset
     - effect alone
   * - ``rst_core_n``
     - Every ``core_clk`` register of both levels returns to its reset value, counters and configuration
       included, and every datagram in flight is lost. The ``rx_wclk`` side of each ingest FIFO and the
       ``tx_wclk`` side of each playout FIFO, played-word counter and ``sdi_tx`` pin register are held in reset
       with it. The ring keeps
       forwarding and answers requests for this node with RESET.
   * - ``rst_rx{N}_n``
     - Channel N's ingest FIFO clears on both sides and ``link_valid`` stays low. The deskew flushes N's group,
       and its other members send nothing until the group starts again. The packer closes the frame that the
       following ``desk_align`` cuts after every word that arrived before the cut. Staged datagrams are still
       sent. ``STATUS[2]`` is set.
   * - ``rst_tx{N}_n``
     - Channel N's playout FIFO and played-word counter clear on both sides and ``sdi_tx{N}_data`` sends
       blanking. Playout keeps releasing slots on time and discards their words, and the DPLL holds its
       integrator and its output. ``STATUS[1]`` is set. Playout sees the tx side enter reset at the second or
       third ``core_clk`` edge after the pin falls, and leave it within four ``tx_wclk`` edges and then three
       ``core_clk`` edges after the pin rises. Latency returns to ``PLAYOUT_DELAY`` within one datagram
       after the reset ends if playout was on time before it, and is never later than before it.
   * - ``rst_fs_n``
     - Both pass-through stages hold 0. Nothing else changes.
   * - ``rst_ring_n``
     - The ring pipeline and node clear, and words in flight on the ring are lost. An access already passed to
       the core side completes there, but its response is not sent. Registers keep their values.

No port accepts a transfer while the logic behind it is in reset. While in reset:

.. list-table::
   :header-rows: 1

   * - port
     - held in reset by
     - behaviour
   * - ``sdi_rx{N}_*``
     - ``rst_rx{N}_n`` or ``rst_core_n``
     - words are ignored
   * - ``sdi_tx{N}_data``
     - ``rst_tx{N}_n`` or ``rst_core_n``
     - sends the blanking word ``20'h10200`` from the fall of either pin
   * - ``pkt_tx_*``
     - ``rst_core_n``
     - ``pkt_tx_valid`` low, ``pkt_tx_ready`` ignored
   * - ``pkt_rxa_*``, ``pkt_rxb_*``
     - ``rst_core_n``
     - ready low, words ignored
   * - ``freq{N}_*``
     - ``rst_core_n``
     - ``freq{N}_valid`` low, ``freq{N}_word`` 0
   * - ``freq{N}_*``
     - ``rst_tx{N}_n``
     - as given in `Frequency words`_
   * - ``fs_out``
     - ``rst_fs_n``
     - 0
   * - ``ring_out_*``, ``ring_in_*``
     - ``rst_ring_n``
     - ``ring_out_valid`` low, ``ring_in`` ignored
   * - ``ring_in_*``
     - ``rst_core_n`` alone
     - frames are forwarded, requests for this node are answered RESET
   * - ``rxa_*``, ``rxb_*`` (partition)
     - ``rst_core_n``
     - ``rx*_ready`` low, words ignored
   * - ``reg_*`` (partition)
     - ``rst_core_n``
     - ``reg_valid`` ignored, no ``reg_ack``
   * - ``tx_grant`` (partition)
     - ``rst_core_n``
     - ignored, ``tx_request`` and ``tx_valid`` low

Release:

* Each domain's logic leaves reset at the second or third rising edge of its clock after the last of the
  resets that hold it has risen, because each crossing has its own two-flop synchronizer.
* Each side of an asynchronous FIFO or the played-word counter moves only after it has seen the other side
  leave reset, so both pointers start from zero together.
* A port that signals readiness (``pkt_rx*_ready``, ``rx*_ready``) rises one cycle after its logic leaves
  reset, and a transfer in that first cycle is taken.
* A datagram offered on ``pkt_rx*`` in the first cycle of ``pkt_rx*_ready`` reaches its channel. The classifier
  steers word 0 only after word 2 has arrived, and by then the channel, released two cycles after the top, has
  its ``rx*_ready`` high at the top. ``pkt_tx_valid``, ``freq{N}_valid`` and ``ring_out_valid``
  stay low until their logic has something to send.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - A and B headers with the same sequence number in the same cycle, slot empty, in the window
     - A claims the slot (A wins a tie), B sets its writer bit, both write. ``RX_DUPLICATES`` counts one.
   * - A and B headers with the same sequence number in consecutive cycles (either order)
     - The second sees the first one's claim through a bypass and acts as in the row above.
   * - A and B headers with different sequence numbers in the same cycle
     - Each is judged alone against the same window. Two numbers in the window have different slots.
   * - A and B headers in the same cycle while unacquired
     - A acquires, and B is then judged against A's new window. B joins A's slot, claims its own, or is
       dropped and counted in ``RX_OUT_OF_WINDOW``.
   * - In one cycle, an in-window header on one path and what would be the flushing header on the other
     - No flush. The out-of-window header is dropped and counted, and the count restarts.
   * - Both headers of a cycle outside the window, completing the eight with ``FLUSH_QUIET`` passed
     - The table is flushed, both headers are dropped and counted, and the next header acquires.
   * - A header in the cycle in which ``rx_enable`` rises
     - The table is cleared and the header is dropped, so it never acquires. If the table was acquired, the
       header is judged against the window before the clear and counted as such a header would be. A header can
       come then because a copy whose word 0 was taken with ``rx_enable`` high may send its word 4 after
       ``rx_enable`` has fallen and risen again.
   * - A release of *p* in the cycle a header for *p* + 8 is checked
     - The header sees the old window and is dropped as out of window (counted). A header for *p* in that
       cycle also sees the old window and counts as a duplicate.
   * - A header for *p* whose slot is released as fill in the same or the next cycle
     - The header's claim is not written, and its copy is ignored.
   * - A second copy whose slot the first copy's short end frees in the same cycle
     - The second copy claims the slot as if it were first. ``RX_DUPLICATES`` counts it, because the slot
       was filling when its header was checked.
   * - Two copies of one slot writing the jitter buffer
     - Each bank has exactly one owner in each cycle (writer A, writer B, the reader, then a spare phase),
       so no two accesses meet on a bank. The copies write the same words, and the order of the two writes of
       one word is free. The bench must send identical payloads for one sequence number.
   * - Playout reading a slot that a second copy is still writing
     - The reader and the writer own the bank in different phases. The data is the same either way.
   * - Register write clearing a counter in the cycle of an event
     - The event is kept, and the counter reads 1.
   * - Register write to ``WBUF_HIGH_WATER``
     - It restarts from the occupancy in that cycle.
   * - Register write to ``MEDIA_TIME`` in a cycle in which the count would advance
     - The written value wins.
   * - Register read in the cycle of an event
     - The read returns the value before the event.
   * - Register write to a configuration field in the cycle a unit reads it
     - The order is free. The unit uses either the old or the new value for that datagram or frame.
   * - ``LINK_MODE`` written with a new value
     - Every group flushes and searches again.
   * - Several channels raising ``tx_request`` in the same cycle
     - Round-robin from the channel after the last one granted. The first grant after ``rst_core_n`` goes to
       the lowest numbered channel that requests.
   * - A datagram matching several channels
     - The lowest numbered channel takes it.
   * - A datagram for a channel in reset
     - Dropped whole and counted in ``RX_DROPPED_RESET_x``. If the channel enters reset during the datagram
       the rest is dropped and the datagram is counted once.
   * - A ring request for this node while one is in progress
     - Answered in place with BUSY, and a write is not applied. Whether a request that arrives as the previous
       response leaves is answered BUSY or taken is free. From 8 ``ring_clk`` cycles after that response's last
       word it is always taken.
   * - A ring request for this node while the core side is in reset
     - Answered in place with RESET.
   * - A ring request for this node as ``rst_core_n`` rises
     - Answered in place with RESET while the ring side still sees the core side in reset, and taken from then
       on. The ring side sees the release through a two-flop synchronizer, so the cycle in which the answer
       changes is free. The same view restarts after ``rst_ring_n``, as given in `Register ring`_.
   * - A ring request while ``rst_ring_n`` is low
     - Ignored and lost.
   * - ``rst_ring_n`` asserted after a write request's last word
     - No response is sent. The write takes effect if the core side has already taken the access and is lost
       otherwise (the order is free).
   * - ``rst_core_n`` asserted between a request's first word and the core side's answer
     - A request that the ring side has taken leaves its four slots empty, and its response is placed after
       them with status RESET. A request whose first word finds the ring side already seeing the core reset is
       answered in place with RESET. A reset that comes after the core side has answered leaves the response
       OK.
   * - A ring response ready while frames pass
     - It waits for four empty slots between frames.
