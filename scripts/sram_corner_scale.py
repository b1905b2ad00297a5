#!/usr/bin/env python3
# SRAM corner scaling

import argparse
import gzip
import os
import re
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
SRAM_LIB = os.path.join(LIB_DIR, "fakeram_256x128.lib")

# Reference cells and the table point, by position in each table
REFERENCE = [("INVBUF", "BUFx4_ASAP7_75t_R"), ("SIMPLE", "NAND2x1_ASAP7_75t_R"), ("AO", "AO22x2_ASAP7_75t_R")]
SLEW_INDEX = 3
LOAD_INDEX = 3
CORNERS = ("SS", "TT", "FF")


def library_file(group, corner):
    names = sorted(n for n in os.listdir(LIB_DIR)
                   if re.fullmatch(rf"asap7sc7p5t_{group}_RVT_{corner}_nldm_\d+\.lib\.gz", n))
    if not names:
        sys.exit(f"sram_corner_scale: no {group} RVT library at {corner} in {LIB_DIR}")
    return os.path.join(LIB_DIR, names[0])


def cell_delays(path, cell):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"sram_corner_scale: no cell {cell} in {path}")
    delays = []
    for kind in ("cell_rise", "cell_fall"):
        match = re.compile(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\);", re.S).search(text, start)
        if not match:
            sys.exit(f"sram_corner_scale: no {kind} table of {cell} in {path}")
        rows = re.findall(r'"([^"]*)"', match.group(1))
        delays.append(float(rows[SLEW_INDEX].split(",")[LOAD_INDEX]))
    return delays


def corner_ratio(corner):
    if corner == "TT":
        return 1.0
    ratios = []
    for group, cell in REFERENCE:
        typical = cell_delays(library_file(group, "TT"), cell)
        other = cell_delays(library_file(group, corner), cell)
        ratios += [o / t for o, t in zip(other, typical)]
        print(f"sram_corner_scale: {cell} {corner}/TT " + " ".join(f"{o / t:.3f}" for o, t in zip(other, typical)),
              file=sys.stderr)
    return round(sum(ratios) / len(ratios), 2)


# Scale every delay and check table of the SRAM's view
def write_scaled_lib(ratio, corner, out):
    with open(SRAM_LIB) as handle:
        text = handle.read()
    table = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{.*?values\s*\()(.*?)(\))", re.S)

    def scale(match):
        values = re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?", lambda number: f"{float(number.group()) * ratio:.4f}", match.group(2))
        return match.group(1) + values + match.group(3)

    text = text.replace("library(fakeram_256x128)", f"library(fakeram_256x128_{corner})", 1)
    scaled, count = table.subn(scale, text)
    if count == 0:
        sys.exit(f"sram_corner_scale: no delay or check table in {SRAM_LIB}")
    header = f"/* fakeram_256x128 at {corner}: delays and checks of the kit's TT view times {ratio:.2f}, written by scripts/sram_corner_scale.py */\n"
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out + ".tmp", "w") as handle:
        handle.write(header + scaled)
    os.replace(out + ".tmp", out)
    print(f"sram_corner_scale: wrote {out} ({count} tables times {ratio:.2f})", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser(description="Scale the SRAM's typical view to the kit's corners")
    parser.add_argument("lib_dir", help="folder for fakeram_256x128_SS.lib, _TT.lib and _FF.lib")
    args = parser.parse_args()

    ratios = {corner: corner_ratio(corner) for corner in CORNERS}
    print("sram_corner_scale: ratios " + " ".join(f"{c} {r:.2f}" for c, r in ratios.items()), file=sys.stderr)
    for corner in CORNERS:
        write_scaled_lib(ratios[corner], corner, os.path.join(args.lib_dir, f"fakeram_256x128_{corner}.lib"))


if __name__ == "__main__":
    main()
