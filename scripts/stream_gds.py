# Stream a placed or routed DEF to GDS with the kit's cell and SRAM layouts
# klayout -b -r scripts/stream_gds.py -rd def_file=build/rgs/final.def -rd gds_file=build/rgs/final.gds
# $PYTHON_EXE scripts/stream_gds.py build/rgs/final.def build/rgs/final.gds
import argparse
import collections
import ctypes
import os
import re
import sys
import tempfile
import time

try:
    import pya
except ImportError:
    import klayout.db as pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macro_masters = [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]
lef_files = [os.path.join(platform, "lef", name + ".lef") for name in ["sg13g2_stdcell"] + macro_masters]
default_libraries = [os.path.join(platform, "gds", name + ".gds") for name in ["sg13g2_stdcell"] + macro_masters]

# Drawing layers counted in the written file
metal_layers = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
required_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# Arguments
parser = argparse.ArgumentParser(prog="stream_gds.py")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="rgs")
parser.add_argument("--libraries", nargs="+", default=default_libraries)
# The flow's run-time copy of the technology LEF, whose vias the DEF names
parser.add_argument("--tech-lef", required=True)
# Under klayout, -rd gives def_file, gds_file, top and libraries as globals
if "def_file" in globals():
    words = [def_file, gds_file]
    if "top" in globals():
        words += ["--top", top]
    if "libraries" in globals():
        words += ["--libraries"] + libraries.split()
    if "tech_lef" in globals():
        words += ["--tech-lef", tech_lef]
    arguments = parser.parse_args(words)
else:
    arguments = parser.parse_args()
# KLayout reads LEF paths from the DEF's folder, so every path is made absolute
lef_files.insert(0, os.path.abspath(arguments.tech_lef))

errors = []
started = time.time()


def error(message):
    errors.append(message)
    print("ERROR " + message, flush=True)


def finish():
    # A stale GDS must not pass for this DEF
    if errors and os.path.exists(arguments.gds_file):
        os.remove(arguments.gds_file)
    print("stream_gds: %s, %d errors, %.1f s" % ("FAIL" if errors else "PASS", len(errors), time.time() - started))
    sys.exit(1 if errors else 0)


# KLayout writes reader warnings straight to the process's stdout or stderr,
# with no way to collect them through the API, so both descriptors are sent
# to a file while a reader runs. The file is echoed and searched afterwards.
libc = ctypes.CDLL(None)


def read_logged(layout, path, options=None):
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    failure = None
    with tempfile.TemporaryFile() as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        except RuntimeError as raised:
            failure = raised
        finally:
            libc.fflush(None)
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            os.close(saved[0])
            os.close(saved[1])
        log.seek(0)
        text = log.read().decode(errors="replace")
    for line in text.splitlines():
        if re.match(r"\s*(warning|error)", line, re.IGNORECASE):
            error("reading %s: %s" % (os.path.basename(path), line.strip()))
        else:
            print(line)
    if failure is not None:
        error("cannot read %s: %s" % (path, failure))


# Inputs
# KLayout skips a LEF file that is not there without a word, and the DEF
# then loses every via and macro it defines.
for path in [arguments.def_file] + lef_files + arguments.libraries:
    if not os.path.isfile(path):
        error("missing input " + path)
if errors:
    finish()

# What the DEF places
with open(arguments.def_file) as handle:
    def_text = handle.read()


def section(name):
    found = re.search(r"^\s*%s\b.*?^\s*END %s\b" % (name, name), def_text, re.S | re.M)
    return found.group(0) if found else ""


design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", def_text, re.M)
if not design or design.group(1) != arguments.top:
    error("DEF design is %s, not %s" % (design.group(1) if design else "missing", arguments.top))

placed = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M))

# Vias in wiring, in special wiring (+ VIA) and in fill, with DO .. BY arrays
via_uses = collections.Counter()
route_via = re.compile(
    r"\)\s+(?:MASK\s+\d+\s+)?(?!(?:NEW|RECT|VIRTUAL|MASK)\b)([^\s()+;*]+)"
    r"(?:\s+F?[NSEW]\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?"
)
point_list_via = re.compile(
    r"[-+]\s+VIA\s+([^\s()+;]+)(?:\s+F?[NSEW]\b)?(?:\s+\+\s+MASK\s+\d+)?(?:\s+\+\s+OPC)?((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)"
)
for name in ["NETS", "SPECIALNETS", "FILLS"]:
    text = section(name)
    for via, columns, rows in route_via.findall(text):
        via_uses[via] += int(columns or 1) * int(rows or 1)
    for via, points in point_list_via.findall(text):
        via_uses[via] += points.count("(")

