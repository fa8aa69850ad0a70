# Taree GDS stream
import os
import pya

technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["STREAM_LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

# Read the routed DEF with the platform's layer map
layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
top = layout.top_cell()
print(f"final: read {os.environ['STREAM_DEF']}, top cell {top.name}")

# Replace each cell's abstract by its layout from the kit's GDS
for path in os.environ["STREAM_GDS"].split():
    layout.read(path)
    print(f"final: merged {path}")

# The SRAM macros have no layout in the kit. The DEF reader draws their LEF pins and supply straps into their cells, and
# those abstract shapes are no metal of the macro: on fakeregfile_128x64 a 24 nm signal pin stands 24 nm from a supply
# strap, which read as 192 M4.S.2 and 26 M4.W.5 markers at the macros' pin edges in run r11. Each macro cell is left
# empty, a black box that chip assembly replaces with the SRAM's own layout; sign-off takes it as its LEF pins.
for name in os.environ["STREAM_EMPTY"].split():
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"final: macro {name} is not in the layout")
    cell.clear_shapes()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print(f"final: {len(empty)} cells without layout: {' '.join(sorted(empty)[:8])}")

layout.write(os.environ["STREAM_OUT"])
print(f"final: wrote {os.environ['STREAM_OUT']}")
