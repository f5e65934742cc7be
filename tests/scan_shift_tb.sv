// Scan shift through every chain of the routed top, chain lengths and
// polarity given as plusargs (+length0=N +invert0=0 ... +length9=N)
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 10;
  localparam int Tail = 128;
  localparam real HalfPeriod = 5.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  int length [Chains];
  bit invert [Chains];
  int checked [Chains];
  int mismatches [Chains];
  bit history [Chains][$];

  // Functional inputs rest and the resets stay released, so only the
  // scan path moves.
  lqm_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .apb_clk(apb_clk),
    .apb_rst_n(1'b1),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_data('0),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_data('0),
    .rsp0_valid(),
    .rsp0_ready(1'b0),
    .rsp0_data(),
    .rsp1_valid(),
    .rsp1_ready(1'b0),
    .rsp1_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #(HalfPeriod) core_clk = ~core_clk;
  always #(HalfPeriod) apb_clk = ~apb_clk;

  initial begin
    int cycles;
    int lfsr [Chains];
    int failed;

    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d=1", chain));
      lfsr[chain] = 32'h1 + chain * 32'h9e37;
      cycles = (length[chain] + Tail > cycles) ? length[chain] + Tail : cycles;
    end

    // Inputs change on the falling edge. Before rising edge k, scan_out
    // shows the bit that went in at edge k - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      $display("scan chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", chain, length[chain],
        invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < Tail) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains failed", failed, Chains);
    end else begin
      $display("scan: all %0d chains shift", Chains);
    end
    $finish;
  end

endmodule
