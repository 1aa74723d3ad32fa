import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# TARGETS
LEVEL = os.environ["LEVEL"]
PLATFORM_DIR = os.environ["PLATFORM_DIR"]
UTILIZATION = {"txe_port": 0.58, "carbon_txe": 0.52}[LEVEL]
OUTLINE_ASPECT = 1.25              # top, width over height
PARTITION_ASPECT = float(os.environ["PARTITION_ASPECT"])  # width over height
PARTITION_CHANNEL_UM = 8.0
KEEPOUT_UM = 2.16                  # eight rows, forty sites
MIN_TAPPED_ROW_UM = 14.0
MAC_BUFFER_ROWS_UM = 2.16          # rows east of each partition for the MAC ports' buffers
HOLD_BUFFERS_PER_PIN = 5

source_odb, target_odb = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source_odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return origin + steps * grid


def plain(name):
    return name.replace("\\", "")


def tcl(command):
    design.evalTclString(command)


# CELLS AND BLOCKS
def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


sram_pattern = re.compile(r"^fake(ram|regfile)")
cells = [i for i in block.getInsts() if i.getMaster().isCore()]
srams = [i for i in block.getInsts() if sram_pattern.match(i.getMaster().getName())]
partitions = sorted(
    (i for i in block.getInsts() if i.getMaster().isBlock() and not sram_pattern.match(i.getMaster().getName())),
    key=lambda inst: int(re.search(r"(\d+)$", inst.getName()).group(1)),
)
cell_area = sum(master_area(i.getMaster()) for i in cells)
sram_area = sum(master_area(i.getMaster()) for i in srams)
partition_area = sum(master_area(i.getMaster()) for i in partitions)

site = next(i.getMaster().getSite() for i in cells if i.getMaster().getSite())
site_width = um(site.getWidth())
row_height = um(site.getHeight())
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
m4_pitch = um(layers["M4"].getPitch())
# Macro origins sit on rows and on M4 tracks, so partition and SRAM pins land on the top's tracks.
y_grid = um(math.lcm(to_dbu(row_height), to_dbu(m4_pitch)))
margin_x = 20 * site_width

print(f"floorplan: {len(cells)} cells {cell_area:.0f} um2, {len(srams)} SRAMs {sram_area:.0f} um2, "
      f"{len(partitions)} partitions {partition_area:.0f} um2")

# OUTLINE
if not partitions:
    # die height on the stacking grid, so every partition in the column lands on the top's tracks
    margin_y = 2 * row_height
    core_area = cell_area / UTILIZATION
    die_height = round((math.sqrt(core_area / PARTITION_ASPECT) + 2 * margin_y) / y_grid) * y_grid
    core_height = die_height - 2 * margin_y
    core_width = snap(core_area / core_height, site_width, up=True)
else:
    margin_y = y_grid
    partition_master = partitions[0].getMaster()
    partition_width = um(partition_master.getWidth())
    partition_height = um(partition_master.getHeight())
    channel = max(y_grid, round(PARTITION_CHANNEL_UM / y_grid) * y_grid)
    column_height = len(partitions) * partition_height + (len(partitions) - 1) * channel

    # facing pairs need a tapped row between keep-outs and room for the pins to escape upward
    vertical_tracks_per_um = sum(
        dbu / layer.getPitch()
        for name, layer in layers.items()
        if layer.getType() == "ROUTING" and layer.getDirection() == "VERTICAL" and name in ("M3", "M5", "M7")
    )

    def pair_channel(master):
        pins = sum(1 for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND"))
        return snap(max(MIN_TAPPED_ROW_UM + 2 * KEEPOUT_UM, 2 * pins / vertical_tracks_per_um), site_width, up=True)

    largest = max(master_area(i.getMaster()) for i in srams)
    payload = [i for i in srams if master_area(i.getMaster()) == largest]
    vtab = [i for i in srams if master_area(i.getMaster()) < largest]
    payload_master = payload[0].getMaster()
    vtab_master = vtab[0].getMaster()
    payload_channel = pair_channel(payload_master)
    vtab_channel = pair_channel(vtab_master)
    east_channel = snap(MIN_TAPPED_ROW_UM + 2 * KEEPOUT_UM, site_width, up=True)
    payload_row_width = len(payload) // 2 * um(payload_master.getWidth()) + len(payload) // 4 * payload_channel
    mac_strip = snap(KEEPOUT_UM + MAC_BUFFER_ROWS_UM, site_width, up=True)
    needed_width = payload_row_width + east_channel + partition_width + mac_strip

    own_area = (cell_area + sram_area) / UTILIZATION
    core_area = own_area + partition_area
    # the outline's aspect gives way first to the macro rows, then to the partition column
    core_height = math.sqrt(core_area / OUTLINE_ASPECT)
    if core_area / core_height < needed_width:
        core_height = core_area / needed_width
    if core_height < column_height:
        print(f"floorplan: partition column {column_height:.1f} um is taller than the core, core grows")
        core_height = column_height
    core_height = round((core_height + 2 * margin_y) / y_grid) * y_grid - 2 * margin_y
    if core_height < column_height:
        core_height += y_grid
    core_width = snap(max(core_area / core_height, needed_width), site_width, up=True)

die_width = snap(core_width + 2 * margin_x, site_width, up=True)
die_height = core_height + 2 * margin_y
tcl(f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{{margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}}} "
    f"-site {site.getName()}")
