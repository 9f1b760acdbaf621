include = "signoff/efpga_tile.limits.toml"
design = "designs/efpga_tile.json"

[files]
synth = "build/efpga_tile/synth/efpga_tile.v"
odb = "build/efpga_tile/final/efpga_tile.odb"
gds = "build/efpga_tile/final/efpga_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/efpga_tile/func.sdc"]

[[mode]]
name = "load"
sdc = ["constraints/efpga_tile/load.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_tile/shift.sdc"]

[sim]
models = ["tb/cells/efpga_delay_models.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is swapped in and stitched after placement"
