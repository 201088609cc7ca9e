import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die_top = int(die.group(4))

macro = re.compile(r"^(\s*- \S+ fakeregfile_128x64\b[^;]*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)", re.M)
text, turned = macro.subn(r"\1E", text, count=1)

pins = text.index("\nPINS ")
pin = re.compile(r"(\+ USE SIGNAL.*?\+ PLACED \( (-?\d+) )(-?\d+)( \) )(\w+)", re.S)
match = pin.search(text, pins)
moved = 0
if match:
    text = text[:match.start()] + match.group(1) + str(die_top) + match.group(4) + "S" + text[match.end():]
    moved = 1

# one row taller and one site wider than the frozen outline
grown = f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + 54} {die_top + 270} )"
text, regrown = re.subn(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", grown, text, count=1, flags=re.M)

if not (turned and moved and regrown):
    sys.exit(f"check_floorplan_fault: turned {turned} macros, moved {moved} pins and grew {regrown} outlines in {source}")
open(target, "w").write(text)
print(f"check_floorplan_fault: {target} has a macro turned to E, a pin on the north edge and a grown die")
