import os

import pya

# The platform technology names its LEF files relative to the DEF folder, so
# they are given here by absolute path. Without them the vias are lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

if mode == "image":
    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    width = int(globals().get("width", 800))
    view.save_image(out, width, width * 8 // 5)

if mode == "gds":
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # cell views from their GDS, macros stay abstract
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A hardened block's GDS holds the vias of its own DEF under the names that
    # this DEF gives to other vias, and reading it as it is merges each pair
    # into one cell. Its clashing via cells are renamed after the block first.
    # Library cells that are already read are emptied in the copy, since
    # adding them again would draw each of their shapes twice.
    for gds in gds_files.split():
        block = pya.Layout()
        block.read(gds)
        clashes = [cell for cell in block.each_cell()
                   if cell.name.startswith("VIA") and layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty()]
        if not clashes:
            layout.read(gds)
            continue
        block_top = max(block.top_cells(), key=lambda cell: cell.bbox().area())
        for cell in clashes:
            block.rename_cell(cell.cell_index(), block_top.name + "_" + cell.name)
        for cell in block.each_cell():
            if layout.has_cell(cell.name) and not layout.cell(cell.name).is_empty():
                cell.clear()
        renamed = out + ".block.gds"
        block.write(renamed)
        layout.read(renamed)
        os.remove(renamed)
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
    if empty:
        raise RuntimeError("cells without layout: " + " ".join(empty))
    layout.write(out)
