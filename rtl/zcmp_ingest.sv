// Tile stream slave that frames tiles by tlast and writes their rows into staging slots.
module zcmp_ingest (
  input  logic         clk,                  // ingest unit clock
  input  logic         free_clk,             // core clock, not gated
  input  logic         scan_en,
  input  logic         reset_ports,
  input  logic         reset_logic,

  // TILE INPUT
  input  logic         s_axis_tile_tvalid,
  output logic         s_axis_tile_tready,
  input  logic [191:0] s_axis_tile_tdata,
  input  logic         s_axis_tile_tlast,

  // SLOT RING
  input  logic [4:0]   free_pointer,         // slots freed by the loader, modulo 32
  output logic [4:0]   commit_pointer,       // tiles committed, modulo 32
  output logic         commit,               // a tile is committed at the coming edge

  // STAGING WRITE
  output logic         staging_write,
  output logic [6:0]   staging_write_address,
  output logic [191:0] staging_write_data,

  // EVENTS AND STATUS
  output logic         tile_committed,
  output logic         tile_dropped,
  output logic         holds_beats,          // a beat of an uncommitted tile is taken or inside
  output logic         wake                  // the unit needs the edge after next
);

  // INPUT REGISTERS
  logic         ready;
  logic         ready_next;
  logic         data_enable;
  logic         data_clk;
  logic         beat_valid;
  logic         beat_last;
  logic [191:0] beat_data;

  // The tready register runs on the ungated clock, so that the gate adds nothing to its output path.
  always_ff @(posedge free_clk) begin
    if (reset_ports | reset_logic) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset_logic) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tile_tvalid & ready;
    end
  end

  // The data register's gate takes tvalid straight from the port, because no earlier copy of it
  // exists, and an idle port must not clock 193 flops every cycle. The port budget leaves the gate
  // half a cycle, and the gate sits on the free clock so that the unit gate can stay shut at idle.
  assign data_enable = reset_logic | (s_axis_tile_tvalid & ready);

  zcmp_clock_gate u_data_gate (
    .clk         (free_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= s_axis_tile_tdata;
    beat_last <= s_axis_tile_tlast;
  end

  assign s_axis_tile_tready = ready;

  // FRAMING
  logic [2:0] beat_count;       // beats of the open tile already written
  logic       discard;          // dropping beats up to the next tlast
  logic [2:0] beat_count_next;
  logic       discard_next;
  logic       drop;
  logic       take_beat;

  assign take_beat = beat_valid & ~reset_logic;

  always_comb begin
    beat_count_next = beat_count;
    discard_next = discard;
    commit = 1'b0;
    drop = 1'b0;
    if (take_beat) begin
      if (discard) begin
        discard_next = ~beat_last;
      end else if (beat_count == 3'd7) begin
        beat_count_next = 3'd0;
        commit = beat_last;
        drop = ~beat_last;
        discard_next = ~beat_last;
      end else if (beat_last) begin
        beat_count_next = 3'd0;
        drop = 1'b1;
      end else begin
        beat_count_next = beat_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      beat_count <= 3'd0;
      discard <= 1'b0;
      commit_pointer <= 5'd0;
      tile_committed <= 1'b0;
      tile_dropped <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discard <= discard_next;
      commit_pointer <= commit_pointer + 5'(commit);
      tile_committed <= commit;
      tile_dropped <= drop;
    end
  end

  // STAGING WRITE
  // Beat 8 of a long tile is written too, into a slot that is never committed.
  assign staging_write = take_beat & ~discard;
  assign staging_write_address = {commit_pointer[3:0], beat_count};
  assign staging_write_data = beat_data;

  // SLOT CHECK
  // The beat in flight at the port is not visible yet. If it could be beat 8 of a good tile it
  // is counted as a commit, so tready stays low unless the tile after it also has a slot.
  // A commit at the coming edge clears the beat count, so it never meets a possible commit.
  logic [4:0] occupied;
  logic       full_next;
  logic       commit_possible;

  assign occupied = commit_pointer - free_pointer;
  assign full_next = (occupied == 5'd16) | ((occupied == 5'd15) & commit);
  assign commit_possible = ready & ~discard_next & (beat_count_next == 3'd7);
  assign ready_next = ~full_next & ~((occupied == 5'd15) & commit_possible);

  // STATUS
  // A tile is held from the handshake of its first beat, so the beat at the port counts at the
  // edge that takes it, as the output side counts a transfer at its own edge. Beats discarded
  // after a long tile belong to no tile and never count.
  logic port_take;

  assign port_take = s_axis_tile_tvalid & ready;
  assign holds_beats = (port_take & ~discard_next) | (take_beat & ~discard) | (beat_count != 3'd0);
  // A beat taken at the coming edge is written at the edge after, and its event pulses fall at
  // the one after that, so the unit clock follows the handshake by two edges.
  assign wake = port_take | beat_valid;

endmodule
