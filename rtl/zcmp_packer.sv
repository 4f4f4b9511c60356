// Packer that walks a tile's quadtree in pre-order and funnels its fields into 256-bit words.
module zcmp_packer #(
  parameter int LANES = 16,
  localparam int BANKS = (LANES == 32) ? 4 : 3,
  localparam int TAG_BITS = (LANES == 32) ? 3 : 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset_logic,

  // TILE RESULT
  input  logic               result_valid,
  output logic               result_ready,
  input  logic [1:0]         result_bank,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [1:0]         result_mode,
  input  logic [10:0]        result_length,
  input  logic [1:0]         result_tile_form,
  input  logic [7:0]         result_quadrant_form,
  input  logic [31:0]        result_pair_form,

  // PIXEL BANKS AND RECORDS
  input  logic [BANKS*64*24-1:0] bank_pixels,
  output logic               node_pack_read,
  output logic [6:0]         node_pack_address,
  input  logic               node_pack_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        node_read_data,   // [48] and above are not needed here
  input  logic [63:0]        leaf_read_data,   // only 2 x LANES bits hold residuals
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               leaf_read,
  output logic [6:0]         leaf_read_address,
  output logic               bank_release,
  output logic [1:0]         release_bank,

  // WORDS AND METADATA
  output logic               word_valid,
  output logic [255:0]       word_data,
  output logic               word_last,
  input  logic               word_ready,       // registered, so the whole pipeline advances on it
  input  logic               word_ready_next,
  output logic               meta_write,
  output logic [10:0]        meta_length,
  output logic [1:0]         meta_mode,

  // BUFFER RESERVATIONS
  input  logic               word_released,
  input  logic               meta_released,
  output logic               packer_idle,
  output logic               pipe_active
);

  localparam int GROUPS = 64 / LANES;                       // leaf records per tree level
  localparam int RECORD_BITS = 2 * LANES;
  localparam int QUADRANT_READS = (LANES >= 16) ? 1 : 16 / LANES;
  localparam int INDEX_BITS = 7 - TAG_BITS;
  localparam int SLOTS = (LANES == 32) ? 0 : 4;             // gradient slots, none when the packer reads the node stack alone
  localparam int WORD_CAPACITY = 64;                        // buffer words the reservation covers
  localparam int META_CAPACITY = 256;

  // Z-order index of pixel (i, j) in a node of 8 or 4
  function automatic int tile_z(input int i, input int j);
    return ((j >> 2) & 1) * 32 + ((i >> 2) & 1) * 16 + ((j >> 1) & 1) * 8 + ((i >> 1) & 1) * 4 + (j & 1) * 2 + (i & 1);
  endfunction

  function automatic int quadrant_z(input int i, input int j);
    return ((j >> 1) & 1) * 8 + ((i >> 1) & 1) * 4 + (j & 1) * 2 + (i & 1);
  endfunction

  function automatic logic [8:0] pair_length(input logic [1:0] form);
    case (form)
      2'd1: return 9'd82;
      2'd2: return 9'd97;
      default: return 9'd26;
    endcase
  endfunction

  // CLOCK GATES
  logic unit_enable;
  logic tile_enable;
  logic pixel_enable;
  logic residual_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slot_enable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic step_enable;
  logic low_enable;
  logic high_enable;
  logic accumulator_enable;
  logic unit_clk;
  logic tile_clk;
  logic pixel_clk;
  logic residual_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] slot_clk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic step_clk;
  logic low_clk;
  logic high_clk;
  logic accumulator_clk;

  zcmp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  zcmp_clock_gate u_tile_gate (
    .clk         (unit_clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  zcmp_clock_gate u_pixel_gate (
    .clk         (unit_clk),
    .enable      (pixel_enable),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  zcmp_clock_gate u_residual_gate (
    .clk         (unit_clk),
    .enable      (residual_enable),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_gate
    zcmp_clock_gate u_slot_gate (
      .clk         (unit_clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[s])
    );
  end

  zcmp_clock_gate u_step_gate (
    .clk         (unit_clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  zcmp_clock_gate u_low_gate (
    .clk         (unit_clk),
    .enable      (low_enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  zcmp_clock_gate u_high_gate (
    .clk         (unit_clk),
    .enable      (high_enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  zcmp_clock_gate u_accumulator_gate (
    .clk         (unit_clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // TILE REGISTERS
  // result_ready only rises after result_valid has been seen, so every cycle with result_ready
  // high is a handshake and the tile gate can open on the ready register alone.
  logic                handshake;
  logic                tile_start;
  logic                finishing;
  logic                busy;
  logic                busy_next;
  logic [1:0]          tile_bank;
  logic [TAG_BITS-1:0] tile_tag;
  logic [1:0]          tile_mode;
  logic [10:0]         tile_length;
  logic [1:0]          tile_form;
  logic [7:0]          tile_quadrant_form;
  logic [31:0]         tile_pair_form;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]         tile_anchor;       // 8 and 16 lanes
  /* verilator lint_on UNUSEDSIGNAL */
  logic                ready_next;
  logic                entry_busy_next;   // the register that a result enters stays occupied

  assign handshake = result_valid & result_ready;

  if (LANES == 32) begin : g_hold

    // HOLD REGISTERS
    // A second result waits here, so that the tile is taken during the last step of the one
    // before it. A result that arrives in that step goes straight to the tile registers.
    logic                hold_valid;
    logic [1:0]          hold_bank;
    logic [TAG_BITS-1:0] hold_tag;
    logic [1:0]          hold_mode;
    logic [10:0]         hold_length;
    logic [1:0]          hold_form;
    logic [7:0]          hold_quadrant_form;
    logic [31:0]         hold_pair_form;
    logic                take_enable;
    logic                take_clk;

    assign tile_start = (hold_valid | handshake) & (~busy | finishing);
    assign entry_busy_next = (hold_valid | handshake) & ~tile_start;

    always_ff @(posedge tile_clk) begin
      hold_bank <= result_bank;
      hold_tag <= result_tag;
      hold_mode <= result_mode;
      hold_length <= result_length;
      hold_form <= result_tile_form;
      hold_quadrant_form <= result_quadrant_form;
      hold_pair_form <= result_pair_form;
    end

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        hold_valid <= 1'b0;
      end else begin
        hold_valid <= entry_busy_next;
      end
    end

    // TAKE
    always_ff @(posedge clk) begin
      take_enable <= reset_logic | ready_next | entry_busy_next;
    end

    zcmp_clock_gate u_take_gate (
      .clk         (unit_clk),
      .enable      (take_enable),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
    );

    always_ff @(posedge take_clk) begin
      if (tile_start) begin
        tile_bank <= hold_valid ? hold_bank : result_bank;
        tile_tag <= hold_valid ? hold_tag : result_tag;
        tile_mode <= hold_valid ? hold_mode : result_mode;
        tile_length <= hold_valid ? hold_length : result_length;
        tile_form <= hold_valid ? hold_form : result_tile_form;
        tile_quadrant_form <= hold_valid ? hold_quadrant_form : result_quadrant_form;
        tile_pair_form <= hold_valid ? hold_pair_form : result_pair_form;
      end
    end

  end else begin : g_direct

    logic [23:0] anchor_select;

    assign tile_start = handshake;

    always_comb begin
      anchor_select = 24'd0;
      for (int b = 0; b < 3; b++) begin
        if (result_bank == 2'(b)) begin
          anchor_select = bank_pixels[1536*b +: 24];
        end
      end
    end

    always_ff @(posedge tile_clk) begin
      tile_anchor <= anchor_select;
      tile_bank <= result_bank;
      tile_tag <= result_tag;
      tile_mode <= result_mode;
      tile_length <= result_length;
      tile_form <= result_tile_form;
      tile_quadrant_form <= result_quadrant_form;
      tile_pair_form <= result_pair_form;
    end

  end

  // STEP STATE
  logic       first_step;
  logic       end_step;      // the step before was a last step that crossed a word
  logic [1:0] quadrant;
  logic       half;
  logic [2:0] word_index;
  logic [2:0] read_index;
  logic [7:0] offset;
  // Registers of the gradient fetch keep their names at every lane count, so they stay declared,
  // and undriven, at 32 lanes.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [3:0] need;
  logic [3:0] have;
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */

  // STEP DECODE
  logic       tile_raw;
  logic       tile_split;
  logic       tile_plane;
  logic [1:0] quadrant_form_now;
  logic [1:0] first_form;
  logic [1:0] second_form;
  logic       kind_tile;
  logic       kind_quadrant;
  logic       kind_pair;
  logic       kind_raw;
  logic       quadrant_plane;
  logic       leaf_plane;

  assign tile_raw = tile_mode != 2'd0;
  assign tile_split = tile_form == 2'd2;
  assign tile_plane = tile_form == 2'd1;
  assign quadrant_form_now = tile_quadrant_form[2*quadrant +: 2];
  assign first_form = tile_pair_form[2*{quadrant, half, 1'b0} +: 2];
  assign second_form = tile_pair_form[2*{quadrant, half, 1'b1} +: 2];
  if (LANES == 32) begin : g_kind
    assign kind_raw = tile_raw;
    assign kind_tile = ~tile_raw & ~tile_split;
    assign kind_quadrant = ~tile_raw & tile_split & (quadrant_form_now != 2'd2);
    assign kind_pair = ~tile_raw & tile_split & (quadrant_form_now == 2'd2);
  end else begin : g_kind_end
    assign kind_raw = ~end_step & tile_raw;
    assign kind_tile = ~end_step & ~tile_raw & ~tile_split;
    assign kind_quadrant = ~end_step & ~tile_raw & tile_split & (quadrant_form_now != 2'd2);
    assign kind_pair = ~end_step & ~tile_raw & tile_split & (quadrant_form_now == 2'd2);
  end
  assign quadrant_plane = quadrant_form_now == 2'd1;
  assign leaf_plane = (kind_tile & tile_plane) | (kind_quadrant & quadrant_plane);

  // LEAF RECORD READS
  // A plane leaf reads the records that hold its residuals, one a cycle, and the step goes
  // down the pipeline with the last of them.
  logic [3:0] reads_total;
  logic [2:0] read_position;
  logic [1:0] read_level;
  logic       final_read;
  logic       step_free;
  logic       step_go;
  logic       pre_read;

  always_comb begin
    reads_total = 4'd0;
    read_position = 3'd0;
    read_level = 2'd0;
    if (kind_tile & tile_plane) begin
      reads_total = 4'(GROUPS);
      read_position = read_index;
      read_level = 2'd0;
    end
    if (kind_quadrant & quadrant_plane) begin
      reads_total = 4'(QUADRANT_READS);
      read_position = 3'((16 * int'(quadrant)) / LANES) + read_index;
      read_level = 2'd1;
    end
    if (kind_pair & ((first_form == 2'd1) | (second_form == 2'd1))) begin
      reads_total = 4'd1;
      read_position = 3'((16 * int'(quadrant) + 8 * int'(half)) / LANES);
      read_level = 2'd2;
    end
  end

  assign final_read = (reads_total == 4'd0) | ({1'b0, read_index} == reads_total - 4'd1);
  assign step_go = busy & word_ready & final_read & step_free;
  assign pre_read = busy & word_ready & ~final_read;
  assign leaf_read = pre_read | (step_go & (reads_total != 4'd0));
  assign leaf_read_address = {tile_tag, INDEX_BITS'(int'(read_level) * GROUPS + int'(read_position))};

  // STEP LENGTH AND PLACEMENT
  logic [1:0] prefix;
  logic [8:0] step_length;
  logic [8:0] fill;
  logic       step_emit;
  logic       step_final;
  logic       needs_end;     // the last step crosses a word (at 32 lanes the merge stage writes the rest)
  logic       step_last;
  logic [2:0] first_shift;
  logic [8:0] second_shift;

  always_comb begin
    prefix = 2'd0;
    if (kind_quadrant & (quadrant == 2'd0)) begin
      prefix = 2'd1;
    end
    if (kind_pair & ~half) begin
      prefix = (quadrant == 2'd0) ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    step_length = 9'd0;
    if (kind_raw) begin
      step_length = 9'd256;
    end
    if (kind_tile) begin
      step_length = tile_plane ? 9'd202 : 9'd26;
    end
    if (kind_quadrant) begin
      step_length = {7'd0, prefix} + (quadrant_plane ? 9'd106 : 9'd26);
    end
    if (kind_pair) begin
      step_length = {7'd0, prefix} + pair_length(first_form) + pair_length(second_form);
    end
  end

  always_comb begin
    first_shift = 3'd0;
    first_shift[prefix] = 1'b1;
    second_shift = 9'd0;
    case (first_form)
      2'd1: second_shift[3 + int'(prefix)] = 1'b1;
      2'd2: second_shift[6 + int'(prefix)] = 1'b1;
      default: second_shift[int'(prefix)] = 1'b1;
    endcase
  end

  assign fill = {1'b0, offset} + step_length;
  assign step_emit = fill[8];

  // The last step of a compressed tile leaves bits for one more word exactly when it starts
  // beyond the tile's last fill, which is known from the length without the step's own sum.
  if (LANES == 32) begin : g_final
    assign step_final = (kind_raw & (word_index == 3'd5)) | kind_tile | ((kind_quadrant | (kind_pair & half)) & (quadrant == 2'd3));
    assign needs_end = ~kind_raw & step_final & (tile_length[7:0] != 8'd0) & (offset > tile_length[7:0]);
    assign step_last = step_final;
    assign finishing = step_go & step_final;
  end else begin : g_final_end
    assign step_final = end_step | (kind_raw & (word_index == 3'd5)) | kind_tile | ((kind_quadrant | (kind_pair & half)) & (quadrant == 2'd3));
    assign needs_end = ~end_step & ~kind_raw & step_final & (tile_length[7:0] != 8'd0) & (offset > tile_length[7:0]);
    assign step_last = step_final & ~needs_end;
    assign finishing = step_go & step_final & ~needs_end;
  end

  // FORM STAGE REGISTERS
  // Declared here, since the gradient fetch looks at the form stage.
  logic [255:0] step_pixels;
  logic         d1_valid;
  logic         d1_read_arrive;
  logic [255:0] d1_pixels;
  logic         d1_kind_tile;
  logic         d1_kind_quadrant;
  logic         d1_kind_pair;
  logic         d1_kind_raw;
  logic [1:0]   d1_quadrant;
  logic         d1_half;
  logic         d1_leaf_plane;
  logic [1:0]   d1_first_form;
  logic [1:0]   d1_second_form;
  logic [2:0]   d1_first_shift;
  logic [8:0]   d1_second_shift;
  logic [2:0]   d1_read_position;
  logic [7:0]   d1_offset;
  logic         d1_emit;
  logic         d1_last;
  logic         d1_first;
  logic [10:0]  d1_length;
  logic [1:0]   d1_mode;

  // GRADIENT FETCH
  /* verilator lint_off UNDRIVEN */
  logic [1:0] fetch_slot;
  /* verilator lint_on UNDRIVEN */

  if (LANES == 32) begin : g_node_read

    // The packer alone reads the node stack, so a plane leaf reads its gradients with its step
    // and takes them from the read data in the form stage. A step that would write a word is
    // held for one cycle after a tile whose last step crossed a word (end_step), because the
    // merge stage then writes that tile's last word.
    assign node_pack_read = step_go & leaf_plane;
    assign node_pack_address = {tile_tag, INDEX_BITS'(tile_split ? int'(quadrant) + 1 : 0)};
    assign step_free = ~(end_step & (kind_raw | kind_tile));

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        end_step <= 1'b0;
      end else if (word_ready) begin
        end_step <= step_go & needs_end;
      end
    end

  end else begin : g_node_fetch

    // Gradients of plane leaves are fetched from the node stack ahead of their steps, lowest
    // slot first, in cycles that the issue stage leaves free. The request is registered from the
    // next state, so the grant that comes back depends on registers alone.
    logic [3:0] need_in;
    logic [3:0] need_next;
    logic [3:0] have_next;
    logic [3:0] fetch_wanted_next;
    logic [1:0] fetch_slot_next;
    logic [1:0] fetch_tag_next;
    logic       fetch_split_next;
    logic [3:0] slot_in_use;

    assign step_free = ~leaf_plane | have[quadrant];

    // The form stage reads a plane step's slot in the cycle in which the step advances, so a
    // slot is not fetched into while a plane step waits there to read it. That step can only be
    // the last tile's, since within a tile a slot is fetched once, before its step.
    always_comb begin
      for (int s = 0; s < 4; s++) begin
        slot_in_use[s] = d1_valid & ~word_ready & d1_leaf_plane & (d1_quadrant == 2'(s));
      end
    end

    always_comb begin
      need_next = handshake ? need_in : need;
      have_next = have;
      if (handshake) begin
        have_next = 4'd0;
      end else if (node_pack_grant) begin
        have_next[fetch_slot] = 1'b1;
      end
      fetch_wanted_next = need_next & ~have_next & ~slot_in_use;
      fetch_slot_next = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (fetch_wanted_next[s]) begin
          fetch_slot_next = 2'(s);
        end
      end
      fetch_tag_next = handshake ? result_tag : tile_tag;
      fetch_split_next = handshake ? (result_tile_form == 2'd2) : tile_split;
    end

    always_comb begin
      need_in = 4'd0;
      if (result_mode == 2'd0) begin
        if (result_tile_form == 2'd1) begin
          need_in = 4'b0001;
        end
        if (result_tile_form == 2'd2) begin
          for (int q = 0; q < 4; q++) begin
            need_in[q] = result_quadrant_form[2*q +: 2] == 2'd1;
          end
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        end_step <= 1'b0;
        need <= 4'd0;
        have <= 4'd0;
      end else if (handshake) begin
        end_step <= 1'b0;
        need <= need_in;
        have <= 4'd0;
      end else begin
        have <= have_next;
        if (step_go) begin
          end_step <= needs_end;
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        node_pack_read <= 1'b0;
        node_pack_address <= 7'd0;
        fetch_slot <= 2'd0;
      end else begin
        node_pack_read <= busy_next & (fetch_wanted_next != 4'd0);
        node_pack_address <= {fetch_tag_next, 5'(fetch_split_next ? int'(fetch_slot_next) + 1 : 0)};
        fetch_slot <= fetch_slot_next;
      end
    end

  end

  // STEP SEQUENCE
  assign busy_next = tile_start | (busy & ~finishing);

  if (LANES != 32) begin : g_entry
    assign entry_busy_next = busy_next;
  end

  if (LANES == 32) begin : g_step_state

    // A tile's last step leaves the step state as the next tile starts it, so only busy looks at
    // the take, which comes late in the cycle.
    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        busy <= 1'b0;
        first_step <= 1'b1;
        quadrant <= 2'd0;
        half <= 1'b0;
        word_index <= 3'd0;
        read_index <= 3'd0;
        offset <= 8'd0;
      end else begin
        busy <= busy_next;
        if (pre_read) begin
          read_index <= read_index + 3'd1;
        end
        if (step_go) begin
          first_step <= step_final;
          read_index <= 3'd0;
          offset <= step_last ? 8'd0 : fill[7:0];
          if (kind_raw) begin
            word_index <= step_final ? 3'd0 : word_index + 3'd1;
          end
          if (kind_quadrant | (kind_pair & half)) begin
            quadrant <= quadrant + 2'd1;
          end
          if (kind_pair) begin
            half <= ~half;
          end
        end
      end
    end

  end else begin : g_step_state_start

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        busy <= 1'b0;
        first_step <= 1'b0;
        quadrant <= 2'd0;
        half <= 1'b0;
        word_index <= 3'd0;
        read_index <= 3'd0;
        offset <= 8'd0;
      end else if (tile_start) begin
        busy <= 1'b1;
        first_step <= 1'b1;
        quadrant <= 2'd0;
        half <= 1'b0;
        word_index <= 3'd0;
        read_index <= 3'd0;
        offset <= 8'd0;
      end else begin
        busy <= busy_next;
        if (pre_read) begin
          read_index <= read_index + 3'd1;
        end
        if (step_go) begin
          first_step <= 1'b0;
          read_index <= 3'd0;
          offset <= step_last ? 8'd0 : fill[7:0];
          if (kind_raw) begin
            word_index <= word_index + 3'd1;
          end
          if (kind_quadrant | (kind_pair & half)) begin
            quadrant <= quadrant + 2'd1;
          end
          if (kind_pair) begin
            half <= ~half;
          end
        end
      end
    end

  end

  // BANK RELEASE
  logic last_bank_step;

  if (LANES == 32) begin : g_release

    // Every tile keeps its bank up to its last step, one-leaf tiles included, so that a release
    // never meets another in the same cycle.
    assign last_bank_step = step_go & step_final;

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        bank_release <= 1'b0;
        release_bank <= 2'd0;
      end else begin
        bank_release <= last_bank_step;
        if (last_bank_step) begin
          release_bank <= tile_bank;
        end
      end
    end

  end else begin : g_release_early

    // A one-leaf tile needs only its anchor from the bank, which is held from the handshake, so
    // its bank is released at once. Its node and leaf records stay safe, because the next tile of
    // the same tag is loaded only after the following tile's bank has been released.
    logic leaf_tile_taken;

    assign leaf_tile_taken = handshake & (result_mode == 2'd0) & (result_tile_form != 2'd2);
    assign last_bank_step = step_go & step_final & ~end_step & ~kind_tile;

    always_ff @(posedge clk) begin
      if (reset_logic) begin
        bank_release <= 1'b0;
        release_bank <= 2'd0;
      end else begin
        bank_release <= leaf_tile_taken | last_bank_step;
        if (leaf_tile_taken) begin
          release_bank <= result_bank;
        end else if (last_bank_step) begin
          release_bank <= tile_bank;
        end
      end
    end

  end

  // BUFFER RESERVATIONS
  // A tile is taken only when the output buffer has room for all its words and the metadata
  // FIFO for its beat, so no stage after the step issue has to wait for space. The room is
  // judged on the counts before this cycle's releases, which can only be lower, so that the
  // offered tile's size only selects among checks made from registers.
  logic [6:0] data_reserved;
  logic [8:0] meta_reserved;
  logic [2:0] words_in;
  logic [7:0] room_for;        // bit w: room for a tile of w words

  assign words_in = (result_mode != 2'd0) ? 3'd6 : result_length[10:8] + {2'd0, |result_length[7:0]};

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      room_for[w] = data_reserved <= 7'(WORD_CAPACITY - w);
    end
  end

  assign ready_next = result_valid & ~handshake & ~entry_busy_next & room_for[words_in] & (meta_reserved < 9'(META_CAPACITY));

  always_ff @(posedge clk) begin
    if (reset_logic) begin
      data_reserved <= 7'd0;
      meta_reserved <= 9'd0;
      result_ready <= 1'b0;
    end else begin
      data_reserved <= data_reserved + (handshake ? {4'd0, words_in} : 7'd0) - {6'd0, word_released};
      meta_reserved <= meta_reserved + {8'd0, handshake} - {8'd0, meta_released};
      result_ready <= ready_next;
    end
  end

  // PIXEL SELECT
  // Every step but a raw word takes a 4x2 block of its quadrant, two rows of four pixels.
  logic [255:0] pixel_select;
  logic         block_half;

  assign block_half = kind_pair & half;

  always_comb begin
    pixel_select = 256'd0;
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < 6; w++) begin
        if (tile_raw & (tile_bank == 2'(b)) & (word_index == 3'(w))) begin
          pixel_select = pixel_select | bank_pixels[1536*b + 256*w +: 256];
        end
      end
      for (int q = 0; q < 4; q++) begin
        for (int h = 0; h < 2; h++) begin
          if (~tile_raw & (tile_bank == 2'(b)) & (quadrant == 2'(q)) & (block_half == 1'(h))) begin
            pixel_select[95:0] = pixel_select[95:0] | bank_pixels[24*(64*b + 8*(4*(q/2) + 2*h) + 4*(q%2)) +: 96];
            pixel_select[191:96] = pixel_select[191:96] | bank_pixels[24*(64*b + 8*(4*(q/2) + 2*h + 1) + 4*(q%2)) +: 96];
          end
        end
      end
    end
  end

  // FORM STAGE REGISTERS
  always_ff @(posedge unit_clk) begin
    if (reset_logic) begin
      d1_valid <= 1'b0;
      d1_read_arrive <= 1'b0;
    end else if (word_ready) begin
      d1_valid <= step_go;
      d1_read_arrive <= leaf_read;
    end
  end

  // At 32 lanes a one-leaf tile keeps its bank, whose first block starts with the anchor.
  if (LANES == 32) begin : g_step_pixels
    assign step_pixels = pixel_select;
  end else begin : g_step_anchor
    assign step_pixels = kind_tile ? {232'd0, tile_anchor} : pixel_select;
  end

  always_ff @(posedge pixel_clk) begin
    d1_pixels <= step_pixels;
    d1_kind_tile <= kind_tile;
    d1_kind_quadrant <= kind_quadrant;
    d1_kind_pair <= kind_pair;
    d1_kind_raw <= kind_raw;
    d1_quadrant <= quadrant;
    d1_half <= half;
    d1_leaf_plane <= leaf_plane;
    d1_first_form <= first_form;
    d1_second_form <= second_form;
    d1_first_shift <= first_shift;
    d1_second_shift <= second_shift;
    d1_read_position <= read_position;
    d1_offset <= offset;
    d1_emit <= step_emit;
    d1_last <= step_last;
    d1_first <= first_step;
    d1_length <= tile_length;
    d1_mode <= tile_mode;
  end

  // GRADIENT SLOTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] gradient_slot [4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [47:0] value;

    always_ff @(posedge slot_clk[s]) begin
      value <= node_read_data[47:0];
    end

    assign gradient_slot[s] = value;
  end

  // RESIDUAL VIEW
  // Records of a multi-record leaf collect here in z order, and the record arriving this cycle
  // is merged in on its way, so the step can be formed with its last read.
  logic [127:0] residuals;
  logic [127:0] residual_view;

  always_comb begin
    residual_view = residuals;
    for (int k = 0; k < GROUPS; k++) begin
      if (d1_read_arrive & (d1_read_position == 3'(k))) begin
        residual_view[RECORD_BITS*k +: RECORD_BITS] = leaf_read_data[RECORD_BITS-1:0];
      end
    end
  end

  always_ff @(posedge residual_clk) begin
    residuals <= residual_view;
  end

  // LEAF BODY
  logic [127:0] tile_raster;
  logic [31:0]  quadrant_raster;
  logic [47:0]  gradient;
  logic [201:0] leaf_body;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        tile_raster[2*(8*j + i) +: 2] = residual_view[2*tile_z(i, j) +: 2];
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        quadrant_raster[2*(4*j + i) +: 2] = residual_view[32*int'(d1_quadrant) + 2*quadrant_z(i, j) +: 2];
      end
    end
  end

  if (LANES == 32) begin : g_gradient_read
    assign gradient = node_read_data[47:0];
  end else begin : g_gradient_slot
    assign gradient = gradient_slot[d1_quadrant];
  end

  always_comb begin
    leaf_body = 202'd0;
    leaf_body[1] = d1_leaf_plane;
    leaf_body[25:2] = d1_pixels[23:0];
    if (d1_leaf_plane) begin
      leaf_body[49:26] = gradient[23:0];
      leaf_body[73:50] = gradient[47:24];
      leaf_body[201:74] = d1_kind_tile ? tile_raster : {96'd0, quadrant_raster};
    end
  end

  // 2X2 NODE BODIES
  // Pixels a, b, c, d are (0,0), (1,0), (0,1), (1,1) of the node, and a plane's gradients are
  // the differences times 256, which the plane check has already found to fit.
  logic [96:0] pair_body [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] c;
      logic [23:0] d;
      logic [15:0] difference_x;
      logic [15:0] difference_y;
      logic [1:0]  form;
      logic [7:0]  residual;
      a = d1_pixels[48*k +: 24];
      b = d1_pixels[48*k + 24 +: 24];
      c = d1_pixels[96 + 48*k +: 24];
      d = d1_pixels[96 + 48*k + 24 +: 24];
      difference_x = b[15:0] - a[15:0];
      difference_y = c[15:0] - a[15:0];
      form = (k == 0) ? d1_first_form : d1_second_form;
      residual = residual_view[32*int'(d1_quadrant) + 16*int'(d1_half) + 8*k +: 8];
      pair_body[k] = 97'd0;
      case (form)
        2'd1: pair_body[k][81:0] = {residual, difference_y, 8'd0, difference_x, 8'd0, a, 1'b1, 1'b0};
        2'd2: pair_body[k] = {d, c, b, a, 1'b1};
        default: pair_body[k][25:0] = {a, 1'b0, 1'b0};
      endcase
    end
  end

  // STEP ASSEMBLY
  logic [201:0] first_body;
  logic [255:0] step;

  assign first_body = d1_kind_pair ? {105'd0, pair_body[0]} : leaf_body;

  always_comb begin
    step = 256'd0;
    if (d1_kind_raw) begin
      step = d1_pixels;
    end
    if (d1_kind_tile | d1_kind_quadrant | d1_kind_pair) begin
      if (d1_first_shift[0]) begin
        step[201:0] = step[201:0] | first_body;
      end
      if (d1_first_shift[1]) begin
        step[201:0] = step[201:0] | {first_body[200:0], 1'b1};
      end
      if (d1_first_shift[2]) begin
        step[201:0] = step[201:0] | {first_body[199:0], 2'b11};
      end
    end
    if (d1_kind_pair) begin
      for (int s = 0; s < 9; s++) begin
        if (d1_second_shift[s]) begin
          step[201:0] = step[201:0] | (202'(pair_body[1]) << ((s % 3) + ((s / 3) == 0 ? 26 : ((s / 3) == 1 ? 82 : 97))));
        end
      end
    end
  end

  // SHIFT STAGE REGISTERS
  logic         s2_valid;
  logic [255:0] s2_step;
  logic [7:0]   s2_offset;
  logic         s2_emit;
  logic         s2_last;
  logic         s2_first;
  logic [10:0]  s2_length;
  logic [1:0]   s2_mode;

  always_ff @(posedge unit_clk) begin
    if (reset_logic) begin
      s2_valid <= 1'b0;
    end else if (word_ready) begin
      s2_valid <= d1_valid;
    end
  end

  always_ff @(posedge step_clk) begin
    s2_step <= step;
    s2_offset <= d1_offset;
    s2_emit <= d1_emit;
    s2_last <= d1_last;
    s2_first <= d1_first;
    s2_length <= d1_length;
    s2_mode <= d1_mode;
  end

  // FUNNEL SHIFT
  // Only compressed steps are shifted. A raw word always starts a word, so its bits above the
  // longest compressed step join the low word unshifted.
  logic [456:0] shifted;

  assign shifted = {255'd0, s2_step[201:0]} << s2_offset;

  // MERGE STAGE REGISTERS
  logic         s3_valid;
  logic [255:0] low_word;
  logic [200:0] high_word;
  logic         s3_emit;
  logic         s3_last;
  logic         s3_first;
  logic [10:0]  s3_length;
  logic [1:0]   s3_mode;

  always_ff @(posedge unit_clk) begin
    if (reset_logic) begin
      s3_valid <= 1'b0;
    end else if (word_ready) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge low_clk) begin
    low_word <= shifted[255:0] | {s2_step[255:202], 202'd0};
    s3_emit <= s2_emit;
    s3_last <= s2_last;
    s3_first <= s2_first;
    s3_length <= s2_length;
    s3_mode <= s2_mode;
  end

  always_ff @(posedge high_clk) begin
    high_word <= shifted[456:256];
  end

  // MERGE
  // The accumulator is ignored at the first step of a tile, so it needs no reset or clear.
  logic [255:0] accumulator;
  logic [255:0] merged;

  assign merged = (s3_first ? 256'd0 : accumulator) | low_word;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= s3_emit ? {55'd0, high_word} : merged;
  end

  logic unit_wake;

  if (LANES == 32) begin : g_tail

    // TAIL WORD
    // A last step that crosses a word leaves the tile's last bits in the accumulator. They are
    // written in the next cycle, in which the next tile's first step merges without a word.
    logic        s3_tail;
    logic        tail_valid;
    logic        tail_valid_next;
    logic [10:0] tail_length;
    logic [1:0]  tail_mode;

    assign s3_tail = s3_last & s3_emit & (s3_length[7:0] != 8'd0);
    assign tail_valid_next = word_ready ? (s3_valid & s3_tail) : tail_valid;

    always_ff @(posedge unit_clk) begin
      if (reset_logic) begin
        tail_valid <= 1'b0;
      end else begin
        tail_valid <= tail_valid_next;
      end
    end

    always_ff @(posedge accumulator_clk) begin
      if (s3_tail) begin
        tail_length <= s3_length;
        tail_mode <= s3_mode;
      end
    end

    assign word_valid = tail_valid | (s3_valid & (s3_emit | s3_last));
    assign word_data = tail_valid ? accumulator : merged;
    assign word_last = tail_valid | (s3_last & ~s3_tail);
    assign meta_write = word_ready & (tail_valid | (s3_valid & s3_last & ~s3_tail));
    assign meta_length = tail_valid ? tail_length : s3_length;
    assign meta_mode = tail_valid ? tail_mode : s3_mode;
    assign pipe_active = s2_valid | s3_valid | tail_valid;
    assign unit_wake = entry_busy_next | tail_valid_next;

  end else begin : g_last

    assign word_valid = s3_valid & (s3_emit | s3_last);
    assign word_data = merged;
    assign word_last = s3_last;
    assign meta_write = s3_valid & s3_last & word_ready;
    assign meta_length = s3_length;
    assign meta_mode = s3_mode;
    assign pipe_active = s2_valid | s3_valid;
    assign unit_wake = node_pack_grant;

  end

  // GATE ENABLES
  // Each enable register holds the next cycle's load condition and is forced on in reset.
  logic d1_valid_next;
  logic d1_read_arrive_next;
  logic s2_valid_next;
  logic s2_emit_next;
  logic s3_valid_next;

  assign d1_valid_next = word_ready ? step_go : d1_valid;
  assign d1_read_arrive_next = word_ready ? leaf_read : d1_read_arrive;
  assign s2_valid_next = word_ready ? d1_valid : s2_valid;
  assign s2_emit_next = word_ready ? d1_emit : s2_emit;
  assign s3_valid_next = word_ready ? s2_valid : s3_valid;

  always_ff @(posedge clk) begin
    unit_enable <= reset_logic | ready_next | busy_next | d1_valid_next | d1_read_arrive_next | s2_valid_next | s3_valid_next | unit_wake;
    tile_enable <= reset_logic | ready_next;
    pixel_enable <= reset_logic | (word_ready_next & busy_next);
    residual_enable <= reset_logic | (word_ready_next & d1_read_arrive_next);
    step_enable <= reset_logic | (word_ready_next & d1_valid_next);
    low_enable <= reset_logic | (word_ready_next & s2_valid_next);
    high_enable <= reset_logic | (word_ready_next & s2_valid_next & s2_emit_next);
    accumulator_enable <= reset_logic | (word_ready_next & s3_valid_next);
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s] <= reset_logic | (node_pack_grant & (fetch_slot == 2'(s)));
    end
  end

  // STATUS
  assign packer_idle = ~busy & (data_reserved == 7'd0) & (meta_reserved == 9'd0);

endmodule
