`timescale 1ns/1ps
module zcmp_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_CLEAR       = 12'h00C;
  localparam logic [11:0] ADDR_TILES_IN    = 12'h010;
  localparam logic [11:0] ADDR_TILES_OUT   = 12'h014;
  localparam logic [11:0] ADDR_RAW_TILES   = 12'h018;
  localparam logic [11:0] ADDR_DROPPED     = 12'h01C;
  localparam logic [11:0] ADDR_DATA_WORDS  = 12'h020;

  // COUNTER INDICES (bit order of COUNTER_CLEAR)
  localparam int TILES_IN    = 0;
  localparam int TILES_OUT   = 1;
  localparam int RAW_TILES   = 2;
  localparam int DROPPED     = 3;
  localparam int DATA_WORDS  = 4;

  // VECTOR SETS
  localparam int SET_DIRECTED = 0;
  localparam int SET_FORCED   = 1;
  localparam int SET_RANDOM   = 2;
  localparam int SET_WORST    = 3;
  localparam int SET_INGEST   = 4;
  localparam int SET_SCENE    = 5;
  localparam int SET_SPLIT    = 6;
  localparam int SET_COUNT    = 7;

  localparam int CORE_RESET_CYCLES = 16;      // minimum rst_n length in clk cycles
  localparam int AXIL_RESET_CYCLES = 16;      // minimum s_axil_aresetn length in s_axil_aclk cycles
  localparam int ERROR_LIMIT       = 20;

  // CLOCKS AND RESETS
  real    period_ns = 1.0;
  logic   clk = 1'b0;
  logic   s_axil_aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   s_axil_aresetn = 1'b0;
  longint core_edge = 0;                      // clk rising edges so far
  event   core_drive;                         // a quarter period after each clk edge
  event   core_quiet;                         // three eighths after, where only the test program acts
  event   core_sample;                        // a quarter period before each clk edge
  event   axil_drive;
  event   axil_sample;

  // DUT PORTS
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Both clocks change in one process with no delay between them, so that a register on
  // s_axil_aclk and one on clk see their common rising edge in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      core_edge = core_edge + 1;
      s_axil_aclk = core_edge[0];
      #(period_ns / 4.0);
      -> core_drive;
      if (s_axil_aclk) begin
        -> axil_drive;
      end
      #(period_ns / 8.0);
      -> core_quiet;
      #(period_ns / 8.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      -> core_sample;
      if (!s_axil_aclk) begin
        -> axil_sample;
      end
      #(period_ns / 4.0);
    end
  end

  // ERRORS
  int    errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, core_edge + 1, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  function automatic real edge_time(input longint edge_number);
    return period_ns / 2.0 + real'(edge_number - 1) * period_ns;
  endfunction

  // TILE JOBS
  typedef struct packed {
    logic [1535:0] rows;          // row y at [192y+191:192y]
    logic [1535:0] words;         // expected stream, word k at [256k+255:256k]
    logic [15:0]   meta;          // expected metadata without the sequence number
    logic          either;        // the forced raw form is accepted as well
    logic          expect_out;
    logic          commit;        // counted in TILES_IN
    logic          drop;          // counted in DROPPED_TILES
    logic [7:0]    beats;
    logic [7:0]    last_at;       // beat that carries tlast, 0 for none
    logic [7:0]    set_id;
    logic [31:0]   index;
    logic [63:0]   start_edge;    // first beat offered no earlier than the drive after this edge
    logic [63:0]   in_edge;       // edge of the last input beat
  } tile_job_t;

  string     set_names [SET_COUNT] = '{"directed", "forced", "random", "worst", "ingest", "scene", "split"};
  tile_job_t tile_library [$];
  int        set_first [SET_COUNT] = '{default: 0};
  int        set_count [SET_COUNT] = '{default: 0};
  bit        set_loaded [SET_COUNT] = '{default: 0};
  string     cases_dir = "tests/cases";

  function automatic string job_name(input tile_job_t job);
    if (job.set_id == 8'hFF) begin
      return "framing tile";
    end
    return $sformatf("%s tile %0d", set_names[job.set_id], job.index);
  endfunction

  function automatic logic [15:0] forced_meta();
    return {3'd6, 2'd2, 11'd1536};
  endfunction

  // VECTOR FILES
  logic [255:0] file_values [$];

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // A line is a comment, blank, or exactly the stated number of hex digits (0 allows 1 to 16).
  task automatic read_hex_file(input string path, input int digits);
    int    fd;
    int    number;
    string line;
    file_values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd) != 0) begin
      int           first;
      int           last;
      bit           bad;
      logic [255:0] value;
      number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && (line[first] == " " || line[first] == "\t")) first++;
      while (last >= first && (line[last] == "\n" || line[last] == "\r" || line[last] == " " || line[last] == "\t")) last--;
      if (last < first) continue;
      if (last > first && line[first] == "/" && line[first + 1] == "/") continue;
      bad = digits == 0 ? (last - first + 1 > 16) : (last - first + 1 != digits);
      value = '0;
      for (int i = first; i <= last; i++) begin
        int nibble = hex_digit(line[i]);
        if (nibble < 0) bad = 1;
        value = {value[251:0], 4'(nibble)};
      end
      if (bad) begin
        fail($sformatf("%s line %0d cannot be read: '%s'", path, number, line.substr(first, last)));
        break;
      end
      file_values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_set(input int set);
    string        base;
    int           tiles;
    int           word_total;
    int           errors_before;
    logic [191:0] rows [$];
    logic [255:0] words [$];
    logic [3:0]   lasts [$];
    logic [31:0]  metas [$];
    int           word;

    if (set_loaded[set]) return;
    errors_before = errors;
    base = {cases_dir, "/", set_names[set]};

    read_hex_file({base, ".size.memh"}, 0);
    if (file_values.size() != 2) begin
      fail($sformatf("%s.size.memh holds %0d values, not 2", base, file_values.size()));
      return;
    end
    tiles = int'(file_values[0]);
    word_total = int'(file_values[1]);
    if (tiles == 0) fail($sformatf("%s is empty", base));

    read_hex_file({base, ".tiles.memh"}, 48);
    foreach (file_values[i]) rows.push_back(file_values[i][191:0]);
    read_hex_file({base, ".words.memh"}, 64);
    foreach (file_values[i]) words.push_back(file_values[i]);
    read_hex_file({base, ".last.memh"}, 1);
    foreach (file_values[i]) lasts.push_back(file_values[i][3:0]);
    read_hex_file({base, ".meta.memh"}, 8);
    foreach (file_values[i]) metas.push_back(file_values[i][31:0]);
    if (errors != errors_before) return;

    if (rows.size() != 8 * tiles || metas.size() != tiles || words.size() != word_total || lasts.size() != word_total) begin
      fail($sformatf("%s: %0d rows, %0d metadata, %0d words, %0d tlast values for %0d tiles and %0d words",
                     base, rows.size(), metas.size(), words.size(), lasts.size(), tiles, word_total));
      return;
    end

    set_first[set] = tile_library.size();
    set_count[set] = tiles;
    word = 0;
    for (int t = 0; t < tiles; t++) begin
      tile_job_t   job;
      logic [31:0] meta = metas[t];
      int          length = meta[10:0];
      int          mode = meta[12:11];
      int          count = meta[15:13];
      bit          wrong;

      // Metadata rules of the stream format
      wrong = meta[31:24] != 0 || meta[23:16] != 8'(t) || mode == 3 || count < 1 || count > 6;
      wrong |= count != (length + 255) / 256;
      wrong |= mode == 0 ? length > 1024 : length != 1536;
      wrong |= (set == SET_FORCED) != (mode == 2);
      if (wrong || word + count > word_total) begin
        fail($sformatf("%s tile %0d: metadata %08h does not follow the format", base, t, meta));
        return;
      end

      job = '0;
      for (int y = 0; y < 8; y++) job.rows[192 * y +: 192] = rows[8 * t + y];
      for (int k = 0; k < count; k++) begin
        if (lasts[word + k] != 4'((k == count - 1) ? 1 : 0)) begin
          fail($sformatf("%s tile %0d: tlast file does not end the tile at word %0d", base, t, count - 1));
          return;
        end
        job.words[256 * k +: 256] = words[word + k];
      end
      if (mode != 0 && job.words != job.rows) begin
        fail($sformatf("%s tile %0d: raw words are not the tile rows", base, t));
        return;
      end
      word += count;
      job.meta = meta[15:0];
      job.expect_out = 1'b1;
      job.commit = 1'b1;
      job.beats = 8;
      job.last_at = 8;
      job.set_id = 8'(set);
      job.index = t;
      tile_library.push_back(job);
    end
    if (word != word_total) begin
      fail($sformatf("%s: metadata counts %0d words, the words file %0d", base, word, word_total));
      return;
    end
    set_loaded[set] = 1;
    $display("bench: loaded %s, %0d tiles, %0d words", base, tiles, word_total);
  endtask

  // SCOREBOARD STATE
  tile_job_t data_expect [$];
  tile_job_t meta_expect [$];
  int        data_word_index = 0;
  bit        data_match_set = 1'b1;
  bit        data_match_raw = 1'b1;
  bit        data_tile_reported = 1'b0;
  longint    data_tiles_done = 0;          // since the last core reset
  longint    meta_beats_done = 0;          // since the last core reset, gives the sequence number
  logic [1:0] data_choices [$];            // {raw form matched, set form matched} per tile
  bit        meta_choices [$];             // forced form seen in the metadata
  longint    cross_index = 0;
  longint    count [5] = '{default: 0};    // expected register counters
  int        words_since_tlast = 0;
  longint    data_words_total = 0;
  longint    meta_words_total = 0;
  longint    last_data_edge = 0;
  longint    last_meta_edge = 0;
  longint    meta_edges [$];
  real       first_beat_times [$];
  longint    tiles_checked = 0;
  longint    words_checked = 0;

  typedef struct packed {
    logic [63:0] in_edge;
    logic [63:0] out_edge;
    logic        forced;
    logic        either;
  } tile_window_t;
  tile_window_t windows [$];

  typedef struct packed {
    logic [63:0] change_edge;
    logic        value;
  } force_change_t;
  force_change_t force_history [$];

  task automatic cross_check();
    while (data_choices.size() > 0 && meta_choices.size() > 0) begin
      logic [1:0] data_choice = data_choices.pop_front();
      bit         forced = meta_choices.pop_front();
      if (data_choice != 2'b00 && (forced ? !data_choice[1] : !data_choice[0])) begin
        fail($sformatf("output tile %0d: metadata says %s, the data words match the other form",
                       cross_index, forced ? string'("forced raw") : string'("the set's form")));
      end
      cross_index++;
    end
  endtask

  task automatic check_data_word(input logic [255:0] word, input logic last);
    tile_job_t    job;
    int           k;
    int           set_words;
    bit           ok_set;
    bit           ok_raw;
    longint       cycle = core_edge + 1;

    count[DATA_WORDS]++;
    data_words_total++;
    last_data_edge = cycle;
    if (data_expect.size() == 0) begin
      fail($sformatf("data word %h tlast %b came with no tile expected", word, last));
      return;
    end
    job = data_expect[0];
    k = data_word_index;
    if (k > 5) begin
      fail($sformatf("data tile %0d (%s): word %0d, no tlast after six words", data_tiles_done, job_name(job), k));
      last = 1'b1;
      k = 5;
    end
    set_words = job.meta[15:13];
    ok_set = data_match_set && k < set_words && word === job.words[256 * k +: 256] && last === (k == set_words - 1);
    ok_raw = data_match_raw && job.either && word === job.rows[256 * k +: 256] && last === (k == 5);
    if (!ok_set && !ok_raw && !data_tile_reported) begin
      data_tile_reported = 1'b1;
      if (data_match_set && k < set_words) begin
        fail($sformatf("data tile %0d (%s) word %0d: expected %h tlast %b, got %h tlast %b",
                       data_tiles_done, job_name(job), k, job.words[256 * k +: 256], k == set_words - 1, word, last));
      end else if (data_match_raw && job.either) begin
        fail($sformatf("data tile %0d (%s) word %0d: expected forced raw word %h tlast %b, got %h tlast %b",
                       data_tiles_done, job_name(job), k, job.rows[256 * k +: 256], k == 5, word, last));
      end else begin
        fail($sformatf("data tile %0d (%s) word %0d: got %h tlast %b past the expected %0d words",
                       data_tiles_done, job_name(job), k, word, last, set_words));
      end
    end
    data_match_set = ok_set;
    data_match_raw = ok_raw;
    words_checked++;
    if (last) begin
      data_choices.push_back({data_match_raw, data_match_set});
      void'(data_expect.pop_front());
      data_word_index = 0;
      data_match_set = 1'b1;
      data_match_raw = 1'b1;
      data_tile_reported = 1'b0;
      data_tiles_done++;
      cross_check();
    end else begin
      data_word_index++;
    end
  endtask

  task automatic check_meta_beat(input logic [31:0] beat);
    tile_job_t   job;
    logic [31:0] expect_set;
    logic [31:0] expect_raw;
    logic [7:0]  sequence_number;
    bit          forced;
    longint      cycle = core_edge + 1;

    count[TILES_OUT]++;
    if (beat[12:11] != 2'd0) count[RAW_TILES]++;
    meta_words_total += beat[15:13];
    meta_edges.push_back(cycle);
    last_meta_edge = cycle;
    if (meta_expect.size() == 0) begin
      fail($sformatf("metadata %08h came with no tile expected", beat));
      return;
    end
    job = meta_expect.pop_front();
    sequence_number = 8'(meta_beats_done);
    meta_beats_done++;
    expect_set = {8'd0, sequence_number, job.meta};
    expect_raw = {8'd0, sequence_number, forced_meta()};
    forced = 1'b0;
    if (beat === expect_set) begin
      forced = 1'b0;
    end else if (job.either && beat === expect_raw) begin
      forced = 1'b1;
    end else begin
      fail($sformatf("metadata tile %0d (%s): expected %08h%s, got %08h", meta_beats_done - 1, job_name(job),
                     expect_set, job.either ? $sformatf(" or forced %08h", expect_raw) : string'(""), beat));
    end
    tiles_checked++;
    meta_choices.push_back(forced);
    windows.push_back({job.in_edge, 64'(cycle), forced, job.either});
    cross_check();
  endtask

  // Called once a core reset has closed the ports, because every tile inside is lost with it.
  task automatic flush_expectations();
    data_expect.delete();
    meta_expect.delete();
    data_choices.delete();
    meta_choices.delete();
    data_word_index = 0;
    data_match_set = 1'b1;
    data_match_raw = 1'b1;
    data_tile_reported = 1'b0;
    data_tiles_done = 0;
    meta_beats_done = 0;
    data_words_total = 0;
    meta_words_total = 0;
    words_since_tlast = 0;
    for (int i = 0; i < 5; i++) count[i] = 0;
  endtask

  // TILE SOURCE
  tile_job_t source_queue [$];
  tile_job_t source_job;
  bit        source_active = 1'b0;
  int        source_beat = 0;              // beats of source_job taken so far
  bit        source_taken = 1'b0;
  int        valid_gap_percent = 0;
  int        slot_tiles = 0;               // 0 free running, else one tile every slot_tiles 8-cycle slots
  longint    slot_origin = 0;

  initial begin : tile_source
    forever begin
      @(core_drive);
      if (source_taken) begin
        s_axis_tile_tvalid = 1'b0;
        source_taken = 1'b0;
      end
      if (!source_active && source_queue.size() > 0) begin
        bit slot_open;
        slot_open = slot_tiles == 0 || (core_edge - slot_origin) % (8 * slot_tiles) == 0;
        if (source_queue[0].start_edge <= 64'(core_edge) && slot_open) begin
          source_job = source_queue.pop_front();
          source_active = 1'b1;
          source_beat = 0;
        end
      end
      if (source_active && !s_axis_tile_tvalid) begin
        if (valid_gap_percent == 0 || slot_tiles != 0 || $urandom_range(99) >= valid_gap_percent) begin
          s_axis_tile_tvalid = 1'b1;
          s_axis_tile_tdata = source_job.rows[192 * (source_beat % 8) +: 192];
          s_axis_tile_tlast = source_beat + 1 == int'(source_job.last_at);
        end
      end
      @(core_sample);
      if (s_axis_tile_tvalid && s_axis_tile_tready === 1'b1 && source_active) begin
        source_taken = 1'b1;
        source_beat++;
        if (source_beat == 1) first_beat_times.push_back(edge_time(core_edge + 1));
        if (source_beat == int'(source_job.beats)) begin
          source_job.in_edge = core_edge + 1;
          if (source_job.commit) count[TILES_IN]++;
          if (source_job.drop) count[DROPPED]++;
          if (source_job.expect_out) begin
            data_expect.push_back(source_job);
            meta_expect.push_back(source_job);
          end
          source_active = 1'b0;
        end
      end
    end
  end

  function automatic bit source_idle();
    return !source_active && source_queue.size() == 0;
  endfunction

  // OUTPUT SINKS
  bit     sinks_on = 1'b0;
  int     data_low_percent = 0;
  int     data_burst_max = 1;
  bit     data_hold = 1'b0;
  bit     data_scheduled = 1'b0;
  bit     data_schedule [longint];
  int     data_burst_left = 0;
  int     meta_low_percent = 0;
  int     meta_burst_max = 1;
  bit     meta_hold = 1'b0;
  bit     meta_scheduled = 1'b0;
  bit     meta_schedule [longint];
  int     meta_burst_left = 0;

  initial begin : data_sink
    forever begin
      @(core_drive);
      if (!sinks_on || data_hold) begin
        m_axis_data_tready = 1'b0;
      end else if (data_scheduled) begin
        m_axis_data_tready = data_schedule.exists(core_edge + 1);
      end else if (data_burst_left > 0) begin
        data_burst_left--;
        m_axis_data_tready = 1'b0;
      end else if (data_low_percent > 0 && $urandom_range(99) < data_low_percent) begin
        data_burst_left = $urandom_range(data_burst_max - 1);
        m_axis_data_tready = 1'b0;
      end else begin
        m_axis_data_tready = 1'b1;
      end
      @(core_sample);
      if (sinks_on && m_axis_data_tready && m_axis_data_tvalid === 1'b1) begin
        check_data_word(m_axis_data_tdata, m_axis_data_tlast);
      end
    end
  end

  initial begin : meta_sink
    forever begin
      @(core_drive);
      if (!sinks_on || meta_hold) begin
        m_axis_meta_tready = 1'b0;
      end else if (meta_scheduled) begin
        m_axis_meta_tready = meta_schedule.exists(core_edge + 1);
      end else if (meta_burst_left > 0) begin
        meta_burst_left--;
        m_axis_meta_tready = 1'b0;
      end else if (meta_low_percent > 0 && $urandom_range(99) < meta_low_percent) begin
        meta_burst_left = $urandom_range(meta_burst_max - 1);
        m_axis_meta_tready = 1'b0;
      end else begin
        m_axis_meta_tready = 1'b1;
      end
      @(core_sample);
      if (sinks_on && m_axis_meta_tready && m_axis_meta_tvalid === 1'b1) begin
        check_meta_beat(m_axis_meta_tdata);
      end
    end
  end

  // RESET WINDOWS
  // A reset asserted at the quiet point after edge F and released after edge T is first seen by
  // the synchronizer at F+1. Ports close at F+3 and the logic is in reset from F+4 to T+3, so no
  // handshake may complete at edges F+4 to T+4 (readys stay low in the cycle after reset too).
  bit     checks_on = 1'b0;
  longint core_reset_from = -1000;
  longint core_reset_to = -1000;
  longint axil_reset_from = -1000;         // clk edge numbers
  longint axil_reset_to = -1000;

  function automatic longint next_axil_edge(input longint after_edge);
    return after_edge[0] ? after_edge + 2 : after_edge + 1;
  endfunction

  function automatic bit in_core_reset(input longint cycle);
    return cycle >= core_reset_from + 4 && cycle <= core_reset_to + 4;
  endfunction

  function automatic bit near_core_reset(input longint cycle);
    return cycle > core_reset_from && cycle <= core_reset_to + 4;
  endfunction

  function automatic bit in_axil_reset(input longint cycle);
    return cycle >= next_axil_edge(axil_reset_from) + 6 && cycle <= next_axil_edge(axil_reset_to) + 6;
  endfunction

  function automatic bit near_axil_reset(input longint cycle);
    return cycle > axil_reset_from && cycle <= next_axil_edge(axil_reset_to) + 6;
  endfunction

  // The slave takes no AW, W or AR from the second s_axil_aclk edge after the core's port-closing
  // edge (F+3) until edge 4 after rst_n rises.
  function automatic bit axil_blocked_by_core(input longint cycle);
    return cycle >= next_axil_edge(next_axil_edge(core_reset_from + 3)) && cycle <= core_reset_to + 3;
  endfunction

  // STREAM MONITOR
  longint       input_stalls = 0;          // cycles with a tile beat offered and s_axis_tile_tready low
  logic         previous_data_valid = 1'b0;
  logic         previous_data_ready = 1'b0;
  logic [255:0] previous_data = '0;
  logic         previous_data_last = 1'b0;
  logic         previous_meta_valid = 1'b0;
  logic         previous_meta_ready = 1'b0;
  logic [31:0]  previous_meta = '0;

  initial begin : stream_monitor
    forever begin
      longint cycle;
      @(core_sample);
      cycle = core_edge + 1;
      if (checks_on) begin
        assert (!$isunknown({s_axis_tile_tready, m_axis_data_tvalid, m_axis_meta_tvalid}))
          else fail($sformatf("unknown stream valid or ready: tile tready %b, data tvalid %b, meta tvalid %b",
                              s_axis_tile_tready, m_axis_data_tvalid, m_axis_meta_tvalid));
        if (m_axis_data_tvalid === 1'b1) begin
          assert (!$isunknown({m_axis_data_tdata, m_axis_data_tlast})) else fail("unknown bits on a valid data word");
        end
        if (m_axis_meta_tvalid === 1'b1) begin
          assert (!$isunknown(m_axis_meta_tdata)) else fail("unknown bits on a valid metadata beat");
        end

        if (in_core_reset(cycle)) begin
          assert (s_axis_tile_tready !== 1'b1)
            else fail($sformatf("s_axis_tile_tready high at edge %0d, rst_n asserted after edge %0d and released after %0d",
                                cycle, core_reset_from, core_reset_to));
          assert (m_axis_data_tvalid !== 1'b1 && m_axis_meta_tvalid !== 1'b1)
            else fail($sformatf("output valid at edge %0d during core reset (after edge %0d to %0d)",
                                cycle, core_reset_from, core_reset_to));
        end

        if (cycle == core_reset_to + 5 && core_reset_to > 0) begin
          assert (s_axis_tile_tready === 1'b1)
            else fail($sformatf("s_axis_tile_tready still low at edge %0d, rst_n released after edge %0d", cycle, core_reset_to));
        end

        if (s_axis_tile_tvalid && s_axis_tile_tready !== 1'b1) input_stalls++;

        if (!near_core_reset(cycle)) begin
          if (previous_data_valid && !previous_data_ready) begin
            assert (m_axis_data_tvalid === 1'b1 && m_axis_data_tdata === previous_data && m_axis_data_tlast === previous_data_last)
              else fail("m_axis_data changed or dropped tvalid before tready");
          end
          if (previous_meta_valid && !previous_meta_ready) begin
            assert (m_axis_meta_tvalid === 1'b1 && m_axis_meta_tdata === previous_meta)
              else fail("m_axis_meta changed or dropped tvalid before tready");
          end
        end

        if (m_axis_data_tvalid === 1'b1 && m_axis_data_tready) begin
          if (m_axis_data_tlast === 1'b1) begin
            words_since_tlast = 0;
          end else begin
            words_since_tlast++;
            assert (words_since_tlast < 6) else fail("seventh data word of a tile without tlast");
          end
        end
        if (m_axis_meta_tvalid === 1'b1 && m_axis_meta_tready) begin
          logic [31:0] beat;
          int          length;
          int          words;
          beat = m_axis_meta_tdata;
          length = beat[10:0];
          words = beat[15:13];
          assert (beat[31:24] == 0 && beat[12:11] != 3 && words == (length + 255) / 256 && words >= 1 && words <= 6 &&
                  (beat[12:11] == 0 ? length <= 1024 : length == 1536))
            else fail($sformatf("metadata %08h breaks the field rules", beat));
        end
      end
      previous_data_valid = m_axis_data_tvalid === 1'b1;
      previous_data_ready = m_axis_data_tready;
      previous_data = m_axis_data_tdata;
      previous_data_last = m_axis_data_tlast;
      previous_meta_valid = m_axis_meta_tvalid === 1'b1;
      previous_meta_ready = m_axis_meta_tready;
      previous_meta = m_axis_meta_tdata;
    end
  end

  // AXI4-LITE MONITOR
  longint axil_aw_count = 0;
  longint axil_w_count = 0;
  longint axil_b_count = 0;
  longint axil_ar_count = 0;
  longint axil_r_count = 0;
  bit     axil_commit_last = 1'b0;         // a write committed at the previous s_axil_aclk edge
  bit     axil_ar_last = 1'b0;
  logic   previous_bvalid = 1'b0;
  logic   previous_bready = 1'b0;
  logic   previous_rvalid = 1'b0;
  logic   previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;

  initial begin : axil_monitor
    forever begin
      longint cycle;
      longint commits;
      @(axil_sample);
      cycle = core_edge + 1;
      if (checks_on) begin
        assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          else fail($sformatf("unknown AXI4-Lite ready or valid: awready %b wready %b arready %b bvalid %b rvalid %b",
                              s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        if (s_axil_rvalid === 1'b1) begin
          assert (!$isunknown(s_axil_rdata)) else fail("unknown rdata with rvalid");
        end

        if (in_axil_reset(cycle)) begin
          assert (s_axil_awready !== 1'b1 && s_axil_wready !== 1'b1 && s_axil_arready !== 1'b1 &&
                  s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1)
            else fail($sformatf("AXI4-Lite ready or valid high at edge %0d, s_axil_aresetn asserted after edge %0d and released after %0d",
                                cycle, axil_reset_from, axil_reset_to));
        end
        if (axil_blocked_by_core(cycle)) begin
          assert (s_axil_awready !== 1'b1 && s_axil_wready !== 1'b1 && s_axil_arready !== 1'b1)
            else fail($sformatf("AXI4-Lite ready high at edge %0d during core reset (rst_n asserted after edge %0d, released after %0d)",
                                cycle, core_reset_from, core_reset_to));
        end

        if (near_axil_reset(cycle)) begin
          axil_aw_count = 0;
          axil_w_count = 0;
          axil_b_count = 0;
          axil_ar_count = 0;
          axil_r_count = 0;
          axil_commit_last = 1'b0;
          axil_ar_last = 1'b0;
        end else begin
          commits = axil_aw_count < axil_w_count ? axil_aw_count : axil_w_count;
          assert (!(s_axil_bvalid === 1'b1 && commits <= axil_b_count)) else fail("B response with no write outstanding");
          assert (!(s_axil_rvalid === 1'b1 && axil_ar_count <= axil_r_count)) else fail("R response with no read outstanding");
          if (previous_bvalid && !previous_bready) begin
            assert (s_axil_bvalid === 1'b1) else fail("bvalid fell before bready");
          end
          if (previous_rvalid && !previous_rready) begin
            assert (s_axil_rvalid === 1'b1 && s_axil_rdata === previous_rdata) else fail("rvalid fell or rdata changed before rready");
          end
          if (s_axil_bvalid === 1'b1) begin
            assert (s_axil_bresp === 2'b00) else fail($sformatf("bresp %b", s_axil_bresp));
          end
          if (s_axil_rvalid === 1'b1) begin
            assert (s_axil_rresp === 2'b00) else fail($sformatf("rresp %b", s_axil_rresp));
          end
          assert (!(axil_aw_count > axil_b_count && s_axil_awready === 1'b1)) else fail("awready high while a write is outstanding");
          assert (!(axil_w_count > axil_b_count && s_axil_wready === 1'b1)) else fail("wready high while a write is outstanding");
          assert (!(axil_ar_count > axil_r_count && s_axil_arready === 1'b1)) else fail("arready high while a read is outstanding");
          if (axil_commit_last) begin
            assert (s_axil_bvalid === 1'b1) else fail("bvalid low in the cycle after the write commit");
          end
          if (axil_ar_last) begin
            assert (s_axil_rvalid === 1'b1) else fail("rvalid low in the cycle after the AR handshake");
          end

          axil_commit_last = 1'b0;
          if (s_axil_awvalid && s_axil_awready === 1'b1) axil_aw_count++;
          if (s_axil_wvalid && s_axil_wready === 1'b1) axil_w_count++;
          if ((axil_aw_count < axil_w_count ? axil_aw_count : axil_w_count) > commits) axil_commit_last = 1'b1;
          if (s_axil_bvalid === 1'b1 && s_axil_bready) axil_b_count++;
          axil_ar_last = s_axil_arvalid && s_axil_arready === 1'b1;
          if (axil_ar_last) axil_ar_count++;
          if (s_axil_rvalid === 1'b1 && s_axil_rready) axil_r_count++;
        end
      end
      previous_bvalid = s_axil_bvalid === 1'b1;
      previous_bready = s_axil_bready;
      previous_rvalid = s_axil_rvalid === 1'b1;
      previous_rready = s_axil_rready;
      previous_rdata = s_axil_rdata;
    end
  end

  // AXI4-LITE MASTER
  bit     axil_abort = 1'b0;               // set while the bench holds s_axil_aresetn low
  longint write_commit_edge = 0;
  longint write_response_edge = 0;
  longint read_address_edge = 0;
  longint read_response_edge = 0;
  int     lanes = 16;
  int     axil_slow_takes = 0;

  // No reset asserted or active from a few cycles before this edge until now
  function automatic bit resets_quiet_since(input longint edge_number);
    return rst_n && s_axil_aresetn && core_reset_to + 12 < edge_number && axil_reset_to + 12 < edge_number;
  endfunction

  // With nothing outstanding and no reset, AW, W and AR are taken by the second s_axil_aclk edge.
  task automatic check_take(input string channel, input int waited, input longint raised_edge);
    if (waited > 1 && resets_quiet_since(raised_edge)) begin
      axil_slow_takes++;
      fail($sformatf("%s taken %0d s_axil_aclk edges after its valid rose", channel, waited + 1));
    end
  endtask
  logic [31:0] id_expected = 32'h5A43_0010;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int aw_delay, input int w_delay, input int b_delay, output bit done);
    int     cycle = 0;
    bit     aw_done = 1'b0;
    bit     w_done = 1'b0;
    bit     committed = 1'b0;
    int     b_wait = 0;
    longint aw_edge = 0;
    longint w_edge = 0;
    int     aw_raised = -1;
    int     w_raised = -1;
    longint raised_edge = 0;
    done = 1'b0;
    write_commit_edge = 0;
    forever begin
      @(axil_drive);
      if (axil_abort || cycle > 4000) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        if (!axil_abort) fail($sformatf("write of %08h to %03h got no response", data, address));
        return;
      end
      // Address and data carry unrelated values while their valid is low, which AXI allows,
      // so a slave that samples them outside the handshake is caught.
      s_axil_awvalid = !aw_done && cycle >= aw_delay;
      s_axil_awaddr = s_axil_awvalid ? address : 12'($urandom);
      s_axil_wvalid = !w_done && cycle >= w_delay;
      s_axil_wdata = s_axil_wvalid ? data : $urandom;
      s_axil_wstrb = s_axil_wvalid ? strobe : 4'($urandom);
      s_axil_bready = committed && b_wait >= b_delay;
      if (s_axil_awvalid && aw_raised < 0) aw_raised = cycle;
      if (s_axil_wvalid && w_raised < 0) w_raised = cycle;
      if (cycle == 0) raised_edge = core_edge;
      @(axil_sample);
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        write_response_edge = core_edge + 1;
        done = 1'b1;
        return;
      end
      if (committed) b_wait++;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        if (!w_done) check_take("AW", cycle - aw_raised, raised_edge);
        aw_done = 1'b1;
        aw_edge = core_edge + 1;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        if (!aw_done || aw_edge == core_edge + 1) check_take("W", cycle - w_raised, raised_edge);
        w_done = 1'b1;
        w_edge = core_edge + 1;
      end
      if (aw_done && w_done && !committed) begin
        committed = 1'b1;
        write_commit_edge = aw_edge > w_edge ? aw_edge : w_edge;
      end
      cycle++;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, input int ar_delay, input int r_delay,
                           output logic [31:0] data, output bit done);
    int cycle = 0;
    bit ar_done = 1'b0;
    int r_wait = 0;
    int ar_raised = -1;
    longint raised_edge = 0;
    done = 1'b0;
    data = 'x;
    read_address_edge = 0;
    forever begin
      @(axil_drive);
      if (axil_abort || cycle > 4000) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        if (!axil_abort) fail($sformatf("read of %03h got no response", address));
        return;
      end
      s_axil_arvalid = !ar_done && cycle >= ar_delay;
      s_axil_araddr = s_axil_arvalid ? address : 12'($urandom);
      s_axil_rready = ar_done && r_wait >= r_delay;
      if (s_axil_arvalid && ar_raised < 0) ar_raised = cycle;
      if (cycle == 0) raised_edge = core_edge;
      @(axil_sample);
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        read_response_edge = core_edge + 1;
        done = 1'b1;
        return;
      end
      if (ar_done) r_wait++;
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        check_take("AR", cycle - ar_raised, raised_edge);
        ar_done = 1'b1;
        read_address_edge = core_edge + 1;
      end
      cycle++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axil_write(address, data, 4'hF, 0, 0, 0, done);
    if (!done) fail($sformatf("write of %08h to %03h did not complete", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          done;
    axil_read(address, 0, 0, value, done);
    if (!done) begin
      fail($sformatf("%s: read of %03h did not complete", what, address));
    end else if (value !== expected) begin
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic set_force_raw(input bit value);
    write_register(ADDR_CONTROL, {31'd0, value});
    force_history.push_back({64'(write_commit_edge), value});
  endtask

  task automatic check_counters(input string label);
    logic [11:0] addresses [5] = '{ADDR_TILES_IN, ADDR_TILES_OUT, ADDR_RAW_TILES, ADDR_DROPPED, ADDR_DATA_WORDS};
    string       names [5] = '{"TILES_IN", "TILES_OUT", "RAW_TILES", "DROPPED_TILES", "DATA_WORDS"};
    for (int i = 0; i < 5; i++) begin
      expect_register(addresses[i], 32'(count[i]), {label, ", ", names[i]});
    end
  endtask

  // RESETS
  // The cut tile is finished by the source with its remaining beats, which end early at tlast.
  task automatic cut_source_tile();
    if (source_active && source_beat > 0 && source_beat < int'(source_job.beats)) begin
      source_job.expect_out = 1'b0;
      source_job.commit = 1'b0;
      source_job.drop = source_job.last_at != 0;
    end
  endtask

  // Called at a quiet point. Handshakes up to edge F+3 are already checked when the bench flushes.
  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    core_reset_from = core_edge;
    core_reset_to = core_edge + cycles;
    repeat (3) @(core_quiet);
    flush_expectations();
    $display("bench: rst_n low after edge %0d for %0d cycles, %s", core_reset_from, cycles,
             source_active && source_beat > 0 ? $sformatf("tile cut after %0d beats", source_beat) : string'("no tile cut"));
    cut_source_tile();
    repeat (cycles - 3) @(core_quiet);
    rst_n = 1'b1;
    core_reset_to = core_edge;
  endtask

  task automatic axil_reset_pulse(input int cycles);
    axil_abort = 1'b1;
    s_axil_aresetn = 1'b0;
    axil_reset_from = core_edge;
    axil_reset_to = core_edge + 2 * cycles;
    $display("bench: s_axil_aresetn low after edge %0d for %0d s_axil_aclk cycles", core_edge, cycles);
    force_history.push_back({64'(next_axil_edge(core_edge) + 6), 1'b0});
    repeat (2 * cycles) @(core_quiet);
    s_axil_aresetn = 1'b1;
    axil_reset_to = core_edge;
    axil_abort = 1'b0;
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      axil_reset_pulse(AXIL_RESET_CYCLES);
    join
  endtask

  // TRAFFIC TASKS
  task automatic queue_tiles(input int set, input int first, input int number, input bit either, input longint start_edge);
    for (int i = 0; i < number; i++) begin
      tile_job_t job = tile_library[set_first[set] + (first + i) % set_count[set]];
      job.either = either;
      job.start_edge = 64'(start_edge);
      source_queue.push_back(job);
    end
  endtask

  task automatic queue_set(input int set);
    queue_tiles(set, 0, set_count[set], 1'b0, 0);
  endtask

  task automatic queue_framing(input int beats, input int last_at, input bit eaten);
    tile_job_t job = tile_library[set_first[SET_RANDOM] + $urandom_range(set_count[SET_RANDOM] - 1)];
    job.set_id = 8'hFF;
    job.beats = 8'(beats);
    job.last_at = 8'(last_at);
    job.expect_out = 1'b0;
    job.commit = 1'b0;
    job.drop = !eaten;
    job.start_edge = 0;
    source_queue.push_back(job);
  endtask

  task automatic quiet_patterns();
    valid_gap_percent = 0;
    data_low_percent = 0;
    meta_low_percent = 0;
    data_burst_left = 0;
    meta_burst_left = 0;
    data_hold = 1'b0;
    meta_hold = 1'b0;
    data_scheduled = 1'b0;
    meta_scheduled = 1'b0;
  endtask

  task automatic wait_drained(input string label, input int limit);
    int waited = 0;
    while (!(source_idle() && data_expect.size() == 0 && meta_expect.size() == 0)) begin
      @(core_quiet);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: outputs did not drain in %0d cycles, %0d tiles queued, %0d data and %0d metadata tiles outstanding",
                       label, limit, source_queue.size() + source_active, data_expect.size(), meta_expect.size()));
        return;
      end
    end
    // Room for a stray word or beat to show up
    repeat (64) @(core_quiet);
  endtask

  function automatic real steady_interval();
    int n = meta_edges.size();
    if (n < 37) return -1.0;
    return real'(meta_edges[n - 3] - meta_edges[2]) / real'(n - 5);
  endfunction

  function automatic bit force_sampled(input longint edge_number);
    bit value = 1'b0;
    foreach (force_history[i]) begin
      if (64'(edge_number) > force_history[i].change_edge) value = force_history[i].value;
    end
    return value;
  endfunction

  // A tile enters the evaluator after its last beat and before its metadata leaves, and takes
  // force_raw as sampled at that edge.
  task automatic check_force_windows(input string label, input bit need_both);
    int  switches = 0;
    int  changes = 0;
    int  forced_tiles = 0;
    bit  previous = 1'b0;
    foreach (windows[i]) begin
      bit can_raw = 1'b0;
      bit can_set = 1'b0;
      for (longint e = longint'(windows[i].in_edge) + 1; e < longint'(windows[i].out_edge); e++) begin
        if (force_sampled(e)) can_raw = 1'b1;
        else can_set = 1'b1;
      end
      if (windows[i].forced ? !can_raw : !can_set) begin
        fail($sformatf("%s: tile %0d came out %s, but force_raw was %0d from its last beat (edge %0d) to its metadata (edge %0d)",
                       label, i, windows[i].forced ? string'("forced") : string'("unforced"), !windows[i].forced,
                       windows[i].in_edge, windows[i].out_edge));
      end
      if (i > 0 && windows[i].forced != windows[i - 1].forced) switches++;
      if (windows[i].forced) forced_tiles++;
    end
    foreach (force_history[i]) begin
      if (force_history[i].value != previous) changes++;
      previous = force_history[i].value;
    end
    if (windows.size() > 0 && windows[0].forced) switches++;
    if (switches > changes) fail($sformatf("%s: forced tiles change %0d times for %0d changes of force_raw", label, switches, changes));
    if (need_both && (forced_tiles == 0 || forced_tiles == windows.size())) begin
      fail($sformatf("%s: %0d of %0d tiles forced, the changes did not fall inside the traffic", label, forced_tiles, windows.size()));
    end
    $display("bench: %s, %0d tiles, %0d forced, %0d changes of force_raw", label, windows.size(), forced_tiles, changes);
  endtask

  // DIRECTED AND RANDOM SETS
  task automatic run_directed();
    expect_register(ADDR_STATUS, 32'd1, "STATUS after reset");
    queue_set(SET_DIRECTED);
    wait_drained("directed set", 100000);
    check_counters("directed set");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after the directed set");

    valid_gap_percent = 25;
    data_low_percent = 25;
    data_burst_max = 4;
    meta_low_percent = 25;
    meta_burst_max = 4;
    queue_set(SET_DIRECTED);
    wait_drained("directed set with stalls", 100000);
    check_counters("directed set with stalls");
  endtask

  task automatic run_random();
    valid_gap_percent = 10;
    queue_set(SET_RANDOM);
    wait_drained("random set", 400000);
    check_counters("random set");
    queue_set(SET_DIRECTED);
    wait_drained("directed set after the random set", 100000);
    check_counters("directed set after the random set");
  endtask

  // BACKPRESSURE
  task automatic queue_filler(input int number);
    int random_tiles = number < set_count[SET_RANDOM] ? number : set_count[SET_RANDOM];
    queue_tiles(SET_RANDOM, 0, random_tiles, 1'b0, 0);
    queue_tiles(SET_WORST, 0, number - random_tiles, 1'b0, 0);
  endtask

  task automatic run_backpressure();
    longint data_start;
    longint meta_start;
    longint data_words_start;
    longint meta_words_start;
    int     waited;

    // Random stalls on each output, then on both
    data_low_percent = 50;
    data_burst_max = 8;
    queue_set(SET_RANDOM);
    wait_drained("random set, data stalls", 400000);
    data_low_percent = 0;
    meta_low_percent = 50;
    meta_burst_max = 16;
    queue_set(SET_WORST);
    queue_set(SET_WORST);
    wait_drained("worst set, metadata stalls", 200000);
    valid_gap_percent = 10;
    data_low_percent = 40;
    data_burst_max = 24;
    meta_low_percent = 40;
    meta_burst_max = 24;
    queue_set(SET_RANDOM);
    queue_set(SET_WORST);
    wait_drained("random and worst sets, stalls on both", 400000);
    quiet_patterns();
    check_counters("random stalls");

    // Metadata held until the data stream stops
    data_start = data_tiles_done;
    meta_start = meta_beats_done;
    meta_hold = 1'b1;
    queue_filler(360);
    waited = 0;
    while (!(data_tiles_done > data_start && core_edge - last_data_edge > 400) && waited < 40000) begin
      @(core_quiet);
      waited++;
    end
    $display("bench: metadata held, data stream stopped %0d tiles ahead", data_tiles_done - data_start);
    if (meta_beats_done != meta_start) fail("metadata moved while m_axis_meta_tready was held low");
    if (source_idle()) fail("every tile went in before the data stream stopped, the hold proved nothing");
    if (data_tiles_done - data_start < 256 || data_tiles_done - data_start > 258) begin
      fail($sformatf("data stream led the held metadata by %0d tiles, expected 256 to 258 (FIFO and skid buffer)",
                     data_tiles_done - data_start));
    end
    meta_hold = 1'b0;
    wait_drained("release of the metadata hold", 100000);

    // Data held until the metadata stream stops
    meta_start = meta_beats_done;
    data_words_start = data_words_total;
    meta_words_start = meta_words_total;
    data_hold = 1'b1;
    queue_filler(120);
    waited = 0;
    while (!(meta_beats_done > meta_start && core_edge - last_meta_edge > 400) && waited < 40000) begin
      @(core_quiet);
      waited++;
    end
    $display("bench: data held, metadata stream stopped %0d tiles (%0d words) ahead",
             meta_beats_done - meta_start, (meta_words_total - meta_words_start) - (data_words_total - data_words_start));
    if (data_words_total != data_words_start) fail("data moved while m_axis_data_tready was held low");
    if (source_idle()) fail("every tile went in before the metadata stream stopped, the hold proved nothing");
    if (meta_words_total - meta_words_start < 58 || meta_words_total - meta_words_start > 67) begin
      fail($sformatf("metadata led the held data by %0d words, expected at most 67 (buffer, bypass and skid) and at least 58",
                     meta_words_total - meta_words_start));
    end
    data_hold = 1'b0;
    wait_drained("release of the data hold", 100000);

    // Long packer stalls, so that every tag and bank is held
    data_low_percent = 6;
    data_burst_max = 600;
    meta_low_percent = 30;
    meta_burst_max = 40;
    valid_gap_percent = 5;
    queue_set(SET_RANDOM);
    wait_drained("random set, long data stalls", 600000);
    quiet_patterns();
    check_counters("backpressure");
  endtask

  // FRAMING
  task automatic queue_framing_pass();
    int good = 0;
    for (int beats = 1; beats <= 7; beats++) begin
      queue_framing(beats, beats, 1'b0);
      queue_tiles(SET_DIRECTED, good++, 1, 1'b0, 0);
    end
    queue_framing(9, 9, 1'b0);
    queue_tiles(SET_DIRECTED, good++, 1, 1'b0, 0);
    queue_framing(12, 12, 1'b0);
    queue_tiles(SET_DIRECTED, good++, 1, 1'b0, 0);
    // A missing tlast discards the next tile up to its tlast
    queue_framing(8, 0, 1'b0);
    queue_framing(8, 8, 1'b1);
    queue_tiles(SET_DIRECTED, good++, 2, 1'b0, 0);
    good++;
    queue_framing(8, 0, 1'b0);
    queue_framing(3, 3, 1'b1);
    queue_tiles(SET_DIRECTED, good++, 1, 1'b0, 0);
    queue_framing(8, 0, 1'b0);
    queue_framing(13, 13, 1'b1);
    queue_tiles(SET_DIRECTED, good++, 1, 1'b0, 0);
    queue_framing(2, 2, 1'b0);
    queue_framing(5, 5, 1'b0);
    queue_framing(1, 1, 1'b0);
    queue_tiles(SET_DIRECTED, good++, 3, 1'b0, 0);
  endtask

  task automatic run_framing();
    queue_framing_pass();
    wait_drained("framing", 100000);
    check_counters("framing");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after framing errors");

    valid_gap_percent = 30;
    data_low_percent = 30;
    data_burst_max = 4;
    meta_low_percent = 30;
    meta_burst_max = 4;
    queue_framing_pass();
    queue_set(SET_DIRECTED);
    wait_drained("framing with stalls", 100000);
    check_counters("framing with stalls");
  endtask

  // CORE RESET
  task automatic wait_source_beat(input int beat, input int tiles_before);
    int waited = 0;
    int started = 0;
    longint done_before = count[TILES_IN];
    while (waited < 20000) begin
      @(core_quiet);
      waited++;
      if (count[TILES_IN] - done_before >= tiles_before && source_active && source_beat == beat - 1 && s_axis_tile_tvalid) return;
    end
    fail($sformatf("source never offered beat %0d", beat));
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit          done;
    int          waited;

    // Counters after a reset at idle
    queue_tiles(SET_RANDOM, 0, 6, 1'b0, 0);
    queue_framing(3, 3, 1'b0);
    wait_drained("traffic before a reset at idle", 20000);
    check_counters("before a reset at idle");
    @(core_quiet);
    core_reset_pulse(CORE_RESET_CYCLES);
    check_counters("after a reset at idle");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after a reset at idle");

    // Every beat of a tile transfer
    for (int beat = 1; beat <= 8; beat++) begin
      queue_tiles(SET_RANDOM, 7 * beat, 8, 1'b0, 0);
      wait_source_beat(beat, 3);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_drained($sformatf("reset at beat %0d", beat), 20000);
      check_counters($sformatf("after a reset at beat %0d", beat));
    end

    // Mid-output with stalls, then a beat and reads offered in the first cycle after the reset
    data_low_percent = 40;
    data_burst_max = 6;
    queue_tiles(SET_RANDOM, 60, 8, 1'b0, 0);
    waited = 0;
    while (!(source_idle() && data_word_index > 0 && m_axis_data_tvalid === 1'b1) && waited < 20000) begin
      @(core_quiet);
      waited++;
    end
    if (waited >= 20000) fail("no tile was seen in mid-output");
    core_reset_pulse(CORE_RESET_CYCLES);
    queue_tiles(SET_DIRECTED, 0, 4, 1'b0, core_edge + 1);
    expect_register(ADDR_TILES_OUT, 32'd0, "TILES_OUT read in the first cycle after a reset in mid-output");
    if (read_address_edge > core_reset_to + 12) begin
      fail($sformatf("read offered as rst_n rose after edge %0d was taken only at edge %0d", core_reset_to, read_address_edge));
    end
    expect_register(ADDR_DATA_WORDS, 32'd0, "DATA_WORDS after a reset in mid-output");
    wait_drained("tiles offered in the first cycle after a reset", 20000);
    check_counters("after a reset in mid-output");
    quiet_patterns();

    // Reset with tiles stalled behind a full output
    data_hold = 1'b1;
    queue_filler(40);
    repeat (400) @(core_quiet);
    core_reset_pulse(CORE_RESET_CYCLES);
    data_hold = 1'b0;
    wait_drained("reset with the outputs full", 40000);
    check_counters("after a reset with the outputs full");

    // Each phase of an AXI4-Lite write and read
    for (int phase = 0; phase < 8; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        value = '0;
        done = 1'b0;
        fork
          if (kind == 0) axil_write(ADDR_CONTROL, 32'd1, 4'hF, 0, 2, 3, done);
          else axil_read(ADDR_ID, 0, 4, value, done);
          begin
            repeat (phase) @(axil_sample);
            @(core_quiet);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
        join
        if (!done) begin
          fail($sformatf("%s in phase %0d of a core reset got no response", kind ? string'("read") : string'("write"), phase));
        end else if (kind == 1 && value !== id_expected) begin
          fail($sformatf("ID read in phase %0d of a core reset returned %08h", phase, value));
        end
        if (kind == 0) begin
          expect_register(ADDR_CONTROL, 32'd1, $sformatf("CONTROL written in phase %0d of a core reset", phase));
          write_register(ADDR_CONTROL, 32'd0);
        end
      end
    end

    // An access offered while the core is in reset
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        repeat (6) @(core_quiet);
        expect_register(ADDR_ID, id_expected, "ID read offered during a core reset");
        expect_register(ADDR_TILES_IN, 32'd0, "TILES_IN read offered during a core reset");
      end
    join

    // Good tiles after the resets
    valid_gap_percent = 10;
    data_low_percent = 20;
    meta_low_percent = 20;
    queue_set(SET_DIRECTED);
    wait_drained("directed set after core resets", 100000);
    quiet_patterns();
    check_counters("directed set after core resets");
  endtask

  // AXI4-LITE RESET
  task automatic run_axil_reset();
    logic [31:0] value;
    bit          done;
    longint      words_before;

    // Reset during traffic with force_raw set
    force_history.delete();
    windows.delete();
    valid_gap_percent = 10;
    data_low_percent = 20;
    data_burst_max = 4;
    meta_low_percent = 20;
    meta_burst_max = 4;
    queue_tiles(SET_RANDOM, 0, 80, 1'b1, 0);
    repeat (60) @(core_quiet);
    set_force_raw(1'b1);
    repeat (250) @(core_quiet);
    axil_reset_pulse(AXIL_RESET_CYCLES);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL read in the first cycle after s_axil_aresetn");
    if (read_address_edge > next_axil_edge(axil_reset_to) + 12) begin
      fail($sformatf("read offered as s_axil_aresetn rose after edge %0d was taken only at edge %0d", axil_reset_to, read_address_edge));
    end
    expect_register(ADDR_ID, id_expected, "ID after s_axil_aresetn");
    wait_drained("traffic through s_axil_aresetn", 100000);
    check_force_windows("s_axil_aresetn during traffic", 1'b1);
    quiet_patterns();
    check_counters("counters through s_axil_aresetn");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after s_axil_aresetn");

    // Each phase of a write and a read
    for (int phase = 0; phase < 8; phase++) begin
      for (int kind = 0; kind < 2; kind++) begin
        value = '0;
        done = 1'b0;
        fork
          if (kind == 0) axil_write(ADDR_CONTROL, 32'd1, 4'hF, 0, 2, 3, done);
          else axil_read(ADDR_ID, 0, 4, value, done);
          begin
            repeat (phase) @(axil_sample);
            @(core_quiet);
            axil_reset_pulse(AXIL_RESET_CYCLES);
          end
        join
        if (done && kind == 1 && value !== id_expected) fail($sformatf("ID read before s_axil_aresetn returned %08h", value));
        expect_register(ADDR_CONTROL, 32'd0, $sformatf("CONTROL after s_axil_aresetn in phase %0d of a %s", phase, kind ? string'("read") : string'("write")));
      end
    end
    check_counters("counters after s_axil_aresetn in transfer phases");

    // COUNTER_CLEAR cut by s_axil_aresetn, applied in full when committed before the port-closing edge
    for (int phase = 0; phase < 6; phase++) begin
      longint closing;
      logic [31:0] tiles_in;
      queue_tiles(SET_DIRECTED, phase, 3, 1'b0, 0);
      wait_drained("traffic before a cut clear", 20000);
      done = 1'b0;
      fork
        axil_write(ADDR_CLEAR, 32'h1F, 4'hF, phase % 2, 1, 0, done);
        begin
          repeat (phase / 2) @(axil_sample);
          @(core_quiet);
          closing = next_axil_edge(core_edge) + 4;
          axil_reset_pulse(AXIL_RESET_CYCLES);
        end
      join
      if (write_commit_edge != 0 && write_commit_edge < closing) begin
        for (int n = 0; n < 5; n++) count[n] = 0;
      end else if (write_commit_edge == closing) begin
        axil_read(ADDR_TILES_IN, 0, 0, tiles_in, done);
        if (tiles_in == 0) for (int n = 0; n < 5; n++) count[n] = 0;
      end
      check_counters($sformatf("clear committed at edge %0d, s_axil_aresetn closing at edge %0d", write_commit_edge, closing));
    end

    // A write offered in the first cycle after the reset
    @(core_quiet);
    axil_reset_pulse(AXIL_RESET_CYCLES);
    write_register(ADDR_CONTROL, 32'd1);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL written in the first cycle after s_axil_aresetn");
    write_register(ADDR_CONTROL, 32'd0);

    // Traffic still exact and counted
    queue_set(SET_DIRECTED);
    wait_drained("directed set after s_axil_aresetn", 100000);
    check_counters("directed set after s_axil_aresetn");
  endtask

  // BOTH RESETS
  task automatic run_resets_together();
    logic [31:0] value;
    bit          done;
    for (int parity = 0; parity < 2; parity++) begin
      for (int phase = -1; phase < 6; phase++) begin
        valid_gap_percent = 20;
        data_low_percent = 30;
        data_burst_max = 6;
        meta_low_percent = 30;
        meta_burst_max = 6;
        queue_tiles(SET_RANDOM, 13 * (phase + 2) + 100 * parity, 10, 1'b0, 0);
        repeat ($urandom_range(60, 20)) @(core_quiet);
        fork
          if (phase >= 0 && phase % 2 == 0) axil_write(ADDR_CONTROL, 32'd1, 4'hF, 0, 1, 2, done);
          if (phase >= 0 && phase % 2 == 1) axil_read(ADDR_ID, 1, 3, value, done);
          begin
            if (phase > 0) repeat (phase) @(axil_sample);
            @(core_quiet);
            while (core_edge % 2 != parity) @(core_quiet);
            both_reset_pulse();
          end
        join
        expect_register(ADDR_CONTROL, 32'd0, $sformatf("CONTROL after both resets (clk cycle %0d, phase %0d)", parity, phase));
        wait_drained($sformatf("traffic after both resets (clk cycle %0d, phase %0d)", parity, phase), 40000);
        check_counters($sformatf("after both resets (clk cycle %0d, phase %0d)", parity, phase));
      end
    end

    // Clean run
    quiet_patterns();
    queue_set(SET_DIRECTED);
    wait_drained("clean run after both resets", 100000);
    check_counters("clean run after both resets");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after both resets");
  endtask

  // REGISTERS
  int clear_cases [-1:5];

  // The clear write is offered so that its handshakes land two clk edges after this sample, and
  // one beat or word is let through at that edge plus offset. The outcome is judged by the edges
  // that were actually seen, so a slower slave only moves the case.
  task automatic clear_against_increment(input int counter, input int offset);
    longint planned;
    longint taken;
    longint increments_before;
    bit     done;
    logic [11:0] address = counter == TILES_OUT ? ADDR_TILES_OUT : ADDR_DATA_WORDS;
    write_register(ADDR_CLEAR, 32'(1 << counter));
    count[counter] = 0;
    increments_before = counter == TILES_OUT ? meta_beats_done : data_words_total;
    @(axil_sample);
    planned = core_edge + 3;
    if (counter == TILES_OUT) meta_schedule[planned + offset] = 1'b1;
    else data_schedule[planned + offset] = 1'b1;
    axil_write(ADDR_CLEAR, 32'(1 << counter), 4'hF, 0, 0, 0, done);
    repeat (6) @(core_quiet);
    taken = counter == TILES_OUT ? meta_edges[meta_edges.size() - 1] : last_data_edge;
    if ((counter == TILES_OUT ? meta_beats_done : data_words_total) != increments_before + 1 || taken != planned + offset) begin
      fail($sformatf("counter %0d: no single increment at edge %0d for the clear test", counter, planned + offset));
    end else if (!done || write_commit_edge == 0) begin
      fail("COUNTER_CLEAR write did not complete");
    end else begin
      int seen = int'(taken - write_commit_edge);
      if (seen >= -1 && seen <= 5) clear_cases[seen]++;
      // A beat taken up to the first clk edge after the commit is cleared with the count
      count[counter] = seen <= 1 ? 0 : 1;
      expect_register(address, 32'(count[counter]),
                      $sformatf("counter %0d after a clear committed at edge %0d and an increment at edge %0d", counter, write_commit_edge, taken));
    end
    meta_schedule.delete();
    data_schedule.delete();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit          done;
    bit          read_done;
    int          same_edge = 0;
    int          write_delays [8] = '{0, 0, 1, 0, 0, 2, 1, 3};
    int          read_delays [8] = '{0, 0, 0, 1, 2, 0, 1, 0};
    int          aw_delays [6] = '{0, 0, 0, 1, 4, 2};
    int          w_delays [6] = '{0, 1, 4, 0, 0, 2};
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC};
    logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_TILES_IN, ADDR_TILES_OUT, ADDR_RAW_TILES, ADDR_DROPPED, ADDR_DATA_WORDS};
    longint      planned;

    // Reset values and decoding
    expect_register(ADDR_ID, id_expected, "ID");
    expect_register(12'h001, id_expected, "ID at offset 0x001");
    expect_register(12'h003, id_expected, "ID at offset 0x003");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL reset value");
    expect_register(12'h006, 32'd0, "CONTROL at offset 0x006");
    expect_register(ADDR_STATUS, 32'd1, "STATUS reset value");
    expect_register(ADDR_CLEAR, 32'd0, "COUNTER_CLEAR reads 0");
    check_counters("counter reset values");

    // AW and W in either order
    for (int i = 0; i < 6; i++) begin
      axil_write(ADDR_CONTROL, 32'd1, 4'hF, aw_delays[i], w_delays[i], i % 3, done);
      if (!done) fail("CONTROL write did not complete");
      if (write_response_edge < write_commit_edge + 2) fail("B handshake on or before the commit edge");
      expect_register(ADDR_CONTROL, 32'd1, $sformatf("CONTROL after a write with AW delay %0d and W delay %0d", aw_delays[i], w_delays[i]));
      axil_write(ADDR_CONTROL, 32'd0, 4'hF, w_delays[i], aw_delays[i], 2 - i % 3, done);
      expect_register(ADDR_CONTROL, 32'd0, $sformatf("CONTROL cleared with AW delay %0d and W delay %0d", w_delays[i], aw_delays[i]));
    end

    // Byte strobes
    axil_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1110, 0, 0, 0, done);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after a write without byte 0");
    axil_write(ADDR_CONTROL, 32'h0000_0001, 4'b0001, 0, 0, 0, done);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL after a write of byte 0");
    axil_write(ADDR_CONTROL, 32'h0000_0000, 4'b0000, 0, 0, 0, done);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL after a write with no strobe");
    axil_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'b0001, 0, 0, 0, done);
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after byte 0 written with bit 0 clear");
    axil_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1111, 0, 0, 0, done);
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL other bits read 0");
    write_register(ADDR_CONTROL, 32'd0);

    // Read-only and unmapped offsets
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, $sformatf("unmapped offset %03h", unmapped[i]));
    end
    expect_register(ADDR_ID, id_expected, "ID after writes elsewhere");
    expect_register(ADDR_CONTROL, 32'd0, "CONTROL after writes elsewhere");
    expect_register(ADDR_STATUS, 32'd1, "STATUS after writes elsewhere");
    check_counters("counters after writes to read-only offsets");

    // A read and a write of CONTROL meeting on one edge
    for (int i = 0; i < 8; i++) begin
      logic [31:0] old_value = 32'(i % 2);
      logic [31:0] new_value = 32'((i + 1) % 2);
      fork
        axil_write(ADDR_CONTROL, new_value, 4'hF, write_delays[i], write_delays[i], 0, done);
        axil_read(ADDR_CONTROL, read_delays[i], 0, value, read_done);
      join
      if (!done || !read_done) fail("CONTROL read or write did not complete");
      if (read_address_edge == write_commit_edge) same_edge++;
      if (value !== (read_address_edge > write_commit_edge ? new_value : old_value)) begin
        fail($sformatf("CONTROL read at edge %0d with a write of %0d committed at edge %0d returned %08h",
                       read_address_edge, new_value, write_commit_edge, value));
      end
    end
    if (same_edge == 0) fail("no CONTROL read had its AR handshake on the edge of a write commit");
    $display("bench: %0d reads met a write commit on the same edge", same_edge);
    write_register(ADDR_CONTROL, 32'd0);

    // Responses held by bready and rready
    for (int i = 1; i <= 4; i++) begin
      axil_read(ADDR_ID, i % 2, i, value, read_done);
      if (!read_done || value !== id_expected) fail($sformatf("ID read with rready after %0d cycles returned %08h", i, value));
      axil_write(ADDR_CONTROL, 32'(i % 2), 4'hF, 0, 0, i, done);
      expect_register(ADDR_CONTROL, 32'(i % 2), $sformatf("CONTROL written with bready after %0d cycles", i));
    end

    // AR and a write on one edge to different registers
    fork
      axil_write(ADDR_CONTROL, 32'd1, 4'hF, 0, 0, 0, done);
      axil_read(ADDR_ID, 0, 0, value, read_done);
    join
    if (read_address_edge != write_commit_edge) fail("ID read and CONTROL write were not taken on one edge");
    if (!read_done || value !== id_expected) fail($sformatf("ID read beside a CONTROL write returned %08h", value));
    expect_register(ADDR_CONTROL, 32'd1, "CONTROL written beside an ID read");
    write_register(ADDR_CONTROL, 32'd0);

    // STATUS.idle with a tile held in either output
    data_hold = 1'b1;
    queue_tiles(SET_DIRECTED, 0, 3, 1'b0, 0);
    repeat (200) @(core_quiet);
    expect_register(ADDR_STATUS, 32'd0, "STATUS with data words held");
    data_hold = 1'b0;
    meta_hold = 1'b1;
    queue_tiles(SET_DIRECTED, 3, 3, 1'b0, 0);
    repeat (200) @(core_quiet);
    if (data_expect.size() != 0) fail("data words did not drain with only the metadata held");
    expect_register(ADDR_STATUS, 32'd0, "STATUS with metadata held");
    meta_hold = 1'b0;
    wait_drained("STATUS test", 20000);
    expect_register(ADDR_STATUS, 32'd1, "STATUS after the outputs drained");

    // COUNTER_CLEAR one bit at a time
    queue_set(SET_DIRECTED);
    queue_framing(4, 4, 1'b0);
    queue_tiles(SET_DIRECTED, 0, 2, 1'b0, 0);
    wait_drained("traffic before counter clears", 100000);
    check_counters("before counter clears");
    for (int n = 0; n < 5; n++) begin
      write_register(ADDR_CLEAR, 32'(1 << n));
      count[n] = 0;
      check_counters($sformatf("after clearing counter %0d", n));
    end
    queue_set(SET_DIRECTED);
    queue_framing(6, 6, 1'b0);
    wait_drained("traffic before a clear without strobe", 100000);
    axil_write(ADDR_CLEAR, 32'h1F, 4'b1110, 0, 0, 0, done);
    check_counters("after a clear without byte 0");
    axil_write(ADDR_CLEAR, 32'h1F, 4'b0001, 0, 0, 0, done);
    for (int n = 0; n < 5; n++) count[n] = 0;
    check_counters("after clearing every counter");

    // A clear against an increment: single beats and words taken at chosen edges around the commit
    meta_scheduled = 1'b1;
    meta_schedule.delete();
    queue_tiles(SET_DIRECTED, 0, 16, 1'b0, 0);
    while (!(source_idle() && data_expect.size() == 0)) @(core_quiet);
    repeat (50) @(core_quiet);
    clear_cases = '{default: 0};
    for (int offset = -1; offset <= 5; offset++) begin
      clear_against_increment(TILES_OUT, offset);
    end
    meta_scheduled = 1'b0;
    wait_drained("clear against metadata beats", 20000);

    data_scheduled = 1'b1;
    data_schedule.delete();
    queue_tiles(SET_DIRECTED, 0, 8, 1'b0, 0);
    while (!source_idle()) @(core_quiet);
    repeat (100) @(core_quiet);
    for (int offset = -1; offset <= 5; offset++) begin
      clear_against_increment(DATA_WORDS, offset);
    end
    data_scheduled = 1'b0;
    wait_drained("clear against data words", 20000);
    for (int offset = 0; offset <= 3; offset++) begin
      if (clear_cases[offset] == 0) fail($sformatf("no increment fell %0d edges after a clear commit", offset));
    end

    // A counter increment on the edge of a read's AR handshake
    meta_scheduled = 1'b1;
    meta_schedule.delete();
    queue_tiles(SET_DIRECTED, 0, 4, 1'b0, 0);
    while (!(source_idle() && data_expect.size() == 0)) @(core_quiet);
    repeat (50) @(core_quiet);
    write_register(ADDR_CLEAR, 32'h2);
    count[TILES_OUT] = 0;
    for (int offset = 0; offset < 2; offset++) begin
      @(axil_sample);
      planned = core_edge + 3;
      meta_schedule[planned] = 1'b1;
      axil_read(ADDR_TILES_OUT, 2 * offset, 0, value, read_done);
      repeat (4) @(core_quiet);
      if (meta_edges[meta_edges.size() - 1] == read_address_edge && value !== 32'(count[TILES_OUT] - 1)) begin
        fail($sformatf("TILES_OUT read on the edge of an increment returned %0d, expected the count before it, %0d",
                       value, count[TILES_OUT] - 1));
      end
      if (meta_edges[meta_edges.size() - 1] + 4 <= read_address_edge && value !== 32'(count[TILES_OUT])) begin
        fail($sformatf("TILES_OUT read four edges after an increment returned %0d, expected %0d", value, count[TILES_OUT]));
      end
      meta_schedule.delete();
    end
    meta_scheduled = 1'b0;
    wait_drained("increment against a read", 20000);
    check_counters("after clears against increments");

    // force_raw with the forced set
    set_force_raw(1'b1);
    queue_set(SET_FORCED);
    wait_drained("forced set", 100000);
    set_force_raw(1'b0);
    check_counters("forced set");

    // force_raw changed while tiles run
    force_history.delete();
    windows.delete();
    valid_gap_percent = 15;
    queue_tiles(SET_RANDOM, 0, set_count[SET_RANDOM] < 200 ? set_count[SET_RANDOM] : 200, 1'b1, 0);
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(300, 60)) @(core_quiet);
      set_force_raw(i % 2 == 0);
    end
    wait_drained("force_raw changes", 200000);
    check_force_windows("force_raw changed during traffic", 1'b1);
    quiet_patterns();
    check_counters("after force_raw changes");
  endtask

  // POWER WINDOWS AND THROUGHPUT
  task automatic print_window(input real from_ns, input real to_ns);
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", to_ns);
  endtask

  task automatic run_idle();
    real from_ns;
    repeat (100) @(core_quiet);
    from_ns = edge_time(core_edge + 1);
    repeat (4000) @(core_quiet);
    print_window(from_ns, edge_time(core_edge + 1));
    expect_register(ADDR_STATUS, 32'd1, "STATUS after the idle window");
    check_counters("idle");
  endtask

  task automatic queue_at_least(input int set, input int number);
    int queued = 0;
    while (queued < number) begin
      queue_set(set);
      queued += set_count[set];
    end
  endtask

  // The power windows of the loaded runs run between metadata beats, so that each holds the
  // processing of whole tiles. Input beats would not do in the sustained run, where staging lets
  // the input run up to sixteen tiles ahead of the evaluator.
  task automatic print_tile_window(input string label);
    int n = meta_edges.size();
    if (n < 8) begin
      fail($sformatf("%s has %0d tiles, too few for a power window", label, n));
      return;
    end
    print_window(edge_time(meta_edges[2]), edge_time(meta_edges[n - 2]));
    $display("bench: %s window over %0d tiles", label, n - 4);
  endtask

  task automatic run_quarter();
    first_beat_times.delete();
    meta_edges.delete();
    @(core_quiet);
    slot_tiles = 4;
    slot_origin = core_edge + 1;
    queue_set(SET_SCENE);
    wait_drained("quarter load", 400000);
    slot_tiles = 0;
    print_tile_window("quarter load");
    check_counters("quarter load");
  endtask

  task automatic report_intervals(input string label, input longint stalls);
    int histogram [int];
    string text = "";
    for (int i = 3; i < meta_edges.size() - 2; i++) histogram[int'(meta_edges[i] - meta_edges[i - 1])]++;
    foreach (histogram[gap]) text = {text, $sformatf(" %0d x %0d", histogram[gap], gap)};
    $display("bench: %s, %0d tiles, metadata intervals%s, %0d cycles with a beat waiting for s_axis_tile_tready",
             label, meta_edges.size(), text, stalls);
  endtask

  task automatic run_workload();
    real worst;
    real split;
    real ingest;
    real scene;
    int  goal = 192 / lanes < 8 ? 8 : 192 / lanes;
    longint stalls;

    meta_edges.delete();
    stalls = input_stalls;
    queue_at_least(SET_WORST, 40);
    wait_drained("worst set", 100000);
    worst = steady_interval();
    report_intervals("worst set", input_stalls - stalls);
    $display("FIGURE worst_tile_cycles %0.2f", worst);

    // Compressed fully split tiles alone, so no raw tile shortens the packer's share
    meta_edges.delete();
    stalls = input_stalls;
    queue_at_least(SET_SPLIT, 40);
    wait_drained("split set", 100000);
    split = steady_interval();
    report_intervals("split set", input_stalls - stalls);
    $display("FIGURE split_tile_cycles %0.2f", split);

    meta_edges.delete();
    stalls = input_stalls;
    queue_at_least(SET_INGEST, 40);
    wait_drained("ingest set", 100000);
    ingest = steady_interval();
    report_intervals("ingest set", input_stalls - stalls);
    $display("FIGURE ingest_tile_cycles %0.2f", ingest);

    meta_edges.delete();
    first_beat_times.delete();
    stalls = input_stalls;
    queue_at_least(SET_SCENE, 40);
    wait_drained("scene set", 200000);
    scene = steady_interval();
    report_intervals("scene set", input_stalls - stalls);
    $display("FIGURE scene_tile_cycles %0.2f", scene);
    print_tile_window("scene");
    check_counters("workload");

    if (worst < 0.0 || split < 0.0 || ingest < 0.0 || scene < 0.0) fail("fewer than 37 tiles measured in a throughput run");
    if (worst > real'(goal)) fail($sformatf("worst_tile_cycles %0.2f over the goal of %0d at %0d lanes", worst, goal, lanes));
    if (split > real'(goal)) fail($sformatf("split_tile_cycles %0.2f over the goal of %0d at %0d lanes", split, goal, lanes));
    if (ingest > 8.0) fail($sformatf("ingest_tile_cycles %0.2f over the goal of 8", ingest));
  endtask

  // RUN
  longint watchdog_cycles = 2000000;

  initial begin : watchdog
    forever begin
      @(core_quiet);
      if (core_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  initial begin : main
    int          seed;
    int          sets [$];
    logic [31:0] id;
    bit          done;
    int          waited;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($urandom(seed));

    case (test_name)
      "directed":        sets = '{SET_DIRECTED};
      "random":          sets = '{SET_RANDOM, SET_DIRECTED};
      "backpressure":    sets = '{SET_RANDOM, SET_WORST};
      "framing":         sets = '{SET_RANDOM, SET_DIRECTED};
      "core_reset":      sets = '{SET_RANDOM, SET_DIRECTED, SET_WORST};
      "axil_reset":      sets = '{SET_RANDOM, SET_DIRECTED};
      "resets_together": sets = '{SET_RANDOM, SET_DIRECTED};
      "registers":       sets = '{SET_DIRECTED, SET_FORCED, SET_RANDOM};
      "idle":            sets = '{};
      "quarter":         sets = '{SET_SCENE};
      "workload":        sets = '{SET_WORST, SET_SPLIT, SET_INGEST, SET_SCENE};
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

    // Both resets are low from time zero, and nothing is judged until they have acted
    core_reset_from = 0;
    axil_reset_from = 0;
    repeat (40) @(core_quiet);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    core_reset_to = core_edge;
    axil_reset_to = core_edge;
    repeat (12) @(core_quiet);
    checks_on = 1'b1;
    sinks_on = 1'b1;
    $display("bench: %s, clk period %0.3f ns, reset released at edge %0d", test_name, period_ns, core_reset_to);
    waited = 0;
    while (s_axis_tile_tready !== 1'b1 && waited < 32) begin
      @(core_quiet);
      waited++;
    end
    if (s_axis_tile_tready !== 1'b1) fail("s_axis_tile_tready did not rise after reset");

    axil_read(ADDR_ID, 0, 0, id, done);
    if (!done || id[31:8] !== 24'h5A4300 || !(id[7:0] == 8 || id[7:0] == 16 || id[7:0] == 32)) begin
      fail($sformatf("ID read %08h, expected 5A4300 and a legal LANES", id));
    end else begin
      lanes = id[7:0];
      id_expected = id;
    end

    case (test_name)
      "directed":        run_directed();
      "random":          run_random();
      "backpressure":    run_backpressure();
      "framing":         run_framing();
      "core_reset":      run_core_reset();
      "axil_reset":      run_axil_reset();
      "resets_together": run_resets_together();
      "registers":       run_registers();
      "idle":            run_idle();
      "quarter":         run_quarter();
      "workload":        run_workload();
      default: ;
    endcase

    // Every expected tile must have come out
    quiet_patterns();
    wait_drained("end of run", 100000);
    if (data_expect.size() != 0 || meta_expect.size() != 0 || !source_idle() || data_word_index != 0) begin
      fail($sformatf("end of run: %0d data and %0d metadata tiles never came out", data_expect.size(), meta_expect.size()));
    end
    $display("bench: %0d tiles and %0d data words checked in %0d cycles", tiles_checked, words_checked, core_edge);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
