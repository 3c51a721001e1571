# ============================================================================
# echo_slice.files.toml
# Layout and benches of this tree for sign-off
# ============================================================================

[files]
synth = "build/synth/echo_slice.v"
def   = "build/flow/echo_slice.final.def"
gds   = "build/flow/echo_slice.gds"

# two-slice chain, slice 1 four cycles behind slice 0
[[extra_bench]]
top = "echo_chain_tb"
files = ["model/echo_model.sv", "tb/echo_chain_tb.sv"]
inc = ["model", "rtl"]
plusargs = ["+seed=1", "+seed=2", "+test=head_reset"]
