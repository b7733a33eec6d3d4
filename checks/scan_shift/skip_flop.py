import re
import sys

from chains import read_chains

# Cells that the chains pass through between two flops, input A and output X
FEEDTHROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = {"cell": match.group(1), "pins": pins, "span": match.span(3)}
    return instances


def flop_before(instances, drivers, name):
    net = instances[name]["pins"]["SCD"]
    while True:
        if net not in drivers:
            raise SystemExit(f"the scan input of {name} has no driver ({net})")
        driver = drivers[net]
        cell = instances[driver]["cell"]
        if cell.startswith("sg13g2_sdfrb"):
            return driver
        if not FEEDTHROUGH.match(cell):
            raise SystemExit(f"the chain into {name} passes through {driver} ({cell})")
        net = instances[driver]["pins"]["A"]


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: skip_flop.py STITCH_LOG CHAIN NETLIST FAULTY_NETLIST")
    log_path, chain, netlist_path, faulty_path = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    tail = read_chains(log_path)[chain]["tail"]

    with open(netlist_path) as netlist:
        text = netlist.read()
    instances = read_instances(text)
    if tail not in instances:
        raise SystemExit(f"{tail} is not in {netlist_path}")

    drivers = {}
    for name, instance in instances.items():
        for pin in ("Q", "X"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin]] = name

    # The tail takes its scan input from the flop two places before it, so one flop drops out.
    skipped = flop_before(instances, drivers, tail)
    bypass = instances[skipped]["pins"]["SCD"]
    if bypass.startswith("\\"):
        bypass += " "
    start, end = instances[tail]["span"]
    pins = text[start:end]
    rewired, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({bypass})", pins)
    if count != 1:
        raise SystemExit(f"{tail} has {count} scan inputs")

    with open(faulty_path, "w") as faulty:
        faulty.write(text[:start] + rewired + text[end:])
    print(f"chain {chain}: {skipped} left out, {tail} shifts from {bypass}")


if __name__ == "__main__":
    main()
