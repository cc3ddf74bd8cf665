import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL def layers: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail(f"no {name} section")
    return found.group(1)


def via_layers(text, lef_paths):
    layers = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
            found = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
            rects = [layer for layer in re.findall(r"\+\s*RECT\s+(\S+)", body) if layer.startswith("V")]
            if found:
                layers[name] = found.group(1)
            elif rects:
                layers[name] = rects[0]
    for path in lef_paths:
        with open(path) as handle:
            lef = handle.read()
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END \1", lef, re.M | re.S):
            found = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer.startswith("V")]
            if found and name not in layers:
                layers[name] = found[0]
    return layers


# every wire element and via of every net, by layer
def wiring(path):
    with open(path) as handle:
        text = handle.read()
    shapes = defaultdict(set)
    for kind in ("NETS", "SPECIALNETS"):
        body = section(text, kind)
        for net in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
            name = net.split(None, 1)[0]
            for element in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", net)[1:]:
                element = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE)\b|;", element)[0]
                tokens = element.split()
                if not tokens:
                    continue
                layer = tokens[0]
                shapes[(kind, name, layer)].add(" ".join(tokens))
                for token in tokens[1:]:
                    if re.match(r"^[A-Za-z]\w*$", token) and token not in ("MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE"):
                        shapes[(kind, name, f"via {token}")].add(" ".join(tokens))
    return text, shapes


def main():
    if len(sys.argv) < 3:
        fail("usage: def_layers.py BASE.def ECO.def [TECH.lef ...]")
    base_text, base = wiring(sys.argv[1])
    eco_text, eco = wiring(sys.argv[2])
    cuts = via_layers(eco_text, sys.argv[3:])
    changed = defaultdict(set)
    for key in set(base) | set(eco):
        if base.get(key) != eco.get(key):
            kind, name, layer = key
            if layer.startswith("via "):
                via = layer[4:]
                if via not in cuts:
                    fail(f"via {via} has no cut layer in the DEF or the LEF")
                layer = cuts[via]
            changed[layer].add(name)
    components = section(base_text, "COMPONENTS") == section(eco_text, "COMPONENTS")
    print(f"components unchanged: {'yes' if components else 'no'}")
    for layer in sorted(changed):
        print(f"layer {layer}: {len(changed[layer])} nets changed")
    print(f"LAYERS changed: {' '.join(sorted(changed))}")


if __name__ == "__main__":
    main()
