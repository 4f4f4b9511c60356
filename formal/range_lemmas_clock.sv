module range_lemmas_top (
  input clk
);
  (* anyconst *) reg [1535:0] picture;
  (* anyconst *) reg [23:0]   corner;
  (* anyconst *) reg [2:0]    record_row;
  (* anyconst *) reg [23:0]   pair_anchor;
  (* anyconst *) reg [23:0]   pair_east;
  (* anyconst *) reg [23:0]   pair_south;

  range_lemmas u_lemmas (.clk(clk), .picture(picture), .corner(corner), .record_row(record_row),
                         .pair_anchor(pair_anchor), .pair_east(pair_east), .pair_south(pair_south));

  reg phase = 1'b0;

  always @($global_clock) begin
    phase <= ~phase;
  end

  always @* begin
    assume (clk == phase);
  end
endmodule
