# the 4 x 4 derivative: sixteen copies of the released tile, with release 1.3's function
include = ["signoff/efpga_top_4x4.limits.toml"]
name = "efpga_top_4x4"
design = "designs/efpga_top_4x4.json"

[files]
synth = "build/efpga_top_4x4/synth/efpga_top_4x4.v"
odb = "build/efpga_top_4x4/final/efpga_top_4x4.odb"
gds = "build/efpga_top_4x4/final/efpga_top_4x4.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement"

[[macro]]
name = "efpga_tile"
lef = "build/efpga_tile/views/efpga_tile.lef"
gds = "build/efpga_tile/final/efpga_tile.gds"
lib = { SS = "build/efpga_tile/views/efpga_tile_SS.lib", TT = "build/efpga_tile/views/efpga_tile_TT.lib", FF = "build/efpga_tile/views/efpga_tile_FF.lib" }

# ports outside the modes that the limits name, and the drive and load of every port, as for the
# 2 x 4 top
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

# hand-off views and faults of the project's own checks at this level

# the hand-off views that integration reads, committed in a folder of the derivative's own
[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_top_4x4.lef"
built = "build/handoff/efpga_top_4x4/efpga_top_4x4.lef"

[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_top_4x4_*_late.lib"
built = "build/handoff/efpga_top_4x4/efpga_top_4x4_*_late.lib"

[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_top_4x4_*_early.lib"
built = "build/handoff/efpga_top_4x4/efpga_top_4x4_*_early.lib"

[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_top_4x4_*.sdc"
built = "build/handoff/efpga_top_4x4/efpga_top_4x4_*.sdc"

# the top's arc tables, and the loads and slews of the tile's channel pins in this top, written by make
# handoff from the final top with its extracted parasitics
[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_top_4x4_arcs_*.csv"
built = "build/handoff/efpga_top_4x4/efpga_top_4x4_arcs_*.csv"

[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_tile_pin_loads_*.csv"
built = "build/handoff/efpga_top_4x4/efpga_tile_pin_loads_*.csv"

# the tile's arc tables taken with those loads and slews (make arc-table-4x4)
[[rebuilt]]
committed = "views/efpga_top_4x4/efpga_tile_arcs_*.csv"
built = "build/efpga_tile/views/efpga_top_4x4/efpga_tile_arcs_*.csv"

# the fclk net at the pin of tile (0, 3) loaded at SS, which the skew check must refuse across the
# macro. The net is named by its pin, since the clock tree's net names are the flow's. The check reads
# the flow's netlists and the hand-off's parasitics, because copies of the project leave out
# sign-off's run folders.
[[fault]]
name = "loaded_fclk_branch"
build = "python3 tests/faults/load_net.py build/handoff/efpga_top_4x4/efpga_top_4x4_SS.spef 'g_row[3].g_col[0].u_tile:fclk' 20"
command = "mkdir -p build/faults/skew_4x4/top build/faults/skew_4x4/tile && for corner in SS TT FF; do ln -sf ../../../handoff/efpga_top_4x4/efpga_top_4x4_$corner.spef build/faults/skew_4x4/top/$corner.spef; ln -sf ../../../efpga_tile/views/efpga_tile_$corner.spef build/faults/skew_4x4/tile/$corner.spef; done && make skew LEVEL=efpga_top_4x4 TIMING_TOP_NETLIST=build/efpga_top_4x4/final/efpga_top_4x4.v TIMING_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v TIMING_TOP_SPEF_DIR=build/faults/skew_4x4/top TIMING_TILE_SPEF_DIR=build/faults/skew_4x4/tile TIMING_OUT=build/faults/skew_4x4 TIMING_THREADS=2"
says = "macro fclk skew"
release = true
needs = [
  "build/efpga_top_4x4/final/efpga_top_4x4.v", "build/efpga_tile/final/efpga_tile.v",
  "build/handoff/efpga_top_4x4/efpga_top_4x4_SS.spef", "build/handoff/efpga_top_4x4/efpga_top_4x4_TT.spef",
  "build/handoff/efpga_top_4x4/efpga_top_4x4_FF.spef",
  "build/efpga_tile/views/efpga_tile_SS.spef", "build/efpga_tile/views/efpga_tile_TT.spef",
  "build/efpga_tile/views/efpga_tile_FF.spef",
]

# one repeater hop across the boundary of tile rows 1 and 2, which the 2 x 4 does not have, left out
# of the top's TT arc table, which the table check must refuse
[[fault]]
name = "top_arc_row_missing"
build = "python3 tests/faults/top_arcs_doctor.py --design efpga_top_4x4 views/efpga_top_4x4 views/efpga_top_4x4 drop TT link,9,s,17"
command = "make top-arc-check LEVEL=efpga_top_4x4"
says = "arcs missing"

# the early clock-to-output arc of the output whose arcs differ most, replaced by its late arc in the
# func view at FF, which the view check must refuse as an output hold unlike the layout's. The check
# reads the flow's netlists and the hand-off's parasitics, as for the skew fault.
[[fault]]
name = "late_arc_as_early"
build = "python3 tests/faults/view_late_as_early.py build/handoff/efpga_top_4x4/efpga_top_4x4_func_FF_late.lib build/handoff/efpga_top_4x4/efpga_top_4x4_func_FF_early.lib"
command = "mkdir -p build/faults/views_4x4/top build/faults/views_4x4/tile && ln -sf ../../../handoff/efpga_top_4x4/efpga_top_4x4_FF.spef build/faults/views_4x4/top/FF.spef && ln -sf ../../../efpga_tile/views/efpga_tile_FF.spef build/faults/views_4x4/tile/FF.spef && make view-check LEVEL=efpga_top_4x4 VIEW_MODES=func VIEW_CORNERS=FF VIEW_OUT=build/faults/views_4x4/check VIEW_TOP_DEF=build/efpga_top_4x4/final/efpga_top_4x4.def VIEW_TOP_NETLIST=build/efpga_top_4x4/final/efpga_top_4x4.v VIEW_TILE_NETLIST=build/efpga_tile/final/efpga_tile.v VIEW_TOP_SPEF_DIR=build/faults/views_4x4/top VIEW_TILE_SPEF_DIR=build/faults/views_4x4/tile"
says = "hold view"
release = true
needs = [
  "build/efpga_top_4x4/final/efpga_top_4x4.v", "build/efpga_top_4x4/final/efpga_top_4x4.def",
  "build/efpga_tile/final/efpga_tile.v",
  "build/handoff/efpga_top_4x4/efpga_top_4x4.lef", "build/handoff/efpga_top_4x4/efpga_top_4x4_func.sdc",
  "build/handoff/efpga_top_4x4/efpga_top_4x4_func_FF_late.lib",
  "build/handoff/efpga_top_4x4/efpga_top_4x4_func_FF_early.lib",
  "build/handoff/efpga_top_4x4/efpga_top_4x4_FF.spef", "build/efpga_tile/views/efpga_tile_FF.spef",
]

# a pulse generator's clock gate 10 mV deeper in the tile's VDD map of the generated IR case, which the
# IR summing script must refuse at the clock cells
[[fault]]
name = "clock_gate_drop"
build = "python3 tests/cases/ir_sum/case.py build/cases/ir_sum && python3 tests/faults/raise_drop.py build/cases/ir_sum/tile/ir/VDD.voltage.csv 'g_pos[0].g_cluster.u_cluster.u_pgen.u_pgen_gate.u_icg' 10"
command = "make ir-sum-case"
says = "summed at clock cells"

# a directed configuration whose hop captures on every edge, which the bench's rule check must refuse
[[fault]]
patch = "tests/faults/hop_without_fphase.patch"
fails = "bench:run/test=user"
