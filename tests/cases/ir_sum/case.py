#!/usr/bin/env python3
import sys
from pathlib import Path

# VDD of the SS power corner, which the sum reads from the kit's Liberty, so the two must agree
SUPPLY = 0.63
UNITS = 1000
ROW = 0.27
TILE_SIZE = 78.3
TOP_SIZE = (366.606, 181.710)
TILE_ORIGINS = {(row, column): (19.872 + 88.128 * column, 12.96 + 86.4 * row) for row in range(2) for column in range(4)}

# supply straps of the tile on M6, centre lines in um
STRAP_WIDTH = 0.288
STRAP_SPAN = (1.08, 77.22)
VDD_STRAPS = [5.4 + 19.008 * index for index in range(4)]
VSS_STRAPS = [14.904 + 19.008 * index for index in range(4)]

PGEN = "g_pos[0].g_cluster.u_cluster.u_pgen"
PAIR = "g_pos[0].g_cluster.u_cluster.g_pair[0]"
WORD = "g_pos[0].g_cluster.u_cluster.g_word[0].u_word"

# name, cell, x, y, VDD drop, VSS drop, pins
# Drops are in mV at the virus power and sit well under the limits, so the case passes as generated.
TILE_CELLS = [
    ("clkbuf_0_fclk", "BUFx12_ASAP7_75t_R", 39.312, 2.16, 0.41, 0.37,
     {"A": "fclk", "Y": "clknet_0_fclk"}),
    ("clkbuf_0_cfgclk", "BUFx12_ASAP7_75t_R", 39.744, 2.43, 0.43, 0.40,
     {"A": "cfgclk", "Y": "clknet_0_cfgclk"}),
    (f"{PGEN}.u_pgen_gate.u_icg", "ICGx1_ASAP7_75t_R", 18.954, 19.17, 1.12, 1.05,
     {"ENA": f"{PGEN}.gate_enable", "SE": "_00102_", "CLK": "clknet_0_fclk", "GCLK": f"{PGEN}.gated"}),
    (f"{PGEN}.u_pgen_delay0", "HB2xp67_ASAP7_75t_R", 19.494, 19.17, 1.16, 1.07,
     {"A": f"{PGEN}.gated", "Y": f"{PGEN}.delay0"}),
    (f"{PGEN}.u_pgen_delay1", "HB2xp67_ASAP7_75t_R", 19.818, 19.17, 1.18, 1.08,
     {"A": f"{PGEN}.delay0", "Y": f"{PGEN}.delay1"}),
    (f"{PGEN}.u_pgen_delay2", "HB2xp67_ASAP7_75t_R", 20.142, 19.17, 1.19, 1.10,
     {"A": f"{PGEN}.delay1", "Y": f"{PGEN}.delay2"}),
    (f"{PGEN}.u_pgen_inv", "INVx1_ASAP7_75t_R", 20.466, 19.17, 1.21, 1.11,
     {"A": f"{PGEN}.delay2", "Y": f"{PGEN}.delayed_n"}),
    (f"{PGEN}.u_pgen_and", "AND2x2_ASAP7_75t_R", 20.682, 19.17, 1.23, 1.13,
     {"A": f"{PGEN}.gated", "B": f"{PGEN}.delayed_n", "Y": f"{PGEN}.pulse"}),
    (f"{PAIR}.u_pairgate.u_icg", "ICGx1_ASAP7_75t_R", 17.55, 21.33, 1.30, 1.19,
     {"ENA": f"{PAIR}.gate_enable", "SE": "_00102_", "CLK": f"{PGEN}.pulse", "GCLK": f"{PAIR}.pair_clk"}),
    (f"{WORD}.u_cfggate.u_icg", "ICGx1_ASAP7_75t_R", 12.42, 24.84, 0.96, 0.91,
     {"ENA": f"{WORD}.u_cfggate.enable", "SE": "_00102_", "CLK": "clknet_0_cfgclk", "GCLK": f"{WORD}.clk"}),
    (f"{PAIR}.u_reg_a.u_latch", "DHLx1_ASAP7_75t_R", 16.2, 21.6, 1.62, 1.48,
     {"CLK": f"{PAIR}.pair_clk", "D": "chan_s_in", "Q": "chan_n_out"}),
    (f"{WORD}.g_bit[0].u_cfglat.u_latch", "DHLx1_ASAP7_75t_R", 13.068, 25.11, 1.44, 1.35,
     {"CLK": f"{WORD}.clk", "D": "frame_data", "Q": f"{PGEN}.gate_enable"}),
    ("_00102_", "TIELOx1_ASAP7_75t_R", 14.04, 25.11, 1.38, 1.30,
     {"L": "_00102_"}),
    ("_19103_", "NAND2xp5_ASAP7_75t_R", 21.6, 20.79, 2.31, 2.18,
     {"A": "frame_we", "B": f"{PGEN}.gate_enable", "Y": f"{PAIR}.gate_enable"}),
    ("PHY_EDGE_ROW_72_Left_72", "TAPCELL_ASAP7_75t_R", 1.08, 19.44, 0.88, 0.81, {}),
    ("FILLER_71_80", "FILLER_ASAP7_75t_R", 21.924, 19.17, 1.25, 1.14, {}),
]
TILE_PORTS = [("cfgclk", "input"), ("fclk", "input"), ("frame_we", "input"), ("frame_data", "input"),
              ("chan_s_in", "input"), ("chan_n_out", "output")]

