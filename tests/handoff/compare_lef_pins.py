# ============================================================================
# compare_lef_pins.py : pins of an ECO abstract against its release
# ============================================================================
# python3 tests/handoff/compare_lef_pins.py RELEASE.lef ECO.lef
import sys


def read_pins(path):
    pins = {}
    size = None
    pin, layer = None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = tuple(words[1:4:2])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, layer = None, None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin]["shapes"].add((layer, tuple(words[1:5])))
    return size, pins


def main():
    release_path, eco_path = sys.argv[1:3]
    release_size, release = read_pins(release_path)
    eco_size, eco = read_pins(eco_path)
    failures = 0

    def result(check, passed, message):
        nonlocal failures
        print(f"RESULT handoff_lef_pins {check} {'PASS' if passed else 'FAIL'} {message}")
        failures += 0 if passed else 1

    result("read", bool(release) and bool(eco), f"{len(release)} and {len(eco)} pins")
    result("size", release_size is not None and release_size == eco_size, f"{release_size} and {eco_size}")
    names = sorted(set(release) | set(eco))
    missing = [name for name in names if name not in eco]
    added = [name for name in names if name not in release]
    result("names", not missing and not added, f"{len(missing)} missing, {len(added)} added")
    differ = [name for name in names if name in release and name in eco and release[name] != eco[name]]
    result("shapes", not differ, f"{len(differ)} pins differ" + (f", first {differ[0]}" if differ else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
