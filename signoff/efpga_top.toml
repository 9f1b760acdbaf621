include = ["signoff/efpga_top.limits.toml", "signoff/efpga_top.bumps.toml"]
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

# the hand-off views that integration reads, committed, and the supply sources at the bumps,
# generated from the final top's M9 straps
[[rebuilt]]
committed = "views/efpga_top.lef"
built = "build/handoff/efpga_top.lef"

[[rebuilt]]
committed = "views/efpga_top_*_late.lib"
built = "build/handoff/efpga_top_*_late.lib"

[[rebuilt]]
committed = "views/efpga_top_*_early.lib"
built = "build/handoff/efpga_top_*_early.lib"

[[rebuilt]]
committed = "views/efpga_top_*.sdc"
built = "build/handoff/efpga_top_*.sdc"

[[rebuilt]]
committed = "signoff/efpga_top.bumps.toml"
built = "build/efpga_top/final/efpga_top.bumps.toml"

[[macro]]
name = "efpga_tile"
lef = "build/efpga_tile/views/efpga_tile.lef"
gds = "build/efpga_tile/final/efpga_tile.gds"
lib = { SS = "build/efpga_tile/views/efpga_tile_SS.lib", TT = "build/efpga_tile/views/efpga_tile_TT.lib", FF = "build/efpga_tile/views/efpga_tile_FF.lib" }

[[timing.port]]
name = "fio_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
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
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
# each tile at the power of the tile's own sign-off run over the same workload window (6.18 mW)
macro_mw = { efpga_tile = 6.18 }

[[crossing]]
scheme = "synchroniser"
from = ["u_run_ctrl.run_req", "u_clock_ctrl.echo"]
reason = "four-phase run handshake between cfgclk and fclk, each direction through a two-flop synchronizer with no reset, so that neither reset cuts the handshake short (specification, section Fabric clock control)"

[[crossing]]
scheme = "synchroniser"
from = ["u_run_ctrl.rst_req"]
reason = "the restart request enters fclk through a two-flop synchronizer of its own, with no reset, whose rise is kept while clock control is stopped (specification, section Fabric clock control)"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_fabric_reset.stage1"]
reason = "asynchronous fabric reset into its two-flop reset synchronizer (specification, section Resets)"

[[crossing]]
scheme = "reset"
from = ["cfgclk_rst_n"]
to = ["u_cfg_reset.stage1"]
reason = "asynchronous configuration reset into its two-flop reset synchronizer (specification, section Resets)"

[[crossing]]
scheme = "static"
from = ["g_row[*].g_col[*].u_tile.chan_n_out", "g_row[*].g_col[*].u_tile.chan_s_out", "g_row[*].g_col[*].u_tile.chan_e_out", "g_row[*].g_col[*].u_tile.chan_w_out"]
reason = "the cfgclk part of a tile's channel outputs comes from its configuration latches, which are written only while the fabric clock is stopped; the fclk part is a timed channel hop"

# a directed configuration whose hop captures on every edge, which the bench's rule check must refuse
[[fault]]
patch = "tests/faults/hop_without_fphase.patch"
fails = "bench:run/test=user"

# the fclk branch of tiles (0,2) and (0,3) loaded at SS, which the skew check must refuse across the
# macro. The check reads the flow's netlists and the hand-off's parasitics, because copies of the
# project leave out sign-off's run folders.
[[fault]]
name = "loaded_fclk_branch"
build = "python3 tests/faults/load_net.py build/handoff/efpga_top_SS.spef fclk_branch_0_1_out 20"
command = "mkdir -p build/faults/skew/top build/faults/skew/tile && for corner in SS TT FF; do ln -sf ../../../handoff/efpga_top_$corner.spef build/faults/skew/top/$corner.spef; ln -sf ../../../efpga_tile/views/efpga_tile_$corner.spef build/faults/skew/tile/$corner.spef; done && make skew TIMING_TOP_NETLIST=build/efpga_top/final/efpga_top.v TIMING_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v TIMING_TOP_SPEF_DIR=build/faults/skew/top TIMING_TILE_SPEF_DIR=build/faults/skew/tile TIMING_OUT=build/faults/skew TIMING_THREADS=2"
says = "macro fclk skew"
release = true
needs = [
  "build/efpga_top/final/efpga_top.v", "build/efpga_tile/final/efpga_tile.v",
  "build/handoff/efpga_top_SS.spef", "build/handoff/efpga_top_TT.spef", "build/handoff/efpga_top_FF.spef",
  "build/efpga_tile/views/efpga_tile_SS.spef", "build/efpga_tile/views/efpga_tile_TT.spef",
  "build/efpga_tile/views/efpga_tile_FF.spef",
]