TOP_CELLS = [
    ("fclk_trunk_4", "BUFx12_ASAP7_75t_R", 10.8, 94.5, 1.62, 1.55, {"A": "fclk", "Y": "fclk_trunk_4_out"}),
    ("u_root_gate.u_icg", "ICGx1_ASAP7_75t_R", 189.0, 94.5, 1.78, 1.69,
     {"ENA": "run", "SE": "scan_mode", "CLK": "fclk_trunk_4_out", "GCLK": "fabric_clk"}),
    ("fclk_centre", "BUFx12_ASAP7_75t_R", 189.54, 94.5, 1.80, 1.71, {"A": "fabric_clk", "Y": "fclk_centre_out"}),
    ("fclk_rail_0", "BUFx12_ASAP7_75t_R", 189.0, 48.6, 1.94, 1.86, {"A": "fclk_centre_out", "Y": "fclk_rail_0_out"}),
    ("fclk_rail_1", "BUFx12_ASAP7_75t_R", 189.0, 135.0, 1.97, 1.90, {"A": "fclk_centre_out", "Y": "fclk_rail_1_out"}),
    ("cfgclk_trunk_4", "BUFx12_ASAP7_75t_R", 10.8, 95.04, 1.60, 1.52, {"A": "cfgclk", "Y": "cfgclk_trunk_4_out"}),
    ("cfgclk_centre", "BUFx12_ASAP7_75t_R", 190.08, 95.04, 1.81, 1.72, {"A": "cfgclk_trunk_4_out", "Y": "cfgclk_centre_out"}),
    ("cfgclk_rail_0", "BUFx12_ASAP7_75t_R", 189.54, 48.87, 1.95, 1.87, {"A": "cfgclk_centre_out", "Y": "cfgclk_rail_0_out"}),
    ("cfgclk_rail_1", "BUFx12_ASAP7_75t_R", 189.54, 135.27, 1.98, 1.91, {"A": "cfgclk_centre_out", "Y": "cfgclk_rail_1_out"}),
    ("fclk_register_1", "BUFx12_ASAP7_75t_R", 180.63, 8.1, 2.02, 1.98,
     {"A": "fclk_trunk_4_out", "Y": "fclk_register_1_out"}),
    ("clkbuf_leaf_0_fclk_register_1_out", "BUFx8_ASAP7_75t_R", 96.12, 6.48, 2.24, 2.20,
     {"A": "fclk_register_1_out", "Y": "clknet_leaf_0_fclk_register_1_out"}),
    ("u_fabric_io.fabric_in_reg[0]", "DFFHQNx1_ASAP7_75t_R", 96.66, 6.48, 2.41, 2.37,
     {"CLK": "clknet_leaf_0_fclk_register_1_out", "D": "fio_in", "QN": "fabric_in_n"}),
    ("u_loader.frame_we_reg", "DFFHQNx1_ASAP7_75t_R", 12.96, 90.18, 1.58, 1.50,
     {"CLK": "cfgclk_trunk_4_out", "D": "cfg_valid", "QN": "frame_we_n"}),
    ("output259", "BUFx2_ASAP7_75t_R", 110.16, 1.35, 2.68, 2.52, {"A": "fabric_in_n", "Y": "fio_out"}),
]
for (row, half) in [(0, 0), (0, 1), (1, 0), (1, 1)]:
    x = 107.04 + 176.256 * half
    y = 48.6 + 86.4 * row
    TOP_CELLS.append((f"fclk_branch_{row}_{half}", "BUFx12_ASAP7_75t_R", x, y, 2.06 + 0.04 * half, 1.98 + 0.05 * half,
                      {"A": f"fclk_rail_{row}_out", "Y": f"fclk_branch_{row}_{half}_out"}))
    TOP_CELLS.append((f"cfgclk_branch_{row}_{half}", "BUFx12_ASAP7_75t_R", x + 0.54, y, 2.05 + 0.04 * half,
                      1.97 + 0.05 * half, {"A": f"cfgclk_rail_{row}_out", "Y": f"cfgclk_branch_{row}_{half}_out"}))
