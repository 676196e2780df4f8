import re
import sys
import time

import pya

START = time.time()
UM = 1000
THREADS = 4

# KIT LAYERS
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)
BOND_METAL = (134, 0)
BOND_PIN = (134, 2)
BOND_TEXT = (134, 25)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FRONT_END = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (28, 0), (31, 0), (44, 0), (46, 21)]

# Macros, pads, pad fillers, corners and bond pads carry their own metal, so fill stays out of them on every
# layer. The kit's core fill cells are named sg13g2_fill_*, its pad fillers sg13g2_Filler*.
BLOCK_CELL = re.compile(r"RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_")
BOND_CELL = re.compile(r"bondpad_")

# FILL PATTERNS
# Metal1 to Metal5 are filled with the free area itself: what keeps METAL_SPACE from the drawn metal is cut
# by a grid of lines, and pieces narrower than METAL_WIDTH are dropped. Squares on a fixed step fit few of the
# gaps between routed wires, which left the routed core under the kit's 25% window minimum on Metal2 to
# Metal5. The grid (pitch, line width) is set per layer to keep the global density near 50%.
# Front-end fill is a GatPoly square over a smaller Activ square, which the kit allows for fill (GatPoly
# extends 0.2 um past the Activ), so that both layers gain area in the few places outside the cells.
METAL_SPACE = 0.45
METAL_WIDTH = 1.0
METAL_GRID = {
    "Metal1": (5.0, 0.5),
    "Metal2": (5.0, 0.5),
    "Metal3": (5.0, 1.0),
    "Metal4": (5.0, 1.5),
    "Metal5": (5.0, 1.5),
}
TOP_FILL = (5.0, 10.0, 8.05, 13.05, 3.05)
FRONT_FILL = [(4.9, 0.2, 5.8), (2.0, 0.2, 2.9)]
CELL_MARGIN = 1.5
BLOCK_MARGIN = 1.0
SEAL_MARGIN = 5.0
SEAL_TO_PAD = 4.9
failures = 0


def note(message):
    print(f"note {message}  [{time.time() - START:.0f} s]", flush=True)


def passed(message):
    print(f"ok   {message}", flush=True)


def fail(message):
    global failures
    failures += 1
    print(f"FAIL {message}", flush=True)


def option(name):
    if name in globals():
        return globals()[name]
    for argument in sys.argv[1:]:
        if argument.startswith(name + "="):
            return argument.split("=", 1)[1]
    return None


# DEF DIE AND PINS
def read_def(path):
    text = open(path).read()
    scale = UM / int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    corners = re.search(r"^DIEAREA (.*?);", text, re.M)[1]
    numbers = [round(int(value) * scale) for value in re.findall(r"-?\d+", corners)]
    die = pya.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    orients = {"N": "r0", "W": "r90", "S": "r180", "E": "r270", "FN": "m90", "FW": "m45", "FS": "m0", "FE": "m135"}
    ports = []
    for block in re.split(r"\n\s*- ", text.partition("\nPINS ")[2].partition("\nEND PINS")[0])[1:]:
        name = block.split()[0].replace("\\", "")
        for x1, y1, x2, y2, x, y, orient in re.findall(
                r"\+ LAYER \S+(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                r".*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block, re.S):
            place = pya.Trans.from_s(orients[orient])
            place.disp = pya.Vector(round(int(x) * scale), round(int(y) * scale))
            ports.append((name, pya.Box(*(round(int(value) * scale) for value in (x1, y1, x2, y2))).transformed(place)))
    return die, ports


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes(layout, top, pairs):
    region = pya.Region()
    for pair in pairs:
        if layout.find_layer(*pair) is not None:
            region.insert(top.begin_shapes_rec(layout.find_layer(*pair)))
    return region


def holds(layout, cell, pairs):
    return any(layout.find_layer(*pair) is not None and not cell.begin_shapes_rec(layout.find_layer(*pair)).at_end()
               for pair in pairs)


def outlines(layout, top, wanted):
    verdict = {}
    region = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index not in verdict:
            verdict[instance.cell_index] = wanted(instance.cell)
        if verdict[instance.cell_index]:
            region.insert(instance.bbox())
    return region.merged()


def blocks(layout, top):
    return outlines(layout, top, lambda cell: bool(BLOCK_CELL.match(cell.name)))


def cells(layout, top):
    """Outlines of every cell that draws a device layer, the seal ring aside."""
    return outlines(layout, top, lambda cell: holds(layout, cell, FRONT_END) and not holds(layout, cell, [EDGESEAL]))