# a pulse generator's clock gate 10 mV deeper in the tile's VDD map of the generated IR case, which the
# IR summing script must refuse at the clock cells
[[fault]]
name = "clock_gate_drop"
build = "python3 tests/cases/ir_sum/case.py build/cases/ir_sum && python3 tests/faults/raise_drop.py build/cases/ir_sum/tile/ir/VDD.voltage.csv 'g_pos[0].g_cluster.u_cluster.u_pgen.u_pgen_gate.u_icg' 10"
command = "make ir-sum-case"
says = "summed at clock cells"

# the top's arc tables for the fabric's place-and-route tool, written by make handoff from the final
# top with its extracted parasitics
[[rebuilt]]
committed = "views/efpga_top_arcs_*.csv"
built = "build/handoff/efpga_top_arcs_*.csv"

# the loads and slews of the tile's channel pins in place, from the final top with its extracted
# parasitics, which the tile's arc tables read
[[rebuilt]]
committed = "views/efpga_tile_pin_loads_*.csv"
built = "build/handoff/efpga_tile_pin_loads_*.csv"

# one repeater hop left out of the top's TT arc table, which the table check must refuse
[[fault]]
name = "top_arc_row_missing"
build = "python3 tests/faults/top_arcs_doctor.py views views drop TT link,5,s,17"
command = "make top-arc-check"
says = "arcs missing"

# the early clock-to-output arc of the output whose arcs differ most, replaced by its late arc in the
# func view at FF, which the view check must refuse as an output hold unlike the layout's. The check
# reads the flow's netlists and the hand-off's parasitics, because copies of the project leave out
# sign-off's run folders.
[[fault]]
name = "late_arc_as_early"
build = "python3 tests/faults/view_late_as_early.py build/handoff/efpga_top_func_FF_late.lib build/handoff/efpga_top_func_FF_early.lib"
command = "mkdir -p build/faults/views/top build/faults/views/tile && ln -sf ../../../handoff/efpga_top_FF.spef build/faults/views/top/FF.spef && ln -sf ../../../efpga_tile/views/efpga_tile_FF.spef build/faults/views/tile/FF.spef && make view-check VIEW_MODES=func VIEW_CORNERS=FF VIEW_OUT=build/faults/views/check VIEW_TOP_DEF=build/efpga_top/final/efpga_top.def VIEW_TOP_NETLIST=build/efpga_top/final/efpga_top.v VIEW_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v VIEW_TOP_SPEF_DIR=build/faults/views/top VIEW_TILE_SPEF_DIR=build/faults/views/tile"
says = "hold view"
release = true
needs = [
  "build/efpga_top/final/efpga_top.v", "build/efpga_top/final/efpga_top.def", "build/efpga_tile/final/efpga_tile.v",
  "build/handoff/efpga_top.lef", "build/handoff/efpga_top_func.sdc",
  "build/handoff/efpga_top_func_FF_late.lib", "build/handoff/efpga_top_func_FF_early.lib",
  "build/handoff/efpga_top_FF.spef", "build/efpga_tile/views/efpga_tile_FF.spef",
]

# the scan_en checks against fclk left out of both shift views at FF, which the view check must refuse
# as a port timed in the layout alone. The check reads the flow's netlists and the hand-off's
# parasitics, as for the fault above.
[[fault]]
name = "scan_en_arc_missing"
build = "python3 tests/faults/view_scan_en_arc.py build/handoff/efpga_top_shift_FF_late.lib build/handoff/efpga_top_shift_FF_early.lib --clock fclk"
command = "mkdir -p build/faults/views/top build/faults/views/tile && ln -sf ../../../handoff/efpga_top_FF.spef build/faults/views/top/FF.spef && ln -sf ../../../efpga_tile/views/efpga_tile_FF.spef build/faults/views/tile/FF.spef && make view-check VIEW_MODES=shift VIEW_CORNERS=FF VIEW_OUT=build/faults/views/scan VIEW_TOP_DEF=build/efpga_top/final/efpga_top.def VIEW_TOP_NETLIST=build/efpga_top/final/efpga_top.v VIEW_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v VIEW_TOP_SPEF_DIR=build/faults/views/top VIEW_TILE_SPEF_DIR=build/faults/views/tile"
says = "scan_en@fclk setup timed only in the flat design"
release = true
needs = [
  "build/efpga_top/final/efpga_top.v", "build/efpga_top/final/efpga_top.def", "build/efpga_tile/final/efpga_tile.v",
  "build/handoff/efpga_top.lef", "build/handoff/efpga_top_shift.sdc",
  "build/handoff/efpga_top_shift_FF_late.lib", "build/handoff/efpga_top_shift_FF_early.lib",
  "build/handoff/efpga_top_FF.spef", "build/efpga_tile/views/efpga_tile_FF.spef",
]
