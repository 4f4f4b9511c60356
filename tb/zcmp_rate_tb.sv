`timescale 1ns/1ps
module zcmp_rate_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_TILES_IN   = 12'h010;
  localparam logic [11:0] ADDR_TILES_OUT  = 12'h014;
  localparam logic [11:0] ADDR_RAW_TILES  = 12'h018;
  localparam logic [11:0] ADDR_DROPPED    = 12'h01C;
  localparam logic [11:0] ADDR_DATA_WORDS = 12'h020;

  // VECTOR SETS
  localparam int SET_SPLIT  = 0;
  localparam int SET_421    = 1;
  localparam int SET_WORST  = 2;
  localparam int SET_RANDOM = 3;
  localparam int SET_RAW    = 4;
  localparam int SET_RANGES = 5;
  localparam int SET_PLANE  = 6;
  localparam int SET_COUNT  = 7;

  localparam int ERROR_LIMIT   = 20;
  localparam int MIN_INTERVALS = 32;          // steady-state intervals a figure needs
  localparam int HELD_WORDS    = 32;          // words left in the block by the stall of raw_after_stall
  localparam int LONG_STALL    = 32;          // input stall that counts as a full block
  localparam int RAW_WINDOW    = 48;          // steady-state intervals of raw_after_stall
  localparam int PLANE_PASSES  = 10;          // passes of rate_plane_q3 in plane_q3_slow_data
  localparam int LONG_BEATS    = 68;          // beats of the long tile of status_discard

  // CLOCKS
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   s_axil_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  longint core_edge = 0;
  event   core_drive;                         // a quarter period after a clk edge
  event   core_quiet;                         // three eighths after, where the program acts
  event   core_sample;                        // a quarter period before a clk edge
  event   axil_drive;
  event   axil_sample;

  // Both clocks change in one step so that their common rising edge is one event.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      core_edge = core_edge + 1;
      s_axil_aclk = core_edge[0];
      #(period_ns / 4.0);
      -> core_drive;
      if (s_axil_aclk) -> axil_drive;
      #(period_ns / 8.0);
      -> core_quiet;
      #(period_ns / 8.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      -> core_sample;
      if (!s_axil_aclk) -> axil_sample;
      #(period_ns / 4.0);
    end
  end

  // DUT
  logic         s_axis_tile_tvalid = 1'b0;
  logic         s_axis_tile_tready;
  logic [191:0] s_axis_tile_tdata = '0;
  logic         s_axis_tile_tlast = 1'b0;
  logic         m_axis_data_tvalid;
  logic         m_axis_data_tready = 1'b0;
  logic [255:0] m_axis_data_tdata;
  logic         m_axis_data_tlast;
  logic         m_axis_meta_tvalid;
  logic         m_axis_meta_tready = 1'b0;
  logic [31:0]  m_axis_meta_tdata;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  zcmp dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_tile_tvalid (s_axis_tile_tvalid),
    .s_axis_tile_tready (s_axis_tile_tready),
    .s_axis_tile_tdata  (s_axis_tile_tdata),
    .s_axis_tile_tlast  (s_axis_tile_tlast),
    .m_axis_data_tvalid (m_axis_data_tvalid),
    .m_axis_data_tready (m_axis_data_tready),
    .m_axis_data_tdata  (m_axis_data_tdata),
    .m_axis_data_tlast  (m_axis_data_tlast),
    .m_axis_meta_tvalid (m_axis_meta_tvalid),
    .m_axis_meta_tready (m_axis_meta_tready),
    .m_axis_meta_tdata  (m_axis_meta_tdata),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s edge %0d: %s", test_name, core_edge, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // TILES
  typedef struct packed {
    logic [1535:0] rows;                      // row y at [192y+191:192y]
    logic [1535:0] words;                     // word k at [256k+255:256k]
    logic [15:0]   meta;                      // metadata without the sequence number
    logic [7:0]    set_id;
    logic [15:0]   index;
  } tile_t;

  string cases_dir = "tests/cases";
  string set_names [SET_COUNT] = '{"rate_split", "rate_421", "rate_worst", "rate_random", "rate_raw", "rate_ranges",
                                      "rate_plane_q3"};
  tile_t vectors [$];
  int    set_first [SET_COUNT] = '{default: 0};
  int    set_count [SET_COUNT] = '{default: 0};

  function automatic string tile_name(input tile_t tile);
    return $sformatf("%s tile %0d", set_names[tile.set_id], tile.index);
  endfunction

  // VECTOR FILES
  logic [255:0] file_values [$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Blank lines and // comments are skipped, every other line must hold exactly the digits given
  // (0 for 1 to 16 digits).
  task automatic read_hex_file(input string path, input int digits);
    int    fd;
    int    number = 0;
    string line;
    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      int           first = 0;
      int           last = line.len() - 1;
      bit           bad;
      logic [255:0] value = '0;
      number++;
      while (first <= last && (line[first] == " " || line[first] == "\t")) first++;
      while (last >= first && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t")) last--;
      if (last < first) continue;
      if (last > first && line[first] == "/" && line[first + 1] == "/") continue;
      bad = digits == 0 ? (last - first + 1 > 16) : (last - first + 1 != digits);
      for (int i = first; i <= last; i++) begin
        int nibble = hex_digit(line[i]);
        if (nibble < 0) bad = 1'b1;
        value = {value[251:0], 4'(nibble)};
      end
      if (bad) begin
        fail($sformatf("%s line %0d cannot be read", path, number));
        break;
      end
      file_values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_set(input int set);
    string        base = {cases_dir, "/", set_names[set]};
    int           tiles;
    int           word_total;
    int           word = 0;
    int           errors_before = errors;
    logic [191:0] rows [$];
    logic [255:0] words [$];
    logic [3:0]   lasts [$];
    logic [31:0]  metas [$];

    read_hex_file({base, ".size.memh"}, 0);
    if (file_values.size() != 2) begin
      fail($sformatf("%s.size.memh holds %0d values, not 2", base, file_values.size()));
      return;
    end
    tiles = int'(file_values[0]);
    word_total = int'(file_values[1]);
    read_hex_file({base, ".tiles.memh"}, 48);
    foreach (file_values[i]) rows.push_back(file_values[i][191:0]);
    read_hex_file({base, ".words.memh"}, 64);
    foreach (file_values[i]) words.push_back(file_values[i]);
    read_hex_file({base, ".last.memh"}, 1);
    foreach (file_values[i]) lasts.push_back(file_values[i][3:0]);
    read_hex_file({base, ".meta.memh"}, 8);
    foreach (file_values[i]) metas.push_back(file_values[i][31:0]);
    if (errors != errors_before) return;
    if (tiles == 0 || rows.size() != 8 * tiles || metas.size() != tiles || words.size() != word_total ||
        lasts.size() != word_total) begin
      fail($sformatf("%s: %0d rows, %0d metadata, %0d words and %0d tlast values for %0d tiles and %0d words",
                     base, rows.size(), metas.size(), words.size(), lasts.size(), tiles, word_total));
      return;
    end

    set_first[set] = vectors.size();
    set_count[set] = tiles;
    for (int t = 0; t < tiles; t++) begin
      tile_t       tile = '0;
      logic [31:0] meta = metas[t];
      int          length = meta[10:0];
      int          mode = meta[12:11];
      int          count = meta[15:13];
      bit          wrong;

      // Stream format rules, and only rate_raw is forced
      wrong = meta[31:24] != 0 || meta[23:16] != 8'(t) || mode == 3 || count < 1 || count > 6;
      wrong |= count != (length + 255) / 256;
      wrong |= mode == 0 ? length > 1024 : length != 1536;
      wrong |= (set == SET_RAW) != (mode == 2);
      if (wrong || word + count > word_total) begin
        fail($sformatf("%s tile %0d: metadata %08h breaks the stream format", base, t, meta));
        return;
      end
      for (int y = 0; y < 8; y++) tile.rows[192 * y +: 192] = rows[8 * t + y];
      for (int k = 0; k < count; k++) begin
        if (lasts[word + k] != 4'(k == count - 1)) begin
          fail($sformatf("%s tile %0d: tlast file does not end the tile at word %0d", base, t, count - 1));
          return;
        end
        tile.words[256 * k +: 256] = words[word + k];
      end
      if (mode != 0 && tile.words != tile.rows) begin
        fail($sformatf("%s tile %0d: raw words are not the rows", base, t));
        return;
      end
      word += count;
      tile.meta = meta[15:0];
      tile.set_id = 8'(set);
      tile.index = 16'(t);
      vectors.push_back(tile);
    end
    if (word != word_total) fail($sformatf("%s: metadata counts %0d words, the words file %0d", base, word, word_total));
    $display("bench: loaded %s, %0d tiles, %0d words", base, tiles, word_total);
  endtask

  // EXPECTED COUNTERS
  longint tiles_in = 0;
  longint tiles_out = 0;
  longint raw_tiles = 0;
  longint data_words = 0;
  longint dropped_tiles = 0;
  longint meta_words = 0;                     // words announced by metadata beats taken

  // TILE SOURCE
  tile_t  source_queue [$];
  tile_t  source_tile;
  bit     source_active = 1'b0;
  bit     source_taken = 1'b0;
  int     source_beat = 0;
  int     valid_gap_percent = 0;
  tile_t  data_expect [$];
  tile_t  meta_expect [$];
  longint in_first_edges [$];                 // edge of each tile's first beat
  longint in_last_edge = 0;                   // edge of the latest last beat
  longint input_stall_cycles = 0;
  int     stall_run = 0;
  int     long_stalls = 0;

  bit     source_paused = 1'b0;              // the port is driven by send_beats

  // Every process draws from its own generator, so +seed seeds the source and each sink here.
  initial begin : tile_source
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed + 3));
    forever begin
      @(core_drive);
      if (source_paused) continue;
      if (source_taken) begin
        s_axis_tile_tvalid = 1'b0;
        source_taken = 1'b0;
      end
      if (!source_active && source_queue.size() > 0) begin
        source_tile = source_queue.pop_front();
        source_active = 1'b1;
        source_beat = 0;
      end
      if (source_active && !s_axis_tile_tvalid && (valid_gap_percent == 0 || $urandom_range(99) >= valid_gap_percent)) begin
        s_axis_tile_tvalid = 1'b1;
        s_axis_tile_tdata = source_tile.rows[192 * source_beat +: 192];
        s_axis_tile_tlast = source_beat == 7;
      end
      @(core_sample);
      if (s_axis_tile_tvalid && s_axis_tile_tready !== 1'b1) begin
        input_stall_cycles++;
        stall_run++;
        if (stall_run == LONG_STALL) long_stalls++;
      end else begin
        stall_run = 0;
      end
      if (s_axis_tile_tvalid && s_axis_tile_tready === 1'b1) begin
        source_taken = 1'b1;
        if (source_beat == 0) in_first_edges.push_back(core_edge + 1);
        source_beat++;
        if (source_beat == 8) begin
          in_last_edge = core_edge + 1;
          tiles_in++;
          data_expect.push_back(source_tile);
          meta_expect.push_back(source_tile);
          source_active = 1'b0;
        end
      end
    end
  end

  function automatic bit source_idle();
    return !source_active && source_queue.size() == 0;
  endfunction

  // Beats of one tile's rows in turn, straight at the port, with tlast on the last beat alone
  longint beat_edges [$];

  task automatic send_beats(input tile_t tile, input int beats);
    while (!source_idle() || s_axis_tile_tvalid) @(core_quiet);
    source_paused = 1'b1;
    beat_edges.delete();
    for (int beat = 0; beat < beats; beat++) begin
      @(core_drive);
      s_axis_tile_tvalid = 1'b1;
      s_axis_tile_tdata = tile.rows[192 * (beat % 8) +: 192];
      s_axis_tile_tlast = beat == beats - 1;
      do @(core_sample); while (s_axis_tile_tready !== 1'b1);
      beat_edges.push_back(core_edge + 1);
    end
    @(core_drive);
    s_axis_tile_tvalid = 1'b0;
    s_axis_tile_tlast = 1'b0;
    source_paused = 1'b0;
  endtask

  // OUTPUT SINKS
  typedef struct {
    bit hold;
    int low_percent;
    int burst_max;
    int burst_left;
  } stall_t;

  stall_t data_stall = '{0, 0, 1, 0};
  stall_t meta_stall = '{0, 0, 1, 0};
  bit     sinks_on = 1'b0;

  function automatic logic sink_ready(inout stall_t stall);
    if (!sinks_on || stall.hold) return 1'b0;
    if (stall.burst_left > 0) begin
      stall.burst_left--;
      return 1'b0;
    end
    if (stall.low_percent > 0 && $urandom_range(99) < stall.low_percent) begin
      stall.burst_left = $urandom_range(stall.burst_max - 1);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // OUTPUT CHECKS
  int     data_word_index = 0;
  bit     data_tile_bad = 1'b0;
  longint out_data_edges [$];                 // tlast edge of each tile
  longint out_meta_edges [$];
  int     out_lengths [$];
  longint max_in_flight = 0;

  task automatic check_data_word(input logic [255:0] word, input logic last);
    tile_t tile;
    int    count;
    int    k = data_word_index;
    data_words++;
    if (data_expect.size() == 0) begin
      fail($sformatf("data word %h tlast %b with no tile expected", word, last));
      return;
    end
    tile = data_expect[0];
    count = tile.meta[15:13];
    if (!data_tile_bad && (k >= count || word !== tile.words[256 * k +: 256] || last !== (k == count - 1))) begin
      data_tile_bad = 1'b1;
      if (k < count) begin
        fail($sformatf("data tile %0d (%s) word %0d: expected %h tlast %b, got %h tlast %b", out_data_edges.size(),
                       tile_name(tile), k, tile.words[256 * k +: 256], k == count - 1, word, last));
      end else begin
        fail($sformatf("data tile %0d (%s): word %0d beyond the %0d expected", out_data_edges.size(), tile_name(tile), k, count));
      end
    end
    // A tile ends at tlast, or at six words when tlast never comes
    if (last === 1'b1 || k == 5) begin
      void'(data_expect.pop_front());
      out_data_edges.push_back(core_edge + 1);
      data_word_index = 0;
      data_tile_bad = 1'b0;
    end else begin
      data_word_index++;
    end
  endtask

  task automatic check_meta_beat(input logic [31:0] beat);
    tile_t       tile;
    logic [31:0] expected;
    tiles_out++;
    if (beat[12:11] != 2'd0) raw_tiles++;
    meta_words += beat[15:13];
    if (meta_expect.size() == 0) begin
      fail($sformatf("metadata %08h with no tile expected", beat));
      return;
    end
    tile = meta_expect.pop_front();
    expected = {8'd0, 8'(out_meta_edges.size()), tile.meta};
    if (beat !== expected) begin
      fail($sformatf("metadata tile %0d (%s): expected %08h, got %08h", out_meta_edges.size(), tile_name(tile), expected, beat));
    end
    out_meta_edges.push_back(core_edge + 1);
    out_lengths.push_back(tile.meta[10:0]);
  endtask

  initial begin : data_sink
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed + 1));
    forever begin
      @(core_drive);
      m_axis_data_tready = sink_ready(data_stall);
      @(core_sample);
      if (sinks_on && m_axis_data_tready && m_axis_data_tvalid === 1'b1) check_data_word(m_axis_data_tdata, m_axis_data_tlast);
    end
  end

  initial begin : meta_sink
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed + 2));
    forever begin
      @(core_drive);
      m_axis_meta_tready = sink_ready(meta_stall);
      @(core_sample);
      if (sinks_on && m_axis_meta_tready && m_axis_meta_tvalid === 1'b1) check_meta_beat(m_axis_meta_tdata);
    end
  end

  // STREAM MONITOR
  bit           checks_on = 1'b0;
  logic         previous_data_valid = 1'b0;
  logic         previous_data_ready = 1'b0;
  logic [256:0] previous_data = '0;
  logic         previous_meta_valid = 1'b0;
  logic         previous_meta_ready = 1'b0;
  logic [31:0]  previous_meta = '0;

  initial begin : stream_monitor
    forever begin
      @(core_sample);
      if (checks_on) begin
        longint done_tiles = out_data_edges.size() < out_meta_edges.size() ? out_data_edges.size() : out_meta_edges.size();
        if ($isunknown({s_axis_tile_tready, m_axis_data_tvalid, m_axis_meta_tvalid})) fail("unknown ready or valid on a stream");
        if (m_axis_data_tvalid === 1'b1 && $isunknown({m_axis_data_tdata, m_axis_data_tlast})) fail("unknown bits in a valid data word");
        if (m_axis_meta_tvalid === 1'b1 && $isunknown(m_axis_meta_tdata)) fail("unknown bits in a valid metadata beat");
        if (previous_data_valid && !previous_data_ready &&
            (m_axis_data_tvalid !== 1'b1 || {m_axis_data_tlast, m_axis_data_tdata} !== previous_data)) begin
          fail("m_axis_data changed or dropped tvalid before tready");
        end
        if (previous_meta_valid && !previous_meta_ready && (m_axis_meta_tvalid !== 1'b1 || m_axis_meta_tdata !== previous_meta)) begin
          fail("m_axis_meta changed or dropped tvalid before tready");
        end
        if (tiles_in - done_tiles > max_in_flight) max_in_flight = tiles_in - done_tiles;
      end
      previous_data_valid = m_axis_data_tvalid === 1'b1;
      previous_data_ready = m_axis_data_tready;
      previous_data = {m_axis_data_tlast, m_axis_data_tdata};
      previous_meta_valid = m_axis_meta_tvalid === 1'b1;
      previous_meta_ready = m_axis_meta_tready;
      previous_meta = m_axis_meta_tdata;
    end
  end

  // AXI4-LITE MASTER
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(axil_drive);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(axil_sample);
      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
      if (s_axil_bvalid === 1'b1) begin
        @(axil_drive);
        s_axil_bready = 1'b0;
        if (!(address_done && data_done)) fail($sformatf("B response before the write of %03h was taken", address));
        if (s_axil_bresp !== 2'b00) fail($sformatf("write of %03h: bresp %b", address, s_axil_bresp));
        return;
      end
      @(axil_drive);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    fail($sformatf("write of %08h to %03h got no response", data, address));
  endtask

  longint read_edge = 0;                     // edge of the latest AR handshake

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit address_done = 1'b0;
    data = 'x;
    @(axil_drive);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(axil_sample);
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        read_edge = core_edge + 1;
      end
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        @(axil_drive);
        s_axil_rready = 1'b0;
        if (!address_done) fail($sformatf("R response before the read of %03h was taken", address));
        if (s_axil_rresp !== 2'b00) fail($sformatf("read of %03h: rresp %b", address, s_axil_rresp));
        return;
      end
      @(axil_drive);
      s_axil_arvalid = !address_done;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    fail($sformatf("read of %03h got no response", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, value, expected));
  endtask

  // arvalid rises one s_axil_aclk cycle ahead of the target edge, so with no read outstanding
  // arready is high and the AR handshake lands on that edge.
  task automatic read_register_at(input logic [11:0] address, input longint target, output logic [31:0] data);
    data = 'x;
    if (target % 2 != 1) begin
      fail($sformatf("read of %03h planned at edge %0d, which is no s_axil_aclk edge", address, target));
      return;
    end
    while (core_edge < target - 3) @(core_quiet);
    if (core_edge != target - 3) begin
      fail($sformatf("read of %03h planned at edge %0d, too late at edge %0d", address, target, core_edge));
      return;
    end
    read_register(address, data);
    if (read_edge != target) fail($sformatf("read of %03h: AR handshake at edge %0d, planned at %0d", address, read_edge, target));
  endtask

  task automatic expect_status_at(input longint target, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register_at(ADDR_STATUS, target, value);
    if (value !== expected) fail($sformatf("%s: STATUS read %08h with its AR handshake at edge %0d, expected %08h", what, value, target, expected));
  endtask

  task automatic check_counters(input string label);
    expect_register(ADDR_TILES_IN, 32'(tiles_in), {label, ", TILES_IN"});
    expect_register(ADDR_TILES_OUT, 32'(tiles_out), {label, ", TILES_OUT"});
    expect_register(ADDR_RAW_TILES, 32'(raw_tiles), {label, ", RAW_TILES"});
    expect_register(ADDR_DROPPED, 32'(dropped_tiles), {label, ", DROPPED_TILES"});
    expect_register(ADDR_DATA_WORDS, 32'(data_words), {label, ", DATA_WORDS"});
  endtask

  // TRAFFIC
  task automatic queue_set(input int set, input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      for (int i = 0; i < set_count[set]; i++) source_queue.push_back(vectors[set_first[set] + i]);
    end
  endtask

  task automatic quiet_sinks();
    data_stall = '{0, 0, 1, 0};
    meta_stall = '{0, 0, 1, 0};
    valid_gap_percent = 0;
  endtask

  task automatic clear_records();
    in_first_edges.delete();
    out_data_edges.delete();
    out_meta_edges.delete();
    out_lengths.delete();
  endtask

  task automatic wait_drained(input string label, input int limit);
    int waited = 0;
    while (!(source_idle() && data_expect.size() == 0 && meta_expect.size() == 0)) begin
      @(core_quiet);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d tiles to send, %0d data and %0d metadata tiles outstanding",
                       label, limit, source_queue.size() + source_active, data_expect.size(), meta_expect.size()));
        return;
      end
    end
    // Room for a stray word or beat
    repeat (64) @(core_quiet);
  endtask

  // FIGURES
  // A tile is out when both its last data word and its metadata beat have been taken.
  function automatic longint out_edge(input int tile);
    return out_data_edges[tile] > out_meta_edges[tile] ? out_data_edges[tile] : out_meta_edges[tile];
  endfunction

  // Mean interval from tile first to tile last of the output
  function automatic real out_interval(input int first, input int last);
    if (first < 0 || last - first < MIN_INTERVALS || last >= out_data_edges.size() || last >= out_meta_edges.size()) return -1.0;
    return real'(out_edge(last) - out_edge(first)) / real'(last - first);
  endfunction

  // Two tiles at each end are left out as the pipeline fills and drains, and the window holds
  // whole periods of the set's pattern of tile forms, so that an alternating stream is not biased.
  function automatic real steady_interval(input int period);
    int n = out_meta_edges.size();
    return out_interval(2, 2 + (n - 5) / period * period);
  endfunction

  task automatic report_intervals(input string label, input int first, input int last);
    int    histogram [int];
    string text = "";
    for (int i = first + 1; i <= last && i < out_meta_edges.size() && i < out_data_edges.size(); i++) begin
      histogram[int'(out_edge(i) - out_edge(i - 1))]++;
    end
    foreach (histogram[gap]) text = {text, $sformatf(" %0d x %0d", histogram[gap], gap)};
    $display("bench: %s, output intervals%s", label, text);
  endtask

  task automatic judge(input string figure, input real value, input int goal);
    $display("FIGURE %s %0.2f", figure, value);
    if (value < 0.0) fail($sformatf("%s: fewer than %0d steady-state intervals measured", figure, MIN_INTERVALS));
    else if (value > real'(goal)) fail($sformatf("%s %0.2f over the goal of %0d cycles", figure, value, goal));
  endtask

  // RUNS
  int lanes = 0;
  int goal = 0;

  task automatic run_split_533();
    int    histogram [2][int];
    string text [2] = '{"", ""};
    int    n;
    queue_set(SET_SPLIT, 1);
    wait_drained("split_533", 20000);
    n = out_meta_edges.size();
    report_intervals("rate_split", 2, n - 3);
    for (int i = 3; i <= n - 3; i++) histogram[out_lengths[i] == 533][int'(out_edge(i) - out_edge(i - 1))]++;
    for (int kind = 0; kind < 2; kind++) foreach (histogram[kind][gap]) text[kind] = {text[kind], $sformatf(" %0d x %0d", histogram[kind][gap], gap)};
    $display("bench: intervals ending at a 533-bit tile%s, at another tile%s", text[1], text[0]);
    judge("split_533_tile_cycles", steady_interval(2), goal);
  endtask

  task automatic run_stream_421();
    queue_set(SET_421, 1);
    wait_drained("stream_421", 20000);
    report_intervals("rate_421", 2, out_meta_edges.size() - 3);
    judge("stream_421_tile_cycles", steady_interval(1), goal);
  endtask

  // At 9 cycles a tile or more, staging fills within the first 200 of the 288 tiles, and the
  // input handshakes then pace at the block's own interval. A smaller excess shows only at the
  // output.
  task automatic run_worst_back_to_back();
    int    passes = 6;
    int    n;
    string text;
    real   input_cycles;
    queue_set(SET_WORST, passes);
    wait_drained("worst_back_to_back", 40000);
    n = in_first_edges.size();
    for (int first = 1; first < n; first += 24) begin
      text = "";
      for (int i = first; i < first + 24 && i < n; i++) text = {text, $sformatf(" %0d", in_first_edges[i] - in_first_edges[i - 1])};
      $display("bench: input cycles of tiles %0d to %0d:%s", first, first + 23 < n - 1 ? first + 23 : n - 1, text);
    end
    $display("bench: %0d cycles with a beat waiting for s_axis_tile_tready", input_stall_cycles);
    report_intervals("rate_worst", 2, out_meta_edges.size() - 3);
    input_cycles = n > MIN_INTERVALS ? real'(in_first_edges[n - 1] - in_first_edges[n - 1 - MIN_INTERVALS]) / real'(MIN_INTERVALS) : -1.0;
    judge("worst_back_to_back_input_cycles", input_cycles, goal);
    judge("worst_back_to_back_tile_cycles", steady_interval(4), goal);
  endtask

  // Tags go out in tile order, so every tag is used once every eight tiles. A long input stall
  // with a beat waiting means staging is full, which only happens once every bank is held.
  task automatic run_tags_backpressure();
    int per_tag [8] = '{default: 0};
    int fewest;
    int most;
    valid_gap_percent = 5;
    data_stall = '{0, 40, 24, 0};
    meta_stall = '{0, 40, 24, 0};
    queue_set(SET_RANDOM, 1);
    wait_drained("random stalls on both outputs", 200000);
    data_stall = '{0, 6, 600, 0};
    meta_stall = '{0, 30, 40, 0};
    queue_set(SET_RANDOM, 1);
    wait_drained("long data stalls", 200000);
    data_stall = '{0, 20, 8, 0};
    meta_stall = '{0, 5, 400, 0};
    queue_set(SET_RANDOM, 1);
    wait_drained("long metadata stalls", 200000);
    quiet_sinks();
    for (int i = 0; i < out_meta_edges.size(); i++) per_tag[i % 8]++;
    fewest = per_tag.min()[0];
    most = per_tag.max()[0];
    $display("bench: %0d tiles out, %0d to %0d a tag, at most %0d tiles inside the block, %0d input stalls of %0d cycles or more",
             out_meta_edges.size(), fewest, most, max_in_flight, long_stalls, LONG_STALL);
    if (out_meta_edges.size() != 3 * set_count[SET_RANDOM]) fail("tiles lost");
    if (long_stalls < 8) fail($sformatf("only %0d long input stalls, the stalls did not fill the block repeatedly", long_stalls));
  endtask

  task automatic run_raw_after_stall();
    int     waited = 0;
    longint release_edge;
    int     first;
    int     last;
    int     n;
    write_register(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL with force_raw");
    data_stall.hold = 1'b1;
    queue_set(SET_RAW, 1);
    while (meta_words - data_words < HELD_WORDS && waited < 10000) begin
      @(core_quiet);
      waited++;
    end
    if (meta_words - data_words < HELD_WORDS) fail($sformatf("only %0d words held after %0d cycles", meta_words - data_words, waited));
    release_edge = core_edge;
    $display("bench: m_axis_data_tready released at edge %0d with %0d words held, %0d tiles in",
             release_edge, meta_words - data_words, tiles_in);
    data_stall.hold = 1'b0;
    wait_drained("raw_after_stall", 40000);

    // The window is the last 48 tiles (a whole number of the set's six forms) out before the
    // input ends, all offered after the release. Words still held when the input ends leave at
    // the full read rate, so the tail after it is left out.
    first = 0;
    while (first < in_first_edges.size() && in_first_edges[first] <= release_edge) first++;
    n = out_meta_edges.size();
    last = n - 1;
    while (last > 0 && out_edge(last) > in_last_edge) last--;
    $display("bench: %0d raw tiles offered after the release, %0d out after the last input beat", n - first, n - 1 - last);
    report_intervals("rate_raw after the release", first, n - 1);
    if (last - RAW_WINDOW < first + 2) begin
      fail($sformatf("tiles %0d to %0d after the release, too few for a window of %0d", first, last, RAW_WINDOW));
    end
    judge("raw_after_stall_tile_cycles", out_interval(last - RAW_WINDOW, last), goal);
    write_register(ADDR_CONTROL, 32'd0);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after force_raw");
  endtask

  // Gradient limits at every quadrant and 2x2 position, so every lane group and both record sets
  // of the issue stage decide them.
  task automatic run_range_edges();
    queue_set(SET_RANGES, 1);
    wait_drained("range_edges", 20000);
  endtask

  // A plane step of Q3 that waits in the form stage for a data word to be taken must keep its
  // gradients while the next tile's Q3 gradients are fetched. The data output takes a word in
  // one cycle of five, chosen at random, and in one of eleven at 8 lanes, where a tile takes 24
  // cycles.
  task automatic run_plane_q3_slow_data();
    int one_in = lanes == 8 ? 11 : 5;
    data_stall = '{0, 100 - 100 / one_in, 1, 0};
    queue_set(SET_PLANE, PLANE_PASSES);
    wait_drained("plane_q3_slow_data", 400000);
    $display("bench: %0d tiles with a plane Q3, data ready in one cycle of %0d", out_meta_edges.size(), one_in);
    if (out_meta_edges.size() != PLANE_PASSES * set_count[SET_PLANE]) fail("tiles lost");
  endtask

  // A long tile from idle at full rate: beat 8 drops it and the beats after it are discarded up
  // to its tlast. STATUS reads 0 while its first eight beats are held and 1 while the rest stream
  // in, read from the fourth edge after beat 8, since the bit may trail the state by three
  // cycles. The second round puts beat 8 in the other phase of s_axil_aclk. A tile after each
  // long one shows that framing starts again.
  task automatic run_status_discard();
    int offsets [4] = '{4, 10, 24, 44};
    for (int round = 0; round < 2; round++) begin
      tile_t  long_tile = vectors[set_first[SET_RANDOM] + 2 * round];
      longint planned [$];
      string  label = $sformatf("status_discard round %0d", round);
      string  text;
      expect_register(ADDR_STATUS, 32'd1, {label, ", idle before the long tile"});
      beat_edges.delete();
      do @(core_quiet); while (core_edge % 2 != round);
      fork
        send_beats(long_tile, LONG_BEATS);
        begin
          longint target;
          while (beat_edges.size() < 1) @(core_quiet);
          target = beat_edges[0] + 4;
          if (target % 2 == 0) target++;
          planned.push_back(target);
          expect_status_at(target, 32'd0, $sformatf("%s, beats 1 to 8 held, edge %0d after beat 1", label, target - beat_edges[0]));
          while (beat_edges.size() < 8) @(core_quiet);
          foreach (offsets[i]) begin
            target = beat_edges[7] + offsets[i];
            if (target % 2 == 0) target++;
            planned.push_back(target);
            expect_status_at(target, 32'd1, $sformatf("%s, beats discarded, edge %0d after beat 8", label, target - beat_edges[7]));
          end
        end
      join
      dropped_tiles++;
      text = "";
      foreach (planned[i]) text = {text, $sformatf(" %0d", planned[i])};
      $display("bench: %s, beats 1, 8 and %0d at edges %0d, %0d and %0d, STATUS read at edges%s", label, LONG_BEATS,
               beat_edges[0], beat_edges[7], beat_edges[LONG_BEATS - 1], text);
      if (beat_edges[7] != beat_edges[0] + 7 || beat_edges[7] % 2 == round || planned[$] >= beat_edges[LONG_BEATS - 1]) begin
        fail($sformatf("%s: the beats or reads did not fall on the planned edges", label));
      end
      source_queue.push_back(vectors[set_first[SET_RANDOM] + 2 * round + 1]);
      wait_drained(label, 2000);
      expect_register(ADDR_STATUS, 32'd1, {label, ", idle after the tile that follows"});
    end
  endtask

  // Tile A's last transfer, its word or its metadata beat, and beat 1 of tile B share an edge S,
  // so the block holds a tile throughout and STATUS must read 0. The AR handshake is placed on S
  // or the first s_axil_aclk edges after it: S + 1 and S + 3 with S between two s_axil_aclk
  // edges (S even), and S and S + 2 with S on one.
  task automatic run_status_shared_edge();
    int constants [$];
    int placements [4][2] = '{'{0, 1}, '{0, 3}, '{1, 0}, '{1, 2}};  // S modulo 2, AR edge after S
    int round = 0;
    for (int i = 0; i < set_count[SET_RANDOM]; i++) begin
      if (vectors[set_first[SET_RANDOM] + i].meta[15:0] == 16'h201A) constants.push_back(set_first[SET_RANDOM] + i);
    end
    if (constants.size() < 2) begin
      fail("rate_random holds fewer than two constant tiles");
      return;
    end
    for (int meta_last = 0; meta_last < 2; meta_last++) begin
      foreach (placements[p]) begin
        tile_t  tile_a = vectors[constants[round % constants.size()]];
        tile_t  tile_b = vectors[constants[(round + 1) % constants.size()]];
        int     data_before = out_data_edges.size();
        int     meta_before = out_meta_edges.size();
        int     waited = 0;
        longint shared;
        longint a_edge;
        string  label = $sformatf("status_shared_edge, %s of A last, AR at S + %0d", meta_last ? "metadata beat" : "word",
                                  placements[p][1]);
        round++;

        // A with its last transfer held
        if (meta_last) meta_stall.hold = 1'b1;
        else data_stall.hold = 1'b1;
        source_queue.push_back(tile_a);
        while (!(meta_last ? out_data_edges.size() > data_before && m_axis_meta_tvalid === 1'b1
                           : out_meta_edges.size() > meta_before && m_axis_data_tvalid === 1'b1) && waited < 400) begin
          @(core_quiet);
          waited++;
        end
        if (waited >= 400) begin
          fail($sformatf("%s: A's first transfer or held transfer did not come", label));
          return;
        end
        repeat (8) @(core_quiet);
        expect_register(ADDR_STATUS, 32'd0, {label, ", A held"});

        // Shared edge
        shared = core_edge + 6;
        if (shared % 2 != placements[p][0]) shared++;
        fork
          begin
            while (core_edge < shared - 2) @(core_quiet);
            if (meta_last) meta_stall.hold = 1'b0;
            else data_stall.hold = 1'b0;
            source_queue.push_back(tile_b);
          end
          expect_status_at(shared + placements[p][1], 32'd0, label);
        join
        $display("bench: %s, S at edge %0d", label, shared);
        wait_drained(label, 2000);
        a_edge = meta_last ? out_meta_edges[meta_before] : out_data_edges[data_before];
        if (a_edge != shared || in_first_edges[$] != shared) begin
          fail($sformatf("%s: A's last transfer at edge %0d and B's first beat at %0d, planned together at %0d", label, a_edge,
                         in_first_edges[$], shared));
        end
      end
    end
    $display("bench: %0d STATUS reads placed after a shared edge", round);
  endtask

  // WATCHDOG
  longint watchdog_cycles = 200000;

  initial begin : watchdog
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(core_quiet);
      if (core_edge > watchdog_cycles) begin
        $display("BENCH FAIL %s: watchdog, still running after %0d cycles", test_name, watchdog_cycles);
        $finish;
      end
    end
  end

  // MAIN
  initial begin : main
    int          seed = 1;
    int          sets [$];
    logic [31:0] id;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "split_533":          sets = '{SET_SPLIT};
      "stream_421":         sets = '{SET_421};
      "worst_back_to_back": sets = '{SET_WORST};
      "tags_backpressure":  sets = '{SET_RANDOM};
      "raw_after_stall":    sets = '{SET_RAW};
      "range_edges":        sets = '{SET_RANGES};
      "plane_q3_slow_data": sets = '{SET_PLANE};
      "status_discard":     sets = '{SET_RANDOM};
      "status_shared_edge": sets = '{SET_RANDOM};
      default: begin
        $display("BENCH FAIL unknown or missing +test=%s", test_name);
        $finish;
      end
    endcase
    foreach (sets[i]) load_set(sets[i]);
    if (errors != 0) begin
      $display("BENCH FAIL %s: vectors could not be read", test_name);
      $finish;
    end

    // Resets
    repeat (40) @(core_quiet);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (12) @(core_quiet);
    checks_on = 1'b1;
    sinks_on = 1'b1;
    for (int waited = 0; waited < 32 && s_axis_tile_tready !== 1'b1; waited++) @(core_quiet);
    if (s_axis_tile_tready !== 1'b1) fail("s_axis_tile_tready did not rise after reset");

    read_register(ADDR_ID, id);
    if (id[31:8] !== 24'h5A4300 || !(id[7:0] == 8 || id[7:0] == 16 || id[7:0] == 32)) begin
      fail($sformatf("ID read %08h, expected 5A4300 and a legal LANES", id));
    end
    lanes = id[7:0] == 0 ? 16 : id[7:0];
    goal = 192 / lanes < 8 ? 8 : 192 / lanes;
    $display("bench: %s, %0d lanes, goal %0d cycles a tile, clk period %0.3f ns", test_name, lanes, goal, period_ns);
    clear_records();

    case (test_name)
      "split_533":          run_split_533();
      "stream_421":         run_stream_421();
      "worst_back_to_back": run_worst_back_to_back();
      "tags_backpressure":  run_tags_backpressure();
      "raw_after_stall":    run_raw_after_stall();
      "range_edges":        run_range_edges();
      "plane_q3_slow_data": run_plane_q3_slow_data();
      "status_discard":     run_status_discard();
      "status_shared_edge": run_status_shared_edge();
      default: ;
    endcase

    quiet_sinks();
    wait_drained("end of run", 40000);
    if (data_expect.size() != 0 || meta_expect.size() != 0 || data_word_index != 0) fail("tiles never came out");
    if (out_data_edges.size() != tiles_in || out_meta_edges.size() != tiles_in) begin
      fail($sformatf("%0d tiles in, %0d data tiles and %0d metadata beats out", tiles_in, out_data_edges.size(), out_meta_edges.size()));
    end
    check_counters("end of run");
    expect_register(ADDR_STATUS, 32'd1, "STATUS at the end of the run");
    $display("bench: %0d tiles and %0d data words checked in %0d cycles", tiles_out, data_words, core_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
