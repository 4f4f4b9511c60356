// Metadata FIFO in the 256x32 SRAM that numbers the tiles as their beats are written.
module zcmp_metadata_fifo (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        stage_clk,
  input  logic        reset_logic,

  // FROM THE PACKER
  input  logic        write,
  input  logic [10:0] write_length,
  input  logic [1:0]  write_mode,

  // TO THE SKID BUFFER
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,

  output logic        entry_released,
  output logic        raw_tile,
  output logic        busy
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  count;
  logic [7:0]  sequence_number;
  logic        pending;
  logic [2:0]  words;
  logic [31:0] beat;
  logic        do_read;

  // BEAT
  assign words = write_length[10:8] + {2'd0, |write_length[7:0]};
  assign beat = {8'd0, sequence_number, words, write_mode, write_length};

  // PORT ARBITRATION
  // A write never waits, because the packer has already reserved its entry. A read is made
  // only while nothing waits on the SRAM output, so the skid buffer, which then takes no beat
  // in the read cycle, is sure to take the data in the next one and a write cannot destroy it.
  assign do_read = (count != 9'd0) & ~pending & out_ready & ~write;

  zcmp_sram_256x32 u_sram (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (write | do_read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (beat),
    .read_data  (out_data)
  );

  always_ff @(posedge stage_clk) begin
    if (reset_logic) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      count <= 9'd0;
      sequence_number <= 8'd0;
      pending <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
        sequence_number <= sequence_number + 8'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + {8'd0, write} - {8'd0, do_read};
      pending <= do_read | (pending & ~out_ready);
    end
  end

  // RAW TILE EVENT
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      raw_tile <= 1'b0;
    end else begin
      raw_tile <= write & (write_mode != 2'd0);
    end
  end

  assign out_valid = pending;
  assign entry_released = do_read;
  assign busy = (count != 9'd0) | pending;

endmodule
