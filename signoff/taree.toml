# Taree decoder sign-off

include = "signoff/taree.limits.toml"
design = "design.json"

# The flow's build folder, which make sets with BUILD
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/taree.v"
odb = "$flow/final/taree.odb"
gds = "$flow/final/taree.gds"

# The macros' LEF and Liberty are the kit's; the kit's regfile models have other ports, so the project's models stand in.
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan data ports carry nothing in the functional mode. They take the output port's budget there, so that the chain heads and ends stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"
