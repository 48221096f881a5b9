#!/usr/bin/env python3
# ============================================================================
# scan_chain_list.py : chain lists to the scan testbench's chain table
# ============================================================================

import argparse
import re
import sys

LANES = 8
EXTRA_CYCLES = 200

# Domain of each scan bit
LANE_DOMAINS = {0: "pe_clk", 1: "ref_clk"}
TILE_DOMAINS = {16: "core_clk", 17: "core_clk", 18: "core_clk", 19: "core_clk",
                20: "rx_clk", 21: "ref_clk"}

LINE = re.compile(r"^(\d+) ([A-Za-z_]\w*(?:\[\d+\])?) (\S+)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")


class ListError(Exception):
    pass


def read_chains(path, domains):
    """Bit to (domain, instance names), in shift order."""
    chains = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ListError(f"chain list {path}: {error.strerror}")

    seen = set()
    last_bit = None
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise ListError(f"{path}:{number}: unparsed line '{line}'")
        bit, domain, name = int(match.group(1)), match.group(2), match.group(3)
        if bit not in domains:
            raise ListError(f"{path}:{number}: bit {bit} is no chain of this level")
        if domain != domains[bit]:
            raise ListError(f"{path}:{number}: chain {bit} on {domain}, expected {domains[bit]}")
        if bit != last_bit and bit in chains:
            raise ListError(f"{path}:{number}: chain {bit} is listed in two parts")
        if name in seen:
            raise ListError(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        chains.setdefault(bit, (domain, []))[1].append(name)
        last_bit = bit

    missing = sorted(set(domains) - set(chains))
    if missing:
        raise ListError(f"{path}: no flops for chain(s) {' '.join(map(str, missing))}")
    return chains


def scan_flops(path):
    """Names of the scan flops in a netlist."""
    flops = set()
    try:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1).startswith("SDF"):
                    flops.add(match.group(2).lstrip("\\"))
    except OSError as error:
        raise ListError(f"netlist {path}: {error.strerror}")
    return flops


def compare(chains, netlist):
    # The database escapes brackets in flat names, the netlist does not
    listed = {re.sub(r"\\(.)", r"\1", name) for _, names in chains.values() for name in names}
    flops = scan_flops(netlist)
    absent = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    if absent:
        raise ListError(f"{len(absent)} listed flop(s) not in {netlist}, first {absent[0]}")
    if unlisted:
        raise ListError(f"{len(unlisted)} scan flop(s) of {netlist} on no chain, first {unlisted[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "tile"])
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        lane = read_chains(arguments.lane_chains, LANE_DOMAINS)
        compare(lane, arguments.lane_netlist)

        # Bit, domain, length
        table = []
        if arguments.level == "lane":
            for bit in sorted(lane):
                table.append((bit, lane[bit][0], len(lane[bit][1])))
        else:
            if not arguments.tile_chains or not arguments.tile_netlist:
                raise ListError("the tile needs its own chain list and netlist")
            tile = read_chains(arguments.tile_chains, TILE_DOMAINS)
            compare(tile, arguments.tile_netlist)
            for index in range(LANES):
                table.append((2 * index, f"pe_clk[{index}]", len(lane[0][1])))
                table.append((2 * index + 1, "ref_clk", len(lane[1][1])))
            for bit in sorted(tile):
                table.append((bit, tile[bit][0], len(tile[bit][1])))
    except ListError as error:
        print(f"scan_shift: FAIL {error}", file=sys.stderr)
        return 1

    cycles = max(length for _, _, length in table) + EXTRA_CYCLES
    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(table)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n\n")
        handle.write("logic [CHAINS-1:0] report = '0;\n")
        handle.write("wire  [CHAINS-1:0] done;\n")
        handle.write("wire  [CHAINS-1:0] failed;\n\n")
        for bit, domain, length in table:
            handle.write(
                f"npe_scan_chain #(.BIT({bit}), .DOMAIN(\"{domain}\"), .LENGTH({length}), "
                f".CYCLES(CYCLES), .PERIOD_NS(PERIOD_NS)) u_chain_{bit} (\n"
                f"  .clk({domain}), .report(report[{bit}]), .scan_in(scan_in[{bit}]), "
                f".scan_out(scan_out[{bit}]), .done(done[{bit}]), .failed(failed[{bit}]));\n")
    for bit, domain, length in table:
        print(f"chain {bit:2d}  {domain:<10}  {length:5d} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
