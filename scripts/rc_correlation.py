# runs under openroad -python for the odb module, which $PYTHON_EXE lacks
import re
import sys

import numpy as np
import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_LENGTH = 1.0
MIN_NETS = 100


class InputError(Exception):
    pass


def fail(message):
    print("FAIL correlation: %s" % message)
    sys.exit(1)


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError("%s: %r is not a number" % (where, text))


# layer R in ohm per um and C in fF per um, as set_layer_rc takes them in kohm and fF
def read_setrc(path):
    values = {}
    for index, line in enumerate(read_file(path).splitlines(), start=1):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            where = "%s line %d" % (path, index)
            values[match.group(1)] = (number(match.group(2), where) * 1000.0, number(match.group(3), where))
    if not values:
        raise InputError("no set_layer_rc -layer line in %s" % path)
    return values


def proc_body(text, name):
    match = re.search(r"^proc\s+%s\s+\{[^}]*\}\s+\{" % name, text, re.M)
    if not match:
        return None
    depth, start = 1, match.end()
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise InputError("proc %s has no closing brace" % name)


# the estimate's values: the proc sources setRC.tcl, then may set layers again one by one or in a foreach list
def read_estimate(setup_path, setrc_path):
    body = proc_body(read_file(setup_path), "set_parasitics_model")
    if body is None:
        return read_setrc(setrc_path), "the platform's setRC.tcl (%s has no set_parasitics_model)" % setup_path
    events = []
    for match in re.finditer(r"^\s*source\s+\S*setRC\.tcl", body, re.M):
        events.append((match.start(), "setrc", None))
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                             body, re.M):
        events.append((match.start(), "layer", match.groups()))
    for match in re.finditer(r"^\s*foreach\s+\{([^}]*)\}\s+\{([^}]*)\}", body, re.M):
        events.append((match.start(), "list", match.groups()))

    values, overridden = {}, []
    for _, kind, groups in sorted(events, key=lambda event: event[0]):
        if kind == "setrc":
            values.update(read_setrc(setrc_path))
        elif kind == "layer":
            layer, resistance, capacitance = groups
            where = "%s set_parasitics_model" % setup_path
            values[layer] = (number(resistance, where) * 1000.0, number(capacitance, where))
            overridden.append(layer)
        else:
            names, items = groups[0].split(), groups[1].split()
            if not {"layer", "resistance", "capacitance"} <= set(names) or len(items) % len(names):
                raise InputError("foreach {%s} in set_parasitics_model is not a list of layer, resistance "
                                 "and capacitance" % groups[0])
            for start in range(0, len(items), len(names)):
                row = dict(zip(names, items[start:start + len(names)]))
                where = "%s set_parasitics_model, %s" % (setup_path, row["layer"])
                values[row["layer"]] = (number(row["resistance"], where) * 1000.0,
                                        number(row["capacitance"], where))
                overridden.append(row["layer"])

    if not any(kind == "setrc" for _, kind, _ in events):
        source = "%s set_parasitics_model" % setup_path
    else:
        changed = [layer for layer in LAYERS if layer in overridden]
        if changed:
            source = "%s set_parasitics_model for %s, the platform's setRC.tcl for the rest" % (
                setup_path, " ".join(changed))
        else:
            source = "the platform's setRC.tcl, as %s set_parasitics_model reads it" % setup_path
    return values, source


