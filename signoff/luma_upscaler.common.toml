[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_models.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sram_models.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous pins, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_segment.request", "u_config_registers.acknowledge"]
reason = "the ring raises a request level and the core an acknowledge level once a command, and both return to zero, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_synchronizer.stages[1]"]
reason = "the core's reset state reaches the ring side as a level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.command"]
to = ["u_config_registers.held"]
reason = "the command word stands still from the rise of the request until the acknowledge arrives, and the core takes it on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_config_registers.read_data", "u_config_registers.executed"]
to = ["u_ring_segment.held_read_data", "u_ring_segment.dropped"]
reason = "read data and the executed bit stand still from the rise of the core's acknowledge until the next command, and the ring takes them on the synchronized acknowledge level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low, and the flow swaps every flop for a scan flop and stitches the chains after placement"

# scan lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "in test mode the ring registers take clk through the clock mux below a tree of their own, so a scan chain passes between them and the core flops through a latch on the launching flop's clock, open while that clock is low"

# drivers and loads of every port; the east interface crosses a channel
[[timing.port]]
name = ["out_valid", "out_data*", "out_sof", "out_eol", "out_eof"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports at speed: the tester holds them in func and bist, so a short budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# every port against the tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# power workload and feed points
# The bench's workload runs the ring clock at 2.3 core periods to keep the function runs short, so the
# power run passes the specified ring period of 10 ns. The bumps stand on a 50 um lattice from the die's corner, VDD and VSS alternating, and each feeds the
# nearest M9 strap of its own rail at the bump's centre.
[power]
workload = "test=workload +ring_ns=10"
sources.VDD = [["M9", 22.96, 25.0], ["M9", 22.96, 125.0], ["M9", 70.96, 75.0], ["M9", 70.96, 175.0], ["M9", 118.96, 25.0], ["M9", 118.96, 125.0], ["M9", 182.96, 75.0], ["M9", 182.96, 175.0], ["M9", 230.96, 25.0], ["M9", 230.96, 125.0]]
sources.VSS = [["M9", 30.96, 75.0], ["M9", 30.96, 175.0], ["M9", 78.96, 25.0], ["M9", 78.96, 125.0], ["M9", 126.96, 75.0], ["M9", 126.96, 175.0], ["M9", 174.96, 25.0], ["M9", 174.96, 125.0], ["M9", 222.96, 75.0], ["M9", 222.96, 175.0]]
