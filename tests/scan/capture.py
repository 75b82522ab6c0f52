import argparse
import re
import sys

from chains import read_report

ENTRIES = range(1, 32)

# integrated clock gate of each kit and its functional enable pin
GATES = {
    "asap7": (r"ICGx\w+_ASAP7_75t_(?:L|R|SL)", "ENA", {"CLK", "GCLK", "SE"}),
    "ihp": (r"sg13g2_slgcp_1", "GATE", {"CLK", "GCLK", "SCE"}),
}

INSTANCE = re.compile(r"^\s*(\S+)\s+\\u_regfile\.g_entry\[(\d+)\]\.u_gate\.u_cell\s+\(([^;]*)\);", re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def inject(arguments):
    cell_pattern, enable_pin, other_pins = GATES[arguments.kit]
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # one module, the top
    headers = re.findall(r"^module\s+(\w+)\s*\(", text, re.MULTILINE)
    if headers != ["exu"]:
        raise ValueError(f"expected the single module exu in {arguments.netlist}, found {headers}")

    seen = {}

    def rewrite(match):
        cell, entry, body = match.group(1), int(match.group(2)), match.group(3)
        if not re.fullmatch(cell_pattern, cell):
            raise ValueError(f"gate of entry {entry} is {cell}, not a {arguments.kit} clock gate")
        if entry not in ENTRIES or entry in seen:
            raise ValueError(f"unexpected or repeated gate of entry {entry}")
        pins = {pin: net for pin, net in PIN.findall(body)}
        if enable_pin not in pins or not other_pins <= set(pins):
            raise ValueError(f"gate of entry {entry} has pins {sorted(pins)}")
        net = pins[enable_pin].strip()
        seen[entry] = net
        mux = f".{enable_pin}((fault_entry == 5'd{entry}) ? fault_value : {net} )"
        rewritten = PIN.sub(lambda pin: mux if pin.group(1) == enable_pin else pin.group(0), body)
        return match.group(0).replace(body, rewritten)

    text, count = INSTANCE.subn(rewrite, text)
    if set(seen) != set(ENTRIES):
        missing = sorted(set(ENTRIES) - set(seen))
        raise ValueError(f"{count} register-file clock gates found, entries {missing} missing")

    # fault select ports, where fault_entry 0 leaves every gate as it is, and the enables as the gates see them
    ports = "fault_entry,\n    fault_value,\n    fault_site,\n    "
    declarations = " input [4:0] fault_entry;\n input fault_value;\n output [31:0] fault_site;\n"
    sites = " assign fault_site[0] = 1'b0;\n" + "".join(f" assign fault_site[{entry}] = {seen[entry]} ;\n" for entry in ENTRIES)
    text, count = re.subn(r"^module exu \(", lambda match: "module exu (" + ports, text, count=1, flags=re.MULTILINE)
    text, declared = re.subn(r"^(?=\s*input scan_en;)", lambda match: declarations, text, count=1, flags=re.MULTILINE)
    text, ended = re.subn(r"^endmodule", lambda match: sites + "endmodule", text, count=1, flags=re.MULTILINE)
    if count != 1 or declared != 1 or ended != 1:
        raise ValueError(f"cannot add the fault ports to {arguments.netlist}")

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{len(seen)} clock gates muxed on pin {enable_pin}")
    return 0


def plusargs(arguments):
    chains = read_report(arguments.report)
    if len(chains) != 8:
        raise ValueError(f"{len(chains)} chains in {arguments.report}, expected 8")
    ring_chains = 0
    words = []
    for k, chain in enumerate(chains):
        if chain["clock"] not in ("clk", "ring_clk"):
            raise ValueError(f"chain {k} has clock {chain['clock']}")
        if chain["length"] != len(chain["members"]) or not 0 < chain["length"] <= 1000:
            raise ValueError(f"chain {k} has length {chain['length']} and {len(chain['members'])} members")
        if chain["clock"] == "ring_clk":
            ring_chains |= 1 << k
        words.append(f"+length{k}={chain['length']}")
    print(" ".join(words) + f" +ring_chains={ring_chains:02x}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("inject")
    command.add_argument("kit", choices=sorted(GATES))
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=inject)
    command = commands.add_parser("plusargs")
    command.add_argument("report")
    command.set_defaults(run=plusargs)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print(f"capture: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
