# GDS streaming from the final DEF

import os
import sys

import klayout.db as kdb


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

    # Read the DEF, then empty every cell but the top and the vias, for the library layouts to fill
    layout = kdb.Layout()
    layout.read(def_file, options)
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
