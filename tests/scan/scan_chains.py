#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.=:\[\]]|\S")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(path):
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//", 1)[0]
            for token in TOKEN.findall(line):
                yield token


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.cells = {}                      # instance -> master
        self.pins = defaultdict(dict)        # instance -> pin -> [nets, bit 0 first]
        self.loads = defaultdict(list)       # net -> [(instance, pin, bit)]
        self.drivers = {}                    # net -> (instance, pin, bit)
        self.aliases = {}                    # port net -> net behind an assign
        self.module = None
        self.read(path)

    def read(self, path):
        stream = tokens(path)
        for token in stream:
            if token == "module":
                self.module = net_name(next(stream))
                self.skip_to(stream, ";")
            elif token in ("input", "output", "inout", "wire", "endmodule"):
                if token != "endmodule":
                    self.skip_to(stream, ";")
            elif token == "assign":
                left = net_name(next(stream))
                if next(stream) != "=":
                    fail(f"unparsed assign to {left}")
                right = net_name(next(stream))
                if next(stream) != ";":
                    fail(f"unparsed assign to {left}")
                self.aliases[left] = right
            else:
                self.instance(token, stream)

    @staticmethod
    def skip_to(stream, end):
        for token in stream:
            if token == end:
                return
        fail("netlist ends inside a statement")

    def instance(self, master, stream):
        name = net_name(next(stream))
        if next(stream) != "(":
            fail(f"unparsed instance {name} of {master}")
        self.cells[name] = master
        while True:
            token = next(stream)
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"unparsed connection of {name}: {token}")
            pin = next(stream)
            if next(stream) != "(":
                fail(f"unparsed pin {name}.{pin}")
            nets = []
            token = next(stream)
            if token == "{":
                while True:
                    token = next(stream)
                    if token == "}":
                        break
                    if token != ",":
                        nets.append(net_name(token))
                token = next(stream)
            elif token != ")":
                nets.append(net_name(token))
                token = next(stream)
            if token != ")":
                fail(f"unparsed pin {name}.{pin}")
            nets.reverse()
            self.pins[name][pin] = nets
            for bit, net in enumerate(nets):
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin, bit)
                else:
                    self.loads[net].append((name, pin, bit))
        if next(stream) != ";":
            fail(f"instance {name} not closed")

    @staticmethod
    def is_output(master, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.endswith("_out") or pin.startswith(
            ("scan_out", "rd_out"))


def follow(netlist, net, blocks):
    """Walk from a net through buffers and inverters to the next chain element."""
    ends = []
    ports = {port for port, source in netlist.aliases.items() if source == net}
    if net.startswith("scan_out["):
        ports.add(net)
    for port in ports:
        ends.append(("port", port, 0, 0))
    for instance, pin, bit in netlist.loads.get(net, []):
        master = netlist.cells[instance]
        if SCAN_FLOP.match(master) and pin == "SI":
            ends.append(("flop", instance, 0, 0))
        elif master in blocks and pin == "scan_in":
            ends.append(("block", instance, bit, 0))
        elif PASS_CELL.match(master) and pin == "A":
            inverted = 1 if INVERTER.match(master) else 0
            for kind, name, block_bit, inversions in follow(netlist, netlist.pins[instance]["Y"][0], blocks):
                ends.append((kind, name, block_bit, inversions + inverted))
    return ends


def trace(netlist, chains, blocks):
    descriptions = []
    on_chain = set()
    for index in range(chains):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        order = []
        while True:
            ends = follow(netlist, net, blocks)
            if len(ends) != 1:
                fail(f"chain {index}: {len(ends)} successors of net {net} after {length} flops")
            kind, name, bit, path_inversions = ends[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            if kind == "flop":
                if name in on_chain:
                    fail(f"chain {index}: flop {name} met twice")
                on_chain.add(name)
                length += 1
                inversions += 1
                order.append((name, inversions))
                net = netlist.pins[name]["QN"][0]
            else:
                block = blocks[netlist.cells[name]]
                inner = block[bit]
                order.extend((f"{name}.{flop}", inversions + before) for flop, before in inner["order"])
                length += inner["length"]
                inversions += inner["inversions"]
                outputs = netlist.pins[name].get("scan_out")
                if outputs is None or len(outputs) <= bit:
                    fail(f"block {name} has no scan_out[{bit}]")
                net = outputs[bit]
        descriptions.append({"chain": index, "length": length, "inversions": inversions, "order": order})
    return descriptions, on_chain


def read_description(path):
    chains = {}
    with open(path) as description:
        for line in description:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chain = int(fields[1])
                chains[chain] = {"length": int(fields[3]), "inversions": int(fields[5]), "order": []}
            elif fields[0] == "flop":
                chains[int(fields[1])]["order"].append((fields[4], int(fields[3])))
            elif fields[0] != "summary":
                fail(f"{path}: unparsed line: {line.strip()}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=DESCRIPTION of a hard block")
    parser.add_argument("--exclude", action="append", default=[], help="flop names that may stay off the chains")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    blocks = {}
    for entry in arguments.block:
        module, path = entry.split("=", 1)
        blocks[module] = read_description(path)

    netlist = Netlist(arguments.netlist)
    descriptions, on_chain = trace(netlist, arguments.chains, blocks)

    # Every scan flop must sit on a chain, and a plain flop only where it is meant to stay off.
    scan_flops = {name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)}
    missing = sorted(scan_flops - on_chain)
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    plain = sorted(name for name, master in netlist.cells.items() if PLAIN_FLOP.match(master))
    patterns = [re.compile(pattern) for pattern in arguments.exclude]
    unexpected = [name for name in plain if not any(pattern.fullmatch(name) for pattern in patterns)]
    if unexpected:
        fail(f"{len(unexpected)} plain flops off the chains, first {unexpected[0]}")

    with open(arguments.output, "w") as output:
        for chain in descriptions:
            output.write(f"chain {chain['chain']} length {chain['length']} inversions {chain['inversions']}\n")
        for chain in descriptions:
            for position, (flop, before) in enumerate(chain["order"]):
                output.write(f"flop {chain['chain']} {position} {before} {flop}\n")
        output.write(f"summary {netlist.module} scan_flops {len(scan_flops)} plain_flops {len(plain)}\n")
    for chain in descriptions:
        print(f"chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions")
    print(f"{netlist.module}: {len(scan_flops)} scan flops on {arguments.chains} chains, {len(plain)} plain flops")
    for name in plain:
        print(f"  off the chains: {name}")


if __name__ == "__main__":
    main()
