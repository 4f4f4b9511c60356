// Two-entry skid buffer whose ready and valid outputs leave registers.
module zcmp_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             data_clk,       // clk or a gated copy that runs while the buffer is occupied
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             occupied,
  output logic             transfer        // registered, one cycle after each output handshake
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             pop;
  logic             head_free;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign accept = in_valid & in_ready;
  assign pop = head_valid & out_ready;
  assign head_free = ~head_valid | pop;

  // OCCUPANCY
  always_comb begin
    if (head_free) begin
      head_valid_next = spare_valid | accept;
      spare_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      spare_valid_next = spare_valid | accept;
    end
  end

  assign in_ready_next = ~reset & ~spare_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      transfer <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
      transfer <= pop;
    end
  end

  // DATA
  always_ff @(posedge data_clk) begin
    if (head_free & (spare_valid | accept)) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
    if (accept & ~head_free) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign occupied = head_valid | spare_valid;

endmodule
