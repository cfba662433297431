`timescale 1ns/1ps

module four_state_tb;

  localparam real RESET_NS = 30.0;
  localparam real WINDOW_NS = 200.0;
  localparam real PCLK_NS = 10.0;

  real clk_ns = 0.678;
  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic rst_n;
  logic presetn;
  logic released = 1'b0;
  int unsigned failures = 0;

  logic        s_chan_tready;
  logic [31:0] m_rpt_tdata;
  logic        m_rpt_tvalid;
  logic        m_rpt_tlast;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [24:0] scan_out;

  cqi_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_chan_tdata  ('x),
    .s_chan_tvalid (1'b0),
    .s_chan_tready (s_chan_tready),
    .s_chan_tuser  (1'b0),
    .s_chan_tlast  (1'b0),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tready  (1'b1),
    .m_rpt_tlast   (m_rpt_tlast),
    .apb_paddr     ('x),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    ('x),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  bind ICGx1_ASAP7_75t_L four_state_gate_start u_gate_start ();

  // CLOCKS
  // Both clocks start high, so a latch that starts closed stays closed until
  // the first falling edge.
  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  always #(PCLK_NS / 2.0) pclk = ~pclk;

  // RESETS
  // The resets leave x just after the start, so their synchronizers clear at
  // once, and stay low for exactly their minimum length.
  initial begin
    #0.01;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("resets released at %0t", $realtime);
    #(WINDOW_NS);
    if (failures == 0) begin
      $display("FOUR STATE PASS: no output unknown for %0.0f ns after the resets", WINDOW_NS);
    end else begin
      $error("FOUR STATE FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

  // CHECKS
  task automatic sample(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("%s is %0h at %0t ps", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      sample("s_chan_tready", 32'(s_chan_tready));
      sample("m_rpt_tvalid", 32'(m_rpt_tvalid));
      sample("m_rpt_tlast", 32'(m_rpt_tlast));
      sample("m_rpt_tdata", m_rpt_tdata);
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      sample("apb_pready", 32'(apb_pready));
      sample("apb_pslverr", 32'(apb_pslverr));
      sample("apb_prdata", apb_prdata);
    end
  end

endmodule

// Holds its clock gate's latch at 0 from the start, before any clock edge.
module four_state_gate_start;
  initial begin
    if ($test$plusargs("closed_gates")) begin
      ICGx1_ASAP7_75t_L.enable_latched = 1'b0;
    end
  end
endmodule
