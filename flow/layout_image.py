# Routed design by unit. OpenROAD runs it on the database to write the boxes (openroad -python
# flow/layout_image.py DB BOXES), then KLayout draws them (klayout -zz -r ... -rd boxes=BOXES -rd image=PNG).
import re
import sys

try:
    import odb
except ImportError:
    odb = None

units = ["u_gate", "u_ingress", "u_land", "u_admit", "u_slot_alloc", "u_desc", "u_drain", "u_cpl", "u_csr"]
colours = {
    "u_gate": 0x4e79a7, "u_ingress": 0xf28e2b, "u_land": 0x59a14f, "u_admit": 0xe15759,
    "u_slot_alloc": 0xff9da7, "u_desc": 0x76b7b2, "u_drain": 0xedc948, "u_cpl": 0xb07aa1,
    "u_csr": 0x9c755f, "clock": 0x707070, "top": 0xc8c8c8, "spare": 0x000000,
}


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    match = re.match(r"\\?(u_[A-Za-z0-9_]+)[./]", name)
    if not match:
        return None
    unit = match.group(1)
    if unit == "u_csr_cdc":
        return "u_csr"
    return unit if unit in units else "top"


def dump(database, boxes):
    block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def line(kind, name, box):
        return "%s %s %.3f %.3f %.3f %.3f\n" % (kind, name, box.xMin() / dbu, box.yMin() / dbu,
                                               box.xMax() / dbu, box.yMax() / dbu)

    # Buffers that repair, hold and port insertion added have no unit in their name. They take the unit of
    # the cells they drive when those agree, which needs a few passes along chains of buffers.
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    unit = {inst.getName(): unit_of(inst.getName()) for inst in cells}
    for _ in range(4):
        for inst in cells:
            if unit[inst.getName()]:
                continue
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()]
            if any(net.getSigType() == "CLOCK" for net in nets):
                unit[inst.getName()] = "clock"
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if not iterm.isOutputSignal() or net is None:
                    continue
                driven = {unit.get(sink.getInst().getName()) for sink in net.getITerms() if sink.isInputSignal()}
                if len(driven) == 1 and None not in driven:
                    unit[inst.getName()] = driven.pop()

    with open(boxes, "w") as file:
        file.write(line("die", "wbm", block.getDieArea()))
        for inst in block.getInsts():
            if inst.getMaster().isBlock():
                file.write(line("macro", inst.getName(), inst.getBBox()))
        for inst in cells:
            file.write(line("cell", unit[inst.getName()] or "top", inst.getBBox()))
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            file.write(line("track", box.getTechLayer().getName(), box))


def draw():
    import pya

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wbm")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    die = None
    tracks = pya.Region()
    track_layer = None
    macros = {}
    with open(boxes) as source:
        for row in source:
            kind, name, x0, y0, x1, y1 = row.split()
            box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros[name] = box
            elif kind == "track":
                tracks.insert(box.to_itype(layout.dbu))
                track_layer = name
            else:
                top.shapes(layer(name)).insert(box)

    # The reserved tracks are a fraction of a pixel apart at this scale. They are drawn as a hatch over the
    # area they cover, and the legend gives their count.
    track_count = tracks.count()
    centres = sorted(polygon.bbox().center().x for polygon in tracks.each())
    period = (centres[-1] - centres[0]) / max(track_count - 1, 1) * layout.dbu
    hatch = tracks.sized(int(period / layout.dbu), 0).merged()
    top.shapes(layer("track")).insert(hatch)
    top.shapes(layer("die")).insert(die)

    # Macros with their wrapper instance, written along the long side
    text_size = 2.2
    for name, box in macros.items():
        top.shapes(layer("macro")).insert(box)
        wrapper = name.split(".")[1]
        origin = pya.DVector(box.center().x + text_size / 2, box.top - 2.0)
        text = pya.DText(wrapper, pya.DTrans(pya.DTrans.R90, origin))
        text.halign = pya.DText.HAlignRight
        text.valign = pya.DText.VAlignCenter
        text.size = text_size
        top.shapes(layer("label")).insert(text)

    # Legend under the die, five entries a row
    entries = [(unit, unit) for unit in units]
    entries += [("clock", "clock tree"), ("top", "ports and top"), ("spare", "spare cells"), ("macro", "macro"),
                ("track", "reserved %s tracks (%s)" % (track_layer, format(track_count, ",")))]
    column = die.width() / 5
    for index, (key, label) in enumerate(entries):
        x = die.left + (index % 5) * column
        y = die.bottom - 6.0 - (index // 5) * 5.0
        top.shapes(layer(key)).insert(pya.DBox(x, y - 1.5, x + 3.0, y + 1.5))
        text = pya.DText(label, x + 4.0, y)
        text.valign = pya.DText.VAlignCenter
        text.size = text_size
        top.shapes(layer("label")).insert(text)

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", str(text_size))
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    # Layers from bottom to top: fill, frame, stipple and frame width. Labels get a zero frame width, since
    # KLayout otherwise marks every text origin with a dot.
    vertical_lines = view.add_stipple("vertical lines", [0b00000001] * 8, 8)
    styles = {
        "track": (0xa8bcd8, 0xa8bcd8, vertical_lines, 1),
        "die": (0xffffff, 0x000000, 1, 1),
    }
    for key in units + ["clock", "top", "spare"]:
        if key in layers:
            styles[key] = (colours[key], colours[key], 0, 1)
    styles["macro"] = (0xf4f4f4, 0x606060, 0, 1)
    styles["label"] = (0x000000, 0x000000, 0, 0)
    for key, (fill, frame, pattern, frame_width) in styles.items():
        props = pya.LayerPropertiesNode()
        props.source = "%d/0" % layout.get_info(layers[key]).layer
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = pattern
        props.width = frame_width
        view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = 1

    area = die.enlarged(3.0, 3.0)
    area.bottom -= 7.0 + 5.0 * ((len(entries) + 4) // 5)
    width = 900
    height = int(width * area.height() / area.width())
    view.save_image_with_options(image, width, height, 0, 2, 0, area, False)
    print("Image: %s, %d x %d pixels" % (image, width, height))


if odb:
    dump(sys.argv[1], sys.argv[2])
else:
    draw()