tcl(f"source {PLATFORM_DIR}/openRoad/make_tracks.tcl")
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())

own_core = um(core.dx()) * um(core.dy()) - partition_area
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um, "
      f"aspect {die_width / die_height:.3f}")
print(f"floorplan: starting utilization {100 * (cell_area + sram_area) / own_core:.1f}% "
      f"(target {100 * UTILIZATION:.0f}%)")


# MACROS
def place(inst, x, y, orient):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} {orient} at {um(box.xMin()):.3f} {um(box.yMin()):.3f}")


def keepout(inst):
    odb.dbBox_create(inst, -to_dbu(KEEPOUT_UM), -to_dbu(KEEPOUT_UM), to_dbu(KEEPOUT_UM), to_dbu(KEEPOUT_UM))


def pin_edge_room(inst):
    # Soft blockage beyond the keep-out, on the pin edge, so that hold buffers land next to the inputs.
    master = inst.getMaster()
    inputs = sum(1 for term in master.getMTerms() if term.getIoType() == "INPUT")
    height = um(master.getHeight())
    depth = snap(HOLD_BUFFERS_PER_PIN * inputs * buffer_area / height, site_width, up=True)
    box = inst.getBBox()
    y0, y1 = box.yMin(), box.yMax()
    if inst.getOrient() == "MY":
        x0 = box.xMax() + to_dbu(KEEPOUT_UM)
    else:
        x0 = box.xMin() - to_dbu(KEEPOUT_UM + depth)
    blockage = odb.dbBlockage_create(block, x0, y0, x0 + to_dbu(depth), y1)
    blockage.setSoft()
    return depth


def facing_row(instances, x, y, channel):
    # MY puts the pins on the east edge, so each pair faces its own channel
    for index, inst in enumerate(instances):
        orient = "MY" if index % 2 == 0 else "R0"
        place(inst, x, y, orient)
        width = um(inst.getMaster().getWidth())
        x = snap(x + width + (channel if orient == "MY" else 0.0), site_width, core_x0, up=True)


def bank_index(inst):
    return [int(n) for n in re.findall(r"\[(\d+)\]", plain(inst.getName()))] or [0]


