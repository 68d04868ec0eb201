#!/usr/bin/env python3
"""Band outline estimate"""

import argparse
import math
import re
import sys
import tomllib

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
SLICES = 4
MEMORIES_PER_SLICE = 2


def fail(message):
    raise SystemExit("band_outline: FAIL %s" % message)


def progress(message):
    print("band_outline: %s" % message, flush=True)


def read_lef(paths):
    """Return the size and class of every macro, and the pin boxes of every block, in um."""
    masters, pins = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                fail("macro %s in %s has no SIZE or CLASS" % (name, path))
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
            if masters[name][2] != "BLOCK":
                continue
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rects = [tuple(float(value) for value in rect)
                         for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin_body)]
                if rects:
                    pins[name][pin] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                       max(r[2] for r in rects), max(r[3] for r in rects))
    return masters, pins


def read_def(path, masters):
    """Return the die, the rows and the placed components of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]

    # Read the rows
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if int(count_y) != 1:
            fail("%s: row at (%s, %s) is not one site high" % (path, x, y))
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count_x) * int(step_x) / units, y + ROW_HEIGHT))

    # Read the placed components
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS section" % path)
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in masters:
            fail("%s: %s is a %s, which no LEF read defines" % (path, name, master))
        status = next((word for word in ("PLACED", "FIXED", "FIRM", "COVER") if word in words), None)
        if status is None:
            fail("%s: %s is not placed" % (path, name))
        index = words.index(status)
        x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        orientation = words[index + 5]
        width, height, kind = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        halo = None
        if "HALO" in words:
            halo = [int(value) / units for value in words[words.index("HALO") + 1:words.index("HALO") + 5]]
        components.append({"name": name, "master": master, "kind": kind, "halo": halo,
                           "box": (x, y, x + width, y + height)})
    if len(components) != int(section.group(1)):
        fail("%s lists %s components but %d were read" % (path, section.group(1), len(components)))
    return die, rows, components


def read_config(path):
    """Return the plain numeric settings of a layout configuration."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([-0-9.]+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    return settings


def setting(settings, name, path):
    if name not in settings:
        fail("%s sets no numeric %s" % (path, name))
    return settings[name]


