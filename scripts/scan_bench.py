#!/usr/bin/env python3
import argparse
import re
import sys

CORE_PERIOD = 1.0
FAB_PERIOD = 2.5
TIED = {
    "core_rst_n": "1'b1",
    "fab_rst_n": "1'b1",
    "scan_en": "1'b1",
    "scan_mode": "1'b1",
}
DRIVEN = ("core_clk", "fab_clk", "scan_in", "scan_out")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[:1] == ["chain"] and len(fields) == 5:
            chains[int(fields[1])] = {
                "clock": fields[2],
                "length": int(fields[3]),
                "parity": int(fields[4]),
                "flops": [],
            }
        elif fields[:1] == ["flop"] and len(fields) == 5 and int(fields[1]) in chains:
            chain = chains[int(fields[1])]
            if int(fields[2]) != len(chain["flops"]) + 1:
                fail(f"{path}:{number}: flop out of order")
            chain["flops"].append((fields[4].replace("\\", ""), int(fields[3])))
        else:
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if sorted(chains) != list(range(8)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to 7")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops of {chain['length']}")
    return chains


class Netlist:
    def __init__(self, path, top):
        self.path = path
        text = open(path).read()
        start = re.search(rf"^module\s+{top}\b", text, re.M)
        if not start:
            fail(f"{path}: no module {top}")
        end = text.find("endmodule", start.end())
        header_end = text.index(";", start.end()) + 1
        self.header = text[start.start():header_end]
        self.declarations = []
        self.assigns = []
        self.instances = {}
        self.ports = {}
        for statement in text[header_end:end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "wire"):
                self.declarations.append(statement)
                found = re.match(r"(input|output)\s+(\[\d+:\d+\])?\s*(.+)$", statement, re.S)
                if found:
                    for name in found.group(3).split(","):
                        self.ports[name.strip()] = found.group(1)
            elif word == "assign":
                self.assigns.append(statement)
            else:
                found = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if not found:
                    fail(f"{path}: unparsed statement '{statement[:80]}'")
                self.instances[found.group(2).lstrip("\\")] = (found.group(1), found.group(3), statement)

    def pins(self, name):
        return dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", self.instances[name][1]))

    # shift cone of some chains
    def cone(self, outputs, registers, indices):
        drivers = {}
        for name, (cell, _, _) in self.instances.items():
            if cell not in outputs:
                fail(f"{self.path}: no pin directions for {cell}")
            for pin, net in self.pins(name).items():
                if pin in outputs[cell]:
                    drivers[net] = name
        queue = []
        for name in registers:
            pins = self.pins(name)
            queue.extend(pins[pin] for pin in ("SI", "SE", "CLK") if pin in pins)
        for assign in self.assigns:
            found = re.match(r"assign\s+scan_out\[(\d+)\]\s*=\s*(\S+)", assign)
            if found and int(found.group(1)) in indices:
                queue.append(found.group(2))
        queue.extend(f"scan_out[{index}]" for index in indices)
        keep = set(registers)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            name = drivers.get(net)
            if name is None or name in keep:
                continue
            keep.add(name)
            cell = self.instances[name][0]
            if REGISTER.match(cell):
                continue
            for pin, source in self.pins(name).items():
                if pin in outputs[cell] or (cell.startswith("ICG") and pin == "ENA"):
                    continue
                queue.append(source)
        return keep

    def write(self, path, keep):
        with open(path, "w") as handle:
            handle.write(self.header + "\n")
            for statement in self.declarations:
                handle.write(f" {statement} ;\n")
            for name, (_, _, statement) in self.instances.items():
                if name in keep:
                    handle.write(f" {statement} ;\n")
            for statement in self.assigns:
                handle.write(f" {statement} ;\n")
            handle.write("endmodule\n")


def read_models(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^]]*\]", "", declaration)
                for part in declaration.split(","):
                    if re.search(r"\b(input|inout)\b", part):
                        break
                    if part.strip():
                        names.add(part.strip())
            outputs[name] = names
    return outputs


def verilog_name(name):
    return "\\" + name + " "


