import statistics
import sys


def fail(text):
    print(f"FAIL hold compare: {text}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in ("func", "shift", "macro", "port"):
                fail(f"{path} line {number} not understood: {line.strip()}")
            try:
                slacks[fields[0]] = (fields[1], float(fields[2]))
            except ValueError:
                fail(f"{path} line {number} has no slack: {line.strip()}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


if len(sys.argv) not in (3, 4):
    fail("usage: hold_compare.py REFERENCE ESTIMATE [WINDOW_PS]")
reference = read(sys.argv[1])
estimate = read(sys.argv[2])
window = float(sys.argv[3]) if len(sys.argv) == 4 else 40.0

common = set(reference) & set(estimate)
if not common:
    fail("the two files share no endpoint")
print(f"endpoints: {len(reference)} in {sys.argv[1]}, {len(estimate)} in {sys.argv[2]}, {len(common)} in both")
print(f"worst hold: {min(s for _, s in reference.values()):.1f} ps reference, "
      f"{min(s for _, s in estimate.values()):.1f} ps estimate")
for name in ("shift", "macro", "func", "all"):
    changes = [reference[pin][1] - estimate[pin][1] for pin in common
               if estimate[pin][1] < window and (name == "all" or estimate[pin][0] == name)]
    if not changes:
        print(f"HOLD {name}: no endpoint under {window:.0f} ps")
        continue
    print(f"HOLD {name}: {len(changes)} endpoints under {window:.0f} ps, reference minus estimate "
          f"mean {statistics.mean(changes):+.1f}, median {statistics.median(changes):+.1f}, "
          f"5th percentile {percentile(changes, 0.05):+.1f}, worst {min(changes):+.1f} ps")
