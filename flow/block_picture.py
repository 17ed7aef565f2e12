import re
import struct
import zlib

import numpy
import pya

# COLOURS (red, green, blue) on a dark ground, as the flow's other pictures
BACKGROUND = (16, 18, 22)
OUTSIDE = (8, 9, 11)
# The top first, then the partitions in the order that the top's DEF first names them.
LEVEL_COLOURS = [(120, 224, 110), (255, 150, 40), (70, 160, 255), (230, 90, 200), (240, 230, 80)]
MACRO_FILL = (196, 198, 208)
MACRO_EDGE = (250, 250, 255)
# Brightness follows the square root of the density of placed cells (so that the top's sparse buffers show), full at
# DENSITY_FULL, in DENSITY_STEPS steps (few colours keep the file small), with a faint tint where a level has none.
DENSITY_FULL = 0.8
DENSITY_STEPS = 12
TINT = 0.10
BLUR_UM = 1.5
LEGEND_PX = 62
MARGIN_PX = 12

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_lefs(paths):
    """Size (microns) and class of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Design name, units, die box and component placements of a DEF (DIEAREA as its first and third points)."""
    design, units, die, components = None, 1000, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = PLACEMENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
    return design, units, die, components


def place_box(box, size, x, y, orient):
    """A box (in the master's own frame, origin at its lower left) placed by DEF at (x, y) with orientation orient."""
    w, h = size
    lx, ly, ux, uy = box
    if orient == "N":
        out = (lx, ly, ux, uy)
    elif orient == "S":
        out = (w - ux, h - uy, w - lx, h - ly)
    elif orient == "FN":
        out = (w - ux, ly, w - lx, uy)
    elif orient == "FS":
        out = (lx, h - uy, ux, h - ly)
    elif orient == "W":
        out = (h - uy, lx, h - ly, ux)
    elif orient == "E":
        out = (ly, w - ux, uy, w - lx)
    elif orient == "FW":
        out = (ly, lx, uy, ux)
    elif orient == "FE":
        out = (h - uy, w - ux, h - ly, w - lx)
    else:
        raise ValueError(f"unknown orientation {orient}")
    return (x + out[0], y + out[1], x + out[2], y + out[3])


def is_physical(master):
    return master["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"))


def def_design(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                return line.split()[1]
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{path}: no DESIGN line")


def level_contents(path, masters, partitions):
    """A level's die, its logic cells (centre x, centre y, area, in DBU of the level), its macros (box, master,
    instance) and its instances of partitions (instance, master, x, y, orientation)."""
    design, units, die, components = read_def(path)
    cells, macros, blocks = [], [], []
    for name, master_name, x, y, orient in components:
        if master_name in partitions:
            blocks.append((name, master_name, x, y, orient))
            continue
        master = masters.get(master_name)
        if master is None:
            raise SystemExit(f"{path}: {name}: no LEF gives master {master_name}")
        w, h = (round(v * units) for v in master["size"])
        box = place_box((0, 0, w, h), (w, h), x, y, orient)
        if master["class"].startswith("BLOCK"):
            macros.append((box, master_name, name))
        elif is_physical(master):
            continue
        else:
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, w * h))
    return {"design": design, "units": units, "die": die, "cells": numpy.array(cells, dtype=float).reshape(-1, 3),
            "macros": macros, "blocks": blocks}


def box_blur(array, radius):
    """Mean over a (2 radius + 1) square, twice, which is close to a Gaussian."""
    for _ in range(2):
        for axis in (0, 1):
            padded = numpy.concatenate([numpy.zeros_like(numpy.take(array, [0], axis=axis))] * (radius + 1)
                                       + [array] + [numpy.zeros_like(numpy.take(array, [0], axis=axis))] * radius,
                                       axis=axis)
            total = numpy.cumsum(padded, axis=axis)
            n = array.shape[axis]
            upper = numpy.take(total, range(2 * radius + 1, 2 * radius + 1 + n), axis=axis)
            lower = numpy.take(total, range(0, n), axis=axis)
            array = (upper - lower) / (2 * radius + 1)
    return array


