// ============================================================================
// echo_pkg.sv
// Sizes and record fields of the echo slice
// ============================================================================

package echo_pkg;

  // sizing
  localparam int LANES        = 8;
  localparam int LANE_BITS    = 4;
  localparam int CHANNELS     = 8;

  // record fields
  localparam int DELAY_LSB     = 0;
  localparam int DELAY_BITS    = 10;
  localparam int CHANNEL_LSB   = 10;
  localparam int CHANNEL_BITS  = 3;
  localparam int MANTISSA_LSB  = 13;
  localparam int MANTISSA_BITS = 6;
  localparam int SHIFT_LSB     = 19;
  localparam int SHIFT_BITS    = 4;
  localparam int INC_LSB       = 23;
  localparam int INC_BITS      = 24;
  localparam int START_LSB     = 47;
  localparam int START_BITS    = 16;
  localparam int GAIN_BITS     = 21;

  typedef logic [63:0] record_t;

  function automatic logic [DELAY_BITS-1:0] record_delay(record_t r);
    return r[DELAY_LSB +: DELAY_BITS];
  endfunction

  function automatic logic [7:0] record_bin(record_t r);
    return r[DELAY_LSB + 2 +: 8];
  endfunction

  function automatic logic [CHANNEL_BITS-1:0] record_channel(record_t r);
    return r[CHANNEL_LSB +: CHANNEL_BITS];
  endfunction

  function automatic logic [MANTISSA_BITS-1:0] record_mantissa(record_t r);
    return r[MANTISSA_LSB +: MANTISSA_BITS];
  endfunction

  function automatic logic [SHIFT_BITS-1:0] record_shift(record_t r);
    return r[SHIFT_LSB +: SHIFT_BITS];
  endfunction

  function automatic logic [INC_BITS-1:0] record_increment(record_t r);
    return r[INC_LSB +: INC_BITS];
  endfunction

  function automatic logic [START_BITS-1:0] record_start(record_t r);
    return r[START_LSB +: START_BITS];
  endfunction

  // gain is the mantissa shifted left by 15 - shift
  function automatic logic [GAIN_BITS-1:0] record_gain(record_t r);
    logic [GAIN_BITS-1:0] mantissa;
    mantissa = GAIN_BITS'(r[MANTISSA_LSB +: MANTISSA_BITS]);
    return mantissa << (4'd15 - r[SHIFT_LSB +: SHIFT_BITS]);
  endfunction

endpackage
