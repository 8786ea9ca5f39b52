import csv
import math
import re
import sys
from pathlib import Path

import odb

WEST_CHANNEL = 20.0
TILE_CHANNEL = 10.0
EAST_MARGIN = 5.0
ROW_HEIGHT = 0.27
EDGE_ROWS = 2
# The SRAMs' first pins lie at their lower edge on M4; with the macros flush on the tiles' edge the
# router ran those wires along the tile's obstruction and left spacing violations (top-11-route).
SRAM_CLEARANCE_ROWS = 4
# The two scale macros were stacked edge to edge, and the upper one's bottom pin left an M4 spacing
# against the lower one's obstruction in every route (top-18-route, top-19-route).
STACK_GAP_ROWS = 4
PIN_CLEARANCE = 1.0
# The channel between the weight buffer's macros 1 and 2 (and 3 and 4) takes the pins of both.
# At 12 um the western one held 30% of its area in cells, against 17.5% in the eastern one, since the
# loaders' traffic from the west end passes it, and every router violation and global-route overflow
# of the route repair's passes on top-21 lay in it (runs/top-21-eco.rst). The groups leave about
# 29 um of their zones free, so the channels take 8 um of it.
WEIGHT_CHANNEL = 20.0
ACT_CHANNEL = 8.0
PIN_MARGIN = 1.0
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
# place_macro moves a macro's origin up to the next multiple of this grid,
# so the tile pitch is rounded down to it to keep each channel within TILE_CHANNEL
MACRO_GRID = 0.048


def microns(value):
    return value / dbu


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def plain(name):
    return name.replace("\\", "")


def tile_pin_window(master):
    low, high = math.inf, -math.inf
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() != 0:
                    sys.exit(f"tile pin {mterm.getName()} is off the south edge of the view")
                low = min(low, microns(box.xMin()))
                high = max(high, microns(box.xMax()))
    return low, high


def find_one(pattern, master_name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and re.search(pattern, plain(inst.getName()))]
    if len(found) != 1:
        sys.exit(f"expected one {master_name} matching {pattern}, found {len(found)}")
    return found[0]


odb_path, out_dir = sys.argv[1], Path(sys.argv[2])
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# outline
tile_master = db.findMaster("tcu_tile")
tile_width = microns(tile_master.getWidth())
tile_height = microns(tile_master.getHeight())
window_low, window_high = tile_pin_window(tile_master)
die_height = snap_up((WEST_CHANNEL + 4 * tile_width + 3 * TILE_CHANNEL + EAST_MARGIN) / 2, ROW_HEIGHT)
die_width = 2 * die_height
spine_low = tile_height
spine_high = die_height - tile_height
tile_pitch = math.floor((tile_width + TILE_CHANNEL) / MACRO_GRID + 1e-9) * MACRO_GRID
column_x = [snap_up(WEST_CHANNEL, MACRO_GRID) + column * tile_pitch for column in range(4)]

(out_dir / "area.mk").write_text(
    f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n"
    f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")

# tiles
lines = []
tiles = [inst for inst in block.getInsts() if inst.getMaster() == tile_master]
if len(tiles) != 8:
    sys.exit(f"expected 8 tiles, found {len(tiles)}")
for inst in sorted(tiles, key=lambda inst: plain(inst.getName())):
    tile = int(re.search(r"g_tile\[(\d+)\]", plain(inst.getName())).group(1))
    column, row = divmod(tile, 2)
    y, orient = (die_height - tile_height, "R0") if row == 0 else (0.0, "MX")
    lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{column_x[column]:.3f} {y:.3f}}} "
                 f"-orientation {orient}")

# sram groups, west to east within the gap between two columns' pin windows
weight = [find_one(rf"u_wgt_buffer[./]g_macro\[{i}\]\.", "fakeram_256x128") for i in range(6)]
low = [find_one(rf"g_bank\[{b}\]\.u_bank[./]u_data_low[./]", "fakeram_256x128") for b in range(2)]
high = [find_one(rf"g_bank\[{b}\]\.u_bank[./]u_data_high[./]", "fakeram_256x128") for b in range(2)]
scale = [find_one(rf"g_bank\[{b}\]\.u_bank[./]u_scale[./]", "fakeram7_256x32") for b in range(2)]
groups = [
    [[(weight[0], "R0")], [(weight[1], "MY")], WEIGHT_CHANNEL, [(weight[2], "R0")]],
    [[(low[0], "R0")], [(high[0], "MY")], ACT_CHANNEL, [(scale[1], "MY"), (scale[0], "R0")], ACT_CHANNEL,
     [(high[1], "R0")], [(low[1], "MY")]],
    [[(weight[3], "MY")], WEIGHT_CHANNEL, [(weight[4], "R0")], [(weight[5], "MY")]],
]
sram_boxes = []
for gap, items in enumerate(groups):
    zone_low = column_x[gap] + window_high + PIN_CLEARANCE
    zone_high = column_x[gap + 1] + window_low - PIN_CLEARANCE
    widths = [item if isinstance(item, float) else max(microns(inst.getMaster().getWidth()) for inst, _ in item)
              for item in items]
    if sum(widths) > zone_high - zone_low:
        sys.exit(f"srams need {sum(widths):.2f} um between columns {gap} and {gap + 1}, "
                 f"the tile pin windows leave {zone_high - zone_low:.2f}")
    x = (zone_low + zone_high - sum(widths)) / 2
    for item, width in zip(items, widths):
        if not isinstance(item, float):
            y = spine_low + SRAM_CLEARANCE_ROWS * ROW_HEIGHT
            for inst, orient in item:
                height = microns(inst.getMaster().getHeight())
                lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                             f"-orientation {orient}")
                sram_boxes.append((x, y, x + width, y + height))
                y += height + STACK_GAP_ROWS * ROW_HEIGHT
            if y > spine_high:
                sys.exit("sram stack is taller than the spine")
        x += width

