include = "signoff/ironwork_pa.limits.toml"
design = "designs/ironwork_pa.json"
patience = 6

[files]
synth = "build/ironwork_pa/synth.v"
odb = "build/ironwork_pa/final.odb"
gds = "build/ironwork_pa/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ironwork_pa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ironwork_pa_shift.sdc"]

[[macro]]
name = "iw_pipe"
lef = "build/iw_pipe/views/iw_pipe.lef"
gds = "build/iw_pipe/final.gds"
lib = { slow = "build/iw_pipe/views/iw_pipe_slow.lib", fast = "build/iw_pipe/views/iw_pipe_fast.lib", typical = "build/iw_pipe/views/iw_pipe_typical.lib" }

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
