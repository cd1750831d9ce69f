#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream an OpenROAD database to GDS with KLayout.")
parser.add_argument("--odb", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="bpd")
parser.add_argument("--lef", action="append", required=True, help="tech LEF first, then cell and macro LEFs")
parser.add_argument("--merge", action="append", required=True, help="cell and macro GDS")
parser.add_argument("--tech", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "sky130hd.lyt"))
parser.add_argument("--work", help="folder for the DEF, the technology copy and logs")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.monotonic()
gds = os.path.abspath(args.gds)
work = os.path.abspath(args.work or os.path.join(os.path.dirname(gds), "stream"))
os.makedirs(work, exist_ok=True)
here = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lap(step, since):
    now = time.monotonic()
    print(f"{step:<24} {now - since:7.1f} s")
    return now


for path in [args.odb, args.tech, *args.lef, *args.merge]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# def
definition = os.path.join(work, args.top + ".def")
environment = dict(os.environ, IMAGE_DB=os.path.abspath(args.odb), IMAGE_DEF=definition)
with open(os.path.join(work, "write_def.log"), "w") as log:
    result = subprocess.run(
        ["openroad", "-no_init", "-exit", "-threads", str(args.threads), os.path.join(here, "layout_def.tcl")],
        env=environment, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0 or not os.path.isfile(definition):
    fail(f"openroad could not write {definition}, see {log.name}")
step = lap("def written", started)

masters = collections.Counter()
declared = None
with open(definition) as file:
    section = False
    for line in file:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            declared = int(words[1])
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section and words and words[0] == "-":
            masters[words[2]] += 1
        elif section and words and words[0] != "+":
            fail(f"unparsed component line: {line.strip()}")
if declared is None or sum(masters.values()) != declared:
    fail(f"DEF declares {declared} components, {sum(masters.values())} read")

# technology copy
# the platform file names its LEFs relative to the DEF, and a DEF read from
# another folder then loses its vias with no more than a warning
with open(args.tech) as file:
    technology = file.read()
lef_entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in args.lef)
technology, replaced = re.subn(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, technology)
if replaced != 1:
    fail(f"{args.tech} has {replaced} lef-files entries, expected 1")
technology = re.sub(r"<read-lef-with-def>\w+</read-lef-with-def>",
                    "<read-lef-with-def>false</read-lef-with-def>", technology)
technology = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{os.path.dirname(os.path.abspath(args.tech))}</base-path>",
                    technology)
tech_copy = os.path.join(work, "klayout.lyt")
with open(tech_copy, "w") as file:
    file.write(technology)

tech = db.Technology()
tech.load(tech_copy)
options = tech.load_layout_options
if [os.path.abspath(lef) for lef in args.lef] != list(options.lefdef_config.lef_files):
    fail(f"{tech_copy} does not carry the LEF list")

# read
# KLayout writes its reader warnings to the process's own stdout, so they are
# caught at the file descriptor
layout = db.Layout()
reader_log = os.path.join(work, "klayout_read.log")
sys.stdout.flush()
saved = os.dup(1)
with open(reader_log, "w") as log:
    os.dup2(log.fileno(), 1)
    try:
        layout.read(definition, options)
    finally:
        os.dup2(saved, 1)
        os.close(saved)
with open(reader_log) as log:
    warnings = [line.rstrip() for line in log if re.match(r"\s*(warning|error)", line, re.IGNORECASE)]
for line in warnings[:20]:
    print(line)
if warnings:
    fail(f"{len(warnings)} warnings while reading {definition}, see {reader_log}")
if layout.cell(args.top) is None:
    fail(f"no cell {args.top} in {definition}")
step = lap("def read", step)

# merge
# cells keep the names of their LEF macros, so clearing them lets the GDS
# reader fill them, while vias made from the LEF stay
top_index = layout.cell(args.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.merge:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))
empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
if empty:
    fail(f"{len(empty)} cells without layout: {' '.join(sorted(empty)[:20])}")

# layers without a GDS number stay out
unnumbered = [index for index in merged.layer_indexes() if merged.get_info(index).layer < 0]
for index in unnumbered:
    print(f"dropped layer {merged.get_info(index).name}")
    merged.delete_layer(index)
os.makedirs(os.path.dirname(gds), exist_ok=True)
handle, partial = tempfile.mkstemp(dir=os.path.dirname(gds), suffix=".gds")
os.close(handle)
merged.write(partial)
step = lap("gds merged and written", step)

# check the stream
check = db.Layout()
check.read(partial)
tops = [cell.name for cell in check.top_cells()]
if tops != [args.top]:
    os.remove(partial)
    fail(f"top cells {tops}, expected {args.top}")
top = check.cell(args.top)
placed = collections.Counter()
for instance in top.each_inst():
    placed[check.cell_name(instance.cell_index)] += instance.cell_inst.size()
problems = []
for master, count in sorted(masters.items()):
    cell = check.cell(master)
    if cell is None or cell.is_empty():
        problems.append(f"{master}: no layout")
    elif placed[master] != count:
        problems.append(f"{master}: {placed[master]} placed, {count} in the DEF")
layers = sorted((check.get_info(index).layer, check.get_info(index).datatype) for index in check.layer_indexes())
for layer in [(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (72, 16), (235, 4)]:
    if layer not in layers:
        problems.append(f"layer {layer[0]}/{layer[1]} missing")
for problem in problems[:20]:
    print(problem)
if problems:
    os.remove(partial)
    fail(f"{len(problems)} problems in the stream")
os.replace(partial, gds)
vias = sum(count for name, count in placed.items() if name.startswith("VIA_"))

print(f"top cell                 {args.top}")
print(f"cells in the stream      {check.cells()}")
print(f"masters in the DEF       {len(masters)}")
print(f"instances                {sum(masters.values())}")
print(f"via instances            {vias}")
print(f"layers                   {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
lap("total", started)
