package tdp_model;

  localparam int SIDE = 64;
  localparam int PIXELS = 4096;
  localparam int BEATS = 512;
  localparam int LANES = 8;
  localparam int FLAG_LATENCY = 30;
  localparam int LIST_LENGTH = 128;
  localparam int SEED_ENTRIES = 16;
  localparam int MAX_SLOTS = 64;
  localparam int COUNT_LIMIT = 4095;

  typedef struct {
    bit [31:0] filter_coef;
    bit [31:0] threshold;
    bit [31:0] gate;
    bit [31:0] track_config;
    bit [31:0] hypotheses;
    int generation;
  } config_set;

  typedef struct {
    int x;
    int y;
    int f;
    int cycle;
  } candidate;

  typedef struct {
    bit active;
    bit pending;
    bit claimed;
    int miss;
    int px;
    int py;
    int vx;
    int vy;
  } slot_state;

  typedef struct {
    int x;
    int y;
  } seed_entry;

  function automatic config_set default_config();
    config_set set;
    set.filter_coef = 32'h0004_0810;
    set.threshold = 32'h0000_0400;
    set.gate = 32'h0000_0030;
    set.track_config = 32'h0000_1321;
    set.hypotheses = 32'hF010_0F01;
    set.generation = 0;
    return set;
  endfunction

  function automatic int signed_field(bit [31:0] value, int bits);
    int result;
    result = int'(value & ((32'd1 << bits) - 1));
    if (value[bits-1])
      result = result - (1 << bits);
    return result;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int count_limit(int value);
    return value > COUNT_LIMIT ? COUNT_LIMIT : value;
  endfunction

  // processing

  function automatic int compand(int x);
    int target;
    int root;
    target = 16 * x + 6;
    root = int'($floor($sqrt(real'(target))));
    while (root * root > target)
      root--;
    while ((root + 1) * (root + 1) <= target)
      root++;
    return root;
  endfunction

  function automatic int median5(int a, int b, int c, int d, int e);
    int values[5];
    int t;
    values = '{a, b, c, d, e};
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        if (values[j] < values[i]) begin
          t = values[i];
          values[i] = values[j];
          values[j] = t;
        end
    return values[2];
  endfunction

  function automatic int beat_of(int x, int y);
    return y * 8 + x / 8;
  endfunction

  class pixel_model;
    bit [31:0] history[LANES][BEATS];
    bit fill;
    int number;

    function new();
      fill = 1;
      number = 0;
    endfunction

    function void reset();
      fill = 1;
      number = 0;
    endfunction

    // residual is indexed y * 64 + x
    function void run(input bit [95:0] data[BEATS], input int beats, output int residual[PIXELS], output bit was_fill);
      int x;
      int y;
      int sample;
      int middle;
      int slot;
      int b;
      int lane;
      bit [31:0] word;
      was_fill = fill;
      slot = number % 4;
      foreach (residual[i])
        residual[i] = 0;
      for (int i = 0; i < beats * LANES; i++) begin
        b = i / LANES;
        lane = i % LANES;
        x = 8 * (b % 8) + lane;
        y = b / 8;
        sample = compand(int'(data[b][12*lane +: 12]));
        word = history[lane][b];
        if (fill) begin
          word = {4{sample[7:0]}};
        end else begin
          middle = median5(int'(word[7:0]), int'(word[15:8]), int'(word[23:16]), int'(word[31:24]), sample);
          residual[y * SIDE + x] = sample - middle;
          word[8*slot +: 8] = sample[7:0];
        end
        history[lane][b] = word;
      end
      if (fill && beats == BEATS)
        fill = 0;
      number = (number + 1) % 65536;
    endfunction
  endclass

  function automatic int residual_at(const ref int residual[PIXELS], input int x, input int y);
    if (x < 0 || y < 0 || x >= SIDE || y >= SIDE)
      return 0;
    return residual[y * SIDE + x];
  endfunction

  function automatic void filter(const ref int residual[PIXELS], input config_set set, output int response[PIXELS]);
    int c;
    int e;
    int k;
    int x;
    int y;
    c = signed_field(set.filter_coef[7:0], 8);
    e = signed_field(set.filter_coef[15:8], 8);
    k = signed_field(set.filter_coef[23:16], 8);
    for (int i = 0; i < PIXELS; i++) begin
      x = i % SIDE;
      y = i / SIDE;
      response[i] = c * residual_at(residual, x, y)
          + e * (residual_at(residual, x - 1, y) + residual_at(residual, x + 1, y)
                 + residual_at(residual, x, y - 1) + residual_at(residual, x, y + 1))
          + k * (residual_at(residual, x - 1, y - 1) + residual_at(residual, x + 1, y - 1)
                 + residual_at(residual, x - 1, y + 1) + residual_at(residual, x + 1, y + 1));
    end
  endfunction

  function automatic bit inside_window(int x, int y);
    return x >= 0 && y >= 0 && x < SIDE && y < SIDE;
  endfunction

  function automatic bit is_peak(const ref int response[PIXELS], input int x, input int y, input int threshold, input int beats);
    int f;
    f = response[y * SIDE + x];
    if (f < threshold)
      return 0;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        if (dx == 0 && dy == 0)
          continue;
        if (!inside_window(x + dx, y + dy) || beat_of(x + dx, y + dy) >= beats)
          continue;
        if (dy < 0 || (dy == 0 && dx < 0)) begin
          if (!(f > response[(y + dy) * SIDE + x + dx]))
            return 0;
        end else begin
          if (!(f >= response[(y + dy) * SIDE + x + dx]))
            return 0;
        end
      end
    return 1;
  endfunction

  // candidates of one exposure in raster order
  // pixels of beats that never arrived act as pixels outside the window, so they are never candidates and never suppress one
  function automatic void detect(const ref int residual[PIXELS], input bit was_fill, input int beats, input config_set set,
                                 ref candidate found[$]);
    int response[PIXELS];
    int threshold;
    candidate one;
    found.delete();
    if (was_fill)
      return;
    threshold = signed_field(set.threshold[19:0], 20);
    filter(residual, set, response);
    for (int i = 0; i < PIXELS; i++)
      if (beat_of(i % SIDE, i / SIDE) < beats && is_peak(response, i % SIDE, i / SIDE, threshold, beats)) begin
        one.x = i % SIDE;
        one.y = i / SIDE;
        one.f = response[i];
        one.cycle = beat_of(one.x, one.y) + FLAG_LATENCY;
        found.push_back(one);
      end
  endfunction

  // track linker

  class linker_model;
    int slots;
    slot_state slot[MAX_SLOTS];
    seed_entry seed_previous[$];
    seed_entry seed_next[$];

    int listed;
    int beyond_list;
    int seed_full;
    int no_free_slot;

    bit [31:0] list_word[2 * LIST_LENGTH];
    bit [31:0] list_info[2];
    bit list_known[2];

    bit [31:0] record_a[MAX_SLOTS];
    bit [15:0] record_velocity[MAX_SLOTS];
    int record_first[MAX_SLOTS];
    int record_last[MAX_SLOTS];
    bit record_known;

    function new(int slot_count);
      slots = slot_count;
      reset();
    endfunction

    function void reset();
      foreach (slot[s])
        slot[s] = '{0, 0, 0, 0, 0, 0, 0, 0};
      seed_previous.delete();
      seed_next.delete();
      list_info[0] = 0;
      list_info[1] = 0;
      list_known[0] = 1;
      list_known[1] = 1;
      record_known = 0;
      start_record();
    endfunction

    function void start_record();
      listed = 0;
      beyond_list = 0;
      seed_full = 0;
      no_free_slot = 0;
    endfunction

    function int active_count();
      int n;
      n = 0;
      for (int s = 0; s < slots; s++)
        n += slot[s].active;
      return n;
    endfunction

    // candidate report for one candidate taken by the linker
    function void take(input candidate found, input int number, input config_set set, output bit [31:0] word0, output bit [31:0] word1);
      int gate;
      int alpha;
      int beta;
      int tolerance;
      int cx;
      int cy;
      int ex;
      int ey;
      int outcome;
      int chosen;
      int entry;
      int free_slot;
      int hx;
      int hy;
      bit paired;
      seed_entry entry_new;

      gate = int'(set.gate[7:0]);
      alpha = int'(set.track_config[1:0]);
      beta = int'(set.track_config[6:4]);
      tolerance = int'(set.track_config[13:12]);
      cx = found.x * 16;
      cy = found.y * 16;
      chosen = -1;

      // gate and claim
      for (int s = 0; s < slots; s++)
        if (chosen < 0 && slot[s].active && !slot[s].claimed
            && magnitude(cx - slot[s].px) <= gate && magnitude(cy - slot[s].py) <= gate)
          chosen = s;

      if (chosen >= 0) begin
        ex = cx - slot[chosen].px;
        ey = cy - slot[chosen].py;
        slot[chosen].claimed = 1;
        slot[chosen].px = slot[chosen].px + (ex >>> alpha);
        slot[chosen].py = slot[chosen].py + (ey >>> alpha);
        slot[chosen].vx = saturate(slot[chosen].vx + (ex >>> beta), -128, 127);
        slot[chosen].vy = saturate(slot[chosen].vy + (ey >>> beta), -128, 127);
        slot[chosen].miss = 0;
        outcome = 0;
      end else begin
        // seeding against the previous exposure
        entry = -1;
        foreach (seed_previous[i])
          if (entry < 0)
            for (int h = 0; h < 4; h++) begin
              hx = signed_field(set.hypotheses[8*h +: 4], 4);
              hy = signed_field(set.hypotheses[8*h+4 +: 4], 4);
              if (magnitude(found.x - seed_previous[i].x - hx) <= tolerance
                  && magnitude(found.y - seed_previous[i].y - hy) <= tolerance)
                entry = i;
            end
        paired = entry >= 0;
        free_slot = -1;
        for (int s = slots - 1; s >= 0; s--)
          if (!slot[s].active && !slot[s].pending)
            free_slot = s;
        if (paired && free_slot >= 0) begin
          slot[free_slot].pending = 1;
          slot[free_slot].claimed = 0;
          slot[free_slot].miss = 0;
          slot[free_slot].px = cx;
          slot[free_slot].py = cy;
          slot[free_slot].vx = saturate((found.x - seed_previous[entry].x) * 16, -128, 127);
          slot[free_slot].vy = saturate((found.y - seed_previous[entry].y) * 16, -128, 127);
          seed_previous.delete(entry);
          chosen = free_slot;
          outcome = 1;
        end else begin
          if (paired)
            no_free_slot++;
          if (seed_next.size() < SEED_ENTRIES) begin
            entry_new.x = found.x;
            entry_new.y = found.y;
            seed_next.push_back(entry_new);
            outcome = 2;
          end else begin
            seed_full++;
            outcome = 3;
          end
        end
      end

      word0 = {4'd1, 2'(outcome), 6'(chosen < 0 ? 0 : chosen), 6'(found.y), 6'(found.x), 8'(number)};
      word1 = {10'(found.cycle), 2'b00, 20'(found.f)};

      // list write
      if (listed < LIST_LENGTH) begin
        list_word[(number % 2) * LIST_LENGTH + listed] = {8'(number), 2'(outcome), 6'(chosen < 0 ? 0 : chosen), 2'b00, 6'(found.y), 2'b00, 6'(found.x)};
        listed++;
      end else begin
        beyond_list++;
      end
    endfunction

    // list information of the record's own exposure, left unchecked after a fill or a merge
    function void close_list(int number, bit known);
      list_info[number % 2] = {1'b1, 7'd0, 8'(listed), 16'(number)};
      list_known[number % 2] = known;
    endfunction

    function bit outside(int position, int gate);
      return position < -gate || position > 63 * 16 + gate;
    endfunction

    // one end step, appending three words for every track end report
    function void end_step(input int number, input config_set set, ref bit [31:0] reports[$]);
      int gate;
      int limit;
      bit ended;
      bit reason;
      bit [31:0] word_a;
      bit [15:0] velocity;

      gate = int'(set.gate[7:0]);
      limit = int'(set.track_config[10:8]);
      if (limit == 0)
        limit = 1;

      for (int s = 0; s < slots; s++) begin
        ended = 0;
        reason = 0;
        if (slot[s].pending) begin
          slot[s].pending = 0;
          slot[s].active = 1;
          slot[s].miss = 0;
          slot[s].px += slot[s].vx;
          slot[s].py += slot[s].vy;
        end else if (slot[s].active) begin
          if (slot[s].claimed) begin
            slot[s].claimed = 0;
            slot[s].miss = 0;
            slot[s].px += slot[s].vx;
            slot[s].py += slot[s].vy;
          end else begin
            slot[s].miss++;
            if (slot[s].miss >= limit) begin
              ended = 1;
              reason = 0;
            end else begin
              slot[s].px += slot[s].vx;
              slot[s].py += slot[s].vy;
            end
          end
        end
        if (slot[s].active && !ended && (outside(slot[s].px, gate) || outside(slot[s].py, gate))) begin
          ended = 1;
          reason = 1;
        end
        if (ended) begin
          reports.push_back({4'd2, reason, 1'b0, 6'(s), 4'd0, 16'(number)});
          reports.push_back({4'd0, 12'(slot[s].py), 4'd0, 12'(slot[s].px)});
          reports.push_back({16'd0, 8'(slot[s].vy), 8'(slot[s].vx)});
          slot[s].active = 0;
          slot[s].claimed = 0;
        end

        // slot record as this step leaves it
        word_a = {slot[s].active, slot[s].pending, 2'b00, 4'(slot[s].miss), 12'(slot[s].py), 12'(slot[s].px)};
        velocity = {8'(slot[s].vy), 8'(slot[s].vx)};
        if (!record_known || ended || word_a != record_a[s] || velocity != record_velocity[s])
          record_first[s] = number;
        record_a[s] = word_a;
        record_velocity[s] = velocity;
        record_last[s] = number;
      end
      record_known = 1;

      seed_previous = seed_next;
      seed_next.delete();
    endfunction
  endclass

  // closing report of one record
  function automatic void closing_words(input bit framing, input bit was_fill, input int beats, input int number,
                                        input int generation, input int detected, input int dropped,
                                        input int beyond_list, input int seed_full, input int merges,
                                        input int no_free_slot, input int active, output bit [31:0] words[5]);
    words[0] = {4'd3, framing, was_fill, 10'(beats), 16'(number)};
    words[1] = {4'(generation), 12'(count_limit(detected)), 4'd0, 12'(count_limit(dropped))};
    words[2] = {4'd0, 12'(count_limit(beyond_list)), 4'd0, 12'(count_limit(seed_full))};
    words[3] = {16'(merges), 4'd0, 12'(count_limit(no_free_slot))};
    words[4] = {25'd0, 7'(active)};
  endfunction

  // hand-worked cases, counting faults
  function automatic int self_test();
    int faults;
    int residual[PIXELS];
    candidate found[$];
    config_set set;
    linker_model linker;
    bit [31:0] word0;
    bit [31:0] word1;
    bit [31:0] ends[$];
    int sample;
    int a[5];
    int below;
    int above;
    int pick;

    faults = 0;

    // compander over every code
    for (int x = 0; x < 4096; x++) begin
      sample = compand(x);
      if (sample * sample > 16 * x + 6 || (sample + 1) * (sample + 1) <= 16 * x + 6 || sample > 255) begin
        $display("model self test: compander %0d gives %0d", x, sample);
        faults++;
      end
    end
    if (compand(0) != 2 || compand(4095) != 255 || compand(100) != 40)
      faults++;

    // median by rank
    for (int n = 0; n < 2000; n++) begin
      foreach (a[i])
        a[i] = (n * 37 + i * 101 + (n >> 3) * i * i) % 256;
      pick = median5(a[0], a[1], a[2], a[3], a[4]);
      below = 0;
      above = 0;
      foreach (a[i]) begin
        below += a[i] <= pick;
        above += a[i] >= pick;
      end
      if (below < 3 || above < 3)
        faults++;
    end

    // single spike, flat tops and a corner pixel
    set = default_config();
    set.threshold = 100;
    foreach (residual[i])
      residual[i] = 0;
    residual[5 * SIDE + 5] = 10;
    residual[10 * SIDE + 10] = 10;
    residual[10 * SIDE + 11] = 10;
    residual[20 * SIDE + 20] = 10;
    residual[20 * SIDE + 21] = 10;
    residual[21 * SIDE + 20] = 10;
    residual[21 * SIDE + 21] = 10;
    residual[0] = 10;
    detect(residual, 0, BEATS, set, found);
    if (found.size() != 4
        || found[0].x != 0 || found[0].y != 0 || found[0].f != 160 || found[0].cycle != 30
        || found[1].x != 5 || found[1].y != 5 || found[1].f != 160 || found[1].cycle != 70
        || found[2].x != 10 || found[2].y != 10 || found[2].f != 240 || found[2].cycle != 111
        || found[3].x != 20 || found[3].y != 20 || found[3].f != 360 || found[3].cycle != 192) begin
      $display("model self test: peak detector found %0d candidates", found.size());
      faults++;
    end

    // seed, activate and match one track
    linker = new(32);
    linker.take(candidate'{10, 10, 160, 111}, 1, set, word0, word1);
    if (word0 != 32'h1802_8A01)
      faults++;
    linker.end_step(1, set, ends);
    linker.start_record();
    linker.take(candidate'{11, 10, 160, 111}, 2, set, word0, word1);
    if (word0 != 32'h1402_8B02 || !linker.slot[0].pending || linker.slot[0].vx != 16)
      faults++;
    linker.end_step(2, set, ends);
    linker.start_record();
    linker.take(candidate'{12, 10, 160, 111}, 3, set, word0, word1);
    if (word0 != 32'h1002_8C03 || linker.slot[0].px != 192 || linker.slot[0].vx != 16)
      faults++;
    if (ends.size() != 0)
      faults++;
    for (int n = 4; n < 8; n++)
      linker.end_step(n, set, ends);
    if (ends.size() != 3 || ends[0] != 32'h2000_0007 || linker.active_count() != 0)
      faults++;

    if (faults != 0)
      $display("model self test: %0d faults", faults);
    return faults;
  endfunction

endpackage
