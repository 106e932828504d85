import re
import sys
import tomllib

import klayout.db as db

if len(sys.argv) != 6:
    sys.exit("usage: layout.py LEVEL GDS LEF LIMITS TECH")
level, gds_path, lef_path, limits_path, tech_path = sys.argv[1:]
failures = []


def fail(message):
    failures.append(message)
    print(f"{level}: {message}")


# LEF ABSTRACT
# Only what an abstract holds is read: the macro's size and origin, its pins'
# ports and the obstructions, which are skipped. Any other statement in a pin
# stops the check, so that no pin shape is passed over.
def read_lef(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", " ", stream.read())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    macro = None
    inside = False
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == "LIBRARY":
            break
        if not inside:
            if word == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path} holds more than one macro")
                macro = {"name": tokens[position + 1], "origin": (0.0, 0.0), "size": None, "pins": {}}
                inside = True
                position += 2
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                statement()
            elif word == "UNITS":
                position = tokens.index("END", position) + 2
            else:
                raise ValueError(f"{path}: unexpected {word} outside the macro")
            continue
        if word == "END" and tokens[position + 1] == macro["name"]:
            inside = False
            position += 2
        elif word == "ORIGIN":
            words = statement()
            macro["origin"] = (float(words[1]), float(words[2]))
        elif word == "SIZE":
            words = statement()
            if len(words) != 4 or words[2] != "BY":
                raise ValueError(f"{path}: unreadable SIZE {' '.join(words)}")
            macro["size"] = (float(words[1]), float(words[3]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
            statement()
        elif word == "OBS":
            position += 1
            while tokens[position] != "END":
                statement()
            position += 1
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            ports = []
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word == "PORT":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            numbers = [float(value) for value in words[1:] if value != "MASK"]
                            if words[1] == "MASK":
                                numbers = numbers[1:]
                            if layer is None or len(numbers) != 4:
                                raise ValueError(f"{path}: pin {name}: unreadable {' '.join(words)}")
                            ports.append((layer, tuple(numbers)))
                        elif words[0] == "CLASS":
                            continue
                        else:
                            raise ValueError(f"{path}: pin {name}: {words[0]} in a port is not read")
                    position += 1
                elif word in ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                              "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY") or word.startswith("ANTENNA"):
                    statement()
                else:
                    raise ValueError(f"{path}: pin {name}: unexpected {word}")
            position += 2
            if name in macro["pins"]:
                raise ValueError(f"{path}: pin {name} is defined twice")
            macro["pins"][name] = ports
        else:
            raise ValueError(f"{path}: unexpected {word} in the macro")
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no macro with a SIZE")
    return macro


try:
    macro = read_lef(lef_path)
except (OSError, ValueError, IndexError) as error:
    print(f"{level}: the LEF cannot be read: {error}")
    print(f"FAIL handoff layout {level}")
    sys.exit(1)
if macro["name"] != level:
    fail(f"the LEF's macro is {macro['name']}")

# LAYER MAP
# The GDS is written from the DEF by KLayout with the kit's technology, so
# its layer map gives the layers of pins, labels and the die area.
with open(tech_path) as stream:
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", stream.read(), re.S)
if not found:
    sys.exit(f"FAIL handoff layout {level}: no LEF/DEF layer map in {tech_path}")
layer_map = {}
for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)):
    layer_map[name] = (int(number), int(datatype))
if "DIEAREA" not in layer_map:
    sys.exit(f"FAIL handoff layout {level}: DIEAREA is not in the layer map of {tech_path}")

