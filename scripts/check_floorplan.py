#!/usr/bin/env python3
# Floorplan and scan checks

import argparse
import os
import re
import sys
from collections import defaultdict

PARTITIONS = ("l2s_bank", "l2s_ctrl")
TOP = "l2s_slice"

# Targets
# Utilization may lie two points either side of its target. The floorplan sizes each core from the synthesized cell
# area at the target, and the scan swap, the clock tree and hold repair add cells afterwards. In the bank the scan
# swap adds about 0.8 points (4,351 flops, 0.073 um2 each) and the plan's hold budget up to 0.5 points.
# A chain is taken as about 600 flops within 20%, because a partition's chain count is fixed and its flop count
# comes from synthesis.
UTILIZATION_TARGET = {"l2s_bank": 52.0, "l2s_ctrl": 54.0}
UTILIZATION_TOLERANCE = 2.0
CHAIN_COUNT = {"l2s_bank": 8, "l2s_ctrl": 32, "l2s_slice": 91}
CHAIN_LENGTH = 600
CHAIN_LENGTH_TOLERANCE = 0.20
CHAIN_BALANCE = 0.10

# First slice scan port of each partition's chains, in stack order from the south
# Each partition chain runs alone from its slice port to the same-numbered scan output. The ports above the last
# partition chain carry the slice's own flops.
PARTITION_SCAN_PORTS = {"u_bank0": 0, "u_bank1": 8, "u_ctrl": 16, "u_bank2": 48, "u_bank3": 56}
SIGNAL_TOP_LAYER = {"l2s_bank": 6, "l2s_ctrl": 6, "l2s_slice": 7}
SUPPLY_TOP_LAYER = {"l2s_bank": 6, "l2s_ctrl": 6, "l2s_slice": 9}
CHANNEL_LIMIT = 12.0
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.10
CLOCK_MID_TOLERANCE = 2.0
EDGE_TOLERANCE = 0.5

# Controller ports that carry one field for all banks
# They may face either neighbour. Every other bank_ bus holds bank b at bits [b*W +: W].
BROADCAST_PORTS = {
    "bank_lk_valid", "bank_lk_set", "bank_lk_tag", "bank_lk_inst", "bank_lk_sectors", "bank_lk_rd_groups",
    "bank_lk_partial", "bank_lk_line", "bank_lk_id", "bank_tw_set", "bank_tw_flip_way", "bank_tw_flip_a",
    "bank_tw_flip_b", "bank_age_set", "bank_dc_flip_a", "bank_dc_flip_b", "bank_fd_data", "bank_fd_poison",
    "bank_vd_valid", "bank_vd_beat", "bank_vd_data", "bank_vd_ue",
}

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# Orientation of a macro inside a partition that is itself placed in some orientation
FLATTEN = {
    ("N", "N"): "N", ("N", "FN"): "FN",
    ("FS", "N"): "FS", ("FS", "FN"): "S",
    ("FN", "N"): "FN", ("FN", "FN"): "N",
    ("S", "N"): "S", ("S", "FN"): "FS",
}


class ParseError(Exception):
    pass


# Settings

def tcl_words(text, line_number=0):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        if text[i] == "{":
            depth = 0
            start = i
            while i < len(text):
                if text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            if depth != 0:
                raise ParseError(f"line {line_number}: unbalanced braces")
            words.append(text[start + 1:i])
            i += 1
        elif text[i] == '"':
            end = text.find('"', i + 1)
            if end < 0:
                raise ParseError(f"line {line_number}: unterminated quote")
            words.append(text[i + 1:end])
            i = end + 1
        else:
            start = i
            while i < len(text) and not text[i].isspace():
                i += 1
            words.append(text[start:i])
    return words


def read_settings(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    settings = {}
    command = ""
    command_line = 0
    for number, line in enumerate(lines, 1):
        if not command and (not line.strip() or line.strip().startswith("#")):
            continue
        if not command:
            command_line = number
        command += line + "\n"
        if command.count("{") > command.count("}"):
            continue
        words = tcl_words(command, command_line)
        command = ""
        if len(words) != 3 or words[0] != "set":
            raise ParseError(f"{path} line {command_line}: not a plain setting: {' '.join(words)[:60]}")
        settings[words[1]] = words[2]
    if command:
        raise ParseError(f"{path} line {command_line}: unbalanced braces")
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"unknown routing layer {name}")
    return int(match.group(1))


# Library views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters, sites):
    current = None
    site = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = Master(words[1])
                masters[words[1]] = current
            elif words[0] == "SITE" and len(words) > 1 and current is None:
                site = words[1]
            elif words[0] == "PIN" and current is not None and len(words) > 1:
                pin = words[1]
                current.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                current.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                current.pins[pin]["use"] = words[1]
            elif words[0] == "CLASS" and current is not None and pin is None:
                current.kind = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if current is not None:
                    current.width, current.height = width, height
                elif site is not None:
                    sites[site] = (width, height)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif current is not None and words[1] == current.name:
                    current = None
                elif site is not None and words[1] == site:
                    site = None


# Layout