TOP_PORTS = [("fclk", "input"), ("cfgclk", "input"), ("scan_mode", "input"), ("run", "input"), ("cfg_valid", "input"),
             ("fio_in", "input"), ("fio_out", "output")]

# drop of the top at each tile's supply node, VDD and VSS
TILE_NODE_DROPS = {
    (0, 0): (1.86, 2.03), (0, 1): (1.83, 1.94), (0, 2): (1.95, 2.08), (0, 3): (2.00, 2.16),
    (1, 0): (1.73, 2.04), (1, 1): (1.74, 1.95), (1, 2): (1.81, 2.08), (1, 3): (1.85, 2.17),
}


def tile_name(row, column):
    return f"g_row[{row}].g_col[{column}].u_tile"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def escaped_verilog(name):
    return f"\\{name} " if any(character in name for character in "[].") else name


def write_instances(folder, cells):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, *_ in cells:
        if cell == "efpga_tile" or cell.startswith(("TAPCELL", "FILLER")):
            lines.append(f"{name}\t{cell}\t0.0\t0.0\t0.0\t0.0")
        else:
            internal, switching, leakage = 6.1e-7, 3.4e-7, 2.2e-9
            lines.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage:.6g}")
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "power/instances.tsv").write_text("\n".join(lines) + "\n")


