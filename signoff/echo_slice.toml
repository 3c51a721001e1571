# ============================================================================
# echo_slice.toml
# Sign-off configuration of the echo slice
# ============================================================================

include = "signoff/echo_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/echo_slice.v"
def   = "build/flow/echo_slice.placed.def"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/echo_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/echo_slice.shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout; functional mode holds scan_en at 0"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous at the pin and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.request_toggle", "u_csr_port.acknowledge_toggle", "u_csr_port.core_down", "u_csr_port.config_down"]
reason = "request and acknowledge toggles and each domain's reset state, one bit each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.held_write", "u_csr_port.held_address", "u_csr_port.held_data", "u_csr_port.read_hold"]
reason = "held command and read data, stable while the toggle that qualifies them is in flight"
# two-slice chain, slice 1 four cycles behind slice 0
[[extra_bench]]
top = "echo_chain_tb"
files = ["model/echo_model.sv", "tb/echo_chain_tb.sv"]
inc = ["model"]
plusargs = ["+seed=1", "+seed=2"]
