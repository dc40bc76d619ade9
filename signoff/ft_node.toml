include = "signoff/ft_node.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ft_node.v"
def = "build/layout/ft_node_final.def"
gds = "build/layout/ft_node_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ft_node_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ft_node_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow after the first global placement"
