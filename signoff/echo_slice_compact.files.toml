# ============================================================================
# echo_slice_compact.files.toml
# Layout and benches of the compact derivative (release 4.1) for sign-off
# ============================================================================
# make LAYOUT=compact builds the layout in build/compact from the netlist that
# release 3.1 is built from.

[files]
synth = "build/synth/echo_slice.v"
def   = "build/compact/flow/echo_slice.final.def"
gds   = "build/compact/flow/echo_slice.gds"

# two-slice chain, slice 1 four cycles behind slice 0
[[extra_bench]]
top = "echo_chain_tb"
files = ["model/echo_model.sv", "tb/echo_chain_tb.sv"]
inc = ["model", "rtl"]
plusargs = ["+seed=1", "+seed=2", "+test=head_reset"]
