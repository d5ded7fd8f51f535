#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py      Placed database against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    # The database reader exists only inside OpenROAD's Python.
    openroad = shutil.which("openroad")
    if openroad is None:
        sys.exit("check_floorplan: FAIL openroad not found")
    os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

KEEPOUT_UM = 15.0
STRIP_UM = (5.0, 6.0)
CHANNEL_UM = (4.0, 6.0)
DIE_AREA_MAX_UM2 = 21000.0
CORE_ASPECT = 1.2
START_UTILIZATION = 54.0
PIN_CHANNEL_MIN_UM = 5.0
ASPECT_TOLERANCE = 0.05
START_UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 72.0
SLVT_SHARE_MAX = 25.0
ROUTING_LAYERS = ("M2", "M7")
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SCHEDULERS = {"u_sched_a": "region_a", "u_sched_b": "region_b"}

PORT_EDGES = [
    (r"core_clk|core_rst_n|req_.*", "west"),
    (r"dfi_[ab]_.*", "east"),
    (r"issue_.*|fault_flag|fault_flag_n|thermal_throttle|scan_.*", "south"),
    (r"ring_.*", "north"),
]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    @classmethod
    def of(cls, box, dbu):
        return cls(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def contains(self, other):
        return (self.x0 <= other.x0 + 1e-6 and self.y0 <= other.y0 + 1e-6
                and other.x1 <= self.x1 + 1e-6 and other.y1 <= self.y1 + 1e-6)

    def width(self):
        return self.x1 - self.x0

    def height(self):
        return self.y1 - self.y0

    def __repr__(self):
        return f"({self.x0:.3f} {self.y0:.3f} {self.x1:.3f} {self.y1:.3f})"


def covered(rect, boxes):
    # Cut the rectangle along every box edge and test the centre of each piece.
    xs = sorted({rect.x0, rect.x1} | {b.x0 for b in boxes if rect.x0 < b.x0 < rect.x1}
                | {b.x1 for b in boxes if rect.x0 < b.x1 < rect.x1})
    ys = sorted({rect.y0, rect.y1} | {b.y0 for b in boxes if rect.y0 < b.y0 < rect.y1}
                | {b.y1 for b in boxes if rect.y0 < b.y1 < rect.y1})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b.x0 <= x <= b.x1 and b.y0 <= y <= b.y1 for b in boxes):
                return False
    return True


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*(#.*)?$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: FAIL {path} holds no design")
    return chip.getBlock()


def design_area(block, dbu):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def check_settings(report, settings):
    report.expect(settings.get("MIN_ROUTING_LAYER") == ROUTING_LAYERS[0],
                  f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not {ROUTING_LAYERS[0]}")
    report.expect(settings.get("MAX_ROUTING_LAYER") == ROUTING_LAYERS[1],
                  f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {ROUTING_LAYERS[1]}")


def numbers(text):
    return [float(value) for value in text.split()]


def check_outline(report, settings, start, placed, dbu):
    die = Rect.of(placed.getDieArea(), dbu)
    core = Rect.of(placed.getCoreArea(), dbu)
    for name, rect in (("DIE_AREA", die), ("CORE_AREA", core)):
        wanted = numbers(settings.get(name, ""))
        actual = [rect.x0, rect.y0, rect.x1, rect.y1]
        report.expect(len(wanted) == 4 and all(abs(a - w) < 1e-3 for a, w in zip(actual, wanted)),
                      f"{name} of the database {rect} differs from the settings {wanted}")
    die_area = die.width() * die.height()
    report.expect(die_area <= DIE_AREA_MAX_UM2, f"die area {die_area:.1f} um2 above {DIE_AREA_MAX_UM2}")

    aspect = core.height() / core.width()
    report.expect(abs(aspect - CORE_ASPECT) <= ASPECT_TOLERANCE * CORE_ASPECT,
                  f"core aspect {aspect:.3f}, target {CORE_ASPECT}")

    core_area = core.width() * core.height()
    start_utilization = 100 * design_area(start, dbu) / core_area
    placed_utilization = 100 * design_area(placed, dbu) / core_area
    report.expect(abs(start_utilization - START_UTILIZATION) <= START_UTILIZATION_TOLERANCE,
                  f"starting utilization {start_utilization:.1f}%, target {START_UTILIZATION}%")
    report.expect(placed_utilization <= PLACED_UTILIZATION_MAX,
                  f"placed utilization {placed_utilization:.1f}% above {PLACED_UTILIZATION_MAX}%")
    print(f"outline: die {die.width():.3f} x {die.height():.3f} um ({die_area:.1f} um2), core "
          f"{core.width():.2f} x {core.height():.2f} um, aspect {aspect:.3f}, "
          f"utilization {start_utilization:.1f}% at start and {placed_utilization:.1f}% placed")
    return core


def check_vt_share(report, block):
    # Standard cells by threshold flavour; the suffix _SL marks SLVT. Taps,
    # fillers and decaps count as cells of the block like any other.
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match is None:
            report.expect(False, f"cell {inst.getName()} of master {master.getName()} has no threshold flavour")
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        report.expect(False, "no standard cells found")
        return
    share = 100.0 * counts["SL"] / total
    report.expect(share <= SLVT_SHARE_MAX, f"SLVT share {share:.1f}% of {total} cells, above {SLVT_SHARE_MAX}%")
    print(f"threshold flavours: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT of {total} cells "
          f"(SLVT {share:.1f}%)")


def check_keepout(report, block, dbu):
    die = Rect.of(block.getDieArea(), dbu)
    keepout = Rect(die.x0, die.y0, die.x0 + KEEPOUT_UM, die.y0 + KEEPOUT_UM)

    blockages = [Rect.of(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    report.expect(any(b.contains(keepout) for b in blockages), f"no placement blockage covers the keep-out {keepout}")

    layers = {}
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        if layer is not None:
            layers.setdefault(layer.getName(), []).append(Rect.of(obstruction.getBBox(), dbu))
    for name in KEEPOUT_LAYERS:
        report.expect(any(r.contains(keepout) for r in layers.get(name, [])),
                      f"no routing blockage covers the keep-out on {name}")

    intruders = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and Rect.of(inst.getBBox(), dbu).overlaps(keepout)]
    report.expect(not intruders, f"{len(intruders)} cells in the keep-out, first {intruders[:3]}")

    rows = [row.getName() for row in block.getRows() if Rect.of(row.getBBox(), dbu).overlaps(keepout)]
    report.expect(not rows, f"{len(rows)} rows reach into the keep-out")

    supply = [net.getName() for net in block.getNets() if net.isSpecial()
              for wire in net.getSWires() for box in wire.getWires() if Rect.of(box, dbu).overlaps(keepout)]
    report.expect(not supply, f"{len(supply)} supply shapes in the keep-out")
    return keepout


def region_boxes(block, dbu):
    regions = {}
    for region in block.getRegions():
        regions[region.getName()] = [Rect.of(box, dbu) for box in region.getBoundaries()]
    return regions


def check_regions(report, block, core, keepout, dbu):
    regions = region_boxes(block, dbu)
    for name in SCHEDULERS.values():
        if not regions.get(name):
            report.expect(False, f"region {name} is missing")
            return None
    region_a, region_b = regions["region_a"], regions["region_b"]

    # A over B, with the strip to the west and the channel between them
    a_bottom = min(b.y0 for b in region_a)
    b_top = max(b.y1 for b in region_b)
    channel = Rect(min(b.x0 for b in region_a), b_top, core.x1, a_bottom)
    report.expect(CHANNEL_UM[0] <= channel.height() <= CHANNEL_UM[1],
                  f"channel between the regions is {channel.height():.2f} um, outside {CHANNEL_UM}")
    report.expect(max(b.y1 for b in region_a) >= core.y1 - 1e-3 and min(b.y0 for b in region_b) <= core.y0 + 1e-3,
                  "regions do not reach the north and south core edges")
    report.expect(max(b.x1 for b in region_a + region_b) >= core.x1 - 1e-3, "regions do not reach the east core edge")
    strip = min(b.x0 for b in region_a + region_b if b.y0 >= keepout.y1 - 1e-3 or b.y1 > keepout.y1) - core.x0
    report.expect(STRIP_UM[0] <= strip <= STRIP_UM[1], f"west strip {strip:.2f} um wide, outside {STRIP_UM}")
    report.expect(not any(b.overlaps(keepout) for b in region_a + region_b), "a region overlaps the keep-out")
    print(f"regions: channel {channel}, height {channel.height():.2f} um; strip {strip:.2f} um")

    misplaced = {name: [] for name in SCHEDULERS.values()}
    in_channel = []
    for inst in block.getInsts():
        name = inst.getName()
        owner = next((SCHEDULERS[s] for s in SCHEDULERS if re.match(rf"{s}[/.]", name)), None)
        group = inst.getGroup()
        if owner is None and group is not None and group.getRegion() is not None:
            owner = group.getRegion().getName()
        if owner is None:
            continue
        rect = Rect.of(inst.getBBox(), dbu)
        in_group = group is not None and group.getRegion() is not None and group.getRegion().getName() == owner
        if not (inst.isPlaced() and in_group and covered(rect, regions[owner])):
            misplaced[owner].append(name)
        if rect.overlaps(channel):
            in_channel.append(name)
    for region, names in misplaced.items():
        report.expect(not names, f"{len(names)} cells of {region} outside it, first {names[:3]}")
    report.expect(not in_channel, f"{len(in_channel)} scheduler cells in the channel, first {in_channel[:3]}")
    return regions, channel


def check_macros(report, block, regions, channel, keepout, core, dbu):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.expect(len(macros) == 12, f"{len(macros)} macros, expected 12")
    boxes = {inst.getName(): Rect.of(inst.getBBox(), dbu) for inst in macros}
    for inst in macros:
        name = inst.getName()
        rect = boxes[name]
        orient = inst.getOrient()
        report.expect(orient in ("R0", "MY"), f"macro {name} has orientation {orient}")
        report.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        owner = next((SCHEDULERS[s] for s in SCHEDULERS if re.match(rf"{s}[/.]", name)), None)
        report.expect(owner is not None and covered(rect, regions[owner]), f"macro {name} lies outside its region")
        report.expect(not rect.overlaps(keepout) and not rect.overlaps(channel),
                      f"macro {name} meets the keep-out or the channel")

        # The M4 pins are on the west edge in R0 and on the east edge in MY.
        if orient == "MY":
            front = Rect(rect.x1, rect.y0, rect.x1 + PIN_CHANNEL_MIN_UM, rect.y1)
        else:
            front = Rect(rect.x0 - PIN_CHANNEL_MIN_UM, rect.y0, rect.x0, rect.y1)
        blocked = [other for other, box in boxes.items() if other != name and box.overlaps(front)]
        report.expect(core.contains(front) and not blocked and not front.overlaps(keepout),
                      f"macro {name} has less than {PIN_CHANNEL_MIN_UM} um in front of its pins")


def check_supplies(report, block):
    # Every supply pin of every cell and macro sits on a supply net of its kind
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.expect(not loose, f"{len(loose)} supply pins not on a supply net of their kind, "
                             f"first {loose[:3]}")


def check_macro_legality(report, block, dbu):
    # Macros inside the die, on the manufacturing grid, and apart from each other
    die = Rect.of(block.getDieArea(), dbu)
    grid = block.getDataBase().getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        report.expect(die.contains(Rect.of(box, dbu)), f"macro {inst.getName()} leaves the die")
        report.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0,
                      f"macro {inst.getName()} is off the manufacturing grid")
    for number, inst in enumerate(macros):
        for other in macros[number + 1:]:
            report.expect(not Rect.of(inst.getBBox(), dbu).overlaps(Rect.of(other.getBBox(), dbu)),
                          f"macros {inst.getName()} and {other.getName()} overlap")


def check_pins(report, block, channel, keepout, dbu):
    die = Rect.of(block.getDieArea(), dbu)
    sides = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        if not pins or not all(pin.getPlacementStatus() in ("PLACED", "FIXED", "FIRM", "LOCKED") for pin in pins):
            report.expect(False, f"pin {name} is not placed")
            continue
        rect = Rect.of(pins[0].getBBox(), dbu)
        if abs(rect.x0 - die.x0) < 1e-3:
            edge = "west"
        elif abs(rect.x1 - die.x1) < 1e-3:
            edge = "east"
        elif abs(rect.y0 - die.y0) < 1e-3:
            edge = "south"
        elif abs(rect.y1 - die.y1) < 1e-3:
            edge = "north"
        else:
            edge = "inside"
        wanted = next((side for pattern, side in PORT_EDGES if re.fullmatch(pattern, name)), None)
        report.expect(wanted is not None, f"pin {name} has no edge in the targets")
        report.expect(edge == wanted, f"pin {name} on the {edge} edge, wanted {wanted}")
        report.expect(not rect.overlaps(keepout), f"pin {name} lies in the keep-out")
        sides[name] = rect

    def centre_y(name):
        return (sides[name].y0 + sides[name].y1) / 2

    def centre_x(name):
        return (sides[name].x0 + sides[name].x1) / 2

    def matching(pattern):
        return [n for n in sides if re.fullmatch(pattern, n)]

    middle = (die.y0 + die.y1) / 2
    if "core_clk" in sides:
        report.expect(channel.y0 <= centre_y("core_clk") <= channel.y1, "core_clk does not enter at the channel")
    requests = matching(r"req_.*")
    if requests:
        mean = sum(centre_y(n) for n in requests) / len(requests)
        report.expect(channel.y0 <= mean <= channel.y1, f"request pins centred at y {mean:.2f}, off the channel")
    report.expect(all(centre_y(n) >= middle for n in matching(r"dfi_a_.*")), "a dfi_a pin lies in the south half")
    report.expect(all(centre_y(n) <= middle for n in matching(r"dfi_b_.*")), "a dfi_b pin lies in the north half")
    report.expect(all(centre_x(n) <= die.x0 + KEEPOUT_UM for n in matching(r"ring_.*")),
                  "a ring pin lies away from the west end")
    if "thermal_throttle" in sides:
        report.expect(keepout.x1 <= centre_x("thermal_throttle") <= keepout.x1 + 5.0,
                      "thermal_throttle is not beside the keep-out")
    sideband = matching(r"issue_.*|fault_flag|fault_flag_n")
    scan = matching(r"scan_.*")
    if sideband and scan:
        report.expect(min(centre_x(n) for n in scan) > max(centre_x(n) for n in sideband),
                      "scan pins are not east of the sideband")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan targets.")
    parser.add_argument("--results", required=True, help="flow results folder")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--placed", default="3_place.odb", help="placed database in the results folder")
    parser.add_argument("--start", default="2_1_floorplan.odb", help="floorplan database in the results folder")
    args = parser.parse_args()

    for name in (args.placed, args.start):
        if not os.path.exists(os.path.join(args.results, name)):
            raise SystemExit(f"check_floorplan: FAIL {name} missing in {args.results}")
    settings = read_settings(args.config)
    start = read_block(os.path.join(args.results, args.start))
    placed = read_block(os.path.join(args.results, args.placed))
    dbu = placed.getDbUnitsPerMicron()

    report = Report()
    check_settings(report, settings)
    core = check_outline(report, settings, start, placed, dbu)
    keepout = check_keepout(report, placed, dbu)
    check_vt_share(report, placed)
    check_supplies(report, placed)
    check_macro_legality(report, placed, dbu)
    found = check_regions(report, placed, core, keepout, dbu)
    if found is not None:
        regions, channel = found
        check_macros(report, placed, regions, channel, keepout, core, dbu)
        check_pins(report, placed, channel, keepout, dbu)

    for message in report.failures:
        print(f"FAIL {message}")
    print(f"{report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