# one M1 point per cell and rail, VDD on the row's lower rail and VSS on its upper one
def write_maps(folder, points):
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    for rail in ("VDD", "VSS"):
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for name, x, y_vdd, y_vss, drop_vdd, drop_vss in points:
            y, drop = (y_vdd, drop_vdd) if rail == "VDD" else (y_vss, drop_vss)
            voltage = SUPPLY - drop / 1000 if rail == "VDD" else drop / 1000
            lines.append(f"{escaped(name)},{rail},M1,{x:.4f},{y:.4f},{voltage:.6f}")
        (folder / f"ir/{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def write_netlist(folder, module, ports, cells, generator):
    lines = [f"// generated by {generator}", f"module {module} ({', '.join(name for name, _ in ports)});"]
    lines += [f" {direction} {name};" for name, direction in ports]
    port_names = {name for name, _ in ports}
    nets = sorted({net for *_, pins in cells for net in pins.values()} - port_names)
    lines += [f" wire {escaped_verilog(net)};" for net in nets]
    lines.append("")
    for name, cell, *_, pins in cells:
        connections = ",\n    ".join(f".{pin}({escaped_verilog(net)})" for pin, net in pins.items())
        lines.append(f" {cell} {escaped_verilog(name)} ({connections});")
    lines.append("endmodule")
    (folder / "layout").mkdir(parents=True, exist_ok=True)
    (folder / "layout/final.v").write_text("\n".join(lines) + "\n")


def dbu(value):
    return round(value * UNITS)


def write_def(folder, design, size, components, pins, generator):
    lines = [f"# generated by {generator}", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;",
             f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
             f"DIEAREA ( 0 0 ) ( {dbu(size[0])} {dbu(size[1])} ) ;", f"COMPONENTS {len(components)} ;"]
    for name, cell, x, y, status in components:
        lines.append(f"    - {escaped(name)} {cell} + {status} ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += pins
    lines += ["END PINS", "END DESIGN"]
    (folder / "layout/final.def").write_text("\n".join(lines) + "\n")


# a supply pin of the tile, its straps relative to the pin's origin at the die centre
def supply_pin(rail, use, straps):
    centre = dbu(TILE_SIZE / 2)
    lines = [f"    - {rail} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
    for strap in straps:
        low = dbu(strap - STRAP_WIDTH / 2) - centre
        high = dbu(strap + STRAP_WIDTH / 2) - centre
        lines.append(f"        + LAYER M6 ( {dbu(STRAP_SPAN[0]) - centre} {low} ) ( {dbu(STRAP_SPAN[1]) - centre} {high} )")
    lines.append(f"        + FIXED ( {centre} {centre} ) N ;")
    return "\n".join(lines)


def signal_pin(name, direction, x):
    return (f"    - {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER M5 ( -12 -200 ) ( 12 200 )\n        + FIXED ( {dbu(x)} 200 ) N ;")


def main():
    if len(sys.argv) != 2:
        print("usage: case.py FOLDER")
        return 1
    root = Path(sys.argv[1])
    generator = "tests/cases/ir_sum/case.py (make ir-sum-case)"

    # tile
    tile = root / "tile"
    write_instances(tile, TILE_CELLS)
    write_maps(tile, [(name, x, y, y + ROW, vdd, vss) for name, _, x, y, vdd, vss, _ in TILE_CELLS])
    write_netlist(tile, "efpga_tile", TILE_PORTS, TILE_CELLS, generator)
    pins = [supply_pin("VDD", "POWER", VDD_STRAPS), supply_pin("VSS", "GROUND", VSS_STRAPS)]
    pins += [signal_pin(name, direction, 37.8 + 0.432 * index) for index, (name, direction) in enumerate(TILE_PORTS)]
    components = [(name, cell, x, y, "PLACED") for name, cell, x, y, *_ in TILE_CELLS]
    write_def(tile, "efpga_tile", (TILE_SIZE, TILE_SIZE), components, pins, generator)

    # top, with each tile's current on one node a rail at the middle of a strap
    top = root / "top"
    tiles = []
    points = []
    for (row, column), (x0, y0) in sorted(TILE_ORIGINS.items()):
        name = tile_name(row, column)
        half = column // 2
        pins = {"fclk": f"fclk_branch_{row}_{half}_out", "cfgclk": f"cfgclk_branch_{row}_{half}_out"}
        tiles.append((name, "efpga_tile", x0, y0, 0.0, 0.0, pins))
        vdd, vss = TILE_NODE_DROPS[row, column]
        points.append((name, x0 + TILE_SIZE / 2, y0 + VDD_STRAPS[2], y0 + VSS_STRAPS[2], vdd, vss))
    cells = TOP_CELLS + tiles
    write_instances(top, cells)
    points += [(name, x, y, y + ROW, vdd, vss) for name, _, x, y, vdd, vss, _ in TOP_CELLS]
    write_maps(top, points)
    write_netlist(top, "efpga_top", TOP_PORTS, cells, generator)
    components = [(name, cell, x, y, "PLACED") for name, cell, x, y, *_ in TOP_CELLS]
    components += [(name, cell, x, y, "FIXED") for name, cell, x, y, *_ in tiles]
    # written last, because make takes this file for the whole case
    write_def(top, "efpga_top", TOP_SIZE, components, [], generator)

    print(f"case: {len(TILE_CELLS)} tile cells, {len(cells)} top instances with {len(tiles)} tiles, in {root}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
