# klayout -zz -r flow/stream.py -rd inputs=BUILD_DIR/STAGE.stream
import re
import sys

import klayout.db as db

settings = {"lef": [], "cells": []}
with open(inputs) as lines:  # noqa: F821 (given by -rd)
    for line in lines:
        key, value = line.split(maxsplit=1)
        if key in settings:
            settings[key].append(value.strip())
        else:
            settings[key] = value.strip()

technology = db.Technology()
technology.load(settings["technology"])
options = technology.load_layout_options
options.lefdef_config.lef_files = settings["lef"]
options.lefdef_config.read_lef_with_def = False
# every cell takes its layout from the GDS files, never from its LEF
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(settings["def"], options)
for path in settings["cells"]:
    layout.read(path)

top = layout.cell(settings["design"])
allowed = re.compile(settings["empty"])
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name)})
if empty:
    sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(settings["gds"], save)
print(f"wrote {settings['gds']}: {sum(1 for _ in top.each_child_cell())} cells, dbu {layout.dbu}")
