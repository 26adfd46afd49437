# ============================================================================
# eco_picture.py : new and removed cells of an ECO over its start
# ============================================================================
# klayout -z -rd start=DEF -rd final=DEF -rd title=TEXT -rd out=FILE -r flow/eco/eco_picture.py
import re
from pathlib import Path

import pya

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        if not PHYSICAL.match(master):
            cells[name] = (master, float(x) / units, float(y) / units)
    return cells


before = components(start)
after = components(final)
added = {name: cell for name, cell in after.items() if name not in before}
removed = {name: cell for name, cell in before.items() if name not in after}
if not added:
    raise RuntimeError("eco_picture: no new cell")

# Window round the edit
xs = [cell[1] for cell in list(added.values()) + list(removed.values())]
ys = [cell[2] for cell in list(added.values()) + list(removed.values())]
margin = 15.0
x0, x1 = min(xs) - margin, max(xs) + margin
y0, y1 = min(ys) - margin, max(ys) + margin
scale = min(1100 / (x1 - x0), 700 / (y1 - y0))
left, top = 60, 60
width, height = round((x1 - x0) * scale), round((y1 - y0) * scale)

image = pya.QImage(left + width + 40, top + height + 50, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)


def dot(cell, colour, size):
    x = left + (cell[1] - x0) * scale
    y = top + (y1 - cell[2]) * scale
    painter.fillRect(pya.QRectF(x, y - size, size, size), pya.QColor(*colour))


# 1.0 cells that stay, then removed and new cells
for name, cell in after.items():
    if name not in added and x0 <= cell[1] <= x1 and y0 <= cell[2] <= y1:
        dot(cell, (200, 200, 200), 2)
for cell in removed.values():
    dot(cell, (40, 90, 220), 3)
clock = [cell for name, cell in added.items() if "clkbuf" in name]
for name, cell in added.items():
    dot(cell, (220, 40, 40), 3)
for cell in clock:
    dot(cell, (20, 150, 40), 6)

painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1))
painter.drawRect(pya.QRectF(left, top, width, height))
painter.drawText(pya.QPointF(left, 22), title)
painter.drawText(pya.QPointF(left, 42),
                 f"red: {len(added)} new cells, green: {len(clock)} new leaf buffers, blue: {len(removed)} removed, "
                 f"grey: 1.0 cells; window {x0:.0f} to {x1:.0f} um by {y0:.0f} to {y1:.0f} um")
painter.end()

target = Path(out)
target.parent.mkdir(parents=True, exist_ok=True)
if not image.save(str(target), "PNG"):
    raise RuntimeError(f"eco_picture: cannot write {target}")
