import argparse
import re
import sys
from collections import defaultdict


def read_report(path):
    chains = []
    with open(path) as report:
        for line in report:
            header = re.match(r"chain (\d+) clock (\S+) length (\d+)\s*$", line)
            if header:
                number, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
                if number != len(chains):
                    raise ValueError(f"chain {number} is out of order in {path}")
                chains.append({"clock": clock, "length": length, "members": []})
            elif line.strip():
                if not chains or not line.startswith(" "):
                    raise ValueError(f"unexpected line in {path}: {line.rstrip()}")
                chains[-1]["members"].append(line.strip().replace("\\", ""))
    if not chains:
        raise ValueError(f"no chains in {path}")
    return chains


def read_netlist(path):
    with open(path) as netlist:
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S", netlist.read())
    cells = {}
    pins = {}
    aliases = {}
    position = 0

    def name(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        token = tokens[position]
        if token in ("module", "input", "output", "inout", "wire"):
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            break
        elif token == "assign":
            aliases[name(tokens[position + 1])] = name(tokens[position + 3])
            position = tokens.index(";", position) + 1
        else:
            instance = name(tokens[position + 1])
            cells[instance] = token
            pins[instance] = {}
            position += 3
            while tokens[position] != ";":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        position += 4
                        continue
                    pins[instance][pin] = name(tokens[position + 3])
                    position += 5
                else:
                    position += 1
            position += 1
    return cells, pins, aliases


def resolve(net, aliases):
    while net in aliases:
        net = aliases[net]
    return net


def trace(chains, netlist, settings):
    cells, pins, aliases = netlist
    scan_cells = set(settings["twins"][1::2])
    data_pin = settings["data_pin"]
    output_pin = settings["output_pin"]
    output_inverts = output_pin.upper().endswith("N")

    loads = defaultdict(list)
    for instance, connections in pins.items():
        for pin, net in connections.items():
            loads[resolve(net, aliases)].append((instance, pin))
    ports = {resolve(f"scan_out[{k}]", aliases): k for k in range(len(chains))}

    # buffers and inverters have one input A and one output X or Y
    def buffer_output(instance):
        names = set(pins[instance])
        if names in ({"A", "X"}, {"A", "Y"}):
            return pins[instance][(names - {"A"}).pop()]
        return None

    def chain_loads(net, polarity, depth=0):
        found = []
        if net in ports:
            found.append(("port", ports[net], polarity))
        for instance, pin in loads[net]:
            if cells[instance] in scan_cells and pin == data_pin:
                found.append(("flop", instance, polarity))
            elif pin == "A" and depth < 64:
                output = buffer_output(instance)
                if output is not None:
                    inverts = "inv" in cells[instance].lower()
                    found += chain_loads(resolve(output, aliases), polarity ^ inverts, depth + 1)
        return found

    problems = {}
    traced = []
    on_chain = set()
    for k in range(len(chains)):
        net = resolve(f"scan_in[{k}]", aliases)
        polarity = 0
        members = []
        while True:
            found = chain_loads(net, polarity)
            where = members[-1] if members else f"scan_in[{k}]"
            if len(found) != 1:
                reached = ", ".join(item[1] if item[0] == "flop" else f"scan_out[{item[1]}]" for item in found)
                problems[k] = f"after {where} the chain {'forks to ' + reached if found else 'ends'}"
                break
            kind, target, polarity = found[0]
            if kind == "port":
                if target != k:
                    problems[k] = f"after {where} the chain reaches scan_out[{target}]"
                break
            if target in on_chain:
                problems[k] = f"{target} is reached twice"
                break
            members.append(target)
            on_chain.add(target)
            polarity ^= output_inverts
            net = resolve(pins[target].get(output_pin, ""), aliases)
        traced.append({"members": members, "polarity": polarity})

    for k, chain in enumerate(chains):
        if k in problems:
            continue
        listed = chain["members"]
        members = traced[k]["members"]
        if chain["length"] != len(listed):
            problems[k] = f"the report says length {chain['length']} and lists {len(listed)} flip-flops"
        elif listed != members:
            index = next((i for i, pair in enumerate(zip(listed, members)) if pair[0] != pair[1]), min(len(listed), len(members)))
            problems[k] = (f"the netlist chain has {len(members)} flip-flops and differs from the report at position {index}"
                           f" ({listed[index] if index < len(listed) else 'end'} listed, {members[index] if index < len(members) else 'end'} in the netlist)")

    # a chain must not end on a synchronizer's first stage
    for k, chain in enumerate(chains):
        if chain["members"] and re.search(r"sync[._]stage1\b", chain["members"][-1]) and k not in problems:
            problems[k] = f"the chain ends on the synchronizer stage {chain['members'][-1]}"

    # flip-flops beyond a break are counted with their broken chain
    listed = {member for k in problems for member in chains[k]["members"]}
    unchained = sorted(instance for instance, cell in cells.items()
                       if cell in scan_cells and instance not in on_chain and instance not in listed)
    return traced, problems, unchained


def read_record(path):
    streams = defaultdict(lambda: ([], []))
    with open(path) as record:
        for line in record:
            clock, _, output, data = line.split()
            streams[clock][0].append(int(data, 16))
            streams[clock][1].append(int(output, 16))
    return streams


def compare(inputs, outputs, delay, polarity):
    return [t for t in range(delay, len(outputs)) if outputs[t] != inputs[t - delay] ^ polarity]


def check(arguments):
    settings = {"twins": arguments.twins.split(), "data_pin": arguments.data_pin, "output_pin": arguments.output_pin}
    chains = read_report(arguments.report)
    traced, problems, unchained = trace(chains, read_netlist(arguments.netlist), settings)
    streams = read_record(arguments.record)

    # expected polarity from the traced cells; where the trace broke, from the flip-flops alone
    output_inverts = arguments.output_pin.upper().endswith("N")
    failed = set(problems)
    for k, chain in enumerate(chains):
        length = chain["length"]
        polarity = traced[k]["polarity"] if k not in problems else (length & output_inverts)
        inputs = [(value >> k) & 1 for value in streams[chain["clock"]][0]]
        outputs = [(value >> k) & 1 for value in streams[chain["clock"]][1]]
        window = len(outputs) - length
        if window < 64:
            print(f"chain {k}: only {len(outputs)} cycles recorded on {chain['clock']}")
            failed.add(k)
            continue
        wrong = compare(inputs, outputs, length, polarity)
        state = "inverted" if polarity else "true"
        if not wrong:
            print(f"chain {k}: {chain['clock']}, length {length}, output {state}, {window} bits match")
        else:
            failed.add(k)
            found = [(delay, flip) for delay in range(len(outputs) - 64) for flip in (0, 1)
                     if not compare(inputs, outputs, delay, flip)]
            seen = ", ".join(f"delay {delay} {'inverted' if flip else 'true'}" for delay, flip in found) or "no delay"
            print(f"chain {k}: {chain['clock']}, length {length}, output {state}: {len(wrong)} of {window} bits wrong,"
                  f" scan_out[{k}] follows scan_in[{k}] at {seen}")
        if k in problems:
            print(f"chain {k}: {problems[k]}")

    if unchained:
        print(f"{len(unchained)} scan flip-flops are on no chain, such as {unchained[0]}")
    print(f"{len(chains)} chains, lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)},"
          f" {sum(c['length'] for c in chains)} flip-flops")
    if failed or unchained:
        print("SCAN FAIL" + "".join(f" chain {k}" for k in sorted(failed)))
        return 1
    print("SCAN PASS")
    return 0


def plusargs(arguments):
    chains = read_report(arguments.report)
    cycles = {"clk": 0, "ring_clk": 0}
    ring_chains = 0
    for k, chain in enumerate(chains):
        if chain["clock"] not in cycles or k > 7:
            raise ValueError(f"chain {k} has clock {chain['clock']}")
        cycles[chain["clock"]] = max(cycles[chain["clock"]], 2 * chain["length"] + 128)
        if chain["clock"] == "ring_clk":
            ring_chains |= 1 << k
    print(f"+core_cycles={cycles['clk']} +ring_cycles={cycles['ring_clk']} +ring_chains={ring_chains:02x}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plusargs")
    command.add_argument("report")
    command.set_defaults(run=plusargs)
    command = commands.add_parser("check")
    command.add_argument("report")
    command.add_argument("netlist")
    command.add_argument("record")
    command.add_argument("--twins", required=True)
    command.add_argument("--data-pin", required=True)
    command.add_argument("--output-pin", required=True)
    command.set_defaults(run=check)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, IndexError) as error:
        print(f"scan: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
