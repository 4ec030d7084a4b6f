"""Draws the README's floorplan picture from the outlines that scripts/layout_picture.tcl writes."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600  # pixels
MARGIN = (62.0, 22.0, 44.0, 26.0)  # um west, south, east and north of the die, for the labels
TEXT = 4.2  # um

MACRO_NAMES = [
    (r"u_zs\.u_bank_(\d+)\.", "bank {0}"),
    (r"u_scoreboard\.u_tags\.", "scoreboard tags"),
    (r"u_out_queue\.u_store\.", "output queue"),
]

# Port groups in the order of the legend, each with its fill colour.
PIN_GROUPS = [
    ("tri_", "triangle input", 0xD62728),
    ("quad_", "quad output", 0x1F77B4),
    ("kill_", "kill output", 0x9467BD),
    ("s_axi_", "AXI4-Lite", 0x2CA02C),
    ("scan_", "scan", 0x8C564B),
    ("", "clocks and resets", 0x000000),
]


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def pin_group(name):
    for index, (prefix, _, _) in enumerate(PIN_GROUPS):
        if prefix and name.startswith(prefix):
            return index
    return len(PIN_GROUPS) - 1


def read_geometry(path):
    shapes = {"macro": [], "cell": [], "region": [], "pin": []}
    with open(path) as geometry:
        for line in geometry:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "core"):
                shapes[kind] = db.DBox(*map(float, fields[1:5]))
            elif kind == "cell":
                shapes["cell"].append(db.DBox(*map(float, fields[1:5])))
            elif kind in ("macro", "region", "pin"):
                shapes[kind].append((fields[1], db.DBox(*map(float, fields[2:6]))))
            else:
                raise ValueError(f"{path}: unknown line: {line.strip()}")
    for kind in ("die", "core"):
        if kind not in shapes:
            raise ValueError(f"{path}: no {kind} outline")
    return shapes


def add_text(cell, layer, string, x, y, size=TEXT, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter,
             rotation=0):
    text = db.DText(string, db.DTrans(rotation, False, db.DVector(x, y)))
    text.size = size
    text.halign = halign
    text.valign = valign
    cell.shapes(layer).insert(text)


def main(geometry_path, picture_path):
    shapes = read_geometry(geometry_path)
    die = shapes["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gunwale_hsr")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = layout.layer(number, 0, name)
        return layers[name]

    # OUTLINES AND CELLS
    top.shapes(layer("die", 1)).insert(die)
    top.shapes(layer("core", 2)).insert(shapes["core"])
    for box in shapes["cell"]:
        top.shapes(layer("cells", 3)).insert(box)

    # MACROS
    for name, box in shapes["macro"]:
        top.shapes(layer("macros", 4)).insert(box)
        label = macro_label(name)
        if box.width() >= 0.65 * TEXT * len(label):
            add_text(top, layer("labels", 20), label, box.center().x, box.center().y)
        elif die.right - box.right < 5.0:
            add_text(top, layer("labels", 20), label, die.right + 3.0, box.center().y, TEXT, db.HAlign.HAlignLeft)
        else:
            add_text(top, layer("labels", 20), label, box.center().x, die.bottom - 5.0)

    # REGIONS
    for name, box in shapes["region"]:
        outer = db.DBox(box.left - 0.6, box.bottom - 0.6, box.right + 0.6, box.top + 0.6)
        ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(box.to_itype(layout.dbu))
        top.shapes(layer("region", 5)).insert(ring)
        add_text(top, layer("region_labels", 21), name, box.left + 1.5, box.bottom + 1.5, TEXT,
                 db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)

    # PINS
    # Each pin is drawn as a short tick from its edge, far larger than the pin, so that the groups show.
    members = {index: [] for index in range(len(PIN_GROUPS))}
    for name, box in shapes["pin"]:
        members[pin_group(name)].append(box)
    for index, boxes in members.items():
        if not boxes:
            continue
        pin_layer = layer(f"pins_{index}", 10 + index)
        sides = {}
        for box in boxes:
            center = box.center()
            distances = {
                "west": center.x - die.left, "east": die.right - center.x,
                "south": center.y - die.bottom, "north": die.top - center.y,
            }
            side = min(distances, key=distances.get)
            sides.setdefault(side, []).append(center)
            if side in ("north", "south"):
                edge = die.top if side == "north" else die.bottom
                step = 4.0 if side == "north" else -4.0
                tick = db.DBox(center.x - 0.15, min(edge, edge + step), center.x + 0.15, max(edge, edge + step))
            else:
                edge = die.right if side == "east" else die.left
                step = 4.0 if side == "east" else -4.0
                tick = db.DBox(min(edge, edge + step), center.y - 0.15, max(edge, edge + step), center.y + 0.15)
            top.shapes(pin_layer).insert(tick)
        for side, centers in sides.items():
            _, title, _ = PIN_GROUPS[index]
            label = f"{title} ({len(centers)})"
            if side in ("north", "south"):
                x = sum(point.x for point in centers) / len(centers)
                half = 0.3 * TEXT * len(label)
                x = min(max(x, die.left - MARGIN[0] + half), die.right + MARGIN[2] - half)
                y = die.top + 9.0 if side == "north" else die.bottom - 9.0
                if index % 2:
                    y += 6.0 if side == "north" else -6.0
                if side == "south":
                    y -= 8.0
                add_text(top, layer(f"pin_labels_{index}", 30 + index), label, x, y)
            else:
                y = sum(point.y for point in centers) / len(centers)
                x = die.right + 5.0 if side == "east" else die.left - 5.0
                halign = db.HAlign.HAlignLeft if side == "east" else db.HAlign.HAlignRight
                add_text(top, layer(f"pin_labels_{index}", 30 + index), label, x, y, TEXT, halign)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", str(TEXT))
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    stream = picture_path + ".gds"
    layout.write(stream)
    view.load_layout(stream, False)
    view.max_hier()

    styles = {
        "die": (0xFFFFFF, 0x000000, 1, 1),
        "core": (0xF4F4F4, 0x888888, 1, 0),
        "cells": (0x9EC5E8, 0x9EC5E8, 0, 0),
        "macros": (0xF5B041, 0x7E5109, 1, 0),
        "region": (0xC0392B, 0xC0392B, 0, 0),
        "labels": (0x000000, 0x000000, 1, 0),
        "region_labels": (0xC0392B, 0xC0392B, 1, 0),
    }
    for index_group, (_, _, color) in enumerate(PIN_GROUPS):
        styles[f"pins_{index_group}"] = (color, color, 0, 0)
        styles[f"pin_labels_{index_group}"] = (color, color, 1, 0)
    view.clear_layers()
    order = ["die", "core", "cells", "macros", "region", "labels", "region_labels"]
    order += [name for name in layers if name not in order]
    for name in order:
        if name not in layers:
            continue
        fill, frame, width, _ = styles[name]
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = width
        node.name = name
        if name == "die":
            node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

    area = db.DBox(die.left - MARGIN[0], die.bottom - MARGIN[1], die.right + MARGIN[2], die.top + MARGIN[3])
    height = int(round(WIDTH * area.height() / area.width()))
    view.zoom_box(area)
    view.save_image_with_options(picture_path, WIDTH, height, 0, 0, 0, area, False)
    os.remove(stream)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py GEOMETRY PICTURE")
    main(sys.argv[1], sys.argv[2])
