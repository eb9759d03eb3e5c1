include = "signoff/iw_pipe_940.limits.toml"
design = "designs/iw_pipe.json"
patience = 4

[files]
synth = "build/iw_pipe/synth.v"
odb = "build/iw_pipe_940/final.odb"
gds = "build/iw_pipe_940/final.gds"

[vars]
period = "1064"

# The workload runs the bench's clock at this revision's period, since power
# and IR are judged at the period that the func mode signs off.
[power]
workload = "test=workload +period_ns=1.064"

# The ECO rounds start from the 900 MHz pipe. Placement is not kept, since
# resized and new cells are legalized in place and may move.
[frozen]
start = "build/iw_pipe/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

[[mode]]
name = "func"
sdc = ["sdc/iw_pipe_func.sdc"]
vars = { CLK_PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["sdc/iw_pipe_shift.sdc"]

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

# The top's draw queue, needed only by the bench that tests the pipe where it stands
[[macro]]
name = "fakeram_32x46"
model = ["macros/models/fakeram_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["in_data[152]", "in_data[153]", "in_data[154]", "in_data[155]", "in_data[156]", "in_data[157]", "in_data[158]", "in_data[159]", "in_data[160]", "in_data[161]", "in_data[162]", "in_data[163]", "in_data[164]", "in_data[165]", "in_data[166]", "in_data[167]", "in_data[168]", "in_data[169]", "in_data[170]", "in_data[171]", "in_data[172]", "in_data[173]", "in_data[174]", "in_data[175]", "in_data[176]", "in_data[177]", "in_data[178]", "in_data[179]", "in_data[180]", "in_data[181]", "in_data[182]", "in_data[183]", "in_data[184]", "in_data[185]", "in_data[186]", "in_data[187]", "in_data[188]", "in_data[189]", "in_data[190]", "in_data[191]"]
reason = "bits 191 to 152 of a reference group are always 0 in the group format (pipe ports, reference groups)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the pipe's reset comes through the top's synchronizer, so test mode reaches nothing inside the pipe; the port keeps the scan interface of both levels alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Both sides of every pipe port are registered, so each side gets half the period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
