// Data word FIFO in SRAM or register files, with a register bypass while it is empty.
module zcmp_output_buffer #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stage_clk,
  input  logic         reset_logic,

  // FROM THE PACKER
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         in_ready_next,

  // TO THE SKID BUFFER
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         out_ready,

  output logic         word_released,   // a reserved word left the FIFO stage (bypass or read)
  output logic         busy
);

  // INPUT REGISTERS
  // The head of the input skid buffer is the bypass register and also drives the SRAM write data.
  logic         head_valid;
  logic         head_taken;
  logic [256:0] head;
  logic         input_occupied;

  /* verilator lint_off PINCONNECTEMPTY */
  zcmp_skid_buffer #(.WIDTH(257)) u_input (
    .clk           (clk),
    .data_clk      (stage_clk),
    .reset         (reset_logic),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ready_next (in_ready_next),
    .in_data       ({in_last, in_data}),
    .out_valid     (head_valid),
    .out_ready     (head_taken),
    .out_data      (head),
    .occupied      (input_occupied),
    .transfer      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FIFO STATE
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   count;
  logic         pending;        // read data waits on the memory output
  logic         pending_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         read_went_last; // single port only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  last_bits;
  logic [255:0] sram_data;
  logic         empty;

  assign empty = count == 7'd0;

  // PORT ARBITRATION
  logic bypass;
  logic do_write;
  logic do_read;

  assign bypass = ~pending & empty & head_valid & out_ready;
  assign head_taken = bypass | do_write;

  if (LANES == 32) begin : g_two_port

    // Four register files side by side give a write and a read port, so the head goes to the
    // memory in every cycle that it is not bypassed. Only their lower 64 rows are used, because
    // the packer reserves 64 words, which bounds how far metadata leads held data.
    assign do_write = head_valid & ~bypass;
    assign do_read = ~empty & out_ready;

    for (genvar c = 0; c < 4; c++) begin : g_column
      zcmp_regfile_128x64 u_regfile (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (do_write),
        .write_address ({1'b0, write_pointer}),
        .write_data    (head[64*c +: 64]),
        .write_mask    ({64{1'b1}}),
        .read_enable   (do_read),
        .read_address  ({1'b0, read_pointer}),
        .read_data     (sram_data[64*c +: 64])
      );
    end

  end else begin : g_one_port

    // Read data stays on the SRAM output until the skid buffer takes it, so the port stays busy
    // while a read waits. A write and a read that both wait take turns.
    logic port_free;
    logic want_write;
    logic want_read;

    assign port_free = ~pending | out_ready;
    assign want_write = head_valid & ~bypass & port_free;
    assign want_read = ~empty & port_free & out_ready;
    assign do_read = want_read & (~want_write | ~read_went_last);
    assign do_write = want_write & ~do_read;

    always_ff @(posedge stage_clk) begin
      if (reset_logic) begin
        read_went_last <= 1'b0;
      end else if (do_read | do_write) begin
        read_went_last <= do_read;
      end
    end

  end

  // This block stands in for an instance of zcmp_sram_64x256 and keeps its instance names
  // (u_sram.u_gate, u_sram.u_macro), so that the 16-lane netlist and layout stay unchanged.
  if (LANES != 32) begin : u_sram
    logic macro_clk;

    zcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (do_read | do_write),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    fakeram7_64x256 u_macro (
      .clk     (macro_clk),
      .ce_in   (do_read | do_write),
      .we_in   (do_write),
      .addr_in (do_write ? write_pointer : read_pointer),
      .wd_in   (head[255:0]),
      .rd_out  (sram_data)
    );
  end

  always_ff @(posedge stage_clk) begin
    if (reset_logic) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      pending <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + {6'd0, do_write} - {6'd0, do_read};
      pending <= do_read | (pending & ~out_ready);
    end
  end

  // TLAST FLAGS
  always_ff @(posedge stage_clk) begin
    if (do_write) begin
      last_bits[write_pointer] <= head[256];
    end
    if (do_read) begin
      pending_last <= last_bits[read_pointer];
    end
  end

  // OUTPUT
  assign out_valid = pending | (empty & head_valid);
  assign out_data = pending ? sram_data : head[255:0];
  assign out_last = pending ? pending_last : head[256];

  assign word_released = bypass | do_read;
  assign busy = input_occupied | ~empty | pending;

endmodule
