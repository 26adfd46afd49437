# ============================================================================
# check_lef.py : supply pins and blockages of a hand-off abstract
# ============================================================================
# python3 tests/handoff/check_lef.py ABSTRACT.lef LAYOUT.def
import re
import sys

lef_path, def_path = sys.argv[1:3]
failures = 0


def result(check, passed, message):
    global failures
    print(f"RESULT handoff_lef {check} {'PASS' if passed else 'FAIL'} {message}")
    failures += 0 if passed else 1


# Abstract
pins, uses, shapes, blocked = {}, {}, {}, set()
section, pin = None, None
with open(lef_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = set()
            shapes[pin] = 0
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "USE" and section == "pin":
            uses[pin] = words[1].rstrip(";")
        elif words[0] == "LAYER" and section == "pin":
            pins[pin].add(words[1])
        elif words[0] == "LAYER" and section == "obs":
            blocked.add(words[1])
        elif words[0] in ("RECT", "POLYGON") and section == "pin":
            shapes[pin] += 1

# Layout: the block's pins and the layers its wires use
def_pins, used = set(), set()
route = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b")
section = None
with open(def_path) as stream:
    for line in stream:
        if line.startswith(("PINS ", "NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "PINS" and line.lstrip().startswith("- "):
            def_pins.add(line.split()[1].replace("\\", ""))
        elif section in ("NETS", "SPECIALNETS"):
            used.update(route.findall(line))

missing = sorted(def_pins - set(pins))
extra = sorted(set(pins) - def_pins)
result("pins", def_pins and not missing and not extra,
       f"{len(pins)} in the abstract, {len(def_pins)} in the layout, missing {missing[:3]}, extra {extra[:3]}")

for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    passed = uses.get(net) == use and shapes.get(net, 0) > 0
    result(f"supply_{net}", passed,
           f"USE {uses.get(net, 'none')}, {shapes.get(net, 0)} shapes on {sorted(pins.get(net, []))}")

open_layers = sorted(used - blocked, key=lambda name: int(name[1:]))
result("obstructions", used and not open_layers,
       f"wires on {sorted(used, key=lambda name: int(name[1:]))}, no obstruction on {open_layers}")

sys.exit(1 if failures else 0)
