import argparse
import glob
import gzip
import random
import re
import sys


def fail(message):
    print(f"FAIL eco match: {message}")
    sys.exit(1)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell:
                    functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


def net_name(text):
    return re.sub(r"\s+", "", text.strip()).lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} has no module")
    body = module.group(1)
    inputs = []
    for declaration in re.findall(r"\binput\s+([^;]*);", body):
        inputs += [name for name in re.split(r"[\s,]+", re.sub(r"\[\d+:\d+\]", "", declaration)) if name]
    buses = {}
    for declaration in re.findall(r"\binput\s+\[(\d+):(\d+)\]\s*([^;]*);", body):
        high, low, names = declaration
        for name in re.split(r"[\s,]+", names):
            if name:
                buses[name] = (int(high), int(low))
    ports = []
    for name in inputs:
        if name in buses:
            high, low = buses[name]
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    assigns = [(net_name(left), net_name(right)) for left, right in
               re.findall(r"\bassign\s+(\\\S+\s*(?:\[\d+\])?|[\w\[\]]+)\s*=\s*(\\\S+\s*(?:\[\d+\])?|[\w\[\]']+)\s*;", body)]
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)", pins):
            net = net_name(net)
            if net:
                connections[pin] = net
        cells.append((master, name.lstrip("\\"), connections))
    return ports, assigns, cells


def draw(seed, key, width, level=None):
    generator = random.Random(f"{seed}:{key}")
    bits = generator.getrandbits(width)
    if level is None:
        return bits
    rare = bits & generator.getrandbits(width) & generator.getrandbits(width)
    return rare if level == 0 else ((1 << width) - 1) ^ rare


# values are drawn by register, macro and port name, so that two netlists of one design give a net of one
# function the same signature
def signatures(ports, assigns, cells, functions, width, seed, biased):
    mask = (1 << width) - 1
    value = {}
    sources = {}
    for port in ports:
        value[port] = draw(seed, f"port:{port}", width, biased.get(f"port:{port}"))
        sources[port] = f"port:{port}"
    drivers = {}
    combinational = []
    for master, name, connections in cells:
        pins = functions.get(master)
        if master.startswith("TIELO"):
            value[connections["L"]] = 0
            continue
        if master.startswith("TIEHI"):
            value[connections["H"]] = mask
            continue
        sequential = pins is None or master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC"))
        if sequential:
            for pin, net in connections.items():
                if pin in ("QN", "Q", "GCLK") or (pins is None and pin.lower().startswith(("rd_out", "q", "dout", "rdata"))):
                    key = f"{name}/{pin}"
                    value[net] = draw(seed, key, width, biased.get(key))
                    sources[net] = key
            continue
        for pin, function in pins.items():
            if function and pin in connections:
                drivers[connections[pin]] = (master, name, pin, connections, python_expression(function))
                combinational.append(connections[pin])
    for left, right in assigns:
        drivers[left] = ("assign", left, "Y", {"A": right, "Y": left}, "pins['A']")
        combinational.append(left)

    inputs = {}
    users = {}
    for net in combinational:
        connections = drivers[net][3]
        inputs[net] = [other for pin, other in connections.items() if other != net and pin != drivers[net][2]]
        for other in inputs[net]:
            if other in drivers:
                users.setdefault(other, []).append(net)
    waiting = {net: sum(1 for other in inputs[net] if other in drivers) for net in combinational}
    ready = [net for net, count in waiting.items() if count == 0]
    done = 0
    while ready:
        net = ready.pop()
        master, name, pin, connections, expression = drivers[net]
        pins = {}
        for other_pin, other in connections.items():
            if other_pin == pin:
                continue
            if other not in value:
                if other in ("1'b0", "1'h0"):
                    value[other] = 0
                elif other in ("1'b1", "1'h1"):
                    value[other] = mask
                else:
                    value[other] = draw(seed, f"net:{other}", width)
            pins[other_pin] = value[other]
        try:
            value[net] = eval(expression, {"pins": pins}) & mask
        except KeyError as error:
            fail(f"{master} {name} has no net on pin {error}")
        done += 1
        for user in users.get(net, []):
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if done != len(combinational):
        fail(f"{len(combinational) - done} nets on combinational loops or undriven cones")
    return value, drivers, sources, mask


