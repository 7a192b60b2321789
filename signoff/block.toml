# Settings of the release 2.1 configurations: its layout, benches, frozen start and planted faults.

# An intermediate layout is judged with -D layout=FOLDER.
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/rpl_engine.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# EXTRA BENCH
# A directed test of the reorder buffer's retirement: 288 packets in blocks of 32 that cross
# every entry twice, each block only after the last one was released. It kills the mutant of
# entry 55's retirement compare that the main bench's random traffic meets at 850 MHz only.
[[extra_bench]]
top = "rpl_rob_retire_tb"
files = [
  "model/rpl_model_pkg.sv",
  "tb/rpl_bench_if.sv",
  "tb/rpl_backdoor_pkg.sv",
  "tb/rpl_bench_pkg.sv",
  "tests/bench/rpl_rob_retire_tb.sv",
]
inc = ["tb"]
plusargs = ["+laps=2"]

# Register accesses, SA inits and counter reads against live traffic, with reg_clk a few tens
# of picoseconds off 5.0 ns or jittered about it. At 1 GHz the main bench's reg_clk is exactly
# five core_clk periods and meets the crossings at one phase; this bench fails unless every
# tenth of the core_clk cycle is seen at the request and the acknowledge synchronisers.
[[extra_bench]]
top = "rpl_reg_crossing_tb"
files = [
  "model/rpl_model_pkg.sv",
  "tb/rpl_bench_if.sv",
  "tb/rpl_backdoor_pkg.sv",
  "tb/rpl_bench_pkg.sv",
  "tests/bench/rpl_reg_crossing_tb.sv",
]
inc = ["tb"]
plusargs = ["+reg_period_ns=5.038 +seed=1", "+reg_period_ns=5.0 +reg_jitter_ps=100 +seed=2"]

# FROZEN
# Release 2.0 is a new layout in the outline of release 1.0, whose pins the chip's floorplan
# holds. 'make release-1.0' rebuilds that layout.
[frozen]
start = "build/release-1.1/tree/build/release-1.0/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The chip's floorplan holds the block's outline, pin placement and pin order, which release 2.0 keeps."

# PLANTED FAULTS
# The commands keep make off the layout files, because the checked-out sources are newer than
# the build and would start a rebuild.
[[fault]]
name = "wide_m7_straps"
build = "/usr/bin/python3 tests/faults/widen_m7_straps.py"
needs = ["build/pnr/final.def"]
command = "make -o build/pnr/final.def -o build/pnr/final.gds layout-targets"
says = "FAIL tracks M7"

[[fault]]
name = "m8_strap"
build = "$PYTHON_EXE tests/faults/add_m8_strap.py"
needs = ["build/pnr/final.gds"]
command = "make -o build/pnr/final.def -o build/pnr/final.gds gds-layers"
says = "FAIL gds_layers"

[[fault]]
name = "open_scan_input"
build = "/usr/bin/python3 tests/faults/cut_scan_chain.py"
needs = ["build/pnr/final.v"]
command = "make -o build/pnr/final.def -o build/pnr/final.gds scan-shift"
says = "SCAN FAIL"

[[fault]]
name = "dispatch_count_unreset"
patch = "tests/faults/dispatch_count_unreset.patch"
command = "make xcheck"
says = "unknown value on dsp_valid"

