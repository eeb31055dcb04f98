import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Inputs that the shift wrapper drives, by level. Every other input is held at 0.
SHIFT_INPUTS = {
    "mie_slice": {"clk": "clk_core", "rst_n": "1'b1"},
    "mie_top": {"clk_core": "clk_core", "clk_mc": "clk_mc", "rst_core_n": "1'b1", "rst_mc_n": "1'b1"},
}
TEST_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb)
        self.ranges = {}       # vector -> (msb, lsb)
        self.cells = {}        # instance -> (cell, {pin bit: net bit})
        self.aliases = {}      # net bit -> net bit
        self.loads = {}        # net bit -> [(instance, pin bit)]


# NETLIST
def net_bits(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = net_bits(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        return [f"const:{token}"] * int(token.split("'")[0]), position + 1
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    if token in module.ranges:
        msb, lsb = module.ranges[token]
        step = -1 if msb >= lsb else 1
        return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 1
    return [token], position + 1


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    module = None
    read = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            read.append(module)
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            items = tokens[position + 1:end]
            msb = None
            if items and items[0] == "[":
                msb, lsb = int(items[1]), int(items[3])
                items = items[5:]
            for name in items:
                if name == ",":
                    continue
                if msb is not None:
                    module.ranges[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = (token, msb)
            position = end + 1
        elif token == "assign":
            target, position = net_bits(tokens, position + 1, module)
            source, position = net_bits(tokens, position + 1, module)
            module.aliases.update(zip(target, source))
            position += 1
        else:
            cell, instance = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                pin = tokens[position + 1]
                bits, position = net_bits(tokens, position + 3, module)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if tokens[position] == ",":
                    position += 1
            module.cells[instance] = (cell, pins)
            position += 2
    for module in read:
        for instance, (cell, pins) in module.cells.items():
            for pin, net in pins.items():
                module.loads.setdefault(net, []).append((instance, pin))


def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            outputs[name] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
    return outputs


# CHAIN TRACE
def resolve(module, net):
    while net in module.aliases:
        net = module.aliases[net]
    return net


def drivers_of(modules, outputs, module, net):
    drivers = []
    for instance, pin in module.loads.get(net, []):
        cell = module.cells[instance][0]
        base = pin.split("[")[0]
        if cell in modules:
            if modules[cell].ports.get(base, ("",))[0] == "output":
                drivers.append((instance, cell, pin))
        elif base in outputs.get(cell, ()):
            drivers.append((instance, cell, pin))
    return drivers


# True when the net is the scan_en port, or a buffered copy of it.
def from_scan_enable(modules, outputs, module, net):
    while True:
        net = resolve(module, net)
        if net == "scan_en":
            return True
        drivers = drivers_of(modules, outputs, module, net)
        if len(drivers) != 1:
            return False
        instance, cell, pin = drivers[0]
        if not (re.match(r"(BUF|HB)", cell) and pin == "Y"):
            return False
        net = module.cells[instance][1]["A"]


# A chain is followed from its scan_out port back to scan_in. Only scan flops, buffers, inverters,
# hardened blocks and the top's scan gates (a two-input AND or NAND with scan_en, which is high in
# shift) may lie on it, and each QN, each inverter and each NAND flips the data.
def trace(modules, outputs, name, chain, order=None):
    module = modules[name]
    net = f"scan_out[{chain}]"
    flops = 0
    parity = 0
    segments = []
    seen = set()
    while True:
        net = resolve(module, net)
        if net == f"scan_in[{chain}]":
            return flops, parity, segments
        if net.startswith("const:"):
            raise ChainError(f"ends on a constant in {name}")
        if net.startswith("scan_in["):
            raise ChainError(f"starts at {net} of {name}")
        drivers = drivers_of(modules, outputs, module, net)
        if len(drivers) != 1:
            raise ChainError(f"net {net} in {name} has {len(drivers)} drivers")
        instance, cell, pin = drivers[0]
        if instance in seen:
            raise ChainError(f"loops at {instance} in {name}")
        seen.add(instance)
        pins = module.cells[instance][1]
        if cell.startswith("SDFH") and pin == "QN":
            if order is not None:
                order.append(instance)
            flops += 1
            parity ^= 1
            if "SI" not in pins:
                raise ChainError(f"SI of {instance} in {name} is open")
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            parity ^= 1
            net = pins["A"]
        elif re.match(r"N?AND2x", cell) and pin == "Y":
            data = [pins[input] for input in ("A", "B") if not from_scan_enable(modules, outputs, module, pins[input])]
            if len(data) != 1:
                raise ChainError(f"passes {cell} {instance} in {name}, which is not a gate on scan_en")
            if cell.startswith("NAND"):
                parity ^= 1
            net = data[0]
        elif cell in modules and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            inner_flops, inner_parity, _ = trace(modules, outputs, cell, inner)
            flops += inner_flops
            parity ^= inner_parity
            segments.append([instance, inner, inner_flops])
            net = pins[f"scan_in[{inner}]"]
        else:
            raise ChainError(f"passes {cell} {instance} pin {pin} in {name}, which is not a scan path")


def count_flops(modules, name):
    count = 0
    for cell, _ in modules[name].cells.values():
        if cell.startswith("SDFH"):
            count += 1
        elif cell in modules:
            count += count_flops(modules, cell)
    return count


def write_wrapper(module, path):
    connections = []
    for name, (direction, _) in module.ports.items():
        if name == "scan_out":
            connections.append((name, "scan_out"))
        elif direction != "input":
            continue
        elif name in SHIFT_INPUTS[module.name]:
            connections.append((name, SHIFT_INPUTS[module.name][name]))
        elif name in TEST_INPUTS:
            connections.append((name, TEST_INPUTS[name]))
        else:
            connections.append((name, "'0"))
    chains = module.ports["scan_in"][1] + 1
    text = "\n".join([
        "module scan_shift_dut (",
        "  input  logic clk_core,",
        "  input  logic clk_mc,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
        ",\n".join(f"    .{pin:<12} ({net})" for pin, net in connections),
        "  );",
        "",
        "endmodule",
        "",
    ])
    with open(path, "w") as handle:
        handle.write(text)
    return chains


def command_trace(arguments):
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.level not in modules:
        print(f"FAIL netlist: {arguments.level} is not defined in {' '.join(arguments.netlist)}")
        return 1
    outputs = read_model_outputs(arguments.models)
    used = {cell for module in modules.values() for cell, _ in module.cells.values()}
    missing = sorted(cell for cell in used if cell not in modules and cell not in outputs)
    if missing:
        print(f"FAIL netlist: no simulation model for {', '.join(missing)}")
        return 1

    top = modules[arguments.level]
    chains = write_wrapper(top, arguments.wrapper)
    result = {"level": arguments.level, "chains": {}}
    for chain in range(chains):
        try:
            flops, parity, segments = trace(modules, outputs, arguments.level, chain)
            result["chains"][chain] = {"flops": flops, "parity": parity, "segments": segments}
        except ChainError as error:
            result["chains"][chain] = {"error": str(error)}
    result["scan_flops"] = count_flops(modules, arguments.level)
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    longest = max([entry.get("flops", 0) for entry in result["chains"].values()] + [1])
    print(2 * longest + 64)
    return 0


# JUDGEMENT
def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) \S+ (\d+) flops$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_measurements(path):
    measured = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) (returned after (\d+) cycles parity (\d)|never returned)$", line.strip())
            if match:
                chain = int(match.group(1))
                measured[chain] = (int(match.group(3)), int(match.group(4))) if match.group(3) else None
    return measured


def command_judge(arguments):
    with open(arguments.trace) as handle:
        traced = json.load(handle)
    measured = read_measurements(arguments.log)
    reports = {}
    problems = []
    for option, path in (("level", arguments.report), ("slice", arguments.slice_report)):
        if path:
            reports[option] = read_report(path)
            if not reports[option]:
                problems.append(f"{path} has no chain lines")

    failures = 0
    for chain, entry in sorted(traced["chains"].items(), key=lambda item: int(item[0])):
        chain = int(chain)
        faults = list(problems)
        result = measured.get(chain, "missing")
        if "error" in entry:
            faults.append(f"netlist trace {entry['error']}")
        if result == "missing":
            faults.append("no result from the simulation")
        elif result is None:
            faults.append("the pattern never returned at scan_out")
        elif "flops" in entry and result != (entry["flops"], entry["parity"]):
            faults.append(f"returned after {result[0]} cycles with parity {result[1]}, "
                          f"the netlist has {entry['flops']} flops with parity {entry['parity']}")
        if "flops" in entry:
            expected = None
            if chain in reports.get("level", {}):
                expected = reports["level"][chain]
            elif entry["segments"] and "slice" in reports:
                inner = [reports["slice"].get(segment[1]) for segment in entry["segments"]]
                if None not in inner:
                    outer = entry["flops"] - sum(segment[2] for segment in entry["segments"])
                    expected = outer + sum(inner)
            if expected is None and reports:
                faults.append("no chain line in the placement reports")
            elif expected is not None and expected != entry["flops"]:
                faults.append(f"the placement report has {expected} flops, the netlist {entry['flops']}")
        if faults:
            failures += 1
            print(f"FAIL chain {chain}: {'; '.join(faults)}")
        else:
            kind = "inverting" if entry["parity"] else "non-inverting"
            print(f"PASS chain {chain}: {entry['flops']} flops, {kind}, pattern returned after {result[0]} cycles")

    on_chains = sum(entry.get("flops", 0) for entry in traced["chains"].values())
    if on_chains == traced["scan_flops"]:
        print(f"PASS flops: all {on_chains} scan flops lie on the chains")
    else:
        failures += 1
        print(f"FAIL flops: {on_chains} of {traced['scan_flops']} scan flops lie on the chains")
    return 1 if failures else 0


# FAULTS
# A scan flop about half way along chain 0 gets its SI from its own D input (a broken link), or its SE
# tied low (a flop that leaves the chain in shift while the netlist still shows it on the chain).
def command_plant(arguments):
    modules = {}
    read_netlist(arguments.netlist, modules)
    outputs = read_model_outputs(arguments.models)
    order = []
    trace(modules, outputs, arguments.level, 0, order)
    module = modules[arguments.level]

    # The first flop from half way whose D comes from logic, so that the new SI path cannot pass for
    # another stretch of chain.
    def from_logic(instance):
        for driver, pin in module.loads.get(module.cells[instance][1]["D"], []):
            cell = module.cells[driver][0]
            if pin in outputs.get(cell, ()) and not re.match(r"(SDFH|BUF|HB|INV|CKINV)", cell):
                return True
        return False

    instance = next(name for name in order[len(order) // 2:] if from_logic(name))
    pins = module.cells[instance][1]
    pin, net = ("SI", pins["D"]) if arguments.fault == "broken_link" else ("SE", "1'b0")
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(rf"\s{re.escape(instance)}\s+\(", text).start()
    end = text.index(";", start)
    if net.startswith("\\"):
        net += " "
    block, count = re.subn(rf"\.{pin}\([^)]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"{instance} {pin} now on {net}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--level", required=True)
    trace_parser.add_argument("--netlist", action="append", required=True)
    trace_parser.add_argument("--models", nargs="+", required=True)
    trace_parser.add_argument("--wrapper", required=True)
    trace_parser.add_argument("--output", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--trace", required=True)
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--report")
    judge_parser.add_argument("--slice-report")
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("--fault", choices=["broken_link", "scan_enable"], required=True)
    plant_parser.add_argument("--level", required=True)
    plant_parser.add_argument("--netlist", required=True)
    plant_parser.add_argument("--models", nargs="+", required=True)
    plant_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    command = {"trace": command_trace, "judge": command_judge, "plant": command_plant}[arguments.command]
    return command(arguments)


if __name__ == "__main__":
    sys.exit(main())
