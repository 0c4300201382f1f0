# GDS streaming from the final DEF

import os
import re
import sys

import klayout.db as kdb


# A routed path in the DEF may end, or start, with a short segment whose extension is given as 0, such as
# "( 224580 * ) ( 224577 * 0 )" after a via. The database draws each segment of a path with the layer's default
# extension at both ends unless it is given, so there the segment before the stub reaches half a width past the
# stub's inner point and covers the stub. KLayout's DEF reader joins such a path into one with extension 0 at that
# end ("Joining path ... because of short-edged begin or end segments"), which ends it at the stub's outer point
# and drops the rest of the default extension: 5 such shapes on M2 were missing from the GDS of run r08. A stub no
# longer than half the layer's width is therefore left out of the copy of the DEF that is streamed: the segment
# next to it, with its default extension, covers the same area as the database's two shapes. A path that is the
# stub alone is kept: left out, the GDS of run r10 lacked 4 such shapes.
POINT_END = {"NEW", ";", "+"}
VIA_NAME = re.compile(r"^VIA(\d)(\d)(?:_|$)")


def layer_half_widths(tech_lef):
    """Half the default width of each routing layer, in DEF units (1000 a micron)."""
    half = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in half:
                half[layer] = round(float(words[1]) * 1000) // 2
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return half


def parse_points(tokens):
    """Index the points of a net statement: start, end (index of ')'), fields, resolved x and y, path layer,
    whether the point is the first of its path, and the index of the previous point of the path if the element
    before it is that point (not a via)."""
    points = []
    layer = None
    x = y = None
    first = False
    previous = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and i + 1 < len(tokens):
            layer = tokens[i + 1]
            first = True
            previous = None
            i += 2
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", i)
            fields = tokens[i + 1:end]
            if len(fields) in (2, 3) and all(f == "*" or f.lstrip("-").isdigit() for f in fields[:2]):
                x = x if fields[0] == "*" else int(fields[0])
                y = y if fields[1] == "*" else int(fields[1])
                points.append({"start": i, "end": end, "fields": fields, "x": x, "y": y, "layer": layer,
                               "first": first, "previous": previous})
                previous = len(points) - 1
                first = False
                i = end + 1
                continue
        if token in (";", "+"):
            layer = None
        elif layer is not None and token != "(":
            # A via takes the path to its other layer; a via of an unknown name ends the search in this path
            via = VIA_NAME.match(token)
            if via is None:
                layer = None
            else:
                lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = upper if layer == lower else lower
        previous = None
        i += 1
    return points


def drop_short_stubs(statement, half_widths):
    """The statement with the short zero-extension stubs left out, and the number left out."""
    tokens = statement.split()
    points = parse_points(tokens)
    drop = set()
    replace = {}
    dropped = 0
    for index, point in enumerate(points):
        fields = point["fields"]
        if len(fields) != 3 or fields[2] != "0":
            continue
        half = half_widths.get(point["layer"])
        if half is None:
            continue
        following = tokens[point["end"] + 1] if point["end"] + 1 < len(tokens) else ";"
        before = points[point["previous"]] if point["previous"] is not None else None
        # The stub ends a path whose segment before it lies on the same layer
        if before is not None and not before["first"] and len(before["fields"]) == 2 and following in POINT_END:
            if abs(point["x"] - before["x"]) + abs(point["y"] - before["y"]) <= half:
                drop.update(range(point["start"], point["end"] + 1))
                dropped += 1
            continue
        # The stub starts a path that goes on from its other end on the same layer: a path of the stub alone is kept
        if (point["first"] and index + 2 < len(points) and points[index + 1]["previous"] == index
                and points[index + 2]["previous"] == index + 1):
            after = points[index + 1]
            if len(after["fields"]) == 2 and abs(point["x"] - after["x"]) + abs(point["y"] - after["y"]) <= half:
                drop.update(range(point["start"], point["end"] + 1))
                replace[after["start"] + 1] = str(after["x"])
                replace[after["start"] + 2] = str(after["y"])
                dropped += 1
    if not dropped:
        return statement, 0
    kept = [replace.get(i, token) for i, token in enumerate(tokens) if i not in drop]
    return " ".join(kept) + "\n", dropped


def streamed_def(def_file, tech_lef, out_file):
    """Write the copy of the DEF to stream, and return the number of stubs left out."""
    half_widths = layer_half_widths(tech_lef)
    with open(def_file) as source:
        text = source.read()
    start = text.find("\nNETS ")
    stop = text.find("\nEND NETS", start)
    if start < 0 or stop < 0:
        sys.exit(f"stream: {def_file} has no NETS section")
    head, nets, tail = text[:start], text[start:stop], text[stop:]
    statements = nets.split("\n    - ")
    dropped = 0
    for index in range(1, len(statements)):
        statements[index], count = drop_short_stubs(statements[index], half_widths)
        dropped += count
    with open(out_file, "w") as out:
        out.write(head + "\n    - ".join(statements) + tail)
    return dropped


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stream.py DEF TOP GDS")
    def_file, top_name, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Take the layer map from the platform's technology, and give the LEF files by absolute path, because the
    # technology's own LEF path counts from the DEF's folder
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform, "lef")
    options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")
    ] + [os.path.join(lef_dir, "fakeram_256x64.lef")]
    options.lefdef_config.macro_resolution_mode = 1

    # Stream a copy of the DEF without the short zero-extension stubs, beside the GDS
    stream_def = os.path.splitext(gds_file)[0] + "_stream.def"
    dropped = streamed_def(def_file, os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), stream_def)
    print(f"stream: {dropped} path ends of zero extension within half a width of the segment before them left out")

    # Read the DEF, then empty every cell but the top and the vias, for the library layouts to fill
    layout = kdb.Layout()
    layout.read(stream_def, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"stream: {def_file} has no cell {top_name}")
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts; the SRAM has none and stays an empty black box
    for flavour in ("L", "R", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # Copy the top with the cells it uses into a clean layout
    output = kdb.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top_name)
    output_top.copy_tree(top)
    empty = sorted(cell.name for cell in output.each_cell() if cell.is_empty() and cell.name != top_name)
    stray = sorted(cell.name for cell in output.top_cells() if cell.name != top_name)
    print(f"stream: {len(list(output.each_cell()))} cells, empty: {' '.join(empty) or 'none'}")
    unexpected = [name for name in empty if name != "fakeram_256x64"]
    if unexpected or stray:
        sys.exit(f"stream: cells without layout {unexpected}, cells outside the top {stray}")
    output.write(gds_file)
    print(f"stream: {gds_file} written")


if __name__ == "__main__":
    main()
