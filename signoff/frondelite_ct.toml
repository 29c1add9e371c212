include = "signoff/frondelite_ct.limits.toml"
design = "design.json"

[files]
synth = "build/frondelite_ct/synth.v"
def = "build/frondelite_ct/eco.def"
gds = "build/frondelite_ct/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/frondelite_ct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frondelite_ct.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeram_256x64.lib", typical = "build/frondelite_ct/checks/views/fakeram_256x64.lib", fast = "build/frondelite_ct/checks/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeram7_256x32.lib", typical = "build/frondelite_ct/checks/views/fakeram7_256x32.lib", fast = "build/frondelite_ct/checks/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib", typical = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib", fast = "build/frondelite_ct/checks/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
# copies of the kit views without internal power, timing unchanged (make check-views)
lib = { slow = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib", typical = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib", fast = "build/frondelite_ct/checks/views/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