# a biased net is traced back through buffers and inverters to its register or port, which is then drawn so
# that the net takes the named level seven times in eight, to give deep decodes enough hits
def bias_sources(nets, drivers, sources):
    biased = {}
    for net, level in nets.items():
        inverted = 0
        source = net
        while source in drivers and drivers[source][0].startswith(("BUF", "INV", "assign")):
            master, name, pin, connections, expression = drivers[source]
            inverted ^= master.startswith("INV")
            source = connections["A"]
        if source not in sources:
            fail(f"biased net {net} does not come from a register or a port")
        biased[sources[source]] = level ^ inverted
    return biased


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", action="append", default=[], help="NAME=EXPRESSION over {net} names")
    parser.add_argument("--targets", help="file of NAME = EXPRESSION lines")
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=8)
    parser.add_argument("--reference", help="netlist in which the targets' nets are named")
    parser.add_argument("--tcl", help="file for the matches, as a Tcl dict of target to equal and inverse nets")
    parser.add_argument("--mostly-zero", nargs="*", default=[])
    parser.add_argument("--mostly-one", nargs="*", default=[])
    arguments = parser.parse_args()
    files = []
    for pattern in arguments.liberty:
        files += glob.glob(pattern)
    if not files:
        fail("no Liberty file found")
    functions = liberty_functions(files)
    mostly = {net: 0 for net in arguments.mostly_zero}
    mostly.update({net: 1 for net in arguments.mostly_one})
    reference_path = arguments.reference or arguments.netlist
    ports, assigns, cells = read_netlist(reference_path)
    if not cells:
        fail(f"no cells read from {reference_path}")
    value, drivers, sources, mask = signatures(ports, assigns, cells, functions, arguments.width, arguments.seed, {})
    biased = bias_sources(mostly, drivers, sources)
    value, drivers, sources, mask = signatures(ports, assigns, cells, functions, arguments.width, arguments.seed, biased)
    reference = value
    if arguments.reference:
        ports, assigns, cells = read_netlist(arguments.netlist)
        if not cells:
            fail(f"no cells read from {arguments.netlist}")
        value, drivers, sources, mask = signatures(ports, assigns, cells, functions, arguments.width, arguments.seed, biased)
    print(f"cells {len(cells)}, nets {len(value)}")
    by_signature = {}
    for net, signature in value.items():
        by_signature.setdefault(signature, []).append(net)
    if arguments.targets:
        with open(arguments.targets) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                if "=" not in line:
                    fail(f"{arguments.targets}: line not understood: {line}")
                name, expression = line.split("=", 1)
                arguments.target.append(f"{name.strip()}={expression.strip()}")
    if not arguments.target:
        fail("no target given")
    missing = 0
    matches = {}
    for target in arguments.target:
        name, expression = target.split("=", 1)
        names = re.findall(r"\{([^}]+)\}", expression)
        for net in names:
            if net not in reference:
                fail(f"target {name}: net {net} not in {reference_path}")
        expression = re.sub(r"~\{([^}]+)\}", lambda m: f"(mask ^ value[{m.group(1)!r}])", expression)
        expression = re.sub(r"\{([^}]+)\}", lambda m: f"value[{m.group(1)!r}]", expression)
        signature = eval(expression, {"value": reference, "mask": mask}) & mask
        if signature in (0, mask):
            fail(f"target {name} is constant on the sample")
        equal = sorted(by_signature.get(signature, []))
        inverse = sorted(by_signature.get(signature ^ mask, []))
        print(f"TARGET {name} equal {len(equal)} inverse {len(inverse)}")
        for net in equal[:arguments.show]:
            print(f"  = {net} ({drivers[net][0] + ' ' + drivers[net][1] if net in drivers else 'state or port'})")
        for net in inverse[:arguments.show]:
            print(f"  ~ {net} ({drivers[net][0] + ' ' + drivers[net][1] if net in drivers else 'state or port'})")
        if not equal and not inverse:
            print(f"FAIL eco match: no net computes {name}")
            missing += 1
        matches[name] = (equal, inverse)
    if arguments.tcl:
        def quoted(nets):
            return " ".join("{" + net + "}" for net in nets)
        with open(arguments.tcl, "w") as handle:
            for name, (equal, inverse) in matches.items():
                handle.write(f"dict set eco_nets {name} equal [list {quoted(equal)}]\n")
                handle.write(f"dict set eco_nets {name} inverse [list {quoted(inverse)}]\n")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
