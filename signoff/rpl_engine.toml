include = "signoff/rpl_engine.limits.toml"
design = "design.json"

# The block is large, about 50,000 cells and 22 macros, so every tool gets
# twice its usual time.
patience = 2

[files]
synth = "build/synth/rpl_engine.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The stack is cut to M7 at build time, so the technology LEF is the trimmed copy.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
]

# MACROS
# The kit's fakeram models OR each write into the old word, and fakeram7_128x64
# ships an empty stub, so all three use our own models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level*"]
reason = "The register request level enters core_clk through a two-flop synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_busy*", "u_reg_port.core_ack*"]
reason = "The core's busy and acknowledge levels enter reg_clk through two-flop synchronisers."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cap_*"]
reason = "Address, write data and write flag are held in reg_clk registers from before the request level rises until the core is seen idle again, and the core reads them only while its busy level, set from the synchronised request, is high."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold*"]
reason = "The core loads its read data register before it raises the acknowledge level and holds it until the next request, and reg_clk loads reg_rdata only as the synchronised acknowledge rises."

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset pin has no fixed phase and is sampled only by a two-flop synchroniser in its own domain, which asserts and releases the reset on a clock edge."

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "Both pins are held low in functional operation and high in shift, and change only between modes with the clocks stopped."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement."

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "cd_data[12]", "cd_data[13]", "cd_data[14]", "cd_data[15]", "cd_data[16]", "cd_data[17]", "cd_data[18]", "cd_data[19]",
  "cd_data[20]", "cd_data[21]", "cd_data[22]", "cd_data[23]", "cd_data[24]", "cd_data[25]", "cd_data[26]", "cd_data[27]",
  "cd_data[28]", "cd_data[29]", "cd_data[30]", "cd_data[31]", "cd_data[32]", "cd_data[33]", "cd_data[34]", "cd_data[35]",
  "cd_data[36]", "cd_data[37]", "cd_data[38]", "cd_data[39]", "cd_data[40]",
]
reason = "The reserved field of the commit descriptor is driven low."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32-bit words, so the two low address bits are ignored."

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]",
]
reason = "No register has a writable field above bit 8, so the upper write data bits are ignored."

# POWER
# The M7 feed points follow the power grid, which is not built yet. They go in
# sources.VDD and sources.VSS as ["M7", x, y] in um, one for each point that the
# chip grid feeds, no more than 30 um apart.
[power]
workload = "test=workload"
