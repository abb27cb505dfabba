#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ("cqm_bank", "cqm_top")
BUMPS = "signoff/cqm_top.bumps.toml"
FLOW_RESULTS = {"cqm_bank": "build/*/results/asap7/cqm_bank/*", "cqm_top": "build/*/results/asap7/cqm_top/*"}

digests = {}


def sha256(path):
    status = os.stat(path)
    key = (os.path.realpath(path), status.st_size, status.st_mtime_ns)
    if key not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        digests[key] = digest.hexdigest()
    return digests[key]


# files that sign-off reads for a level, from its configuration with the default [vars]
def configured(level):
    with open(f"signoff/{level}.toml", "rb") as stream:
        config = tomllib.load(stream)
    variables = config.get("vars", {})

    def resolve(path):
        return re.sub(r"\$(\w+)", lambda match: variables[match.group(1)], path)

    files = {"gds": resolve(config["files"]["gds"])}
    for mode in config["mode"]:
        if len(mode["sdc"]) != 1:
            sys.exit(f"handoff: mode {mode['name']} of {level} reads {len(mode['sdc'])} SDC files, not one")
        files[f"{mode['name']}.sdc"] = resolve(mode["sdc"][0])
    for macro in config.get("macro", []):
        if macro["name"] == "cqm_bank":
            files["bank.lef"] = resolve(macro["lef"])
            files["bank.gds"] = resolve(macro["gds"])
            for corner, path in macro["lib"].items():
                files[f"bank.{corner}.lib"] = resolve(path)
    return files


# problems that keep the top's GDS from holding the bank's cells
def bank_cells(top_gds, bank_gds):
    import klayout.db as db

    def counts(cell):
        layout = cell.layout()
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): cell.shapes(index).size()
                for index in layout.layer_indexes() if cell.shapes(index).size()}

    top, bank = db.Layout(), db.Layout()
    top.read(top_gds)
    bank.read(bank_gds)
    problems = []
    for cell in bank.each_cell():
        twin = top.cell(cell.name)
        if twin is None:
            problems.append(f"cell {cell.name} is missing")
        elif twin.is_empty() and not cell.is_empty():
            problems.append(f"cell {cell.name} is empty")
        elif cell.is_top() and (counts(cell) != counts(twin) or cell.child_instances() != twin.child_instances()):
            problems.append(f"cell {cell.name} differs from the bank's own")
    return problems


