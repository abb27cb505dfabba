#!/usr/bin/env python3
# exit 0: every rail within 3% through both levels; 1: one is over; 2: a report or figure is missing
import json
import re
import sys

LIMIT_PCT = 3.0


def cannot_run(message):
    print(f"ir_sum: cannot run: {message}")
    sys.exit(2)


def rails(path):
    """{net: drop in percent}, or {None: worst drop} where the report gives no net."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        cannot_run(f"{path} has no result of the ir check")

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        found = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not found:
            cannot_run(f"{path}: no drop in {item['name']}: {item.get('text')!r}")
        drops[net] = float(found[1])
    if drops:
        return drops

    figure = ir.get("figures", {}).get("ir_drop_pct", {}).get("value", report.get("figures", {}).get("ir_drop_pct"))
    if not isinstance(figure, (int, float)):
        cannot_run(f"{path} gives no ir_drop_pct")
    return {None: float(figure)}


def main():
    if len(sys.argv) != 3:
        cannot_run("usage: ir_sum.py BANK_REPORT TOP_REPORT")
    bank, top = rails(sys.argv[1]), rails(sys.argv[2])

    # a level that gives only its worst drop counts it on every rail of the other
    nets = sorted((bank.keys() | top.keys()) - {None})
    if not nets:
        nets = [None]
    for level, drops in (("bank", bank), ("top", top)):
        missing = [net for net in nets if net not in drops and None not in drops]
        if missing:
            cannot_run(f"the {level} report gives no drop for {', '.join(missing)}")

    failed = False
    print(f"{'rail':8} {'bank %':>8} {'top %':>8} {'sum %':>8}")
    for net in nets:
        in_bank = bank.get(net, bank.get(None))
        in_top = top.get(net, top.get(None))
        total = in_bank + in_top
        name = net or "worst"
        print(f"{name:8} {in_bank:8.3f} {in_top:8.3f} {total:8.3f}")
        if total > LIMIT_PCT:
            print(f"FAIL ir_sum: {name} drops {total:.3f}% through both levels, over {LIMIT_PCT}%")
            failed = True
    if failed:
        sys.exit(1)
    print(f"PASS ir_sum: every rail drops at most {LIMIT_PCT}% through both levels")


main()
