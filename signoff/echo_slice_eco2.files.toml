# ============================================================================
# echo_slice_eco2.files.toml
# Layout and benches of release 2.1 for sign-off
# ============================================================================

# The design is the copy of the sources with the patches of eco/ applied, its
# netlist the synthesis of the patched RTL, and the layout the 2.0 layout
# after the ECO stage.
[files]
synth = "build/eco2/synth/echo_slice.v"
def   = "build/eco2/flow/echo_slice.final.def"
gds   = "build/eco2/flow/echo_slice.gds"

# two-slice chain, slice 1 four cycles behind slice 0
[[extra_bench]]
top = "echo_chain_tb"
files = ["build/eco2/src/model/echo_model.sv", "build/eco2/src/tb/echo_chain_tb.sv"]
inc = ["build/eco2/src/model"]
plusargs = ["+seed=1", "+seed=2", "+test=head_reset"]
