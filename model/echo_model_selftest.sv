// ============================================================================
// echo_model_selftest.sv
// Reference model checked against hand-worked values
// ============================================================================

module echo_model_selftest;

  import echo_model_pkg::*;

  int failures = 0;

  task automatic expect_equal(string name, int got, int expected);
    if (got != expected) begin
      $display("FAIL %s: got %0d, expected %0d", name, got, expected);
      failures++;
    end
  endtask

  task automatic expect_render(string name, record_t r, int i, int q, longint k,
                               int expected_i, int expected_q);
    int y_i;
    int y_q;
    render(r, i, q, k, y_i, y_q);
    expect_equal({name, " I"}, y_i, expected_i);
    expect_equal({name, " Q"}, y_q, expected_q);
  endtask

  // One clk cycle. The outputs fed back are the model's own expectation, so
  // that only the rules under test can raise an error.
  task automatic step(echo_model m, bit rst_n, bit rx_valid, bit casc_valid, bit scat_valid,
                      bit scat_last, bit strobe);
    bit           valid;
    logic [255:0] data;
    int           limited;
    bit           has_other;
    logic [255:0] other_data;
    int           other_limited;
    bit           ready;
    valid = 0;
    data = '0;
    if (!m.in_reset && m.now >= 8)
      m.expected_output(valid, data, limited, has_other, other_data, other_limited);
    ready = !m.in_reset || (m.reset_rise >= 0 && m.now >= m.reset_rise + 259);
    m.cycle(rst_n, rx_valid, 16'h1234, 16'h4321, casc_valid, '0, scat_valid, scat_last,
            make_record(40, 1, 50, 0, 24'h0, 16'h0), strobe, ready, valid, data);
  endtask

  // power-up reset, then cycles up to the end of the initialization
  task automatic power_up(echo_model m);
    repeat (10)
      step(m, 0, 0, 0, 0, 0, 0);
    while (m.in_reset)
      step(m, 1, 0, 0, 0, 0, 0);
  endtask

  // A one-record table ends at t0, its set waits from t0 + 528, and a
  // second one-record table ends late cycles after t0. Returns whether
  // the second table was timed.
  task automatic table_after(int late, output bit timed, output int errors);
    echo_model m;
    longint    t0;
    m = new(8, "idle rule");
    power_up(m);
    repeat (20)
      step(m, 1, 0, 0, 0, 0, 0);
    m.expect_sort_cycles(528);
    t0 = m.now;
    step(m, 1, 0, 0, 1, 1, 0);
    while (m.now < t0 + late)
      step(m, 1, 0, 0, 0, 0, 0);
    step(m, 1, 0, 0, 1, 1, 0);
    timed = m.jobs[m.jobs.size() - 1].started_idle;
    errors = m.errors;
  endtask

  // TABLE_CMD.EMPTY raised before a sort ends and acknowledged after it,
  // with a strobe in the cycle in which the sorted set first waits. Returns
  // REPLACED_COUNT's bounds and whether a set waits once the bench has
  // settled where the empty set came.
  task automatic empty_at_sort_end(bit set_before, bit empty_after, output longint low,
                                   output longint high, output bit waiting, output int errors);
    echo_model m;
    longint    t0;
    m = new(8, "same-cycle order");
    power_up(m);
    repeat (60)
      step(m, 1, 0, 0, 0, 0, 0);
    if (set_before) begin
      m.register_write_begin(ADDR_TABLE_CMD, 32'h1);
      repeat (40)
        step(m, 1, 0, 0, 0, 0, 0);
      m.register_write(ADDR_TABLE_CMD, 32'h1, m.now - 40, m.now, 0);
      repeat (20)
        step(m, 1, 0, 0, 0, 0, 0);
    end
    m.expect_sort_cycles(528);
    t0 = m.now;
    step(m, 1, 0, 0, 1, 1, 0);
    while (m.now < t0 + 500)
      step(m, 1, 0, 0, 0, 0, 0);
    m.register_write_begin(ADDR_TABLE_CMD, 32'h1);
    while (m.now < t0 + 528)
      step(m, 1, 0, 0, 0, 0, 0);
    step(m, 1, 0, 0, 0, 0, 1);
    repeat (30)
      step(m, 1, 0, 0, 0, 0, 0);
    m.register_write(ADDR_TABLE_CMD, 32'h1, t0 + 500, m.now, 0);
    m.settle_empty(empty_after);
    low = m.counter_low[REPLACED];
    high = m.counter_high[REPLACED];
    waiting = (m.waiting != null);
    errors = m.errors;
  endtask

  // A one-record table ends at t0 and its set waits from t0 + 528. Returns
  // SCENE_STATUS[1:0] as the model gives it for the cycles t0 + 527 and
  // t0 + 528, and whether the sorter counts as idle in each.
  task automatic status_at_sort_end(bit set_before, output int busy_end, output int set_start,
                                    output bit idle_early, output bit idle_late, output int errors);
    echo_model m;
    longint    t0;
    m = new(8, "status at sort end");
    power_up(m);
    repeat (60)
      step(m, 1, 0, 0, 0, 0, 0);
    if (set_before) begin
      m.register_write_begin(ADDR_TABLE_CMD, 32'h1);
      repeat (40)
        step(m, 1, 0, 0, 0, 0, 0);
      m.register_write(ADDR_TABLE_CMD, 32'h1, m.now - 40, m.now, 0);
      repeat (20)
        step(m, 1, 0, 0, 0, 0, 0);
    end
    m.expect_sort_cycles(528);
    t0 = m.now;
    step(m, 1, 0, 0, 1, 1, 0);
    while (m.now < t0 + 527)
      step(m, 1, 0, 0, 0, 0, 0);
    idle_early = m.sorter_idle();
    step(m, 1, 0, 0, 0, 0, 0);
    idle_late = m.sorter_idle();
    repeat (20)
      step(m, 1, 0, 0, 0, 0, 0);
    busy_end = m.sort_end_status(t0 + 527);
    set_start = m.sort_end_status(t0 + 528);
    errors = m.errors;
  endtask

  // One clk cycle with the record handshake given in full.
  task automatic port_step(echo_model m, bit rst_n, bit scat_valid, bit scat_last, bit ready);
    m.cycle(rst_n, 0, 16'h0, 16'h0, 0, '0, scat_valid, scat_last, make_record(40, 1, 50, 0, 24'h0, 16'h0),
            0, ready, 0, '0);
  endtask

  // rst_n is low at one edge, E0, and a record is offered at E0 + offset
  // with scat_ready high. Returns the model's errors and whether it discards
  // the rest of the table once the initialization is over.
  task automatic record_at_reset(int offset, output int errors, output bit discarding);
    echo_model m;
    m = new(8, "reset latency");
    power_up(m);
    m.configuration_reset();
    repeat (100)
      step(m, 1, 0, 0, 0, 0, 0);
    for (int edge_offset = 0; edge_offset <= 3; edge_offset++)
      port_step(m, edge_offset != 0, edge_offset == offset, 0, edge_offset <= 2 || edge_offset == offset);
    while (m.in_reset)
      step(m, 1, 0, 0, 0, 0, 0);
    errors = m.errors;
    discarding = m.discarding;
  endtask

  initial begin
    record_t records[$];
    record_t kept[$];

    // ------------------------------------------------------------------------
    // Sine table and quadrants
    // ------------------------------------------------------------------------
    // 2047 sin(2 pi 0.5 / 1024) = 6.28, 2047 sin(2 pi 128.5 / 1024) = 1452.4
    expect_equal("sin 0", sine(0), 6);
    expect_equal("sin 128", sine(128), 1452);
    expect_equal("sin 256", sine(256), 2047);
    expect_equal("sin 384", sine(384), 1443);
    expect_equal("sin 512", sine(512), -6);
    expect_equal("sin 768", sine(768), -2047);
    expect_equal("sin 1023", sine(1023), -6);
    expect_equal("cos 0", cosine(0), 2047);
    expect_equal("cos 128", cosine(128), 1443);
    expect_equal("cos 768", cosine(768), 6);

    // ------------------------------------------------------------------------
    // Rounded products, half up with an arithmetic shift
    // ------------------------------------------------------------------------
    // (30000 * 1443 + 1024) / 2048 = 21138.2, (30000 * 1452 + 1024) / 2048 = 21270.03
    expect_equal("r(30000, 1443)", round_product(30000, 1443), 21138);
    expect_equal("r(30000, 1452)", round_product(30000, 1452), 21270);
    // (-32768 * 6 + 1024) / 2048 = -95.5, floored to -96
    expect_equal("r(-32768, 6)", round_product(-32768, 6), -96);
    expect_equal("r(-32768, 2047)", round_product(-32768, 2047), -32752);
    expect_equal("r(1, 1024)", round_product(1, 1024), 1);
    expect_equal("r(-1, 1024)", round_product(-1, 1024), 0);

    // ------------------------------------------------------------------------
    // 45 degrees, full scale: I' = 21138 - 21270 = -132, Q' = 21270 + 21138 = 42408
    // ------------------------------------------------------------------------
    // gain one half: (42408 * 32 + 32) >> 6 = 21204, (-132 * 32 + 32) >> 6 = -66
    expect_render("45 degrees, gain 1/2", make_record(0, 0, 32, 0, 24'h0, 16'h2000),
                  30000, 30000, 0, -66, 21204);
    // gain 63/64 saturates Q: (42408 * 63 + 32) >> 6 = 41745
    expect_render("45 degrees, gain 63/64", make_record(0, 0, 63, 0, 24'h0, 16'h2000),
                  30000, 30000, 0, -130, 32767);
    // shift 1 halves the gain again: (42408 * 32 + 64) >> 7 = 10602
    expect_render("45 degrees, gain 1/4", make_record(0, 0, 32, 1, 24'h0, 16'h2000),
                  30000, 30000, 0, -33, 10602);
    // with Q negated the large value moves to I
    expect_render("45 degrees, I = -Q", make_record(0, 0, 32, 0, 24'h0, 16'h2000),
                  30000, -30000, 0, 21204, 66);
    expect_render("45 degrees, negative", make_record(0, 0, 32, 0, 24'h0, 16'h2000),
                  -30000, -30000, 0, 66, -21204);

    // ------------------------------------------------------------------------
    // Negative full scale at phase 0: I' = -32752 + 96, Q' = -96 - 32752
    // ------------------------------------------------------------------------
    expect_render("negative full scale", make_record(0, 0, 63, 0, 24'h0, 16'h0000),
                  -32768, -32768, 0, -32146, -32335);
    // phase 512 (180 degrees): I' = r(32767, -2047) = -32751, Q' = r(32767, -6) = -96
    expect_render("half turn", make_record(0, 0, 63, 0, 24'h0, 16'h8000),
                  32767, 0, 0, -32239, -94);
    // smallest gain: (42408 * 63 + 2^20) >> 21 = 1, (-132 * 63 + 2^20) >> 21 = 0
    expect_render("shift 15", make_record(0, 0, 63, 15, 24'h0, 16'h2000),
                  30000, 30000, 0, 0, 1);

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------
    // increment 0x4000 is one table step a sample
    expect_equal("phase k = 5", table_index(16'h0000, 24'h004000, 5), 5);
    expect_equal("phase start", table_index(16'h2000, 24'h004000, 0), 128);
    // start 0xFFFF loads 0xFFFF00; one step of 0x100 wraps to 0
    expect_equal("phase wrap", table_index(16'hFFFF, 24'h000100, 1), 0);
    // a negative increment counts down: 0 - 0x4000 = 0xFFC000, index 1023
    expect_equal("phase down", table_index(16'h0000, 24'hFFC000, 1), 1023);
    // k beyond 2^24 wraps as the accumulator does
    expect_equal("phase long", table_index(16'h0000, 24'h000001, 64'd16777216 + 16384), 1);

    // ------------------------------------------------------------------------
    // Gain, amplitude and saturation
    // ------------------------------------------------------------------------
    expect_equal("gain 63, shift 0", gain(make_record(0, 0, 63, 0, 0, 0)), 63 << 15);
    expect_equal("gain 1, shift 15", gain(make_record(0, 0, 1, 15, 0, 0)), 1);
    expect_equal("sat high", sat16(40000), 32767);
    expect_equal("sat low", sat16(-40000), -32768);
    expect_equal("sat none", sat16(-32768), -32768);

    // ------------------------------------------------------------------------
    // Selection: range order, top-K with ties, disabled channels
    // ------------------------------------------------------------------------
    // Arrival order is A (bin 9), B (bin 2), C (bin 2), D (bin 5), E (bin 1, channel 7),
    // F (bin 0), G (bin 3), H (bin 4). Range order is F E B C G H D A.
    // Gains: A 40, B 30, C 30, D 50, E 60, F 10, G 30, H 20.
    records.push_back(make_record(36, 0, 40, 15, 0, 0));   // A
    records.push_back(make_record(8,  1, 30, 15, 0, 0));   // B
    records.push_back(make_record(9,  2, 30, 15, 0, 0));   // C
    records.push_back(make_record(20, 3, 50, 15, 0, 0));   // D
    records.push_back(make_record(4,  7, 60, 15, 0, 0));   // E
    records.push_back(make_record(1,  4, 10, 15, 0, 0));   // F
    records.push_back(make_record(12, 5, 30, 15, 0, 0));   // G
    records.push_back(make_record(16, 6, 20, 15, 0, 0));   // H

    // four lanes, all channels: E D A B (B ahead of C and G in range order)
    select_set(records, 8'hFF, 4, kept);
    expect_equal("kept", kept.size(), 4);
    expect_equal("lane 0", field_delay(kept[0]), 4);
    expect_equal("lane 1", field_delay(kept[1]), 20);
    expect_equal("lane 2", field_delay(kept[2]), 36);
    expect_equal("lane 3", field_delay(kept[3]), 8);

    // channel 7 off: E is dropped, so C takes lane 3
    select_set(records, 8'h7F, 4, kept);
    expect_equal("lane 0 without E", field_delay(kept[0]), 20);
    expect_equal("lane 3 without E", field_delay(kept[3]), 9);

    // six lanes: E D A B C G, then H and F drop out
    select_set(records, 8'hFF, 6, kept);
    expect_equal("lane 4 of 6", field_delay(kept[4]), 9);
    expect_equal("lane 5 of 6", field_delay(kept[5]), 12);

    // every channel off
    select_set(records, 8'h00, 6, kept);
    expect_equal("none kept", kept.size(), 0);

    // ------------------------------------------------------------------------
    // Cadence of a slice that is not the head
    // ------------------------------------------------------------------------
    // Beats come in even cycles and rx_valid is high in every cycle, so the
    // cadence may start only in an even cycle, after a cycle with no beat.
    begin
      echo_model m;
      longint    ready;
      m = new(8, "cadence");
      repeat (10)
        step(m, 0, 1, 0, 0, 0, 0);
      while (m.in_reset)
        step(m, 1, 1, m.now % 2 == 0, 0, 0, 0);
      ready = m.now - 1;
      while (!m.started && m.now < ready + 8)
        step(m, 1, 1, m.now % 2 == 0, 0, 0, 0);
      expect_equal("cadence started", m.started, 1);
      expect_equal("sample 0 on the beat phase", int'(m.rx0 % 2), 0);
      expect_equal("sample 0 at the first such cycle", int'(m.rx0 - ready), ready % 2 == 0 ? 0 : 1);
      expect_equal("cadence errors", m.errors, 0);
    end
    // with no beats the first rx_valid starts it, and so it does in the head
    for (int head = 0; head < 2; head++) begin
      echo_model m;
      longint    ready;
      m = new(8, "cadence");
      m.head = head;
      repeat (10)
        step(m, 0, 1, 0, 0, 0, 0);
      while (m.in_reset)
        step(m, 1, 1, head, 0, 0, 0);
      ready = m.now - 1;
      expect_equal($sformatf("sample 0 at scat_ready, head %0d", head), int'(m.rx0 - ready), 0);
    end

    // ------------------------------------------------------------------------
    // Idle sorter: a table that ends a cycle before the previous set first
    // waits is not timed, one that ends as it first waits is
    // ------------------------------------------------------------------------
    begin
      bit timed;
      int errors;
      table_after(527, timed, errors);
      expect_equal("table ending a cycle before the set first waits, timed", timed, 0);
      expect_equal("errors", errors, 0);
      table_after(528, timed, errors);
      expect_equal("table ending as the set first waits, timed", timed, 1);
      expect_equal("errors", errors, 0);
      table_after(529, timed, errors);
      expect_equal("table ending a cycle later, timed", timed, 1);
      expect_equal("errors", errors, 0);
      table_after(530, timed, errors);
      expect_equal("table ending two cycles later, timed", timed, 1);
      expect_equal("errors", errors, 0);
    end

    // ------------------------------------------------------------------------
    // SCENE_STATUS[1:0] at the end of a sort: busy, then the set waiting
    // ------------------------------------------------------------------------
    for (int set_before = 0; set_before < 2; set_before++) begin
      int    busy_end;
      int    set_start;
      bit    idle_early;
      bit    idle_late;
      int    errors;
      string name;
      name = set_before ? "set waiting before" : "no set waiting before";
      status_at_sort_end(set_before, busy_end, set_start, idle_early, idle_late, errors);
      expect_equal({"status a cycle before the set waits, ", name}, busy_end, set_before ? 3 : 2);
      expect_equal({"status as the set first waits, ", name}, set_start, 1);
      expect_equal({"idle a cycle before the set waits, ", name}, idle_early, 0);
      expect_equal({"idle as the set first waits, ", name}, idle_late, 1);
      expect_equal("errors", errors, 0);
    end

    // ------------------------------------------------------------------------
    // Empty and sorted set in the same cycle: the sorted set waits and the
    // empty one counts as replaced, one more if a set waited before
    // ------------------------------------------------------------------------
    for (int set_before = 0; set_before < 2; set_before++)
      for (int empty_after = 0; empty_after < 2; empty_after++) begin
        longint low;
        longint high;
        bit     waiting;
        int     errors;
        string  name;
        string  place;
        string  before_text;
        place = "at or before";
        before_text = "no";
        if (empty_after)
          place = "after";
        if (set_before)
          before_text = "a";
        name = $sformatf("EMPTY %s the sort end, %s set waiting before", place, before_text);
        empty_at_sort_end(set_before, empty_after, low, high, waiting, errors);
        expect_equal({name, ": REPLACED low"}, int'(low), set_before + !empty_after);
        expect_equal({name, ": REPLACED high"}, int'(high), set_before + !empty_after);
        expect_equal({name, ": set waiting"}, waiting, empty_after);
        expect_equal({name, ": errors"}, errors, 0);
      end

    // ------------------------------------------------------------------------
    // Core reset latency: a record taken at E0 + 2 opens the table that the
    // reset finds, and one taken at E0 + 3 is an error
    // ------------------------------------------------------------------------
    begin
      int errors;
      bit discarding;
      record_at_reset(2, errors, discarding);
      expect_equal("record at E0+2, errors", errors, 0);
      expect_equal("record at E0+2, rest discarded", discarding, 1);
      record_at_reset(3, errors, discarding);
      expect_equal("record at E0+3, errors", errors, 1);
    end

    // ------------------------------------------------------------------------
    // Configuration reset against a core reset: at 941 ps and 10 ns the
    // core sees cfg_rst_n for certain up to 41 cycles after it rises and
    // possibly up to 56
    // ------------------------------------------------------------------------
    begin
      echo_model m;
      m = new(8, "overlap");
      m.config_start = {1000};
      m.config_end = {1060};
      m.now = 2000;
      expect_equal("core reset 30 cycles after cfg_rst_n rises", m.config_seen(1090, 1130), 1);
      expect_equal("core reset 45 cycles after", m.config_seen(1105, 1145), 2);
      expect_equal("core reset 60 cycles after", m.config_seen(1120, 1160), 0);
      expect_equal("cfg_rst_n 40 cycles before rst_n rises", m.config_seen(900, 1040), 1);
      expect_equal("cfg_rst_n 25 cycles before", m.config_seen(900, 1025), 2);
      expect_equal("cfg_rst_n 15 cycles before", m.config_seen(900, 1015), 0);
    end

    if (failures == 0)
      $display("MODEL SELFTEST PASS");
    else
      $display("MODEL SELFTEST FAIL (%0d)", failures);
    $finish;
  end

endmodule
