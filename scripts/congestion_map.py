#!/usr/bin/env python3
"""Congestion map of a layout: the global router's overflowing gcells over the die and macros."""
import argparse
import re
import subprocess
import sys


def read_def(path):
    scale = None
    die = None
    placed = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    placed.append((match.group(2), float(match.group(3)), float(match.group(4)), match.group(5)))
    if scale is None or die is None:
        sys.exit(f"congestion map: {path} has no UNITS or DIEAREA line")
    return scale, die, placed


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_congestion(path):
    boxes = []
    level = 0
    with open(path) as stream:
        for line in stream:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                level = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()) + (level,))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    scale, die, placed = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    boxes = read_congestion(args.report)
    width = (die[2] - die[0]) / scale
    height = (die[3] - die[1]) / scale
    pixels = 4.0

    # Die, macros and overflowing gcells, with y upward
    def rect(x0, y0, x1, y1, style):
        return (f'<rect x="{x0 * pixels:.1f}" y="{(height - y1) * pixels:.1f}" width="{(x1 - x0) * pixels:.1f}" '
                f'height="{(y1 - y0) * pixels:.1f}" style="{style}"/>')

    shapes = [rect(0, 0, width, height, "fill:white;stroke:black;stroke-width:2")]
    macros = 0
    for master, x, y, orient in placed:
        if master not in sizes:
            continue
        macros += 1
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        shapes.append(rect(x / scale, y / scale, x / scale + size_x, y / scale + size_y,
                           "fill:#c8c8d8;stroke:#606080;stroke-width:1"))
    for x0, y0, x1, y1, level in boxes:
        grow = 1.5
        shapes.append(rect(x0 - grow, y0 - grow, x1 + grow, y1 + grow,
                           f"fill:red;fill-opacity:{min(1.0, 0.4 + 0.2 * level):.1f}"))
    caption = (f"{len(boxes)} overflowing gcell edges, {macros} macros, die {width:.1f} x {height:.1f} um")
    shapes.append(f'<text x="4" y="{height * pixels + 16:.0f}" font-size="14" font-family="sans-serif">'
                  f'{caption}</text>')
    with open(args.svg, "w") as stream:
        stream.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * pixels:.0f}" '
                     f'height="{height * pixels + 22:.0f}">\n')
        stream.write("\n".join(shapes))
        stream.write("\n</svg>\n")
    print(f"congestion map: {caption}")
    if macros != 17:
        sys.exit(f"congestion map: expected 17 macros, found {macros}")
    if args.png:
        subprocess.run(["magick", "-font", "DejaVu-Sans", args.svg, args.png], check=True)


if __name__ == "__main__":
    main()
