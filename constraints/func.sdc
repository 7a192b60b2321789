# SPEED GRADES
# core_clk period and port budgets in ps. The budgets are the same shares of the
# cycle in both grades. The 850 MHz grade applies unless a grade file set
# ::core_grade before reading this one.
if {![info exists ::core_grade]} {
    set ::core_grade 850
}
set grade [dict get {
    850  {period 1176 parser 470 dispatch 530 lanes 590 commit 470}
    1000 {period 1000 parser 400 dispatch 451 lanes 502 commit 400}
} $::core_grade]
set core_period [dict get $grade period]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# The flow reads this file through flow.sdc with both pins free, so that scan_en
# gets its buffer tree and the shift paths get hold repair.
if {![info exists ::test_pins_free]} {
    # scan_en is held low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is held low, so the reset synchronisers drive the resets
    set_case_analysis 0 [get_ports test_mode]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# REFERENCE ARRIVALS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set reg_arrival [at_mean_arrival reg_clk]

# PARSER DESCRIPTORS
set pd_inputs [get_ports {pd_valid pd_data[*]}]
set_input_delay {*}$core_arrival -max [dict get $grade parser] $pd_inputs
set_input_delay {*}$core_arrival -min 0 $pd_inputs
set_output_delay {*}$core_arrival -max [dict get $grade parser] [get_ports pd_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports pd_ready]

# DISPATCH
set dsp_outputs [get_ports {dsp_valid dsp_data[*]}]
set_input_delay {*}$core_arrival -max [dict get $grade dispatch] [get_ports dsp_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports dsp_ready]
set_output_delay {*}$core_arrival -max [dict get $grade dispatch] $dsp_outputs
set_output_delay {*}$core_arrival -min 0 $dsp_outputs

# LANE RESULTS
set lane_inputs [get_ports {lr*_valid lr*_data[*]}]
set_input_delay {*}$core_arrival -max [dict get $grade lanes] $lane_inputs
set_input_delay {*}$core_arrival -min 0 $lane_inputs

# COMMIT DESCRIPTORS
set cd_outputs [get_ports {cd_valid cd_data[*]}]
set_input_delay {*}$core_arrival -max [dict get $grade commit] [get_ports cd_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports cd_ready]
set_output_delay {*}$core_arrival -max [dict get $grade commit] $cd_outputs
set_output_delay {*}$core_arrival -min 0 $cd_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_arrival -max 2000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 2000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# RESETS
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$reg_arrival 0 [get_ports reg_rst_n]
# core_rst_n has no fixed phase and is sampled only by its two-flop
# synchroniser. One core_clk period bounds its latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n has no fixed phase and is sampled only by its two-flop
# synchroniser. One reg_clk period bounds its latency.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The reset pins have no fixed phase, so a hold check at their synchronisers
# means nothing.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# SCAN PORTS
# Chain 15 holds the reg_clk flops, and chains 0 to 14 the core_clk flops. The
# flow times the ports at functional speed for hold repair, and sign-off cuts
# them, since only shift mode uses them.
set_input_delay {*}$core_arrival 0 [get_ports {scan_in[14:0]}]
set_input_delay {*}$reg_arrival 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_arrival 0 [get_ports {scan_out[14:0]}]
set_output_delay {*}$reg_arrival 0 [get_ports {scan_out[15]}]
if {![info exists ::test_pins_free]} {
    # scan_in reaches only the chain heads, which ignore it while scan_en is low
    set_false_path -from [get_ports {scan_in[*]}]
    # scan_out follows the chain tails, and nothing samples it outside shift mode
    set_false_path -to [get_ports {scan_out[*]}]
}

# CLOCK DOMAIN CROSSINGS
# The register request, and the address, data and write flag that reg_clk
# registers hold for at least 5 ns before the synchronised request uses them.
# One core_clk period bounds their delay and skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge and busy levels, and the read data that the core holds for at
# least 5 ns before the synchronised acknowledge loads it. One core_clk period
# bounds their delay and skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks have no fixed phase, so a hold check between them means nothing.
# Synchronisers and held data cover both directions.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks have no fixed phase, so a hold check between them means nothing.
# Synchronisers and held data cover both directions.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
