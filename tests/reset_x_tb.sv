// Both resets from an unknown start: control outputs must be known once
// the resets have acted
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int ResetLength = 40000;
  localparam int WatchLength = 2000000;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic watching = 1'b0;

  logic req0_ready;
  logic req1_ready;
  logic rsp0_valid;
  logic rsp1_valid;
  logic apb_pready;
  logic apb_pslverr;
  logic [9:0] scan_out;
  logic [127:0] rsp0_data;
  logic [127:0] rsp1_data;
  logic [31:0] apb_prdata;

  int samples;
  int unknown;

  lqm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .req0_valid(1'b0),
    .req0_ready(req0_ready),
    .req0_data('0),
    .req1_valid(1'b0),
    .req1_ready(req1_ready),
    .req1_data('0),
    .rsp0_valid(rsp0_valid),
    .rsp0_ready(1'b0),
    .rsp0_data(rsp0_data),
    .rsp1_valid(rsp1_valid),
    .rsp1_ready(1'b0),
    .rsp1_data(rsp1_data),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // core_clk 900 MHz, apb_clk 100 MHz
  always #555 core_clk = ~core_clk;
  always #5000 apb_clk = ~apb_clk;

  // The resets start unknown, fall together and are held for the minimum
  // length. Outputs are watched from the moment they rise.
  initial begin
    #1000;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(ResetLength);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    watching = 1'b1;
    #(WatchLength);
    if (samples == 0) begin
      $error("reset x: nothing was sampled");
    end else if (unknown != 0) begin
      $error("reset x: %0d of %0d samples had an unknown control output", unknown, samples);
    end else begin
      $display("reset x: control outputs known in all %0d samples", samples);
    end
    $finish;
  end

  // sampled on both edges of the fast clock
  always @(core_clk) begin
    if (watching) begin
      logic [15:0] controls;
      controls = {req0_ready, req1_ready, rsp0_valid, rsp1_valid, apb_pready, apb_pslverr, scan_out};
      samples++;
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown <= 5) begin
          $display("reset x: at %0t ps req_ready %b%b rsp_valid %b%b apb_pready %b apb_pslverr %b scan_out %b",
            $time, req0_ready, req1_ready, rsp0_valid, rsp1_valid, apb_pready, apb_pslverr, scan_out);
        end
      end
    end
  end

endmodule
