#!/usr/bin/env python3
import argparse
import re
import sys


def layer_width(tech_lef, layer):
    text = open(tech_lef).read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.S | re.M)
    width = match and re.search(r"^\s*WIDTH ([0-9.]+) ;", match.group(1), re.M)
    if not width:
        sys.exit(f"notch_m5: no WIDTH of {layer} in {tech_lef}")
    return round(float(width.group(1)) * 1000)


def track_grid(tracks_tcl, layer):
    for line in open(tracks_tcl):
        match = re.match(rf"make_tracks {layer} -x_offset ([0-9.]+) -x_pitch ([0-9.]+)", line)
        if match:
            return round(float(match.group(1)) * 1000), round(float(match.group(2)) * 1000)
    sys.exit(f"notch_m5: no {layer} tracks in {tracks_tcl}")


def main():
    parser = argparse.ArgumentParser(description="move the notch's north pins of an abstract from M7 to M5")
    parser.add_argument("abstract")
    parser.add_argument("tech_lef")
    parser.add_argument("tracks_tcl")
    parser.add_argument("out")
    options = parser.parse_args()

    width = layer_width(options.tech_lef, "M5")
    offset, pitch = track_grid(options.tracks_tcl, "M5")
    lines = open(options.abstract).read().split("\n")
    size = next((re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line) for line in lines if "SIZE" in line), None)
    if not size:
        sys.exit(f"notch_m5: no SIZE in {options.abstract}")
    height = round(float(size.group(2)) * 1000)

    # the notch's north pins are the M7 pins that stop short of the north edge
    moved = 0
    pin = None
    for index, line in enumerate(lines):
        opened = re.match(r"\s*PIN (\S+)", line)
        if opened:
            pin = opened.group(1)
        elif re.match(r"\s*END ", line) and pin and line.split()[1] == pin:
            pin = None
        if not pin or not re.match(r"\s*LAYER M7 ;", line):
            continue
        rect = re.match(r"(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", lines[index + 1])
        if not rect:
            sys.exit(f"notch_m5: pin {pin} has no rectangle after its M7 layer")
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in rect.groups()[1:])
        if y1 >= height:
            continue
        centre = (x0 + x1) / 2
        track = offset + round((centre - offset) / pitch) * pitch
        lines[index] = line.replace("M7", "M5")
        lines[index + 1] = (f"{rect.group(1)}RECT {(track - width // 2) / 1000:.3f} {y0 / 1000:.3f} "
                            f"{(track + width // 2) / 1000:.3f} {y1 / 1000:.3f} ;")
        moved += 1
    if not moved:
        sys.exit(f"notch_m5: {options.abstract} has no M7 pin below its north edge")
    open(options.out, "w").write("\n".join(lines))
    print(f"notch_m5: {moved} notch pins moved from M7 to the nearest M5 track in {options.out}")


if __name__ == "__main__":
    main()