if partitions:
    buffer_area = min(
        master_area(m) for lib in block.getDb().getLibs() for m in lib.getMasters()
        if re.match(r"^BUFx2_ASAP7", m.getName())
    )

    # east column, u_port0 in the north
    # A strip of rows between the column and the core's east edge holds the buffers of the MAC
    # ports, which would otherwise be legalised west of the partitions, far from both pins.
    column_x = snap(core_x1 - mac_strip - partition_width, site_width, core_x0)
    y = snap(core_y0 + (core_y1 - core_y0 + column_height) / 2 - partition_height, y_grid, core_y0)
    for inst in partitions:
        place(inst, column_x, y, "R0")
        y = snap(y - partition_height - channel, y_grid, core_y0)

    # payload rows, low halves north and high halves south
    payload_height = um(payload_master.getHeight())
    north = sorted((i for i in payload if "low" in i.getName()), key=bank_index)
    south = sorted((i for i in payload if "low" not in i.getName()), key=bank_index)
    facing_row(north, core_x0, snap(core_y1 - payload_height, y_grid, core_y0), payload_channel)
    facing_row(south, core_x0, core_y0, payload_channel)

    # version table, one row of facing pairs on the spine's centre line
    vtab = sorted(vtab, key=bank_index)
    vtab_width = len(vtab) * um(vtab_master.getWidth()) + len(vtab) // 2 * vtab_channel
    band_x0 = core_x0
    band_x1 = column_x - KEEPOUT_UM
    vtab_x = snap(band_x0 + (band_x1 - band_x0 - vtab_width) / 2, site_width, core_x0)
    vtab_y = snap((core_y0 + core_y1 - um(vtab_master.getHeight())) / 2, y_grid, core_y0)
    facing_row(vtab, vtab_x, vtab_y, vtab_channel)

    for inst in srams + partitions:
        keepout(inst)
        inst.setPlacementStatus("FIRM")
    depths = {inst.getMaster().getName(): pin_edge_room(inst) for inst in srams}
    for name, depth in depths.items():
        print(f"floorplan: {name} pin edge room {depth:.3f} um")
    east_gap = column_x - max(um(i.getBBox().xMax()) for i in payload)
    print(f"floorplan: channels payload {payload_channel:.3f}, version table {vtab_channel:.3f}, "
          f"partitions {channel:.3f}, payload to partitions {east_gap:.3f} um")


# PINS
def track_positions(layer_name, horizontal):
    grid = block.findTrackGrid(layers[layer_name])
    return [um(v) for v in (grid.getGridY() if horizontal else grid.getGridX())]


def make_pin(bterm, layer_name, edge, position):
    layer = layers[layer_name]
    width = um(layer.getWidth())
    length = snap(max(layer.getArea() / width, 2 * width), um(layer.getPitch()), up=True)
    half = width / 2
    if edge == "west":
        box = (0.0, position - half, length, position + half)
    elif edge == "east":
        box = (die_width - length, position - half, die_width, position + half)
    elif edge == "north":
        box = (position - half, die_height - length, position + half, die_height)
    else:
        box = (position - half, 0.0, position + half, length)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *(to_dbu(v) for v in box))
    pin.setPlacementStatus("FIRM")


def spread(bterms, layer_name, edge, low, high):
    # evenly over [low, high] on whole tracks
    horizontal = edge in ("west", "east")
    tracks = [t for t in track_positions(layer_name, horizontal) if low <= t <= high]
    if len(tracks) < len(bterms):
        sys.exit(f"floorplan: {len(bterms)} {edge} pins need {len(bterms)} tracks, {len(tracks)} free on {layer_name}")
    step = len(tracks) // max(len(bterms), 1)
    start = (len(tracks) - step * (len(bterms) - 1)) // 2 if bterms else 0
    # the first pin listed is the northernmost on a side edge and the westernmost on the others
    ordered = tracks[::-1] if edge in ("west", "east") else tracks
    for index, bterm in enumerate(bterms):
        make_pin(bterm, layer_name, edge, ordered[start + index * step])
    return step * (tracks[1] - tracks[0]) if len(tracks) > 1 else 0.0


def bit_key(bterm):
    name = plain(bterm.getName())
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ordered_by_prefix(bterms, prefixes):
    groups = []
    for prefix in prefixes:
        group = sorted((b for b in bterms if b.getName().startswith(prefix)), key=bit_key)
        taken = {b.getName() for b in groups}
        groups += [b for b in group if b.getName() not in taken]
    taken = {b.getName() for b in groups}
    rest = sorted((b for b in bterms if b.getName() not in taken), key=bit_key)
    if rest:
        print(f"floorplan: pins without a group, placed last: {' '.join(b.getName() for b in rest[:8])}")
    return groups + rest


signal_bterms = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]

if not partitions:
    # core side west, MAC side east
    east_prefixes = ["mac_", "port_clk", "port_rst_n"]
    west_prefixes = ["dq_", "dcr_", "fn_", "ir_", "is_", "ck_", "vw_", "rl_", "core_clk", "core_rst_n",
                     "sr_", "sd_", "ev_", "scan_"]
    east = ordered_by_prefix([b for b in signal_bterms if b.getName().startswith(tuple(east_prefixes))],
                             east_prefixes)
    east_names = {b.getName() for b in east}
    west = ordered_by_prefix([b for b in signal_bterms if b.getName() not in east_names], west_prefixes)
    west_pitch = spread(west, "M4", "west", core_y0, core_y1)
    east_pitch = spread(east, "M4", "east", core_y0, core_y1)
    print(f"floorplan: {len(west)} west pins at {west_pitch:.3f} um, {len(east)} east pins at {east_pitch:.3f} um")
