#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_plan import PlanError, read_settings, setting  # noqa: E402


def reader_options(settings):
    technology = db.Technology()
    technology.load(setting(settings, "layout_technology"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [setting(settings, "tech_lef"), *setting(settings, "cell_lefs").split(),
                        setting(settings, "sram_lef")]
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_lef_pins = True
    config.lef_pins_suffix = config.pins_suffix
    config.lef_pins_datatype = config.pins_datatype
    config.produce_lef_labels = True
    config.lef_labels_suffix = config.labels_suffix
    config.lef_labels_datatype = config.labels_datatype

    # Standard cells take their drawn layout from the kit's GDS. A macro that
    # has none (the SRAM) is built from its LEF: outline, pins and labels.
    libraries = []
    for path in setting(settings, "cell_gds_files").split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    options.lefdef_config = config
    return options, libraries


def main():
    parser = argparse.ArgumentParser(description="Streams the routed DEF with the cells' layouts to GDS.")
    parser.add_argument("--settings", required=True, help="the flow's settings (Tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--output", required=True, help="GDS to write")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        top_name = setting(settings, "design_top")
        sram = setting(settings, "sram_master")
        options, libraries = reader_options(settings)
    except PlanError as error:
        print(f"FAIL {error}")
        return 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL the DEF has no cell {top_name}")
        return 2

    # CELLS
    # Every master of the DEF must have come from the kit's GDS, except the
    # SRAM, which has no layout of its own.
    drawn = set()
    for library in libraries:
        drawn.update(cell.name for cell in library.each_cell())
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    from_lef = sorted(name for name in masters if name not in drawn and not name.startswith("VIA"))
    unexpected = [name for name in from_lef if name != sram]
    # Via cells that the DEF defines carry generated names; count them apart.
    vias = [name for name in masters if name not in drawn and name not in from_lef]
    if unexpected:
        print(f"FAIL masters without a layout in the kit's GDS: {unexpected[:10]}")
        return 1
    if sram not in masters:
        print(f"FAIL the layout has no {sram}")
        return 1

    # The DEF reader leaves a macro whose LEF names a foreign layout empty,
    # so the SRAM's LEF is read alone, by its own geometry, and copied in.
    lef_options = db.LoadLayoutOptions()
    lef_options.assign(options)
    lef_config = lef_options.lefdef_config
    lef_config.macro_resolution_mode = 1
    lef_config.macro_layouts = []
    lef_config.lef_files = [setting(settings, "tech_lef")]
    lef_options.lefdef_config = lef_config
    abstract = db.Layout()
    abstract.read(setting(settings, "sram_lef"), lef_options)
    sram_cell = layout.cell(sram)
    sram_cell.clear()
    sram_cell.copy_tree(abstract.cell(sram))
    # The LEF puts each supply rail 24 nm beside the signal pins that sit level
    # with it, under M4's 40 nm spacing. Those rails start 40 nm from the pin.
    spacing = setting(settings, "sram_pin_rail_spacing", float)
    rails_trimmed = 0
    for layer_index in layout.layer_indexes():
        boxes = [shape for shape in sram_cell.shapes(layer_index).each() if shape.is_box()]
        pins = [shape.dbox for shape in boxes if shape.dbox.width() < 1.0]
        for shape in boxes:
            rail = shape.dbox
            if rail.width() < 1.0:
                continue
            left = rail.left
            for pin in pins:
                level = pin.bottom < rail.top + spacing and pin.top > rail.bottom - spacing
                if level and pin.right <= rail.left and rail.left - pin.right < spacing - 1e-6:
                    left = max(left, pin.right + spacing)
            if left != rail.left:
                shape.dbox = db.DBox(left, rail.bottom, rail.right, rail.top)
                rails_trimmed += 1

    pin_shapes = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype == options.lefdef_config.pins_datatype:
            pin_shapes += sram_cell.shapes(layer_index).size()
    if not pin_shapes:
        print(f"FAIL {sram} was built from its LEF without pin shapes")
        return 1

    # Cells stay as instances, and only those that the top reaches are kept.
    layout.cleanup()
    layout.write(arguments.output)

    instances = sum(1 for _ in top.each_inst())
    print(f"cells from the kit's GDS: {len(masters) - len(from_lef) - len(vias)}")
    print(f"cells from LEF: {', '.join(from_lef)} ({pin_shapes} pin shapes, {rails_trimmed} rails trimmed)")
    print(f"via cells: {len(vias)}")
    print(f"top {top_name}: {instances} instances, {top.dbbox()} um")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
