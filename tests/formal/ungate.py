#!/usr/bin/env python3
# ==============================================================================
# ungate.py   Gated registers as enable flip-flops for formal
# ==============================================================================

"""usage: ungate.py IN.json OUT.json

The kit's clock gate holds ENA | SE in a latch while the clock is low, so a
register behind it loads at a rising edge exactly when that was high just
before. Each such register becomes an enable flip-flop on the free clock,
which the solvers take as a single-clock design.
"""

import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def binary(value, width=32):
    return format(value, "0{}b".format(width))


def main(source, target):
    with open(source) as handle:
        netlist = json.load(handle)

    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("ungate: expected one top module, found {}".format(tops))
    module = netlist["modules"][tops[0]]
    cells = module["cells"]

    # bits in use and their readers
    next_bit = 2
    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    next_bit = max(next_bit, bit + 1)
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append((name, port))
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int) and port["direction"] == "output":
                readers.setdefault(bit, []).append(("", "port"))
    for net in list(module["ports"].values()) + list(module["netnames"].values()):
        for bit in net["bits"]:
            if isinstance(bit, int):
                next_bit = max(next_bit, bit + 1)

    # gates to enables
    gates = [name for name, cell in cells.items() if cell["type"] == GATE]
    registers = 0
    for gate in gates:
        links = cells[gate]["connections"]
        clock = links["CLK"][0]
        gated = links["GCLK"][0]

        enable = next_bit
        next_bit += 1
        cells[gate + ".enable_or"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                           "A_WIDTH": binary(1), "B_WIDTH": binary(1),
                           "Y_WIDTH": binary(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": links["ENA"], "B": links["SE"], "Y": [enable]},
        }
        module["netnames"][gate + ".enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}

        # Only plain rising-edge registers may sit behind a gate here.
        for reader, port in readers.get(gated, []):
            cell = cells.get(reader)
            if cell is None or cell["type"] != "$dff" or port != "CLK":
                sys.exit("ungate: {} drives {} {}, not a register clock".format(gate, reader or "a port", port))
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit("ungate: {} is clocked on the falling edge".format(reader))
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            registers += 1

        del cells[gate]

    netlist["modules"] = {name: body for name, body in netlist["modules"].items() if name != GATE}

    with open(target, "w") as handle:
        json.dump(netlist, handle)
    print("ungate: {} gates, {} registers now on the free clock".format(len(gates), registers))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
