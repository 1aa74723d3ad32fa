import os
import subprocess
import sys
import tempfile

# Boxes go from OpenROAD to KLayout as lines of "kind x0 y0 x1 y1" in database units.
STYLE = {                       # kind: layer, fill, frame
    "die": (1, 0xFFFFFF, 0x000000),
    "cell": (2, 0x9AA7B8, 0x9AA7B8),
    "sram": (3, 0xD98C3A, 0x7A4A14),
    "partition": (4, 0x5B8FD6, 0x1F4E8C),
    "pin": (5, 0xC0392B, 0xC0392B),
}

# Routing layers of a GDS, as (layer, datatype): fill and frame
METALS = {
    (20, 0): (0x2E86C1, 0x2E86C1),   # M2
    (30, 0): (0xC0392B, 0xC0392B),   # M3
    (40, 0): (0x27AE60, 0x27AE60),   # M4
    (50, 0): (0x8E44AD, 0x8E44AD),   # M5
    (60, 0): (0xD4AC0D, 0xD4AC0D),   # M6
    (70, 0): (0x17202A, 0x17202A),   # M7
}

# KLAYOUT SIDE, ROUTED LAYOUT
# Run by klayout -b -r, with gds, png, width and height set by -rd.
if ("pya" in sys.modules or os.path.basename(sys.argv[0]).startswith("klayout")) and "gds" in globals():
    import pya

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, False)
    view.clear_layers()
    for (number, datatype), (fill, frame) in METALS.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/{datatype}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, int(width), int(height))
    sys.exit(0)

# KLAYOUT SIDE
# Run by klayout -b -r, with boxes, png, width and height set by -rd.
if "pya" in sys.modules or os.path.basename(sys.argv[0]).startswith("klayout"):
    import pya

    layout = pya.Layout()
    layout.dbu = float(dbu)
    top = layout.create_cell("picture")
    with open(boxes) as handle:
        for line in handle:
            kind, *corners = line.split()
            layer = layout.layer(STYLE[kind][0], 0)
            top.shapes(layer).insert(pya.Box(*(int(v) for v in corners)))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame) in STYLE.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, int(width), int(height))
    sys.exit(0)

# OPENROAD SIDE
if len(sys.argv) > 1 and sys.argv[1] == "--boxes":
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[2])
    block = design.getBlock()
    with open(sys.argv[3], "w") as out:
        out.write(f"die {block.getDieArea().xMin()} {block.getDieArea().yMin()} "
                  f"{block.getDieArea().xMax()} {block.getDieArea().yMax()}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if not inst.isPlaced():
                continue
            if master.isBlock():
                kind = "sram" if master.getName().startswith("fake") else "partition"
            elif master.isCore():
                kind = "cell"
            else:
                continue
            box = inst.getBBox()
            out.write(f"{kind} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in bterm.getBPins():
                box = pin.getBBox()
                out.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
    print(f"dbu {block.getDbUnitsPerMicron()}")
    sys.exit(0)

# COMMAND LINE
# A GDS is drawn with its routing layers, a database with its cells, macros and pins.
odb_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

if odb_file.endswith(".gds"):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(odb_file)
    box = layout.top_cell().bbox()
    height = int(round(width * box.height() / box.width()))
    subprocess.run(["klayout", "-b", "-r", __file__, "-rd", f"gds={os.path.abspath(odb_file)}",
                    "-rd", f"png={os.path.abspath(png_file)}", "-rd", f"width={width}", "-rd", f"height={height}"],
                   check=True)
    print(f"picture: {png_file} {width} x {height}")
    sys.exit(0)

with tempfile.TemporaryDirectory() as scratch:
    boxes = os.path.join(scratch, "boxes.txt")
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, "--boxes", odb_file, boxes],
                            check=True, capture_output=True, text=True)
    dbu = int(next(line.split()[1] for line in result.stdout.splitlines() if line.startswith("dbu ")))
    with open(boxes) as handle:
        die = [int(v) for v in handle.readline().split()[1:]]
    height = int(round(width * (die[3] - die[1]) / (die[2] - die[0])))
    subprocess.run(["klayout", "-b", "-r", __file__, "-rd", f"boxes={boxes}", "-rd", f"dbu={1.0 / dbu}",
                    "-rd", f"png={os.path.abspath(png_file)}", "-rd", f"width={width}", "-rd", f"height={height}"],
                   check=True)
print(f"picture: {png_file} {width} x {height}")
