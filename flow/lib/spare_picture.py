import argparse

import klayout.db as db
import klayout.lay as lay

# a level's stream with a box drawn round each spare group
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--margin", type=float, default=2.0, help="um round each group's cells")
parser.add_argument("--hide-from", type=int, default=1000, help="stream layers from this number up are not drawn")
args = parser.parse_args()

groups = {}
for line in open(args.spares):
    words = line.split()
    if not words or words[0] in ("#", "group"):
        continue
    name, master, group, x, y = words[0], words[1], int(words[2]), float(words[3]), float(words[4])
    box = groups.setdefault(group, [x, y, x, y])
    box[0] = min(box[0], x)
    box[1] = min(box[1], y)
    box[2] = max(box[2], x + 1.4)
    box[3] = max(box[3], y + 0.27)

view = lay.LayoutView()
view.load_layout(args.gds, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# groups on a layer of their own, drawn last and in a colour the stream does not use
marker = layout.layer(db.LayerInfo(999, 0, "spare groups"))
for group, (x0, y0, x1, y1) in groups.items():
    m = args.margin
    outer = db.DBox(x0 - m, y0 - m, x1 + m, y1 + m)
    inner = db.DBox(x0 - m / 2, y0 - m / 2, x1 + m / 2, y1 + m / 2)
    ring = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(marker).insert(ring)

view.add_missing_layers()
for item in view.each_layer():
    if item.source_layer == 999:
        item.fill_color = 0xffffff
        item.frame_color = 0xffffff
        item.dither_pattern = 0
    elif item.source_layer >= args.hide_from:
        item.visible = False
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.output, args.width, height)
print(f"spare picture: {len(groups)} groups marked in {args.output}")
