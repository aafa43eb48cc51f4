# ------------------------------------------------------------------------------
# ldpc_codec.sdc : timing constraints of ldpc_codec by mode
# ------------------------------------------------------------------------------

# Sign-off names func or shift. The flow names layout, which is func with scan_en
# left free, so that hold repair also sees the shift paths.
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "ldpc_codec.sdc: unknown mode $mode"
}

proc ports_of {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
    set clk_period  10000
} else {
    set clk_period  1000
}
set pclk_period     10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Scan enable and test mode are static in each tester mode.
switch $mode {
    func {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    layout {
        set_case_analysis 0 [get_ports test_mode]
    }
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
if {$mode ne "shift"} {
    set_load 5 [ports_of output {soft_* cw_*}]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree exists.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

set chain_clk    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set chain_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

if {$mode eq "shift"} {
    set flash_budget 3000
    set host_budget  3000
    set apb_budget   3000
    set test_budget  3000
} else {
    set flash_budget  400
    set host_budget   500
    set apb_budget   5000
    set test_budget   500
}

# flash side
set_input_delay  -max $flash_budget {*}$core_outside [ports_of input  {soft_* cw_*}]
set_input_delay  -min 0             {*}$core_outside [ports_of input  {soft_* cw_*}]
set_output_delay -max $flash_budget {*}$core_outside [ports_of output {soft_* cw_*}]
set_output_delay -min 0             {*}$core_outside [ports_of output {soft_* cw_*}]

# host side
set_input_delay  -max $host_budget  {*}$core_outside [ports_of input  {dec_* enc_*}]
set_input_delay  -min 0             {*}$core_outside [ports_of input  {dec_* enc_*}]
set_output_delay -max $host_budget  {*}$core_outside [ports_of output {dec_* enc_*}]
set_output_delay -min 0             {*}$core_outside [ports_of output {dec_* enc_*}]

# APB
set_input_delay  -max $apb_budget   {*}$apb_outside  [ports_of input  apb_*]
set_input_delay  -min 0             {*}$apb_outside  [ports_of input  apb_*]
set_output_delay -max $apb_budget   {*}$apb_outside  [ports_of output apb_*]
set_output_delay -min 0             {*}$apb_outside  [ports_of output apb_*]

# test, with chain 15 on the APB clock
set_input_delay  -max $test_budget  {*}$core_outside $chain_clk
set_input_delay  -min 0             {*}$core_outside $chain_clk
set_output_delay -max $test_budget  {*}$core_outside $chain_clk_out
set_output_delay -min 0             {*}$core_outside $chain_clk_out
set_input_delay  -max $test_budget  {*}$apb_outside  [get_ports {scan_in[15]}]
set_input_delay  -min 0             {*}$apb_outside  [get_ports {scan_in[15]}]
set_output_delay -max $test_budget  {*}$apb_outside  [get_ports {scan_out[15]}]
set_output_delay -min 0             {*}$apb_outside  [get_ports {scan_out[15]}]
if {$mode eq "layout"} {
    set_input_delay -max $test_budget {*}$core_outside [get_ports scan_en]
    set_input_delay -min 0            {*}$core_outside [get_ports scan_en]

    # scan_en only changes between tester cycles of the 10 ns shift clock, so
    # its setup is checked over that period while hold stays on the same edge.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold   9 -from [get_ports scan_en]

    # The APB chain shifts on the same slow clock, so the crossing bound below
    # gives way to the shift period for scan_en alone.
    set_max_delay $pclk_period -from [get_ports scan_en] -to [get_clocks pclk]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# In func each reset pin reaches only the D input of its synchronizer's first
# stage, which takes both edges on its own clock, so only the arrival within
# one core period is bounded. In shift the test bypass carries the pin to the
# logic under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# APB requests and acknowledges cross through ldpc_sync, and the address, write
# data and read data they qualify are held stable while they cross. Every path
# between the clocks is bounded to one core period so that held data settles
# before its synchronized qualifier, and hold does not apply between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
