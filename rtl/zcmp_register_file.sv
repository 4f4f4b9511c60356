// Register map behind the AXI4-Lite port.
module zcmp_register_file #(
  parameter int LANES = 16
) (
  input  logic             clk,             // gated s_axil_aclk
  input  logic             reset_logic,

  input  logic             address_taken,
  input  logic [11:2]      write_address,
  input  logic             data_taken,
  input  logic [4:0]       write_data,      // the only writable bits
  input  logic             write_byte,      // wstrb[0]
  input  logic             write_commit,
  input  logic             read_taken,
  input  logic [11:2]      read_address,
  output logic [31:0]      read_data,

  input  logic             core_idle,       // clk domain
  input  logic [4:0][31:0] counter_value,   // clk domain
  output logic             force_raw,
  output logic [4:0]       counter_clear
);

  // OFFSETS
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CONTROL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] CLEAR_OFFSET = 12'h00C;
  localparam logic [11:0] TILES_IN_OFFSET = 12'h010;
  localparam logic [11:0] TILES_OUT_OFFSET = 12'h014;
  localparam logic [11:0] RAW_TILES_OFFSET = 12'h018;
  localparam logic [11:0] DROPPED_TILES_OFFSET = 12'h01C;
  localparam logic [11:0] DATA_WORDS_OFFSET = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5A43_0000 | 32'(LANES);

  logic             held_control;
  logic             held_clear;
  logic [4:0]       held_data;
  logic             held_byte;
  logic             to_control;
  logic             to_clear;
  logic [4:0]       commit_data;
  logic             commit_byte;
  logic [4:0][31:0] counter_read;
  logic [31:0]      read_value;

  // WRITE HALVES
  // Datapath only, read while the slave holds that half, so they take no reset.
  always_ff @(posedge clk) begin
    if (address_taken) begin
      held_control <= write_address == CONTROL_OFFSET[11:2];
      held_clear <= write_address == CLEAR_OFFSET[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_taken) begin
      held_data <= write_data;
      held_byte <= write_byte;
    end
  end

  // COMMIT
  assign to_control = address_taken ? write_address == CONTROL_OFFSET[11:2] : held_control;
  assign to_clear = address_taken ? write_address == CLEAR_OFFSET[11:2] : held_clear;
  assign commit_data = data_taken ? write_data : held_data;
  assign commit_byte = data_taken ? write_byte : held_byte;

  // force_raw and counter_clear are read by the core without a synchronizer. s_axil_aclk
  // is an in-phase divide-by-two of clk, so these paths are timed as synchronous ones.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      force_raw <= 1'b0;
    end else if (write_commit & to_control & commit_byte) begin
      force_raw <= commit_data[0];
    end
  end

  // The clear level lasts one s_axil_aclk cycle, which the core sees on two of its edges.
  always_ff @(posedge clk) begin
    if (reset_logic) begin
      counter_clear <= 5'b0;
    end else if (write_commit & to_clear & commit_byte) begin
      counter_clear <= commit_data;
    end else begin
      counter_clear <= 5'b0;
    end
  end

  // READ
  // The counters and core_idle come straight from the clk domain. Like the paths above,
  // they are timed as synchronous because the two clocks are in phase.
  // A counter clears behind its gate one clk cycle after it sees the clear level, so it
  // reads 0 while the level is up. Every read edge after the commit then sees the clear.
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      counter_read[index] = counter_clear[index] ? 32'b0 : counter_value[index];
    end
  end

  always_comb begin
    case ({read_address, 2'b00})
      ID_OFFSET:            read_value = ID_VALUE;
      CONTROL_OFFSET:       read_value = {31'b0, force_raw};
      STATUS_OFFSET:        read_value = {31'b0, core_idle};
      TILES_IN_OFFSET:      read_value = counter_read[0];
      TILES_OUT_OFFSET:     read_value = counter_read[1];
      RAW_TILES_OFFSET:     read_value = counter_read[2];
      DROPPED_TILES_OFFSET: read_value = counter_read[3];
      DATA_WORDS_OFFSET:    read_value = counter_read[4];
      default:              read_value = 32'b0;
    endcase
  end

  // rdata holds the last value read and is not reset, because it counts only with rvalid.
  always_ff @(posedge clk) begin
    if (read_taken) begin
      read_data <= read_value;
    end
  end

endmodule
