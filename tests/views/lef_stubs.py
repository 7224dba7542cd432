#!/usr/bin/env python3
# ============================================================================
#  lef_stubs.py   Verilog black boxes of LEF macros, supply pins included
# ============================================================================

# Run as: lef_stubs.py OUTPUT.v LEF...

import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_macros(path, macros):
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name][pin] = "inout"
            elif name and pin and words[0] == "DIRECTION":
                macros[name][pin] = DIRECTIONS.get(words[1].rstrip(";"), "inout")
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None


def module_text(name, pins):
    # Bus bits such as addr_in[3] become one vector port.
    ports = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if index is not None:
            entry["bits"].append(index)
    lines = [f"(* blackbox *)", f"module {name} ({', '.join(ports)});"]
    for base, entry in ports.items():
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {entry['direction']}{width} {base};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: lef_stubs.py OUTPUT.v LEF...")
    macros = {}
    for path in sys.argv[2:]:
        read_macros(path, macros)
    if not macros:
        sys.exit("lef_stubs: no MACRO in " + " ".join(sys.argv[2:]))
    with open(sys.argv[1], "w") as handle:
        for name in sorted(macros):
            handle.write(module_text(name, macros[name]))
    print(f"lef_stubs: {len(macros)} modules")


if __name__ == "__main__":
    main()
