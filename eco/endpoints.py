import sys


def read(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: unread line {line!r}")
            name, setup, hold, touched = fields
            table[name] = (value(setup), value(hold), touched == "1")
    if not table:
        sys.exit(f"FAIL {path}: no endpoint")
    return table


def value(text):
    try:
        number = float(text)
    except ValueError:
        return None
    return number if abs(number) < 1e6 else None


def main():
    label, before_path, after_path = sys.argv[1:4]
    before = read(before_path)
    after = read(after_path)
    untouched = [name for name, entry in after.items() if not entry[2] and name in before]
    changes = []
    for name in untouched:
        for index, kind in ((0, "setup"), (1, "hold")):
            old, new = before[name][index], after[name][index]
            if old is None or new is None:
                if (old is None) != (new is None):
                    changes.append((float("inf"), kind, name, old, new))
                continue
            changes.append((abs(new - old), kind, name, old, new))
    changes.sort(reverse=True)
    worst = changes[0][0] if changes else 0.0
    touched = sum(1 for entry in after.values() if entry[2])
    print(f"{label}: {len(after)} endpoints, {touched} touched, {len(untouched)} untouched, "
          f"largest slack change on an untouched endpoint {worst:.2f} ps")
    for delta, kind, name, old, new in changes[:5]:
        if delta > 0:
            print(f"{label}:   {kind} {name} {old} -> {new} ps")
    for kind, index in (("setup", 0), ("hold", 1)):
        old = min((before[name][index] for name in untouched if before[name][index] is not None), default=None)
        new = min((after[name][index] for name in untouched if after[name][index] is not None), default=None)
        print(f"{label}: untouched {kind} worst {old} -> {new} ps")


main()
