  // Cycles in which a slice's head request is held only by the four-credit rule
  int four_credit_waits [8];
  final begin
    int total;
    total = 0;
    foreach (four_credit_waits[s]) total += four_credit_waits[s];
    $display("WAITS four-credit wait cycles %0d (slice 0 %0d, slice 1 %0d)", total,
             four_credit_waits[0], four_credit_waits[1]);
  end
  always @(posedge clk)
    if (rst_n && dut.rst_q)
      for (int s = 0; s < 8; s++)
        for (int b = 0; b < 2; b++) begin
          if (dut.u_arbiter.asks_turn[s][b] && !dut.u_arbiter.credit_ok[s][b]
              && dut.u_arbiter.credits[s] != 0)
            four_credit_waits[s]++;
        end
