package sdi_model_pkg;

  // DATAGRAM CONSTANTS
  localparam int HEADER_WORDS = 6;
  localparam int PAYLOAD_WORDS = 172;
  localparam int DATAGRAM_WORDS = 178;
  localparam int PAYLOAD_BITS = 11008;
  localparam logic [19:0] BLANK_WORD = 20'h10200;
  localparam logic [15:0] IP_TOTAL_LENGTH = 16'h0590;
  localparam logic [15:0] UDP_LENGTH = 16'h057C;
  localparam int FREQ_LIMIT = 429497;

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // HASH AND PSEUDO-RANDOM NUMBERS
  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = mix32(seed ^ 32'h9e3779b9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction
  endclass

  // SDI WORD STREAM
  // Lines follow the HD-SDI layout in 20-bit words {Y, C}: EAV at word 0, line
  // number at 4 and 5, CRC at 6 and 7, SAV at sav_index, active video after it.
  // Video samples are a hash of link seed, frame, line and word, kept clear of
  // the codes 0x000 to 0x003 and 0x3FC to 0x3FF, so only TRS carries them.
  class sdi_format;
    int line_words;
    int lines;
    int sav_index;

    function new(int line_words, int lines, int sav_index);
      this.line_words = line_words;
      this.lines = lines;
      this.sav_index = sav_index;
    endfunction

    function int frame_words();
      return line_words * lines;
    endfunction

    function int datagrams_per_frame();
      longint bits;
      bits = longint'(frame_words()) * 20;
      return int'((bits + PAYLOAD_BITS - 1) / PAYLOAD_BITS);
    endfunction

    function logic [9:0] xyz(int line, bit sav);
      bit field;
      bit vertical;
      bit horizontal;
      field = (lines >= 1125) ? (line >= 564) : 1'b0;
      if (lines >= 1125)
        vertical = (line <= 20) || (line >= 561 && line <= 583) || (line >= 1124);
      else
        vertical = (line <= 2);
      horizontal = !sav;
      return {1'b1, field, vertical, horizontal, vertical ^ horizontal, field ^ horizontal,
              field ^ vertical, field ^ vertical ^ horizontal, 2'b00};
    endfunction

    function logic [19:0] word(int unsigned seed, int frame, int index);
      int line;
      int column;
      logic [9:0] sample;
      logic [9:0] luma;
      logic [9:0] chroma;
      int unsigned hash;
      line = index / line_words + 1;
      column = index % line_words;
      if (column == 0 || column == sav_index)
        return 20'hFFFFF;
      if (column == 1 || column == 2 || column == sav_index + 1 || column == sav_index + 2)
        return 20'h00000;
      if (column == 3)
        return {xyz(line, 1'b0), xyz(line, 1'b0)};
      if (column == sav_index + 3)
        return {xyz(line, 1'b1), xyz(line, 1'b1)};
      if (column == 4) begin
        sample = {~line[6], line[6:0], 2'b00};
        return {sample, sample};
      end
      if (column == 5) begin
        sample = {~1'b0, 3'b000, line[10:7], 2'b00};
        return {sample, sample};
      end
      hash = mix32(seed * 32'h01000193 ^ mix32(frame * 32'h9e3779b1 + index));
      if (column < sav_index && column > 7)
        return BLANK_WORD;
      luma = 10'h004 + 10'(hash[9:0] % 10'd1016);
      chroma = 10'h004 + 10'(hash[25:16] % 10'd1016);
      return {luma, chroma};
    endfunction
  endclass

  // ST 2022-6 PACKING
  // Datagram d of a frame holds bits [11008 d, 11008 d + 11008) of the frame's
  // 20-bit words taken MSB first. Bits past the frame's last word are zero.
  function automatic logic [63:0] payload_word(sdi_format format, int unsigned seed, int frame,
                                               int datagram, int k);
    longint bit_position;
    int first_word;
    int offset;
    logic [99:0] window;
    logic [63:0] result;
    bit_position = longint'(datagram) * PAYLOAD_BITS + 64 * k;
    first_word = int'(bit_position / 20);
    offset = int'(bit_position % 20);
    window = '0;
    for (int n = 0; n < 5; n++) begin
      window = window << 20;
      if (first_word + n < format.frame_words())
        window[19:0] = format.word(seed, frame, first_word + n);
    end
    result = window[99 - offset -: 64];
    return result;
  endfunction

  // HEADER
  typedef struct packed {
    logic [7:0]  tos;
    logic [15:0] ident;
    logic [7:0]  ttl;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic        marker;
    logic [6:0]  payload_type;
    logic [15:0] seq;
    logic [31:0] timestamp;
    logic [31:0] ssrc;
    logic [7:0]  hbrmt_byte0;
    logic [7:0]  frame_count;
    logic [7:0]  hbrmt_byte2;
    logic [7:0]  hbrmt_byte3;
    logic [31:0] hbrmt_format;
  } header_t;

  function automatic logic [15:0] ipv4_checksum(header_t h);
    logic [31:0] sum;
    sum = 32'h4500 | 32'(h.tos);
    sum = sum + 32'(IP_TOTAL_LENGTH);
    sum = sum + 32'(h.ident);
    sum = sum + 32'h4000;
    sum = sum + 32'({h.ttl, 8'd17});
    sum = sum + 32'(h.src_ip[31:16]) + 32'(h.src_ip[15:0]);
    sum = sum + 32'(h.dst_ip[31:16]) + 32'(h.dst_ip[15:0]);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic logic [63:0] header_word(header_t h, int n);
    case (n)
      0: return {8'h45, h.tos, IP_TOTAL_LENGTH, h.ident, 16'h4000};
      1: return {h.ttl, 8'd17, ipv4_checksum(h), h.src_ip};
      2: return {h.dst_ip, h.src_port, h.dst_port};
      3: return {UDP_LENGTH, 16'h0000, 8'h80, h.marker, h.payload_type, h.seq};
      4: return {h.timestamp, h.ssrc};
      default: return {h.hbrmt_byte0, h.frame_count, h.hbrmt_byte2, h.hbrmt_byte3, h.hbrmt_format};
    endcase
  endfunction

  function automatic header_t parse_header(logic [63:0] w0, logic [63:0] w1, logic [63:0] w2,
                                           logic [63:0] w3, logic [63:0] w4, logic [63:0] w5);
    header_t h;
    h.tos = w0[55:48];
    h.ident = w0[31:16];
    h.ttl = w1[63:56];
    h.src_ip = w1[31:0];
    h.dst_ip = w2[63:32];
    h.src_port = w2[31:16];
    h.dst_port = w2[15:0];
    h.marker = w3[23];
    h.payload_type = w3[22:16];
    h.seq = w3[15:0];
    h.timestamp = w4[63:32];
    h.ssrc = w4[31:0];
    h.hbrmt_byte0 = w5[63:56];
    h.frame_count = w5[55:48];
    h.hbrmt_byte2 = w5[47:40];
    h.hbrmt_byte3 = w5[39:32];
    h.hbrmt_format = w5[31:0];
    return h;
  endfunction

  // CHANNEL CONFIGURATION (mirror of the channel registers)
  typedef struct packed {
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  ttl;
    logic [7:0]  tos;
    logic [31:0] ssrc;
    logic [6:0]  payload_type;
    logic [7:0]  hbrmt_byte0;
    logic [7:0]  hbrmt_byte2;
    logic [7:0]  hbrmt_byte3;
    logic [31:0] hbrmt_format;
  } channel_config_t;

  function automatic header_t config_header(channel_config_t c);
    header_t h;
    h = '0;
    h.tos = c.tos;
    h.ttl = c.ttl;
    h.src_ip = c.src_ip;
    h.dst_ip = c.dst_ip;
    h.src_port = c.src_port;
    h.dst_port = c.dst_port;
    h.payload_type = c.payload_type;
    h.ssrc = c.ssrc;
    h.hbrmt_byte0 = c.hbrmt_byte0;
    h.hbrmt_byte2 = c.hbrmt_byte2;
    h.hbrmt_byte3 = c.hbrmt_byte3;
    h.hbrmt_format = c.hbrmt_format;
    return h;
  endfunction

  // PLAYOUT
  // The receive side plays frame f of a source as its FRAME_WORDS words. A
  // word that completes in a lost datagram is sent as the blanking word. A
  // word that begins in a lost datagram and completes in a received one
  // carries the received bits in its low part and the blanking word's bits
  // above them.
  typedef struct packed {
    logic [19:0] value;
    logic [19:0] mask;   // bits that must match
  } expected_word_t;

  // A frame ends when FRAME_WORDS words have been played or at the end of its
  // marker datagram, so a FRAME_WORDS above the frame's length plays the words
  // of the zero tail that complete inside the marker datagram. A FRAME_WORDS
  // below the frame's length, and a lost marker datagram with a longer one,
  // are not modelled.
  class playout_model;
    sdi_format format;
    int unsigned seed;
    bit lost[int];       // key: frame * 256 + datagram
    int frame_length;    // words played per frame

    function new(sdi_format format, int unsigned seed);
      this.format = format;
      this.seed = seed;
      this.frame_length = format.frame_words();
    endfunction

    function void set_frame_words(int words);
      longint whole;
      whole = longint'(format.datagrams_per_frame()) * PAYLOAD_BITS / 20;
      frame_length = (longint'(words) < whole) ? words : int'(whole);
    endfunction

    function void mark_lost(int frame, int datagram);
      lost[frame * 256 + datagram] = 1'b1;
    endfunction

    function bit is_lost(int frame, int datagram);
      return lost.exists(frame * 256 + datagram);
    endfunction

    function expected_word_t expected(int frame, int index);
      expected_word_t result;
      longint first_bit;
      longint last_bit;
      int first_datagram;
      int last_datagram;
      int known_bits;
      logic [19:0] known;
      first_bit = longint'(index) * 20;
      last_bit = first_bit + 19;
      first_datagram = int'(first_bit / PAYLOAD_BITS);
      last_datagram = int'(last_bit / PAYLOAD_BITS);
      result.value = (index < format.frame_words()) ? format.word(seed, frame, index) : 20'h00000;
      result.mask = 20'hFFFFF;
      if (is_lost(frame, last_datagram)) begin
        result.value = BLANK_WORD;
      end else if (first_datagram != last_datagram && is_lost(frame, first_datagram)) begin
        known_bits = int'(last_bit - longint'(last_datagram) * PAYLOAD_BITS + 1);
        known = 20'hFFFFF >> (20 - known_bits);
        result.value = (result.value & known) | (BLANK_WORD & ~known);
      end
      return result;
    endfunction
  endclass

  // DPLL FILTER
  // One update: the phase error saturated to 20 bits, each term shifted left
  // by its gain and saturated to 24 bits, the integrator and the output
  // clamped to 100 ppm.
  function automatic longint saturate(longint value, longint low, longint high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic void dpll_update(input longint error, input int kp, input int ki,
                                      inout longint integrator, output longint word);
    longint limited;
    longint proportional;
    longint integral;
    limited = saturate(error, -64'sd524288, 64'sd524287);
    proportional = saturate(limited * (64'sd1 << kp), -64'sd8388608, 64'sd8388607);
    integral = saturate(limited * (64'sd1 << ki), -64'sd8388608, 64'sd8388607);
    integrator = saturate(integrator + integral, -FREQ_LIMIT, FREQ_LIMIT);
    word = saturate(proportional + integrator, -FREQ_LIMIT, FREQ_LIMIT);
  endfunction

  // REFERENCE FRAMING CHECK
  // Packs a whole frame of the given format through the bit-level rule and
  // returns the number of datagrams and the zero-tail bits of the last one.
  function automatic void frame_layout(sdi_format format, output int datagrams, output int tail_bits);
    longint bits;
    bits = longint'(format.frame_words()) * 20;
    datagrams = format.datagrams_per_frame();
    tail_bits = int'(longint'(datagrams) * PAYLOAD_BITS - bits);
  endfunction

endpackage
