include = "signoff/iw_pipe.limits.toml"
design = "designs/iw_pipe.json"
patience = 4

[files]
synth = "build/iw_pipe/synth.v"
odb = "build/iw_pipe/final.odb"
gds = "build/iw_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/iw_pipe_func.sdc"]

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