# keep-outs: every standard cell sits in the spine, so rows beside the tiles go
# The rails on a tile's edge lie in the tile's grid, which the core grid does not reach (PDN-0179),
# so the two rows against each tile row go as well.
# The SRAMs stand on the lower side, so the rows in their clearance go too: no cell sits there on
# rails that the grid does not reach under the macros, and the strip is left to the wires that
# pass under them.
row_low = spine_low + max(EDGE_ROWS, SRAM_CLEARANCE_ROWS) * ROW_HEIGHT
row_high = spine_high - EDGE_ROWS * ROW_HEIGHT
lines.append("set block [ord::get_db_block]")
lines.append("foreach row [$block getRows] {")
lines.append("  set y [[$row getBBox] yMin]")
lines.append(f"  if {{$y < {round(row_low * dbu)} || $y >= {round(row_high * dbu)}}} {{ odb::dbRow_destroy $row }}")
lines.append("}")
keep_outs = [(0.0, WEST_CHANNEL)]
keep_outs += [(column_x[c] + tile_width, column_x[c + 1]) for c in range(3)]
keep_outs += [(column_x[3] + tile_width, die_width)]
for x_low, x_high in keep_outs:
    for y_low, y_high in ((0.0, spine_low), (spine_high, die_height)):
        box = [round(v * dbu) for v in (x_low, y_low, x_high, y_high)]
        lines.append("odb::dbBlockage_create $block " + " ".join(str(v) for v in box))
(out_dir / "macros.tcl").write_text("\n".join(lines) + "\n")

# pins, top to bottom on the west edge of the spine
pin_groups = [
    ("register port", r"^reg_"),
    ("weight stream", r"^s_wgt_axis_"),
    ("core clock and reset", r"^(clk|rst_n)$"),
    ("activation stream", r"^s_act_axis_"),
    ("result stream", r"^m_res_axis_"),
    ("test", r"^(scan_|test_mode)"),
]


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


members = {label: [] for label, _ in pin_groups}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    label = next((label for label, pattern in pin_groups if re.match(pattern, bterm.getName())), None)
    if label is None:
        sys.exit(f"port {bterm.getName()} belongs to no pin group")
    members[label].append(bterm.getName())
total = sum(len(names) for names in members.values())
span = spine_high - spine_low - 2 * PIN_MARGIN
top = spine_high - PIN_MARGIN
lines = []
for label, _ in pin_groups:
    names = sorted(members[label], key=bit_order)
    length = span * len(names) / total
    lines.append(f"# {label}")
    lines.append(f"set_io_pin_constraint -region left:{top - length:.3f}-{top:.3f} "
                 f"-pin_names {{{' '.join(names)}}}")
    top -= length
(out_dir / "pins.tcl").write_text("\n".join(lines) + "\n")

# bumps, VDD and VSS each on a 50 um lattice with VSS offset by half a pitch in x and y
half = BUMP_PITCH / 2
columns = int((die_width - BUMP_PAD) // half) + 1
rows = int((die_height - BUMP_PAD) // half) + 1
x0 = (die_width - half * (columns - 1)) / 2
y0 = (die_height - half * (rows - 1)) / 2
with open(out_dir / "bumps.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "x", "y"])
    for column in range(columns):
        for row in range(rows):
            if column % 2 == row % 2:
                net = "VDD" if column % 2 == 0 else "VSS"
                writer.writerow([net, f"{x0 + half * column:.3f}", f"{y0 + half * row:.3f}"])

print(f"die {die_width:.3f} x {die_height:.3f} um, spine {spine_high - spine_low:.3f} um, "
      f"tile pin window {window_low:.3f} to {window_high:.3f} um, {len(sram_boxes)} srams, {total} pins")
