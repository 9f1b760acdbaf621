include = "signoff/efpga_top.limits.toml"
design = "design.json"

[files]
synth = "build/efpga_top/synth/efpga_top.v"
odb = "build/efpga_top/final/efpga_top.odb"
gds = "build/efpga_top/final/efpga_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_top/func.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/efpga_top/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_top/shift.sdc"]

[sim]
models = ["tb/cells/efpga_delay_models.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement"
