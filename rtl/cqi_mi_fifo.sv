// Report FIFO of 16 words and the report stream output register.
module cqi_mi_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_gate,   // rst_n, for gating outputs
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic        full,
  output logic [4:0]  count,
  output logic [31:0] m_rpt_tdata,
  output logic        m_rpt_tvalid,
  output logic        m_rpt_tlast,
  input  logic        m_rpt_tready
);

  localparam logic [31:0] ABORT_WORD = 32'hF000_0002;

  logic [32:0] storage [16];  // {last, data}
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        not_empty;
  logic        out_valid;
  logic        load;
  logic        pop;

  logic [3:0]  read_pointer_next;
  logic [4:0]  count_up;
  logic [4:0]  count_down;

  // TREADY PATH
  // m_rpt_tready arrives late and only selects among values prepared from
  // registers, so nothing but a mux select follows it.
  assign load = !out_valid || m_rpt_tready;
  assign pop  = load && not_empty;

  assign read_pointer_next = read_pointer + 4'd1;
  assign count_up          = count + 5'd1;
  assign count_down        = count - 5'd1;
  assign full              = count[4];

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= {push_last, push_data};
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
      not_empty     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (push && !pop) begin
        count     <= count_up;
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        count     <= count_down;
        not_empty <= count != 5'd1;
      end
    end
  end

  // OUTPUT REGISTER
  // Reset loads the ABORT status word, so it is the first word after any reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b1;
      m_rpt_tdata <= ABORT_WORD;
      m_rpt_tlast <= 1'b1;
    end else if (load) begin
      out_valid <= not_empty;
      if (not_empty) begin
        m_rpt_tdata <= storage[read_pointer][31:0];
        m_rpt_tlast <= storage[read_pointer][32];
      end
    end
  end

  assign m_rpt_tvalid = out_valid && rst_n_gate;

endmodule
