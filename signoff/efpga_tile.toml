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

[[timing.port]]
name = "chan_*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fphase"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "frst"
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "frame_*"
input_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "crst"
input_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func", "load"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