def merge(top_gds, bank_gds, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(top_gds)
    layout.read(bank_gds)
    layout.write(out)
    return bank_cells(out, bank_gds)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--"]).returncode != 0
    return head + ("-dirty" if dirty else "")


class Handoff:
    def __init__(self, options):
        self.runs = {"cqm_bank": options.bank_run, "cqm_top": options.top_run}
        self.odb = {"cqm_bank": options.bank_odb, "cqm_top": options.top_odb}
        self.spef = {"cqm_bank": options.bank_spef, "cqm_top": options.top_spef}
        self.files = {level: configured(level) for level in LEVELS}
        self.spoilt = dict(item.split("=", 1) for item in options.spoilt)
        self.problems = []
        self.reports = {}

    def read(self, path):
        return self.spoilt.get(path, path)

    def stale(self, path, reason):
        self.problems.append(f"stale: {path}: {reason}")

    # A view is stale when its level's run folder has no report.json, or the report is of
    # another level, or its verdict is not PASS, or it left checks out (--only and --early runs
    # read PARTIAL), or when a file it is taken from is not among the report's inputs with the
    # same SHA-256. The rule is on content, so a touched but unchanged file is not stale.
    def check(self):
        for level, folder in self.runs.items():
            path = os.path.join(folder, "report.json")
            if not os.path.isfile(path):
                self.problems.append(f"missing: {path} (no sign-off run of {level})")
                continue
            with open(path) as stream:
                report = json.load(stream)
            if report.get("name") != level:
                self.stale(path, f"a report of {report.get('name')}, not of {level}")
            elif report.get("verdict") != "PASS" or report.get("not_run"):
                self.stale(path, f"verdict {report.get('verdict')}, checks not run: {len(report.get('not_run', []))}, "
                           "so no SIGNOFF PASS")
            else:
                self.reports[level] = report

        for level in LEVELS:
            for path in [self.odb[level], *self.files[level].values()]:
                self.judged(level, path)

        # the bank that the top's run read must be the bank that its own run judged, and the
        # abstract and Liberty views, which sign-off of the bank does not read, no older than it
        bank, top = self.files["cqm_bank"], self.files["cqm_top"]
        merged, signed = self.read(top["bank.gds"]), self.read(bank["gds"])
        if os.path.isfile(merged) and os.path.isfile(signed) and sha256(merged) != sha256(signed):
            self.stale(merged, f"differs from {signed}, which {self.runs['cqm_bank']} judged")
        database = self.read(self.odb["cqm_bank"])
        for key in ("bank.lef", "bank.slow.lib", "bank.typical.lib", "bank.fast.lib"):
            view = self.read(top[key])
            if os.path.isfile(view) and os.path.isfile(database) and os.path.getmtime(view) < os.path.getmtime(database):
                self.stale(view, f"older than {database}")

        for level in LEVELS:
            self.check_spef(level)
        self.check_bumps()
        return self.problems

    def judged(self, level, path):
        actual = self.read(path)
        report = self.reports.get(level)
        if not os.path.isfile(actual):
            self.problems.append(f"missing: {actual}")
        elif report is None:
            return
        elif path not in report.get("inputs", {}):
            self.stale(actual, f"not among the inputs of {self.runs[level]}")
        elif sha256(actual) != report["inputs"][path]:
            self.stale(actual, f"SHA-256 differs from the one that {self.runs[level]} judged")

    # The bump file is part of the top's sign-off configuration, whose files the report does
    # not list among its inputs. It is tied to the run by the ir check's note of the source
    # points it fed on each rail, which must equal the file's, and by its date.
    def check_bumps(self):
        path = self.read(BUMPS)
        report = self.reports.get("cqm_top")
        if not os.path.isfile(path):
            self.problems.append(f"missing: {path}")
            return
        if report is None:
            return
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        notes = " ".join(report.get("checks", {}).get("ir", {}).get("notes", []))
        fed = dict(re.findall(r"(\w+) at the (\d+) points of power\.sources", notes))
        if not fed:
            self.stale(path, f"the ir check of {self.runs['cqm_top']} names no points of power.sources")
        elif {net: str(len(points)) for net, points in sources.items()} != fed:
            counts = ", ".join(f"{net} {len(points)}" for net, points in sources.items())
            self.stale(path, f"holds {counts} source points, where {self.runs['cqm_top']} fed "
                       + ", ".join(f"{net} {count}" for net, count in fed.items()))
        report_path = os.path.join(self.runs["cqm_top"], "report.json")
        if os.path.getmtime(path) > os.path.getmtime(report_path):
            self.stale(path, f"newer than {report_path}")

    # Sign-off extracts its own parasitics, so a SPEF is tied to the judged database through
    # the flow: some result folder of the level must hold that database as 6_final.odb beside
    # a 6_final.spef of the same content, written after it by the same final report step.
    def check_spef(self, level):
        spef, odb = self.read(self.spef[level]), self.read(self.odb[level])
        if not os.path.isfile(spef):
            self.problems.append(f"missing: {spef}")
            return
        if not os.path.isfile(odb):
            return
        for folder in sorted(glob.glob(FLOW_RESULTS[level])):
            flow_odb, flow_spef = f"{folder}/6_final.odb", f"{folder}/6_final.spef"
            if not (os.path.isfile(flow_odb) and os.path.isfile(flow_spef)):
                continue
            if os.path.getsize(flow_odb) != os.path.getsize(odb) or sha256(flow_odb) != sha256(odb):
                continue
            if sha256(flow_spef) == sha256(spef) and os.path.getmtime(flow_spef) >= os.path.getmtime(flow_odb):
                return
        self.stale(spef, f"no flow result folder holds it as the extraction of {odb}")

    # handed-off file: level, view, sources, levels whose runs judged the sources
    def plan(self):
        bank, top = self.files["cqm_bank"], self.files["cqm_top"]
        both = ("cqm_top", "cqm_bank")
        views = {
            "gds/cqm_top.gds": ("cqm_top", "layout, holding the bank's cells (checked)", [top["gds"]], ["cqm_top"]),
            "gds/cqm_bank.gds": ("cqm_bank", "layout", [bank["gds"]], ["cqm_bank"]),
            "bank_views/cqm_bank.lef": ("cqm_bank", "abstract, as the top's sign-off read it", [top["bank.lef"]], both),
        }
        for corner, tag in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
            path = top[f"bank.{corner}.lib"]
            views[f"bank_views/{os.path.basename(path)}"] = (
                "cqm_bank", f"timing model at {tag}, as the top's sign-off read it", [path], both)
        top_odb, top_spef = self.odb["cqm_top"], self.spef["cqm_top"]
        views["top_views/cqm_top.lef"] = (
            "cqm_top", "abstract of the L with the notch free and SYMMETRY Y, pins as placed, obstructions on M1 "
            "to M9 opened 1.0 um deep in front of each signal pin", [top_odb], ["cqm_top"])
        for corner, tag, key in (("slow", "SS", "slow"), ("typ", "TT", "typical"), ("fast", "FF", "fast")):
            views[f"top_views/cqm_top_{corner}.lib"] = (
                "cqm_top", f"timing model at {tag}, from the routed top with the flow's extraction and the "
                "hand-off's func SDC, without the driving cell, with propagated clocks and zero source latency",
                [top_odb, top_spef, top["func.sdc"], top[f"bank.{key}.lib"]], both)
        views["power/cqm_top.bumps.toml"] = (
            "cqm_top", "bump sites and drop sources that the top's sign-off ir read", [BUMPS], ["cqm_top"])
        for level in LEVELS:
            odb = self.odb[level]
            views[f"netlist/{level}.timing.v"] = (level, "netlist for timing, without physical-only cells", [odb], [level])
            views[f"netlist/{level}.physical.v"] = (level, "netlist with taps, fill, decaps and supply pins", [odb], [level])
            views[f"spef/{level}.all_corners.spef"] = (
                level, "the flow's one extraction (the kit has one rule set), read at every corner",
                [self.spef[level]], [level])
            for mode in ("func", "shift"):
                view = f"constraints of the {mode} mode as sign-off read them, self-contained"
                if level == "cqm_bank" and mode == "func":
                    view += "; its port delays are the budgets that the top assumes at the bank's pins"
                views[f"sdc/{level}.{mode}.sdc"] = (
                    level, view, [self.files[level][f"{mode}.sdc"], odb, self.spef[level]], [level])
        views["pin_order/leaf_west.csv"] = (
            "cqm_top", "pin order of the west edge, for the leaf partition", [self.odb["cqm_top"]], ["cqm_top"])
        views["pin_order/transmit_notch.csv"] = (
            "cqm_top", "pin order of the notch's north and west edges, for the transmit block",
            [self.odb["cqm_top"]], ["cqm_top"])
        timed = [self.odb["cqm_top"], self.odb["cqm_bank"], self.spef["cqm_top"], self.spef["cqm_bank"]]
        views["timing/flat_timing_summary.txt"] = (
            "both", "flat timing of both levels, worst slack by mode and corner", timed, both)
        for mode in ("func", "shift"):
            for tag in ("SS", "FF"):
                for check in ("setup", "hold"):
                    views[f"timing/flat_{mode}_{tag}.{check}.rpt"] = (
                        "both", f"flat {check} timing, {mode} at {tag}, worst endpoints and paths of each group",
                        timed, both)
        return views

    def collect(self, out, work):
        views = self.plan()
        for name, (level, view, sources, judges) in views.items():
            if name.split("/")[0] not in ("gds", "bank_views", "spef", "power"):
                continue
            target = os.path.join(out, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.isfile(target) and sha256(target) == sha256(sources[0]):
                continue
            if name == "gds/cqm_top.gds":
                problems = bank_cells(sources[0], self.files["cqm_bank"]["gds"])
                if problems:
                    print(f"handoff: {sources[0]} lacks the bank's cells ({problems[0]}), so they are merged")
                    left = merge(sources[0], self.files["cqm_bank"]["gds"], target)
                    if left:
                        print(f"FAIL handoff: {target} still lacks the bank's cells: {left[0]}")
                        return 1
                    continue
            shutil.copy2(sources[0], target)

        # the generated views are remade whenever the judged sources change
        os.makedirs(work, exist_ok=True)
        stamp = os.path.join(work, "judged.txt")
        lines = "".join(f"{sha256(path)}  {path}\n"
                        for path in sorted({source for *_, sources, _ in views.values() for source in sources}))
        if not os.path.isfile(stamp) or open(stamp).read() != lines:
            with open(stamp, "w") as stream:
                stream.write(lines)
        return 0

    # what scripts/handoff_sdc.py resolved in a hand-off SDC
    def resolved(self, work, name):
        summary = os.path.join(work, "sdc", os.path.basename(name)[:-len(".sdc")] + ".json")
        if not os.path.isfile(summary):
            sys.exit(f"handoff: {summary} is missing, so {name} was not made by scripts/handoff_sdc.py")
        with open(summary) as stream:
            made = json.load(stream)
        pins = "; ".join(f"at_mean_arrival {clock} as -reference_pin {pin}" for clock, pin in made["answers"])
        return (f"; {pins or 'no at_mean_arrival'}, resolved on the routed database at SS, TT and FF; "
                f"{made['branches']} SIGNOFF_MODE branches taken as in sign-off; the helper's source line removed")

    def manifest(self, out, work):
        views = self.plan()
        found = sorted(os.path.relpath(os.path.join(folder, name), out)
                       for folder, _, names in os.walk(out) for name in names)
        problems = [f"unexpected: {os.path.join(out, name)}" for name in found
                    if name not in views and name != "manifest.csv"]
        problems += [f"missing: {os.path.join(out, name)}" for name in views if name not in found]
        if problems:
            print("\n".join(problems))
            print("FAIL handoff: the folder does not hold exactly the hand-off views")
            return 1
        runs = {level: f"{self.runs[level]} {self.reports[level]['verdict']}" for level in LEVELS}
        revision = commit()
        with open(os.path.join(out, "manifest.csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["file", "bytes", "sha256", "level", "view", "source", "signoff_run", "commit"])
            for name, (level, view, sources, judges) in sorted(views.items()):
                path = os.path.join(out, name)
                if name == "gds/cqm_top.gds" and sha256(path) != sha256(sources[0]):
                    view += "; merged by make handoff, so not the file that sign-off judged"
                if name.startswith("sdc/"):
                    view += self.resolved(work, name)
                writer.writerow([name, os.path.getsize(path), sha256(path), level, view, " ".join(sources),
                                 "; ".join(runs[judge] for judge in judges), revision])
        print(f"handoff: {len(views)} files listed in {out}/manifest.csv, commit {revision}")
        return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "collect", "manifest", "gds"))
    parser.add_argument("paths", nargs="*", help="gds: TOP BANK [OUT], merged into OUT when TOP lacks the bank")
    parser.add_argument("--bank-run", default="build/signoff/cqm_bank")
    parser.add_argument("--top-run", default="build/signoff/cqm_top")
    parser.add_argument("--bank-odb", default="build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb")
    parser.add_argument("--top-odb", default="build/cqm_top/final.odb")
    parser.add_argument("--bank-spef", default="build/cqm_bank/results/asap7/cqm_bank/base/6_final.spef")
    parser.add_argument("--top-spef", default="build/cqm_top/final.spef")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_work")
    parser.add_argument("--spoilt", action="append", default=[], metavar="PATH=COPY",
                        help="read COPY wherever PATH is named")
    options = parser.parse_args()

    if options.step == "gds":
        top_gds, bank_gds, *out = options.paths
        problems = bank_cells(top_gds, bank_gds)
        if not problems:
            print(f"handoff: {top_gds} holds every cell of {bank_gds}")
            return 0
        print(f"FAIL handoff: {top_gds} lacks the bank's cells: " + "; ".join(problems[:3]))
        if out:
            left = merge(top_gds, bank_gds, out[0])
            print(f"handoff: merged into {out[0]}, " + (f"still: {left[0]}" if left else "which holds every cell"))
        return 1

    handoff = Handoff(options)
    problems = handoff.check()
    if problems:
        print("\n".join(problems))
        print(f"FAIL handoff: missing or stale inputs: {len(problems)}")
        return 1
    print(f"handoff: inputs as judged by {handoff.runs['cqm_bank']} and {handoff.runs['cqm_top']}, both PASS")
    if options.step == "collect":
        return handoff.collect(options.out, options.work)
    if options.step == "manifest":
        return handoff.manifest(options.out, options.work)
    return 0


if __name__ == "__main__":
    sys.exit(main())
