// Report FIFO and stream master
module bse_report (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [63:0] result_report,
  input  logic        m_tready,
  output logic        m_tvalid,
  output logic [63:0] m_tdata,
  output logic        report_pop
);

  localparam int DEPTH = bse_pkg::REPORT_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  (* keep *) logic reset_local;

  // storage and pointers
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0][63:0]  entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;

  // output register
  logic output_free;
  logic output_load;
  logic output_clk;

  // register the reset locally
  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // write the next free entry
  for (genvar i = 0; i < DEPTH; i++) begin : entry_bank
    assign entry_load[i] = result_valid & (write_pointer == POINTER_BITS'(i));

    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= result_report;
    end

    assign entry[i] = stored;
  end

  // move the oldest entry out when the output register is free or taken
  assign empty = (count == '0);
  assign output_free = !m_tvalid | m_tready;
  assign output_load = output_free & !empty;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      m_tvalid <= 1'b0;
    end else begin
      if (result_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (output_load) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(result_valid) - (POINTER_BITS+1)'(output_load);
      // Drop the valid at the first edge of a reset, ahead of the registered reset,
      // so that no report is offered while rst_n is low.
      if (!rst_n) begin
        m_tvalid <= 1'b0;
      end else if (output_free) begin
        m_tvalid <= !empty;
      end
    end
  end

  // return the credit one cycle after the entry leaves
  // The register keeps m_tready off the path across the die to the ingest's
  // ready. A late return only leaves the credit lower than the free entries.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      report_pop <= 1'b0;
    end else begin
      report_pop <= output_load;
    end
  end

  bse_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_tdata <= entry[read_pointer];
  end

  // check that the credit keeps the storage from overflowing
`ifndef SYNTHESIS
  // hold the checks until a full reset has ended
  // The state before it is random. So are the reset flops, which can pass a
  // short pulse to this unit alone, so only four reset cycles in a row count.
  logic [1:0] reset_cycles;
  logic       checking;

  initial begin
    reset_cycles = '0;
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_local) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking & !reset_local) begin
      assert (!(result_valid & (count == (POINTER_BITS+1)'(DEPTH))))
        else $error("report FIFO overflow");
    end
  end
`endif

endmodule
