# ------------------------------------------------------------------------------
# ldpc_codec.setup.toml : modes, macros, crossings, scan and power
# ------------------------------------------------------------------------------

# Shared by the frozen layout's configuration and the ECO's.

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ldpc_codec.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ldpc_codec.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Each reset pin is sampled at the D input of the first of two stages without
# asynchronous clear, so both its edges reach the logic on the clock. Shift mode
# bypasses the stages by test_mode.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_reset.stage1"]
modes  = ["func"]
reason = "core reset, asserted and released through the two stages of ldpc_reset_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_apb_reset.stage1"]
modes  = ["func"]
reason = "APB reset, asserted and released through the two stages of ldpc_reset_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.request", "u_cfg.acknowledge", "u_cfg.core_open"]
reason = "four-phase request and acknowledge levels, and the core-ready level, each through ldpc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.request_address", "u_cfg.request_write", "u_cfg.request_data", "u_cfg.response_data", "u_cfg.response_error"]
reason = "held stable while the request or acknowledge crosses, and sampled only after that level arrives"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and the chains stitched after the floorplan"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The workload run decodes back to back at M = 10 with encoding alongside, and
# prints the window of that traffic.
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
