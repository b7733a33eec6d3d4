import re
import sys

from macros import WRITE_PINS, read_macros
from skip_flop import read_instances

# Cells that pass scan_en on unchanged, input A and output X
FEEDTHROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
SCAN_ENABLE = "scan_en_core"


def scan_enable_nets(instances):
    nets = {SCAN_ENABLE}
    grown = True
    while grown:
        grown = False
        for instance in instances.values():
            pins = instance["pins"]
            if FEEDTHROUGH.match(instance["cell"]) and pins.get("A") in nets and pins.get("X") not in nets:
                nets.add(pins["X"])
                grown = True
    return nets


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: open_hold.py NETLIST MACRO FAULTY_NETLIST")
    netlist_path, macro, faulty_path = sys.argv[1:]
    with open(netlist_path) as netlist:
        text = netlist.read()
    macros = read_macros(text)
    if macro not in macros:
        raise SystemExit(f"no macro {macro} in {netlist_path}")
    write_net = macros[macro]["pins"][WRITE_PINS[macros[macro]["master"]]]

    instances = read_instances(text)
    drivers = [name for name, instance in instances.items() if write_net in instance["pins"].values()
               and instance["pins"].get("Y", instance["pins"].get("X")) == write_net]
    if len(drivers) != 1:
        raise SystemExit(f"the write enable {write_net} of {macro} has {len(drivers)} drivers")
    gate = drivers[0]

    # The gate's input from scan_en is tied low, as if the hold were left out.
    enables = scan_enable_nets(instances)
    held = [pin for pin, net in instances[gate]["pins"].items() if net in enables]
    if len(held) != 1:
        raise SystemExit(f"{gate} ({instances[gate]['cell']}) has {len(held)} inputs from scan_en")
    start, end = instances[gate]["span"]
    pins = re.sub(rf"\.{held[0]}\([^()]*\)", f".{held[0]}(1'b0)", text[start:end])
    with open(faulty_path, "w") as faulty:
        faulty.write(text[:start] + pins + text[end:])
    print(f"{macro}: {gate} ({instances[gate]['cell']}) takes 0 on {held[0]} in place of scan_en")


if __name__ == "__main__":
    main()
