#!/usr/bin/env python3
"""Trace every scan chain of a netlist from scan_out back to scan_in and write the bench's chain tables."""
import re
import sys

CHAINS = 5
RING_CHAIN = 4
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\d+:\d+\]\s*)?([A-Za-z_]\w*)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|clkbuf)\w*$")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)\w*$")


class ParseError(Exception):
    pass


def model_pins(paths):
    pins = {}
    sequential = set()
    for path in paths:
        text = COMMENT.sub("", open(path).read())
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
            name = re.match(r"\s*(\w+)", body).group(1)
            pins[name] = {port: direction for direction, port in DECLARATION.findall(body)}
            if "always" in body and "SCD" not in pins[name] and "GCLK" not in pins[name]:
                sequential.add(name)
    return pins, sequential


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path, top, pins):
        self.path = path
        text = COMMENT.sub("", open(path).read())
        start = re.search(rf"\bmodule\s+{top}\b", text)
        if not start:
            raise ParseError(f"{path} holds no module {top}")
        self.tokens = TOKEN.findall(text[start.end():text.find("endmodule", start.end())])
        self.position = 0
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parse()
        self.connect(pins)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}: '{expected}' expected, '{token}' found at token {self.position}")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.reference()
                if self.take() == "}":
                    return result
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            value = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"const{bit}" for bit in value.zfill(int(width))[-int(width):]]
        if self.peek() == "[":
            msb, lsb = self.range()
            return expand(token, msb, lsb)
        if token in self.vectors:
            return expand(token, *self.vectors[token])
        return [token]

    def parse(self):
        while self.take() != ";":
            pass
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        self.vectors[name] = span
                    if keyword != "wire":
                        self.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.reference()
                self.take("=")
                source = self.reference()
                self.take(";")
                for left, right in zip(target, source):
                    self.instances[f"assign {left}"] = ("assign", {"X": [left], "A": [right]})
            else:
                name = self.take()
                connections = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = [] if self.peek() == ")" else self.reference()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (keyword, connections)

    def connect(self, pins):
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in expand(port, *self.vectors[port]) if port in self.vectors else [port]:
                    self.drivers[bit] = (None, bit, None)
        for name, (cell, connections) in self.instances.items():
            if cell == "assign":
                self.drivers[connections["X"][0]] = (name, "X", cell)
                continue
            if cell not in pins:
                raise ParseError(f"{self.path}: no model gives the pins of {cell} ({name})")
            for pin, nets in connections.items():
                direction = pins[cell].get(pin)
                if direction is None:
                    raise ParseError(f"{self.path}: {cell} has no pin {pin} ({name})")
                if direction == "output":
                    for offset, net in enumerate(nets):
                        self.drivers[net] = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - offset}]", cell)

    def pin_net(self, name, pin, index=None):
        nets = self.instances[name][1].get(pin, [])
        if index is not None:
            return nets[len(nets) - 1 - index] if index < len(nets) else None
        return nets[0] if nets else None

    # Clock port behind a pin, through buffers, inverters and clock gates
    def clock_of(self, net, memo):
        path = []
        result = None
        while result is None:
            if net in memo:
                result = memo[net]
                break
            path.append(net)
            name, pin, cell = self.drivers.get(net, ("", "undriven", ""))
            if cell is None or cell == "":
                result = pin
            elif BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
                net = self.pin_net(name, "A")
            elif cell == "sg13g2_slgcp_1":
                net = self.pin_net(name, "CLK")
            else:
                result = f"{cell} {name}"
        for item in path:
            memo[item] = result
        return result

    # Walk from scan_out[chain] back to a port
    def trace(self, chain, tile_chains, errors):
        net = f"scan_out[{chain}]"
        flops = []
        tiles = []
        tile_flops = 0
        inverted = 0
        visited = set()
        while True:
            if net is None or net.startswith("const"):
                errors.append(f"chain {chain} ends on a constant or open pin after {len(flops)} flops")
                return flops, tiles, tile_flops, inverted, None
            if net not in self.drivers:
                errors.append(f"chain {chain} reaches undriven net {net} after {len(flops)} flops")
                return flops, tiles, tile_flops, inverted, None
            name, pin, cell = self.drivers[net]
            if cell is None:
                return flops, tiles, tile_flops, inverted, pin
            if name in visited:
                errors.append(f"chain {chain} loops at {name}")
                return flops, tiles, tile_flops, inverted, None
            visited.add(name)
            if pin in ("Q", "Q_N") and "SCD" in self.instances[name][1]:
                flops.append(name)
                inverted ^= pin == "Q_N"
                net = self.pin_net(name, "SCD")
            elif cell == "clutter_tile" and pin == f"scan_out[{chain}]" and tile_chains:
                tiles.append(name)
                tile_flops += tile_chains[chain][0]
                inverted ^= tile_chains[chain][1]
                net = self.pin_net(name, "scan_in", chain)
            elif BUFFER.match(cell) or cell == "assign":
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                inverted ^= 1
                net = self.pin_net(name, "A")
            else:
                errors.append(f"chain {chain} passes through {cell} {name} pin {pin}")
                return flops, tiles, tile_flops, inverted, None


