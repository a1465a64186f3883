  // FRAME-STORE PASS-THROUGH
  // Both stages hold 0 in reset. After it, fs_out stays 0 until the first
  // word taken arrives two cycles later, and from then on equals fs_in of
  // exactly two cycles before.
  logic [135:0] fs_history [2] = '{default: 0};
  int           fs_since_reset = 0;
  bit           fs_following = 0;

  // A simulator applies an asynchronous reset only on its edge, and in a run
  // from a random start the synchronized reset may already be low, so the
  // stages clear at the first fs_clk edge in reset. fs_out is judged from the
  // second one.
  int           fs_reset_edges = 0;

  always @(posedge fs_clk) begin
    if (!rst_fs_n) begin
      if (fs_reset_edges > 0)
        check(fs_out == '0, "fs_out not 0 in reset");
      fs_reset_edges++;
      fs_since_reset = 0;
      fs_following = 1'b0;
    end else begin
      fs_reset_edges = 0;
      fs_since_reset++;
      if (fs_following || fs_out != '0) begin
        check(fs_out == fs_history[1] && fs_since_reset >= 3,
              $sformatf("fs_out %h, fs_in two cycles earlier was %h", fs_out, fs_history[1]));
        fs_following = 1'b1;
      end else begin
        check(fs_since_reset <= 5, "fs_out still 0 five cycles after reset");
      end
    end
    fs_history[1] = fs_history[0];
    fs_history[0] = fs_in;
  end

  always @(posedge fs_clk)
    fs_in <= {random.next(), random.next(), random.next(), random.next(), 8'(random.next())};