# Read the DEF
# The platform's technology gives the layer map and reader settings. LEFs are
# given with full paths and none is picked up beside the DEF, because the
# technology's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
load_options = technology.load_layout_options
lefdef = load_options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, lefdef.map_file)
if not os.path.isfile(lefdef.map_file):
    error("missing input " + lefdef.map_file)
    finish()
lefdef.read_lef_with_def = False
via_prefix = lefdef.via_cellname_prefix
load_options.lefdef_config = lefdef

layout = pya.Layout()
read_logged(layout, arguments.def_file, load_options)
print("stream_gds: read %s in %.1f s" % (arguments.def_file, time.time() - started), flush=True)
top_cell = layout.cell(arguments.top)
if top_cell is None:
    error("DEF gives no cell " + arguments.top)
    finish()

# Kit layouts
# The SRAM layouts share subcell names whose hierarchy differs between
# macros. Reading them all into one layout would add each version to the
# same cell, so each library stays in its own layout and a master is copied
# from there, which renames a clashing subcell instead.
sources = {}
for path in arguments.libraries:
    library = pya.Layout()
    read_logged(library, path)
    for cell in library.top_cells():
        if cell.name in sources:
            error("%s is in both %s and %s" % (cell.name, sources[cell.name][0], path))
        sources[cell.name] = (path, library, cell)

# Merge
for master in sorted(placed):
    cell = layout.cell(master)
    if cell is None:
        error("placed master %s has no cell after the DEF read" % master)
        continue
    cell.clear()
    if master in sources:
        cell.copy_tree(sources[master][2])
    if cell.bbox().empty():
        error("placed master %s has no GDS" % master)

# Vias and fill under the top cell
fill_cell = layout.cell(arguments.top + "_DEF_FILL")
holders = [top_cell] + ([fill_cell] if fill_cell else [])
instances = collections.Counter()
for holder in holders:
    for instance in holder.each_inst():
        instances[layout.cell(instance.cell_index).name] += instance.size()

for name in sorted(instances):
    if name in placed or (fill_cell and name == fill_cell.name):
        continue
    if not name.startswith(via_prefix):
        error("unexpected cell %s under %s" % (name, arguments.top))
        continue
    cell = layout.cell(name)
    layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    if len(layers) < 3:
        error("via %s has shapes on %d layers" % (name, len(layers)))

for via in sorted(via_uses):
    found = instances.get(via_prefix + via, 0)
    if found != via_uses[via]:
        error("via %s: %d in the DEF, %d in the layout" % (via, via_uses[via], found))

placed_instances = sum(instances[name] for name in placed)
if placed_instances != sum(placed.values()):
    error("%d cells placed in the DEF, %d in the layout" % (sum(placed.values()), placed_instances))

# Figures
dbu = layout.dbu
box = top_cell.bbox()
via_count = sum(count for name, count in instances.items() if name.startswith(via_prefix))
via_masters = sum(1 for name in instances if name.startswith(via_prefix))
print("cells   %d placed, %d masters" % (placed_instances, len(placed)))
print("vias    %d placed, %d masters" % (via_count, via_masters))
print("bbox    %.3f %.3f %.3f %.3f um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
if errors:
    finish()

# Write
save_options = technology.save_layout_options
save_options.gds2_write_timestamps = False
save_options.select_cell(top_cell.cell_index())
layout.write(arguments.gds_file, save_options)

# Read back
written = pya.Layout()
read_logged(written, arguments.gds_file)
tops = [cell.name for cell in written.top_cells()]
if tops != [arguments.top]:
    error("written top cells are %s" % tops)
    finish()
written_top = written.cell(arguments.top)
if written_top.bbox().to_s() != box.to_s():
    error("written bounding box %s differs from %s" % (written_top.bbox(), box))

# Shapes per layer, counted flat through the hierarchy
flat = collections.Counter({written_top.cell_index(): 1})
for index in written.each_cell_top_down():
    if flat[index] == 0:
        continue
    for instance in written.cell(index).each_inst():
        flat[instance.cell_index] += flat[index] * instance.size()
print("layer      drawing shapes")
for name, number in metal_layers:
    layer = written.find_layer(number, 0)
    count = 0
    if layer is not None:
        count = sum(flat[index] * written.cell(index).shapes(layer).size() for index in flat)
    print("%-10s %d" % (name, count))
    if name in required_layers and count == 0:
        error("no shapes on " + name)

size = os.path.getsize(arguments.gds_file) / 1e6
print("stream_gds: wrote %s, %.1f MB" % (arguments.gds_file, size))
finish()
