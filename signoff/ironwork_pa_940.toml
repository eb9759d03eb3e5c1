include = ["signoff/ironwork_pa_940.limits.toml", "signoff/ironwork_pa.power.toml"]
design = "designs/ironwork_pa.json"
patience = 6

[files]
synth = "build/ironwork_pa/synth.v"
odb = "build/ironwork_pa_940/final.odb"
gds = "build/ironwork_pa_940/final.gds"

[vars]
period = "1064"

# The workload runs the bench's clock at this revision's period, since power
# and IR are judged at the period that the func mode signs off.
[power]
workload = "test=workload +period_ns=1.064"

# The ECO rounds start from the 900 MHz top after its own ECO. Placement is
# not kept, since resized and new cells are legalized in place and may move.
[frozen]
start = "build/ironwork_pa/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["sdc/ironwork_pa_func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["sdc/ironwork_pa_shift.sdc"]

[[macro]]
name = "iw_pipe"
lef = "build/iw_pipe/abstract/iw_pipe.lef"
gds = "build/iw_pipe_940/final.gds"
lib = { slow = "build/iw_pipe_940/views/iw_pipe_slow.lib", fast = "build/iw_pipe_940/views/iw_pipe_fast.lib", typical = "build/iw_pipe_940/views/iw_pipe_typical.lib" }
report = "build/signoff/iw_pipe_940/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a bit above 8, so the upper write data bits are ignored, as the interface states"

[[allow]]
what = "constant_output"
names = ["rdreq_data[50]", "rdreq_data[51]", "rdreq_data[52]", "rdreq_data[53]", "rdreq_data[54]", "rdreq_data[55]", "rdreq_data[56]", "rdreq_data[57]", "rdreq_data[58]", "rdreq_data[59]", "rdreq_data[60]", "rdreq_data[61]", "rdreq_data[62]", "rdreq_data[63]"]
reason = "bits 63 to 50 of a read request are always 0 in the request format"

# CLOCK AND RESET CROSSINGS (Ironwork-PA specification, Resets and Register
# crossing)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_regs.core_ack"]
reason = "the register port's four-phase handshake: the request level crosses into clk and the acknowledge into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_port_reset.stage1", "u_port_reset.stage2"]
reason = "the core reset, asserted asynchronously and released through two-flop reset synchronizers in clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_regs.u_port_reset.stage1", "u_regs.u_port_reset.stage2", "u_regs.u_port_core_reset.stage1", "u_regs.u_port_core_reset.stage2"]
reason = "the register port's reset, asserted asynchronously and released through two-flop reset synchronizers in reg_clk and in clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_address", "u_regs.hold_wdata"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_wdata"]
reason = "held by the handshake from the request until its acknowledge; captured in clk through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regs.reg_rdata"]
reason = "held by the handshake until the request falls; captured in reg_clk through a clock gate enabled by the synchronized acknowledge"
