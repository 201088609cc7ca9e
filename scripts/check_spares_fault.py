#!/usr/bin/env python3
import argparse
import re

# a copy of a final DEF with five faults: a spare removed, a gate input off its tie, a spare moved, a gate output
# wired to a load and a flop's D taken from logic
parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.def_path).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS")
components = text[start:end]
nets_start = text.index("\nNETS")
nets_end = text.index("END NETS")
nets = text[nets_start:nets_end]


def component(name):
    match = re.search(r"\n\s*- " + re.escape(name) + r" [^;]*;", components)
    if not match:
        raise SystemExit(f"fault: {name} is not in {args.def_path}")
    return match


# removed
removed = component("spare_5_nand2_2")
components = components[:removed.start()] + components[removed.end():]
count = int(re.search(r"COMPONENTS (\d+) ;", components).group(1))
components = components.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;", 1)
nets = nets.replace("( spare_5_nand2_2 A )", "").replace("( spare_5_nand2_2 B )", "")

# moved by two sites
moved = component("spare_7_xor2_0")
statement = moved.group(0)
place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
shifted = statement.replace(place.group(0), f"+ {place.group(1)} ( {int(place.group(2)) + 108} {place.group(3)} )")
components = components.replace(statement, shifted)

# rewired: an input and a flop's D onto a logic net, and an output onto another
statements = nets.split(";")
target = next(index for index, statement in enumerate(statements)
              if re.search(r"\n\s*- (\S+)", statement) and "spare_" not in statement and "( PIN" not in statement
              and statement.count("(") >= 3)
for pin in ("( spare_3_inv_0 A )", "( spare_4_flop_1 D )", "( spare_9_nor2_1 Y )"):
    for index, statement in enumerate(statements):
        if pin in statement:
            statements[index] = statement.replace(pin, "")
    header = re.search(r"\n\s*- \S+", statements[target])
    statements[target] = statements[target][:header.end()] + " " + pin + statements[target][header.end():]
nets = ";".join(statements)

with open(args.output, "w") as out:
    out.write(text[:start] + components + text[end:nets_start] + nets + text[nets_end:])
print(f"fault: {args.output} has spare_5_nand2_2 removed, spare_7_xor2_0 moved, spare_3_inv_0/A and "
      "spare_4_flop_1/D on a logic net and spare_9_nor2_1/Y driving it")