# total C in fF, its coupling part and the sum of resistor values in ohm, by net
def read_spef(path):
    scales = {"C": {"FF": 1.0, "PF": 1000.0, "NF": 1.0e6}, "R": {"OHM": 1.0, "KOHM": 1000.0}}
    unit = {}
    names, nets = {}, {}
    section, current = None, None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))
    with handle:
        for index, line in enumerate(handle, start=1):
            where = "%s line %d" % (path, index)
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                kind = parts[0][1]
                if len(parts) != 3 or parts[2].upper() not in scales[kind]:
                    raise InputError("%s: unknown unit %s" % (where, line.strip()))
                unit[kind] = number(parts[1], where) * scales[kind][parts[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                if current is not None:
                    raise InputError("%s: net %s has no *END" % (where, current))
                if len(unit) < 2:
                    raise InputError("%s: no *C_UNIT or *R_UNIT before the first net" % where)
                parts = line.split()
                if len(parts) < 3:
                    raise InputError("%s: short *D_NET line" % where)
                current = names.get(parts[1], parts[1]).replace("\\", "")
                nets[current] = [number(parts[2], where) * unit["C"], 0.0, 0.0]
                section = "net"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*"):
                    names[parts[0]] = parts[1]
                    continue
                if parts:
                    section = None
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, current = None, None
            elif line[:1].isdigit():
                parts = line.split()
                if section == "cap" and len(parts) == 4:
                    nets[current][1] += number(parts[3], where) * unit["C"]
                elif section == "res":
                    if len(parts) != 4:
                        raise InputError("%s: resistor line has %d fields" % (where, len(parts)))
                    nets[current][2] += number(parts[3], where) * unit["R"]
    if current is not None:
        raise InputError("%s ends inside net %s" % (path, current))
    if not nets:
        raise InputError("no *D_NET in %s" % path)
    return nets


# routed length per layer in um and via count, by net; power and ground left out
def read_wires(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise InputError("cannot read %s" % path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    decoder_type = odb.dbWireDecoder
    path_ops = (decoder_type.PATH, decoder_type.JUNCTION, decoder_type.SHORT, decoder_type.VWIRE)
    wires = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = decoder_type()
        decoder.begin(wire)
        layer, last, lengths, vias = None, None, {}, 0
        while True:
            op = decoder.next()
            if op == decoder_type.END_DECODE:
                break
            if op in path_ops:
                layer, last = decoder.getLayer().getName(), None
            elif op in (decoder_type.POINT, decoder_type.POINT_EXT):
                point = decoder.getPoint() if op == decoder_type.POINT else decoder.getPoint_ext()
                if last is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                last = (point[0], point[1])
            elif op in (decoder_type.TECH_VIA, decoder_type.VIA):
                via = decoder.getTechVia() if op == decoder_type.TECH_VIA else decoder.getVia()
                vias += 1
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
        wires[net.getName().replace("\\", "")] = (lengths, vias, net.getSigType() == "CLOCK")
    if not wires:
        raise InputError("%s has no routed signal net" % path)
    return wires


# per-layer global-route length by net, from report_wire_length -global_route -file
def read_global_lengths(path):
    lengths, columns = {}, None
    for index, line in enumerate(read_file(path).splitlines(), start=1):
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "tool":
            columns = parts[1:]
            if "net" not in columns or any(layer + "_wl" not in columns for layer in LAYERS):
                raise InputError("%s line %d: no column for each of %s" % (path, index, " ".join(LAYERS)))
            continue
        if parts[0] != "grt:":
            continue
        if columns is None or len(parts) - 1 != len(columns):
            raise InputError("%s line %d: not a row of the table" % (path, index))
        row = dict(zip(columns, parts[1:]))
        where = "%s line %d" % (path, index)
        lengths[row["net"].replace("\\", "")] = {layer: number(row[layer + "_wl"], where) for layer in LAYERS}
    if not lengths:
        raise InputError("no global-route length in %s" % path)
    return lengths


def report_class(net_class, rows, estimate, global_lengths):
    names = [row[0] for row in rows]
    lengths = np.array([row[1] for row in rows])
    vias = np.array([row[2] for row in rows], dtype=float)
    total_c = np.array([row[3] for row in rows])
    coupling = np.array([row[4] for row in rows])
    total_r = np.array([row[5] for row in rows])

    # C against M1 to M7 lengths, R with a via term as well
    fit_c, *_ = np.linalg.lstsq(lengths, total_c, rcond=None)
    design_r = np.column_stack([lengths, vias])
    fit_r, *_ = np.linalg.lstsq(design_r, total_r, rcond=None)
    residual_c = total_c - lengths @ fit_c
    residual_r = total_r - design_r @ fit_r
    estimate_c = lengths[:, 1:] @ np.array([estimate[layer][1] for layer in LAYERS])
    estimate_r = lengths[:, 1:] @ np.array([estimate[layer][0] for layer in LAYERS])

    print()
    print("%s: %d nets, %.0f um routed (M1 %.0f um), %d vias" % (
        net_class, len(rows), lengths.sum(), lengths[:, 0].sum(), vias.sum()))
    print("  total extracted / estimated: C %.3f, R %.3f (R without vias %.3f)" % (
        total_c.sum() / estimate_c.sum(), total_r.sum() / estimate_r.sum(),
        (total_r.sum() - fit_r[-1] * vias.sum()) / estimate_r.sum()))
    print("  fit residual rms: C %.2f fF, R %.1f ohm; fitted via R %.1f ohm" % (
        np.sqrt((residual_c ** 2).mean()), np.sqrt((residual_r ** 2).mean()), fit_r[-1]))
    print("  %-5s %9s %8s %8s %8s %8s %8s %8s %8s" % (
        "layer", "length", "C fit", "C est", "C ratio", "R fit", "R est", "R ratio", "dr/grt"))

    matched = [k for k, name in enumerate(names) if name in global_lengths]
    c_ratios, r_ratios = [], []
    for index, layer in enumerate(LAYERS, start=1):
        routed = lengths[:, index].sum()
        if routed < MIN_LENGTH:
            continue
        r_estimate, c_estimate = estimate[layer]
        ratio_global = "-"
        global_length = sum(global_lengths[names[k]][layer] for k in matched)
        if global_length > 0:
            ratio_global = "%.3f" % (lengths[matched, index].sum() / global_length)
        print("  %-5s %9.0f %8.4f %8.4f %8.3f %8.1f %8.1f %8.3f %8s" % (
            layer, routed, fit_c[index], c_estimate, fit_c[index] / c_estimate,
            fit_r[index], r_estimate, fit_r[index] / r_estimate, ratio_global))
        c_ratios.append("%s %.2f" % (layer, fit_c[index] / c_estimate))
        r_ratios.append("%s %.2f" % (layer, fit_r[index] / r_estimate))

    # the fit follows the short nets, which are most of them
    net_length = lengths.sum(axis=1)
    edges = [1, 10, 30, 60, 100, 1e9]
    print("  by routed length: nets, extracted / estimated C, coupling share")
    for low, high in zip(edges[:-1], edges[1:]):
        chosen = (net_length >= low) & (net_length < high)
        if chosen.any():
            print("    %4.0f to %-5s um %6d %7.3f %7.2f" % (
                low, "%.0f" % high if high < 1e9 else "up", chosen.sum(),
                total_c[chosen].sum() / estimate_c[chosen].sum(),
                coupling[chosen].sum() / total_c[chosen].sum()))
    if global_lengths:
        global_total = sum(sum(global_lengths[names[k]].values()) for k in matched)
        if global_total > 0:
            print("  routed / global-route length M2-M7, %d nets matched: %.3f" % (
                len(matched), lengths[matched, 1:].sum() / global_total))
    return "CORRELATION rc %s, %d nets: extracted / estimated C per um %s; R per um %s" % (
        net_class, len(rows), ", ".join(c_ratios), ", ".join(r_ratios))


def main():
    if len(sys.argv) not in (5, 6):
        fail("usage: rc_correlation.py ROUTED_ODB SPEF SETUP_TCL SETRC_TCL [GLOBAL_ROUTE_LENGTHS]")
    odb_path, spef_path, setup_path, setrc_path = sys.argv[1:5]
    try:
        estimate, estimate_source = read_estimate(setup_path, setrc_path)
        missing = [layer for layer in LAYERS if layer not in estimate]
        if missing:
            raise InputError("no estimate value for %s" % " ".join(missing))
        nets = read_spef(spef_path)
        global_lengths = read_global_lengths(sys.argv[5]) if len(sys.argv) == 6 else {}
        wires = read_wires(odb_path)
    except InputError as error:
        fail(str(error))

    classes = {"signal": [], "clock": []}
    unextracted = []
    for name, (layer_lengths, vias, clock) in wires.items():
        length = [layer_lengths.get(layer, 0.0) for layer in ["M1"] + LAYERS]
        if sum(length) < MIN_LENGTH:
            continue
        if name not in nets:
            unextracted.append(name)
            continue
        total_c, coupling, total_r = nets[name]
        classes["clock" if clock else "signal"].append((name, length, vias, total_c, coupling, total_r))
    if unextracted:
        fail("%d routed nets are not in %s, %s the first" % (len(unextracted), spef_path, unextracted[0]))
    if len(classes["signal"]) < MIN_NETS:
        fail("%d signal nets of at least %.0f um in %s, too few to fit" % (
            len(classes["signal"]), MIN_LENGTH, odb_path))

    print("wire R and C per um of %s, fitted by least squares to its routed lengths in %s" % (spef_path, odb_path))
    print("nets of at least %.0f um routed; R in ohm, C in fF; estimate from %s" % (MIN_LENGTH, estimate_source))
    summaries = []
    for net_class, rows in classes.items():
        if len(rows) >= MIN_NETS:
            summaries.append(report_class(net_class, rows, estimate, global_lengths))
        elif rows:
            print()
            print("%s: %d nets, too few to fit" % (net_class, len(rows)))
    print()
    for line in summaries:
        print(line)


if __name__ == "__main__":
    main()
