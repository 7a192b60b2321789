# Settings that every configuration of rpl_engine shares, releases 2.1 to 2.3 alike.

# The block is large, about 50,000 cells and 22 macros, so every tool gets
# twice its usual time.
patience = 2

# The stack is cut to M7 at build time, so the technology LEF is the trimmed copy.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
]

# CORNERS
# The kit's extraction rules have ten levels against the seven of the trimmed LEF, and with them
# the extractor takes the tables of M8 and M9 for wires on M3 to M6. Every corner reads the
# trimmed rules that the stack trim writes.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_m7/rcx_patterns.rules"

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
  "cd_data[13]", "cd_data[14]", "cd_data[15]", "cd_data[16]", "cd_data[17]", "cd_data[18]", "cd_data[19]",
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
# The chip grid feeds every second M7 strap of each net, at points no more than
# 30 um apart. 'make power-sources' writes them below from the floorplan.
[power]
# M7 FEED POINTS (written by scripts/power_sources.py from the grid's feed point list)
sources.VDD = [
  ["M7", 11.216, 15.322], ["M7", 11.216, 43.807], ["M7", 11.216, 72.293], ["M7", 11.216, 100.777],
  ["M7", 11.216, 129.263], ["M7", 11.216, 157.748], ["M7", 11.216, 186.233], ["M7", 11.216, 214.718],
  ["M7", 38.352, 15.322], ["M7", 38.352, 43.807], ["M7", 38.352, 72.293], ["M7", 38.352, 100.777],
  ["M7", 38.352, 129.263], ["M7", 38.352, 157.748], ["M7", 38.352, 186.233], ["M7", 38.352, 214.718],
  ["M7", 65.488, 15.322], ["M7", 65.488, 43.807], ["M7", 65.488, 72.293], ["M7", 65.488, 100.777],
  ["M7", 65.488, 129.263], ["M7", 65.488, 157.748], ["M7", 65.488, 186.233], ["M7", 65.488, 214.718],
  ["M7", 92.624, 15.322], ["M7", 92.624, 43.807], ["M7", 92.624, 72.293], ["M7", 92.624, 100.777],
  ["M7", 92.624, 129.263], ["M7", 92.624, 157.748], ["M7", 92.624, 186.233], ["M7", 92.624, 214.718],
  ["M7", 119.760, 15.322], ["M7", 119.760, 43.807], ["M7", 119.760, 72.293], ["M7", 119.760, 100.777],
  ["M7", 119.760, 129.263], ["M7", 119.760, 157.748], ["M7", 119.760, 186.233], ["M7", 119.760, 214.718],
  ["M7", 146.896, 15.322], ["M7", 146.896, 43.807], ["M7", 146.896, 72.293], ["M7", 146.896, 100.777],
  ["M7", 146.896, 129.263], ["M7", 146.896, 157.748], ["M7", 146.896, 186.233], ["M7", 146.896, 214.718],
  ["M7", 174.032, 15.322], ["M7", 174.032, 43.807], ["M7", 174.032, 72.293], ["M7", 174.032, 100.777],
  ["M7", 174.032, 129.263], ["M7", 174.032, 157.748], ["M7", 174.032, 186.233], ["M7", 174.032, 214.718],
  ["M7", 201.168, 15.322], ["M7", 201.168, 43.807], ["M7", 201.168, 72.293], ["M7", 201.168, 100.777],
  ["M7", 201.168, 129.263], ["M7", 201.168, 157.748], ["M7", 201.168, 186.233], ["M7", 201.168, 214.718],
  ["M7", 228.304, 15.322], ["M7", 228.304, 43.807], ["M7", 228.304, 72.293], ["M7", 228.304, 100.777],
  ["M7", 228.304, 129.263], ["M7", 228.304, 157.748], ["M7", 228.304, 186.233], ["M7", 228.304, 214.718],
  ["M7", 255.440, 15.322], ["M7", 255.440, 43.807], ["M7", 255.440, 72.293], ["M7", 255.440, 100.777],
  ["M7", 255.440, 129.263], ["M7", 255.440, 157.748], ["M7", 255.440, 186.233], ["M7", 255.440, 214.718],
  ["M7", 282.576, 15.322], ["M7", 282.576, 43.807], ["M7", 282.576, 72.293], ["M7", 282.576, 100.777],
  ["M7", 282.576, 129.263], ["M7", 282.576, 157.748], ["M7", 282.576, 186.233], ["M7", 282.576, 214.718],
]
sources.VSS = [
  ["M7", 4.432, 15.322], ["M7", 4.432, 43.807], ["M7", 4.432, 72.293], ["M7", 4.432, 100.777],
  ["M7", 4.432, 129.263], ["M7", 4.432, 157.748], ["M7", 4.432, 186.233], ["M7", 4.432, 214.718],
  ["M7", 31.568, 15.322], ["M7", 31.568, 43.807], ["M7", 31.568, 72.293], ["M7", 31.568, 100.777],
  ["M7", 31.568, 129.263], ["M7", 31.568, 157.748], ["M7", 31.568, 186.233], ["M7", 31.568, 214.718],
  ["M7", 58.704, 15.322], ["M7", 58.704, 43.807], ["M7", 58.704, 72.293], ["M7", 58.704, 100.777],
  ["M7", 58.704, 129.263], ["M7", 58.704, 157.748], ["M7", 58.704, 186.233], ["M7", 58.704, 214.718],
  ["M7", 85.840, 15.322], ["M7", 85.840, 43.807], ["M7", 85.840, 72.293], ["M7", 85.840, 100.777],
  ["M7", 85.840, 129.263], ["M7", 85.840, 157.748], ["M7", 85.840, 186.233], ["M7", 85.840, 214.718],
  ["M7", 112.976, 15.322], ["M7", 112.976, 43.807], ["M7", 112.976, 72.293], ["M7", 112.976, 100.777],
  ["M7", 112.976, 129.263], ["M7", 112.976, 157.748], ["M7", 112.976, 186.233], ["M7", 112.976, 214.718],
  ["M7", 140.112, 15.322], ["M7", 140.112, 43.807], ["M7", 140.112, 72.293], ["M7", 140.112, 100.777],
  ["M7", 140.112, 129.263], ["M7", 140.112, 157.748], ["M7", 140.112, 186.233], ["M7", 140.112, 214.718],
  ["M7", 167.248, 15.322], ["M7", 167.248, 43.807], ["M7", 167.248, 72.293], ["M7", 167.248, 100.777],
  ["M7", 167.248, 129.263], ["M7", 167.248, 157.748], ["M7", 167.248, 186.233], ["M7", 167.248, 214.718],
  ["M7", 194.384, 15.322], ["M7", 194.384, 43.807], ["M7", 194.384, 72.293], ["M7", 194.384, 100.777],
  ["M7", 194.384, 129.263], ["M7", 194.384, 157.748], ["M7", 194.384, 186.233], ["M7", 194.384, 214.718],
  ["M7", 221.520, 15.322], ["M7", 221.520, 43.807], ["M7", 221.520, 72.293], ["M7", 221.520, 100.777],
  ["M7", 221.520, 129.263], ["M7", 221.520, 157.748], ["M7", 221.520, 186.233], ["M7", 221.520, 214.718],
  ["M7", 248.656, 15.322], ["M7", 248.656, 43.807], ["M7", 248.656, 72.293], ["M7", 248.656, 100.777],
  ["M7", 248.656, 129.263], ["M7", 248.656, 157.748], ["M7", 248.656, 186.233], ["M7", 248.656, 214.718],
  ["M7", 275.792, 15.322], ["M7", 275.792, 43.807], ["M7", 275.792, 72.293], ["M7", 275.792, 100.777],
  ["M7", 275.792, 129.263], ["M7", 275.792, 157.748], ["M7", 275.792, 186.233], ["M7", 275.792, 214.718],
]
# END OF M7 FEED POINTS
workload = "test=workload,seed=1"
