#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_flush  # noqa: E402

TILE_CHAINS = 4
TOP_CHAINS = 8


def tile_order(path):
    """Tiles of a top chain in order, as (instance, chain) pairs."""
    order = []
    for step in path:
        if "/scan_in[" in step:
            instance, pin = step.split("/")
            order.append((instance, scan_flush.port_index(pin)))
    return order


def describe(tile, top, tile_netlist, top_netlist):
    lines = [
        f"# Scan chains of leman_vps, traced by scripts/scan_description.py in {Path(top_netlist).name} "
        f"and {Path(tile_netlist).name}",
        "# Shift: scan_en = 1, clk and s_axil_aclk at 5 ns.",
        "# inverted = 1: the bit shifted in at scan_in leaves scan_out inverted.",
        "",
        "# CHAINS",
        f"# {'scan_in':<10} {'scan_out':<11} {'length':>6} {'own':>5} {'inverted':>8}  tiles in order (tile chain)",
    ]
    for index in range(TOP_CHAINS):
        chain = top["chains"][index]
        tiles = tile_order(chain["path"])
        own = len(chain["path"]) - len(tiles)
        order = " ".join(f"{instance}({number})" for instance, number in tiles)
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{chain['end']}]"
        lines.append(f"  {scan_in:<10} {scan_out:<11} {chain['length']:>6} {own:>5} {chain['parity']:>8}  {order}")
    lines += [
        "",
        "# TILE CHAINS (every vps_tile instance alike)",
        f"# {'scan_in':<10} {'scan_out':<11} {'length':>6} {'inverted':>8}",
    ]
    for index in range(TILE_CHAINS):
        chain = tile["chains"][index]
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{chain['end']}]"
        lines.append(f"  {scan_in:<10} {scan_out:<11} {chain['length']:>6} {chain['parity']:>8}")
    lines += ["", "# ORDER", "# From scan_in to scan_out; a tile step stands for the whole tile chain named."]
    for index in range(TOP_CHAINS):
        lines.append(f"chain {index}")
        lines += [f"  {step}" for step in top["chains"][index]["path"]]
    for index in range(TILE_CHAINS):
        lines.append(f"tile chain {index}")
        lines += [f"  {step}" for step in tile["chains"][index]["path"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan chain description for hand-off.")
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.monotonic()
    try:
        tile_modules = scan_flush.read_netlist([args.tile])
        top_modules = scan_flush.read_netlist([args.top])
        if "vps_tile" not in tile_modules or "leman_vps" not in top_modules:
            raise scan_flush.CheckError("the netlists lack vps_tile or leman_vps")
        wanted = {instance.cell for module in list(tile_modules.values()) + list(top_modules.values())
                  for instance in module.instances}
        cells = scan_flush.read_liberty(args.liberty, wanted)
        tile = scan_flush.trace_level(tile_modules["vps_tile"], cells, {}, TILE_CHAINS)
        blocks = {"vps_tile": {"module": tile_modules["vps_tile"], "chains": tile["chains"], "flops": tile["flops"]}}
        top = scan_flush.trace_level(top_modules["leman_vps"], cells, blocks, TOP_CHAINS)
        errors = [f"vps_tile: {item}" for item in tile["errors"]] + [f"leman_vps: {item}" for item in top["errors"]]
        if errors:
            raise scan_flush.CheckError("; ".join(errors))
        total = sum(chain["length"] for chain in top["chains"].values())
        if total != top["flops"]:
            raise scan_flush.CheckError(f"chains hold {total} flops, the netlists {top['flops']}")
    except scan_flush.CheckError as error:
        print(f"scan_description: FAILED, {error}")
        return 1
    Path(args.out).write_text(describe(tile, top, args.tile, args.top))
    print(f"scan_description: {TOP_CHAINS} chains, {total} flops, {time.monotonic() - started:.1f} s, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
