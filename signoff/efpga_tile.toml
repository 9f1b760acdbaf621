include = "signoff/efpga_tile.limits.toml"
design = "designs/efpga_tile.json"
# The tile is simulated at gate level as all eight copies in the top's bench, about 218,000 cells,
# and a coded run takes most of an hour.
patience = 4

[files]
synth = "build/efpga_tile/synth/efpga_tile.v"
odb = "build/efpga_tile/final/efpga_tile.odb"
gds = "build/efpga_tile/final/efpga_tile.gds"

# the arc-delay tables of the routed tile, committed for the fabric's place-and-route tool
[[rebuilt]]
committed = "views/efpga_tile_arcs_*.csv"
built = "build/efpga_tile/views/efpga_tile_arcs_*.csv"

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
# Configuration latches have no reset, so a random start can close routing loops through the turns
# before the first load. Each turn gets its gate delay, so such a loop oscillates until it is
# configured instead of stopping the simulator.
delay_ps = { "*.u_arc.u_turn" = 15 }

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

[[allow]]
what = "latch"
names = ["*.u_reg_a.u_latch", "*.u_reg_b.u_latch", "*.u_cfglat.u_latch"]
reason = "user registers are pulsed latches and every configuration bit is a latch, as the specification's sections User registers and Frame map set out"

[[allow]]
what = "loop"
names = ["*.u_arc.u_turn"]
reason = "routing loops close only through switch-box turns, and each is cut at a turn's track-to-track arc (specification, section Switch box)"

[[crossing]]
scheme = "static"
from = ["*.u_cfglat.u_latch"]
reason = "configuration latches are written only while the fabric clock is stopped, and the run request reaches fclk through a synchronizer in the top's clock control (specification, sections Frame interface and Fabric clock control); their outputs are bounded to two cfgclk periods in the constraints"

# Cluster 2's delay chain loaded at SS, so that its pulse outlasts W, which the pulse-width script must
# refuse. Copies of the project leave out sign-off's own run folders, so the script reads the flow's
# final netlist and the parasitics written with the views, which equal sign-off's extraction.
[[fault]]
name = "pulse_wider_than_w"
build = "python3 tests/faults/load_net.py build/efpga_tile/views/efpga_tile_SS.spef 'g_pos[2].g_cluster.u_cluster.u_pgen.delay1' 50"
command = "mkdir -p build/faults/pulse && for corner in SS TT FF; do ln -sf ../../efpga_tile/views/efpga_tile_$corner.spef build/faults/pulse/$corner.spef; done && make pulse-width TIMING_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v TIMING_TILE_SPEF_DIR=build/faults/pulse TIMING_THREADS=2"
says = "above W"
release = true
needs = [
  "build/efpga_tile/final/efpga_tile.v", "build/efpga_tile/views/efpga_tile_SS.spef",
  "build/efpga_tile/views/efpga_tile_TT.spef", "build/efpga_tile/views/efpga_tile_FF.spef",
]

# one switch-box turn left out of the constraints' cut, which the tile's constraint check must refuse
[[fault]]
name = "turn_left_enabled"
patch = "tests/faults/turn_left_enabled.patch"
command = "env INPUT=build/efpga_tile/8_placed.odb SDC=constraints/efpga_tile/func.sdc ASAP7_USE_VT='RVT LVT' openroad -threads 2 -exit -no_init flow/efpga_tile/ci_checks.tcl"
says = "turn arcs left enabled"
needs = ["build/efpga_tile/8_placed.odb"]
