#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = ("L", "SL", "R")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# timing checks, their condition gates and the delayed copies of the inputs are dropped, because the
# simulation has no timing and they cost half of its run time
def untimed(match):
    body = match.group(0)
    if "specify" not in body:
        return body
    ports = set()
    for names in re.findall(r"^\s*(?:input|output)\s+([^;]+);", body, re.M):
        ports.update(name.strip() for name in names.split(","))
    body, count = re.subn(r"\n\t// Timing\n.*?endspecify\n", "\n", body, flags=re.S)
    if count != 1:
        fail(f"timing section of {match.group(1)} not found")

    def declaration(line):
        names = [name.strip() for name in line.group(1).split(",")]
        if all(name.startswith("delayed_") and name[len("delayed_"):] in ports for name in names):
            return ""
        return line.group(0)

    body = re.sub(r"^\s*wire\s+(delayed_[^;]*);\n", declaration, body, flags=re.M)
    body = body.replace("delayed_", "")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    text = ""
    for path in args.models:
        source = open(path).read()
        source = re.sub(r"^module (\w+).*?^endmodule", untimed, source, flags=re.S | re.M)
        for word in ("specify", "delayed_"):
            if word in source:
                fail(f"{path}: '{word}' left after the timing sections were dropped")

        # registers get a 20 ps clock-to-output delay because in a zero-delay simulation a flop
        # behind a deeper clock tree could otherwise capture its neighbour's new value
        source = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", source, flags=re.M)
        for flavour in FLAVOURS:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source)

    for cell in ("SDFHx1", "DFFHQNx1", "ICGx1"):
        if f"module {cell}_ASAP7_75t_L " not in text:
            fail(f"no model of {cell} in {' '.join(args.models)}")
    if "buf #(0.02) (QN, int_fwire_IQN);" not in text:
        fail("no register output found to delay in the cell models")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