# FILL
def metal_fill(layout, top, name, area, origin):
    """Free area of one metal, in pieces for fill, computed in tiles."""
    number = METALS[name]
    pitch_um, cut = METAL_GRID[name]
    processor = pya.TilingProcessor()
    processor.input("drawn", top.begin_shapes_rec(layout.layer(number, 0)))
    processor.input("pins", top.begin_shapes_rec(layout.layer(number, 2)))
    pitch = round(pitch_um * UM)
    box = area.bbox()
    grid = pya.Region()
    for offset in range(0, max(box.right - origin.x, box.top - origin.y) + pitch, pitch):
        grid.insert(pya.Box(origin.x + offset, box.bottom, origin.x + offset + round(cut * UM), box.top))
        grid.insert(pya.Box(box.left, origin.y + offset, box.right, origin.y + offset + round(cut * UM)))
    processor.input("area", area)
    processor.input("grid", grid)
    result = pya.Region()
    processor.output("result", result)
    # Tiles are whole grid cells, so no fill piece is split at a tile edge.
    processor.tile_size(20 * pitch_um, 20 * pitch_um)
    processor.tile_origin(origin.x * layout.dbu, origin.y * layout.dbu)
    processor.tile_border(METAL_SPACE + 0.1, METAL_SPACE + 0.1)
    processor.threads = THREADS
    processor.dbu = layout.dbu
    half = round(METAL_WIDTH * UM / 2)
    processor.queue(f"_output(result, ((area & _tile) - grid - (drawn + pins).sized({round(METAL_SPACE * UM)}))"
                    f".sized(-{half}).sized({half}))")
    processor.execute(f"fill area of {name}")

    # Opening leaves pieces that touch at a corner or face each other across a removed neck; those go.
    result.merge()
    narrow = result.width_check(round(METAL_WIDTH * UM)).polygons()
    close = result.space_check(round(METAL_SPACE * UM)).polygons()
    return result.not_interacting(narrow + close)


def top_free(layout, top, number, space, area):
    processor = pya.TilingProcessor()
    processor.input("drawn", top.begin_shapes_rec(layout.layer(number, 0)))
    processor.input("pins", top.begin_shapes_rec(layout.layer(number, 2)))
    processor.var("area", area)
    result = pya.Region()
    processor.output("result", result)
    processor.tile_size(100, 100)
    processor.tile_border(space + 0.1, space + 0.1)
    processor.threads = THREADS
    processor.dbu = layout.dbu
    processor.queue(f"_output(result, (area & _tile) - (drawn + pins).sized({round(space * UM)}))")
    processor.execute(f"fill area of layer {number}")
    return result.merged()


def fill(layout, top, region, name, boxes, step, space):
    cell = layout.create_cell(name)
    for pair, box in boxes:
        cell.shapes(layout.layer(*pair)).insert(box)
    left = pya.Region()
    top.fill_region(region, cell.cell_index(), cell.bbox(), pya.Vector(step[0], 0), pya.Vector(0, step[1]), None,
                    left, pya.Vector(space, space), None)
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    return left, placed


def square(side, inset=0.0):
    return pya.Box(round(inset * UM), round(inset * UM), round((side - inset) * UM), round((side - inset) * UM))


def finish(source, def_path, target):
    layout, top = load(source)
    die, ports = read_def(def_path)
    note(f"read {source}: top cell {top.name}, die {die.to_dtype(layout.dbu)}")
    hard = blocks(layout, top)
    outline = cells(layout, top)
    note(f"{hard.count()} macro and pad areas, {outline.count()} cell areas")

    # SEAL RING
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        raise SystemExit("FAIL the kit's SG13_dev library is not loaded (run klayout -n sg13g2 with KLAYOUT_PATH set)")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = {parameter.name: parameter.default for parameter in declaration.get_parameters()}
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"]))
    width = die.width() / UM - 2 * edge
    height = die.height() / UM - 2 * edge
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
    ring = layout.convert_cell_to_static(variant)
    layout.rename_cell(ring, f"{top.name}_sealring")
    top.insert(pya.CellInstArray(ring, pya.Trans(die.p1 - pya.Point(0, 0))))
    layout.cleanup()
    note(f"seal ring {width:.1f} x {height:.1f} um inside its {edge:.0f} um edge box")

    # Fill stays inside the ring's inner edge, as the kit's own fill does.
    inside = shapes(layout, top, [EDGESEAL]).merged().holes().sized(-round(SEAL_MARGIN * UM))

    # ACTIV AND GATPOLY FILL
    region = inside - outline.sized(round(CELL_MARGIN * UM))
    for number, (poly, extension, step) in enumerate(FRONT_FILL):
        boxes = [(GATPOLY_FILL, square(poly)), (ACTIV_FILL, square(poly, extension))]
        region, placed = fill(layout, top, region, f"{top.name}_fill_front_{number}", boxes,
                              (round(step * UM), round(step * UM)), round((step - poly) * UM))
        note(f"Activ and GatPoly fill, {poly} um squares: {placed}, GatPoly {placed * poly ** 2 / 1e6:.4f} mm2, "
             f"Activ {placed * (poly - 2 * extension) ** 2 / 1e6:.4f} mm2")

    # METAL FILL
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        pieces = metal_fill(layout, top, name, inside - hard.sized(round(BLOCK_MARGIN * UM)), die.p1)
        cell = layout.create_cell(f"{top.name}_fill_{name}")
        cell.shapes(layout.layer(METALS[name], 22)).insert(pieces)
        top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))
        note(f"{name} fill {pieces.area() / UM ** 2 / 1e6:.4f} mm2 in {pieces.count()} pieces")

    width, height, step_x, step_y, space = TOP_FILL
    for name in ("TopMetal1", "TopMetal2"):
        number = METALS[name]
        region = top_free(layout, top, number, space, inside - hard.sized(round(space * UM)))
        _, placed = fill(layout, top, region, f"{top.name}_fill_{name}",
                         [((number, 22), pya.Box(0, 0, round(width * UM), round(height * UM)))],
                         (round(step_x * UM), round(step_y * UM)), round((step_x - width) * UM))
        note(f"{name} fill {placed * width * height / 1e6:.4f} mm2")

    # PAD LABELS
    texts = layout.layer(*BOND_TEXT)
    pins = layout.layer(*BOND_PIN)
    found = [(shape.text_string, shape.text_pos) for shape in top.shapes(texts).each() if shape.is_text()]
    added = 0
    for name, box in ports:
        if any(text == name and box.contains(position) for text, position in found):
            continue
        top.shapes(texts).insert(pya.Text(name, pya.Trans(box.center() - pya.Point(0, 0))))
        if pya.Region(top.shapes(pins)).interacting(pya.Region(box)).is_empty():
            top.shapes(pins).insert(box)
        added += 1
    note(f"{len(ports)} pad ports in the DEF, {len(found)} labels in the flow's GDS, {added} added")

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    note(f"wrote {target}")


