include = "signoff/voq_group.limits.toml"
design = "design.json"
patience = 5                              # the timing audits of func and shift at SS ran past 180 minutes at 3 while other runs shared the machine (Sign-off 10)
related_clocks = [["clk_core", "clk_axi"], ["test_clk0", "test_clk1", "test_clk2", "test_clk3", "test_clk4"]]

[files]
synth = "build/voq_group/synth.v"
def = "build/voq_group/final.def"
gds = "build/voq_group/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/voq_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_group/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voq_group/capture.sdc"]

# PORTS IN TEST MODES
# The tester drives and strobes the functional ports 2 ns after their group's edge. A functional input then
# changes only 2 ns after the edge, so its earliest arrival is 2 ns too; the scan ports keep the
# specification's 0 to 2 ns. A group's test clock reaches no register of the top for groups 0 to 3, so with
# 0 ns ul<k>_ready, which runs from its port straight into partition k, missed hold by the partition's whole
# clock insertion (603 ps at SS), more than its functional budget leaves room to delay it.

[[timing.port]]
name = ["dl*", "ul*", "ring_*", "axi_*"]
modes = ["shift", "capture"]
input_ns = [2.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "uplink_port"
lef = "build/uplink_port/views/uplink_port.lef"
gds = "build/uplink_port/views/uplink_port.gds"
lib = { SS = "build/uplink_port/views/uplink_port_SS.lib", TT = "build/uplink_port/views/uplink_port_TT.lib", FF = "build/uplink_port/views/uplink_port_FF.lib" }

# SCAN

[[inserted]]
hold = { "scan_en*" = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched in the layout; the RTL ties the scan outputs low and leaves the scan inputs unread"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own domain by reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n"]
modes = ["shift", "capture"]
reason = "with test_mode high reset_sync passes each reset port straight to its domain, so the tester controls reset between patterns"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word and the AXI4-Lite front end decodes word addresses, so the two byte-offset bits of each address are not read (interface, register map)"
