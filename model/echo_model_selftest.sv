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

    if (failures == 0)
      $display("MODEL SELFTEST PASS");
    else
      $display("MODEL SELFTEST FAIL (%0d)", failures);
    $finish;
  end

endmodule
