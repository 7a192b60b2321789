set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# LIBRARIES AND TECHNOLOGY
read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC_SCRIPT)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters $::env(SYNTH_RTL)

# Registers keep their source names and are never merged, dropped for being
# constant, or stored inverted, because the sign-off check against the RTL
# pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 1000 -format end
report_checks -path_count 10
report_estimate -path_count 4

# CELL COUNTS
set counts [dict create cells 0 logic_cells 0 flops 0 clock_gates 0 buffers 0 ties 0 slvt 0 macros 0 area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    switch -glob -- $master {
        DFF* - SDF* { dict incr counts flops }
        ICG*        { dict incr counts clock_gates }
        BUF* - HB*  { dict incr counts buffers; continue }
        TIE*        { dict incr counts ties; continue }
    }
    dict incr counts logic_cells
}
dict set counts slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
dict set counts area [format %.1f [dict get $counts area]]
set channel [open $out/$top.counts.txt w]
dict for {name value} $counts {
    puts $channel "$name $value"
}
close $channel
puts "synthesis counts: $counts"

write_netlist $out/$top.v
