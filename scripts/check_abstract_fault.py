"""Write a faulty copy of the top's abstract: one signal pin renamed, one moved to another layer, one M7 obstruction
across a reserved track."""
import argparse
import os
import re
import sys

# layers of the same direction, so the moved pin keeps its shape
OTHER_LAYER = {"M3": "M5", "M4": "M6", "M5": "M3", "M6": "M4"}

parser = argparse.ArgumentParser()
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--setup", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "..", "flow", "compactor", "setup.tcl"))
args = parser.parse_args()

text = open(args.good).read()
tracks = dict(re.findall(r"^set (m7_(?:pitch|offset|width)) (\S+)$", open(args.setup).read(), re.M))
if len(tracks) != 3:
    sys.exit(f"check_abstract_fault: {args.setup} does not set m7_pitch, m7_offset and m7_width")

pin = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
signals = [match for match in pin.finditer(text) if "USE SIGNAL ;" in match.group(2)]
moved = next((match for match in signals
              if set(re.findall(r"LAYER (\S+) ;", match.group(2))) <= set(OTHER_LAYER)), None)
renamed = next((match for match in signals if match is not moved), None)
obstructions = re.search(r"^  OBS\n(.*?)^    LAYER M7 ;\n", text, re.M | re.S)
if not (moved and renamed and obstructions):
    sys.exit(f"check_abstract_fault: {args.good} has no signal pin to move, none to rename or no M7 obstructions")

# a bar 1 um high and one pitch wide, centred on the reserved track nearest the middle of the outline
size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
width, height = float(size.group(1)), float(size.group(2))
step = 3 * float(tracks["m7_pitch"])
center = float(tracks["m7_offset"]) + round((width / 2 - float(tracks["m7_offset"])) / step) * step
bar = (f"      RECT {center - float(tracks['m7_pitch']) / 2:.3f} {height / 2:.3f} "
       f"{center + float(tracks['m7_pitch']) / 2:.3f} {height / 2 + 1:.3f} ;\n")

name = moved.group(1)
layers = re.sub(r"LAYER (\S+) ;", lambda layer: f"LAYER {OTHER_LAYER[layer.group(1)]} ;", moved.group(2))
edits = [
    (moved.start(), moved.end(), f"  PIN {name}\n{layers}  END {name}\n"),
    (renamed.start(), renamed.end(), f"  PIN {renamed.group(1)}_renamed\n{renamed.group(2)}  END {renamed.group(1)}_renamed\n"),
    (obstructions.end(), obstructions.end(), bar),
]
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(args.bad, "w").write(text)

before = ", ".join(sorted(set(re.findall(r"LAYER (\S+) ;", moved.group(2)))))
after = ", ".join(sorted(set(re.findall(r"LAYER (\S+) ;", layers))))
print(f"fault: pin {renamed.group(1)} renamed {renamed.group(1)}_renamed")
print(f"fault: pin {name} moved from {before} to {after}")
print(f"fault: M7 obstruction {bar.strip()[5:-2]} across the reserved track at x = {center:.3f} um")
