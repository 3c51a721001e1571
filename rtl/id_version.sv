// ============================================================================
// id_version.sv
// The ID version bits, one tie cell each
// ============================================================================
// Each bit of the version is the output of a tie cell of its own, kept through
// synthesis and layout (dont_touch), so that the read mux of the register port
// reads a net and never a constant folded into its gates. A metal-only release
// re-straps a bit by moving the bit's net from its tie cell to a tie of the
// other value (specification, section 14.4).

`include "id_version.svh"

module id_version (
  output logic [7:0] version
);

  localparam logic [7:0] VALUE = `ECHO_ID_VERSION;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (version[b])
      );
    end else begin : g_low
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_L u_tie (
        .L (version[b])
      );
    end
  end

endmodule