def def_statements(path):
    words = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            for token in tokens:
                if not words:
                    start = number
                if token == ";":
                    yield start, words
                    words = []
                elif token == "END" and not words:
                    words = ["END"]
                elif words == ["END"]:
                    yield start, ["END", token]
                    words = []
                else:
                    words.append(token)
    if words:
        raise ParseError(f"{path} line {start}: statement without an end")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ParseError("malformed point")
    return float(words[index + 1]), float(words[index + 2])


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.signal_layers = set()
        self.supply_layers = set()
        self.parse()

    def parse(self):
        section = None
        skipped = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES"}
        handlers = {
            "COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net,
            "SPECIALNETS": self.special_net, "BLOCKAGES": lambda words: None,
        }
        ended = False
        for number, words in def_statements(self.path):
            try:
                if not words:
                    raise ParseError("empty statement")
                keyword = words[0]
                if section is not None:
                    if keyword == "END":
                        if words[1] != section:
                            raise ParseError(f"END {words[1]} inside {section}")
                        section = None
                    elif keyword != "-":
                        raise ParseError(f"unexpected {keyword} in {section}")
                    elif section in handlers:
                        handlers[section](words)
                elif keyword == "END" and words[1] == "DESIGN":
                    ended = True
                elif keyword in handlers or keyword in skipped:
                    section = keyword
                elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                                 "TRACKS", "GCELLGRID"):
                    pass
                elif keyword == "DESIGN":
                    self.design = words[1]
                elif keyword == "UNITS":
                    self.dbu = float(words[3])
                elif keyword == "DIEAREA":
                    (x1, y1), (x2, y2) = point(words, 1), point(words, 5)
                    self.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif keyword == "ROW":
                    self.rows.append(words)
                else:
                    raise ParseError(f"unknown statement {keyword}")
            except (ParseError, IndexError, ValueError) as error:
                raise ParseError(f"{self.path} line {number}: cannot parse ({error})")
        if section is not None or not ended:
            raise ParseError(f"{self.path}: ends inside {section or 'the design'}")
        for name in ("design", "dbu", "die"):
            if getattr(self, name) is None:
                raise ParseError(f"{self.path}: no {name.upper()} statement")
        self.die = tuple(value / self.dbu for value in self.die)

    def component(self, words):
        name, master = words[1], words[2]
        status, location, orient = "UNPLACED", None, None
        i = 3
        while i < len(words):
            if words[i] != "+":
                raise ParseError(f"component {name}: unexpected {words[i]}")
            attribute = words[i + 1]
            if attribute in ("PLACED", "FIXED", "COVER"):
                status = attribute
                location = point(words, i + 2)
                orient = words[i + 6]
                i += 7
            elif attribute == "UNPLACED":
                i += 2
            elif attribute in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                i += 3
            elif attribute == "HALO":
                i += 6 if words[i + 2] != "SOFT" else 7
            elif attribute == "ROUTEHALO":
                i += 5
            elif attribute == "PROPERTY":
                i += 4
            else:
                raise ParseError(f"component {name}: unknown attribute {attribute}")
        if location is not None:
            location = (location[0] / self.dbu, location[1] / self.dbu)
        self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

    def pin(self, words):
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": set(), "locations": []}
        i = 2
        while i < len(words):
            if words[i] != "+":
                i += 1
                continue
            attribute = words[i + 1]
            if attribute in ("NET", "DIRECTION", "USE"):
                pin[attribute.lower()] = words[i + 2]
                i += 3
            elif attribute in ("SPECIAL", "PORT"):
                i += 2
            elif attribute in ("LAYER", "POLYGON"):
                pin["layers"].add(words[i + 2])
                i += 3
            elif attribute in ("PLACED", "FIXED", "COVER"):
                x, y = point(words, i + 2)
                pin["locations"].append((x / self.dbu, y / self.dbu))
                i += 7
            elif attribute in ("VIA", "MASK", "SPACING", "DESIGNRULEWIDTH", "ANTENNAPINPARTIALMETALAREA",
                               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA"):
                i += 2
            else:
                raise ParseError(f"pin {name}: unknown attribute {attribute}")
        self.pins[name] = pin

    def net(self, words):
        name = words[1]
        connections = []
        i = 2
        while i < len(words) and words[i] == "(":
            end = words.index(")", i)
            connections.append((words[i + 1], words[i + 2]))
            i = end + 1
        routed = False
        while i < len(words):
            word = words[i]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                if word != "NEW":
                    routed = True
                self.signal_layers.add(words[i + 1])
                i += 2
            elif word == "+" and not routed and words[i + 1] not in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                                                                   "ROUTED", "FIXED", "COVER", "NOSHIELD",
                                                                   "PROPERTY", "SHIELDNET", "PATTERN"):
                raise ParseError(f"net {name}: unknown attribute {words[i + 1]}")
            else:
                i += 1
        self.nets[name] = connections

    def special_net(self, words):
        for i, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and i + 1 < len(words):
                if re.fullmatch(r"M\d+", words[i + 1]):
                    self.supply_layers.add(words[i + 1])
            elif word == "RECT" and words[i - 1] == "+":
                self.supply_layers.add(words[i + 1])

    def core(self, sites):
        boxes = self.row_boxes(sites)
        if not boxes:
            raise ParseError(f"{self.path}: no rows")
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    def row_boxes(self, sites):
        boxes = []
        for words in self.rows:
            site, x, y, orient = words[2], float(words[3]), float(words[4]), words[5]
            if site not in sites:
                raise ParseError(f"{self.path}: row site {site} has no view")
            width, height = sites[site]
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) / self.dbu if len(words) > 11 else 0.0
            step_y = float(words[12]) / self.dbu if len(words) > 12 else 0.0
            lx, ly = x / self.dbu, y / self.dbu
            ux = lx + (count_x - 1) * step_x + width
            uy = ly + (count_y - 1) * step_y + height
            boxes.append((lx, ly, ux, uy))
        return boxes


