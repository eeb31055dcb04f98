#!/usr/bin/env python3
"""Writes flow/mie_top.south_pins, the controller's pin order along the top's south edge."""
import re
import sys

DATA_PORTS = ["up_req_data", "up_rsp_data", "dn_req_data", "dn_rsp_data"]
LANES = 32


def ports(path):
    found = []
    for match in re.finditer(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", open(path).read(), re.M):
        width = int(match.group(2)) + 1 if match.group(2) else 1
        found.append((match.group(3), width))
    return found


PREFIXES = ["up_req_", "up_rsp_", "dn_req_", "dn_rsp_"]


# Control bits of one field and bit number stand side by side, request next to response.
def control_key(name):
    match = re.match(r"(up_req_|up_rsp_|dn_req_|dn_rsp_)(\w+?)(?:\[(\d+)\])?$", name)
    prefix, field, bit = match.groups()
    return (field, int(bit or 0), PREFIXES.index(prefix))


def lane(first, last):
    return [f"{port}[{bit}]" for bit in range(8 * first, 8 * (last + 1)) for port in DATA_PORTS]


def main():
    control = []
    for name, width in ports("rtl/mie_top.sv"):
        if not name.startswith(("up_", "dn_")) or name in DATA_PORTS:
            continue
        control += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    control.sort(key=control_key)

    lines = ["# Pin order of the south edge, west to east, written by scripts/south_pins.py.",
             "# Byte lanes 0 to 15, each bit of the four data ports side by side"]
    lines += lane(0, LANES // 2 - 1)
    lines += ["# MAC, address and control pins under the node cache column, field by field and bit by bit"]
    lines += control
    lines += ["# Byte lanes 16 to 31"]
    lines += lane(LANES // 2, LANES - 1)
    sys.stdout.write("\n".join(lines) + "\n")


main()
