import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import scan_trace  # noqa: E402


def statement(text, cell, name):
    # an instance from its cell name to the closing ");"
    matches = list(re.finditer(rf"^ {cell} {re.escape(raw_net(name))}\s*\(", text, re.MULTILINE))
    if len(matches) != 1:
        sys.exit(f"error: no single instance {name} of {cell}")
    start = matches[0].start()
    return start, text.index(");", start) + 2


def raw_net(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?|\d+'b[01]", name):
        return name
    return "\\" + name + " "


def set_pin(text, instance, pin, net):
    start, end = statement(text, instance.cell, instance.name)
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({raw_net(net)})", text[start:end])
    if count != 1:
        sys.exit(f"error: no single pin {pin} on {instance.name}")
    return text[:start] + body + text[end:]


# the scan flop whose QN reaches a port through buffers and inverters
def driving_flop(module, port):
    drivers = {}
    for instance in module.instances:
        for pin in ("Y", "QN"):
            if pin in instance.pins:
                drivers[instance.pins[pin][0]] = instance
    net = port
    while net in drivers:
        instance = drivers[net]
        if scan_trace.SCAN_FLOP.match(instance.cell):
            return instance
        if not (scan_trace.BUFFER.match(instance.cell) or scan_trace.INVERTER.match(instance.cell)):
            break
        net = instance.pins["A"][0]
    sys.exit(f"error: {port} is not driven by a flop through buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--damage", required=True, choices=["si_skip", "se_low", "no_reset", "no_lockup"])
    parser.add_argument("--port", help="the output whose flop loses its reset (no_reset)")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = scan_trace.read_netlist(args.netlist)
    module = modules[args.module]
    chains = scan_trace.Chains(module, modules, {})

    if args.damage in ("si_skip", "se_low"):
        members = chains.trace(args.chain)[5]
        by_name = {instance.name: instance for instance in module.instances}
        middle = by_name[members[len(members) // 2]]
        before = by_name[members[len(members) // 2 - 1]]
        if args.damage == "si_skip":
            # the middle flop takes the chain from ahead of its predecessor
            text = set_pin(text, middle, "SI", before.pins["SI"][0])
            print(f"{middle.name}.SI moved to {before.pins['SI'][0]}, past {before.name}")
        else:
            text = set_pin(text, middle, "SE", "1'b0")
            print(f"{middle.name}.SE tied low")
    elif args.damage == "no_reset":
        flop = driving_flop(module, args.port)
        text = set_pin(text, flop, "D", flop.pins["QN"][0])
        print(f"{flop.name}.D takes its own QN instead of its reset logic")
    else:
        # the lockup latch goes, and the tile drives the top segment directly
        latch = next(instance for instance in module.instances
                     if scan_trace.LATCH.match(instance.cell) and instance.name == f"scan_lockup_{args.chain}")
        start, end = statement(text, latch.cell, latch.name)
        # the tile's scan_out net keeps its spelling, escaped or not
        source = re.search(r"\.D\(\s*(\\\S+ |[^\s()]+)", text[start:end]).group(1)
        text = text[:start] + text[end:]
        text, count = re.subn(rf"(?<![\w$])(?<!wire ){re.escape(latch.pins['Q'][0])}(?![\w$])",
                              lambda match: source, text)
        if count != 1:
            sys.exit(f"error: {latch.pins['Q'][0]} drives {count} pins, expected one")
        name = source.strip().lstrip("\\")
        print(f"{latch.name} removed, {name} drives the top segment")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
