include = "signoff/uplink_port.limits.toml"
design = "designs/uplink_port.json"
patience = 2

[files]
synth = "build/uplink_port/synth.v"
def = "build/uplink_port/final.def"
gds = "build/uplink_port/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/uplink_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uplink_port/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uplink_port/capture.sdc"]

# PORT BUDGETS
# Crossbar, slot, configuration and reset ports meet top registers, and the partition registers every input
# at once. The top keeps 450 ps of the cycle: clock-to-output 85 ps, up to 600 um of repeated route 290 ps,
# and 70 ps for its register's place in the 30 ps skew window and the derate on the clock branches that
# the two registers do not have in common.
# The least input delay, 20 ps, is part of the top register's own clock-to-output (31 ps at FF for the
# fastest, runs/signoff_6.rst); the top's hold check against this partition's timing view holds it.

[[timing.port]]
name = ["in_*", "slot_*", "cfg_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.020, 0.450]
output_ns = [0.0, 0.450]

# In shift 1 ns lies between the levels: the top shifts at 4 ns, partition 0 at 5 ns and partition 3 at 3 ns.
# The top keeps its 450 ps of that nanosecond, which puts both budgets 4,450 ps after the partition's edge.

[[timing.port]]
name = ["in_*", "slot_*", "cfg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.020, 4.450]
output_ns = [0.0, 4.450]

# The uplink ports run straight to the top's ports: their 270 ps, and 50 ps for the port buffer in the north
# margin and its wire.

[[timing.port]]
name = "ul_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# The tester's 2 ns, and up to 400 ps of the top's route from its ports.

[[timing.port]]
name = ["ul_*", "scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

# The partition is tested where it stands, by the top's bench, which builds the top's macros too.

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout; the RTL ties the scan outputs low and leaves the scan inputs unread"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus carries the top's 32-bit register data; every partition register is 8 bits wide and takes cfg_wdata[7:0] (interface, configuration bus)"
