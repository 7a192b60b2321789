# SPEED GRADES
# The functional bounds that shift mode keeps are one core_clk period of the
# grade, 850 MHz unless a grade file set ::core_grade first.
if {![info exists ::core_grade]} {
    set ::core_grade 850
}
set core_period [dict get {850 1176 1000 1000} $::core_grade]

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high, which holds the reset synchronisers released
set_case_analysis 1 [get_ports test_mode]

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

# CORE_CLK PORTS
set core_inputs [get_ports {pd_valid pd_data[*] dsp_ready lr*_valid lr*_data[*] cd_ready scan_in[14:0]}]
set core_outputs [get_ports {pd_ready dsp_valid dsp_data[*] cd_valid cd_data[*] scan_out[14:0]}]
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# REG_CLK PORTS
# Chain 15 holds the reg_clk flops.
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_arrival -max 2000 $reg_inputs
set_input_delay {*}$reg_arrival -min 0 $reg_inputs
set_output_delay {*}$reg_arrival -max 2000 $reg_outputs
set_output_delay {*}$reg_arrival -min 0 $reg_outputs

# RESETS
set_input_delay {*}$core_arrival 0 [get_ports core_rst_n]
set_input_delay {*}$reg_arrival 0 [get_ports reg_rst_n]
# core_rst_n keeps its functional bound. Its synchroniser is held released by
# test_mode, so nothing uses what the first stage captures.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n keeps its functional bound. Its synchroniser is held released by
# test_mode, so nothing uses what the first stage captures.
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
# The reset pins have no fixed phase, so a hold check at their synchronisers
# means nothing.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# No chain mixes the clocks, and the tester's two clocks are not balanced
# against each other. The functional crossings keep the bound that they have in
# functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The functional crossings keep the bound that they have in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The clocks are not balanced against each other, so a hold check between them
# means nothing. No chain crosses between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are not balanced against each other, so a hold check between them
# means nothing. No chain crosses between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
