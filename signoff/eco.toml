# Settings of the metal-only releases: 2.2 on the rebuilt 2.1 layout and 2.3 on 2.2. 'make
# eco-src' writes the patched copy of the RTL, bench and model into build/eco/src, the patched
# RTL is synthesised again into build/eco/synth, and 'make eco' writes the 2.3 layout into
# build/eco/pnr, with 2.2 in build/eco/pnr22 on the way.

# An intermediate layout is judged with -D layout=FOLDER.
[vars]
layout = "build/eco/pnr"

[files]
synth = "build/eco/synth/rpl_engine.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# EXTRA BENCH
# The two extra benches of release 2.1 (see its settings), on the patched copy. The register
# crossing bench has a third run here, with reg_clk at 4.04 core_clk periods. It stands in for a
# request synchroniser that loses an edge, so that the acknowledge is also caught less than a
# core_clk cycle after it changes, and fails unless every tenth of that cycle is seen.
[[extra_bench]]
top = "rpl_rob_retire_tb"
files = [
  "build/eco/src/model/rpl_model_pkg.sv",
  "build/eco/src/tb/rpl_bench_if.sv",
  "build/eco/src/tb/rpl_backdoor_pkg.sv",
  "build/eco/src/tb/rpl_bench_pkg.sv",
  "build/eco/src/tests/bench/rpl_rob_retire_tb.sv",
]
inc = ["build/eco/src/tb"]
plusargs = ["+laps=2"]

[[extra_bench]]
top = "rpl_reg_crossing_tb"
files = [
  "build/eco/src/model/rpl_model_pkg.sv",
  "build/eco/src/tb/rpl_bench_if.sv",
  "build/eco/src/tb/rpl_backdoor_pkg.sv",
  "build/eco/src/tb/rpl_bench_pkg.sv",
  "build/eco/src/tests/bench/rpl_reg_crossing_tb.sv",
]
inc = ["build/eco/src/tb"]
plusargs = [
  "+reg_period_ns=5.038 +seed=1",
  "+reg_period_ns=5.0 +reg_jitter_ps=100 +seed=2",
  "+reg_period_cycles=4.04 +min_ack_ages=10 +seed=3",
]

# FROZEN
# Releases 2.2 and 2.3 change metal and vias alone: the cells of the rebuilt 2.1 layout stay in
# their places, fill too, and the chip's floorplan keeps the outline, pins and pin order.
# 'make eco-start' rebuilds that layout and checks it against the 2.1 digests.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "Releases 2.2 and 2.3 are metal-only changes of release 2.1: only spare cells are rewired, and only metal and vias change."

# PLANTED FAULTS
# As for release 2.1, on the changed layout. The commands keep make off the layout files.
[[fault]]
name = "wide_m7_straps"
build = "/usr/bin/python3 tests/faults/widen_m7_straps.py build/eco/pnr/final.def"
needs = ["build/eco/pnr/final.def"]
command = "make -o build/eco/pnr/final.def -o build/eco/pnr/final.gds eco-layout-targets"
says = "FAIL tracks M7"

[[fault]]
name = "m8_strap"
build = "$PYTHON_EXE tests/faults/add_m8_strap.py build/eco/pnr/final.gds"
needs = ["build/eco/pnr/final.gds"]
command = "make -o build/eco/pnr/final.def -o build/eco/pnr/final.gds eco-gds-layers"
says = "FAIL gds_layers"

[[fault]]
name = "open_scan_input"
build = "/usr/bin/python3 tests/faults/cut_scan_chain.py build/eco/pnr/final.v"
needs = ["build/eco/pnr/final.v"]
command = "make -o build/eco/pnr/final.def -o build/eco/pnr/final.gds eco-scan-shift"
says = "SCAN FAIL"

[[fault]]
name = "dispatch_count_unreset"
patch = "tests/faults/dispatch_count_unreset.patch"
command = "make xcheck"
says = "unknown value on dsp_valid"
