  // REPORTING
  int error_kinds [string];

  // each kind of failure (its first 24 characters) is printed three times at most
  function automatic void fail(string message);
    string kind;
    errors++;
    kind = message.substr(0, message.len() < 24 ? message.len() - 1 : 23);
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && errors <= 200)
      $display("%0.1f ns BENCH FAIL: %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  real watchdog_ns = 3.0e6;

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    for (int n = 0; n < 4; n++)
      $display("channel %0d: link on %b frame %0d word %0d, tx seen %0d locked %b, source seq %0d, playout state %0d frames %0d",
               n, link_on[n], link_frame[n], link_index[n], tx_seen[n], tx_locked[n], rx_seq[n], mon_state[n], mon_frames[n]);
    finish_run();
  end