# CHECKS
def check(path, def_path):
    layout, top = load(path)
    die, ports = read_def(def_path)
    dbu = layout.dbu
    note(f"checking {path} against {def_path}")
    hard = blocks(layout, top)

    # SEAL RING
    boundary = shapes(layout, top, [EDGESEAL_BOUNDARY])
    seal = shapes(layout, top, [EDGESEAL])
    near = seal.sized(round(SEAL_TO_PAD * UM)) & hard
    if seal.is_empty():
        fail("no seal ring (EdgeSeal) in the GDS")
    if boundary.count() != 1 or boundary.bbox() != die:
        fail(f"the seal ring's boundary {boundary.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")
    if not near.is_empty():
        fail(f"the seal ring comes within {SEAL_TO_PAD} um of a pad, within {near.bbox().to_dtype(dbu)}")
    if not seal.is_empty() and near.is_empty() and boundary.bbox() == die:
        gap = min((pair.distance() for pair in seal.separation_check(hard, round(100 * UM)).each()), default=None)
        passed(f"seal ring on the die's edge, {gap * dbu if gap else 'over 100'} um from the nearest pad")

    # PAD LABELS
    bond_metal = pya.Region()
    bond_layer = layout.find_layer(*BOND_METAL)
    for instance in top.each_inst():
        if BOND_CELL.match(instance.cell.name):
            bond_metal.insert(pya.Region(instance.cell.begin_shapes_rec(bond_layer)).transformed(instance.cplx_trans))
    texts = layout.find_layer(*BOND_TEXT)
    labels = [] if texts is None else \
        [(shape.text_string, shape.text_pos) for shape in top.shapes(texts).each() if shape.is_text()]
    used = set()
    for name, box in ports:
        here = [index for index, (text, position) in enumerate(labels)
                if text == name and box.contains(position) and index not in used]
        if not here:
            fail(f"the pad port {name} at {box.center().to_dtype(dbu)} has no label")
            continue
        used.add(here[0])
        position = labels[here[0]][1]
        if bond_metal.interacting(pya.Region(pya.Box(position, position).enlarged(1, 1))).is_empty():
            fail(f"the label {name} at {position.to_dtype(dbu)} is not on a bond pad's TopMetal2")
    for index, (text, position) in enumerate(labels):
        if index not in used:
            fail(f"the label {text} at {position.to_dtype(dbu)} is on no pad port of that name")
    if len(used) == len(ports) == len(labels):
        passed(f"{len(ports)} pad ports, each labelled once on TopMetal2 text within its pin")

    # FILL KEEP-OUTS
    front = shapes(layout, top, [ACTIV_FILL, GATPOLY_FILL])
    metal = shapes(layout, top, [(number, 22) for number in METALS.values()])
    over_cells = front & cells(layout, top)
    over_blocks = metal & hard
    if front.is_empty() or metal.is_empty():
        fail("the GDS has no front-end or no metal fill")
    if not over_cells.is_empty():
        fail(f"Activ or GatPoly fill lies over cells, within {over_cells.bbox().to_dtype(dbu)}")
    if not over_blocks.is_empty():
        fail(f"metal fill lies in a macro or pad, within {over_blocks.bbox().to_dtype(dbu)}")
    if not (front.is_empty() or metal.is_empty()) and over_cells.is_empty() and over_blocks.is_empty():
        passed("front-end fill outside every cell, metal fill outside macros and pads")

    print(f"GDS CHECK {'FAIL' if failures else 'PASS'}", flush=True)
    return failures == 0


if option("check_gds"):
    sys.exit(0 if check(option("check_gds"), option("in_def")) else 1)
finish(option("in_gds"), option("in_def"), option("out_gds"))
