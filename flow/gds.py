import collections
import os
import re
import sys
import time

import klayout.db as db

DESIGN = "fulvetta_fpe"
MACROS = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_64x256"]
FLAVOURS = ["R", "L", "SL"]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out_dir = os.environ.get("OUT_DIR", "build/flow")
def_path = os.environ.get("GDS_DEF", os.path.join(out_dir, "final", f"{DESIGN}.def"))
gds_path = os.environ.get("GDS_OUTPUT", os.path.join(out_dir, "final", f"{DESIGN}.gds"))
log_path = os.environ.get("GDS_LOG", os.path.join(out_dir, "gds.log"))
started = time.time()
log = open(log_path, "w")


def say(text):
    print(text)
    log.write(text + "\n")
    log.flush()


def fail(text):
    say(f"gds: FAIL {text}")
    sys.exit(1)


# INPUTS
# The platform's .lyt names its technology LEF relative to the DEF's folder,
# and a LEF that is not found costs every via with only a warning. Every LEF
# is therefore given by its absolute path.
tech_file = os.path.join(platform, "KLayout", "asap7.lyt")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in MACROS]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]
for path in [def_path, tech_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if os.path.exists(gds_path):
    os.remove(gds_path)

# VIAS IN THE DEF
# Each via placed on a signal or supply net, with arrays counted whole. A via
# is the word after a point that is no keyword, so the count does not rest on
# the via definitions that the reader must find.
keywords = {"(", "NEW", "RECT", "VIRTUAL", "MASK", "+", ";"}
expected = collections.Counter()
section = None
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        for index, word in enumerate(words[1:], 1):
            if words[index - 1] != ")" or word in keywords:
                continue
            count = 1
            if index + 4 < len(words) and words[index + 1] == "DO" and words[index + 3] == "BY":
                count = int(words[index + 2]) * int(words[index + 4])
            expected[word] += count
        for index, word in enumerate(words[2:], 2):
            if words[index - 2] == ")" and words[index - 1] == "MASK" and index + 1 < len(words):
                expected[words[index + 1]] += 1
say(f"gds: {sum(expected.values())} vias of {len(expected)} kinds in {def_path}")

# DEF TO LAYOUT
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
layout = db.Layout()
layout.read(def_path, options)
if not layout.has_cell(DESIGN):
    fail(f"{def_path} holds no cell {DESIGN}")
top = layout.cell(DESIGN)

# Vias are cells of their own, one instance each (or an array)
placed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] += instance.size()
missing = {name: count - placed[name] for name, count in expected.items() if placed[name] < count}
say(f"gds: {sum(placed.values())} vias placed in the layout")
if missing:
    fail(f"vias missing from the layout: " + ", ".join(f"{name} {count}" for name, count in sorted(missing.items())[:10]))
for name in placed:
    cell = layout.cell(f"VIA_{name}")
    if cell.is_empty():
        fail(f"via {name} has no shapes")

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF. Those drawings are dropped and
# the platform's GDS of the cells is merged in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# TOP CELL ONLY
# The SRAMs are fakeram abstracts with no layout, so they stay empty cells
# and sign-off takes them as black boxes by their LEF pins.
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(DESIGN).copy_tree(top)
empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
unknown = [name for name in empty if name not in MACROS]
if unknown:
    fail(f"cells without layout: {', '.join(sorted(unknown)[:10])}")
orphans = [cell.name for cell in final.each_cell() if cell.name != DESIGN and cell.parent_cells() == 0]
if orphans:
    fail(f"cells placed nowhere: {', '.join(sorted(orphans)[:10])}")
say(f"gds: black boxes {', '.join(sorted(empty))}")

final.write(gds_path)
if not os.path.isfile(gds_path) or os.path.getsize(gds_path) == 0:
    fail(f"{gds_path} was not written")

# READ BACK
check = db.Layout()
check.read(gds_path)
if not check.has_cell(DESIGN):
    fail(f"{gds_path} holds no cell {DESIGN}")
found = collections.Counter()
for instance in check.cell(DESIGN).each_inst():
    if instance.cell.name.startswith("VIA_"):
        found[instance.cell.name[4:]] += instance.size()
if found != placed:
    fail(f"the written GDS holds {sum(found.values())} vias, the layout {sum(placed.values())}")
say(f"gds: {gds_path} written with {sum(found.values())} vias in {time.time() - started:.0f} s")
