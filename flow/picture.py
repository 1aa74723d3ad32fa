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
odb_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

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
