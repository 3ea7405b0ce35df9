# Sign-off of the link partition, hardened once and placed four times
include = "signoff/eqm_port.limits.toml"
design = "designs/eqm_port.json"

[files]
synth = "build/eqm_port/synth/net/eqm_port.v"
def = "build/eqm_port/final/eqm_port.def"
gds = "build/eqm_port/final/eqm_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/eqm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqm_port.shift.sdc"]

# Port budgets of the partition, shares of the top's cycle (the specification's integration notes).
# Functional mode: core interface against the mean clock arrival, link side against its own clocks.
# The minimum delays of the core inputs follow flat timing (the specification, Partition port
# budgets), and make check-flat holds every partition's arrivals to them.
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [-0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [-0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [-0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_rvalid"
modes = ["func"]
input_ns = [0.025, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_rdata*"
modes = ["func"]
input_ns = [0.050, 0.889]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [-0.025, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lk_r*"
modes = ["func"]
input_ns = [0.0, 0.556]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lk_*"
modes = ["func"]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [-0.025, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func"]
against = "pin"
output_ns = [-0.040, 1.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xoff_*"
modes = ["func"]
against = "pin"
input_ns = [0.020, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ilk_*_rst_n"
modes = ["func"]
against = "pin"
input_ns = [-0.060, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no function in this mode, and keep the core ports' share. Chain 15 starts
# among the ilk_tx_clk flops and ends among the ilk_rx_clk flops, whose ports count from the pins.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
against = "pin"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
against = "pin"
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Tester budgets in scan shift, the link side and chain 15 counted from their clock pins
[[timing.port]]
name = "tx_*"
modes = ["shift"]
against = "pin"
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xoff_*"
modes = ["shift"]
against = "pin"
input_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ilk_*_rst_n"
modes = ["shift"]
against = "pin"
input_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in[15]"
modes = ["shift"]
against = "pin"
input_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[15]"
modes = ["shift"]
against = "pin"
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Memories of the top, which the testbench simulates around the partition
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_15_0"]
reason = "Lockup latch of scan chain 15, placed where the chain passes from the ilk_tx_clk flops to the ilk_rx_clk flops so that shift keeps its hold margin across the two clock trees."

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
         "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "The port carries the full 32-bit register word, but every writable setting of the partition is at most 12 bits wide and the counter clears ignore the data, so the register block keeps only reg_wdata[11:0]."

# Scan inserted by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and the lockup latch are stitched in the layout, and the RTL ties scan_out low. With scan_en and test_mode at 0 the scan flops take their functional data and the reset synchronizers ignore the raw reset override."

# Raw link resets
[[crossing]]
scheme = "reset"
from = ["ilk_tx_rst_n"]
to = ["u_tx_reset_tx.u_first", "u_tx_reset_tx.u_second", "u_tx_reset_core.u_first", "u_tx_reset_core.u_second"]
modes = ["func"]
reason = "The raw ilk_tx reset reaches only the asynchronous first two stages of its synchronizers in ilk_tx_clk and core_clk. The logic reads only the last of the four stages, so the reset reaches it on a clock edge."

[[crossing]]
scheme = "reset"
from = ["ilk_rx_rst_n"]
to = ["u_rx_reset_rx.u_first", "u_rx_reset_rx.u_second", "u_rx_reset_core.u_first", "u_rx_reset_core.u_second"]
modes = ["func"]
reason = "The raw ilk_rx reset reaches only the asynchronous first two stages of its synchronizers in ilk_rx_clk and core_clk, as for the transmit side."

# Core reset into the link domains
[[crossing]]
scheme = "reset"
from = ["core_rst"]
to = ["u_core_reset_tx.u_first", "u_core_reset_tx.u_second"]
reason = "The registered core reset clears the two asynchronous stages of a reset bridge in ilk_tx_clk, which keep it while that clock is stopped and release it on the clock's second edge after it falls. The TX side reset register and the clear of the link output's record of open packets read the second stage."

[[crossing]]
scheme = "reset"
from = ["xoff_core_rst"]
to = ["u_xoff_sync.u_core_reset_rx.u_first", "u_xoff_sync.u_core_reset_rx.u_second"]
reason = "The registered core side reset of the XOFF crossing clears the two asynchronous stages of a reset bridge in ilk_rx_clk, so the receive side closes and clears its toggle from the clock's first edge, even after a stop. The receive logic reads the second stage and a register behind it."

# TX FIFO, core_clk to ilk_tx_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_fifo.publish_code", "u_tx_path.u_fifo.write_alive"]
gated_by = ["tx_side_rst", "u_tx_path.u_fifo.write_rst_tx"]
reason = "The published write pointer crosses as a Gray code that moves at most one line per core edge, so one bit changes at a time, and write_alive is a level. Both synchronizers are cleared by the read side reset, which is the link side reset or the registered output of the write side's reset bridge."

[[crossing]]
scheme = "reset"
from = ["tx_core_rst"]
to = ["u_tx_path.u_fifo.u_write_reset_tx.u_first", "u_tx_path.u_fifo.u_write_reset_tx.u_second"]
reason = "The registered write side reset clears the two asynchronous stages of a reset bridge in ilk_tx_clk, which hold the read side in reset and clear its answer at once, also while the clock is stopped, and release on the clock's second edge after the reset falls."

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_fifo.g_line[*].stored"]
reason = "FIFO lines are written in core_clk and read in ilk_tx_clk only once the write pointer has crossed through its synchronizer, and a line is not written again before the read pointer has crossed back, so the data is stable whenever the read side selects it."

# TX FIFO, ilk_tx_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_fifo.read_code"]
gated_by = ["tx_core_rst"]
reason = "The read pointer crosses as a Gray code that advances by one line per pop, through a two-flop synchronizer cleared by the write side reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.u_fifo.u_read_alive.u_flop"]
gated_by = ["tx_core_rst"]
reason = "Level that tells the write side the read side has been reset since the write side's reset began and runs. The flop is cleared asynchronously by the read side's reset bridge, so it reads 0 during every write side reset even with ilk_tx_clk stopped, and its synchronizer is cleared by the write side reset."

# XOFF calendar, ilk_rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_xoff_sync.request", "u_xoff_sync.closed"]
gated_by = ["xoff_core_rst"]
reason = "Request toggle and closed flag of the calendar handshake, each through a two-flop synchronizer in core_clk, cleared by the core side reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_xoff_sync.acknowledge"]
gated_by = ["xoff_side_rst", "u_xoff_sync.u_core_reset_rx.u_second", "u_xoff_sync.core_rst_rx"]
reason = "Acknowledge toggle back to ilk_rx_clk through a two-flop synchronizer, cleared by the receive side reset, which is the link side reset or the core side reset through its bridge."

[[crossing]]
scheme = "synchroniser"
from = ["u_xoff_sync.hold"]
reason = "Level that keeps the receive side closed after a core reset. Its synchronizer has no reset, so a hold raised while ilk_rx_clk was stopped still closes that side when the clock returns."

[[crossing]]
scheme = "qualified"
from = ["u_xoff_sync.sent"]
reason = "The sent calendar is loaded in ilk_rx_clk before the request toggle flips and stays frozen until the acknowledge returns. The core loads cal_bits only when it sees the new toggle through its synchronizer."
