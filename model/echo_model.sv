// ============================================================================
// echo_model.sv
// Sample-exact reference model of the echo slice
// ============================================================================

package echo_model_pkg;

`include "quarter_sine_table.svh"
`include "id_version.svh"

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int CHANNELS        = 8;
  localparam int LINE_SAMPLES    = 1024;
  localparam int SAMPLE_LATENCY  = 26;
  localparam int CASCADE_LATENCY = 4;
  localparam int SORT_BOUND      = 2048;

  // No sort is taken to end sooner than this after its last record. The
  // prefix pass alone visits all 256 bins, so every real sort is far longer.
  localparam int SORT_MINIMUM    = 64;
  localparam int TABLE_DEPTH     = 256;
  localparam int COUNTER_MAX     = 65535;
  localparam int HISTORY         = 512;
  localparam int SAMPLE_RING     = 4096;

  // Outputs up to this many cycles after a write's acknowledge may still
  // show the old CTRL.ENABLE: 16 cycles to the word boundary, then the
  // rest of the lane and network pipeline.
  localparam int ENABLE_SETTLE   = 48;

  // rst_n takes effect within four cycles, so outputs may still leave for
  // this many cycles after it falls.
  localparam int RESET_LAG       = 6;

  // The core reset acts at the second clk edge after the first one that
  // samples rst_n low, where scat_ready falls, and ends at the second edge
  // after the first one that samples it high.
  localparam int RESET_ACTS      = 2;
  localparam int RESET_ENDS      = 2;

  // ID version of the build under test
  localparam logic [7:0] ID_VERSION = `ECHO_ID_VERSION;

  // register addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_STATUS       = 10'h001;
  localparam logic [9:0] ADDR_CTRL         = 10'h002;
  localparam logic [9:0] ADDR_CHAN_EN      = 10'h003;
  localparam logic [9:0] ADDR_TABLE_CMD    = 10'h004;
  localparam logic [9:0] ADDR_SCENE_STATUS = 10'h005;
  localparam logic [9:0] ADDR_SORT_CYCLES  = 10'h006;
  localparam logic [9:0] ADDR_COUNTER_BASE = 10'h010;

  // counters, in address order
  localparam int DROP       = 0;
  localparam int OVERFLOW   = 1;
  localparam int INCOMPLETE = 2;
  localparam int NOT_READY  = 3;
  localparam int REPLACED   = 4;
  localparam int SATURATION = 5;
  localparam int COUNTERS   = 6;

  typedef logic [63:0] record_t;

  // ==========================================================================
  // Record fields
  // ==========================================================================

  function automatic int field_delay(record_t r);
    return int'(r[9:0]);
  endfunction

  function automatic int field_bin(record_t r);
    return int'(r[9:2]);
  endfunction

  function automatic int field_channel(record_t r);
    return int'(r[12:10]);
  endfunction

  function automatic int field_mantissa(record_t r);
    return int'(r[18:13]);
  endfunction

  function automatic int field_shift(record_t r);
    return int'(r[22:19]);
  endfunction

  function automatic logic [23:0] field_increment(record_t r);
    return r[46:23];
  endfunction

  function automatic logic [15:0] field_start(record_t r);
    return r[62:47];
  endfunction

  function automatic int gain(record_t r);
    return field_mantissa(r) << (15 - field_shift(r));
  endfunction

  function automatic record_t make_record(int delay, int channel, int mantissa, int shift,
                                          logic [23:0] increment, logic [15:0] start_phase);
    record_t r;
    r = '0;
    r[9:0]   = delay[9:0];
    r[12:10] = channel[2:0];
    r[18:13] = mantissa[5:0];
    r[22:19] = shift[3:0];
    r[46:23] = increment;
    r[62:47] = start_phase;
    return r;
  endfunction

  // ==========================================================================
  // Rendering arithmetic
  // ==========================================================================

  function automatic int sine(int p);
    int quadrant;
    int index;
    quadrant = (p >> 8) & 3;
    index = p & 255;
    case (quadrant)
      0:       return QUARTER_SINE[index];
      1:       return QUARTER_SINE[255 - index];
      2:       return -QUARTER_SINE[index];
      default: return -QUARTER_SINE[255 - index];
    endcase
  endfunction

  function automatic int cosine(int p);
    return sine((p + 256) % 1024);
  endfunction

  function automatic int round_product(int a, int b);
    return (a * b + 1024) >>> 11;
  endfunction

  function automatic int sat16(int x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  function automatic int table_index(logic [15:0] start_phase, logic [23:0] increment, longint k);
    logic [23:0] phase;
    logic [23:0] steps;
    steps = k[23:0];
    phase = {start_phase, 8'h00} + steps * increment;
    return int'(phase[23:14]);
  endfunction

  function automatic void rotate(int i, int q, int p, output int i_rot, output int q_rot);
    int c;
    int s;
    c = cosine(p);
    s = sine(p);
    i_rot = round_product(i, c) - round_product(q, s);
    q_rot = round_product(i, s) + round_product(q, c);
  endfunction

  function automatic int scale(int x, int mantissa, int shift);
    int product;
    product = x * mantissa + (1 << (5 + shift));
    return sat16(product >>> (6 + shift));
  endfunction

  // one lane's output for input sample (i, q), k samples after its switch
  function automatic void render(record_t r, int i, int q, longint k, output int y_i, output int y_q);
    int p;
    int i_rot;
    int q_rot;
    p = table_index(field_start(r), field_increment(r), k);
    rotate(i, q, p, i_rot, q_rot);
    y_i = scale(i_rot, field_mantissa(r), field_shift(r));
    y_q = scale(q_rot, field_mantissa(r), field_shift(r));
  endfunction

  function automatic int lane_field(logic [255:0] bus, int channel, bit quadrature);
    logic [15:0] value;
    value = bus[32 * channel + (quadrature ? 16 : 0) +: 16];
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // Selection: range order, top-K by gain, lane order
  // ==========================================================================

  // Returns the kept records, strongest first. Equal gains keep range order.
  function automatic void select_set(record_t records[$], logic [7:0] chan_en, int lanes,
                                     output record_t kept[$]);
    record_t ordered[$];
    kept = {};
    for (int bin = 0; bin < 256; bin++)
      foreach (records[index])
        if (field_bin(records[index]) == bin)
          ordered.push_back(records[index]);

    foreach (ordered[index]) begin
      int place;
      if (!chan_en[field_channel(ordered[index])])
        continue;
      place = kept.size();
      for (int slot = kept.size() - 1; slot >= 0; slot--)
        if (gain(kept[slot]) < gain(ordered[index]))
          place = slot;
      if (place < lanes)
        kept.insert(place, ordered[index]);
      if (kept.size() > lanes)
        void'(kept.pop_back());
    end
  endfunction

  // ==========================================================================
  // Containers
  // ==========================================================================

  class scene_set;
    record_t taps[$];
  endclass

  class sort_job;
    record_t records[$];
    longint  complete_cycle;
    longint  ready_early;
    longint  ready_late;
    int      sort_cycles;
    bit      replace_expected;
    bit      started_idle;
  endclass

  class pending_switch;
    longint   word;
    scene_set set;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class echo_model;

    int     lanes;
    string  name;
    longint now;
    int     errors;
    bit     verbose;

    // core registers
    bit       enable;
    bit       head;
    bit [7:0] chan_en;
    bit [1:0] enable_may;
    bit [1:0] head_may;
    bit       enable_other;
    longint   enable_window_end;
    bit       chan_en_known;

    // clock ratio and crossing margin
    real    cfg_ratio;
    int     crossing_margin;

    // reset tracking, cycles of clk
    bit     in_reset;
    longint reset_fall;
    longint reset_rise;
    longint ready_rise;
    longint reset_start[$];
    longint reset_end[$];
    bit     soft_valid[RESET_LAG];
    logic [255:0] soft_data[RESET_LAG];
    logic [255:0] soft_other[RESET_LAG];
    longint soft_until;

    // state found by the last core reset
    bit     reset_settled;
    int     reset_config;
    bit     reset_head;
    bit [1:0] reset_head_may;
    bit     reset_open;
    bit     lag_discarding;
    int     lag_count;
    longint config_start[$];
    longint config_end[$];

    // cadence and samples
    bit     started;
    bit     casc_in_last;
    longint rx0;
    longint samples_taken;
    int     sample_i[SAMPLE_RING];
    int     sample_q[SAMPLE_RING];

    // cascade input history
    bit           casc_valid_history[8];
    logic [255:0] casc_data_history[8];

    // rendering
    record_t       active[$];
    longint        active_origin;
    pending_switch switches[$];
    scene_set      held_set;
    bit            strobe_held;
    longint        last_switch_cycle;
    int            active_count;

    // table path
    int       open_count;
    bit       discarding;
    record_t  open_records[$];
    sort_job  jobs[$];
    scene_set waiting;
    int       next_sort_cycles;
    longint   last_table_count;
    bit       last_table_known;
    longint   last_sort_cycles;
    bit       sort_cycles_known;
    longint   busy_release;
    longint   set_first_waits;
    bit       waited_before_end;
    longint   scene_event;
    int       sorted_records;
    bit       sorted_idle;
    longint   both_taken_from;
    longint   both_taken_until;
    longint   strobe_quiet_until;
    longint   buffer_change;

    // TABLE_CMD.EMPTY against the end of a sort, and strobes settled later
    bit       empty_in_flight;
    bit       empty_race;
    bit       empty_unsettled;
    bit       waiting_unknown;
    longint   probe_strobes[$];

    // counters
    longint raw_low[COUNTERS];
    longint raw_high[COUNTERS];
    longint counter_low[COUNTERS];
    longint counter_high[COUNTERS];
    longint total_low[COUNTERS];
    longint total_high[COUNTERS];
    longint history_low[COUNTERS][HISTORY];
    longint history_high[COUNTERS][HISTORY];
    longint history_total_low[COUNTERS][HISTORY];

    // configuration side
    bit     access_in_reset;
    bit     access_in_reset_known;
    longint core_up_from;

    // a CTRL write near a core reset, settled by the next STATUS read
    bit       ctrl_pending;
    longint   pending_start;
    bit       pending_enable;
    bit       pending_head;
    bit       pending_old_enable;
    bit       pending_old_head;
    bit [1:0] pending_old_enable_may;
    bit [1:0] pending_old_head_may;

    // The rule of release 2.1's documents, that a write answered in a core
    // reset is dropped, for the K2 case on both RTLs
    bit dropped_write_kept_out;

    // figures kept for the bench
    longint strobes_switched;
    longint strobes_not_ready;
    longint saturated_values;
    longint tables_at_sort_end;

    function new(int lanes_in, string name_in = "slice");
      lanes = lanes_in;
      name = name_in;
      now = 0;
      errors = 0;
      verbose = 0;
      in_reset = 1;
      reset_fall = 0;
      reset_rise = -1;
      ready_rise = -1;
      soft_until = -1;
      reset_start.push_back(0);
      reset_end.push_back(-1);

      // Power-up asserts both resets together, so the state starts cleared.
      reset_settled = 1;
      config_start.push_back(0);
      config_end.push_back(-1);
      set_periods(0.941, 10.0);
      access_in_reset = 0;
      access_in_reset_known = 1;
      core_up_from = -1;
      ctrl_pending = 0;
      reset_config = 1;
      strobes_switched = 0;
      strobes_not_ready = 0;
      saturated_values = 0;
      tables_at_sort_end = 0;
      casc_in_last = 0;
      empty_in_flight = 0;
      clear_core();
    endfunction

    // The core's reset acts within four cycles of rst_n and its state is
    // registered once more. The configuration side sees it after up to three
    // cfg_clk edges, and an access starts at the next edge.
    function void set_periods(real clk_ns, real cfg_ns);
      cfg_ratio = cfg_ns / clk_ns;
      crossing_margin = int'($ceil(5.0 + 4.0 * cfg_ratio));
    endfunction

    // both resets low together for five cfg_clk periods
    function int power_up_cycles();
      return int'($ceil(5.0 * cfg_ratio)) + 2;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset state
    // ------------------------------------------------------------------------

    function void clear_core();
      enable = 0;
      head = 0;
      enable_may = 2'b01;
      head_may = 2'b01;
      chan_en = 8'hFF;
      chan_en_known = 1;
      enable_window_end = -1;
      started = 0;
      rx0 = 0;
      samples_taken = 0;
      foreach (sample_i[index]) begin
        sample_i[index] = 0;
        sample_q[index] = 0;
      end
      foreach (casc_valid_history[index]) begin
        casc_valid_history[index] = 0;
        casc_data_history[index] = '0;
      end
      active = {};
      active_origin = 0;
      switches = {};
      held_set = null;
      strobe_held = 0;
      last_switch_cycle = -1000;
      active_count = 0;
      open_count = 0;
      discarding = 0;
      open_records = {};
      jobs = {};
      waiting = null;
      next_sort_cycles = -1;
      last_table_count = 0;
      last_table_known = 0;
      last_sort_cycles = 0;
      sort_cycles_known = 0;
      busy_release = -1;
      set_first_waits = -1;
      waited_before_end = 0;
      scene_event = 0;
      sorted_records = 0;
      sorted_idle = 0;
      both_taken_from = -1;
      both_taken_until = -1;
      strobe_quiet_until = -1;
      buffer_change = 0;
      empty_race = 0;
      empty_unsettled = 0;
      waiting_unknown = 0;
      probe_strobes = {};
      for (int counter = 0; counter < COUNTERS; counter++) begin
        raw_low[counter] = 0;
        raw_high[counter] = 0;
        counter_low[counter] = 0;
        counter_high[counter] = 0;
        for (int slot = 0; slot < HISTORY; slot++)
          history_low[counter][slot] = 0;
      end
    endfunction

    // 1: the core saw the configuration side in reset while its own reset
    // acted, 0: it did not, 2: either. The core's reset acts at the edges
    // from fall + 3 to rise + 2. The configuration side's reset is first
    // seen more than 2r + 1 and at most 3r + 3 cycles after cfg_rst_n falls,
    // and last seen more than 4r and at most 5r + 2 cycles after it rises.
    // One cycle more on each side covers where the bench's calls lie
    // against the pins.
    function int config_seen(longint fall, longint rise);
      real first_acts;
      real last_acts;
      bit  maybe;
      first_acts = real'(fall + RESET_ACTS + 1);
      last_acts = real'(rise + RESET_ENDS);
      maybe = 0;
      foreach (config_start[index]) begin
        real config_fall;
        real config_rise;
        config_fall = real'(config_start[index]);
        config_rise = (config_end[index] < 0) ? real'(now + 1000000) : real'(config_end[index]);
        if (max_of(first_acts, config_fall + 3.0 * cfg_ratio + 4.0)
            <= min_of(last_acts, config_rise + 4.0 * cfg_ratio - 1.0))
          return 1;
        if (max_of(first_acts, config_fall + 2.0 * cfg_ratio)
            <= min_of(last_acts, config_rise + 5.0 * cfg_ratio + 3.0))
          maybe = 1;
      end
      return maybe ? 2 : 0;
    endfunction

    static function real max_of(real a, real b);
      return (a > b) ? a : b;
    endfunction

    static function real min_of(real a, real b);
      return (a < b) ? a : b;
    endfunction

    // A core reset alone keeps CTRL.HEAD and leaves the ingest discarding
    // the rest of a table that it found open. With the configuration side
    // also in reset, as at power-up, both start cleared. Where the timing
    // leaves it open, HEAD may read 0 or its kept value.
    function void settle_reset();
      reset_settled = 1;
      reset_config = config_seen(reset_fall, reset_rise);
      if (reset_config == 2 && reset_open)
        fail("testbench placed a configuration reset where the model cannot tell whether the core saw it with a table open");
      if (reset_config == 1) begin
        head = 0;
        head_may = 2'b01;
        discarding = 0;
      end else if (reset_config == 2) begin
        head_may[0] = 1;
      end
    endfunction

    // HEAD and ENABLE as one CTRL value, or the values still allowed
    function string ctrl_text();
      if (head_may != (2'b01 << head) || enable_may != (2'b01 << enable))
        return $sformatf("HEAD %s and ENABLE %s", may_text(head_may), may_text(enable_may));
      return $sformatf("%h", {30'b0, head, enable});
    endfunction

    static function string may_text(bit [1:0] may);
      return (may == 2'b11) ? "0 or 1" : (may[1] ? "1" : "0");
    endfunction

    function void fail(string message);
      errors++;
      $display("MODEL ERROR %s cycle %0d: %s", name, now, message);
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count_low(int counter, longint amount);
      raw_low[counter] += amount;
      total_low[counter] += amount;
      counter_low[counter] = (raw_low[counter] > COUNTER_MAX) ? COUNTER_MAX : raw_low[counter];
    endfunction

    function void count_high(int counter, longint amount);
      raw_high[counter] += amount;
      total_high[counter] += amount;
      counter_high[counter] = (raw_high[counter] > COUNTER_MAX) ? COUNTER_MAX : raw_high[counter];
    endfunction

    function void count(int counter, longint amount);
      count_low(counter, amount);
      count_high(counter, amount);
    endfunction

    function void save_history();
      int slot;
      slot = int'(now % HISTORY);
      for (int counter = 0; counter < COUNTERS; counter++) begin
        history_low[counter][slot] = counter_low[counter];
        history_high[counter][slot] = counter_high[counter];
        history_total_low[counter][slot] = total_low[counter];
      end
    endfunction

    function longint low_at(int counter, longint cycle);
      if (cycle < 0)
        cycle = 0;
      if (now - cycle >= HISTORY - 1)
        cycle = now - HISTORY + 2;
      if (cycle > now)
        return counter_low[counter];
      return history_low[counter][int'(cycle % HISTORY)];
    endfunction

    function longint high_at(int counter, longint cycle);
      if (cycle > now || cycle < 0 || now - cycle >= HISTORY - 1)
        return counter_high[counter];
      return history_high[counter][int'(cycle % HISTORY)];
    endfunction

    function longint total_low_at(int counter, longint cycle);
      if (cycle < 0)
        cycle = 0;
      if (now - cycle >= HISTORY - 1)
        cycle = now - HISTORY + 2;
      if (cycle > now)
        return total_low[counter];
      return history_total_low[counter][int'(cycle % HISTORY)];
    endfunction

    // A clearing write lands somewhere between its start and acknowledge.
    // One that may not have landed at all leaves the upper bound as it was.
    function void clear_counter(int counter, longint start, longint ack, bit maybe = 0);
      longint since;
      since = total_high[counter] - total_low_at(counter, start - 16);
      raw_low[counter] = 0;
      counter_low[counter] = 0;
      if (!maybe) begin
        raw_high[counter] = since;
        counter_high[counter] = (since > COUNTER_MAX) ? COUNTER_MAX : since;
      end
      for (longint cycle = start - 32; cycle <= now; cycle++)
        if (cycle >= 0 && now - cycle < HISTORY - 1)
          history_low[counter][int'(cycle % HISTORY)] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Rendering of one output sample
    // ------------------------------------------------------------------------

    function void local_sum(longint n, bit enabled, output int sum_i[CHANNELS], output int sum_q[CHANNELS]);
      foreach (sum_i[channel]) begin
        sum_i[channel] = 0;
        sum_q[channel] = 0;
      end

      // tap switch: four muted samples, then the new set from k = 0
      while (switches.size() > 0 && n >= 4 * switches[0].word + 4) begin
        active = switches[0].set.taps;
        active_origin = 4 * switches[0].word + 4;
        void'(switches.pop_front());
      end
      if (switches.size() > 0 && n >= 4 * switches[0].word)
        return;
      if (!enabled)
        return;

      foreach (active[lane]) begin
        longint source;
        int channel;
        int i;
        int q;
        int y_i;
        int y_q;
        source = n - field_delay(active[lane]);
        i = 0;
        q = 0;
        if (source >= 0) begin
          i = sample_i[int'(source % SAMPLE_RING)];
          q = sample_q[int'(source % SAMPLE_RING)];
        end
        render(active[lane], i, q, n - active_origin, y_i, y_q);
        channel = field_channel(active[lane]);
        sum_i[channel] = sum_i[channel] + y_i;
        sum_q[channel] = sum_q[channel] + y_q;
      end
    endfunction

    function void combine(int sum_i[CHANNELS], int sum_q[CHANNELS], logic [255:0] upstream,
                          bit use_upstream, output logic [255:0] bus, output int limited);
      limited = 0;
      bus = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int total_i;
        int total_q;
        total_i = sum_i[channel] + (use_upstream ? lane_field(upstream, channel, 0) : 0);
        total_q = sum_q[channel] + (use_upstream ? lane_field(upstream, channel, 1) : 0);
        if (sat16(total_i) != total_i)
          limited++;
        if (sat16(total_q) != total_q)
          limited++;
        bus[32 * channel +: 16] = 16'(sat16(total_i));
        bus[32 * channel + 16 +: 16] = 16'(sat16(total_q));
      end
    endfunction

    // Expected cascade output in the current cycle, and a second form while
    // an ENABLE change may or may not have taken effect.
    function void expected_output(output bit valid, output logic [255:0] data, output int limited,
                                  output bit has_other, output logic [255:0] other_data,
                                  output int other_limited);
      longint offset;
      bit     due;
      longint n;
      int     sum_i[CHANNELS];
      int     sum_q[CHANNELS];
      int     other_i[CHANNELS];
      int     other_q[CHANNELS];
      bit     upstream_valid;
      logic [255:0] upstream;

      valid = 0;
      data = '0;
      limited = 0;
      has_other = 0;
      other_data = '0;
      other_limited = 0;

      offset = now - rx0 - SAMPLE_LATENCY;
      due = started && offset >= 0 && offset % 2 == 0;
      n = offset / 2;
      upstream_valid = casc_valid_history[CASCADE_LATENCY - 1];
      upstream = casc_data_history[CASCADE_LATENCY - 1];

      foreach (sum_i[channel]) begin
        sum_i[channel] = 0;
        sum_q[channel] = 0;
        other_i[channel] = 0;
        other_q[channel] = 0;
      end

      if (due) begin
        bit ambiguous;
        ambiguous = now <= enable_window_end && enable_other != enable;
        if (ambiguous) begin
          // Render once with the lanes on and mute afterwards as needed.
          local_sum(n, 1, sum_i, sum_q);
          has_other = 1;
          if (!enable)
            foreach (sum_i[channel]) begin
              other_i[channel] = sum_i[channel];
              other_q[channel] = sum_q[channel];
              sum_i[channel] = 0;
              sum_q[channel] = 0;
            end
        end else begin
          local_sum(n, enable, sum_i, sum_q);
        end
      end

      if (head) begin
        valid = due;
        if (due) begin
          combine(sum_i, sum_q, '0, 0, data, limited);
          if (has_other)
            combine(other_i, other_q, '0, 0, other_data, other_limited);
        end
      end else begin
        valid = upstream_valid;
        if (valid) begin
          combine(sum_i, sum_q, upstream, 1, data, limited);
          if (has_other)
            combine(other_i, other_q, upstream, 1, other_data, other_limited);
        end
      end
      if (!valid)
        has_other = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Table path
    // ------------------------------------------------------------------------

    // Drops and replacements happen somewhere in the sort, so the upper
    // bound of each counter moves at the table's end and the lower one here.
    function void finish_jobs();
      while (jobs.size() > 0 && jobs[0].ready_late <= now) begin
        sort_job  job;
        scene_set set;
        record_t  kept[$];
        job = jobs.pop_front();
        select_set(job.records, chan_en, lanes, kept);
        count_low(DROP, job.records.size() - kept.size());
        count_high(DROP, -kept.size());
        set = new();
        set.taps = kept;
        if (verbose) begin
          $display("%s cycle %0d: table of %0d records sorted, %0d kept", name, now,
                   job.records.size(), kept.size());
          foreach (job.records[index])
            $display("  record %0d: %h delay %0d channel %0d gain %0d", index, job.records[index],
                     field_delay(job.records[index]), field_channel(job.records[index]),
                     gain(job.records[index]));
          foreach (kept[lane])
            $display("  lane %0d: %h", lane, kept[lane]);
        end
        if (waiting != null) begin
          count_low(REPLACED, 1);
          if (!job.replace_expected)
            count_high(REPLACED, 1);
        end else if (job.replace_expected) begin
          count_high(REPLACED, -1);
        end
        waited_before_end = (waiting != null);
        waiting = set;
        if (job.sort_cycles >= 0) begin
          last_sort_cycles = job.sort_cycles;
          sort_cycles_known = 1;
        end else if (job.started_idle) begin
          sort_cycles_known = 0;
        end
        busy_release = now;
        set_first_waits = (job.ready_early == job.ready_late) ? now : -1;
        buffer_change = now;
        sorted_records = job.records.size();
        sorted_idle = job.started_idle;
        if (jobs.size() > 0) begin
          jobs[0].ready_early = now + SORT_MINIMUM;
          jobs[0].ready_late = now + SORT_BOUND + 64;
          if (!jobs[0].replace_expected) begin
            count_high(REPLACED, 1);
            jobs[0].replace_expected = 1;
          end
        end
      end
    endfunction

    function bit strobe_is_uncertain();
      if (now <= strobe_quiet_until)
        return 1;
      if (jobs.size() > 0 && jobs[0].ready_early <= now && now < jobs[0].ready_late)
        return 1;
      return 0;
    endfunction

    function void complete_table();
      sort_job job;
      longint  accepted;
      bit      idle;
      accepted = open_count;

      // The sorter is idle from the first cycle in which the previous set
      // waits, so a table that ends in that cycle is timed and one that ends
      // a cycle earlier is not. The previous set was finished earlier in
      // this cycle, so its T_sort is kept until this table's sort ends. A
      // sort of unknown length is taken to have ended before its bound.
      idle = sorter_idle();
      if (idle && set_first_waits == now)
        tables_at_sort_end++;
      scene_event = now;

      job = new();
      foreach (open_records[index])
        if (index < TABLE_DEPTH)
          job.records.push_back(open_records[index]);
      job.complete_cycle = now;
      job.sort_cycles = idle ? next_sort_cycles : -1;
      if (jobs.size() == 0) begin
        if (next_sort_cycles >= 0) begin
          job.ready_early = now + next_sort_cycles;
          job.ready_late = now + next_sort_cycles;
        end else begin
          job.ready_early = now + SORT_MINIMUM;
          job.ready_late = now + SORT_BOUND;
        end
      end else begin
        job.ready_early = jobs[jobs.size() - 1].ready_early + SORT_MINIMUM;
        job.ready_late = jobs[jobs.size() - 1].ready_late + SORT_BOUND + 64;
        if (jobs.size() == 1 && jobs[0].sort_cycles >= 0 && now - jobs[0].complete_cycle < 400) begin
          both_taken_from = now + 3;
          both_taken_until = now + 23;
        end
      end
      next_sort_cycles = -1;
      job.started_idle = idle;
      buffer_change = now;
      count_high(DROP, job.records.size());
      if (waiting != null || jobs.size() > 0) begin
        count_high(REPLACED, 1);
        job.replace_expected = 1;
      end
      jobs.push_back(job);
      last_table_count = job.records.size();
      last_table_known = 1;
      open_records = {};
      open_count = 0;
    endfunction

    function void accept_record(record_t data, bit last);
      if (discarding) begin
        if (last)
          discarding = 0;
        return;
      end
      open_count++;
      if (open_count > TABLE_DEPTH)
        count(OVERFLOW, 1);
      else
        open_records.push_back(data);
      if (last)
        complete_table();
    endfunction

    function void take_strobe();
      bit probe;
      while (probe_strobes.size() > 0 && probe_strobes[0] < now)
        void'(probe_strobes.pop_front());
      probe = probe_strobes.size() > 0 && probe_strobes[0] == now;
      scene_event = now;

      if (open_count > 0) begin
        count(INCOMPLETE, 1);
        open_records = {};
        open_count = 0;
        discarding = 1;
        last_table_known = 0;
      end

      // The bench settles a probe from a counter that it reads, and resets
      // the core before the sets matter again.
      if (probe) begin
        count_high(NOT_READY, 1);
        waiting_unknown = 1;
        return;
      end

      // An empty set that comes before or with the sorted set is replaced by
      // it, and one that comes later waits, so a strobe in the first cycle in
      // which the sorted set waits takes the sorted set either way.
      if (strobe_is_uncertain()) begin
        if (now <= strobe_quiet_until && set_first_waits == now
            && !(jobs.size() > 0 && jobs[0].ready_early <= now)) begin
          if (empty_in_flight)
            empty_race = 1;
        end else begin
          fail("testbench placed a strobe where the model cannot tell whether a set waits");
        end
      end

      if (waiting == null) begin
        count(NOT_READY, 1);
        strobes_not_ready++;
        return;
      end

      // A held strobe leaves the old set active, and its tap count shown,
      // until the cadence starts.
      strobes_switched++;
      if (!started) begin
        held_set = waiting;
        strobe_held = 1;
      end else begin
        pending_switch entry;
        longint after;
        entry = new();
        after = now - rx0 - 6;
        entry.word = (after < 0) ? 0 : after / 8 + 1;
        entry.set = waiting;
        switches.push_back(entry);
        active_count = waiting.taps.size();
        last_switch_cycle = now;
      end
      waiting = null;
    endfunction

    // ------------------------------------------------------------------------
    // One clk cycle: compare the outputs, then take the inputs
    // ------------------------------------------------------------------------

    function void cycle(bit rst_n, bit rx_valid, logic [15:0] rx_i, logic [15:0] rx_q,
                        bit casc_in_valid, logic [255:0] casc_in_data,
                        bit scat_valid, bit scat_last, record_t scat_data, bit chirp_strobe,
                        bit scat_ready, bit casc_out_valid, logic [255:0] casc_out_data);
      bit           valid;
      logic [255:0] data;
      int           limited;
      bit           has_other;
      logic [255:0] other_data;
      int           other_limited;

      // reset edges
      if (!rst_n) begin
        if (!in_reset) begin
          // outputs already in flight may still leave in the next cycles
          for (int ahead = 0; ahead < RESET_LAG; ahead++) begin
            expected_output(valid, data, limited, has_other, other_data, other_limited);
            soft_valid[ahead] = valid;
            soft_data[ahead] = data;
            soft_other[ahead] = has_other ? other_data : data;
            now++;
            shift_cascade(ahead == 0 ? casc_in_valid : 1'b0, casc_in_data);
          end
          now -= RESET_LAG;
          soft_until = now + RESET_LAG - 1;
          reset_start.push_back(now);
          reset_end.push_back(-1);
        end
        if (!in_reset || reset_rise >= 0) begin
          if (!reset_settled)
            settle_reset();
          reset_head = head;
          reset_head_may = head_may;
          reset_open = open_count > 0 || discarding;
          lag_discarding = discarding;
          lag_count = open_count;
          reset_settled = 0;
          in_reset = 1;
          reset_fall = now;
          reset_rise = -1;
          clear_core();
          head = reset_head;
          head_may = reset_head_may;
          discarding = reset_open;
          core_up_from = -1;
        end
      end else if (in_reset && reset_rise < 0) begin
        reset_rise = now;
      end

      // Records taken at the port until scat_ready falls, at the edge where
      // the reset acts at the latest, belong to the table that the reset finds.
      if (in_reset && now <= reset_fall + RESET_ACTS && scat_valid && scat_ready === 1'b1
          && !reset_settled) begin
        if (lag_discarding)
          lag_discarding = !scat_last;
        else
          lag_count = scat_last ? 0 : lag_count + 1;
        reset_open = lag_count > 0 || lag_discarding;
        discarding = reset_open;
      end
      if (in_reset && reset_rise >= 0 && now > reset_rise + RESET_ENDS && !reset_settled)
        settle_reset();

      // outputs, judged once the power-up reset has acted
      if (now < 8) begin
        ;
      end else if (in_reset && now <= soft_until) begin
        int slot;
        slot = int'(now - reset_fall);
        if (casc_out_valid === 1'b1 && !soft_valid[slot])
          fail("casc_out_valid high at the start of a core reset with no beat due");
        else if (casc_out_valid === 1'b1 && casc_out_data !== soft_data[slot]
                 && casc_out_data !== soft_other[slot])
          fail($sformatf("casc_out_data at the start of a core reset: expected %h, got %h",
                         soft_data[slot], casc_out_data));
        if (casc_out_valid !== 1'b1 && casc_out_data !== '0)
          fail("casc_out_data not zero while casc_out_valid is 0");
      end else if (in_reset) begin
        if (casc_out_valid !== 1'b0)
          fail("casc_out_valid high during core reset or initialization");
        if (casc_out_data !== '0)
          fail("casc_out_data not zero during core reset or initialization");
      end else begin
        expected_output(valid, data, limited, has_other, other_data, other_limited);
        if (casc_out_valid !== valid) begin
          fail($sformatf("casc_out_valid: expected %0d, got %b", valid, casc_out_valid));
        end else if (casc_out_data === data) begin
          count(SATURATION, limited);
          saturated_values += limited;
        end else if (has_other && casc_out_data === other_data) begin
          count(SATURATION, other_limited);
          saturated_values += other_limited;
        end else begin
          fail($sformatf("casc_out_data: expected %h, got %h", data, casc_out_data));
          report_difference(data, casc_out_data);
        end
      end

      // No record is taken from the edge after the one where the reset acts
      // to the end of the initialization.
      if (in_reset && now > reset_fall + RESET_ACTS && (reset_rise < 0 || now <= reset_rise + 256)) begin
        if (scat_valid && scat_ready === 1'b1)
          fail($sformatf("record taken at the port %0d cycles after rst_n fell, in a core reset or its initialization",
                         now - reset_fall));
        else if (scat_ready !== 1'b0)
          fail("scat_ready high during core reset or initialization");
      end
      if (now >= both_taken_from && now <= both_taken_until && scat_ready !== 1'b0)
        fail("scat_ready high while both table buffers are taken");
      if (!in_reset && now > ready_rise + 2 && jobs.size() <= 1 && now > buffer_change + 4
          && scat_ready !== 1'b1)
        fail("scat_ready low with a table buffer free");

      // end of initialization: scat_ready rises
      if (in_reset && reset_rise >= 0 && now > reset_fall + RESET_ACTS && now > reset_rise + RESET_ENDS
          && scat_ready === 1'b1) begin
        in_reset = 0;
        ready_rise = now;
        if (verbose)
          $display("%s cycle %0d: scat_ready rose, %0d cycles after rst_n", name, now, now - reset_rise);
        reset_end[reset_end.size() - 1] = now;
        if (now < reset_rise + 258 || now > reset_rise + 262)
          fail($sformatf("scat_ready rose %0d cycles after rst_n, expected 258 to 262",
                         now - reset_rise));
      end
      if (in_reset && reset_rise >= 0 && now > reset_rise + 262)
        fail("scat_ready did not rise after the initialization");

      // A strobe in the initialization finds no set and counts.
      if (in_reset) begin
        if (chirp_strobe && reset_rise >= 0 && now > reset_rise + RESET_ENDS)
          count(NOT_READY, 1);
        save_history();
        casc_in_last = casc_in_valid;
        now++;
        return;
      end

      // inputs of this cycle
      shift_cascade(casc_in_valid, casc_in_data);
      finish_jobs();

      // A slice that is not the head starts its cadence only in a cycle
      // after one with no upstream beat.
      if (!started && rx_valid && (head || !casc_in_last)) begin
        started = 1;
        rx0 = now;
        if (verbose)
          $display("%s cycle %0d: sample 0 taken", name, now);
        if (strobe_held) begin
          pending_switch entry;
          entry = new();
          entry.word = 0;
          entry.set = held_set;
          switches.push_back(entry);
          strobe_held = 0;
          active_count = held_set.taps.size();
          last_switch_cycle = now;
        end
      end
      if (started && (now - rx0) % 2 == 0) begin
        int slot;
        slot = int'(samples_taken % SAMPLE_RING);
        sample_i[slot] = rx_valid ? int'($signed(rx_i)) : 0;
        sample_q[slot] = rx_valid ? int'($signed(rx_q)) : 0;
        samples_taken++;
      end

      if (scat_valid && scat_ready)
        accept_record(scat_data, scat_last);
      if (chirp_strobe)
        take_strobe();

      save_history();
      casc_in_last = casc_in_valid;
      now++;
    endfunction

    function void shift_cascade(bit valid, logic [255:0] data);
      for (int stage = 7; stage > 0; stage--) begin
        casc_valid_history[stage] = casc_valid_history[stage - 1];
        casc_data_history[stage] = casc_data_history[stage - 1];
      end
      casc_valid_history[0] = valid;
      casc_data_history[0] = data;
    endfunction

    // Names the taps of each differing channel and the input sample each read.
    function void report_difference(logic [255:0] expected, logic [255:0] got);
      longint n;
      n = (now - rx0 - SAMPLE_LATENCY) / 2;
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int half = 0; half < 2; half++)
          if (expected[32 * channel + 16 * half +: 16] !== got[32 * channel + 16 * half +: 16]) begin
            $display("  output sample %0d, channel %0d %s: expected %0d, got %0d", n, channel,
                     half ? "Q" : "I", lane_field(expected, channel, half), lane_field(got, channel, half));
            foreach (active[lane])
              if (field_channel(active[lane]) == channel && half == 0)
                $display("    tap %0d: delay %0d reads input sample %0d, k %0d", lane,
                         field_delay(active[lane]), n - field_delay(active[lane]), n - active_origin);
          end
    endfunction

    // ------------------------------------------------------------------------
    // Bench hooks
    // ------------------------------------------------------------------------

    // The next table's T_sort, when the bench has measured it.
    function void expect_sort_cycles(int cycles);
      next_sort_cycles = cycles;
    endfunction

    // The bench saw the sorter idle with a set waiting in a read that
    // ended in this cycle, so the oldest sort is over.
    function void settle_sort(longint seen);
      if (jobs.size() == 0)
        return;
      if (seen < jobs[0].ready_early)
        fail($sformatf("a sort ended %0d cycles after its table", seen - jobs[0].complete_cycle));
      jobs[0].ready_late = now;
      finish_jobs();

      // The read saw the sorter idle, so it went idle before this cycle.
      set_first_waits = -1;
    endfunction

    // A strobe whose outcome the bench reads back from a counter.
    function void probe_strobe(longint at);
      probe_strobes.push_back(at);
    endfunction

    // An EMPTY that met the end of a sort is settled from SCENE_STATUS bit 0.
    // A set waits only if the empty set came after the strobe, and then
    // nothing was waiting for it to replace.
    function void settle_empty(bit waiting_seen);
      scene_set set;
      if (!empty_unsettled)
        return;
      empty_unsettled = 0;
      waiting_unknown = 0;
      if (waiting_seen) begin
        set = new();
        waiting = set;
        count_high(REPLACED, -1);
      end else begin
        count_low(REPLACED, 1);
      end
    endfunction

    // An abandoned write is settled by reading the counter that it moves.
    function void settle_counter(int counter, longint value);
      raw_low[counter] = value;
      raw_high[counter] = value;
      counter_low[counter] = value;
      counter_high[counter] = value;
    endfunction

    // Idle in the cycle that the bench drives next. A sort of known length
    // leaves the sorter idle from the first cycle in which its set waits.
    function bit sorter_idle();
      return jobs.size() == 0
             || jobs.size() == 1 && jobs[0].ready_early == jobs[0].ready_late && jobs[0].ready_late <= now;
    endfunction

    // SCENE_STATUS[1:0] in a past cycle near the end of the last sort of
    // known length, or -1 where a strobe, a table, a command or a reset may
    // have moved them since. The sorter is busy up to the cycle before its
    // set waits and idle from that cycle on, so 3 is never right with no
    // set waiting before.
    function int sort_end_status(longint at);
      if (jobs.size() > 0 || set_first_waits < 0 || in_reset || at >= now || waiting_unknown
          || empty_in_flight || empty_unsettled || scene_event >= at || scene_event >= set_first_waits)
        return -1;
      if (at < set_first_waits)
        return {1'b1, waited_before_end};
      return 2'b01;
    endfunction

    function longint sample_cycle(longint n);
      return rx0 + 2 * n;
    endfunction

    // ------------------------------------------------------------------------
    // Register port: who answers an access
    // ------------------------------------------------------------------------

    static function bit is_unused(logic [9:0] address);
      return address > ADDR_SORT_CYCLES && address < ADDR_COUNTER_BASE
             || address >= ADDR_COUNTER_BASE + COUNTERS;
    endfunction

    // An access that starts after a read of STATUS has shown CORE_IN_RESET
    // 0 since the end of the last reset is answered by the core.
    function bit core_seen_up(int index, longint start);
      return index == reset_start.size() - 1 && core_up_from >= 0 && start >= core_up_from;
    endfunction

    // 0: the core answers, 1: the configuration side answers, 2: either
    function int answer_side(longint start, longint ack);
      for (int index = 0; index < reset_start.size(); index++) begin
        longint fall;
        longint rise;
        fall = reset_start[index];
        rise = (reset_end[index] < 0) ? now + 1000000 : reset_end[index];
        if (start >= fall + crossing_margin && start <= rise)
          return 1;
        if (ack + 8 >= fall && start <= rise + crossing_margin && !core_seen_up(index, start))
          return 2;
      end
      return 0;
    endfunction

    // 0: out of reset, 1: in reset, 2: either, as seen by the configuration side
    function int core_in_reset_seen(longint start, longint ack);
      for (int index = 0; index < reset_start.size(); index++) begin
        longint fall;
        longint rise;
        fall = reset_start[index];
        rise = (reset_end[index] < 0) ? now + 1000000 : reset_end[index];
        if (start >= fall + crossing_margin && ack <= rise)
          return 1;
        if (ack + 8 >= fall && start <= rise + crossing_margin && !core_seen_up(index, start))
          return 2;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register port: writes, applied at the acknowledge
    // ------------------------------------------------------------------------

    // Called when the request is raised, because the core may act on it
    // before the acknowledge comes back.
    function void register_write_begin(logic [9:0] address, logic [31:0] data);
      if (address == ADDR_CTRL && data[0] != enable) begin
        enable_other = data[0];
        enable_window_end = now + 1000000;
      end
      if (address == ADDR_TABLE_CMD && data[0]) begin
        strobe_quiet_until = now + 1000000;
        empty_in_flight = 1;
        scene_event = now;
      end
    endfunction

    // maybe: the access was abandoned, so the write may or may not have landed
    function void register_write(logic [9:0] address, logic [31:0] data, longint start, longint ack,
                                 bit maybe);
      int side;
      bit traced;
      side = answer_side(start, ack);
      traced = 0;
      if (address == ADDR_TABLE_CMD) begin
        strobe_quiet_until = now + 8;
        empty_in_flight = 0;
        scene_event = now;
      end
      if (address == ADDR_STATUS) begin
        if (data[1]) begin
          access_in_reset = 0;
          access_in_reset_known = 1;
          ctrl_pending = 0;
        end
        return;
      end
      if (address == ADDR_ID)
        return;
      if (is_unused(address))
        return;
      if (side == 1) begin
        access_in_reset = 1;
        ctrl_pending = 0;
        if (address == ADDR_CTRL)
          enable_window_end = -1;
        return;
      end

      // A CTRL write near a core reset is settled by the next read of
      // STATUS, if ACCESS_IN_RESET was clear before and nothing else since
      // could have set it.
      if (side == 2) begin
        traced = !maybe && address == ADDR_CTRL && access_in_reset_known && !access_in_reset
                 && !ctrl_pending;
        access_in_reset_known = 0;
        ctrl_pending = 0;
        maybe = 1;
      end

      case (address)
        ADDR_CTRL: begin
          if (data[0] != enable) begin
            enable_other = enable;
            enable_window_end = now + ENABLE_SETTLE;
            if (maybe)
              enable_window_end = now + 1000000;
          end
          if (maybe)
            ctrl_either(data[0], data[1], start, traced);
          else
            ctrl_exact(data[0], data[1]);
        end
        ADDR_CHAN_EN: begin
          if (jobs.size() > 0)
            fail("testbench wrote CHAN_EN while a table was being sorted");
          if (maybe)
            chan_en_known = 0;
          chan_en = data[7:0];
        end
        ADDR_TABLE_CMD: begin
          if (data[0]) begin
            if (maybe) begin
              if (waiting == null || waiting.taps.size() != 0)
                fail("testbench left an abandoned TABLE_CMD.EMPTY undecidable");
              count_high(REPLACED, 1);
            end else if (empty_race) begin
              // a strobe took the sorted set while the write was in flight
              empty_race = 0;
              empty_unsettled = 1;
              waiting_unknown = 1;
              count_high(REPLACED, 1);
            end else begin
              scene_set set;
              finish_jobs();
              if (busy_release >= start || jobs.size() > 0 && jobs[0].ready_early <= now)
                fail("testbench wrote TABLE_CMD.EMPTY across the end of a sort");
              set = new();
              if (waiting != null)
                count(REPLACED, 1);
              if (jobs.size() > 0 && !jobs[0].replace_expected) begin
                count_high(REPLACED, 1);
                jobs[0].replace_expected = 1;
              end
              waiting = set;
            end
            last_table_known = 0;
          end
        end
        default: begin
          if (address >= ADDR_COUNTER_BASE && address < ADDR_COUNTER_BASE + COUNTERS) begin
            if (maybe)
              clear_counter(int'(address - ADDR_COUNTER_BASE), start, now, 1);
            else
              clear_counter(int'(address - ADDR_COUNTER_BASE), start, ack);
          end
        end
      endcase
    endfunction

    function void ctrl_exact(bit new_enable, bit new_head);
      enable = new_enable;
      head = new_head;
      enable_may = 2'b01 << new_enable;
      head_may = 2'b01 << new_head;
      ctrl_pending = 0;
    endfunction

    // A write that may or may not have landed. If a core reset fell after
    // it started, ENABLE is 0 either way.
    function void ctrl_either(bit new_enable, bit new_head, longint start, bit traced);
      bit reset_after;
      reset_after = reset_start[reset_start.size() - 1] > start;
      if (traced) begin
        ctrl_pending = 1;
        pending_start = start;
        pending_enable = new_enable;
        pending_head = new_head;
        pending_old_enable = enable;
        pending_old_head = head;
        pending_old_enable_may = enable_may;
        pending_old_head_may = head_may;
      end
      if (!reset_after) begin
        enable = new_enable;
        enable_may[new_enable] = 1;
      end
      head = new_head;
      head_may[new_head] = 1;
    endfunction

    // STATUS read after a traced CTRL write. Answered by the core, the write
    // landed. Answered in reset, it landed or not if it started before the
    // reset fell, and was dropped if it started later.
    function void settle_pending_ctrl(bit answered_in_reset);
      bit reset_after;
      if (!ctrl_pending)
        return;
      ctrl_pending = 0;
      reset_after = reset_start[reset_start.size() - 1] > pending_start;
      if (!answered_in_reset) begin
        enable = reset_after ? 1'b0 : pending_enable;
        enable_may = 2'b01 << enable;
        head = pending_head;
        head_may = 2'b01 << head;
        if (reset_after && reset_settled && reset_config == 1) begin
          head = 0;
          head_may = 2'b01;
        end else if (reset_after && reset_settled && reset_config == 2) begin
          head_may[0] = 1;
        end
      end else if (!reset_after || dropped_write_kept_out) begin
        enable = pending_old_enable;
        head = pending_old_head;
        enable_may = pending_old_enable_may;
        head_may = pending_old_head_may;
      end
    endfunction

    // The bench settles a write of uncertain effect by reading CTRL back.
    function void settle_ctrl(logic [31:0] value);
      enable = value[0];
      head = value[1];
      enable_may = 2'b01 << enable;
      head_may = 2'b01 << head;
      ctrl_pending = 0;
      enable_window_end = now + ENABLE_SETTLE;
    endfunction

    function void settle_chan_en(logic [31:0] value);
      chan_en = value[7:0];
      chan_en_known = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Register port: reads, checked after the acknowledge
    // ------------------------------------------------------------------------

    function bit check_counter(int counter, logic [31:0] got, longint start, longint ack,
                               output string message);
      longint low;
      longint high;
      low = low_at(counter, start - 16);
      high = high_at(counter, ack + 4);
      if (got[31:16] != 0 || got[15:0] < low || got[15:0] > high) begin
        message = $sformatf("counter %0d read %0d, expected %0d to %0d", counter, got, low, high);
        return 0;
      end
      return 1;
    endfunction

    function string register_read(logic [9:0] address, logic [31:0] got, longint start, longint ack);
      int    side;
      string message;
      side = answer_side(start, ack);

      case (address)
        ADDR_ID: begin
          logic [31:0] id;
          id = {16'hEC51, ID_VERSION, 8'(lanes)};
          if (got !== id)
            return $sformatf("ID read %h, expected %h", got, id);
          return "";
        end
        ADDR_STATUS: begin
          int seen;
          seen = core_in_reset_seen(start, ack);
          if (got[31:2] !== 0)
            return $sformatf("STATUS read %h, reserved bits set", got);
          if (seen != 2 && got[0] !== seen[0])
            return $sformatf("STATUS.CORE_IN_RESET read %b, expected %0d", got[0], seen);
          if (access_in_reset_known && got[1] !== access_in_reset)
            return $sformatf("STATUS.ACCESS_IN_RESET read %b, expected %b", got[1], access_in_reset);
          if (!access_in_reset_known) begin
            access_in_reset = got[1];
            access_in_reset_known = 1;
            settle_pending_ctrl(got[1]);
          end
          if (got[0] === 1'b0 && !in_reset && core_up_from < 0 && reset_end.size() > 0
              && reset_end[reset_end.size() - 1] >= 0 && start > reset_end[reset_end.size() - 1])
            core_up_from = ack;
          return "";
        end
        default: ;
      endcase

      if (is_unused(address)) begin
        if (got !== 0)
          return $sformatf("unused address %h read %h, expected 0", address, got);
        return "";
      end

      if (side == 1) begin
        access_in_reset = 1;
        ctrl_pending = 0;
        if (got !== 0)
          return $sformatf("core register %h read %h during core reset, expected 0", address, got);
        return "";
      end
      if (side == 2) begin
        access_in_reset_known = 0;
        ctrl_pending = 0;
        if (got === 0)
          return "";
      end

      case (address)
        ADDR_CTRL: begin
          if ($isunknown(got) || got[31:2] !== 0 || !head_may[got[1]] || !enable_may[got[0]])
            return $sformatf("CTRL read %h, expected %s", got, ctrl_text());
          if (side == 0)
            ctrl_exact(got[0], got[1]);
        end
        ADDR_CHAN_EN: begin
          if (!chan_en_known) begin
            if (got[31:8] !== 0)
              return $sformatf("CHAN_EN read %h, reserved bits set", got);
            return "";
          end
          if (got !== {24'b0, chan_en})
            return $sformatf("CHAN_EN read %h, expected %h", got, chan_en);
        end
        ADDR_TABLE_CMD: begin
          if (got !== 0)
            return $sformatf("TABLE_CMD read %h, expected 0", got);
        end
        ADDR_SCENE_STATUS: begin
          logic [31:0] mask;
          logic [31:0] value;
          int          early;
          int          late;
          mask = 32'hFE00_F0FC;
          value = '0;

          // The core samples one cycle between start and ack.
          early = sort_end_status(start);
          late = sort_end_status(ack);
          if (early >= 0 && late >= 0 && got[1:0] !== early[1:0] && got[1:0] !== late[1:0])
            return $sformatf("SCENE_STATUS read %h across the end of a sort, expected bits 1:0 of %0d or %0d",
                             got, early, late);
          if (early >= 0 && early == late) begin
            mask[1:0] = 2'b11;
            value[1:0] = early[1:0];
          end
          if (jobs.size() == 0 && now > busy_release + 32 && now > strobe_quiet_until + 32
              && start > busy_release + 16 && !waiting_unknown) begin
            mask[0] = 1;
            value[0] = (waiting != null);
            mask[1] = 1;
            value[1] = 0;
          end
          if (jobs.size() > 0 && start > jobs[0].complete_cycle + 16 && ack + 16 < jobs[0].ready_early) begin
            mask[1] = 1;
            value[1] = 1;
          end
          if (start > last_switch_cycle + 64 && switches.size() == 0) begin
            mask[11:8] = 4'hF;
            value[11:8] = active_count;
          end
          if (last_table_known && jobs.size() == 0) begin
            mask[24:16] = 9'h1FF;
            value[24:16] = 9'(last_table_count);
          end
          if ((got & mask) !== value)
            return $sformatf("SCENE_STATUS read %h, expected %h under mask %h", got, value, mask);
        end
        ADDR_SORT_CYCLES: begin
          if (got[31:12] !== 0)
            return $sformatf("SORT_CYCLES read %h, reserved bits set", got);
          if (sort_cycles_known && jobs.size() == 0 && got !== last_sort_cycles)
            return $sformatf("SORT_CYCLES read %0d, expected %0d", got, last_sort_cycles);
        end
        default: begin
          if (!check_counter(int'(address - ADDR_COUNTER_BASE), got, start, ack, message))
            return message;
        end
      endcase
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Configuration reset
    // ------------------------------------------------------------------------

    // cfg_rst_n falls
    function void configuration_reset_start();
      if (config_end[config_end.size() - 1] < 0)
        return;
      config_start.push_back(now);
      config_end.push_back(-1);
    endfunction

    // cfg_rst_n rises
    function void configuration_reset();
      access_in_reset = 0;
      access_in_reset_known = 1;
      ctrl_pending = 0;
      config_end[config_end.size() - 1] = now;
    endfunction

  endclass

endpackage
