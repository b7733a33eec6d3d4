import re
import sys

# Chain k shifts in on probe_data[k] and out on rd_data[k].
CHAIN_PLAN = {k: "core_clk" for k in range(9)} | {9: "probe_clk", 10: "probe_clk", 11: "rd_clk"}

CHAIN_LINE = re.compile(r"^Chain\s+(\d+)\s+(\w+)\s+(\d+) flops\s+(\S+) \.\.\. (\S+)\s*$")
COUNT_LINE = re.compile(r"^Scan flops: (\d+)\s*$")


def netlist_name(name):
    # The stitch log prints database names, in which brackets carry a backslash.
    return name.replace("\\", "")


def read_chains(log_path):
    chains = {}
    flop_count = None
    with open(log_path) as log:
        for line in log:
            if line.startswith("Chain"):
                match = CHAIN_LINE.match(line)
                if not match:
                    raise SystemExit(f"{log_path}: unreadable chain line: {line.rstrip()}")
                number = int(match.group(1))
                if number in chains:
                    raise SystemExit(f"{log_path}: chain {number} is listed twice")
                chains[number] = {
                    "clock": match.group(2),
                    "length": int(match.group(3)),
                    "head": netlist_name(match.group(4)),
                    "tail": netlist_name(match.group(5)),
                }
            elif line.startswith("Scan flops:"):
                match = COUNT_LINE.match(line)
                if not match or flop_count is not None:
                    raise SystemExit(f"{log_path}: unreadable or repeated flop count: {line.rstrip()}")
                flop_count = int(match.group(1))

    # PLAN AND TOTAL
    if sorted(chains) != sorted(CHAIN_PLAN):
        raise SystemExit(f"{log_path}: chains {sorted(chains)} listed, {sorted(CHAIN_PLAN)} planned")
    for number, chain in chains.items():
        if chain["clock"] != CHAIN_PLAN[number]:
            raise SystemExit(f"{log_path}: chain {number} is in {chain['clock']}, planned in {CHAIN_PLAN[number]}")
        if chain["length"] < 1:
            raise SystemExit(f"{log_path}: chain {number} is empty")
    if flop_count is None:
        raise SystemExit(f"{log_path}: no scan flop count")
    total = sum(chain["length"] for chain in chains.values())
    if total != flop_count:
        raise SystemExit(f"{log_path}: chains hold {total} flops of {flop_count}")
    return chains


def write_include(chains, path):
    lines = [f"localparam int LONGEST = {max(chain['length'] for chain in chains.values())};", ""]

    lines.append("function automatic int chain_length(input int k);")
    lines.append("  case (k)")
    for number in sorted(chains):
        lines.append(f"    {number}: chain_length = {chains[number]['length']};")
    lines.append("    default: chain_length = 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # Ends of each chain, seen at the flops that the stitch log names
    for number in sorted(chains):
        lines.append(f"assign head_bit[{number}] = dut.\\{chains[number]['head']} .Q;")
        lines.append(f"assign tail_bit[{number}] = dut.\\{chains[number]['tail']} .Q;")

    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: chains.py STITCH_LOG INCLUDE")
    chains = read_chains(sys.argv[1])
    write_include(chains, sys.argv[2])
    for number in sorted(chains):
        chain = chains[number]
        print(f"chain {number:2d}  {chain['clock']:<9}  {chain['length']:5d} flops")
