// R buffer: two banks of R words, filled by the QR unit and drained by the draw generator.
module cqi_rbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rpt_start,
  input  logic         rpt_flush,
  input  logic         qr_valid,
  output logic         qr_ready,
  input  logic [127:0] qr_word_a,
  input  logic [127:0] qr_word_b,
  input  logic         qr_last,
  output logic         rb_avail,
  input  logic         rb_read,
  output logic         rb_valid,
  output logic [127:0] rb_word_a,
  output logic [127:0] rb_word_b
);

  logic clear;
  logic restart;

  assign clear   = !rst_n || rpt_flush;
  assign restart = clear || rpt_start;

  // BANK STATE
  logic       bank_ce    [2];  // SRAM chip enable of both orderings
  logic       bank_we    [2];
  logic [7:0] bank_addr  [2];
  logic       bank_full  [2];  // handed over to the draw side
  logic [8:0] bank_count [2];  // samples in a handed-over bank

  logic       fill_bank;
  logic [8:0] write_count;
  logic       drain_bank;
  logic       read_bank;       // bank whose read data is on the SRAM outputs

  logic write_take;
  logic write_close;
  logic read_take;
  logic read_last;

  assign qr_ready    = !bank_full[fill_bank] && !restart;
  assign write_take  = qr_valid && qr_ready;
  assign write_close = write_take && (qr_last || write_count == 9'd255);

  // The draining bank reads its head sample in every cycle that a sample
  // waits, because the read must already be under way when rb_read arrives.
  assign rb_avail  = bank_full[drain_bank] && bank_ce[drain_bank] && !bank_we[drain_bank];
  assign read_take = rb_read && rb_avail;
  assign read_last = read_take && ({1'b0, bank_addr[drain_bank]} + 9'd1 == bank_count[drain_bank]);

  // FILL AND DRAIN POINTERS
  always_ff @(posedge clk) begin
    if (restart) begin
      fill_bank   <= 1'b0;
      write_count <= '0;
      drain_bank  <= 1'b0;
      read_bank   <= 1'b0;
      rb_valid    <= 1'b0;
    end else begin
      if (write_close) begin
        fill_bank   <= !fill_bank;
        write_count <= '0;
      end else if (write_take) begin
        write_count <= write_count + 9'd1;
      end

      if (read_last) begin
        drain_bank <= !drain_bank;
      end

      if (read_take) begin
        read_bank <= drain_bank;
      end
      rb_valid <= read_take;
    end
  end

  // PER-BANK REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;
    logic write_here;
    logic drain_here;
    logic reading;
    logic update;

    assign write_here = write_take && fill_bank == b;
    assign drain_here = drain_bank == b && bank_full[b];
    assign reading    = bank_ce[b] && !bank_we[b];
    assign update     = restart || write_here || (drain_here && (!reading || read_take))
                        || (!drain_here && bank_ce[b]);

    cqi_clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       full;
    logic [8:0] count;

    always_ff @(posedge bank_clk) begin
      if (restart) begin
        ce   <= 1'b0;
        we   <= 1'b0;
        full <= 1'b0;
      end else if (write_here) begin
        ce   <= 1'b1;
        we   <= 1'b1;
        addr <= write_count[7:0];
        if (write_close) begin
          full  <= 1'b1;
          count <= write_count + 9'd1;
        end
      end else if (drain_here && !reading) begin
        ce   <= 1'b1;
        we   <= 1'b0;
        addr <= '0;
      end else if (drain_here && read_take) begin
        addr <= addr + 8'd1;
        if (read_last) begin
          ce   <= 1'b0;
          full <= 1'b0;
        end
      end else if (!drain_here) begin
        ce <= 1'b0;
        we <= 1'b0;
      end
    end

    assign bank_ce[b]    = ce;
    assign bank_we[b]    = we;
    assign bank_addr[b]  = addr;
    assign bank_full[b]  = full;
    assign bank_count[b] = count;
  end

  // WRITE DATA
  logic         wdata_clk;
  logic [127:0] wdata_a;
  logic [127:0] wdata_b;

  cqi_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (write_take || !rst_n),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_a <= qr_word_a;
    wdata_b <= qr_word_b;
  end

  // MEMORIES
  logic [127:0] rdata_0a;
  logic [127:0] rdata_0b;
  logic [127:0] rdata_1a;
  logic [127:0] rdata_1b;

  cqi_sram_256x128 u_sram0_a (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata_a),
    .rdata (rdata_0a)
  );

  cqi_sram_256x128 u_sram0_b (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata_b),
    .rdata (rdata_0b)
  );

  cqi_sram_256x128 u_sram1_a (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata_a),
    .rdata (rdata_1a)
  );

  cqi_sram_256x128 u_sram1_b (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata_b),
    .rdata (rdata_1b)
  );

  // READ DATA
  assign rb_word_a = read_bank ? rdata_1a : rdata_0a;
  assign rb_word_b = read_bank ? rdata_1b : rdata_0b;

endmodule
