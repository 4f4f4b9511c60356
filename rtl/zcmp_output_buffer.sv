// Data word FIFO in the 64x256 SRAM with a register bypass while it is empty.
module zcmp_output_buffer (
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
  logic         pending;        // read data waits on the SRAM output
  logic         pending_last;
  logic         read_went_last;
  logic [63:0]  last_bits;
  logic [255:0] sram_data;
  logic         empty;

  assign empty = count == 7'd0;

  // PORT ARBITRATION
  // Read data stays on the SRAM output until the skid buffer takes it, so the port stays busy
  // while a read waits. A write and a read that both wait take turns.
  logic port_free;
  logic bypass;
  logic want_write;
  logic want_read;
  logic do_write;
  logic do_read;

  assign port_free = ~pending | out_ready;
  assign bypass = ~pending & empty & head_valid & out_ready;
  assign want_write = head_valid & ~bypass & port_free;
  assign want_read = ~empty & port_free & out_ready;
  assign do_read = want_read & (~want_write | ~read_went_last);
  assign do_write = want_write & ~do_read;
  assign head_taken = bypass | do_write;

  zcmp_sram_64x256 u_sram (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (do_read | do_write),
    .write      (do_write),
    .address    (do_write ? write_pointer : read_pointer),
    .write_data (head[255:0]),
    .read_data  (sram_data)
  );

  always_ff @(posedge stage_clk) begin
    if (reset_logic) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      count <= 7'd0;
      pending <= 1'b0;
      read_went_last <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + {6'd0, do_write} - {6'd0, do_read};
      pending <= do_read | (pending & ~out_ready);
      if (do_read | do_write) begin
        read_went_last <= do_read;
      end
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
