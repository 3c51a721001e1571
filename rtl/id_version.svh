// ============================================================================
// id_version.svh
// The ID version of this build: major number in the high nibble, minor in the
// low one (specification, section 14.4). The RTL, the testbench and the model
// all read it from here, so a metal-only release that re-straps the version
// cells changes this line and no test file.
// ============================================================================

`ifndef ECHO_ID_VERSION
`define ECHO_ID_VERSION 8'h31
`endif
