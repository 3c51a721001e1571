# ============================================================================
# echo_slice.common.toml
# Sign-off settings shared by every release and grade of the echo slice
# ============================================================================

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

# unread inputs
[[allow]]
what   = "unread_input"
names  = [
          "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]",
          "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]",
          "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]",
          "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]",
]
reason = "no register of the port has a field above bit 7, so the write data bits 31 to 8 are read by nothing (echo_slice interface, section 8.2)"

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
