# ============================================================================
# merge_gds.py : the tile's GDS, with each partition drawn as in its own GDS
# ============================================================================
# The flow's merge (def2stream.py) reads every GDS into one layout, and
# KLayout adds the shapes of a cell of the same name to the cell that is
# already there. The partitions' GDS carry the kit's cells again, and each
# design's DEF names its generated vias alike: in run r23 the tile's via
# VIA_VIA45_1_2_58_58 took the port's and the switch's shapes besides its
# own larger M4 plate, and the port's and switch's copies took the tile's.
# Sign-off's lvs then found the partitions not drawn as in their libraries
# and traced nothing. Here the tile's own vias get the design's name as a
# prefix, and each partition's GDS overwrites cells of its names, which
# must be drawn alike where two sources give one name (the kit's cells, and
# the vias that the port and the switch share); a difference stops the
# merge.
#
#   $PYTHON_EXE merge_gds.py TECH.lyt LAYER_MAP DEF DESIGN OUT ALLOW_EMPTY \
#       --kit A.gds ... --partition P.gds ...
import re
import sys

import klayout.db as db


def fail(text):
    print(f"merge_gds: FAIL ({text})")
    sys.exit(1)


def drawn(layout, cell):
    """Flattened shapes of a cell, per layer, as merged regions."""
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region.merged()
    return shapes


def same_drawing(layout_a, cell_a, layout_b, cell_b):
    a = drawn(layout_a, cell_a)
    b = drawn(layout_b, cell_b)
    if set(a) != set(b):
        return False
    return all((a[key] ^ b[key]).is_empty() for key in a)


def main():
    args = sys.argv[1:]
    if len(args) < 6:
        fail("usage: TECH.lyt LAYER_MAP DEF DESIGN OUT ALLOW_EMPTY --kit ... --partition ...")
    tech_file, layer_map, in_def, design, out_file, allow_empty = args[:6]
    kit, partitions, target = [], [], None
    for arg in args[6:]:
        if arg == "--kit":
            target = kit
        elif arg == "--partition":
            target = partitions
        elif target is None:
            fail(f"{arg} is neither under --kit nor under --partition")
        else:
            target.append(arg)
    if not kit or not partitions:
        fail("no kit or no partition GDS given")

    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    if layer_map:
        options.lefdef_config.map_file = layer_map

    main_layout = db.Layout()
    main_layout.read(in_def, options)
    top = main_layout.cell(design)
    if top is None:
        fail(f"{in_def} has no cell {design}")

    # The DEF's cells are placeholders, but for its vias and fill
    renamed = 0
    for cell in main_layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            cell.name = f"{design}_{cell.name}"
            renamed += 1
        elif not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    print(f"merge_gds: {renamed} vias of {design} renamed")

    for path in kit:
        main_layout.read(path)

    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in partitions:
        part = db.Layout()
        part.read(path)
        tops = part.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        checked = 0
        for cell in part.each_cell():
            if cell.cell_index() == tops[0].cell_index():
                continue
            old = main_layout.cell(cell.name)
            if old is None or old.is_empty():
                continue
            if not same_drawing(main_layout, old, part, cell):
                fail(f"{cell.name} of {path} is drawn otherwise than the cell of that name already merged")
            checked += 1
        if abs(part.dbu - main_layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {part.dbu}, the tile {main_layout.dbu}")
        main_layout.read(path, overwrite)
        print(f"merge_gds: {tops[0].name} from {path}, {checked} cells shared with earlier sources drawn alike")

    # The top's tree alone, as the flow's merge writes it
    out_layout = db.Layout()
    out_layout.dbu = main_layout.dbu
    out_top = out_layout.create_cell(design)
    out_top.copy_tree(main_layout.cell(design))

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in out_layout.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"merge_gds: cell {cell.name} has no drawing")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"merge_gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        fail(f"{errors} empty or orphan cells")

    out_layout.write(out_file)
    print(f"merge_gds: PASS ({out_file})")


if __name__ == "__main__":
    main()
