#!/usr/bin/env python3
import statistics
import sys

COUNTS = (200, 1000)
WINDOW = 20.0


def fail(message):
    print("FAIL correlation: %s" % message)
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for index, line in enumerate(handle, start=1):
            parts = line.split()
            try:
                pin, slack = parts
                slacks[pin] = float(slack)
            except ValueError:
                fail("%s line %d is not an endpoint and a slack" % (path, index))
    if not slacks:
        fail("no endpoint in %s" % path)
    return slacks


# the unit is the instance's hierarchy to three levels
def unit(pin):
    if "/" not in pin:
        return "port"
    levels = pin.rsplit("/", 1)[0].split(".")[:-1]
    return ".".join(levels[:3]) if levels else "top"


def spread(values):
    return statistics.pstdev(values) if len(values) > 1 else 0.0


routed_path, global_path = sys.argv[1:3] if len(sys.argv) == 3 else fail(
    "usage: slack_compare.py ROUTED_SLACKS GLOBAL_ROUTE_SLACKS")
routed = read_slacks(routed_path)
estimate = read_slacks(global_path)
worst = sorted(routed, key=routed.get)
print("routed minus global-routing setup slack at SS, worst routed endpoints first, in ps")
print("routed %s: %d endpoints, WNS %.1f ps" % (routed_path, len(routed), routed[worst[0]]))
print("global routing %s: %d endpoints, WNS %.1f ps" % (global_path, len(estimate), min(estimate.values())))

# routing leaves the netlist as it is, so every routed endpoint must have a global-routing slack
summaries = []
for count in COUNTS:
    pins = worst[:count]
    missing = [pin for pin in pins if pin not in estimate]
    if missing:
        fail("%d of the worst %d routed endpoints have no global-routing slack, %s the first" % (
            len(missing), count, missing[0]))
    difference = [routed[pin] - estimate[pin] for pin in pins]
    inside = sum(abs(value) <= WINDOW for value in difference)
    summary = ("worst %d (routed %.1f to %.1f ps): routed - global routing mean %.1f ps, sd %.1f ps, "
               "range %.1f to %.1f ps, %d within %.0f ps" % (
                   len(pins), routed[pins[0]], routed[pins[-1]], statistics.mean(difference), spread(difference),
                   min(difference), max(difference), inside, WINDOW))
    print()
    print(summary)
    print("  %-40s %5s %8s %7s %8s %8s" % ("unit", "count", "mean", "sd", "min", "max"))
    units = {}
    for pin, value in zip(pins, difference):
        units.setdefault(unit(pin), []).append(value)
    for name, values in sorted(units.items(), key=lambda item: (-len(item[1]), item[0])):
        print("  %-40s %5d %8.1f %7.1f %8.1f %8.1f" % (
            name, len(values), statistics.mean(values), spread(values), min(values), max(values)))
    summaries.append("CORRELATION slack %s, routed WNS %.1f ps" % (summary, routed[worst[0]]))

print()
for line in summaries:
    print(line)