# TOP CELL
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"{level}: the GDS cannot be read: {error}")
    print(f"FAIL handoff layout {level}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
top = layout.cell(level)
if top is None:
    print(f"{level}: no cell {level} in the GDS")
    print(f"FAIL handoff layout {level}")
    sys.exit(1)
if len(tops) == 1 and tops[0].name != level:
    fail(f"the top cell is {tops[0].name}")
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def lef_box(rect):
    x1, y1, x2, y2 = rect
    ox, oy = macro["origin"]
    return db.Box(to_dbu(x1 + ox), to_dbu(y1 + oy), to_dbu(x2 + ox), to_dbu(y2 + oy))


def layer_index(name):
    return layout.find_layer(*layer_map[name])


def um(box):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"


# DIE BOX
width, height = macro["size"]
lef_die = lef_box((0.0, 0.0, width, height))
die = None
index = layer_index("DIEAREA")
shapes = [] if index is None else list(top.shapes(index).each())
if len(shapes) != 1 or not shapes[0].polygon.is_box():
    fail(f"{len(shapes)} shapes on DIEAREA {layer_map['DIEAREA']}, one box expected")
else:
    die = shapes[0].bbox()
    if die != lef_die:
        fail(f"die box {um(die)} differs from the LEF's SIZE {width} BY {height}")
    if not top.bbox().inside(die):
        fail(f"the layout {um(top.bbox())} reaches outside the die box {um(die)}")
print(f"{level}: die box {um(die) if die else 'none'}, LEF SIZE {width} BY {height}, layout {um(top.bbox())}")

# OUTLINE GOAL
with open(limits_path, "rb") as stream:
    limits = tomllib.load(stream)
area = width * height
outline_goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
if not outline_goals:
    fail(f"no die_area_um2 goal in {limits_path}")
for goal in outline_goals:
    if "max" in goal and area > goal["max"]:
        fail(f"die area {area:.1f} um2 over the goal's {goal['max']}")
    if "min" in goal and area < goal["min"]:
        fail(f"die area {area:.1f} um2 under the goal's {goal['min']}")
    print(f"{level}: die area {area:.1f} um2, goal {goal.get('min', '-')} to {goal.get('max', '-')}")

# PINS
# Every port shape of the LEF must be a pin box of the GDS on that layer's
# pin datatype, and every pin must have a label of its name inside one of
# its shapes. The supply pins have many shapes and one label each.
pin_boxes = {}
labels = {}
label_layers = {}
for name, (number, datatype) in layer_map.items():
    metal = name.split(".")[0]
    if name.endswith(".PIN"):
        index = layout.find_layer(number, datatype)
        if index is not None:
            pin_boxes[metal] = {shape.bbox() for shape in top.shapes(index).each()}
    if name.endswith(".LABEL") or name.endswith(".PIN"):
        label_layers[(number, datatype)] = metal
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        metal = label_layers.get((info.layer, info.datatype))
        if metal is None:
            fail(f"label {shape.text_string} on layer {info.layer}/{info.datatype}, which is no pin or label layer")
            continue
        labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))

matched_labels = set()
matched_boxes = set()
checked = 0
for name, ports in macro["pins"].items():
    if not ports:
        fail(f"LEF pin {name} has no port shape")
    inside = []
    for layer, rect in ports:
        checked += 1
        box = lef_box(rect)
        if layer + ".PIN" not in layer_map:
            fail(f"LEF pin {name} is on {layer}, which has no pin layer in the map")
            continue
        if box not in pin_boxes.get(layer, set()):
            fail(f"LEF pin {name} {layer} {um(box)}: no GDS pin box there")
        else:
            matched_boxes.add((layer, box))
        inside += [label for label in labels.get(name, []) if label[0] == layer and box.contains(label[1])]
    if ports and not inside:
        fail(f"LEF pin {name}: no GDS label {name} inside any of its {len(ports)} shapes, first {ports[0][0]} {um(lef_box(ports[0][1]))}")
    for metal, position in inside:
        matched_labels.add((name, metal, position.x, position.y))

# Every GDS label and pin box must belong to a LEF pin.
lef_names = set(macro["pins"])
for name, found_labels in labels.items():
    for metal, position in found_labels:
        if name not in lef_names:
            fail(f"GDS label {name} on {metal} at ({position.x * dbu:.3f} {position.y * dbu:.3f}) is not a LEF pin")
        elif (name, metal, position.x, position.y) not in matched_labels:
            fail(f"GDS label {name} on {metal} at ({position.x * dbu:.3f} {position.y * dbu:.3f}) is on no LEF port of {name}")
for metal, boxes in pin_boxes.items():
    for box in boxes:
        if (metal, box) not in matched_boxes:
            fail(f"GDS pin box on {metal} {um(box)} is no LEF port")

label_count = sum(len(found_labels) for found_labels in labels.values())
print(f"{level}: {len(macro['pins'])} LEF pins with {checked} port shapes, "
      f"{sum(len(boxes) for boxes in pin_boxes.values())} GDS pin boxes, {label_count} GDS labels")

# VERDICT
if failures:
    print(f"FAIL handoff layout {level}: {len(failures)} problems")
    sys.exit(1)
print(f"PASS handoff layout {level}")
