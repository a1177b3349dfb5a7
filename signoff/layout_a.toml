# Revision A: implementation

# Supply feed points, written by the power grid stage
include = "signoff/power_sources_a.toml"

[files]
synth = "build/synth/penticton_ecc.v"
odb = "build/penticton_ecc/6_final.odb"
gds = "build/penticton_ecc/6_final.gds"

# Functional mode
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and the chains are stitched after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester drives each reset in step with the clocks"

# Register port handshake flags
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_flag*", "u_register_port.done_flag*", "u_reg_reset_sync.output_stage*"]
reason = "the request flag and the port reset enter the clk domain and the done flag the reg_clk domain through two-flop synchronizers"

# Register port command and read data
[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write*", "u_register_port.held_address*", "u_register_port.response_data*"]
reason = "the command is held while the synchronized request is up, and the read data while the synchronized done flag is up, which the core reset leaves alone"