else:
    def east_partition_pin(bterm):
        # the partition pin that this port drives or loads, if it sits on the partition's east edge
        net = bterm.getNet()
        for iterm in net.getITerms() if net else []:
            if iterm.getInst().getName() in partition_names:
                box = iterm.getBBox()
                if box.xMax() >= iterm.getInst().getBBox().xMax() - to_dbu(1.0):
                    return iterm
        return None

    def reached_rows(bterm, depth=4, fanout=16):
        # SRAM rows within a few cells of the pin, so fill data enters beside its own row
        rows = set()
        frontier = [bterm.getNet()]
        seen = set()
        for _ in range(depth):
            following = []
            for net in frontier:
                if net is None or net.getName() in seen or net.getITermCount() > fanout:
                    continue
                seen.add(net.getName())
                for iterm in net.getITerms():
                    inst = iterm.getInst()
                    if inst.getName() in row_of:
                        rows.add(row_of[inst.getName()])
                    elif iterm.isInputSignal() and inst.getMaster().isCore():
                        following += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
            frontier = following
        return rows

    partition_names = {i.getName() for i in partitions}
    row_of = {i.getName(): "north" for i in north} | {i.getName(): "south" for i in south}
    east = {}
    for bterm in signal_bterms:
        iterm = east_partition_pin(bterm)
        if iterm is not None:
            east[bterm] = iterm
    north_pins = [b for b in signal_bterms if re.match(r"^(rng_|ring_)", b.getName())]
    south_pins = [b for b in signal_bterms if b.getName().startswith("scan_")]
    placed_elsewhere = {b.getName() for b in list(east) + north_pins + south_pins}
    west = [b for b in signal_bterms if b.getName() not in placed_elsewhere]

    # east pins straight in front of their partition pins
    east_tracks = track_positions("M4", True)
    used = set()
    for bterm, iterm in east.items():
        box = iterm.getBBox()
        wanted = um((box.yMin() + box.yMax()) // 2)
        track = min((t for t in east_tracks if t not in used), key=lambda t: abs(t - wanted))
        used.add(track)
        make_pin(bterm, "M4", "east", track)

    # west pins in the spine band, fill data beside the row that it writes
    band_low = core_y0 + payload_height + KEEPOUT_UM
    band_high = core_y1 - payload_height - KEEPOUT_UM
    sides = {b: reached_rows(b) for b in west}
    north_fill = [b for b in west if sides[b] == {"north"}]
    south_fill = [b for b in west if sides[b] == {"south"}]
    middle_prefixes = ["lnk_snp_", "lnk_rd_", "core_clk", "core_rst_n", "dsc_", "lnk_fill_"]
    middle = ordered_by_prefix([b for b in west if not sides[b] or sides[b] == {"north", "south"}], middle_prefixes)
    west_order = sorted(north_fill, key=bit_key) + middle + sorted(south_fill, key=bit_key)
    west_pitch = spread(west_order, "M4", "west", band_low, band_high)

    # ring pins over the first payload channel in the north, scan pins over the east channel in the south
    first_pair = north[:2]
    ring_low = um(first_pair[0].getBBox().xMax()) + KEEPOUT_UM
    ring_high = um(first_pair[1].getBBox().xMin()) - KEEPOUT_UM
    spread(ordered_by_prefix(north_pins, ["ring_clk", "ring_rst_n", "rng_in", "rng_out"]), "M5", "north",
           ring_low, ring_high)
    scan_low = um(south[-1].getBBox().xMax()) + KEEPOUT_UM
    scan_high = column_x - KEEPOUT_UM
    spread(ordered_by_prefix(south_pins, ["scan_en", "scan_in", "scan_out"]), "M5", "south", scan_low, scan_high)
    print(f"floorplan: {len(west_order)} west pins at {west_pitch:.3f} um ({len(north_fill)} north fill, "
          f"{len(south_fill)} south fill), {len(east)} east, {len(north_pins)} north, {len(south_pins)} south")

design.writeDb(target_odb)
