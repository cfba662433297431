// Channel beat input with report framing and the beat FIFO of the QR unit.
module cqi_qr_input (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        rst_n_gate,   // rst_n, for gating outputs
  input  logic        rpt_start,
  input  logic        rpt_flush,
  input  logic [8:0]  cfg_nrb,
  input  logic [3:0]  cfg_nhyp,
  input  logic [63:0] s_chan_tdata,
  input  logic        s_chan_tvalid,
  input  logic        s_chan_tuser,
  input  logic        s_chan_tlast,
  output logic        s_chan_tready,
  output logic        frame_err,
  output logic        chan_drop,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_pop,
  output logic        active
);

  localparam int DEPTH = 4;

  logic clear;
  assign clear = !rst_n || rpt_flush;

  // PIN REGISTERS
  logic [63:0] pin_tdata;
  logic        pin_tvalid;
  logic        pin_tuser;
  logic        pin_tlast;
  logic        ready_q;
  logic        ready_seen_q;   // tready as the source saw it at the edge that filled the pin registers

  always_ff @(posedge clk) begin
    pin_tdata <= s_chan_tdata;
    pin_tuser <= s_chan_tuser;
    pin_tlast <= s_chan_tlast;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pin_tvalid   <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      pin_tvalid   <= s_chan_tvalid;
      ready_seen_q <= ready_q;
    end
  end

  assign s_chan_tready = ready_q && rst_n_gate;

  // FRAMING
  logic        seeking_q;      // after START, before the first beat
  logic        running_q;      // inside the report
  logic [13:0] remaining_q;    // report beats still to come
  logic [11:0] samples;
  logic [13:0] total;
  logic        beat;
  logic        first_beat;
  logic        report_beat;
  logic        last_position;
  logic        error;
  logic        write;
  logic        drop;

  assign samples       = 12'(cfg_nrb) * 12'(cfg_nhyp);
  assign total         = {samples, 2'b00};
  assign beat          = pin_tvalid && ready_seen_q && !rpt_start;
  assign first_beat    = seeking_q && beat && pin_tuser;
  assign report_beat   = first_beat || (running_q && beat);
  assign last_position = remaining_q == 14'd1;
  assign error         = report_beat && ((running_q && pin_tuser) || (pin_tlast != last_position));
  assign write         = report_beat && !error;
  assign drop          = seeking_q && beat && !pin_tuser;

  always_ff @(posedge clk) begin
    if (clear) begin
      seeking_q   <= 1'b0;
      running_q   <= 1'b0;
      remaining_q <= '0;
    end else if (rpt_start) begin
      seeking_q   <= 1'b1;
      running_q   <= 1'b0;
      remaining_q <= total;
    end else begin
      if (first_beat || error)
        seeking_q <= 1'b0;
      if (error || (write && last_position))
        running_q <= 1'b0;
      else if (first_beat)
        running_q <= 1'b1;
      if (write)
        remaining_q <= remaining_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_err <= 1'b0;
      chan_drop <= 1'b0;
    end else begin
      frame_err <= error;
      chan_drop <= drop;
    end
  end

  // BEAT FIFO
  logic [64:0]  entry_q [DEPTH];
  logic [1:0]   write_ptr_q;
  logic [1:0]   read_ptr_q;
  logic [2:0]   count_q;
  logic [2:0]   count_next;

  assign count_next = count_q + 3'(write) - 3'(beat_pop);

  always_ff @(posedge gclk) begin
    if (write)
      entry_q[write_ptr_q] <= {pin_tlast, pin_tdata};
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (write)
        write_ptr_q <= write_ptr_q + 1'b1;
      if (beat_pop)
        read_ptr_q <= read_ptr_q + 1'b1;
      count_q <= count_next;
    end
  end

  assign beat_valid = count_q != '0;
  assign beat_data  = entry_q[read_ptr_q][63:0];
  assign beat_last  = entry_q[read_ptr_q][64];
  assign active     = write || beat_valid;

  // READY
  // A beat may already be in flight when tready falls, so room and report length are counted
  // as if the beat offered under the current tready will arrive. A beat taken at this edge
  // that ends the report with a framing error is seen at the port, so that tready is low in
  // the next cycle and the beat after it stays at the port.
  logic seeking_next;
  logic running_next;
  logic room;
  logic length_left;
  logic port_beat;
  logic port_last_position;
  logic port_error;

  assign seeking_next       = rpt_start || (seeking_q && !first_beat && !error);
  assign running_next       = !rpt_start && ((running_q && !error && !(write && last_position)) || (first_beat && !error));
  assign room               = (count_next + 3'(ready_q)) < 3'(DEPTH);
  assign length_left        = remaining_q > (14'(write) + 14'(ready_q));
  assign port_beat          = s_chan_tvalid && ready_q;
  assign port_last_position = remaining_q == (14'd1 + 14'(write));
  assign port_error         = port_beat && ((running_next && (s_chan_tuser || (s_chan_tlast != port_last_position)))
                                            || (seeking_next && s_chan_tuser && s_chan_tlast));

  always_ff @(posedge clk) begin
    if (clear)
      ready_q <= 1'b0;
    else
      ready_q <= room && !port_error && (seeking_next || (running_next && length_left));
  end

endmodule
