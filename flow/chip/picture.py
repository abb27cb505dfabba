#!/usr/bin/env python3
import sys

COLORS = {
    "die": "#ffffff", "instance": "#d9dde3", "outline": "#1f2d3d", "blockage": "#f3c9a8",
    "M4": "#00b0ff", "M7": "#00c853", "M5": "#ff6d00", "VDD": "#c62828", "VSS": "#283593",
    "strap VDD": "#efc4c4", "strap VSS": "#c4c9ef", "loose": "#9e9e9e", "text": "#111111",
}
PIN_MARK_UM = 5.0


def main():
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    items = [line.split() for line in open(source) if line.strip()]
    die = next(item for item in items if item[0] == "die")
    x1, y1 = int(die[3]), int(die[4])
    scale = width / x1
    height = round(y1 * scale)
    font = max(12, round(width / 90))
    band = round(3.6 * font)

    def point(x, y):
        return f"{int(x) * scale:.1f},{(y1 - int(y)) * scale:.1f}"

    def box(x0, y0, x2, y2, least=0.0):
        left, right = int(x0) * scale, int(x2) * scale
        top, bottom = (y1 - int(y2)) * scale, (y1 - int(y0)) * scale
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if bottom - top < least:
            middle = (top + bottom) / 2
            top, bottom = middle - least / 2, middle + least / 2
        return f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    mvg = [f"viewbox 0 0 {width} {height + band}", f"fill {COLORS['die']}",
           f"rectangle 0,0 {width},{height + band}", "stroke-width 0"]

    # outlines and the transmit space under everything else
    for item in items:
        if item[0] == "blockage":
            mvg += [f"fill {COLORS['blockage']}", box(*item[1:5])]
        elif item[0] == "instance":
            rects = [item[3 + 4 * i:7 + 4 * i] for i in range(2)]
            mvg += [f"fill {COLORS['instance']}"] + [box(*rect) for rect in rects]
    for item in items:
        if item[0] == "strap":
            mvg += [f"fill {COLORS['strap ' + item[1]]}", box(*item[2:6])]
    for item in items:
        if item[0] == "instance":
            low, high = item[3:7], item[7:11]
            if item[2] == "MY":
                corners = [(low[0], low[1]), (low[2], low[1]), (high[2], high[3]), (high[0], high[3]),
                           (high[0], high[1]), (low[0], low[3])]
            else:
                corners = [(low[0], low[1]), (low[2], low[1]), (low[2], low[3]), (high[2], high[1]),
                           (high[2], high[3]), (high[0], high[3])]
            path = " ".join(point(x, y) for x, y in corners)
            mvg += ["fill none", f"stroke {COLORS['outline']}", "stroke-width 3", f"polygon {path}", "stroke-width 0"]

    pad = 16.0 * 1000
    for item in items:
        if item[0] == "bump":
            net, x, y, owner = item[1], int(item[2]), int(item[3]), item[4]
            corners = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            if owner == "none":
                mvg += ["fill none", f"stroke {COLORS[net]}", "stroke-width 1", box(*corners), "stroke-width 0"]
            elif owner == "loose":
                mvg += [f"fill {COLORS['loose']}", box(*corners)]
            else:
                mvg += [f"fill {COLORS[net]}", box(*corners)]

    # pins grow to a mark that shows at this scale
    for item in items:
        if item[0] == "pin":
            mvg += [f"fill {COLORS.get(item[1], COLORS['M5'])}", box(*item[2:6], least=PIN_MARK_UM * 1000 * scale)]

    # labels under the die, then the legend
    mvg += [f"fill {COLORS['text']}", "font DejaVu-Sans", f"font-size {font}", "text-anchor middle"]
    for item in items:
        if item[0] == "instance":
            middle = (int(item[7]) + int(item[9])) / 2
            mvg.append(f"text {middle * scale:.0f},{height + 1.3 * font:.0f} '{item[1]} ({item[2]})'")
        elif item[0] == "blockage":
            middle = (int(item[1]) + int(item[3])) / 2
            mvg.append(f"text {middle * scale:.0f},{height + 1.3 * font:.0f} 'transmit block space (blockage)'")
    mvg.append("text-anchor start")
    layers = sorted({item[1] for item in items if item[0] == "pin"})
    legend = [(layer if layer in COLORS else "M5", f"{layer} pins") for layer in layers]
    legend += [("VDD", "VDD bumps"), ("VSS", "VSS bumps"), ("loose", "bumps off a strap")]
    x = font
    top = height + 2.2 * font
    for color, label in legend:
        mvg += [f"fill {COLORS[color]}", f"rectangle {x:.0f},{top:.0f} {x + font:.0f},{top + font:.0f}",
                f"fill {COLORS['text']}", f"text {x + 1.4 * font:.0f},{top + 0.9 * font:.0f} '{label}'"]
        x += (3.0 + 0.6 * len(label)) * font
    mvg.append(f"text {x:.0f},{top + 0.9 * font:.0f} 'outlined: bumps over neither core; pale: M9 straps'")
    with open(target, "w") as stream:
        stream.write("\n".join(mvg) + "\n")


if __name__ == "__main__":
    main()