def box_of(component, master):
    x, y = component["location"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


LIBRARY_CACHE = {}


def library_views(paths):
    if paths not in LIBRARY_CACHE:
        masters = {}
        sites = {}
        for path in paths:
            read_lef(path, masters, sites)
        LIBRARY_CACHE[paths] = (masters, sites)
    return LIBRARY_CACHE[paths]


# Sign-off reads the routed layouts, and the placed one of a level that is not routed yet
FINAL_STAGE = {"wanted": False}


def latest_layout(build, level):
    final = os.path.join(build, level, "final.def")
    if FINAL_STAGE["wanted"] and os.path.exists(final):
        return final
    found = [os.path.join(build, level, name) for name in ("6_place.def", "5_gplace.def")]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        return None
    return max(found, key=os.path.getmtime)


# Report lines

class Report:
    def __init__(self, quiet=False):
        self.results = {}
        self.figures = {}
        self.quiet = quiet

    def line(self, level, check, passed, figure):
        self.results[(level, check)] = passed
        self.figures[(level, check)] = figure
        if not self.quiet:
            print(f"check: {level} {check}: {figure} {'PASS' if passed else 'FAIL'}", flush=True)

    def failed(self):
        return [key for key, passed in self.results.items() if not passed]


def level_checks(level):
    if level == TOP:
        return ["layout", "settings", "outline", "channels", "keep-out", "pin sides", "clock pin",
                "partition orientation", "scan chains", "routing layers"]
    return ["layout", "settings", "utilization", "keep-out", "pin sides", "clock pin", "macro orientation",
            "scan chains", "routing layers"]


# Checks of one level

class LevelCheck:
    def __init__(self, level, layout, settings, masters, sites, report, partition_chains):
        self.level = level
        self.layout = layout
        self.settings = settings
        self.masters = masters
        self.sites = sites
        self.report = report
        self.partition_chains = partition_chains
        self.chain_lengths = None

    def line(self, check, passed, figure):
        self.report.line(self.level, check, passed, figure)

    def setting(self, name):
        if name not in self.settings:
            raise ParseError(f"setting {name} is missing")
        return self.settings[name]

    def run(self):
        for check in level_checks(self.level)[2:]:
            method = getattr(self, check.replace(" ", "_").replace("-", "_"))
            try:
                method()
            except (ParseError, KeyError, ValueError, IndexError, TypeError) as error:
                self.line(check, False, f"cannot check ({error})")

    def macros(self):
        found = []
        for name, component in self.layout.components.items():
            master = self.masters.get(component["master"])
            if master is None:
                raise ParseError(f"no view of {component['master']}")
            if master.kind == "BLOCK":
                if component["location"] is None:
                    raise ParseError(f"macro {name} is not placed")
                found.append((name, component, master))
        return found

    def cells(self):
        for name, component in self.layout.components.items():
            master = self.masters.get(component["master"])
            if master is None:
                raise ParseError(f"no view of {component['master']}")
            if master.kind != "BLOCK":
                yield name, component, master

    def utilization(self):
        target = UTILIZATION_TARGET[self.level]
        setting = float(self.setting("utilization")) * 100.0
        core = self.layout.core(self.sites)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = 0.0
        macro_area = 0.0
        for name, component, master in self.macros():
            macro_area += master.width * master.height
        for name, component, master in self.cells():
            if not re.match(r"(FILL|DECAP)", master.name):
                cell_area += master.width * master.height
        placed = 100.0 * (cell_area + macro_area) / core_area
        passed = abs(placed - target) <= UTILIZATION_TOLERANCE and abs(setting - target) < 0.05
        self.line("utilization", passed,
                  f"{placed:.1f}% placed, {setting:.1f}% set, target {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f} "
                  f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    def keep_out(self):
        halo_x, halo_y = (float(value) for value in tcl_words(self.setting("tap_halo")))
        zones = []
        for name, component, master in self.macros():
            lx, ly, ux, uy = box_of(component, master)
            zones.append((lx - halo_x, ly - halo_y, ux + halo_x, uy + halo_y))
        epsilon = 1e-3

        def inside(box):
            return any(box[0] < zone[2] - epsilon and zone[0] < box[2] - epsilon and
                       box[1] < zone[3] - epsilon and zone[1] < box[3] - epsilon for zone in zones)

        # Rows in a halo
        rows = [box for box in self.layout.row_boxes(self.sites) if inside(box)]

        # Cells in a halo, once legalized
        # Global placement leaves cells off the rows and over the halos, so only the rows hold it then.
        row_heights = {round(box[1], 3) for box in self.layout.row_boxes(self.sites)}
        cells = list(self.cells())
        on_rows = sum(1 for name, component, master in cells
                      if component["location"] and round(component["location"][1], 3) in row_heights)
        legal = cells != [] and on_rows >= 0.99 * len(cells)
        crowded = []
        if legal:
            crowded = [name for name, component, master in cells
                       if component["location"] and inside(box_of(component, master))]
        figure = f"{len(rows)} rows"
        figure += f" and {len(crowded)} cells" if legal else " (cells not legalized yet)"
        figure += f" inside the {halo_x:g} x {halo_y:g} um halo of {len(zones)} macros"
        if crowded:
            figure += f", first {crowded[0]}"
        self.line("keep-out", not rows and not crowded and zones != [], figure)

    def edge_of(self, location):
        lx, ly, ux, uy = self.layout.die
        x, y = location
        edges = []
        if abs(x - lx) <= EDGE_TOLERANCE:
            edges.append("west")
        if abs(x - ux) <= EDGE_TOLERANCE:
            edges.append("east")
        if abs(y - ly) <= EDGE_TOLERANCE:
            edges.append("south")
        if abs(y - uy) <= EDGE_TOLERANCE:
            edges.append("north")
        return edges

    def allowed_places(self, base, index, widths):
        lx, ly, ux, uy = self.layout.die
        # The south-west corner of the top is the foot of the west strip
        if self.level == TOP:
            corner = float(self.setting("west_strip"))
            if base.startswith("xbar_"):
                return "west", lambda edge, x, y: edge == "west"
            if base.startswith("mem_"):
                return "east", lambda edge, x, y: edge == "east"
            if base in ("clk", "clk_phase", "rst_n", "rst_axil_n") or base.startswith("axil_"):
                return "south-west corner", lambda edge, x, y: (
                    (edge == "west" and y - ly <= corner) or (edge == "south" and x - lx <= corner))
            if base.startswith("scan_"):
                return "south, west half", lambda edge, x, y: edge == "south" and x <= (lx + ux) / 2
            return None, None
        if base.startswith("west_") or base == "clk":
            return "west", lambda edge, x, y: edge == "west"
        if base.startswith("east_"):
            return "east", lambda edge, x, y: edge == "east"
        if self.level == "l2s_bank" and base.startswith("ctrl_"):
            return "north", lambda edge, x, y: edge == "north"
        if self.level == "l2s_ctrl" and base.startswith("bank_"):
            if base in BROADCAST_PORTS:
                return "north or south", lambda edge, x, y: edge in ("north", "south")
            width = widths[base]
            bank = index // (width // 4) if width >= 4 else index
            side = "south" if bank < 2 else "north"
            return side, lambda edge, x, y, side=side: edge == side
        return None, None

    def pin_sides(self):
        widths = defaultdict(int)
        parsed = {}
        for name in self.layout.pins:
            match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
            parsed[name] = (base, index)
            widths[base] = max(widths[base], index + 1)
        misplaced = []
        counts = defaultdict(int)
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if not pin["locations"]:
                misplaced.append(f"{name} not placed")
                continue
            x, y = pin["locations"][0]
            edges = self.edge_of((x, y))
            if not edges:
                misplaced.append(f"{name} off the boundary")
                continue
            base, index = parsed[name]
            place, rule = self.allowed_places(base, index, widths)
            if rule is None:
                counts["other"] += 1
                continue
            if not any(rule(edge, x, y) for edge in edges):
                misplaced.append(f"{name} on {'/'.join(edges)}, wants {place}")
            else:
                counts[place] += 1
        summary = ", ".join(f"{count} {place}" for place, count in sorted(counts.items()))
        figure = f"{len(misplaced)} misplaced of {sum(counts.values()) + len(misplaced)} ({summary})"
        if misplaced:
            figure += f", first {misplaced[0]}"
        self.line("pin sides", not misplaced, figure)

    def clock_pin(self):
        pin = self.layout.pins.get("clk")
        if pin is None or not pin["locations"]:
            self.line("clock pin", False, "no placed clk pin")
            return
        x, y = pin["locations"][0]
        lx, ly, ux, uy = self.layout.die
        edges = self.edge_of((x, y))
        if self.level == TOP:
            corner = float(self.setting("west_strip"))
            passed = ("west" in edges and y - ly <= corner) or ("south" in edges and x - lx <= corner)
            self.line("clock pin", passed, f"clk at ({x:.2f}, {y:.2f}) um, corner {corner:g} um")
        else:
            middle = (ly + uy) / 2
            passed = "west" in edges and abs(y - middle) <= CLOCK_MID_TOLERANCE
            self.line("clock pin", passed,
                      f"clk on {'/'.join(edges) or 'no edge'} at y {y:.2f} um, mid-height {middle:.2f} +/- "
                      f"{CLOCK_MID_TOLERANCE:g}")

    def macro_orientation(self):
        counts = defaultdict(int)
        wrong = []
        for name, component, master in self.macros():
            orient = component["orient"]
            counts[ORIENT_NAMES.get(orient, orient)] += 1
            if component["status"] not in ("FIXED", "PLACED", "COVER") or orient not in ("N", "FN"):
                wrong.append(f"{name} {ORIENT_NAMES.get(orient, orient)} {component['status']}")
        summary = ", ".join(f"{count} {orient}" for orient, count in sorted(counts.items()))
        figure = f"{sum(counts.values())} macros ({summary}), allowed R0 MY"
        if wrong:
            figure += f", first wrong {wrong[0]}"
        self.line("macro orientation", not wrong and counts != {}, figure)

    def partitions(self):
        placed = []
        for name, component, master in self.macros():
            if master.name not in PARTITIONS or component["location"] is None:
                raise ParseError(f"{name} ({master.name}) is not a placed partition")
            placed.append((name, component, master))
        if len(placed) != 5:
            raise ParseError(f"{len(placed)} partitions placed, 5 expected")
        return sorted(placed, key=lambda item: item[1]["location"][1])

    def partition_orientation(self):
        placed = self.partitions()
        controllers = [item for item in placed if item[2].name == "l2s_ctrl"]
        if len(controllers) != 1:
            raise ParseError(f"{len(controllers)} controllers placed")
        control_y = controllers[0][1]["location"][1]
        wrong = []
        flattened = defaultdict(int)
        for name, component, master in placed:
            orient = component["orient"]
            expected = "FS" if master.name == "l2s_bank" and component["location"][1] > control_y else "N"
            if orient != expected:
                wrong.append(f"{name} {ORIENT_NAMES.get(orient, orient)}, wants {ORIENT_NAMES[expected]}")
            for inner in self.partition_chains.get(master.name, {}).get("macro_orients", []):
                flattened[ORIENT_NAMES.get(FLATTEN.get((orient, inner), "?"), "?")] += 1
        summary = ", ".join(f"{name} {ORIENT_NAMES.get(c['orient'], c['orient'])}" for name, c, m in placed)
        flat = ", ".join(f"{count} {orient}" for orient, count in sorted(flattened.items()))
        figure = f"{summary}; SRAMs seen from the top {flat or 'unknown'}"
        if wrong:
            figure += f"; wrong {wrong[0]}"
        self.line("partition orientation", not wrong and "?" not in flattened, figure)

    def outline(self):
        lx, ly, ux, uy = self.layout.die
        ratio = (uy - ly) / (ux - lx)
        passed = abs(ratio - OUTLINE_RATIO) <= OUTLINE_RATIO * OUTLINE_TOLERANCE
        self.line("outline", passed, f"{ux - lx:.1f} x {uy - ly:.1f} um, ratio {ratio:.2f}, target "
                  f"{OUTLINE_RATIO:.1f} +/- {OUTLINE_TOLERANCE * 100:.0f}%")

    def channels(self):
        placed = self.partitions()
        gaps = []
        for below, above in zip(placed, placed[1:]):
            top_of_below = box_of(below[1], below[2])[3]
            gaps.append((above[1]["location"][1] - top_of_below, below[0], above[0]))
        widest = max(gaps)
        narrowest = min(gaps)
        passed = widest[0] <= CHANNEL_LIMIT + 1e-6 and narrowest[0] >= 0.0
        self.line("channels", passed, f"{len(gaps)} channels {narrowest[0]:.2f} to {widest[0]:.2f} um "
                  f"(widest {widest[1]} to {widest[2]}), limit {CHANNEL_LIMIT:g}")

    def routing_layers(self):
        limit = SIGNAL_TOP_LAYER[self.level]
        supply_limit = SUPPLY_TOP_LAYER[self.level]
        lower, upper = self.setting("signal_layers").split("-")
        setting_top = layer_number(upper)
        pin_layers = set()
        for name in ("hor_pin_layers", "ver_pin_layers"):
            pin_layers.update(tcl_words(self.setting(name)))
        supply_pins = set()
        signal_pins = set()
        for pin in self.layout.pins.values():
            (supply_pins if pin["use"] in ("POWER", "GROUND") else signal_pins).update(pin["layers"])
        highest = {
            "setting": setting_top,
            "pin setting": max(layer_number(layer) for layer in pin_layers),
            "signal pins": max((layer_number(layer) for layer in signal_pins), default=0),
            "signal wires": max((layer_number(layer) for layer in self.layout.signal_layers), default=0),
        }
        supply = max((layer_number(layer) for layer in supply_pins | self.layout.supply_layers), default=0)
        passed = all(value <= limit for value in highest.values()) and supply <= supply_limit
        wires = f"M{highest['signal wires']}" if highest["signal wires"] else "none"
        self.line("routing layers", passed,
                  f"signals set {lower}-{upper}, pins up to M{highest['signal pins']}, wires {wires}, "
                  f"supply up to {f'M{supply}' if supply else 'none'}; limits M{limit} and M{supply_limit}")

    def scan_chains(self):
        chains, flops, stitched = trace_chains(self.layout, self.masters, self.partition_chains)
        self.chain_lengths = [chain["length"] for chain in chains]
        expected = CHAIN_COUNT[self.level]
        problems = []
        if len(chains) != expected:
            problems.append(f"{len(chains)} chains, {expected} expected")
        problems.extend(stitched)
        own = list(range(len(chains)))
        if self.level == TOP:
            own = self.partition_ports(chains, problems)
        lengths = [chains[port]["length"] for port in own]
        if lengths and all(length is not None for length in lengths):
            shortest, longest = min(lengths), max(lengths)
            mean = sum(lengths) / len(lengths)
            if longest > shortest * (1 + CHAIN_BALANCE):
                problems.append(f"lengths differ by more than {CHAIN_BALANCE * 100:.0f}%")
            if abs(mean - CHAIN_LENGTH) > CHAIN_LENGTH * CHAIN_LENGTH_TOLERANCE:
                problems.append(f"mean {mean:.0f} flops, target {CHAIN_LENGTH} +/- "
                                f"{CHAIN_LENGTH_TOLERANCE * 100:.0f}%")
            figure = f"{len(lengths)} chains of {shortest} to {longest} flops, {flops} scan flops"
        else:
            figure = f"{len(lengths)} chains, {flops} scan flops"
        if self.level == TOP:
            figure = f"{len(chains) - len(own)} partition chains and {figure.replace(' chains', ' slice chains', 1)}"
        if problems:
            figure += f"; {problems[0]}" + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else "")
        self.line("scan chains", not problems, figure)

    def partition_ports(self, chains, problems):
        # Hold each partition chain to its own port and return the ports of the slice's own chains
        first_own = 0
        for instance, first in sorted(PARTITION_SCAN_PORTS.items(), key=lambda item: item[1]):
            component = self.layout.components.get(instance)
            if component is None or component["master"] not in PARTITIONS:
                problems.append(f"no partition {instance}")
                continue
            count = CHAIN_COUNT[component["master"]]
            first_own = max(first_own, first + count)
            for inner in range(count):
                port = first + inner
                if port >= len(chains):
                    problems.append(f"{instance} chain {inner} has no port {port}")
                    continue
                chain = chains[port]
                if chain["passes"] != [(instance, inner)] or chain["own"]:
                    route = ", ".join(f"{name} chain {number}" for name, number in chain["passes"]) or "no partition"
                    problems.append(f"port {port} carries {chain['own']} slice flops and {route}, "
                                    f"{instance} chain {inner} alone expected")
        for port in range(first_own, len(chains)):
            if chains[port]["passes"]:
                problems.append(f"slice chain {port} passes a partition")
        return list(range(first_own, len(chains)))


# Scan chain tracing

def trace_chains(layout, masters, partition_chains):
    pin_net = {}
    sinks = defaultdict(list)
    instance_pins = defaultdict(dict)
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
                sinks[net].append(("PIN", pin))
            else:
                instance_pins[instance][pin] = net
                sinks[net].append((instance, pin))

    def master_of(instance):
        component = layout.components.get(instance)
        if component is None:
            raise ParseError(f"net pin on unknown instance {instance}")
        return masters[component["master"]]

    def is_scan_flop(master):
        return "SI" in master.pins and "SE" in master.pins

    def passes_through(master):
        signals = [(name, pin) for name, pin in master.pins.items() if pin["use"] not in ("POWER", "GROUND")]
        inputs = [name for name, pin in signals if pin["direction"] == "INPUT"]
        outputs = [name for name, pin in signals if pin["direction"] == "OUTPUT"]
        if master.kind == "BLOCK" or len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def next_targets(net):
        found = []
        queue = [net]
        seen = {net}
        while queue:
            current = queue.pop()
            for instance, pin in sinks[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master = master_of(instance)
                if is_scan_flop(master) and pin == "SI":
                    found.append((instance, pin))
                elif master.kind == "BLOCK" and pin.startswith("scan_in["):
                    found.append((instance, pin))
                else:
                    through = passes_through(master)
                    if through and pin == through[0]:
                        output = instance_pins[instance].get(through[1])
                        if output and output not in seen:
                            seen.add(output)
                            queue.append(output)
        return found

    flops = {name for name, component in layout.components.items() if is_scan_flop(masters[component["master"]])}
    count = 0
    while f"scan_in[{count}]" in layout.pins:
        count += 1
    chains = []
    problems = []
    on_chain = set()
    for chain in range(count):
        start = pin_net.get(f"scan_in[{chain}]")
        length = 0
        own = 0
        passes = []
        net = start
        while True:
            if net is None:
                problems.append(f"chain {chain} cut after {length} flops")
                length = None
                break
            targets = next_targets(net)
            if len(targets) != 1:
                what = "cut" if not targets else "forks"
                problems.append(f"chain {chain} {what} after {length} flops")
                length = None
                break
            instance, pin = targets[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                    length = None
                break
            master = master_of(instance)
            if master.kind == "BLOCK":
                inner = int(pin[len("scan_in["):-1])
                inner_lengths = partition_chains.get(master.name, {}).get("lengths")
                if not inner_lengths or inner >= len(inner_lengths) or inner_lengths[inner] is None:
                    problems.append(f"chain {chain} passes {instance}, whose chain {inner} is unknown")
                    length = None
                    break
                length += inner_lengths[inner]
                passes.append((instance, inner))
                net = instance_pins[instance].get(f"scan_out[{inner}]")
            else:
                if instance in on_chain:
                    problems.append(f"chain {chain} meets {instance} twice")
                    length = None
                    break
                on_chain.add(instance)
                length += 1
                own += 1
                output = "QN" if "QN" in master.pins else "Q"
                net = instance_pins[instance].get(output)
        chains.append({"length": length, "own": own, "passes": passes})
    missing = len(flops - on_chain)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    return chains, len(flops), problems


# Levels

def check_level(level, build, config_dir, lefs, report, partition_data, overrides, quiet=False):
    if not quiet:
        print(f"check: reading {level}", flush=True)
    masters, sites = library_views(tuple(lefs))
    masters = dict(masters)
    names = overrides.get(level, {})
    layout_path = names.get("def") or latest_layout(build, level)
    settings_path = names.get("settings") or os.path.join(config_dir, f"{level}.tcl")
    checks = level_checks(level)

    def fail_all(reason, start):
        for check in checks[start:]:
            report.line(level, check, False, reason)

    try:
        if level == TOP:
            for partition in PARTITIONS:
                # The slice is laid out against the routed partitions' views
                view = os.path.join(build, partition, f"{partition}_final.lef")
                if not os.path.exists(view):
                    raise ParseError(f"no abstract {view}")
                read_lef(view, masters, sites)
        if layout_path is None:
            raise ParseError(f"no 6_place.def or 5_gplace.def in {os.path.join(build, level)}")
        layout = Layout(layout_path)
        if layout.design != level:
            raise ParseError(f"{layout_path} holds {layout.design}")
    except (ParseError, OSError) as error:
        fail_all(f"no layout ({error})", 0)
        return None
    routed = not FINAL_STAGE["wanted"] or os.path.basename(layout_path) == "final.def"
    report.line(level, "layout", routed, f"{layout_path}, {len(layout.components)} components, {len(layout.pins)} pins"
                + ("" if routed else f", {level} not routed yet, placed layout checked"))

    try:
        settings = read_settings(settings_path)
    except (ParseError, OSError) as error:
        report.line(level, "settings", False, str(error))
        settings = {}
    else:
        report.line(level, "settings", True, f"{settings_path}, {len(settings)} values")

    checker = LevelCheck(level, layout, settings, masters, sites, report, partition_data)
    checker.run()
    macro_orients = []
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master is not None and master.kind == "BLOCK":
            macro_orients.append(component["orient"])
    return {"lengths": checker.chain_lengths, "macro_orients": macro_orients}


def run_checks(levels, build, config_dir, lefs, overrides, quiet=False):
    report = Report(quiet)
    partition_data = {}
    for level in PARTITIONS:
        if level in levels:
            data = check_level(level, build, config_dir, lefs, report, partition_data, overrides, quiet)
        elif TOP in levels:
            # The top's chains run through the partitions, so their own chains are traced too
            data = check_level(level, build, config_dir, lefs, Report(quiet=True), partition_data, {}, quiet)
        else:
            continue
        if data is not None:
            partition_data[level] = data
    if TOP in levels:
        check_level(TOP, build, config_dir, lefs, report, partition_data, overrides, quiet)
    return report


# Self-test on damaged copies

def damage_macro_rotated(text, blocks):
    pattern = re.compile(rf"^(\s+- \S+ (?:{blocks}) \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN)( ;)", re.M)
    return pattern.sub(lambda match: match.group(1) + "S" + match.group(3), text, count=1)


def damage_pin_north(text, blocks):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die is None:
        return text
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    pattern = re.compile(r"(^\s+- west_\S+ \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\w+( ;)", re.M | re.S)
    return pattern.sub(lambda match: f"{match.group(1)}{middle} {die.group(4)}{match.group(2)}S{match.group(3)}",
                       text, count=1)


def damage_utilization(text, blocks):
    return re.sub(r"^(ROW \S+ \S+ -?\d+ -?\d+ \w+ DO )(\d+)", lambda match: match.group(1) + str(int(match.group(2)) * 2),
                  text, flags=re.M)


def damage_chain_cut(text, blocks):
    pattern = re.compile(r"^(\s+- \S+ .*?)( \( \S+ SI \))(.*)$", re.M)
    matches = list(pattern.finditer(text))
    if not matches:
        return text
    middle = matches[len(matches) // 2]
    return text[:middle.start(2)] + text[middle.end(2):]


def damage_keep_out(text, blocks):
    macro = re.search(rf"^\s+- \S+ (?:{blocks}) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) \w+ ;", text, re.M)
    if macro is None:
        return text
    x, y = int(macro.group(1)) + 540, int(macro.group(2)) + 2700
    return text.replace("\nROW ", f"\nROW ROW_HALO asap7sc7p5t {x} {y} N DO 20 BY 1 STEP 54 0 ;\nROW ", 1)


def damage_unparsed(text, blocks):
    return text.replace("\nCOMPONENTS", "\nSCRAMBLED 1 ;\nCOMPONENTS", 1)


def damage_layers(settings_text, blocks):
    return re.sub(r"^set signal_layers \S+", "set signal_layers M2-M8", settings_text, flags=re.M)


SELFTEST_CASES = [
    ("macro turned R180", "def", damage_macro_rotated, "macro orientation"),
    ("west pin moved to the north edge", "def", damage_pin_north, "pin sides"),
    ("utilization pushed out of range", "def", damage_utilization, "utilization"),
    ("scan chain cut", "def", damage_chain_cut, "scan chains"),
    ("row put into a macro halo", "def", damage_keep_out, "keep-out"),
    ("signal layers up to M8", "settings", damage_layers, "routing layers"),
    ("unknown statement in the layout", "def", damage_unparsed, "layout"),
    ("layout missing", "missing", None, "layout"),
]


def block_pattern(lefs, extra=()):
    masters, sites = library_views(tuple(lefs))
    names = [name for name, master in masters.items() if master.kind == "BLOCK"] + list(extra)
    return "|".join(re.escape(name) for name in names)


def judge(level, description, check, baseline, report):
    # A check that already fails on the undamaged layout must at least change its figure
    key = (level, check)
    damaged_fails = report.results.get(key) is False
    reacted = baseline.results.get(key) is True or baseline.figures.get(key) != report.figures.get(key)
    caught = damaged_fails and reacted
    before = "PASS" if baseline.results.get(key) else "FAIL"
    print(f"selftest: {level} {description}: {check} {'FAIL as required' if caught else 'not caught'} "
          f"(undamaged {before}) {'PASS' if caught else 'FAIL'}", flush=True)
    return 0 if caught else 1


def selftest(levels, build, config_dir, lefs, work):
    os.makedirs(work, exist_ok=True)
    failures = 0
    cases = 0
    blocks = block_pattern(lefs)
    for level in [level for level in levels if level in PARTITIONS]:
        layout_path = latest_layout(build, level)
        settings_path = os.path.join(config_dir, f"{level}.tcl")
        if layout_path is None:
            print(f"selftest: {level} has no layout, its cases cannot run FAIL", flush=True)
            failures += 1
            continue
        print(f"selftest: damaging copies of {layout_path}", flush=True)
        baseline = run_checks([level], build, config_dir, lefs, {level: {"def": layout_path}}, quiet=True)
        with open(layout_path) as handle:
            layout_text = handle.read()
        with open(settings_path) as handle:
            settings_text = handle.read()
        for description, kind, damage, check in SELFTEST_CASES:
            cases += 1
            name = re.sub(r"\W+", "_", description)
            if kind == "def":
                damaged = damage(layout_text, blocks)
                if damaged == layout_text:
                    print(f"selftest: {level} {description}: could not damage the copy FAIL", flush=True)
                    failures += 1
                    continue
                path = os.path.join(work, f"{level}_{name}.def")
                with open(path, "w") as handle:
                    handle.write(damaged)
                overrides = {level: {"def": path}}
            elif kind == "settings":
                path = os.path.join(work, f"{level}_{name}.tcl")
                with open(path, "w") as handle:
                    handle.write(damage(settings_text, blocks))
                overrides = {level: {"def": layout_path, "settings": path}}
            else:
                overrides = {level: {"def": os.path.join(work, "missing.def")}}
            report = run_checks([level], build, config_dir, lefs, overrides, quiet=True)
            failures += judge(level, description, check, baseline, report)
    if TOP in levels:
        top_cases, top_failures = top_selftest(build, config_dir, lefs, work)
        cases += top_cases
        failures += top_failures
    if failures:
        print(f"selftest: {failures} of {cases} cases not run or not caught FAIL", flush=True)
    else:
        print(f"selftest: {cases} cases caught PASS", flush=True)
    return failures == 0


def damage_partition_unmirrored(text, blocks):
    return re.sub(r"^(\s+- u_bank3 l2s_bank \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS( ;)",
                  r"\1N\2", text, count=1, flags=re.M)


def damage_wide_channel(text, blocks):
    pattern = re.compile(r"^(\s+- u_bank3 l2s_bank \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) )", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 4000}{match.group(3)}", text, count=1)


def damage_corner_pin(text, blocks):
    pattern = re.compile(r"(^\s+- rst_axil_n \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ (-?\d+)( \) )", re.M | re.S)
    return pattern.sub(lambda match: f"{match.group(1)}0 {int(match.group(2)) + 300000}{match.group(3)}", text,
                       count=1)


def damage_swapped_ports(text, blocks):
    first, second = "( PIN scan_in[0] )", "( PIN scan_in[8] )"
    if first not in text or second not in text:
        return text
    return text.replace(first, "\0").replace(second, first).replace("\0", second)


TOP_SELFTEST_CASES = [
    ("upper bank not mirrored", damage_partition_unmirrored, "partition orientation"),
    ("channel widened by 4 um", damage_wide_channel, "channels"),
    ("reset pin moved out of the corner", damage_corner_pin, "pin sides"),
    ("scan chain cut", damage_chain_cut, "scan chains"),
    ("partition chains on swapped ports", damage_swapped_ports, "scan chains"),
]


def top_selftest(build, config_dir, lefs, work):
    layout_path = latest_layout(build, TOP)
    if layout_path is None:
        print(f"selftest: {TOP} has no layout, its {len(TOP_SELFTEST_CASES)} cases cannot run FAIL", flush=True)
        return len(TOP_SELFTEST_CASES), len(TOP_SELFTEST_CASES)
    print(f"selftest: damaging copies of {layout_path}", flush=True)
    baseline = run_checks([TOP], build, config_dir, lefs, {TOP: {"def": layout_path}}, quiet=True)
    with open(layout_path) as handle:
        layout_text = handle.read()
    failures = 0
    blocks = block_pattern(lefs, PARTITIONS)
    for description, damage, check in TOP_SELFTEST_CASES:
        damaged = damage(layout_text, blocks)
        if damaged == layout_text:
            print(f"selftest: {TOP} {description}: could not damage the copy FAIL", flush=True)
            failures += 1
            continue
        path = os.path.join(work, f"{TOP}_{re.sub(r'[^A-Za-z0-9]+', '_', description)}.def")
        with open(path, "w") as handle:
            handle.write(damaged)
        report = run_checks([TOP], build, config_dir, lefs, {TOP: {"def": path}}, quiet=True)
        failures += judge(TOP, description, check, baseline, report)
    return len(TOP_SELFTEST_CASES), failures


def main():
    parser = argparse.ArgumentParser(description="Hold placed levels to the floorplan and scan targets.")
    parser.add_argument("levels", nargs="+", choices=PARTITIONS + (TOP,))
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", default="flow/config")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro views")
    parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=FILE",
                        help="check this layout instead of the latest one")
    parser.add_argument("--selftest", metavar="DIR", help="check damaged copies in DIR instead")
    parser.add_argument("--final", action="store_true", help="check the routed layouts")
    args = parser.parse_args()
    FINAL_STAGE["wanted"] = args.final

    if not args.lef:
        print("check: no library views given FAIL")
        return 1
    for path in args.lef:
        if not os.path.exists(path):
            print(f"check: view {path} missing FAIL")
            return 1

    if args.selftest:
        return 0 if selftest(args.levels, args.build, args.config, args.lef, args.selftest) else 1

    overrides = {}
    for item in args.layouts:
        level, path = item.split("=", 1)
        overrides[level] = {"def": path}
    report = run_checks(args.levels, args.build, args.config, args.lef, overrides)
    failed = report.failed()
    checked = sum(1 for level, check in report.results if level in args.levels)
    failed = [key for key in failed if key[0] in args.levels]
    if failed:
        print("pending rows:")
        for level, check in failed:
            print(f"{'floorplan/' + level + '/' + check.replace(' ', '-'):<34} {report.figures[(level, check)]}")
    print(f"check: floorplan {checked - len(failed)} of {checked} checks pass {'PASS' if not failed else 'FAIL'}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
