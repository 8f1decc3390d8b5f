"""Sign-off DRC markers of a level, counted by class and by the region of the floorplan they lie in."""

import sys

USAGE = "usage: drc_regions.py VIOLATIONS DEF [PARTITION_LEF ...]"

# A marker whose centre is within this distance of a partition's boundary, on either side,
# counts as the partition's edge (um).
EDGE_MARGIN = 1.0

PARTITION_REGIONS = ["inside", "edge", "channel", "north strip", "south strip", "side strip"]


class InputError(Exception):
    pass


def read_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                x0, y0, x1, y1 = (float(field) for field in fields[1:])
            except ValueError:
                raise InputError("%s:%d: not a marker (RULE x0 y0 x1 y1): %s" % (path, number, line.strip()))
            if x1 < x0 or y1 < y0:
                raise InputError("%s:%d: marker box has its corners swapped: %s" % (path, number, line.strip()))
            markers.append((fields[0], (x0 + x1) / 2, (y0 + y1) / 2))
    return markers


def read_macro_sizes(path):
    sizes = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
                name = None
    if not sizes:
        raise InputError("%s: no MACRO with a SIZE" % path)
    return sizes


def read_def(path, partition_sizes):
    """Die box and partition boxes in um. Reading stops after the components."""
    units = None
    die = None
    components = []
    in_components = False
    statement = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if in_components:
                if fields[0] == "END" and fields[1:2] == ["COMPONENTS"]:
                    break
                statement.extend(fields)
                if statement[-1].endswith(";"):
                    components.append(statement)
                    statement = []
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "DIEAREA":
                try:
                    numbers = [float(field) for field in fields if field not in ("DIEAREA", "(", ")", ";")]
                except ValueError:
                    numbers = []
                if len(numbers) < 4 or len(numbers) % 2:
                    raise InputError("%s: DIEAREA is not a list of points: %s" % (path, line.strip()))
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif fields[0] == "COMPONENTS":
                in_components = True

    if units is None:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    if die is None:
        raise InputError("%s: no DIEAREA" % path)
    die = tuple(value / units for value in die)

    partitions = []
    for statement in components:
        if len(statement) < 3 or statement[2] not in partition_sizes:
            continue
        name, master = statement[1], statement[2]
        try:
            place = next(index for index, token in enumerate(statement) if token in ("PLACED", "FIXED", "COVER"))
            x, y = float(statement[place + 2]) / units, float(statement[place + 3]) / units
            orientation = statement[place + 5]
        except (StopIteration, IndexError, ValueError):
            raise InputError("%s: partition %s has no placement" % (path, name))
        width, height = partition_sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        partitions.append((name, master, (x, y, x + width, y + height)))

    for master in partition_sizes:
        if not any(partition[1] == master for partition in partitions):
            raise InputError("%s: no component of partition master %s" % (path, master))
    return die, partitions


def boundary_distance(x, y, box):
    """Distance from a point to a box's boundary, positive inside the box."""
    x0, y0, x1, y1 = box
    if x0 <= x <= x1 and y0 <= y <= y1:
        return min(x - x0, x1 - x, y - y0, y1 - y)
    dx = max(x0 - x, 0.0, x - x1)
    dy = max(y0 - y, 0.0, y - y1)
    return -((dx * dx + dy * dy) ** 0.5)


def region(x, y, die, boxes):
    if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
        return "outside die"
    if not boxes:
        return "core"

    for box in boxes:
        distance = boundary_distance(x, y, box)
        if distance > EDGE_MARGIN:
            return "inside"
        if distance >= -EDGE_MARGIN:
            return "edge"

    if y > max(box[3] for box in boxes):
        return "north strip"
    if y < min(box[1] for box in boxes):
        return "south strip"
    if x < min(box[0] for box in boxes) or x > max(box[2] for box in boxes):
        return "side strip"
    return "channel"


def main(arguments):
    if len(arguments) < 2:
        print(USAGE, file=sys.stderr)
        return 1
    violations, def_file, lef_files = arguments[0], arguments[1], arguments[2:]

    try:
        partition_sizes = {}
        for lef_file in lef_files:
            partition_sizes.update(read_macro_sizes(lef_file))
        die, partitions = read_def(def_file, partition_sizes)
        markers = read_markers(violations)
    except (OSError, InputError) as error:
        print("drc_regions: error: %s" % error, file=sys.stderr)
        return 1

    boxes = [partition[2] for partition in partitions]
    counts = {}
    for rule, x, y in markers:
        by_region = counts.setdefault(rule, {})
        name = region(x, y, die, boxes)
        by_region[name] = by_region.get(name, 0) + 1

    # Report
    if partitions:
        masters = sorted(set(partition[1] for partition in partitions))
        print("drc_regions: %s, %d partitions (%s), edge is %.1f um either side of a partition's boundary"
              % (def_file, len(partitions), " ".join(masters), EDGE_MARGIN))
        columns = list(PARTITION_REGIONS)
    else:
        print("drc_regions: %s, no partitions" % def_file)
        columns = ["core"]
    if any("outside die" in by_region for by_region in counts.values()):
        columns.append("outside die")

    width = max([len("rule")] + [len(rule) for rule in counts])
    print("%-*s %s %7s" % (width, "rule", " ".join("%11s" % column for column in columns), "total"))
    for rule in sorted(counts):
        by_region = counts[rule]
        print("%-*s %s %7d" % (width, rule, " ".join("%11d" % by_region.get(column, 0) for column in columns),
                               sum(by_region.values())))
    print("drc_regions: %d markers in %d classes" % (len(markers), len(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
