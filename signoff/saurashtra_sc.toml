include = "signoff/saurashtra_sc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/saurashtra_sc.v"
def = "build/flow/results/asap7/saurashtra_sc/base/6_final.def"
gds = "build/flow/results/asap7/saurashtra_sc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/saurashtra_sc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saurashtra_sc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# POWER
[power]
workload = "test=workload"
