module tdp_tb;
  import tdp_model::*;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE = 12'h00C;
  localparam bit [11:0] ADDRESS_FILTER_COEF = 12'h010;
  localparam bit [11:0] ADDRESS_THRESHOLD = 12'h014;
  localparam bit [11:0] ADDRESS_GATE = 12'h018;
  localparam bit [11:0] ADDRESS_TRACK_CONFIG = 12'h01C;
  localparam bit [11:0] ADDRESS_HYPOTHESES = 12'h020;
  localparam bit [11:0] ADDRESS_COMMITTED = 12'h024;
  localparam bit [11:0] ADDRESS_EXPOSURES = 12'h040;
  localparam bit [11:0] ADDRESS_FRAMING_ERRORS = 12'h044;
  localparam bit [11:0] ADDRESS_CANDIDATES = 12'h048;
  localparam bit [11:0] ADDRESS_DROPPED = 12'h04C;
  localparam bit [11:0] ADDRESS_TRACKS = 12'h050;
  localparam bit [11:0] ADDRESS_LIST0_INFO = 12'h054;
  localparam bit [11:0] ADDRESS_LIST1_INFO = 12'h058;
  localparam bit [11:0] ADDRESS_STORE = 12'h800;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // a commit or register reset is taken by an exposure that starts this close to it either way
  localparam int CONFIG_WINDOW = 6;

  real period_ns;
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;

  logic px_valid = 0;
  logic px_sof = 0;
  logic [95:0] px_data = 0;

  wire trk_valid;
  logic trk_ready = 0;
  wire [31:0] trk_data;
  wire trk_last;

  logic s_axil_awvalid = 0;
  wire s_axil_awready;
  logic [11:0] s_axil_awaddr = 0;
  logic [2:0] s_axil_awprot = 0;
  logic s_axil_wvalid = 0;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  wire s_axil_bvalid;
  logic s_axil_bready = 0;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid = 0;
  wire s_axil_arready;
  logic [11:0] s_axil_araddr = 0;
  logic [2:0] s_axil_arprot = 0;
  wire s_axil_rvalid;
  logic s_axil_rready = 0;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire irq;
  wire [7:0] scan_out;

  tdp_top dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .px_valid       (px_valid),
    .px_sof         (px_sof),
    .px_data        (px_data),
    .trk_valid      (trk_valid),
    .trk_ready      (trk_ready),
    .trk_data       (trk_data),
    .trk_last       (trk_last),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // each domain is in reset from the second edge after its pin falls to the second edge after it rises
  logic pixel_sync0 = 1;
  logic pixel_sync1 = 1;
  logic cfg_sync0 = 1;
  logic cfg_sync1 = 1;
  logic pixel_reset_late = 0;
  logic cfg_reset_late = 0;

  // nothing is judged before the first reset has acted
  bit armed = 0;
  always @(posedge clk) begin
    pixel_sync0 <= rst_n;
    pixel_sync1 <= pixel_sync0;
    pixel_reset_late <= !pixel_sync1;
  end
  always @(posedge cfg_clk) begin
    cfg_sync0 <= cfg_rst_n;
    cfg_sync1 <= cfg_sync0;
    cfg_reset_late <= !cfg_sync1;
  end

  string test_name;
  int seed = 0;
  class random_source;
    int unsigned state;

    function new(int seed_value);
      state = 32'h9E37_79B9 ^ (seed_value * 32'h85EB_CA6B);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction
  endclass

  random_source chance;

  function automatic int unsigned random_word();
    return chance.word();
  endfunction

  function automatic int random_below(int limit);
    return chance.below(limit);
  endfunction

  bit failed = 0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s (cycle %0d, test %s)", message, cycle, test_name);
    failed = 1;
    $finish;
  endfunction

  // reference model state
  pixel_model pixels;
  linker_model linker;
  int slot_count = 0;

  class exposure_entry;
    longint start;
    int beats;
    bit early;
    bit fill;
    bit closed;
    bit [95:0] data[BEATS];
    int residual[PIXELS];
  endclass

  exposure_entry exposures[$];
  exposure_entry current = null;
  bit exposure_open = 0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;
  longint beats_taken = 0;

  // configuration as written, committed and taken
  typedef struct {
    longint cycle;
    config_set set;
  } config_event;

  config_event config_history[$];
  config_set staging;
  config_set committed;
  bit [5:0] irq_enable = 0;

  // expected register contents of the pixel domain
  int expect_exposures = 0;
  int expect_framing = 0;
  int expect_candidates = 0;
  int expect_dropped = 0;
  bit dropped_known = 0;
  bit [5:0] expect_status = 0;
  bit status_dropped_known = 0;

  // report stream
  bit [31:0] report_words[$];
  bit [31:0] record_candidates[$];
  bit [31:0] record_ends[$];
  int expected_record = 0;
  bit stream_cut = 0;
  bit pixel_was_running = 0;
  int ready_mode = 0;
  int ready_low_percent = 0;
  bit require_no_drops = 0;
  int total_dropped = 0;
  int total_merges = 0;
  int records_checked = 0;
  int candidates_checked = 0;
  int ends_checked = 0;
  int outcome_count[4] = '{0, 0, 0, 0};
  int end_reason_count[2] = '{0, 0};
  bit saw_velocity_limit = 0;
  int closing_kept[int];
  int closing_beyond[int];
  int closing_seed_full[int];
  int closing_no_free[int];
  int closing_dropped[int];
  int closing_active[int];

  // scene
  typedef struct {
    int x;
    int y;
    int vx;
    int vy;
    int amplitude;
    int shape;
    int first;
    int last;
    bit [63:0] dark;
  } source_item;

  class scene;
    source_item sources[$];
    int background;
    int noise;
    int hot_pixels;
    random_source chance;

    function new(random_source generator);
      chance = generator;
      background = 400;
      noise = 12;
      hot_pixels = 0;
    endfunction

    function void add_spot(ref int pixel[PIXELS], input int x, input int y, input int amount);
      if (x >= 0 && y >= 0 && x < SIDE && y < SIDE)
        pixel[y * SIDE + x] += amount;
    endfunction

    function void render(input int time_index, output bit [95:0] data[BEATS]);
      int pixel[PIXELS];
      int x;
      int y;
      int a;
      for (int i = 0; i < PIXELS; i++)
        pixel[i] = background + (noise > 0 ? chance.below(2 * noise + 1) - noise : 0);
      foreach (sources[n])
        if (time_index >= sources[n].first && time_index <= sources[n].last
            && !(time_index - sources[n].first < 64 && sources[n].dark[time_index - sources[n].first])) begin
          x = (sources[n].x + sources[n].vx * (time_index - sources[n].first) + 8) >>> 4;
          y = (sources[n].y + sources[n].vy * (time_index - sources[n].first) + 8) >>> 4;
          a = sources[n].amplitude;
          case (sources[n].shape)
            0: add_spot(pixel, x, y, a);
            1: begin
              add_spot(pixel, x, y, a);
              add_spot(pixel, x - 1, y, a / 3);
              add_spot(pixel, x + 1, y, a / 3);
              add_spot(pixel, x, y - 1, a / 3);
              add_spot(pixel, x, y + 1, a / 3);
              add_spot(pixel, x - 1, y - 1, a / 8);
              add_spot(pixel, x + 1, y - 1, a / 8);
              add_spot(pixel, x - 1, y + 1, a / 8);
              add_spot(pixel, x + 1, y + 1, a / 8);
            end
            2: begin
              add_spot(pixel, x, y, a);
              add_spot(pixel, x + 1, y, a);
            end
            3: begin
              add_spot(pixel, x, y, a);
              add_spot(pixel, x + 1, y, a);
              add_spot(pixel, x, y + 1, a);
              add_spot(pixel, x + 1, y + 1, a);
            end
            default: begin
              add_spot(pixel, x, y, a);
              add_spot(pixel, x, y + 1, a);
            end
          endcase
        end
      for (int n = 0; n < hot_pixels; n++)
        add_spot(pixel, chance.below(SIDE), chance.below(SIDE), 2500);
      for (int i = 0; i < PIXELS; i++) begin
        if (pixel[i] < 0)
          pixel[i] = 0;
        if (pixel[i] > 4095)
          pixel[i] = 4095;
      end
      for (int i = 0; i < PIXELS; i++) begin
        x = i % SIDE;
        y = i / SIDE;
        data[beat_of(x, y)][12 * (x % 8) +: 12] = 12'(pixel[i]);
      end
    endfunction

    // position in whole pixels, velocity in sixteenths of a pixel an exposure
    function void add_source(int x, int y, int vx, int vy, int amplitude, int shape, int first, int last);
      source_item item;
      item.x = x * 16;
      item.y = y * 16;
      item.vx = vx;
      item.vy = vy;
      item.amplitude = amplitude;
      item.shape = shape;
      item.first = first;
      item.last = last;
      item.dark = 0;
      sources.push_back(item);
    endfunction

    function void transient_sources(int count, int row_low, int row_high, int time_index, int amplitude);
      for (int n = 0; n < count; n++)
        add_source(chance.below(SIDE), row_low + chance.below(row_high - row_low + 1), 0, 0, amplitude, 0, time_index, time_index);
    endfunction

    function void moving_sources(int count, int first, int last);
      for (int n = 0; n < count; n++)
        add_source(6 + chance.below(52), 6 + chance.below(52), chance.below(41) - 20, chance.below(41) - 20,
                   1800 + chance.below(1500), 1, first, last);
    endfunction

    function void grid(int first, int last);
      for (int i = 0; i < 256; i++)
        add_source(4 * (i % 16) + 1, 4 * (i / 16) + 1, 16, 0, 2500, 0, first, last);
    endfunction

    function void scattered(int count, int time_index);
      for (int n = 0; n < count; n++)
        add_source(2 + chance.below(60), 2 + chance.below(60), 0, 0, 2500, 0, time_index, time_index);
    endfunction

    // a source for each of sixteen slots
    function void tracked_grid(int first, int last, bit blinking);
      for (int k = 0; k < 16; k++) begin
        add_source(4 + 13 * (k % 4), 10 + 13 * (k / 4), 9 + 3 * (k % 4) + k / 4, -7 + 4 * (k / 4) + k % 4, 2600, 1,
                   first, blinking ? last + k % 4 : last);
        if (blinking) begin
          sources[sources.size() - 1].dark[4 + k % 3] = 1;
          sources[sources.size() - 1].dark[8 + k % 4] = 1;
        end
      end
    endfunction
  endclass

  scene world;
  int scene_time = 0;

  // pixel bus
  typedef struct {
    bit valid;
    bit sof;
    bit [95:0] data;
  } beat_item;

  beat_item beat_queue[$];

  // one exposure of the scene, cut short by the gap or the next px_sof
  task automatic queue_exposure(int beats = BEATS, int gap = 0);
    bit [95:0] data[BEATS];
    world.render(scene_time, data);
    scene_time++;
    queue_data(data, beats, gap);
  endtask

  task automatic queue_data(bit [95:0] data[BEATS], int beats = BEATS, int gap = 0);
    beat_item item;
    for (int b = 0; b < beats; b++) begin
      item.valid = 1;
      item.sof = b == 0;
      item.data = data[b];
      beat_queue.push_back(item);
    end
    queue_gap(gap);
  endtask

  task automatic queue_gap(int cycles);
    beat_item item;
    item.valid = 0;
    item.sof = 0;
    item.data = 0;
    for (int n = 0; n < cycles; n++)
      beat_queue.push_back(item);
  endtask

  task automatic queue_loose_beats(int count, bit with_sof_between);
    beat_item item;
    for (int n = 0; n < count; n++) begin
      item.valid = 1;
      item.sof = with_sof_between && n % 7 == 3;
      item.data = {random_word(), random_word(), random_word()};
      beat_queue.push_back(item);
    end
  endtask

  function automatic void close_exposure(bit early);
    bit was_fill;
    current.early = early;
    pixels.run(current.data, current.beats, current.residual, was_fill);
    current.fill = was_fill;
    current.closed = 1;
    exposure_open = 0;
    if (early) begin
      expect_framing++;
      expect_status[1] = 1;
    end
  endfunction

  // the block's view of the bus, for the beat registered at the coming edge
  function automatic void frame(beat_item item);
    bit counted;
    counted = 0;
    if (item.valid && item.sof) begin
      if (exposure_open)
        close_exposure(1);
      current = new;
      current.start = cycle + 1;
      current.beats = 1;
      current.data[0] = item.data;
      current.closed = 0;
      exposures.push_back(current);
      exposure_open = 1;
      counted = 1;
      expect_exposures++;
      if (exposures.size() > 60000)
        fail("exposure numbers would wrap");
    end else if (item.valid) begin
      if (exposure_open) begin
        current.data[current.beats] = item.data;
        current.beats++;
        counted = 1;
        if (current.beats == BEATS)
          close_exposure(0);
      end
    end else if (exposure_open) begin
      close_exposure(1);
    end
    if (counted) begin
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle + 1;
      last_beat_cycle = cycle + 1;
    end
  endfunction

  function automatic void on_pixel_reset();
    exposures.delete();
    current = null;
    exposure_open = 0;
    pixels.reset();
    linker.reset();
    expected_record = 0;
    report_words.delete();
    record_candidates.delete();
    record_ends.delete();
    expect_exposures = 0;
    expect_framing = 0;
    expect_candidates = 0;
    expect_dropped = 0;
    dropped_known = 1;
    expect_status = 0;
    status_dropped_known = 1;
  endfunction

  function automatic bit decide_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      default: return random_below(100) >= ready_low_percent;
    endcase
  endfunction

  bit previous_valid = 0;
  bit previous_ready = 0;
  bit [31:0] previous_data = 0;
  bit previous_last = 0;

  // pixel-domain driver and track stream monitor
  always @(negedge clk) begin
    beat_item item;
    if (!pixel_sync1 && pixel_was_running)
      on_pixel_reset();
    pixel_was_running = pixel_sync1;
    if (pixel_sync1 && rst_n)
      stream_cut = 0;

    item.valid = 0;
    item.sof = 0;
    item.data = 0;
    if (beat_queue.size() != 0)
      item = beat_queue.pop_front();
    px_valid = item.valid;
    px_sof = item.sof;
    px_data = item.data;
    if (pixel_sync1)
      frame(item);

    if (armed && previous_valid && !previous_ready && pixel_sync1 && !pixel_reset_late
        && (!trk_valid || trk_data != previous_data || trk_last != previous_last))
      fail("trk_valid dropped or trk_data changed before the word was taken");
    trk_ready = decide_ready();
    previous_valid = trk_valid;
    previous_ready = trk_ready;
    previous_data = trk_data;
    previous_last = trk_last;
    if (armed && trk_valid && trk_ready) begin
      if (!pixel_sync1 && !pixel_reset_late)
        fail("word taken from trk_data while the pixel domain is in reset");
      if (!stream_cut)
        take_word(trk_data, trk_last);
    end
  end

  function automatic int report_length(bit [3:0] kind);
    case (kind)
      4'd1: return 2;
      4'd2: return 3;
      4'd3: return 5;
      default: return 0;
    endcase
  endfunction

  function automatic void take_word(bit [31:0] word, bit last);
    int length;
    report_words.push_back(word);
    length = report_length(report_words[0][31:28]);
    if (length == 0)
      fail($sformatf("report of unknown type %0d (word %08h)", report_words[0][31:28], report_words[0]));
    if (report_words.size() == length) begin
      if (!last)
        fail($sformatf("trk_last low on the last word of a type %0d report", report_words[0][31:28]));
      process_report();
      report_words.delete();
    end else if (last) begin
      fail($sformatf("trk_last high on word %0d of a type %0d report", report_words.size() - 1, report_words[0][31:28]));
    end
  endfunction

  function automatic void process_report();
    case (report_words[0][31:28])
      4'd1: begin
        if (record_ends.size() != 0)
          fail("candidate report after a track end report of the same record");
        record_candidates.push_back(report_words[0]);
        record_candidates.push_back(report_words[1]);
      end
      4'd2: begin
        record_ends.push_back(report_words[0]);
        record_ends.push_back(report_words[1]);
        record_ends.push_back(report_words[2]);
      end
      default: check_record();
    endcase
  endfunction

  function automatic string show_candidate(bit [31:0] word0, bit [31:0] word1);
    return $sformatf("%08h %08h (x %0d y %0d outcome %0d slot %0d exposure %0d cycle %0d F %0d)", word0, word1,
                     word0[13:8], word0[19:14], word0[27:26], word0[25:20], word0[7:0], word1[31:22],
                     signed_field(word1[19:0], 20));
  endfunction

  function automatic string show_end(bit [31:0] word0, bit [31:0] word1, bit [31:0] word2);
    return $sformatf("%08h %08h %08h (slot %0d reason %0d exposure %0d p %0d,%0d v %0d,%0d)", word0, word1, word2,
                     word0[25:20], word0[27], word0[15:0], signed_field(word1[11:0], 12), signed_field(word1[27:16], 12),
                     signed_field(word2[7:0], 8), signed_field(word2[15:8], 8));
  endfunction

  // the configuration an exposure took, among those it may have taken, by its generation
  function automatic bit resolve_config(longint start, int generation, output config_set set, output int choices);
    config_set earlier;
    bit found;
    found = 0;
    choices = 0;
    earlier = config_history[0].set;
    foreach (config_history[i])
      if (config_history[i].cycle <= start - CONFIG_WINDOW)
        earlier = config_history[i].set;
    if (earlier.generation == generation) begin
      set = earlier;
      found = 1;
    end
    choices = 1;
    foreach (config_history[i])
      if (config_history[i].cycle > start - CONFIG_WINDOW && config_history[i].cycle <= start + CONFIG_WINDOW) begin
        choices++;
        if (config_history[i].set.generation == generation) begin
          set = config_history[i].set;
          found = 1;
        end
      end
    return found;
  endfunction

  // candidates of an exposure without a reported generation, or -1 where the timing decides
  function automatic int merged_detections(exposure_entry entry);
    candidate found[$];
    int count;
    count = -1;
    foreach (config_history[i])
      if (config_history[i].cycle <= entry.start + CONFIG_WINDOW
          && (i == config_history.size() - 1 || config_history[i + 1].cycle > entry.start - CONFIG_WINDOW)) begin
        detect(entry.residual, entry.fill, entry.beats, config_history[i].set, found);
        if (count >= 0 && count != found.size())
          return -1;
        count = found.size();
      end
    return count;
  endfunction

  function automatic void check_record();
    bit [31:0] closing[5];
    bit [31:0] expected[5];
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] ends[$];
    candidate found[$];
    config_set set;
    exposure_entry entry;
    int number;
    int merges;
    int kept;
    int detected;
    int extra;
    int count;
    int choices;
    bit detected_known;

    foreach (closing[i])
      closing[i] = report_words[i];
    number = closing[0][15:0];
    merges = closing[3][31:16];
    if (number != expected_record)
      fail($sformatf("closing report for exposure %0d where exposure %0d was due", number, expected_record));
    for (int j = 0; j <= merges; j++)
      if (number + j >= exposures.size() || !exposures[number + j].closed)
        fail($sformatf("closing report of exposure %0d with %0d merged, but exposure %0d has not ended", number, merges, number + j));
    entry = exposures[number];
    if (!resolve_config(entry.start, closing[1][31:28], set, choices))
      fail($sformatf("exposure %0d reports configuration generation %0d, which it could not have taken", number, closing[1][31:28]));

    detect(entry.residual, entry.fill, entry.beats, set, found);
    kept = record_candidates.size() / 2;
    if (kept > found.size())
      fail($sformatf("exposure %0d: %0d candidate reports, but only %0d candidates exist", number, kept, found.size()));

    linker.start_record();
    for (int i = 0; i < kept; i++) begin
      linker.take(found[i], number, set, word0, word1);
      if (word0 != record_candidates[2*i] || word1 != record_candidates[2*i+1])
        fail($sformatf("exposure %0d candidate %0d: expected %s, seen %s", number, i, show_candidate(word0, word1),
                       show_candidate(record_candidates[2*i], record_candidates[2*i+1])));
    end
    candidates_checked += kept;
    for (int i = 0; i < kept; i++)
      outcome_count[record_candidates[2*i][27:26]]++;

    for (int j = 0; j <= merges; j++)
      linker.end_step(number + j, set, ends);
    for (int i = 0; i < ends.size() || i < record_ends.size(); i += 3) begin
      if (i >= ends.size())
        fail($sformatf("exposure %0d: unexpected track end report %s", number, show_end(record_ends[i], record_ends[i+1], record_ends[i+2])));
      if (i >= record_ends.size())
        fail($sformatf("exposure %0d: missing track end report %s", number, show_end(ends[i], ends[i+1], ends[i+2])));
      if (ends[i] != record_ends[i] || ends[i+1] != record_ends[i+1] || ends[i+2] != record_ends[i+2])
        fail($sformatf("exposure %0d track end: expected %s, seen %s", number, show_end(ends[i], ends[i+1], ends[i+2]),
                       show_end(record_ends[i], record_ends[i+1], record_ends[i+2])));
    end
    ends_checked += ends.size() / 3;
    for (int i = 0; i < ends.size(); i += 3) begin
      end_reason_count[ends[i][27]]++;
      if (ends[i+2][7:0] == 8'h7F || ends[i+2][7:0] == 8'h80 || ends[i+2][15:8] == 8'h7F || ends[i+2][15:8] == 8'h80)
        saw_velocity_limit = 1;
    end

    detected = found.size();
    detected_known = 1;
    extra = 0;
    for (int j = 1; j <= merges; j++) begin
      count = merged_detections(exposures[number + j]);
      if (count < 0)
        detected_known = 0;
      else
        extra += count;
    end

    closing_words(entry.early, entry.fill, entry.beats, number, set.generation, detected + extra,
                  detected + extra - kept, linker.beyond_list, linker.seed_full, merges, linker.no_free_slot,
                  linker.active_count(), expected);
    if (merges == 0) begin
      if (closing[0] != expected[0])
        fail($sformatf("exposure %0d closing word 0: expected %08h, seen %08h", number, expected[0], closing[0]));
    end else if (closing[0][31:28] != 3 || closing[0][15:0] != number) begin
      fail($sformatf("exposure %0d closing word 0: %08h", number, closing[0]));
    end
    if (detected_known && closing[1] != expected[1])
      fail($sformatf("exposure %0d closing word 1: expected %08h, seen %08h (kept %0d)", number, expected[1], closing[1], kept));
    if (!detected_known && (closing[1][27:16] < detected || closing[1][27:16] - closing[1][11:0] != kept))
      fail($sformatf("exposure %0d closing word 1: %08h with %0d kept", number, closing[1], kept));
    for (int i = 2; i < 5; i++)
      if (closing[i] != expected[i])
        fail($sformatf("exposure %0d closing word %0d: expected %08h, seen %08h", number, i, expected[i], closing[i]));

    linker.close_list(number, !entry.fill && merges == 0);
    for (int j = 1; j <= merges; j++)
      linker.list_known[(number + j) % 2] = 0;

    expect_candidates += closing[1][27:16];
    expect_dropped += closing[1][11:0];
    if (closing[1][11:0] != 0)
      expect_status[2] = 1;
    if (merges != 0) begin
      dropped_known = 0;
      status_dropped_known = 0;
      expect_status[4] = 1;
      total_merges += merges;
    end
    if (ends.size() != 0)
      expect_status[3] = 1;
    expect_status[0] = 1;
    total_dropped += closing[1][11:0];
    if (require_no_drops && (closing[1][11:0] != 0 || merges != 0))
      fail($sformatf("exposure %0d dropped %0d candidates and merged %0d ends under light back-pressure", number, closing[1][11:0], merges));
    if (merges == 0)
      beats_taken += entry.beats;

    closing_kept[number] = kept;
    closing_beyond[number] = linker.beyond_list;
    closing_seed_full[number] = linker.seed_full;
    closing_no_free[number] = linker.no_free_slot;
    closing_dropped[number] = closing[1][11:0];
    closing_active[number] = closing[4][6:0];
    expected_record = number + merges + 1;
    records_checked++;
    record_candidates.delete();
    record_ends.delete();
  endfunction

  // configuration port, driven half a cycle ahead of each cfg_clk edge
  bit axi_abort = 0;
  longint write_cycle = 0;
  longint read_address_cycle = 0;

  task automatic cfg_step();
    do
      @(negedge clk);
    while (cfg_clk != 0);
  endtask

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  // one write and one read at a time, each served by its own process
  bit write_request = 0;
  bit write_done = 0;
  bit [11:0] write_address = 0;
  bit [31:0] write_data = 0;
  bit [3:0] write_strobe = 0;
  int write_order = 0;
  bit [1:0] write_response = 0;
  bit read_request = 0;
  bit read_done = 0;
  bit [11:0] read_address = 0;
  bit [31:0] read_data = 0;
  bit [1:0] read_response = 0;

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           input int order, output bit [1:0] response);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_order = order;
    write_done = 0;
    write_request = 1;
    wait (write_done);
    response = write_response;
    write_request = 0;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    wait (!read_request);
    read_address = address;
    read_done = 0;
    read_request = 1;
    wait (read_done);
    data = read_data;
    response = read_response;
    read_request = 0;
  endtask

  always begin
    int waited;
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    wait (write_request && !write_done);
    address_delay = write_order == 2 ? 2 : 0;
    data_delay = write_order == 1 ? 2 : 0;
    address_done = 0;
    data_done = 0;
    write_response = 2'b11;
    waited = 0;
    cfg_step();
    while (!(address_done && data_done) && !axi_abort && cfg_rst_n) begin
      s_axil_awvalid = !address_done && address_delay == 0;
      s_axil_awaddr = write_address;
      s_axil_awprot = 3'(random_below(8));
      s_axil_wvalid = !data_done && data_delay == 0;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      settle();
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1;
      write_cycle = cycle + 1;
      waited++;
      if (waited > 400)
        fail($sformatf("write to %03h never accepted", write_address));
      cfg_step();
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (address_done && data_done) begin
      s_axil_bready = 1;
      settle();
      waited = 0;
      while (!s_axil_bvalid && !axi_abort && cfg_rst_n) begin
        cfg_step();
        settle();
        waited++;
        if (waited > 400)
          fail($sformatf("no write response for %03h", write_address));
      end
      if (s_axil_bvalid && !axi_abort && cfg_rst_n) begin
        write_response = s_axil_bresp;
        if (write_response == 0)
          apply_write(write_address, write_data, write_strobe);
        cfg_step();
      end
      s_axil_bready = 0;
    end
    write_done = 1;
  end

  always begin
    int waited;
    wait (read_request && !read_done);
    read_response = 2'b11;
    read_data = 0;
    cfg_step();
    s_axil_arvalid = 1;
    s_axil_araddr = read_address;
    s_axil_arprot = 3'(random_below(8));
    settle();
    waited = 0;
    while (!s_axil_arready && !axi_abort && cfg_rst_n) begin
      cfg_step();
      settle();
      waited++;
      if (waited > 400)
        fail($sformatf("read of %03h never accepted", read_address));
    end
    if (s_axil_arready && !axi_abort && cfg_rst_n) begin
      read_address_cycle = cycle + 1;
      cfg_step();
      s_axil_arvalid = 0;
      s_axil_rready = 1;
      settle();
      waited = 0;
      while (!s_axil_rvalid && !axi_abort && cfg_rst_n) begin
        cfg_step();
        settle();
        waited++;
        if (waited > 400)
          fail($sformatf("no read data for %03h", read_address));
      end
      if (s_axil_rvalid && !axi_abort && cfg_rst_n) begin
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
        cfg_step();
      end
    end
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    read_done = 1;
  end

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int order = 0);
    bit [1:0] response;
    axi_write(address, data, strobe, order, response);
    if (response != 0)
      fail($sformatf("write to %03h answered %0d", address, response));
  endtask

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe, bit [31:0] mask);
    bit [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result & mask;
  endfunction

  // effect of a completed write on the expected registers
  function automatic void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    config_event change;
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL:
        if (strobe[0] && data[0]) begin
          committed = staging;
          committed.generation = (committed.generation + 1) % 16;
          staging.generation = committed.generation;
          change.cycle = write_cycle;
          change.set = committed;
          config_history.push_back(change);
        end
      ADDRESS_STATUS:
        if (strobe[0])
          expect_status &= ~data[5:0];
      ADDRESS_IRQ_ENABLE:
        irq_enable = merge_bytes({26'd0, irq_enable}, data, strobe, 32'h3F);
      ADDRESS_FILTER_COEF:
        staging.filter_coef = merge_bytes(staging.filter_coef, data, strobe, 32'h00FF_FFFF);
      ADDRESS_THRESHOLD:
        staging.threshold = merge_bytes(staging.threshold, data, strobe, 32'h000F_FFFF);
      ADDRESS_GATE:
        staging.gate = merge_bytes(staging.gate, data, strobe, 32'h0000_00FF);
      ADDRESS_TRACK_CONFIG:
        staging.track_config = merge_bytes(staging.track_config, data, strobe, 32'h0000_3773);
      ADDRESS_HYPOTHESES:
        staging.hypotheses = merge_bytes(staging.hypotheses, data, strobe, 32'hFFFF_FFFF);
      ADDRESS_EXPOSURES:
        expect_exposures = 0;
      ADDRESS_FRAMING_ERRORS:
        expect_framing = 0;
      ADDRESS_CANDIDATES:
        expect_candidates = 0;
      ADDRESS_DROPPED: begin
        expect_dropped = 0;
        dropped_known = 1;
      end
      default: ;
    endcase
  endfunction

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != 0)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data != value)
      fail($sformatf("%s at %03h: expected %08h, read %08h", what, address, value, data));
  endtask

  task automatic configure(config_set set);
    write_register(ADDRESS_FILTER_COEF, set.filter_coef);
    write_register(ADDRESS_THRESHOLD, set.threshold);
    write_register(ADDRESS_GATE, set.gate);
    write_register(ADDRESS_TRACK_CONFIG, set.track_config);
    write_register(ADDRESS_HYPOTHESES, set.hypotheses);
    write_register(ADDRESS_CONTROL, 1);
  endtask

  function automatic config_set make_config(bit [31:0] filter_coef, bit [31:0] threshold, bit [31:0] gate,
                                            bit [31:0] track_config, bit [31:0] hypotheses);
    config_set set;
    set.filter_coef = filter_coef;
    set.threshold = threshold;
    set.gate = gate;
    set.track_config = track_config;
    set.hypotheses = hypotheses;
    set.generation = 0;
    return set;
  endfunction

  function automatic bit idle();
    return beat_queue.size() == 0 && !exposure_open && expected_record == exposures.size() && report_words.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 40000);
    longint start;
    start = cycle;
    while (!idle()) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("no closing report for exposure %0d of %0d after %0d cycles", expected_record, exposures.size(), limit));
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic wait_beats();
    while (beat_queue.size() != 0)
      @(negedge clk);
  endtask

  // pixel-domain registers and the link store against the model, with the block idle
  task automatic run_register_check(string when);
    bit [31:0] data;
    bit [31:0] word_b;
    bit [31:0] status;
    int count;

    expect_register(ADDRESS_EXPOSURES, expect_exposures > 65535 ? 65535 : expect_exposures, {when, ": EXPOSURES"});
    expect_register(ADDRESS_FRAMING_ERRORS, expect_framing > 65535 ? 65535 : expect_framing, {when, ": FRAMING_ERRORS"});
    expect_register(ADDRESS_CANDIDATES, expect_candidates > 65535 ? 65535 : expect_candidates, {when, ": CANDIDATES"});
    if (dropped_known)
      expect_register(ADDRESS_DROPPED, expect_dropped, {when, ": DROPPED"});
    expect_register(ADDRESS_TRACKS, (slot_count << 16) | linker.active_count(), {when, ": TRACKS"});
    read_register(ADDRESS_STATUS, status);
    if (status[31:9] != 0 || status[7:6] != 0 || status[8]
        || status[0] != expect_status[0] || status[1] != expect_status[1] || status[3] != expect_status[3]
        || status[4] != expect_status[4] || status[5] != expect_status[5]
        || (status_dropped_known && status[2] != expect_status[2]))
      fail($sformatf("%s: STATUS read %08h, expected %02h", when, status, expect_status));
    repeat (3) cfg_step();
    if (irq !== |(status[5:0] & irq_enable))
      fail($sformatf("%s: irq %b with STATUS %08h and IRQ_ENABLE %02h", when, irq, status, irq_enable));

    for (int p = 0; p < 2; p++) begin
      read_register(p == 0 ? ADDRESS_LIST0_INFO : ADDRESS_LIST1_INFO, data);
      if (linker.list_known[p]) begin
        if (data != linker.list_info[p])
          fail($sformatf("%s: LIST%0d_INFO read %08h, expected %08h", when, p, data, linker.list_info[p]));
        count = data[23:16];
        for (int i = 0; i < count; i++)
          expect_register(ADDRESS_STORE + 12'(4 * (p * LIST_LENGTH + i)), linker.list_word[p * LIST_LENGTH + i],
                          $sformatf("%s: list %0d word %0d", when, p, i));
      end else if (data[30:24] != 0 || data[23:16] > LIST_LENGTH) begin
        fail($sformatf("%s: LIST%0d_INFO read %08h", when, p, data));
      end
    end

    if (linker.record_known)
      for (int s = 0; s < slot_count; s++) begin
        read_register(ADDRESS_STORE + 12'(4 * (256 + 2 * s)), data);
        read_register(ADDRESS_STORE + 12'(4 * (257 + 2 * s)), word_b);
        if (linker.slot[s].active ? data != linker.record_a[s] : data[31:28] != 0)
          fail($sformatf("%s: slot %0d word A read %08h, expected %08h", when, s, data, linker.record_a[s]));
        if (linker.slot[s].active && word_b[15:0] != linker.record_velocity[s])
          fail($sformatf("%s: slot %0d word B read %08h, expected velocity %04h", when, s, word_b, linker.record_velocity[s]));
        if (int'(word_b[31:16]) < linker.record_first[s] || int'(word_b[31:16]) > linker.record_last[s])
          fail($sformatf("%s: slot %0d word B read %08h, expected end step %0d to %0d", when, s, word_b,
                         linker.record_first[s], linker.record_last[s]));
      end
  endtask

  task automatic run_configuration_check(string when);
    expect_register(ADDRESS_FILTER_COEF, staging.filter_coef, {when, ": FILTER_COEF"});
    expect_register(ADDRESS_THRESHOLD, staging.threshold, {when, ": THRESHOLD"});
    expect_register(ADDRESS_GATE, staging.gate, {when, ": GATE"});
    expect_register(ADDRESS_TRACK_CONFIG, staging.track_config, {when, ": TRACK_CONFIG"});
    expect_register(ADDRESS_HYPOTHESES, staging.hypotheses, {when, ": HYPOTHESES"});
    expect_register(ADDRESS_COMMITTED, committed.generation, {when, ": COMMITTED"});
    expect_register(ADDRESS_IRQ_ENABLE, irq_enable, {when, ": IRQ_ENABLE"});
    expect_register(ADDRESS_CONTROL, 0, {when, ": CONTROL"});
    expect_register(ADDRESS_ID, 32'h5444_5001, {when, ": ID"});
  endtask

  // checks run in one process of their own, so that each call stays small
  bit check_request = 0;
  bit check_done = 0;
  bit check_configuration_only = 0;
  string check_when;

  task automatic check_registers(string when);
    check_when = when;
    check_configuration_only = 0;
    check_done = 0;
    check_request = 1;
    wait (check_done);
    check_request = 0;
  endtask

  task automatic check_configuration(string when);
    check_when = when;
    check_configuration_only = 1;
    check_done = 0;
    check_request = 1;
    wait (check_done);
    check_request = 0;
  endtask

  always begin
    wait (check_request && !check_done);
    if (check_configuration_only)
      run_configuration_check(check_when);
    else
      run_register_check(check_when);
    check_done = 1;
  end

  // resets, each pin driven half a cycle ahead of the edge that samples it
  task automatic pixel_reset(int cycles);
    @(negedge clk);
    rst_n = 0;
    stream_cut = 1;
    beat_queue.delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1;
    #(period_ns / 8.0);
  endtask

  function automatic void on_cfg_reset();
    config_event change;
    staging = default_config();
    committed = default_config();
    irq_enable = 0;
    change.cycle = cycle + 4;
    change.set = committed;
    config_history.push_back(change);
  endfunction

  task automatic cfg_reset(int cfg_cycles);
    cfg_step();
    cfg_rst_n = 0;
    axi_abort = 1;
    on_cfg_reset();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    s_axil_bready = 0;
    s_axil_rready = 0;
    repeat (cfg_cycles) cfg_step();
    cfg_rst_n = 1;
    axi_abort = 0;
  endtask

  // pins that must hold while a domain is in reset
  always @(negedge clk) begin
    if (!armed) begin
    end else if (pixel_reset_late && !pixel_sync1 && trk_valid)
      fail("trk_valid high while the pixel domain is in reset");
    if (armed && cfg_reset_late && !cfg_sync1 && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("AXI4-Lite ready high while the register domain is in reset");
    if (armed && cfg_reset_late && !cfg_sync1 && irq)
      fail("irq high while the register domain is in reset");
  end

  // stream and bus rules
  assert property (@(posedge clk) disable iff (!armed || !pixel_sync1 || pixel_reset_late)
                   trk_valid && !trk_ready |=> trk_valid && $stable(trk_data) && $stable(trk_last))
    else fail("trk_valid withdrawn or its word changed before it was taken");
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_sync1 || cfg_reset_late)
                   s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else fail("bvalid withdrawn before bready");
  assert property (@(posedge cfg_clk) disable iff (!armed || !cfg_sync1 || cfg_reset_late)
                   s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else fail("rvalid withdrawn or read data changed before rready");
  assert property (@(posedge clk) disable iff (!armed || !pixel_sync1)
                   !$isunknown({trk_valid, trk_last, irq}) && (!trk_valid || !$isunknown(trk_data)))
    else fail("unknown value on the track stream or irq");

  // tests

  task automatic start_block();
    bit [31:0] data;
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (8) @(negedge clk);
    armed = 1;
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (6) @(negedge clk);
    read_register(ADDRESS_TRACKS, data);
    slot_count = data[22:16];
    if (slot_count < 16 || slot_count > 64)
      fail($sformatf("TRACKS reads %08h", data));
    linker = new(slot_count);
  endtask

  task automatic finish(string figures = "");
    wait_idle();
    if (figures != "")
      $display("%s", figures);
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d records, %0d candidate reports (outcomes %0d %0d %0d %0d), %0d track end reports (reasons %0d %0d), %0d merges",
             records_checked, candidates_checked, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3],
             ends_checked, end_reason_count[0], end_reason_count[1], total_merges);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic test_workload();
    int exposure_count;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    require_no_drops = 1;
    world.background = 400;
    world.noise = 12;
    world.hot_pixels = 1;
    configure(make_config(32'h0004_0810, 32'h0000_0500, 32'h0000_0030, 32'h0000_1221, 32'hF010_0F01));
    world.add_source(4, 8, 24, 8, 2600, 1, 0, 40);
    world.add_source(50, 6, -16, 16, 2400, 1, 0, 40);
    world.add_source(30, 55, 20, -24, 2200, 1, 0, 40);
    world.add_source(12, 40, 28, 0, 3000, 0, 2, 40);
    world.add_source(60, 30, -32, 4, 2800, 1, 1, 40);
    world.add_source(20, 20, 0, 0, 2600, 1, 3, 5);
    world.add_source(40, 10, 16, 16, 2400, 3, 4, 40);
    world.add_source(10, 58, 20, -8, 2500, 2, 2, 40);
    exposure_count = 12;
    for (int k = 0; k < exposure_count; k++)
      queue_exposure();
    wait_idle();
    check_registers("after the workload");
    if (beats_taken * 8 != (last_beat_cycle - first_beat_cycle + 1) * 8)
      fail($sformatf("%0d beats reported over %0d cycles", beats_taken, last_beat_cycle - first_beat_cycle + 1));
    finish($sformatf("FIGURE pixels_per_cycle %0.3f\nFIGURE dropped_candidates %0d",
                     real'(beats_taken * 8) / real'(last_beat_cycle - first_beat_cycle + 1), total_dropped));
  endtask

  task automatic bench_step();
    @(negedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) bench_step();
  endtask

  // cycles until the next px_sof leaves the queue, or -1
  function automatic int next_sof_distance();
    foreach (beat_queue[i])
      if (beat_queue[i].valid && beat_queue[i].sof)
        return i + 1;
    return -1;
  endfunction

  task automatic wait_exposures(int count);
    longint start;
    start = cycle;
    while (exposures.size() < count) begin
      bench_step();
      if (cycle - start > 100000)
        fail($sformatf("exposure %0d never started", count));
    end
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, bit [1:0] response, string what);
    bit [31:0] data;
    bit [1:0] answer;
    axi_read(address, data, answer);
    if (data != value || answer != response)
      fail($sformatf("%s at %03h: expected %08h response %0d, read %08h response %0d", what, address, value, response, data, answer));
  endtask

  // reads that the pixel domain answers while it is held in reset
  task automatic check_in_pixel_reset();
    while (pixel_sync1)
      bench_step();
    expect_read(ADDRESS_STATUS, 32'h100, 0, "STATUS in pixel reset");
    expect_read(ADDRESS_EXPOSURES, 0, 0, "EXPOSURES in pixel reset");
    expect_read(ADDRESS_CANDIDATES, 0, 0, "CANDIDATES in pixel reset");
    expect_read(ADDRESS_TRACKS, slot_count << 16, 0, "TRACKS in pixel reset");
    expect_read(ADDRESS_LIST1_INFO, 0, 0, "LIST1_INFO in pixel reset");
    expect_read(ADDRESS_STORE + 12'(4 * 256), 0, 2, "link store in pixel reset");
    expect_read(ADDRESS_STORE + 12'(4 * 3), 0, 2, "link store in pixel reset");
    expect_read(ADDRESS_GATE, staging.gate, 0, "GATE in pixel reset");
    if (!pixel_reset_late || pixel_sync1)
      fail("pixel reset ended before its reads were done");
  endtask

  task automatic release_and_start(int exposures_after);
    // rst_n rose at this step, so the first cycle out of reset is two cycles on
    queue_gap(1);
    for (int k = 0; k < exposures_after; k++)
      queue_exposure();
  endtask

  task automatic test_resets();
    int offsets[6] = '{5, 301, 778, 1100, 1544, 1650};
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    world.noise = 10;
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
    world.moving_sources(6, 0, 400);
    for (int k = 0; k < 4; k++)
      queue_exposure();
    wait_idle();
    check_registers("before the pixel resets");

    // pixel reset in mid-traffic at several offsets
    foreach (offsets[i]) begin
      for (int k = 0; k < 3; k++)
        queue_exposure();
      wait_cycles(offsets[i]);
      fork
        pixel_reset(i == 0 ? 80 : 3 + i);
        if (i == 0)
          check_in_pixel_reset();
      join
      release_and_start(i == 0 ? 1 : 3);
      wait_idle();
      check_registers($sformatf("after pixel reset %0d", i));
    end

    // fill cut short stays in fill mode
    pixel_reset(4);
    queue_gap(1);
    queue_exposure(300);
    queue_exposure(300);
    queue_exposure(200, 3);
    queue_exposure(511);
    queue_exposure(1);
    queue_exposure();
    queue_exposure();
    queue_exposure();
    wait_idle();
    check_registers("after a fill cut short");

    // register reset alone, with a write in progress and just before a px_sof
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0009);
    configure(make_config(32'h0003_0A14, 32'h0000_0380, 32'h0000_0028, 32'h0000_2231, 32'hF010_0F01));
    for (int k = 0; k < 4; k++)
      queue_exposure();
    wait_cycles(700);
    if (irq !== expect_status[0])
      fail($sformatf("irq %b before the register reset with exposure_done %b enabled", irq, expect_status[0]));
    fork
      begin
        bit [1:0] response;
        axi_write(ADDRESS_THRESHOLD, 32'h0000_0222, 4'hF, 1, response);
      end
      begin
        wait_cycles(3);
        cfg_reset(3);
      end
    join
    cfg_step();
    expect_read(ADDRESS_ID, 32'h5444_5001, 0, "ID in the first cycle after the register reset");
    check_configuration("after a register reset");
    write_register(ADDRESS_THRESHOLD, 32'h0000_0300);
    write_register(ADDRESS_CONTROL, 1);
    while (next_sof_distance() < 0 || next_sof_distance() > 3)
      bench_step();
    cfg_reset(2);
    cfg_step();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0000_0001, 4'hF, 0);
    wait_idle();
    check_configuration("after a register reset before px_sof");
    check_registers("after the register resets");

    // both at once
    fork
      pixel_reset(6);
      cfg_reset(3);
    join
    queue_gap(1);
    queue_exposure();
    queue_exposure();
    wait_idle();
    check_configuration("after both resets");
    check_registers("after both resets");
    finish();
  endtask

  // a clear near an event changes the outcome once, at a fixed distance
  task automatic clear_sweep(bit [11:0] address, bit [31:0] data, int bit_index, string what);
    int outcome[$];
    int distance[$];
    bit [31:0] value;
    longint event_cycle;
    int kept_latest;
    int lost_earliest;
    for (int trial = 0; trial < 24; trial++) begin
      wait_idle();
      // a px_sof at a known edge, then a gap, so it is an exposure that ends early
      queue_gap(20 + trial % 2);
      queue_exposure(1, 4);
      event_cycle = cycle + 1 + 20 + trial % 2 + 1;
      while (cycle + 1 < event_cycle - 12 + trial / 2 * 2)
        cfg_step();
      write_register(address, data);
      distance.push_back(int'(write_cycle - event_cycle));
      wait_idle();
      read_register(address, value);
      outcome.push_back(bit_index < 0 ? int'(value) : int'(value[bit_index]));
      if (bit_index < 0 && value > 1)
        fail($sformatf("%s: read %0d after a clear near one event", what, value));
    end
    kept_latest = -1000;
    lost_earliest = 1000;
    foreach (outcome[i]) begin
      if (outcome[i] != 0 && distance[i] > kept_latest)
        kept_latest = distance[i];
      if (outcome[i] == 0 && distance[i] < lost_earliest)
        lost_earliest = distance[i];
    end
    if (kept_latest >= lost_earliest)
      fail($sformatf("%s: a clear %0d cycles after the event kept it, one %0d cycles after lost it", what, kept_latest, lost_earliest));
    if (kept_latest == -1000 || lost_earliest == 1000)
      fail($sformatf("%s: the sweep never crossed the event", what));
    $display("%s: a clear up to %0d cycles after px_sof keeps the event, one %0d cycles after loses it", what, kept_latest, lost_earliest);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] read_value;
    bit [31:0] poll[$];
    bit [31:0] old_a;
    bit [31:0] previous_value;
    bit [11:0] address;
    bit [11:0] writable[6] = '{ADDRESS_IRQ_ENABLE, ADDRESS_FILTER_COEF, ADDRESS_THRESHOLD, ADDRESS_GATE,
                               ADDRESS_TRACK_CONFIG, ADDRESS_HYPOTHESES};
    bit [11:0] unmapped[6] = '{12'h028, 12'h03C, 12'h05C, 12'h060, 12'h100, 12'h7FC};
    bit [1:0] response;
    int order;

    // reset values
    check_configuration("after reset");
    check_registers("after reset");
    foreach (unmapped[i])
      expect_read(unmapped[i], 0, 0, "unmapped address");
    expect_read(12'h003, 32'h5444_5001, 0, "ID with address bits 1:0 set");

    // byte strobes in every order
    order = 0;
    foreach (writable[i])
      for (int strobe = 1; strobe < 16; strobe++) begin
        value = random_word();
        write_register(writable[i] + 12'(strobe % 4), value, 4'(strobe), order);
        order = (order + 1) % 3;
        case (writable[i])
          ADDRESS_IRQ_ENABLE: expect_register(writable[i], irq_enable, "IRQ_ENABLE after a strobed write");
          ADDRESS_FILTER_COEF: expect_register(writable[i], staging.filter_coef, "FILTER_COEF after a strobed write");
          ADDRESS_THRESHOLD: expect_register(writable[i], staging.threshold, "THRESHOLD after a strobed write");
          ADDRESS_GATE: expect_register(writable[i], staging.gate, "GATE after a strobed write");
          ADDRESS_TRACK_CONFIG: expect_register(writable[i], staging.track_config, "TRACK_CONFIG after a strobed write");
          default: expect_register(writable[i], staging.hypotheses, "HYPOTHESES after a strobed write");
        endcase
      end
    write_register(ADDRESS_IRQ_ENABLE, 0);

    // read-only and unmapped writes change nothing
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_COMMITTED, 32'hFFFF_FFFF);
    write_register(ADDRESS_TRACKS, 32'hFFFF_FFFF);
    write_register(ADDRESS_LIST0_INFO, 32'hFFFF_FFFF);
    write_register(ADDRESS_LIST1_INFO, 32'hFFFF_FFFF);
    write_register(12'h060, 32'hFFFF_FFFF);
    write_register(ADDRESS_STORE + 12'h10, 32'hFFFF_FFFF);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'b1110);
    check_configuration("after writes to read-only registers");
    expect_read(12'h060, 0, 0, "unmapped address after a write");

    // write and read of one address in one cycle
    for (int n = 0; n < 6; n++) begin
      previous_value = staging.threshold;
      value = random_word() & 32'h000F_FFFF;
      fork
        write_register(ADDRESS_THRESHOLD, value, 4'hF, n % 3);
        axi_read(ADDRESS_THRESHOLD, read_value, response);
      join
      if (read_value != (read_address_cycle >= write_cycle ? value : previous_value))
        fail($sformatf("read of THRESHOLD taken at cycle %0d, write at %0d, returned %08h (old %08h, new %08h)",
                       read_address_cycle, write_cycle, read_value, previous_value, value));
      expect_register(ADDRESS_THRESHOLD, value, "THRESHOLD after a write and read together");
    end

    // commits and generation
    for (int n = 0; n < 18; n++) begin
      write_register(ADDRESS_GATE, 32'(16 + n));
      write_register(ADDRESS_CONTROL, 1, 4'hF, n % 3);
      expect_register(ADDRESS_COMMITTED, committed.generation, "COMMITTED after a commit");
    end
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1221, 32'hF010_0F01));
    check_configuration("after commits");

    // traffic for status, counters, lists and records
    ready_mode = READY_RANDOM;
    ready_low_percent = 15;
    world.moving_sources(7, 0, 400);
    world.add_source(30, 30, 0, 0, 2500, 1, 2, 3);
    for (int k = 0; k < 6; k++)
      queue_exposure();
    wait_idle();
    check_registers("after traffic");

    // irq per status bit
    read_register(ADDRESS_STATUS, value);
    for (int b = 0; b < 6; b++) begin
      write_register(ADDRESS_IRQ_ENABLE, 32'(1 << b));
      repeat (3) cfg_step();
      if (irq !== value[b])
        fail($sformatf("irq %b with STATUS %08h and IRQ_ENABLE bit %0d", irq, value, b));
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h3F);
    write_register(ADDRESS_STATUS, 32'h0000_0009);
    check_registers("after clearing status bits 0 and 3");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    repeat (3) cfg_step();
    if (irq !== 0)
      fail("irq high with STATUS cleared");
    check_registers("after clearing every status bit");

    // counters clear on any write
    write_register(ADDRESS_EXPOSURES, 32'h1234);
    write_register(ADDRESS_FRAMING_ERRORS, 0);
    write_register(ADDRESS_CANDIDATES, 32'hFFFF_FFFF);
    write_register(ADDRESS_DROPPED, 7);
    check_registers("after clearing the counters");

    // clears meeting events on both parities
    clear_sweep(ADDRESS_EXPOSURES, 0, -1, "EXPOSURES");
    clear_sweep(ADDRESS_FRAMING_ERRORS, 0, -1, "FRAMING_ERRORS");
    clear_sweep(ADDRESS_STATUS, 32'h2, 1, "STATUS framing_error");
    write_register(ADDRESS_STATUS, 32'h3F);
    write_register(ADDRESS_EXPOSURES, 0);
    write_register(ADDRESS_FRAMING_ERRORS, 0);
    write_register(ADDRESS_CANDIDATES, 0);

    // a full exposure rebuilds the history, then records are polled as they are rewritten
    queue_exposure();
    queue_exposure();
    wait_idle();
    check_registers("after the clear sweeps");
    for (int k = 0; k < 6; k++) begin
      poll.delete();
      old_a = linker.record_a[k % 3];
      queue_exposure();
      address = ADDRESS_STORE + 12'(4 * (256 + 2 * (k % 3)));
      while (exposures.size() == 0 || !exposures[exposures.size() - 1].closed)
        bench_step();
      repeat (k) @(negedge clk);
      while (!idle()) begin
        read_register(address, read_value);
        poll.push_back(read_value);
      end
      repeat (4) begin
        read_register(address, read_value);
        poll.push_back(read_value);
      end
      // every poll shows the old record or the new one, and never the old after the new
      foreach (poll[i]) begin
        if (poll[i] != old_a && poll[i] != linker.record_a[k % 3] && linker.slot[k % 3].active)
          fail($sformatf("slot %0d word A read %08h while rewritten, neither %08h nor %08h", k % 3, poll[i], old_a, linker.record_a[k % 3]));
        if (i > 0 && poll[i - 1] == linker.record_a[k % 3] && poll[i] != poll[i - 1])
          fail($sformatf("slot %0d word A went back to %08h after the new record", k % 3, poll[i]));
      end
    end
    check_registers("after polled records");

    // records after a pixel reset
    pixel_reset(5);
    release_and_start(1);
    wait_idle();
    for (int s = 0; s < slot_count; s++)
      if (linker.record_first[s] != 0 || linker.record_last[s] != 0)
        fail($sformatf("model records after reset: slot %0d %0d to %0d, %0d exposures", s, linker.record_first[s], linker.record_last[s], exposures.size()));
    check_registers("after the first end step after a pixel reset");
    check_configuration("after a pixel reset");
    finish();
  endtask

  task automatic test_stalls();
    int merges_before;
    ready_mode = READY_HIGH;
    world.noise = 10;
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
    world.add_source(5, 10, 24, 8, 2800, 1, 0, 400);
    world.add_source(40, 50, -16, -8, 2600, 1, 0, 400);
    world.scattered(90, 5);
    world.scattered(90, 18);
    for (int k = 0; k < 3; k++)
      queue_exposure();
    wait_idle();

    for (int pass = 0; pass < 2; pass++) begin
      // three exposures and a dense one behind a stall, with a new miss limit committed meanwhile
      ready_mode = READY_LOW;
      for (int k = 0; k < 4; k++)
        queue_exposure(pass == 0 ? BEATS : 300);
      wait_cycles(700);
      configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, pass == 0 ? 32'h0000_1121 : 32'h0000_1021, 32'hF010_0F01));
      wait_beats();
      wait_cycles(600);
      ready_mode = READY_RANDOM;
      ready_low_percent = 30;
      wait_idle();
      check_registers($sformatf("after a stall of four exposures, pass %0d", pass));

      // a stall long enough to merge ends
      merges_before = total_merges;
      ready_mode = READY_LOW;
      for (int k = 0; k < 20; k++)
        queue_exposure(pass == 0 ? BEATS : 300);
      wait_cycles(2000);
      configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
      wait_beats();
      wait_cycles(300);
      ready_mode = READY_HIGH;
      wait_idle();
      if (total_merges == merges_before)
        fail("a stall of twenty exposures merged no ends");
      queue_exposure();
      queue_exposure();
      wait_idle();
      check_registers($sformatf("after a merging stall, pass %0d", pass));
      write_register(ADDRESS_DROPPED, 0);
      write_register(ADDRESS_STATUS, 32'h3F);
    end

    // one-beat exposures merged behind a stall, one of which starts in the cycle that the one before it closes
    ready_mode = READY_LOW;
    merges_before = total_merges;
    for (int k = 0; k < 16; k++)
      queue_exposure(1, 60);
    for (int gap = 10; gap <= 50; gap++)
      queue_exposure(1, gap);
    wait_beats();
    wait_cycles(100);
    ready_mode = READY_RANDOM;
    ready_low_percent = 20;
    wait_idle();
    if (total_merges - merges_before < 41)
      fail($sformatf("only %0d ends merged behind the stall", total_merges - merges_before));
    queue_exposure();
    queue_exposure();
    wait_idle();
    check_registers("after one-beat exposures merged behind a stall");
    finish();
  endtask

  task automatic test_framing();
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    world.noise = 10;
    world.add_source(5, 8, 24, 4, 2800, 1, 0, 400);
    world.add_source(50, 20, -20, 0, 2600, 1, 0, 400);

    // beats before the first px_sof
    queue_loose_beats(40, 0);
    queue_exposure();
    queue_exposure();
    queue_exposure();
    wait_idle();

    // early px_sof, a px_valid gap and beats after beat 511
    queue_exposure(300);
    queue_exposure(1);
    queue_exposure(511);
    queue_exposure(100, 2);
    queue_loose_beats(30, 0);
    queue_exposure();
    queue_loose_beats(25, 0);
    queue_exposure(512, 1);
    queue_exposure();
    wait_idle();
    check_registers("after framing errors");

    // one-beat exposures back to back
    for (int k = 0; k < 24; k++)
      queue_exposure(1);
    queue_exposure(2);
    queue_gap(3);
    for (int k = 0; k < 6; k++)
      queue_exposure(1, 1);
    queue_exposure();
    queue_exposure();
    queue_exposure();
    wait_idle();
    check_registers("after one-beat exposures");

    // sources at the cut, with a negative threshold that zero residuals pass
    configure(make_config(32'h0042_A8A7, 32'h000F_FE9C, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
    world.noise = 0;
    world.add_source(44, 41, 0, 0, 2500, 0, scene_time + 1, scene_time + 2);
    world.add_source(20, 41, 0, 0, 2500, 0, scene_time + 1, scene_time + 2);
    world.add_source(36, 42, 0, 0, 2500, 0, scene_time + 1, scene_time + 2);
    queue_exposure();
    queue_exposure(341);
    queue_exposure(344, 2);
    queue_exposure();
    queue_exposure();
    wait_idle();

    // a candidate below zero whose lower neighbours never arrive
    configure(make_config(32'h0000_00F6, 32'h000F_FC18, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
    for (int n = 0; n < 9; n++)
      world.add_source(33 + n % 3, 41 + n / 3, 0, 0, n == 4 ? 20 : 31, 0, scene_time, scene_time);
    queue_exposure(341);
    queue_exposure();
    wait_idle();
    configure(default_config());
    world.noise = 10;

    // beats while in reset, then the first cycle after it
    fork
      pixel_reset(12);
      begin
        wait_cycles(2);
        queue_loose_beats(8, 1);
      end
    join
    beat_queue.delete();
    release_and_start(3);
    wait_idle();
    check_registers("after beats in reset");
    finish();
  endtask

  task automatic test_linker();
    int first;
    int most;
    int ends_before;
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    world.noise = 8;
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_2321, 32'h8070_0807));

    // a fast source in row 0, first behind every end step
    world.add_source(0, 0, 80, 0, 3000, 1, 1, 12);

    // exits at the largest speed, with a new object at the opposite edge one exposure later
    world.add_source(2, 20, 128, 0, 3000, 1, 1, 8);
    world.add_source(1, 20, 96, 0, 3000, 1, 9, 14);
    world.add_source(61, 44, -128, 0, 3000, 1, 2, 9);
    world.add_source(62, 44, -112, 0, 3000, 1, 10, 15);
    world.add_source(12, 2, 0, 128, 3000, 1, 3, 10);
    world.add_source(12, 1, 0, 96, 3000, 1, 11, 16);
    world.add_source(52, 61, 0, -128, 3000, 1, 4, 11);
    world.add_source(52, 62, 0, -112, 3000, 1, 12, 17);

    // a backlog at the end of every other exposure
    for (int t = 1; t < 18; t += 2)
      world.transient_sources(28, 57, 63, t, 2400);

    for (int k = 0; k < 19; k++)
      queue_exposure();
    wait_idle();
    check_registers("after the exits");
    if (end_reason_count[1] < 4 || outcome_count[0] < 20 || !saw_velocity_limit)
      fail($sformatf("exit cases did not happen: %0d window exits, %0d matches, velocity limit %0d",
                     end_reason_count[1], outcome_count[0], saw_velocity_limit));

    // updates at the velocity limit with full gain
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0050, 32'h0000_5300, 32'h8070_0807));
    world.add_source(1, 30, 136, 8, 3000, 1, 20, 26);
    world.add_source(62, 36, -136, -8, 3000, 1, 20, 26);
    ready_mode = READY_HIGH;
    for (int k = 0; k < 9; k++)
      queue_exposure();
    wait_idle();
    check_registers("after updates at the limit");

    // every slot in use
    ready_mode = READY_RANDOM;
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1221, 32'hF010_0F01));
    first = scene_time + 3;
    world.tracked_grid(first, first + 11, 1);
    for (int k = 0; k < 10; k++)
      queue_exposure();
    wait_idle();
    check_registers("with every slot in use");
    most = 0;
    for (int n = first; n < first + 7; n++)
      if (closing_active.exists(n) && closing_active[n] > most)
        most = closing_active[n];
    if (most < 16)
      fail($sformatf("the grid of sixteen sources kept at most %0d tracks", most));

    // miss limit changed every exposure
    ends_before = end_reason_count[0];
    for (int k = 0; k < 12; k++) begin
      configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1021 | ((k % 3 == 0 ? 3 : k % 3 == 1 ? 1 : 4) << 8),
                            32'hF010_0F01));
      queue_exposure();
      wait_beats();
    end
    wait_idle();
    check_registers("after miss limits changing every exposure");
    if (end_reason_count[0] - ends_before < 16)
      fail($sformatf("only %0d tracks ended by misses under changing limits", end_reason_count[0] - ends_before));
    finish();
  endtask

  task automatic test_overflow();
    candidate found[$];
    int no_free;
    ready_mode = READY_HIGH;
    world.noise = 0;
    configure(make_config(32'h0004_0810, 32'h0000_0400, 32'h0000_0030, 32'h0000_1221, 32'hF010_0F01));

    // a few sources for the list before the grid
    world.add_source(10, 10, 16, 0, 2500, 0, 1, 2);
    world.add_source(30, 40, 0, 16, 2500, 0, 1, 2);
    world.grid(3, 4);
    for (int k = 0; k < 4; k++)
      queue_exposure();
    wait_idle();
    check_registers("after the first grid");
    if (closing_kept[3] < 129 || closing_beyond[3] != closing_kept[3] - 128)
      fail($sformatf("grid exposure kept %0d with %0d beyond the list", closing_kept[3], closing_beyond[3]));
    for (int k = 0; k < 4; k++)
      queue_exposure();
    wait_idle();
    check_registers("after the grid");

    // more seed pairs than slots, spread out so that the queue keeps them
    for (int n = 0; n < 44; n++)
      world.add_source(2 + 6 * (n % 10), 14 + 11 * (n / 10), 16, 0, 2500, 0, 8, 13);
    for (int k = 0; k < 6; k++)
      queue_exposure();
    wait_idle();
    check_registers("after more pairs than slots");
    no_free = 0;
    for (int k = 8; k <= 13; k++)
      no_free += closing_no_free[k];
    if (no_free == 0)
      fail("seed pairs always found a free slot");

    // forty unmatched candidates with nothing to pair
    for (int n = 0; n < 40; n++)
      world.add_source(3 + 7 * (n % 8), 4 + 12 * (n / 8), 0, 0, 2500, 0, 18, 18);
    for (int k = 0; k < 5; k++)
      queue_exposure();
    wait_idle();
    check_registers("after forty unmatched candidates");
    if (closing_kept[18] != 40 || closing_seed_full[18] != 24)
      fail($sformatf("forty unmatched candidates: %0d kept, %0d not entered", closing_kept[18], closing_seed_full[18]));

    // flat tops and pairs give one flag each
    world.add_source(10, 10, 0, 0, 2000, 2, 19, 19);
    world.add_source(30, 12, 0, 0, 2000, 3, 19, 19);
    world.add_source(50, 14, 0, 0, 2000, 4, 19, 19);
    world.add_source(8, 40, 0, 0, 2000, 3, 19, 19);
    world.add_source(40, 50, 0, 0, 2000, 2, 19, 19);
    queue_exposure();
    queue_exposure();
    wait_idle();
    detect(exposures[19].residual, 0, BEATS, committed, found);
    if (found.size() != 5)
      fail($sformatf("model: %0d flags for five flat or paired sources", found.size()));
    if (closing_kept[19] != 5)
      fail($sformatf("%0d candidate reports for five flat or paired sources", closing_kept[19]));
    check_registers("after flat and paired sources");
    finish();
  endtask

  task automatic test_commits();
    config_set sets[2];
    int base;
    longint start;
    int late[$];
    int early[$];
    int covered;
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    world.noise = 8;
    sets[0] = make_config(32'h0004_0810, 32'h0000_0500, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01);
    sets[1] = make_config(32'h00FE_0A18, 32'h0000_0700, 32'h0000_0040, 32'h0000_2212, 32'h0F01_F010);
    configure(sets[0]);
    for (int t = 1; t < 40; t++) begin
      world.transient_sources(4, 0, 2, t, 2600);
      world.transient_sources(5, 60, 63, t, 2600);
    end
    world.add_source(4, 30, 24, 0, 2800, 1, 0, 400);
    queue_exposure();
    queue_exposure();
    wait_idle();
    base = exposures.size();
    // a gap of one cycle after each exposure turns its start to the other cfg_clk phase
    for (int k = 0; k < 35; k++)
      queue_exposure(BEATS, 1);
    for (int k = 0; k < 34; k++) begin
      wait_exposures(base + k + 1);
      start = exposures[base + k].start;
      while (cycle + 3 < start + k)
        cfg_step();
      write_register(ADDRESS_CONTROL, 1);
      early.push_back(int'(write_cycle - start) + 512);
      wait_cycles(60);
      write_register(ADDRESS_FILTER_COEF, sets[k % 2].filter_coef);
      write_register(ADDRESS_THRESHOLD, sets[k % 2].threshold);
      write_register(ADDRESS_GATE, sets[k % 2].gate);
      write_register(ADDRESS_TRACK_CONFIG, sets[k % 2].track_config);
      write_register(ADDRESS_HYPOTHESES, sets[k % 2].hypotheses);
      while (cycle + 3 < start + 480 + k % 33)
        cfg_step();
      write_register(ADDRESS_CONTROL, 1);
      late.push_back(int'(write_cycle - start));
    end
    wait_idle();
    check_registers("after commits near exposure ends");
    covered = 0;
    for (int offset = 480; offset <= 545; offset++)
      if (offset inside {late} || offset inside {early})
        covered++;
    $display("commits met %0d of the 66 cycles from 480 to 545 of an exposure", covered);
    finish();
  endtask

  // every code goes through every lane in 3x3 blocks on a flat history, and a box filter sums each block at its centre
  task automatic test_compander();
    bit [95:0] data[BEATS];
    bit seen[LANES][4096];
    int used[LANES];
    int row_offset[int];
    int column_offset[int];
    candidate found[$];
    int sweeps;
    int number;
    int code;
    int x;
    int y;
    int missing;
    bit more;

    ready_mode = READY_HIGH;
    require_no_drops = 1;
    configure(make_config(32'h0001_0101, 32'h0000_0001, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));
    foreach (used[lane])
      used[lane] = 0;

    // history fill with code 0
    foreach (data[b])
      data[b] = 0;
    queue_data(data);

    // four block lattices take turns, so that the median of every pixel stays at the flat value
    sweeps = 0;
    more = 1;
    while (more) begin
      number = sweeps + 1;
      row_offset[number] = sweeps % 4 == 1 || sweeps % 4 == 3 ? 3 : 0;
      column_offset[number] = sweeps % 4 == 1 || sweeps % 4 == 2 ? 3 : 0;
      foreach (data[b])
        data[b] = 0;
      for (int top = row_offset[number]; top + 2 < SIDE; top += 6)
        for (int left = column_offset[number]; left + 2 < SIDE; left += 6)
          for (int i = 0; i < 9; i++) begin
            x = left + i % 3;
            y = top + i / 3;
            code = (used[x % 8] * 2897 + (x % 8) * 613) % 4096;
            used[x % 8]++;
            data[beat_of(x, y)][12 * (x % 8) +: 12] = 12'(code);
          end
      queue_data(data);
      wait_beats();
      sweeps++;
      more = 0;
      foreach (used[lane])
        if (used[lane] < 4096)
          more = 1;
    end
    wait_idle();
    check_registers("after the compander sweep");

    // codes seen in candidate reports
    foreach (seen[lane, c])
      seen[lane][c] = 0;
    for (number = 1; number <= sweeps; number++) begin
      detect(exposures[number].residual, exposures[number].fill, exposures[number].beats, committed, found);
      for (int i = 0; i < found.size() && i < closing_kept[number]; i++)
        if ((found[i].x - 1 - column_offset[number]) % 6 == 0 && (found[i].y - 1 - row_offset[number]) % 6 == 0)
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++) begin
              x = found[i].x + dx;
              y = found[i].y + dy;
              seen[x % 8][exposures[number].data[beat_of(x, y)][12 * (x % 8) +: 12]] = 1;
            end
    end
    missing = 0;
    foreach (seen[lane, c])
      if (!seen[lane][c]) begin
        if (missing == 0)
          $display("code %0d of lane %0d was never seen", c, lane);
        missing++;
      end
    if (missing != 0)
      fail($sformatf("%0d lane codes never reached a candidate report in %0d sweeps", missing, sweeps));
    finish($sformatf("compander sweep: %0d exposures, %0d candidates", sweeps, candidates_checked));
  endtask

  // a dense burst right after an end step that rewrote the record of every track
  task automatic test_throughput();
    candidate found[$];
    int burst;
    int early;
    ready_mode = READY_HIGH;
    world.noise = 8;
    configure(make_config(32'h0004_0810, 32'h0000_0480, 32'h0000_0030, 32'h0000_1321, 32'hF010_0F01));

    // sixteen tracks reach row 1 two to a beat, and sixteen new sources follow one to a beat
    burst = 5;
    for (int j = 0; j < 16; j++)
      world.add_source(1 + 4 * j, 9, 0, -32, 2600, 0, 1, burst);
    for (int j = 0; j < 8; j++) begin
      world.add_source(3 + 8 * j, 2, 0, 0, 2500, 0, burst, burst);
      world.add_source(7 + 8 * j, 3, 0, 0, 2500, 0, burst, burst);
    end
    for (int k = 0; k < burst + 4; k++)
      queue_exposure();
    wait_idle();
    check_registers("after a burst behind a full end step");

    detect(exposures[burst].residual, exposures[burst].fill, exposures[burst].beats, committed, found);
    early = 0;
    foreach (found[i])
      early += found[i].y <= 3;
    if (closing_active[burst - 1] < 16 || early < 32)
      fail($sformatf("exposure %0d: %0d tracks before it and %0d candidates in its first rows", burst,
                     closing_active[burst - 1], early));
    for (int n = 0; n < exposures.size(); n++)
      if (closing_dropped[n] != 0)
        fail($sformatf("exposure %0d dropped %0d candidates with trk_ready high, the burst being exposure %0d after an end step of %0d tracks",
                       n, closing_dropped[n], burst, closing_active[burst - 1]));
    finish();
  endtask

  task automatic test_random();
    config_set set;
    int exposure_count;
    ready_mode = READY_RANDOM;
    ready_low_percent = 5 + random_below(30);
    world.noise = 4 + random_below(20);
    world.background = 200 + random_below(1500);
    world.hot_pixels = random_below(4);
    world.moving_sources(8 + random_below(8), 0, 400);
    exposure_count = 14;
    for (int k = 0; k < exposure_count; k++) begin
      if (k % 4 == 1) begin
        set.filter_coef = {8'd0, 8'(random_below(17) - 6), 8'(random_below(21) - 4), 8'(8 + random_below(40))};
        set.threshold = 32'(200 + random_below(3000));
        // full-range coefficients and signed thresholds on even seeds
        if (seed % 2 == 0 && k > 2) begin
          set.filter_coef = random_word() & 32'h00FF_FFFF;
          set.threshold = 32'(random_below(60000) - 30000) & 32'h000F_FFFF;
        end
        set.gate = 32'(random_below(256));
        set.track_config = random_word() & 32'h3773;
        set.hypotheses = random_word();
        configure(set);
      end
      queue_exposure(random_below(8) == 0 ? 1 + random_below(511) : BEATS, random_below(4) == 0 ? random_below(3) : 0);
      wait_cycles(200 + random_below(300));
    end
    wait_idle();
    check_registers("after random traffic");
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    chance = new(seed);
    world = new(chance);
    if (self_test() != 0)
      fail("reference model self test");

    pixels = new;
    linker = new(MAX_SLOTS);
    staging = default_config();
    committed = default_config();
    begin
      config_event first;
      first.cycle = 0;
      first.set = committed;
      config_history.push_back(first);
    end
    first_beat_cycle = -1;
    expected_record = 0;
    dropped_known = 1;
    status_dropped_known = 1;
    stream_cut = 1;
    ready_mode = READY_HIGH;
    world.background = 400;
    world.noise = 12;
    start_block();

    // sign-off's surviving mutants 3 (slot 2's velocity gate on the inverted clock) and 15 (the IDLE match inverted
    // in the load of miss_limit) have no run here: with scan_en at 0 neither changes a value that the design reads,
    // so no test can tell them apart, which the proof mutants.sby shows
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "registers": test_registers();
      "stalls": test_stalls();
      "framing": test_framing();
      "linker": test_linker();
      "overflow": test_overflow();
      "commits": test_commits();
      "random": test_random();
      "compander": test_compander();
      "throughput": test_throughput();
      default: fail({"unknown test ", test_name});
    endcase
  end

  // watchdog
  initial begin
    #(5ms);
    fail("watchdog");
  end

endmodule
