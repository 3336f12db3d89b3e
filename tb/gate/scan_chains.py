#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

CLOCK_TO_Q = 0.1
CHAIN_CLOCKS = {k: "core_clk" for k in range(7)} | {7: "fab_clk"}

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_SEQUENTIAL = re.compile(r"sg13g2_(df|dl[hl]|lgcp)")
MACRO = re.compile(r"RM_IHPSG13_")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SPARE = re.compile(r"spare_([^_]+)_")
SUPPLY_PINS = {"VDD", "VSS"}
SPARE_INPUTS = {
    "sg13g2_inv_1": "A", "sg13g2_nand2_1": "A B", "sg13g2_nor2_1": "A B", "sg13g2_nand4_1": "A B C D",
    "sg13g2_nor4_1": "A B C D", "sg13g2_a21oi_1": "A1 A2 B1", "sg13g2_o21ai_1": "A1 A2 B1", "sg13g2_xor2_1": "A B",
    "sg13g2_mux2_1": "A0 A1 S", "sg13g2_buf_4": "A", "sg13g2_sdfrbp_1": "CLK D RESET_B SCD SCE",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Failure(Exception):
    pass


class Instance:
    def __init__(self, master, name, start, name_span):
        self.master = master
        self.name = name
        self.pins = {}
        self.span = (start, start)
        self.name_span = name_span


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = {}
        self.alias = {}
        self.declared = set()
        self.parse()
        self.outputs_on = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "output":
                self.outputs_on[self.resolve(port)].append(port)

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            word = match.group()
            if not word.startswith("//") and not word.startswith("/*"):
                yield word, match.start(), match.end()

    def parse(self):
        items = list(self.tokens())
        position = 0
        modules = 0

        def net_at(index):
            # one net reference, a bit select folded into its name
            word = items[index][0]
            name = word[1:] if word.startswith("\\") else word
            if index + 3 < len(items) and items[index + 1][0] == "[" and items[index + 3][0] == "]":
                return f"{name}[{items[index + 2][0]}]", index + 4
            return name, index + 1

        while position < len(items):
            word = items[position][0]
            if word == "module":
                modules += 1
                while items[position][0] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout"):
                direction = word
                position += 1
                width = None
                if items[position][0] == "[":
                    width = (int(items[position + 1][0]), int(items[position + 3][0]))
                    position += 5
                while items[position][0] != ";":
                    if items[position][0] != ",":
                        name = items[position][0].lstrip("\\")
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        else:
                            self.ports[name] = direction
                    position += 1
                position += 1
            elif word in ("wire", "supply0", "supply1", "tri"):
                position += 1
                if items[position][0] == "[":
                    position += 5
                while items[position][0] != ";":
                    if items[position][0] != ",":
                        self.declared.add(items[position][0].lstrip("\\"))
                    position += 1
                position += 1
            elif word == "assign":
                left, position = net_at(position + 1)
                if items[position][0] != "=":
                    raise Failure(f"unparsed assign at offset {items[position][1]}")
                right, position = net_at(position + 1)
                if items[position][0] != ";":
                    raise Failure(f"unparsed assign at offset {items[position][1]}")
                self.alias[left] = right
                position += 1
            elif word == "endmodule":
                position += 1
            elif re.match(r"[A-Za-z_]", word) and position + 2 < len(items) and items[position + 2][0] == "(":
                master = word
                name = items[position + 1][0].lstrip("\\")
                start = items[position][1]
                instance = Instance(master, name, start, items[position + 1][1:])
                position += 3
                while items[position][0] != ")":
                    if items[position][0] == ",":
                        position += 1
                        continue
                    if items[position][0] != ".":
                        raise Failure(f"unparsed connection in {name}")
                    pin = items[position + 1][0]
                    position += 3
                    if items[position][0] == ")":
                        position += 1
                        continue
                    if items[position][0] == "{" or "'" in items[position][0]:
                        depth = 0
                        while True:
                            token = items[position][0]
                            depth += token == "{"
                            depth -= token == "}"
                            position += 1
                            if depth <= 0:
                                break
                        if items[position][0] != ")":
                            raise Failure(f"unparsed connection {name}.{pin}")
                        position += 1
                        continue
                    net, position = net_at(position)
                    if items[position][0] != ")":
                        raise Failure(f"unparsed connection {name}.{pin}")
                    position += 1
                    instance.pins[pin] = net
                position += 1
                if items[position][0] != ";":
                    raise Failure(f"unparsed instance {name}")
                instance.span = (start, items[position][2])
                position += 1
                self.instances[name] = instance
            else:
                raise Failure(f"unparsed text '{word}' at offset {items[position][1]}")

        if modules != 1:
            raise Failure(f"expected one flat module, found {modules}")

        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                instance.pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.nets = set(self.loads) | set(self.driver) | set(self.ports) | self.declared

    def simulation_name(self, name):
        # write_verilog names some tie cells and clock buffers after the net that they drive, which
        # one Verilog scope does not allow, so the simulation copy gives those instances a suffix
        if name not in self.nets:
            return name
        renamed = f"{name}_cell"
        if renamed in self.nets or renamed in self.instances:
            raise Failure(f"cannot rename instance {name}, {renamed} is taken")
        return renamed

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def port_net(self, name):
        if name not in self.ports:
            raise Failure(f"no port {name}")
        return self.resolve(name)

    def fanout(self, net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for port in self.outputs_on.get(current, []):
                found.append(("port", port, parity))
            for instance, pin in self.loads.get(current, []):
                if BUFFER.match(instance.master) and pin == "A":
                    pending.append((instance.pins.get("X"), parity))
                elif INVERTER.match(instance.master) and pin == "A":
                    pending.append((instance.pins.get("Y"), parity ^ 1))
                else:
                    found.append((instance, pin, parity))
        return found

    def source(self, net, through_gates=False):
        parity = 0
        for _ in range(1000):
            if net in self.ports and self.ports[net] == "input":
                return net, parity
            if net not in self.driver:
                return None, parity
            instance, pin = self.driver[net]
            if BUFFER.match(instance.master):
                net = instance.pins.get("A")
            elif INVERTER.match(instance.master):
                net = instance.pins.get("A")
                parity ^= 1
            elif through_gates and CLOCK_GATE.match(instance.master):
                net = instance.pins.get("CLK")
            else:
                return instance, parity
        return None, parity


def describe(item):
    return item[1] if item[0] == "port" else f"{item[0].name}.{item[1]}"


def used_spares():
    path = os.environ.get("USED_SPARES", "")
    if not path:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# spares stay off the chains; every unused one has each input on a tie of its own cluster and each output open
def spare_failures(netlist):
    failures = []
    used = used_spares()
    checked = 0
    for name, instance in sorted(netlist.instances.items()):
        cluster = SPARE.match(name)
        if not cluster or TIE.match(instance.master) or name in used:
            continue
        checked += 1
        for pin, net in sorted(instance.pins.items()):
            if pin in SUPPLY_PINS:
                continue
            if pin in OUTPUT_PINS:
                if netlist.loads.get(net) or netlist.outputs_on.get(net):
                    failures.append(f"spare {name}.{pin} drives {net}")
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                failures.append(f"spare {name}.{pin} is not tied")
            elif not TIE.match(driver[0].master) or not SPARE.match(driver[0].name) \
                    or SPARE.match(driver[0].name).group(1) != cluster.group(1):
                failures.append(f"spare {name}.{pin} is driven by {driver[0].name}, not a tie of its cluster")
        if instance.master not in SPARE_INPUTS:
            failures.append(f"spare {name} is a {instance.master}, which is no spare type")
            continue
        for pin in SPARE_INPUTS[instance.master].split():
            if pin not in instance.pins:
                failures.append(f"spare {name}.{pin} is not connected")
    return checked, failures


def trace(netlist):
    failures = []
    flops = sorted(name for name, instance in netlist.instances.items()
                   if SCAN_FLOP.match(instance.master) and not SPARE.match(name))
    for name, instance in netlist.instances.items():
        if PLAIN_SEQUENTIAL.match(instance.master):
            failures.append(f"{name} ({instance.master}) is not a scan flop")

    chains = {}
    owner = {}
    for number in sorted(CHAIN_CLOCKS):
        order = []
        parity_at = []
        net = netlist.port_net(f"scan_in[{number}]")
        parity = 0
        source = f"scan_in[{number}]"
        while True:
            sinks = [item for item in netlist.fanout(net)
                     if item[0] == "port" and item[1].startswith("scan_out")
                     or item[0] != "port" and SCAN_FLOP.match(item[0].master) and item[1] == "SCD"]
            position = len(order)
            if not sinks:
                failures.append(f"chain {number} position {position}: {source} reaches no scan input")
                break
            if len(sinks) > 1:
                names = ", ".join(describe(item) for item in sinks)
                failures.append(f"chain {number} position {position}: {source} drives {len(sinks)} scan inputs ({names})")
                break
            item = sinks[0]
            parity ^= item[2]
            if item[0] == "port":
                if item[1] != f"scan_out[{number}]":
                    failures.append(f"chain {number} position {position}: {source} ends at {item[1]}")
                break
            flop = item[0]
            if flop.name in owner:
                failures.append(f"chain {number} position {position}: {flop.name} is already on chain {owner[flop.name]}")
                break
            owner[flop.name] = number
            order.append(flop.name)
            parity_at.append(parity)
            if flop.pins.get("Q") is None:
                failures.append(f"chain {number} position {position}: {flop.name} has no Q connection")
                break
            net = flop.pins["Q"]
            source = flop.name
        chains[number] = {"order": order, "parity": parity_at, "inverted": parity}

        clocks = defaultdict(int)
        for name in order:
            clock, inverted = netlist.source(netlist.instances[name].pins.get("CLK"), through_gates=True)
            label = clock if isinstance(clock, str) else "?"
            if inverted:
                label = "inverted " + label
            clocks[label] += 1
        wrong = {label: count for label, count in clocks.items() if label != CHAIN_CLOCKS[number]}
        for label, count in wrong.items():
            failures.append(f"chain {number}: {count} flops clocked from {label}, not {CHAIN_CLOCKS[number]}")

    left = [name for name in flops if name not in owner]
    if left:
        shown = ", ".join(left[:5])
        failures.append(f"{len(left)} of {len(flops)} scan flops are on no chain ({shown}{', ...' if len(left) > 5 else ''})")

    # scan enables straight from the port, and test_mode into no flop
    enables = 0
    for name, instance in netlist.instances.items():
        if SPARE.match(name):
            continue
        if SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master):
            source, inverted = netlist.source(instance.pins.get("SCE"))
            if source != "scan_en" or inverted:
                label = source if isinstance(source, str) or source is None else f"{source.name} ({source.master})"
                failures.append(f"{name}.SCE is driven from {label}{' inverted' if inverted else ''}, not the scan_en port")
            enables += 1
    registered = [describe(item) for item in netlist.fanout(netlist.port_net("test_mode"))
                  if item[0] != "port" and (SCAN_FLOP.match(item[0].master) or PLAIN_SEQUENTIAL.match(item[0].master))]
    for pin in registered:
        failures.append(f"test_mode is registered at {pin}")

    checked, found = spare_failures(netlist)
    failures += found
    print(f"spares: {checked} unused spare cells checked for ties")
    return chains, flops, enables, failures


def write_outputs(netlist, chains, flops, enables, outdir):
    with open(f"{outdir}/chains.txt", "w") as report:
        for number, chain in chains.items():
            order = chain["order"]
            first = order[0] if order else "-"
            last = order[-1] if order else "-"
            report.write(f"chain {number} {CHAIN_CLOCKS[number]} {len(order)} flops, inverted {chain['inverted']}, "
                         f"first {first}, last {last}\n")
        report.write(f"scan flops {len(flops)}, on chains {sum(len(c['order']) for c in chains.values())}\n")
        report.write(f"scan enable pins on scan_en {enables}\n")

    with open(f"{outdir}/chain_order.txt", "w") as listing:
        for number, chain in chains.items():
            for position, name in enumerate(chain["order"]):
                listing.write(f"{number} {position} {name}\n")

    offsets = []
    total = 0
    for number in sorted(chains):
        offsets.append(total)
        total += len(chains[number]["order"])
    with open(f"{outdir}/chains.svh", "w") as include:
        include.write("// generated by tb/gate/scan_chains.py\n")
        include.write(f"localparam int FLOP_COUNT = {total};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(len(c['order']) for c in chains.values())};\n")
        inverted = "".join(str(chains[number]["inverted"]) for number in sorted(chains, reverse=True))
        include.write(f"localparam logic [7:0] CHAIN_INVERTED = 8'b{inverted};\n\n")
        for label, values in (("chain_length", [len(chains[n]["order"]) for n in sorted(chains)]),
                              ("chain_offset", offsets)):
            include.write(f"function automatic int {label}(input int number);\n  case (number)\n")
            for number, value in enumerate(values):
                include.write(f"    {number}: return {value};\n")
            include.write("    default: return 0;\n  endcase\nendfunction\n\n")
        macros = sorted(name for name, instance in netlist.instances.items() if MACRO.match(instance.master))
        include.write(f"localparam int MACRO_COUNT = {len(macros)};\n")
        include.write("wire [MACRO_COUNT-1:0] macro_enable;\n")
        for index, name in enumerate(macros):
            include.write(f"assign macro_enable[{index}] = dut.\\{netlist.simulation_name(name)} .A_MEN;\n")
        include.write("\nwire [FLOP_COUNT-1:0] chain_state;\n")
        for number in sorted(chains):
            for position, (name, parity) in enumerate(zip(chains[number]["order"], chains[number]["parity"])):
                invert = "~" if parity else ""
                reference = netlist.simulation_name(name)
                include.write(f"assign chain_state[{offsets[number] + position}] = {invert}dut.\\{reference} .Q;\n")


def break_chain(netlist, chain_number, position, output):
    chains, _, _, failures = trace(netlist)
    if failures:
        raise Failure("the netlist to break has chain failures of its own")
    order = chains[chain_number]["order"]
    if not 2 <= position < len(order):
        raise Failure(f"chain {chain_number} has no position {position}")
    moved = netlist.instances[order[position]]
    skipped = netlist.instances[order[position - 1]]
    start, end = moved.span
    statement = netlist.text[start:end]
    pattern = re.compile(r"\.SCD\(\s*[^)]*?\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise Failure(f"no single SCD connection in {moved.name}")
    new_net = skipped.pins["SCD"]
    reference = pattern.search(netlist.text[skipped.span[0]:skipped.span[1]]).group()
    statement = pattern.sub(lambda _: reference, statement)
    with open(output, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print(f"broken copy: {moved.name} (chain {chain_number} position {position}) takes SCD from {new_net}, "
          f"so {skipped.name} (position {position - 1}) is left off the chain")


def untie_spare(netlist, output):
    spares = [instance for name, instance in sorted(netlist.instances.items())
              if SPARE.match(name) and not TIE.match(instance.master) and name not in used_spares()]
    if not spares:
        raise Failure("the netlist has no unused spare to untie")
    spare = spares[0]
    pin = sorted(pin for pin in spare.pins if pin not in OUTPUT_PINS and pin not in SUPPLY_PINS)[0]
    start, end = spare.span
    statement = netlist.text[start:end]
    pattern = re.compile(r"\." + pin + r"\(\s*[^)]*?\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise Failure(f"no single {pin} connection in {spare.name}")
    statement = pattern.sub(f".{pin}()", statement)
    with open(output, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print(f"untied copy: {spare.name}.{pin} left open")


def write_simulation_copy(netlist, output):
    pieces = []
    last = 0
    renamed = [instance for instance in netlist.instances.values() if instance.name in netlist.nets]
    for instance in sorted(renamed, key=lambda item: item.name_span[0]):
        start, end = instance.name_span
        pieces.append(netlist.text[last:start])
        pieces.append(f"\\{netlist.simulation_name(instance.name)}")
        last = end
    pieces.append(netlist.text[last:])
    with open(output, "w") as handle:
        handle.write("".join(pieces))
    kinds = defaultdict(int)
    for instance in renamed:
        kinds[instance.master] += 1
    listed = ", ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
    print(f"simulation copy: {len(renamed)} instances renamed ({listed or 'none'}), {len(netlist.instances)} in all")


def write_sdf(netlist, output):
    # icarus evaluates the zero-delay clock buffers and the flops in no set order, so a flop behind a
    # longer clock path can take the new value of its neighbour; a clock-to-Q delay keeps the order
    flops = sorted(name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance.master))
    with open(output, "w") as handle:
        handle.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "nandina_slic")\n(TIMESCALE 1ns)\n')
        for name in flops:
            master = netlist.instances[name].master
            escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", netlist.simulation_name(name))
            handle.write(f'(CELL (CELLTYPE "{master}") (INSTANCE {escaped})\n'
                         f' (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q ({CLOCK_TO_Q}) ({CLOCK_TO_Q})))))\n')
        handle.write(")\n")
    print(f"clock-to-Q of {CLOCK_TO_Q} ns on {len(flops)} flops in {output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("outdir")
    break_command = commands.add_parser("break")
    break_command.add_argument("netlist")
    break_command.add_argument("output")
    break_command.add_argument("--chain", type=int, default=3)
    break_command.add_argument("--position", type=int, default=700)
    untie_command = commands.add_parser("untie-spare")
    untie_command.add_argument("netlist")
    untie_command.add_argument("output")
    copy_command = commands.add_parser("simcopy")
    copy_command.add_argument("netlist")
    copy_command.add_argument("output")
    sdf_command = commands.add_parser("sdf")
    sdf_command.add_argument("netlist")
    sdf_command.add_argument("output")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        if arguments.command == "break":
            break_chain(netlist, arguments.chain, arguments.position, arguments.output)
            return 0
        if arguments.command == "untie-spare":
            untie_spare(netlist, arguments.output)
            return 0
        if arguments.command == "simcopy":
            write_simulation_copy(netlist, arguments.output)
            return 0
        if arguments.command == "sdf":
            write_sdf(netlist, arguments.output)
            return 0
        chains, flops, enables, failures = trace(netlist)
        write_outputs(netlist, chains, flops, enables, arguments.outdir)
    except (Failure, OSError, IndexError, ValueError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    with open(f"{arguments.outdir}/chains.txt") as report:
        sys.stdout.write(report.read())
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"scan chains: PASS, {len(flops)} scan flops on 8 chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
