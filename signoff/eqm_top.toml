# Sign-off of the top level, with the 18 memories and the four partitions
include = "signoff/eqm_top.limits.toml"
design = "designs/eqm_top.json"

# cfg_clk is core_clk halved from the same PLL with every edge on a core edge, and the SDC times the paths
# between them within one core period
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/eqm_top/synth/net/eqm_top.v"
def = "build/eqm_top/final/eqm_top.def"
gds = "build/eqm_top/final/eqm_top.gds"

# Clocks and raw resets: drivers and loads; the resets' paths are bounded as crossings in the SDC
[[timing.port]]
name = "*_clk*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no function in this mode, and keep a share of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/eqm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_top.shift.sdc"]

# Memories: the kit's views, with the project's own simulation models
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The link partition, hardened once
[[macro]]
name = "eqm_port"
lef = "build/eqm_port/views/eqm_port.lef"
gds = "build/eqm_port/final/eqm_port.gds"
lib = { slow = "build/eqm_port/views/eqm_port_SS.lib", typical = "build/eqm_port/views/eqm_port_TT.lib", fast = "build/eqm_port/views/eqm_port_FF.lib" }

# Structure
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "The slave answers only OKAY or SLVERR, so the low bit of both response codes is always 0."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "Every register is a 32-bit word at an aligned address, so the slave decodes the address from bit 2 up and ignores the byte offset."

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own scan chains are stitched in the layout and the RTL ties its scan_out low. With scan_en and test_mode at 0 the scan flops take their functional data and the reset synchronizers ignore the raw reset override."

# Raw resets of the top's own domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes = ["func"]
reason = "The raw core reset reaches only the asynchronous first two stages of its synchronizer, and the logic reads the last stage, so the reset is released on a core_clk edge."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_first", "u_cfg_reset_sync.u_second"]
modes = ["func"]
reason = "The raw cfg reset reaches only the asynchronous stages of its synchronizer in cfg_clk."

[[crossing]]
scheme = "reset"
from = ["dn_rst_n"]
to = ["u_dn_reset_sync.u_first", "u_dn_reset_sync.u_second"]
modes = ["func"]
reason = "The raw dn reset reaches only the asynchronous stages of its synchronizer in dn_clk."

# In test mode the raw resets also drive the synchronizer outputs through u_test_reset
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "dn_rst_n"]
modes = ["shift"]
reason = "With test_mode at 1 the tester drives the raw resets straight onto the synchronized resets, so that scan capture controls them. The raw reset is then a tester input and not a crossing."

# Link resets pass to the partitions
[[crossing]]
scheme = "other"
from = ["ilk_tx_rst_n*", "ilk_rx_rst_n*"]
to = ["u_port*.ilk_tx_rst_n", "u_port*.ilk_rx_rst_n"]
reason = "Each raw link reset goes straight to its partition, which synchronizes it into its link clock and into core_clk with its own reset synchronizers. Those reset crossings are checked in the partition's own sign-off, because this level sees the partition only through its timing view."
