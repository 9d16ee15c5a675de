# Hypericum-RB replication buffer slice: sign-off configuration

include = "signoff/rb_slice.limits.toml"
design = "design.json"

# Build folder, set by make from BUILD_DIR
[vars]
build = "build/flow"

# Layout files
# The router's database cannot be read by OpenROAD, so the layout checks read the finished DEF. The
# netlist is synthesis's, with array registers named as the RTL reading names them (scripts/register_names.py).
[files]
synth = "$build/synth_named.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Goals of release 1.1
# The clock gating of release 1.1 must cut the block's power on the sustained workload by 29.4 mW from
# release 1.0's 234.4 mW, with no more cell area than release 1.0's.
[[goal]]
figure = "power_mw"
max = 205.0

[[goal]]
figure = "cell_area_um2"
max = 22440.0

# Goals of release 1.2
# Stitching the chains after the clock tree and clocking the macros one tree stage earlier must take the
# cell area, spare cells included, to 20,500 um2, and keep the power within 1% of release 1.1's 185.4 mW
# on the same workload run.
[[goal]]
figure = "cell_area_um2"
max = 20500.0

[[goal]]
figure = "power_mw"
max = 187.3

# Power sources
# No sources are given, so the drop is measured with every M9 strap fed. The M9 straps are the block's supply
# pins, and the integration notes (What the top provides) hold the block's own drop to 2.5% from those pins.
# The bumps and the top's share of the drop belong to the chip top.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rb_slice_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Port budgets in shift
# The specification budgets the functional ports in func only. Shift keeps the same delays, so that
# every port stays timed in both modes, and the scan ports take a quarter of their chain's clock.
[[timing.port]]
name = ["rx_data*", "rx_marker*"]
modes = ["shift"]
input_ns = [0.040, 0.576]

[[timing.port]]
name = ["tp_data*", "tp_valid*", "tp_last*"]
modes = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["tp_ready*"]
modes = ["shift"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["reg_ack", "reg_error", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 25.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains; the RTL ties scan_out low"

# Crossings, reset pins first
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "in shift the second stage of each reset synchronizer loads its chain, so only the plain first stage samples the pin"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.gray_q*"]
reason = "Gray-coded lane write pointer into the core, one bit changing per lane word"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.up_q*"]
reason = "lane status bit into the core"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*"]
reason = "lane buffer entries, read by the core only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req*"]
reason = "register request level into the core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write*", "u_reg_port.xfer_addr*", "u_reg_port.xfer_wdata*"]
reason = "register write flag, address and data, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_target.xfer_ack*"]
reason = "register acknowledge level into the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_target.xfer_rdata*", "u_reg_target.xfer_error*"]
reason = "register read data and error flag, loaded with the acknowledge and outside the core reset, held until the next acknowledge, read only after the acknowledge is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready*"]
reason = "core reset status into the register clock"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide, and no writable register field is wider than 8 bits"
