# ------------------------------------------------------------------------------
# ldpc_codec.limits.toml : sign-off limits of the LDPC codec block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256  = 2.0
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128  = 2.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "soft_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cw_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "enc_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_iteration_cycles"
max    = 380

[[goal]]
figure = "bench_encode_cycles"
max    = 900

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the frozen RTL at 52% starting utilization, 279.936 x 279.840 um
[[goal]]
figure = "die_area_um2"
min    = 78250
max    = 78400
