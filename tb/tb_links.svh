  // SDI LINK SOURCES
  sdi_format   link_format [4];
  int unsigned link_seed [4];
  bit          link_on [4] = '{default: 0};
  bit          link_mute [4] = '{default: 0};           // the source runs on, the link sends nothing
  bit          link_stop_at_frame_end [4] = '{default: 0};
  realtime     link_start [4] = '{default: 0.0};
  int          link_frame [4] = '{default: 0};
  int          link_index [4] = '{default: 0};
  int          link_clean_from [4] = '{default: 0};     // first frame sent whole since the last disturbance
  longint      link_words [4] = '{default: 0};

  for (genvar n = 0; n < 4; n++) begin : g_link
    always @(posedge rx_wclk[n]) begin
      if (link_on[n] && $realtime >= link_start[n]) begin
        sdi_rx_data[n] <= link_mute[n] ? 20'(random.next()) : link_format[n].word(link_seed[n], link_frame[n], link_index[n]);
        sdi_rx_valid[n] <= !link_mute[n];
        link_words[n] = link_words[n] + 1;
        link_index[n] = link_index[n] + 1;
        if (link_index[n] == link_format[n].frame_words()) begin
          link_index[n] = 0;
          link_frame[n] = link_frame[n] + 1;
          if (link_stop_at_frame_end[n])
            link_on[n] = 1'b0;
        end
      end else begin
        sdi_rx_data[n] <= 20'(random.next());
        sdi_rx_valid[n] <= 1'b0;
      end
    end
  end

  function automatic void link_begin(int n, int frame, real start_ns);
    link_frame[n] = frame;
    link_index[n] = 0;
    link_clean_from[n] = frame;
    link_start[n] = start_ns;
    link_stop_at_frame_end[n] = 1'b0;
    link_on[n] = 1'b1;
  endfunction

  // a jump in the stream: frames before the next frame start are not whole
  function automatic void link_disturbed(int n);
    link_clean_from[n] = (link_index[n] == 0) ? link_frame[n] : link_frame[n] + 1;
  endfunction

  task automatic links_stop_at_frame_end(bit [3:0] mask);
    for (int n = 0; n < 4; n++)
      if (mask[n])
        link_stop_at_frame_end[n] = 1'b1;
    for (int n = 0; n < 4; n++)
      if (mask[n])
        wait (!link_on[n]);
  endtask
