# =============================================================================
# layout_data.py : LEF and DEF reading for the project's checks
# =============================================================================

import gzip
import re
from pathlib import Path


class InputError(Exception):
    pass


def open_text(path):
    if not Path(path).is_file():
        raise InputError(f"missing input {path}")
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# =============================================================================
# LEF: size, class and pin directions of each master
# =============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_physical(self):
        # taps, fill, decap and other cells with no function
        return self.kind in {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"} or \
            re.match(r"^(FILLER|DECAP|TAPCELL)", self.name) is not None


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif site is not None:
                    if words[0] == "SIZE" and len(words) >= 4:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif words[0] == "END":
                        site = None
                elif words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        if master.width is None:
                            raise InputError(f"{path}: no SIZE for {master.name}")
                        master = None
    return masters, sites


# =============================================================================
# DEF: outline, rows, components and net connections
# =============================================================================

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"
        self.placed = False


class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_of = {}


def statements(lines):
    # one DEF statement at a time, ending at ';'
    words = []
    for line in lines:
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []
        if words and words[0] == "END":
            yield words
            words = []


def read_def(path, with_nets=False):
    design = Design()
    section = None
    with open_text(path) as text:
        for words in statements(text):
            head = words[0]
            if head == "END" and len(words) > 1:
                section = None
                continue
            if section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = float(words[3])
                elif head == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs) / design.units, min(ys) / design.units,
                                  max(xs) / design.units, max(ys) / design.units)
                elif head == "ROW":
                    read_row(design, words)
                elif head in {"COMPONENTS", "PINS", "NETS"}:
                    section = head
                continue
            if head != "-":
                continue
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                design.pins[words[1]] = words
            elif section == "NETS" and with_nets:
                read_net(design, words)
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    if not design.components:
        raise InputError(f"{path}: no COMPONENTS")
    return design


def read_row(design, words):
    # ROW name site x y orient DO columns BY rows STEP dx dy ;
    x, y = float(words[3]), float(words[4])
    columns, rows = int(words[7]), int(words[9])
    step_x, step_y = float(words[11]), float(words[12])
    design.rows.append((words[2], x / design.units, y / design.units,
                        columns, rows, step_x / design.units, step_y / design.units))


def read_component(design, words):
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in {"PLACED", "FIXED", "COVER"}:
            component.x = float(words[index + 2]) / design.units
            component.y = float(words[index + 3]) / design.units
            component.orient = words[index + 5]
            component.placed = True
            break
    design.components[component.name] = component


def read_net(design, words):
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] != "+" and words[index] != ";":
        if words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        else:
            index += 1
    design.nets[name] = connections
    for connection in connections:
        design.pin_of[connection] = name


def row_boxes(design, sites):
    # each row as a box, sized by its site
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design.rows:
        if site not in sites:
            raise InputError(f"no LEF SITE {site}")
        site_width, site_height = sites[site]
        width = (columns - 1) * step_x + site_width if columns > 1 else site_width
        height = (rows - 1) * step_y + site_height if rows > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise InputError("no ROW statements")
    return boxes


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, master):
    # width and height after the orientation turns the master
    if component.orient in {"E", "W", "FE", "FW"}:
        return master.height, master.width
    return master.width, master.height