def write_bench(chains, members, ports, top, bench_path, map_path):
    flops = [(index, position, parity, name)
             for index in members
             for position, (name, parity) in enumerate(chains[index]["flops"], 1)]
    longest = max(chains[index]["length"] for index in members)
    domains = {}
    for index in members:
        domains.setdefault(chains[index]["clock"], []).append(index)

    # one word a flop: parity, chain and position
    with open(map_path, "w") as handle:
        for index, position, parity, _ in flops:
            handle.write(f"{parity:01x}{index:01x}{position:06x}\n")

    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("module scan_tb;")
    emit(f"  localparam integer FLOPS = {len(flops)};")
    emit(f"  localparam integer LAST = {2 * longest + 2};")
    emit("  reg core_clk = 0;")
    emit("  reg fab_clk = 0;")
    emit("  reg [7:0] scan_in = 8'h00;")
    emit("  wire [7:0] scan_out;")
    emit("  wire [FLOPS-1:0] state;")
    emit("  reg [31:0] flop_map [0:FLOPS-1];")
    emit("  reg [0:LAST] bits [0:7];")
    emit("  integer errors = 0;")
    emit("  integer reported = 0;")
    emit("  integer core_edges = 0;")
    emit("  integer fab_edges = 0;")
    emit(f"  reg core_done = {0 if 'core_clk' in domains else 1};")
    emit(f"  reg fab_done = {0 if 'fab_clk' in domains else 1};")
    emit("  integer seed;")
    emit("")
    connections = []
    for name, direction in sorted(ports.items()):
        if name in DRIVEN:
            connections.append(f"    .{name}({name})")
        elif name in TIED:
            connections.append(f"    .{name}({TIED[name]})")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    emit(f"  {top} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")
    emit("  // flop outputs in chain order")
    for number, (_, _, _, name) in enumerate(flops):
        emit(f"  assign state[{number}] = dut.{verilog_name(name)}.QN;")
    emit("")

    emit("  task report(input integer kind, input integer chain, input integer number, input value, input expected);")
    emit("    begin")
    emit("      errors = errors + 1;")
    emit("      if (reported < 40) begin")
    emit("        reported = reported + 1;")
    emit("        case (kind)")
    emit("          0: $display(\"FAIL flop chain %0d position %0d holds %b after the load, expected %b\", chain, number, value, expected);")
    emit("          1: $display(\"FAIL scan_out chain %0d edge %0d gives %b, expected %b\", chain, number, value, expected);")
    emit("          default: $display(\"FAIL scan_out chain %0d edge %0d gives %b before the chain is loaded, expected x\", chain, number, value);")
    emit("        endcase")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  // after exactly length edges the first bit leaves the chain")
    emit("  task check_out(input integer chain, input integer length, input parity, input integer edges);")
    emit("    reg expected;")
    emit("    begin")
    emit("      if (edges >= length) begin")
    emit("        expected = bits[chain][edges - length + 1] ^ parity;")
    emit("        if (scan_out[chain] !== expected)")
    emit("          report(1, chain, edges, scan_out[chain], expected);")
    emit("      end")
    emit("      // the flops start unknown, so a known output before then means a short chain")
    emit("      else if (scan_out[chain] !== 1'bx)")
    emit("        report(2, chain, edges, scan_out[chain], 1'bx);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  task probe(input integer first, input integer last, input integer edges);")
    emit("    integer number;")
    emit("    integer chain;")
    emit("    integer position;")
    emit("    reg expected;")
    emit("    begin")
    emit("      for (number = 0; number < FLOPS; number = number + 1) begin")
    emit("        chain = flop_map[number][27:24];")
    emit("        position = flop_map[number][23:0];")
    emit("        if (chain >= first && chain <= last) begin")
    emit("          expected = bits[chain][edges - position + 1] ^ flop_map[number][28];")
    emit("          if (state[number] !== expected)")
    emit("            report(0, chain, position, state[number], expected);")
    emit("        end")
    emit("      end")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  initial begin : pattern")
    emit("    integer index;")
    emit("    integer cycle;")
    emit(f"    $readmemh(\"{map_path}\", flop_map);")
    emit("    if (!$value$plusargs(\"seed=%d\", seed))")
    emit("      seed = 1;")
    emit("    for (index = 0; index < 8; index = index + 1)")
    emit("      for (cycle = 0; cycle <= LAST; cycle = cycle + 1)")
    emit("        bits[index][cycle] = $random(seed);")
    emit("  end")
    emit("")

    for clock, indices in domains.items():
        prefix = clock.split("_")[0]
        period = CORE_PERIOD if prefix == "core" else FAB_PERIOD
        load = max(chains[index]["length"] for index in indices)
        emit(f"  // {clock}: full load after {load} edges")
        emit("  initial begin")
        emit(f"    #{period / 4};")
        emit(f"    repeat ({2 * load + 1}) begin")
        for index in indices:
            emit(f"      scan_in[{index}] = bits[{index}][{prefix}_edges + 1];")
        emit(f"      #{period / 4} {clock} = 1;")
        emit(f"      {prefix}_edges = {prefix}_edges + 1;")
        emit(f"      #{period / 2} {clock} = 0;")
        for index in indices:
            chain = chains[index]
            emit(f"      check_out({index}, {chain['length']}, 1'b{chain['parity']}, {prefix}_edges);")
        emit(f"      if ({prefix}_edges == {load})")
        emit(f"        probe({indices[0]}, {indices[-1]}, {prefix}_edges);")
        emit(f"      #{period / 4};")
        emit("    end")
        emit(f"    {prefix}_done = 1;")
        emit("  end")
        emit("")

    emit("  initial begin")
    emit("    wait (core_done && fab_done);")
    emit("    $display(\"edges: core_clk %0d, fab_clk %0d\", core_edges, fab_edges);")
    emit("    if (errors)")
    emit("      $display(\"SIM FAIL %0d mismatches\", errors);")
    emit("    else")
    emit("      $display(\"SIM PASS\");")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")
    with open(bench_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--top", default="algoma_rip")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--groups", default="0,1,2,3,4,5,6,7",
                        help="chains simulated together, groups separated by '/'; more than one group splits the netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist, args.top)
    for port in list(TIED) + list(DRIVEN):
        if port not in netlist.ports:
            fail(f"{args.netlist}: port {port} missing")
    outputs = read_models(args.models)
    cells = {cell for cell, _, _ in netlist.instances.values()}
    unmodelled = sorted(cells - set(outputs))
    if unmodelled:
        fail(f"no model for {len(unmodelled)} cells of {args.netlist}: {' '.join(unmodelled[:10])}")

    missing = []
    for chain in chains.values():
        for name, _ in chain["flops"]:
            entry = netlist.instances.get(name)
            if entry is None or not entry[0].startswith("SDF"):
                missing.append(name)
    if missing:
        for name in missing[:5]:
            print(f"FAIL flop {name} is not a scan flop in {args.netlist}")
        fail(f"{len(missing)} chain flops missing from {args.netlist}")

    groups = [[int(index) for index in group.split(",")] for group in args.groups.split("/")]
    if sorted(index for group in groups for index in group) != list(range(8)):
        fail(f"groups {args.groups} do not hold each chain once")
    for number, members in enumerate(groups):
        members.sort()
        netlist_path = args.netlist
        cells_kept = len(netlist.instances)
        if len(groups) > 1:
            registers = [name for index in members for name, _ in chains[index]["flops"]]
            keep = netlist.cone(outputs, registers, members)
            netlist_path = f"{args.work}/netlist_{number}.v"
            netlist.write(netlist_path, keep)
            cells_kept = len(keep)
        count = write_bench(chains, members, netlist.ports, args.top,
                            f"{args.work}/scan_tb_{number}.v", f"{args.work}/scan_map_{number}.hex")
        print(f"group {number}: chains {','.join(map(str, members))}, {count} flops, {cells_kept} cells, {netlist_path}")


if __name__ == "__main__":
    main()
