`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 25;
  localparam MAX_CYCLES = 8192;
  localparam HALF_PERIOD = 2.5;  // 200 MHz on both clocks in shift

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'bx}};  // unknown until the pattern starts
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] trace_file;
  integer cycles;
  integer trace;
  integer cycle;

  cqi_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .s_chan_tdata  (64'd0),
    .s_chan_tvalid (1'b0),
    .s_chan_tready (),
    .s_chan_tuser  (1'b0),
    .s_chan_tlast  (1'b0),
    .m_rpt_tdata   (),
    .m_rpt_tvalid  (),
    .m_rpt_tready  (1'b1),
    .m_rpt_tlast   (),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // SHIFT
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the shifting edge.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +pattern, +trace and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end

    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