def png_bytes(rgb):
    """An RGB array as PNG bytes, for Qt to read."""
    height, width, _ = rgb.shape
    raw = numpy.concatenate([numpy.zeros((height, 1), dtype=numpy.uint8), rgb.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw.tobytes(), 6))
            + chunk(b"IEND", b""))


def qcolour(rgb, alpha=255):
    return pya.QColor(rgb[0], rgb[1], rgb[2], alpha)


def text_font(size, bold):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(bold)
    return font


def text_width(text, size, bold):
    metrics = pya.QFontMetrics(text_font(size, bold))
    return metrics.horizontalAdvance(text) if hasattr(metrics, "horizontalAdvance") else metrics.width(text)


def draw_text(painter, x, y, text, size, colour, bold=True, align="centre"):
    """Text whose baseline has its centre (or left or right end) at (x, y); gives its width."""
    width = text_width(text, size, bold)
    left = {"centre": x - width / 2, "left": x, "right": x - width}[align]
    path = pya.QPainterPath()
    path.addText(pya.QPointF(left, y), text_font(size, bold), text)
    painter.fillPath(path, pya.QBrush(qcolour(colour)))
    return width


def main(top_def, part_defs, lefs, out, period_ps=None, width=1400):
    masters = read_lefs(lefs)
    part_paths = {def_design(path): path for path in part_defs}
    top = level_contents(top_def, masters, part_paths)
    parts = {name: level_contents(path, masters, part_paths) for name, path in part_paths.items()}
    units = top["units"]
    for name, level in parts.items():
        if level["units"] != units:
            raise SystemExit(f"{name}: DEF units {level['units']} differ from the top's {units}")

    # Levels in order: the top, then the partitions as the top first names them.
    order = [top["design"]]
    for _, master_name, *_ in top["blocks"]:
        if master_name in parts and master_name not in order:
            order.append(master_name)
    for name, level in parts.items():
        if level["blocks"]:
            raise SystemExit(f"{name} holds partitions itself, which this picture does not draw")
    colour_of = {name: LEVEL_COLOURS[i % len(LEVEL_COLOURS)] for i, name in enumerate(order)}

    # Pixel frame: the top's die, width pixels across with a margin, y upwards in microns and downwards in pixels.
    dx0, dy0, dx1, dy1 = top["die"]
    scale = (width - 2 * MARGIN_PX) / (dx1 - dx0)
    plot_h = int(round((dy1 - dy0) * scale))
    height = plot_h + 2 * MARGIN_PX + LEGEND_PX

    def to_px(x, y):
        return MARGIN_PX + (x - dx0) * scale, MARGIN_PX + (dy1 - y) * scale

    def px_box(box):
        x0, y1 = to_px(box[0], box[1])
        x1, y0 = to_px(box[2], box[3])
        return x0, y0, x1, y1

    def px_slices(box):
        x0, y0, x1, y1 = px_box(box)
        return slice(int(round(y0)), int(round(y1))), slice(int(round(x0)), int(round(x1)))

    # Every level's instances in top coordinates: (level name, instance name, outline box, placement).
    instances = [(top["design"], None, top["die"], (0, 0, "N"))]
    for name, master_name, x, y, orient in top["blocks"]:
        die = parts[master_name]["die"]
        size = (die[2] - die[0], die[3] - die[1])
        instances.append((master_name, name, place_box((0, 0) + size, size, x, y, orient), (x, y, orient)))

    owner = numpy.full((height, width), -1, dtype=numpy.int16)
    area = numpy.zeros((len(order), height, width))
    macro_boxes = []
    cell_counts = {name: 0 for name in order}
    instance_counts = {name: 0 for name in order}
    # Each pixel belongs to the level drawn last over it: the top's die, then the partitions over it.
    for level_name, inst_name, outline, (x, y, orient) in instances:
        level = top if inst_name is None else parts[level_name]
        index = order.index(level_name)
        owner[px_slices(outline)] = index
        instance_counts[level_name] += 1
        cells = level["cells"]
        cell_counts[level_name] = len(cells)
        if inst_name is None:
            centres_x, centres_y = cells[:, 0], cells[:, 1]
            boxes = [m[0] for m in level["macros"]]
        else:
            die = level["die"]
            size = (die[2] - die[0], die[3] - die[1])
            # Cell centres placed as points (boxes of no size).
            lx, ly = cells[:, 0] - die[0], cells[:, 1] - die[1]
            centres_x, centres_y, _, _ = place_box((lx, ly, lx, ly), size, x, y, orient)
            boxes = [place_box((m[0][0] - die[0], m[0][1] - die[1], m[0][2] - die[0], m[0][3] - die[1]), size,
                               x, y, orient) for m in level["macros"]]
        px, py = to_px(centres_x, centres_y)
        cols = numpy.clip(px.astype(int), 0, width - 1)
        rows = numpy.clip(py.astype(int), 0, height - 1)
        numpy.add.at(area[index], (rows, cols), cells[:, 2] / units ** 2)
        macro_boxes.extend(boxes)

    is_macro = numpy.zeros((height, width), dtype=bool)
    for box in macro_boxes:
        is_macro[px_slices(box)] = True

    # Density: the cell area of each level near a pixel over that level's free area near it (macros taken out).
    pixel_um2 = (1 / (scale * units)) ** 2
    radius = max(1, int(round(BLUR_UM * units * scale)))
    rgb = numpy.empty((height, width, 3))
    rgb[:] = OUTSIDE
    background = numpy.array(BACKGROUND, dtype=float)
    for index, name in enumerate(order):
        free = (owner == index) & ~is_macro
        cover = box_blur(free * pixel_um2, radius)
        density = numpy.where(cover > 0, box_blur(area[index], radius) / numpy.maximum(cover, 1e-12), 0)
        steps = numpy.round(numpy.sqrt(numpy.clip(density / DENSITY_FULL, 0, 1)) * DENSITY_STEPS) / DENSITY_STEPS
        weight = TINT + (1 - TINT) * steps
        colour = numpy.array(colour_of[name], dtype=float)
        mix = background + (colour - background) * weight[..., None]
        rgb[owner == index] = mix[owner == index]
    rgb[is_macro] = MACRO_FILL
    rgb[plot_h + 2 * MARGIN_PX:, :] = BACKGROUND

    image = pya.QImage()
    image.loadFromData(png_bytes(numpy.round(rgb).astype(numpy.uint8)))
    image = image.convertToFormat(pya.QImage.Format_RGB32)
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # Outlines: the macros, then the top's die and each partition instance in its level's colour.
    pen = pya.QPen(qcolour(MACRO_EDGE))
    pen.setWidthF(1.0)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush())
    for box in macro_boxes:
        x0, y0, x1, y1 = px_box(box)
        painter.drawRect(pya.QRectF(x0 + 0.5, y0 + 0.5, x1 - x0 - 1, y1 - y0 - 1))
    for level_name, inst_name, outline, _ in instances:
        pen = pya.QPen(qcolour(colour_of[level_name]))
        pen.setWidthF(2.0 if inst_name else 1.5)
        painter.setPen(pen)
        x0, y0, x1, y1 = px_box(outline)
        painter.drawRect(pya.QRectF(x0 + 1, y0 + 1, x1 - x0 - 2, y1 - y0 - 2))

    # Names of the partition instances, with their masters, on a dark plate at the centre of each.
    for level_name, inst_name, outline, _ in instances:
        if inst_name is None:
            continue
        x0, y0, x1, y1 = px_box(outline)
        size = max(14, min(28, int((x1 - x0) / 11)))
        small = int(size * 0.62)
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        plate_w = max(text_width(inst_name, size, True), text_width(level_name, small, False)) + size
        plate_h = size + small + size * 0.7
        painter.setPen(pya.QPen(qcolour(colour_of[level_name])))
        painter.setBrush(pya.QBrush(qcolour(BACKGROUND, 210)))
        painter.drawRoundedRect(pya.QRectF(centre_x - plate_w / 2, centre_y - plate_h / 2, plate_w, plate_h), 5, 5)
        draw_text(painter, centre_x, centre_y - plate_h / 2 + size * 0.3 + size * 0.8, inst_name, size,
                  (255, 255, 255))
        draw_text(painter, centre_x, centre_y + plate_h / 2 - size * 0.35 - small * 0.15, level_name, small,
                  colour_of[level_name], bold=False)

    # Legend: the top's name and clock, what each colour is, and a scale bar, in two rows.
    row1 = plot_h + 2 * MARGIN_PX + 18
    row2 = row1 + 26
    title = top["design"] + ", routed" + (f", {1e6 / float(period_ps):.1f} MHz" if period_ps else "")
    x = MARGIN_PX + draw_text(painter, MARGIN_PX, row1 + 6, title, 17, (255, 255, 255), align="left") + 24

    def swatch(x, colour, edge, text):
        painter.setPen(pya.QPen(qcolour(edge)))
        painter.setBrush(pya.QBrush(qcolour(colour)))
        painter.drawRect(pya.QRectF(x + 0.5, row1 - 7.5, 15, 15))
        return x + 22 + draw_text(painter, x + 22, row1 + 6, text, 15, (225, 225, 225), bold=False,
                                  align="left") + 22

    for name in order:
        many = instance_counts[name] > 1
        x = swatch(x, colour_of[name], colour_of[name], f"{name}{f' (x{instance_counts[name]})' if many else ''}: "
                   f"{cell_counts[name]:,} cells{' each' if many else ''}")
    swatch(x, MACRO_FILL, MACRO_EDGE, f"SRAM macros: {len(macro_boxes)}")
    draw_text(painter, MARGIN_PX, row2 + 6, "Placed logic cells of each level (fill, decap and tap cells left out), "
              f"brighter where denser (full at {DENSITY_FULL:.0%} of the free area); wires and the power grid are "
              "not drawn.", 14, (170, 170, 170), bold=False, align="left")

    bar_um = 50
    bar_px = bar_um * units * scale
    right = width - MARGIN_PX - 2
    pen = pya.QPen(qcolour((225, 225, 225)))
    pen.setWidthF(2.0)
    painter.setPen(pen)
    painter.drawLine(pya.QLineF(right - bar_px, row2, right, row2))
    painter.drawLine(pya.QLineF(right - bar_px, row2 - 5, right - bar_px, row2 + 5))
    painter.drawLine(pya.QLineF(right, row2 - 5, right, row2 + 5))
    draw_text(painter, right - bar_px - 8, row2 + 5, f"{bar_um} \u00b5m", 14, (225, 225, 225), bold=False,
              align="right")
    painter.end()

    # The file says what made it (the paths of the build are left out).
    image.setText("Software", "Headsail-MRE flow/block_picture.py, in KLayout")
    image.setText("Description", "Generated by flow/block_picture.py from the routed DEFs (final.def) of "
                  + ", ".join(order) + "; do not edit by hand")
    if not image.save(out, "PNG"):
        raise SystemExit(f"could not write {out}")
    print(f"{out}: {width} x {height} pixels; " + ", ".join(
        f"{name} {cell_counts[name]} logic cells x {instance_counts[name]}" for name in order)
        + f"; {len(macro_boxes)} macros")


main(top_def, part_defs.split(), lefs.split(), out,  # noqa: F821 (KLayout's -rd variables)
     period_ps=globals().get("period_ps"), width=int(globals().get("width", 1400)))
