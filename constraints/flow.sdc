# The flow times functional and shift paths in one pass. scan_en is left free
# here, so that it gets a buffer tree and the shift paths get hold repair.
# Sign-off holds it and test_mode by case analysis in each of its modes.
set ::test_pins_free 1
# The layout is closed at the 1 GHz grade, whose bounds are tighter than the
# 850 MHz grade's on every path.
set ::core_grade 1000
source [file join [file dirname [file normalize [info script]]] func.sdc]

# TEST CONTROLS
set_input_delay {*}$core_arrival 0 [get_ports scan_en]
set_input_delay {*}$reg_arrival 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_arrival 0 [get_ports test_mode]
# test_mode changes only between modes, with the clocks stopped. Through the
# reset gating it reaches the outputs of both domains, which would otherwise
# be timed as a crossing.
set_false_path -from [get_ports test_mode]