def merge(intervals):
    merged = []
    for start, end in sorted(intervals):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def union_area(boxes, clip):
    """Return the area of the union of boxes inside clip, by strips between their edges."""
    left, bottom, right, top = clip
    boxes = [(max(b[0], left), max(b[1], bottom), min(b[2], right), min(b[3], top)) for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for low, high in zip(edges, edges[1:]):
        covered = merge([(b[0], b[2]) for b in boxes if b[1] <= low and b[3] >= high])
        area += (high - low) * sum(end - start for start, end in covered)
    return area


def halo_box(memory):
    left, bottom, right, top = memory["halo"]
    x1, y1, x2, y2 = memory["box"]
    return (x1 - left, y1 - bottom, x2 + right, y2 + top)


def free_stretches(span, blocked):
    """Return the parts of span that no blocked interval covers."""
    start, end = span
    stretches = []
    for low, high in merge([(max(a, start), min(b, end)) for a, b in blocked if b > start and a < end]):
        if low > start:
            stretches.append((start, low))
        start = max(start, high)
    if start < end:
        stretches.append((start, end))
    return stretches


def whole_rows(value):
    return math.floor(value / ROW_HEIGHT + 1e-6) * ROW_HEIGHT


def top_outline(width, slice_height, band_rows, plan):
    """Return the top's die, core top and histogram memory halo boxes for one slice width."""
    die_width = SLICES * width + (SLICES - 1) * plan["channel"] + 2 * plan["end_column"]
    die_height = (plan["strip"] + slice_height + band_rows * ROW_HEIGHT + plan["hist_height"]
                  + ROW_HEIGHT)
    # End the core on its last whole row, as the flow does, so the memories stand below the formula's core top
    core_top = whole_rows(die_height - ROW_HEIGHT)

    # Place the memories as the macro script does, centred on the slice quarters
    memory_width, memory_height = plan["memory_size"]
    halo_x, halo_y = plan["memory_halo"]
    pitch = width + plan["channel"]
    boxes = []
    for slice_index in range(SLICES):
        for half in range(MEMORIES_PER_SLICE):
            centre = plan["end_column"] + slice_index * pitch + (half + 0.5) * width / MEMORIES_PER_SLICE
            x = round((centre - memory_width / 2) / SITE_WIDTH) * SITE_WIDTH
            y = core_top - memory_height
            boxes.append((x - halo_x, y - halo_y, x + memory_width + halo_x, y + memory_height + halo_y))
    return die_width, die_height, core_top, boxes


def logic_area(die_width, slice_top, memory_bottom, core_top, boxes):
    """Return the area above the slices, up to the core's top, less the memories and halos, and the
    part of it in the histogram row."""
    whole = die_width * (core_top - slice_top) - union_area(boxes, (0.0, slice_top, die_width, core_top))
    gaps = die_width * (core_top - memory_bottom) - union_area(boxes, (0.0, memory_bottom, die_width, core_top))
    return whole, gaps


def main():
    parser = argparse.ArgumentParser(description="Estimate the top's band for narrower, taller slices")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="standard cells, both memories and the slice abstract; repeat")
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--limits", required=True, help="the top's sign-off limits, for its die area goal")
    parser.add_argument("--widths", default="1440,1445,1450,1455,1460,1465",
                        help="slice widths in um, each rounded to whole sites")
    parser.add_argument("--band-rows", default="20,21")
    args = parser.parse_args()

    # Read the views and the two layouts
    progress("reading %d LEF files" % len(args.lef))
    masters, block_pins = read_lef(args.lef)
    progress("reading %s" % args.top_def)
    die, rows, components = read_def(args.top_def, masters)
    progress("reading %s" % args.slice_def)
    slice_die, slice_rows, slice_components = read_def(args.slice_def, masters)
    settings = read_config(args.top_config)
    place_density = setting(settings, "PLACE_DENSITY", args.top_config)
    with open(args.limits, "rb") as handle:
        goals = [goal for goal in tomllib.load(handle).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail("%s gives no single die area goal" % args.limits)
    die_area_goal = float(goals[0]["max"])

    # Find the slices and the histogram memories
    slices = [c for c in components if c["kind"] == "BLOCK" and re.fullmatch(r"u_slice\d", c["name"])]
    memories = [c for c in components if c["kind"] == "BLOCK" and c not in slices]
    slices.sort(key=lambda c: c["box"][0])
    memories.sort(key=lambda c: c["box"][0])
    if len(slices) != SLICES or len(memories) != SLICES * MEMORIES_PER_SLICE:
        fail("found %d slices and %d histogram memories" % (len(slices), len(memories)))
    slice_master = slices[0]["master"]
    if slice_master not in block_pins:
        fail("no LEF read gives the pins of %s" % slice_master)
    if any(memory["halo"] is None for memory in memories):
        fail("a histogram memory in %s has no HALO" % args.top_def)
    memory_master = memories[0]["master"]

    # Measure the top's floorplan
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_top = max(row[3] for row in rows)
    slice_bottom = min(c["box"][1] for c in slices)
    slice_top = max(c["box"][3] for c in slices)
    slice_width = slices[0]["box"][2] - slices[0]["box"][0]
    slice_height = slice_top - slice_bottom
    end_column = slices[0]["box"][0]
    channels = {round(b["box"][0] - a["box"][2], 3) for a, b in zip(slices, slices[1:])}
    if len(channels) != 1:
        fail("the slice channels differ: %s" % sorted(channels))
    channel = channels.pop()
    memory_bottom = min(m["box"][1] for m in memories)
    memory_top = max(m["box"][3] for m in memories)
    halo_bottom = min(halo_box(m)[1] for m in memories)
    print()
    print("Top %s: die %.2f x %.2f um (%.0f um2), core top %.2f um" % (
        args.top_def, die_width, die_height, die_width * die_height, core_top))
    print("  slices %s %.2f x %.2f um at y %.2f, end columns %.2f um, channels %.2f um" % (
        slice_master, slice_width, slice_height, slice_bottom, end_column, channel))
    print("  band %.2f to %.2f um (%.2f um, %.2f rows); memory halos reach down to %.2f um" % (
        slice_top, memory_bottom, memory_bottom - slice_top, (memory_bottom - slice_top) / ROW_HEIGHT, halo_bottom))
    print("  histogram row %.2f to %.2f um (%.2f um); memories %.2f to %.2f um" % (
        memory_bottom, core_top, core_top - memory_bottom, memory_bottom, memory_top))
    print("  full-width band rows: %d" % sum(1 for row in rows if slice_top <= row[1] < memory_bottom
                                              and row[2] - row[0] >= die_width - 2 * end_column))
    print()
    print("  %-22s %-32s %10s %10s %10s %8s" % ("memory", "master", "x", "y", "width", "halo"))
    for memory in memories:
        x1, y1, x2, y2 = memory["box"]
        print("  %-22s %-32s %10.2f %10.2f %10.2f %8.2f" % (
            memory["name"], memory["master"], x1, y1, x2 - x1, memory["halo"][0]))
    boxes = [halo_box(m) for m in memories]
    gaps = free_stretches((0.0, die_width), [(b[0], b[2]) for b in boxes])
    print("  histogram-row gaps between halos (um): %s, %.2f in all" % (
        ", ".join("%.2f" % (b - a) for a, b in gaps), sum(b - a for a, b in gaps)))

    # Sum the standard cells by region
    progress("summing standard-cell area by region")
    regions = ("band", "histogram-row gaps", "slice row channels", "pin strip")
    totals = {(region, group): [0, 0.0] for region in regions for group in ("logic", "fill", "tap")}
    for component in components:
        if component["kind"] == "BLOCK":
            continue
        if not component["kind"].startswith("CORE"):
            fail("%s is a %s cell, which this estimate does not sort" % (component["name"], component["kind"]))
        x1, y1, x2, y2 = component["box"]
        centre_y = (y1 + y2) / 2
        if centre_y >= memory_bottom:
            region = "histogram-row gaps"
            if any(x1 < b[2] and x2 > b[0] and y1 < b[3] and y2 > b[1] for b in (m["box"] for m in memories)):
                fail("%s overlaps a histogram memory" % component["name"])
        elif centre_y >= slice_top:
            region = "band"
        elif centre_y >= slice_bottom:
            region = "slice row channels"
        else:
            region = "pin strip"
        group = {"CORE SPACER": "fill", "CORE WELLTAP": "tap"}.get(component["kind"], "logic")
        totals[(region, group)][0] += 1
        totals[(region, group)][1] += (x2 - x1) * (y2 - y1)
    print()
    print("  %-20s %8s %12s %8s %12s %6s %10s" % ("region", "logic", "um2", "fill", "um2", "taps", "um2"))
    for region in regions:
        print("  %-20s %8d %12.0f %8d %12.0f %6d %10.0f" % (
            region, *totals[(region, "logic")], *totals[(region, "fill")], *totals[(region, "tap")]))
    band_cells = sum(totals[(region, group)][1] for region in regions[:2] for group in ("logic", "tap"))
    all_cells = sum(totals[(region, group)][1] for region in regions for group in ("logic", "tap"))
    print("  counted: logic (antenna diodes and ties included) and taps, never fill")
    print("  band and histogram-row gaps: %.0f um2 of %.0f um2 in the whole top" % (band_cells, all_cells))

    # Measure the area left to the band's logic today
    area_today, gap_area_today = logic_area(die_width, slice_top, memory_bottom, core_top, boxes)
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows if row[1] >= slice_top)
    print("  area above the slices less memories and halos: %.0f um2, %.0f um2 of it in the histogram-row gaps"
          % (area_today, gap_area_today))
    print("  rows above the slices: %.0f um2" % row_area)
    print("  density %.1f%% against PLACE_DENSITY %.2f" % (100 * band_cells / area_today, place_density))

    # Measure the slice
    slice_master_width, slice_master_height = masters[slice_master][:2]
    slice_die_width, slice_die_height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    if abs(slice_die_width - slice_master_width) > 1e-6 or abs(slice_die_height - slice_master_height) > 1e-6:
        fail("the slice DEF's die differs from its abstract")
    margin_x = min(row[0] for row in slice_rows) - slice_die[0]
    margin_y = min(row[1] for row in slice_rows) - slice_die[1]
    core_width = slice_die_width - 2 * margin_x
    core_height = max(row[3] for row in slice_rows) - min(row[1] for row in slice_rows)
    if abs(slice_die_height - core_height - 2 * margin_y) > 1e-6:
        fail("the slice core is not centred between its north and south margins")
    window_memories = sorted((c for c in slice_components if c["kind"] == "BLOCK"), key=lambda c: c["box"][0])
    if not window_memories or any(memory["halo"] is None for memory in window_memories):
        fail("%s has no window memories with halos" % args.slice_def)
    north_pins = {name: box for name, box in block_pins[slice_master].items()
                  if abs(box[3] - slice_master_height) < 1e-6}
    if not north_pins:
        fail("the slice abstract has no pins on its north edge")
    pin_span = (min(b[0] for b in north_pins.values()), max(b[2] for b in north_pins.values()))
    window_gap = free_stretches((margin_x, slice_die_width - margin_x),
                                [(halo_box(m)[0], halo_box(m)[2]) for m in window_memories])
    over_slice = [(b[0] - end_column, b[2] - end_column) for b in boxes[:MEMORIES_PER_SLICE]]
    hist_gap = free_stretches((0.0, slice_die_width), over_slice)
    print()
    print("Slice %s: die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um (%.0f um2), margins %.2f and %.2f um" % (
        args.slice_def, slice_die_width, slice_die_height, slice_die_width * slice_die_height,
        core_width, core_height, core_width * core_height, margin_x, margin_y))
    for memory in window_memories:
        x1, y1, x2, y2 = memory["box"]
        print("  %-22s %-32s at (%.2f, %.2f), %.2f x %.2f um, halo %.2f um" % (
            memory["name"], memory["master"], x1, y1, x2 - x1, y2 - y1, memory["halo"][0]))
    print("  %d north pins from x %.2f to %.2f um (%.2f um); free between the window memories' halos: %s" % (
        len(north_pins), pin_span[0], pin_span[1], pin_span[1] - pin_span[0],
        ", ".join("%.2f to %.2f" % stretch for stretch in window_gap)))
    print("  not under a histogram memory or halo of u_slice0, in slice coordinates: %s" % (
        ", ".join("%.2f to %.2f" % stretch for stretch in hist_gap)))

    # Check that the outline formula rebuilds today's top
    config = {name: setting(settings, name, args.top_config)
              for name in ("SLICE_CHANNEL", "END_COLUMN", "STRIP_HEIGHT", "BAND_HEIGHT", "HIST_HEIGHT")}
    memory_width, memory_height = masters[memory_master][:2]
    plan = {"channel": config["SLICE_CHANNEL"], "end_column": config["END_COLUMN"],
            "strip": config["STRIP_HEIGHT"], "hist_height": config["HIST_HEIGHT"],
            "memory_size": (memory_width, memory_height), "memory_halo": memories[0]["halo"][:2]}
    band_rows_today = round(config["BAND_HEIGHT"] / ROW_HEIGHT)
    model = top_outline(slice_width, slice_height, band_rows_today, plan)
    measured = (die_width, die_height, core_top, boxes)
    if (any(abs(a - b) > 0.005 for a, b in zip(model[:3], measured[:3]))
            or any(abs(a - b) > 0.005 for box_a, box_b in zip(model[3], boxes) for a, b in zip(box_a, box_b))):
        fail("the outline formula gives %.2f x %.2f um, core top %.2f, not the layout's %.2f x %.2f, %.2f" % (
            model[0], model[1], model[2], die_width, die_height, core_top))
    model_area = logic_area(model[0], plan["strip"] + slice_height, model[2] - memory_height, model[2], model[3])
    if abs(model_area[0] - area_today) > 1:
        fail("the outline model's band area differs from the layout's")
    progress("the outline formula rebuilds the routed top's die, core top and memory places")

    # Estimate the narrower, taller slices
    slice_core_area = core_width * core_height
    window_width, window_height = (window_memories[0]["box"][2] - window_memories[0]["box"][0],
                                   window_memories[0]["box"][3] - window_memories[0]["box"][1])
    window_halo = window_memories[0]["halo"][0]
    widths = [round(float(value) / SITE_WIDTH) * SITE_WIDTH for value in args.widths.split(",")]
    print()
    print("Outline estimate: slice core area kept at %.0f um2 or more, whole rows; band cells %.0f um2; "
          "die area goal %.0f um2" % (slice_core_area, band_cells, die_area_goal))
    header = ("width", "rows", "slice h", "slice um2", "die w", "die h", "die um2", "vs goal", "logic um2",
              "density", "gaps um2")
    print("  %8s %4s %8s %9s %8s %7s %9s %9s %9s %7s %8s" % header)
    estimates = [(slice_width, band_rows_today)] + [(w, r) for w in widths for r in map(int, args.band_rows.split(","))]
    for width, band_rows in estimates:
        core_rows = math.ceil(slice_core_area / (width - 2 * margin_x) / ROW_HEIGHT - 1e-9)
        height = slice_height if width == slice_width else core_rows * ROW_HEIGHT + 2 * margin_y
        outline_width, outline_height, outline_core_top, outline_boxes = top_outline(width, height, band_rows, plan)
        area = outline_width * outline_height
        logic, gap_area = logic_area(outline_width, plan["strip"] + height, outline_core_top - memory_height,
                                     outline_core_top, outline_boxes)
        print("  %8.2f %4d %8.2f %9.0f %8.2f %7.2f %9.0f %+9.0f %9.0f %6.1f%% %8.0f" % (
            width, band_rows, height, width * height, outline_width, outline_height, area, area - die_area_goal,
            logic, 100 * band_cells / logic, gap_area))
    print("  density is the band and histogram-row gap cells over the logic area; PLACE_DENSITY %.2f" % place_density)

    # Place the window memories and north pins in each narrower slice
    print()
    print("Window memories and north pins (%d pins over %.2f um), slice coordinates" % (
        len(north_pins), pin_span[1] - pin_span[0]))
    for width in widths:
        width_core = width - 2 * margin_x
        core_rows = math.ceil(slice_core_area / width_core / ROW_HEIGHT - 1e-9)
        beside = 2 * (window_width + 2 * window_halo)
        if beside <= width_core:
            print("  %.2f: the window memories fit side by side (%.2f um of %.2f um)" % (width, beside, width_core))
            continue
        stacked = 2 * (window_height + 2 * window_halo)
        west = (margin_x, margin_x + window_width + window_halo)
        east = (width - margin_x - window_width - window_halo, width - margin_x)
        centre_covered = west[1] > width / 2 and east[0] < width / 2
        height = core_rows * ROW_HEIGHT + 2 * margin_y
        outline = top_outline(width, height, band_rows_today, plan)
        over = [(b[0] - end_column, b[2] - end_column) for b in outline[3][:MEMORIES_PER_SLICE]]
        print("  %.2f: side by side they need %.2f um of a %.2f um core, stacked %.2f um of %.2f um; a stack "
              "flush west covers %.2f to %.2f, flush east %.2f to %.2f, the centre %.2f %s" % (
                  width, beside, width_core, stacked, core_rows * ROW_HEIGHT, *west, *east, width / 2,
                  "either way" if centre_covered else "only one way"))
        print("    histogram memories over the slice, halos included: %s" % (
            ", ".join("%.2f to %.2f" % span for span in over)))
        for side, covered in (("east of a west stack", west), ("west of an east stack", east)):
            free = free_stretches((margin_x, width - margin_x), [covered])
            open_north = [part for span in free for part in free_stretches(span, over)]
            longest = max((b - a for a, b in open_north), default=0.0)
            print("    north edge %s: %s clear of the window memories, longest stretch also clear of the "
                  "histogram memories %.2f um" % (side, ", ".join("%.2f to %.2f" % part for part in free), longest))
        if width == widths[0]:
            print("    histogram memories of the top at x %s" % (
                ", ".join("%.2f" % (box[0] + plan["memory_halo"][0]) for box in outline[3])))
            outline_gaps = free_stretches((0.0, outline[0]), [(b[0], b[2]) for b in outline[3]])
            print("    histogram-row gaps between halos (um): %s, %.2f in all" % (
                ", ".join("%.2f" % (b - a) for a, b in outline_gaps), sum(b - a for a, b in outline_gaps)))
    progress("done")


if __name__ == "__main__":
    sys.exit(main())
