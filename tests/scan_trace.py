import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"(BUFx|HB\dx|CKBUFx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"SDFHx")
LATCH = re.compile(r"(DLLx|DHLx)")
OTHER_FLOP = re.compile(r"(DFF|SDFL)")

Module = collections.namedtuple("Module", "name ports instances assigns")
Instance = collections.namedtuple("Instance", "cell name pins")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.DOTALL)
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, path):
        self.items = tokens(path)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            sys.exit("error: netlist ends inside a statement")
        token = self.items[self.at]
        if expected is not None and token != expected:
            sys.exit(f"error: expected '{expected}', found '{token}' at token {self.at}")
        self.at += 1
        return token

    def net(self):
        # a net, a bit of a bus or a constant
        name = net_name(self.take())
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                sys.exit(f"error: part-select of {name} is not read")
            self.take("]")
            name = f"{name}[{bit}]"
        return name

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek() == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        if self.peek() == ")":
            return []
        return [self.net()]


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        name = net_name(reader.take())
        while reader.take() != ";":
            pass
        ports = {}
        instances = []
        assigns = []
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek() == "[":
                    reader.take("[")
                    msb = int(reader.take())
                    reader.take(":")
                    lsb = int(reader.take())
                    reader.take("]")
                    width = (msb, lsb)
                while True:
                    signal = net_name(reader.take())
                    if word != "wire":
                        ports[signal] = (word, width)
                    if reader.take() == ";":
                        break
            elif word == "assign":
                target = reader.net()
                reader.take("=")
                source = reader.net()
                reader.take(";")
                assigns.append((source, target))
            else:
                cell = net_name(word)
                instance = net_name(reader.take())
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = net_name(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression()
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                instances.append(Instance(cell, instance, pins))
        reader.take("endmodule")
        modules[name] = Module(name, ports, instances, assigns)
    return modules


# bus pins are split by the range of the instantiated module's port
def bit_pins(instance, modules):
    result = {}
    for pin, nets in instance.pins.items():
        if len(nets) == 1 and instance.cell not in modules:
            result[pin] = nets[0]
            continue
        width = None
        if instance.cell in modules and pin in modules[instance.cell].ports:
            width = modules[instance.cell].ports[pin][1]
        if width is None and len(nets) == 1:
            result[pin] = nets[0]
            continue
        msb, lsb = width if width else (len(nets) - 1, 0)
        step = -1 if msb >= lsb else 1
        bits = list(range(msb, lsb + step, step))
        if len(bits) != len(nets):
            sys.exit(f"error: {instance.name}.{pin} has {len(nets)} nets for {len(bits)} bits")
        for bit, net in zip(bits, nets):
            result[f"{pin}[{bit}]"] = net
    return result


class Chains:
    def __init__(self, module, modules, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        self.flops = set()
        self.other_flops = []
        self.latches = set()
        for instance in module.instances:
            pins = bit_pins(instance, modules)
            self.outputs[instance.name] = (instance, pins)
            for pin, net in pins.items():
                self.loads[net].append((instance, pin))
            if SCAN_FLOP.match(instance.cell):
                self.flops.add(instance.name)
            elif OTHER_FLOP.match(instance.cell):
                self.other_flops.append(instance.name)
            elif LATCH.match(instance.cell):
                self.latches.add(instance.name)
        for source, target in module.assigns:
            self.loads[source].append((None, target))
        self.scan_outs = {f"scan_out[{bit}]" for bit in self.port_bits("scan_out")}

    def port_bits(self, port):
        if port not in self.module.ports:
            sys.exit(f"error: {self.module.name} has no port {port}")
        width = self.module.ports[port][1]
        if width is None:
            sys.exit(f"error: {self.module.name}.{port} is not a bus")
        low, high = sorted(width)
        return list(range(low, high + 1))

    # scan elements reached from a net through buffers, inverters and assigns
    def next_stops(self, net):
        stops = []
        seen = {net}
        queue = collections.deque([(net, 0, 0)])
        while queue:
            current, inversions, buffers = queue.popleft()
            if current in self.scan_outs:
                stops.append(("out", current, inversions, buffers))
            for instance, pin in self.loads.get(current, []):
                if instance is None:
                    following = [(pin, inversions)]
                elif BUFFER.match(instance.cell) and pin == "A":
                    following = [(instance.pins["Y"][0], inversions)]
                elif INVERTER.match(instance.cell) and pin == "A":
                    following = [(instance.pins["Y"][0], inversions + 1)]
                else:
                    following = []
                    if SCAN_FLOP.match(instance.cell) and pin == "SI":
                        stops.append(("flop", instance, inversions, buffers))
                    elif LATCH.match(instance.cell) and pin == "D":
                        stops.append(("latch", instance, inversions, buffers))
                    elif instance.cell in self.blocks and pin.startswith("scan_in["):
                        stops.append(("block", (instance, pin), inversions, buffers))
                for target, parity in following:
                    if target not in seen:
                        seen.add(target)
                        queue.append((target, parity, buffers + 1))
        return stops

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        buffers = 0
        latches = []
        blocks = []
        members = []
        previous = "scan_in"
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise ChainError(f"chain {chain} stops at net {net} after {flops} flops")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise ChainError(f"chain {chain} forks at net {net} into {names}")
            kind, item, parity, hops = stops[0]
            if previous == "block" and kind != "latch":
                raise ChainError(f"chain {chain} leaves {blocks[-1]} without a lockup latch")
            inversions += parity
            buffers += hops
            if kind == "out":
                if item != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} leaves on {item}")
                break
            if kind == "flop":
                if item.name in members:
                    raise ChainError(f"chain {chain} loops at {item.name}")
                members.append(item.name)
                flops += 1
                inversions += 1
                net = item.pins["QN"][0]
                previous = "flop"
            elif kind == "latch":
                if previous != "block":
                    raise ChainError(f"chain {chain} has lockup latch {item.name} behind no block")
                latches.append(item.name)
                members.append(item.name)
                net = item.pins["Q"][0]
                previous = "latch"
            else:
                instance, pin = item
                inner = int(pin[len("scan_in["):-1])
                length, inner_inversions = self.blocks[instance.cell][inner]
                flops += length
                inversions += inner_inversions
                blocks.append(f"{instance.name} chain {inner}")
                net = self.outputs[instance.name][1][f"scan_out[{inner}]"]
                previous = "block"
        return flops, inversions % 2, buffers, latches, blocks, members


class ChainError(Exception):
    pass


def describe(stop):
    kind, item, _, _ = stop
    if kind == "out":
        return item
    if kind == "block":
        return f"{item[0].name}.{item[1]}"
    return f"{item.name}.{'SI' if kind == 'flop' else 'D'}"


def trace_module(modules, name, blocks):
    if name not in modules:
        sys.exit(f"error: no module {name} in the netlist")
    chains = Chains(modules[name], modules, blocks)
    results = {}
    errors = []
    on_chain = set()
    for chain in chains.port_bits("scan_in"):
        try:
            results[chain] = chains.trace(chain)
        except ChainError as error:
            errors.append(str(error))
            continue
        on_chain.update(results[chain][5])
    if not errors:
        missed = sorted((chains.flops | chains.latches) - on_chain)
        if missed:
            errors.append(f"{len(missed)} scan flops or latches on no chain, first {missed[0]}")

    # every chain of every block instance is entered by exactly one chain here
    if blocks and not errors:
        entered = [inner for result in results.values() for inner in result[4]]
        expected = [f"{instance.name} chain {inner}" for instance in modules[name].instances
                    if instance.cell in blocks for inner in sorted(blocks[instance.cell])]
        if sorted(entered) != sorted(expected) or any(len(result[4]) != 1 for result in results.values()):
            errors.append(f"the chains enter {len(entered)} block chains, not each of the {len(expected)} once")
    if chains.other_flops:
        errors.append(f"{len(chains.other_flops)} flops without scan, first {chains.other_flops[0]}")
    return results, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hard block whose own chains are traced in its own netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # hard blocks first, so that the top adds their chains to its segments
    blocks = {}
    block_modules = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        inner_modules = read_netlist(path)
        results, errors = trace_module(inner_modules, name, {})
        if errors:
            for error in errors:
                print(f"{name}: {error}")
            sys.exit(f"error: the chains of {name} in {path} are broken")
        blocks[name] = {chain: (flops, inversion) for chain, (flops, inversion, *_) in results.items()}
        block_modules[name] = inner_modules[name]

    modules = read_netlist(args.netlist)
    for name, module in block_modules.items():
        modules.setdefault(name, module)
    results, errors = trace_module(modules, args.module, blocks)

    for chain, (flops, inversion, buffers, latches, inner, _) in sorted(results.items()):
        path = f" through {', '.join(inner)} and {', '.join(latches)}" if inner else ""
        print(f"{args.module} chain {chain}: {flops} flops, {'inverting' if inversion else 'not inverting'}, "
              f"{buffers} buffers{path}")
    if errors:
        for error in errors:
            print(f"{args.module}: {error}")
        sys.exit(f"error: {len(errors)} scan chain faults in {args.netlist}")

    with open(args.out, "w") as handle:
        for chain, (flops, inversion, *_) in sorted(results.items()):
            handle.write(f"{chain} {flops} {inversion}\n")


if __name__ == "__main__":
    main()
