import re
import sys

# Write enable of each kit SRAM: port A of the single-port macros, port B of the two-port ones.
WRITE_PINS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": "A_WEN", "RM_IHPSG13_2P_512x32_c2_bm_bist": "B_WEN"}
MACRO_COUNT = 9

MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_macros(text):
    macros = {}
    for match in MACRO.finditer(text):
        master = match.group(1)
        if master not in WRITE_PINS:
            raise SystemExit(f"macro {match.group(2).strip()} is a {master}, which has no known write pin")
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if WRITE_PINS[master] not in pins:
            raise SystemExit(f"macro {name} has no {WRITE_PINS[master]} connection")
        macros[name] = {"master": master, "pins": pins, "span": match.span(3)}
    if len(macros) != MACRO_COUNT:
        raise SystemExit(f"the netlist holds {len(macros)} SRAM macros, not {MACRO_COUNT}")
    return macros


def write_include(macros, path):
    names = sorted(macros)
    lines = [f"localparam int MACROS = {len(names)};", "", "wire [MACROS-1:0] macro_write;", ""]
    for number, name in enumerate(names):
        lines.append(f"assign macro_write[{number}] = dut.\\{name} .{WRITE_PINS[macros[name]['master']]};")
    lines += ["", "function automatic [8*64-1:0] macro_name(input int m);", "  case (m)"]
    for number, name in enumerate(names):
        lines.append(f'    {number}: macro_name = "{name}";')
    lines += ['    default: macro_name = "none";', "  endcase", "endfunction"]
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: macros.py NETLIST INCLUDE")
    with open(sys.argv[1]) as netlist:
        macros = read_macros(netlist.read())
    write_include(macros, sys.argv[2])
    for name in sorted(macros):
        print(f"macro {name}  {WRITE_PINS[macros[name]['master']]}")
