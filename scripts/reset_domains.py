#!/usr/bin/env python3
"""Reset-domain check on the flattened RTL netlist that Yosys writes as JSON."""
import json
import sys

# Each clock's own reset pin. scan_mode selects the pin in place of the
# synchronizer, so it may sit in any reset cone.
OWN_RESET_PINS = {
    "clk": {"rst_n", "scan_mode"},
    "pclk": {"presetn", "scan_mode"},
}
FLOP_RESET_PORTS = {
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$aldff": ["AD", "ALOAD"],
    "$aldffe": ["AD", "ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
}
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
CLOCK_GATE = "sg13g2_slgcp_1"


def main(path, label):
    netlist = json.load(open(path))
    module = netlist["modules"].get("crx")
    if module is None:
        sys.exit("FAIL reset_domains: no module crx in " + path)

    port_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of_bit[bit] = name
    driver_of_bit = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver_of_bit[bit] = name
    cells = module["cells"]

    def is_flop(cell):
        return cell["type"] in FLOP_RESET_PORTS or cell["type"] in PLAIN_FLOPS

    def clock_root(bit):
        while True:
            if bit in port_of_bit:
                return port_of_bit[bit]
            name = driver_of_bit.get(bit)
            if name is None or cells[name]["type"] != CLOCK_GATE:
                return None
            bit = cells[name]["connections"]["CLK"][0]

    def reset_cone(bits):
        flops, pins, unknown = set(), set(), set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_of_bit:
                pins.add(port_of_bit[bit])
                continue
            name = driver_of_bit.get(bit)
            if name is None:
                unknown.add(bit)
                continue
            cell = cells[name]
            if is_flop(cell):
                flops.add(name)
                continue
            if cell["type"].startswith("$"):
                for pin, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))
            else:
                unknown.add(bit)
        return flops, pins, unknown

    checked = {domain: 0 for domain in OWN_RESET_PINS}
    problems = []
    for name, cell in sorted(cells.items()):
        ports = FLOP_RESET_PORTS.get(cell["type"])
        if ports is None:
            continue
        domain = clock_root(cell["connections"]["CLK"][0])
        if domain not in OWN_RESET_PINS:
            problems.append(f"{name}: clock does not trace to clk or pclk")
            continue
        checked[domain] += 1
        bits = [bit for pin in ports for bit in cell["connections"][pin]]
        flops, pins, unknown = reset_cone(bits)
        for source in sorted(flops):
            source_domain = clock_root(cells[source]["connections"]["CLK"][0])
            if source_domain != domain:
                problems.append(f"{name} ({domain}): asynchronous reset from {source} ({source_domain})")
        for pin in sorted(pins - OWN_RESET_PINS[domain]):
            problems.append(f"{name} ({domain}): asynchronous reset from pin {pin}")
        if unknown:
            problems.append(f"{name} ({domain}): asynchronous reset from {len(unknown)} undriven or opaque bits")

    for domain, count in checked.items():
        print(f"{domain}: {count} flip-flops with an asynchronous reset or set")
        if count == 0:
            problems.append(f"no flip-flop with an asynchronous reset in {domain}, so the netlist was not read as expected")
    for line in problems[:40]:
        print(line)
    if problems:
        print(f"FAIL reset_domains: {len(problems)} asynchronous resets cross a domain, {label}")
        return 1
    print(f"PASS reset_domains: every asynchronous reset comes from its own domain, {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