def level_chains(netlist, tile_chains, sequential, errors, label):
    memo = {}
    domain = {}
    for name, (cell, connections) in netlist.instances.items():
        if "SCD" in connections:
            domain[name] = netlist.clock_of(netlist.pin_net(name, "CLK"), memo)
        elif cell in sequential:
            errors.append(f"{name} ({cell}) is a register without scan")
    counts = {}
    for clock in domain.values():
        counts[clock] = counts.get(clock, 0) + 1
    print(f"{label}: {len(domain)} scan flops of its own, "
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(counts.items())))
    for clock in counts:
        if clock not in ("clk", "ring_clk"):
            errors.append(f"{counts[clock]} scan flops are clocked from {clock}")
    if tile_chains:
        for tile in TILES:
            if tile not in netlist.instances:
                errors.append(f"{tile} is missing")
                continue
            for clock in ("clk", "ring_clk"):
                source = netlist.clock_of(netlist.pin_net(tile, clock), memo)
                if source != clock:
                    errors.append(f"{tile} pin {clock} is driven from {source}")

    result = {}
    on_chains = {}
    for chain in range(CHAINS):
        clock = "ring_clk" if chain == RING_CHAIN else "clk"
        flops, tiles, tile_flops, inverted, start = netlist.trace(chain, tile_chains, errors)
        if start is not None and start != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {start}")
            start = None
        for flop in flops:
            if flop in on_chains:
                errors.append(f"{flop} is on chains {on_chains[flop]} and {chain}")
            on_chains[flop] = chain
            if domain[flop] != clock:
                errors.append(f"chain {chain} holds {flop}, clocked from {domain[flop]}")
        order = list(reversed(tiles))
        if tile_chains and order != TILES:
            errors.append(f"chain {chain} passes the tiles as {' > '.join(order) or 'none'}")
        length = len(flops) + tile_flops if start is not None else -1
        through = f" + {tile_flops} in {' > '.join(order)}" if tiles else ""
        print(f"{label} chain {chain} on {clock}: {length} flops from {start or 'a break'} to scan_out[{chain}] "
              f"({len(flops)} own{through}){', inverted' if inverted else ''}")
        result[chain] = (length, inverted, list(reversed(flops)))
    if len(on_chains) != len(domain):
        errors.append(f"{len(domain) - len(on_chains)} scan flops are on no chain")
    for clock in ("clk", "ring_clk"):
        own = sum(len(result[chain][2]) for chain in range(CHAINS) if (chain == RING_CHAIN) == (clock == "ring_clk"))
        print(f"{label}: the {clock} chains hold {own} own flops, and {counts.get(clock, 0)} scan flops are on {clock}")
        if own != counts.get(clock, 0):
            errors.append(f"the {clock} chains hold {own} own flops against {counts.get(clock, 0)} on {clock}")
    return result, len(domain)


def main():
    level, tile_path, top_path, output = sys.argv[1:5]
    errors = []
    try:
        pins, sequential = model_pins(sys.argv[5:])
        tile = Netlist(tile_path, "clutter_tile", pins)
        result, total = level_chains(tile, None, sequential, errors, f"clutter_tile ({tile_path})")
        if level == "clutter_gen":
            pins["clutter_tile"] = tile.ports
            top = Netlist(top_path, "clutter_gen", pins)
            tile_chains = {chain: result[chain][:2] for chain in result}
            result, top_flops = level_chains(top, tile_chains, sequential, errors, f"clutter_gen ({top_path})")
            total = top_flops + len(TILES) * total
    except Exception as error:
        print(f"{level} trace error: {error}")
        sys.exit(2)
    with open(f"{output}/plusargs", "w") as plusargs:
        plusargs.write(f"+level={level} +flops={total}")
        for chain, (length, inverted, _) in result.items():
            plusargs.write(f" +length{chain}={length} +invert{chain}={int(inverted)}")
        plusargs.write("\n")
    with open(f"{output}/chains.txt", "w") as listing:
        for chain, (length, _, flops) in result.items():
            listing.write(f"chain {chain}: {length} flops, own flops from scan_in\n")
            listing.writelines(f"  {flop}\n" for flop in flops)
    for error in errors:
        print(f"{level} trace error: {error}")
    print(f"{level}: {len(errors)} trace errors")
    sys.exit(1 if errors else 0)


main()
