#!/usr/bin/env python3
"""Name the placed cells and npc shapes behind each npc.2 marker of a KLayout DRC report."""
import argparse
import bisect
import collections
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

NPC_LAYER = (95, 20)
SITE_WIDTH = 0.46

# DEF orientations as quarter turns counterclockwise after an optional mirror about the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
FLIPPED = {"FN", "S", "FE", "W"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Placed:
    def __init__(self, name, master, x, y, orient, size):
        self.name = name
        self.master = master
        self.orient = orient
        self.width, self.height = size
        turns, mirror = ORIENTATIONS[orient]
        rotation = db.Trans(turns, mirror, 0, 0)
        moved = rotation * db.Box(0, 0, self.width, self.height)
        self.trans = db.Trans(turns, mirror, x - moved.left, y - moved.bottom)
        self.box = db.Box(x, y, x + moved.width(), y + moved.height())

    def describe(self, dbu):
        return f"{self.name} {short(self.master)} {self.orient} ({self.box.left * dbu:.3f} {self.box.bottom * dbu:.3f})"


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def kind(master):
    for word, label in (("tap", "tap"), ("decap", "decap"), ("diode", "diode"), ("fill", "fill"),
                        ("conb", "tie"), ("sram", "SRAM")):
        if word in master:
            return label
    return "logic"


# LEF SIZES
def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


# DEF PLACEMENT
def read_placement(path, sizes):
    placed = []
    dbu = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = 1.0 / int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"unplaced or unread component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise ValueError(f"{name}: no LEF gives the size of {master}")
                size = tuple(round(length / dbu) for length in sizes[master])
                placed.append(Placed(name.replace("\\", ""), master, int(x), int(y), orient, size))
    if dbu is None or not inside:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    return placed, dbu


# CELL NPC SHAPES
def read_npc_shapes(paths, masters, dbu):
    shapes = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        layer = layout.find_layer(*NPC_LAYER)
        scale = db.ICplxTrans(layout.dbu / dbu)
        for master in masters - shapes.keys():
            if not layout.has_cell(master):
                continue
            cell = layout.cell(master)
            region = db.Region() if layer is None else db.Region(cell.begin_shapes_rec(layer))
            shapes[master] = region.merged().transformed(scale)
    missing = sorted(masters - shapes.keys())
    if missing:
        raise ValueError(f"no layout holds {', '.join(missing[:5])}")
    return shapes


class Rows:
    """Placed cells by row, sorted by x, to find the cells around a point."""

    def __init__(self, placed):
        rows = collections.defaultdict(list)
        self.large = []
        for cell in placed:
            if kind(cell.master) == "SRAM":
                self.large.append(cell)
            else:
                rows[cell.box.bottom].append(cell)
        self.rows = {}
        for bottom, cells in rows.items():
            cells.sort(key=lambda cell: cell.box.left)
            self.rows[bottom] = (cells, [cell.box.left for cell in cells])
        self.bottoms = sorted(self.rows)
        self.tallest = max((cell.box.height() for cell in placed if kind(cell.master) != "SRAM"), default=0)

    def around(self, point):
        found = [cell for cell in self.large if cell.box.enlarged(1, 1).contains(point)]
        start = bisect.bisect_left(self.bottoms, point.y - self.tallest - 1)
        for bottom in self.bottoms[start:]:
            if bottom > point.y + 1:
                break
            cells, lefts = self.rows[bottom]
            index = bisect.bisect_right(lefts, point.x + 1)
            for cell in cells[max(0, index - 8):index]:
                if cell.box.enlarged(1, 1).contains(point):
                    found.append(cell)
        return found

    def between(self, left, right):
        cells, lefts = self.rows[left.box.bottom]
        start = bisect.bisect_left(lefts, left.box.right)
        return [cell for cell in cells[start:] if cell.box.left < right.box.left]


def owner(edge, rows, shapes):
    """The placed cell whose npc boundary carries the marker edge, with the edge in cell coordinates."""
    middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
    best = None
    for cell in rows.around(middle):
        inverse = cell.trans.inverted()
        local = inverse * middle
        for polygon in shapes[cell.master].each():
            for side in polygon.each_edge():
                if side.distance_abs(local) > 1 or not side.is_parallel(inverse * edge):
                    continue
                if not (min(side.p1.x, side.p2.x) - 1 <= local.x <= max(side.p1.x, side.p2.x) + 1
                        and min(side.p1.y, side.p2.y) - 1 <= local.y <= max(side.p1.y, side.p2.y) + 1):
                    continue
                inner = side.p1 != local and side.p2 != local
                if best is None or (inner and not best[2]):
                    best = (cell, side, inner)
    return best


def edge_text(side, cell, dbu):
    if side.dx() == 0:
        margin = min(side.p1.x, cell.width - side.p1.x)
        return f"x={side.p1.x * dbu:.3f} y {min(side.p1.y, side.p2.y) * dbu:.3f}..{max(side.p1.y, side.p2.y) * dbu:.3f}", margin
    margin = min(side.p1.y, cell.height - side.p1.y)
    return f"y={side.p1.y * dbu:.3f} x {min(side.p1.x, side.p2.x) * dbu:.3f}..{max(side.p1.x, side.p2.x) * dbu:.3f}", margin


def relation(first, second, rows, dbu):
    if first is second:
        return "one cell", []
    if "SRAM" in (kind(first.master), kind(second.master)):
        return "SRAM edge", []
    if first.box.bottom == second.box.bottom:
        left, right = sorted((first, second), key=lambda cell: cell.box.left)
        gap = right.box.left - left.box.right
        inside = rows.between(left, right)
        if gap == 0:
            return "abutted", inside
        return f"{round(gap * dbu / SITE_WIDTH)} sites apart", inside
    if first.box.top == second.box.bottom or second.box.top == first.box.bottom:
        return "adjacent rows", []
    return "apart", []


# MARKERS
def read_markers(path, rule):
    database = rdb.ReportDatabase("")
    database.load(path)
    category = None
    for candidate in database.each_category():
        if candidate.name() == rule:
            category = candidate
    if category is None:
        raise ValueError(f"{path}: no category {rule}")
    others = collections.Counter()
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        if name != rule:
            others[name] += 1
    top = database.top_cell_name
    markers = []
    for item in database.each_item_per_category(category.rdb_id()):
        placements = to_top(database, database.cell_by_id(item.cell_id()), top)
        for value in item.each_value():
            if not value.is_edge_pair():
                raise ValueError(f"{rule}: a marker that is no edge pair: {value.to_s()}")
            for trans in placements:
                markers.append(value.edge_pair().transformed(trans))
    return markers, others


def to_top(database, cell, top):
    """Every transformation from a report cell to the top, through the references of the report."""
    if cell.name() == top or not any(True for _ in cell.each_reference()):
        return [db.DCplxTrans()]
    found = []
    for reference in cell.each_reference():
        for upper in to_top(database, database.cell_by_id(reference.parent_cell_id), top):
            found.append(upper * reference.trans)
    return found


def pair_scan(shapes, widths, space):
    """Every two placed masters, abutted in one row in either orientation, whose npc breaks the space."""
    reach = space + 1
    strips = {}
    for master, width in widths.items():
        for orient in ("N", "FN"):
            turns, mirror = ORIENTATIONS[orient]
            region = shapes[master].transformed(db.Trans(turns, mirror, width if mirror else 0, 0))
            west = region & db.Region(db.Box(0, -reach, reach, 10 * reach + region.bbox().top))
            east = (region & db.Region(db.Box(width - reach, -reach, width, 10 * reach + region.bbox().top))).moved(-width, 0)
            if not west.is_empty() or not east.is_empty():
                strips[(master, orient)] = (west, east)
    found = []
    for left, (_, east) in strips.items():
        if east.is_empty():
            continue
        for right, (west, _) in strips.items():
            if west.is_empty():
                continue
            breaks = (east + west).merged().space_check(space, False, db.Metrics.Euclidian)
            if not breaks.is_empty():
                found.append((left, right, min(pair.distance() for pair in breaks.each())))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--markers", required=True, help="KLayout marker database (.lyrdb)")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--rule", default="npc.2")
    parser.add_argument("--max-markers", type=int, help="exit 1 above this many markers of all rules")
    parser.add_argument("--tsv", help="write one row per marker here")
    parser.add_argument("--pair-scan", type=float, metavar="SPACE",
                        help="also list the placed masters that break this npc space when abutted")
    args = parser.parse_args()

    try:
        markers, others = read_markers(args.markers, args.rule)
        placed, dbu = read_placement(args.def_path, read_sizes(args.lef))
        shapes = read_npc_shapes(args.gds, {cell.master for cell in placed}, dbu)
    except (ValueError, RuntimeError, OSError) as error:
        print(f"npc_markers: {error}", file=sys.stderr)
        return 1
    rows = Rows(placed)
    print(f"npc_markers: {len(markers)} {args.rule} markers, {len(placed)} placed cells")
    print("npc_markers: other rules with markers: "
          + (", ".join(f"{name} {count}" for name, count in others.most_common()) or "none"))

    # DISTINCT PLACES
    # The deck may report a space between two cells once in each cell's frame, so the same pair
    # of edges can come back twice in the top cell. It is counted once here.
    places = {}
    for pair in markers:
        pair = pair.to_itype(dbu)
        key = tuple(sorted(tuple(sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y))))
                           for edge in (pair.first, pair.second)))
        places.setdefault(key, pair)
    print(f"npc_markers: {len(places)} distinct places")

    # EACH PLACE
    records = []
    unmatched = 0
    for number, pair in enumerate(places.values(), 1):
        ends = [owner(edge, rows, shapes) for edge in (pair.first, pair.second)]
        centre = pair.bbox().center()
        place = f"({centre.x * dbu:.3f} {centre.y * dbu:.3f})"
        if None in ends:
            print(f"place {number} at {place}: no npc shape of a placed cell carries its edge")
            unmatched += 1
            continue
        (first, first_side, _), (second, second_side, _) = ends
        if (first.box.left, first.box.bottom) > (second.box.left, second.box.bottom):
            first, first_side, second, second_side = second, second_side, first, first_side
        how, inside = relation(first, second, rows, dbu)
        first_text, first_margin = edge_text(first_side, first, dbu)
        second_text, second_margin = edge_text(second_side, second, dbu)
        flips = "/".join("flipped" if cell.orient in FLIPPED else "unflipped" for cell in (first, second))
        between = ",".join(short(cell.master) for cell in inside) or "-"
        records.append((number, place, pair.distance() * dbu, first, first_text, first_margin,
                        second, second_text, second_margin, how, flips, between))
        print(f"place {number} at {place}, {pair.distance() * dbu:.3f} um: "
              f"{first.describe(dbu)} [{first_text}, {first_margin * dbu:.3f} from its edge] | "
              f"{second.describe(dbu)} [{second_text}, {second_margin * dbu:.3f} from its edge] | "
              f"{how}, {flips}, between {between}, neighbour kinds {kind(first.master)}/{kind(second.master)}")

    if args.tsv:
        with open(args.tsv, "w") as stream:
            stream.write("number\tplace\tspace_um\tfirst\tfirst_master\tfirst_orient\tfirst_edge\tfirst_margin_um"
                         "\tsecond\tsecond_master\tsecond_orient\tsecond_edge\tsecond_margin_um\trelation\tflips\tbetween\n")
            for (number, place, space, first, first_text, first_margin, second, second_text, second_margin,
                 how, flips, between) in records:
                stream.write(f"{number}\t{place}\t{space:.3f}\t{first.name}\t{first.master}\t{first.orient}\t"
                             f"{first_text}\t{first_margin * dbu:.3f}\t{second.name}\t{second.master}\t"
                             f"{second.orient}\t{second_text}\t{second_margin * dbu:.3f}\t{how}\t{flips}\t{between}\n")

    # SUMMARY BY MASTER PAIR
    print("\nmarkers by master pair (west or south first) and relation")
    pairs = collections.Counter((short(r[3].master), short(r[6].master), r[9], r[10]) for r in records)
    for (west, east, how, flips), count in pairs.most_common():
        print(f"{count:6d}  {west} | {east}  {how}, {flips}")

    # SUMMARY BY MASTER
    print("\nmarkers that involve each master, against its placed count")
    placed_count = collections.Counter(cell.master for cell in placed)
    involved = collections.Counter()
    for record in records:
        for master in {record[3].master, record[6].master}:
            involved[master] += 1
    for master, count in involved.most_common():
        print(f"{count:6d} of {len(records)}  {short(master)} ({placed_count[master]} placed)")

    # ABUTTED MASTERS
    # North rows only: a south row mirrors both cells about the same line, so it breaks the same pairs.
    if args.pair_scan is not None:
        widths = {cell.master: cell.width for cell in placed if kind(cell.master) != "SRAM"}
        found = pair_scan(shapes, widths, round(args.pair_scan / dbu))
        print(f"\nabutted pairs of placed masters under {args.pair_scan} um of npc space: {len(found)}")
        for (west, west_orient), (east, east_orient), distance in sorted(found):
            print(f"pair {short(west)} {west_orient} | {short(east)} {east_orient}  {distance * dbu:.3f} um")

    print(f"\nnpc_markers: {len(markers)} markers at {len(places)} places, {len(records)} named, {unmatched} not matched")
    if unmatched:
        return 1
    total = len(markers) + sum(others.values())
    if args.max_markers is not None and total > args.max_markers:
        print(f"npc_markers: {total} markers of all rules, at most {args.max_markers} allowed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
