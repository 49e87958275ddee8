"""Layers whose drawn shapes differ between a base GDS and a metal-only ECO of it, named by the kit's layer map."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYOUT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
SOURCE = re.compile(r"^(\d+)/(\d+)(?:@\d+)?$")
NAME = re.compile(r"^\d+\s*/\s*\d+\s+(\S+)\s*(.*)$")
GDS_HEADER = b"\x00\x06\x00\x02"
GZIP_MAGIC = b"\x1f\x8b"
MAP_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")


class MaskError(Exception):
    pass


def layer_class(layer):
    if re.fullmatch(r"M\d+", layer):
        return "metal"
    if re.fullmatch(r"V\d+", layer):
        return "via"
    return "base"


def mask_order(layer):
    return int(layer[1:])


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer map {path}: {error}") from None


# Kit layer map
def read_layer_map(properties_path, technology_path):
    """{(layer, datatype): (layer name, purpose)} from the .lyp, and from the .lyt's LEF/DEF map
    for the entries that the .lyp leaves without a name."""
    names = {}
    for entry in read_xml(properties_path).iter("properties"):
        source = SOURCE.match((entry.findtext("source") or "").strip())
        name = NAME.match((entry.findtext("name") or "").strip())
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = (name.group(1), name.group(2))
    if not names:
        raise MaskError(f"{properties_path} names no layer")

    for layer_map in read_xml(technology_path).iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
            layer_name, _, purpose = name.strip().partition(".")
            names.setdefault((int(layer), int(datatype)), (layer_name, purpose.lower() or "drawing"))
    return names


def read_gds(path, top):
    try:
        with open(path, "rb") as handle:
            start = handle.read(4)
    except OSError as error:
        raise MaskError(f"cannot read {path}: {error.strerror}") from None

    # KLayout reads DEF, OASIS and more under any name; only a GDS stream, plain or gzipped, is taken
    if start != GDS_HEADER and start[:2] != GZIP_MAGIC:
        raise MaskError(f"cannot read {path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {str(error).splitlines()[0]}") from None
    cell = layout.cell(top)
    if cell is None:
        raise MaskError(f"top cell {top} is missing in {path}")
    return layout, cell


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


# XOR of every layer in one tiled pass
def compare(base, changed, threads, tile_um):
    """{(layer, datatype): (base polygons, changed polygons, differing polygons, differing area in um2)}."""
    base_layout, base_cell = base
    changed_layout, changed_cell = changed
    base_layers = layers_of(base_layout)
    changed_layers = layers_of(changed_layout)
    keys = sorted(set(base_layers) | set(changed_layers))

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.dbu = base_layout.dbu
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        for prefix, layout, cell, layers in (("base", base_layout, base_cell, base_layers),
                                             ("changed", changed_layout, changed_cell, changed_layers)):
            if key in layers:
                processor.input(f"{prefix}{number}", layout, cell.cell_index(), layers[key])
            else:
                processor.input(f"{prefix}{number}", db.Region())
        outputs[key] = db.Region()
        processor.output(f"xor{number}", outputs[key])
        script.append(f"_output(xor{number}, base{number} ^ changed{number}, true)")
    processor.queue(";\n".join(script))
    processor.execute("eco masks")

    # Polygons cut at tile edges are joined again by the merge
    area_scale = base_layout.dbu ** 2
    results = {}
    for key in keys:
        difference = outputs[key].merged()
        counts = [db.Region(cell.begin_shapes_rec(layers[key])).count() if key in layers else 0
                  for _, cell, layers in ((base_layout, base_cell, base_layers),
                                          (changed_layout, changed_cell, changed_layers))]
        results[key] = (counts[0], counts[1], difference.count(), difference.area() * area_scale)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="GDS of the base")
    parser.add_argument("--changed", required=True, help="GDS of the changed block")
    parser.add_argument("--top", required=True, help="cell compared, flattened")
    parser.add_argument("--out", required=True, help="TSV of the layer table")
    parser.add_argument("--layer-properties", default=os.path.join(KIT_LAYOUT, "asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(KIT_LAYOUT, "asap7.lyt"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=50.0)
    args = parser.parse_args()
    started = time.monotonic()
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        names = read_layer_map(args.layer_properties, args.technology)
        base = read_gds(args.base, args.top)
        changed = read_gds(args.changed, args.top)
        if abs(base[0].dbu - changed[0].dbu) > 1e-12:
            raise MaskError(f"database units differ: {base[0].dbu} um in {args.base}, "
                            f"{changed[0].dbu} um in {args.changed}")
        results = compare(base, changed, args.threads, args.tile_um)
    except MaskError as error:
        print(f"eco masks: FAIL {error}")
        return 1

    # Layer table
    rows = []
    for key, (base_polygons, changed_polygons, polygons, area) in results.items():
        layer, purpose = names.get(key, ("(not in the map)", ""))
        kind = layer_class(layer) if key in names else "unmapped"
        rows.append([f"{key[0]}/{key[1]}", f"{layer} {purpose}".strip(), kind, str(base_polygons),
                     str(changed_polygons), str(polygons), f"{area:.6f}", "yes" if polygons else "no"])
    header = ["layer", "name", "class", "base polygons", "changed polygons", "xor polygons", "xor um2", "differs"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    with open(args.out, "w") as out:
        for row in [[title.replace(" ", "_") for title in header]] + rows:
            out.write("\t".join(row) + "\n")
    print(f"compared {len(rows)} layers of {args.top} in {time.monotonic() - started:.1f} s, {args.threads} threads")

    # Verdict
    differ = [row for row in rows if row[7] == "yes"]
    unmapped = [row[0] for row in rows if row[2] == "unmapped"]
    base_differs = [f"{row[0]} {row[1]}" for row in differ if row[2] == "base"]
    faults = []
    if unmapped:
        faults.append("not in the layer map: " + ", ".join(unmapped))
    if base_differs:
        faults.append("base layer differs: " + ", ".join(base_differs))
    if faults:
        print(f"eco masks: FAIL {'; '.join(faults)}")
        return 1

    # A mask is one layer name, whatever the purposes drawn on it
    masks = {kind: sorted({row[1].split()[0] for row in differ if row[2] == kind}, key=mask_order)
             for kind in ("metal", "via")}
    print("masks to order: " + (" ".join(masks["metal"] + masks["via"]) or "none"))
    print(f"eco masks: PASS {len(masks['metal'])} metal and {len(masks['via'])} via layers differ, no base layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
