#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = (("setup", "max"), ("hold", "min"))

# The sign-off timer reports in ns. Flat timing reports in the unit that its log line names.
SIGNOFF_SCALE_PS = 1000.0
FLAT_SCALES_PS = {"ps": 1.0, "ns": 1000.0}

WARNING = re.compile(r"^(\[WARNING [A-Z]+-\d+\]|Warning \d+:) ")
START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
GROUP = re.compile(r"^Path Group: (.+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
DESCRIPTION = re.compile(r"^\s+\((.*)\)$")
HEADER = re.compile(r"^\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)+(\S.*)$")
PIN = re.compile(r"^[v^] (\S+) \(\S+\)$")
STEP = re.compile(r"^(?:[v^] )?(?:input|output) external delay$|^data (?:arrival|required) time$"
                  r"|^clock \S+ \((?:rise|fall) edge\)$|^clock (?:source latency|uncertainty|reconvergence pessimism)$"
                  r"|^clock network delay \((?:ideal|propagated)\)$|^library (?:setup|hold|recovery|removal) time$"
                  r"|^clock gating (?:setup|hold) time$|^(?:max|min)_delay$|^time (?:borrowed from endpoint|given to startpoint)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


def read_paths(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    paths = []
    current = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        if not line.strip() or WARNING.match(line):
            continue
        found = START.match(line)
        if found:
            if current is not None:
                raise ReportError(f"{where}: a new path starts before the last one's slack")
            current = {"start": found.group(1), "start_kind": found.group(2), "line": number}
            continue
        if current is None:
            if line.strip() == "No paths found.":
                raise ReportError(f"{path}: no paths reported")
            raise ReportError(f"{where}: cannot parse '{line}'")
        for key, pattern in (("end", END), ("group", GROUP), ("type", TYPE)):
            found = pattern.match(line)
            if found:
                current[key] = found.group(1)
                if key == "end":
                    current["end_kind"] = found.group(2)
                break
        else:
            found = DESCRIPTION.match(line)
            if found and "end" not in current and current.get("start_kind") is None:
                current["start_kind"] = found.group(1)
                continue
            if found and "end" in current and current.get("end_kind") is None:
                current["end_kind"] = found.group(1)
                continue
            if HEADER.match(line) or RULE.match(line):
                continue
            found = SLACK.match(line)
            if found:
                missing = [key for key in ("end", "group", "type") if key not in current]
                if missing:
                    raise ReportError(f"{where}: path of line {current['line']} has no {', '.join(missing)}")
                if "end_pin" not in current:
                    raise ReportError(f"{where}: path of line {current['line']} has no data arrival")
                slack = float(found.group(1))
                if (slack < 0) != (found.group(2) == "VIOLATED"):
                    raise ReportError(f"{where}: slack {slack} marked {found.group(2)}")
                current["slack"] = slack
                paths.append(current)
                current = None
                continue
            found = ROW.match(line)
            if not found or not (PIN.match(found.group(1)) or STEP.match(found.group(1))):
                raise ReportError(f"{where}: cannot parse '{line}'")
            text = found.group(1)
            if text == "data arrival time":
                if "end_pin" not in current:
                    if "pin" not in current:
                        raise ReportError(f"{where}: path of line {current['line']} names no pin before its arrival")
                    current["end_pin"] = current["pin"]
            elif "end_pin" not in current:
                pin = PIN.match(text)
                if pin:
                    current["pin"] = pin.group(1)

    if current is not None:
        raise ReportError(f"{path}: the path of line {current['line']} has no slack line, so the report is cut short")
    if not paths:
        raise ReportError(f"{path}: no paths reported")
    return paths


def worst(path, path_type, scale):
    paths = read_paths(path)
    wrong = [entry for entry in paths if entry["type"] != path_type]
    if wrong:
        raise ReportError(f"{path}: path of line {wrong[0]['line']} is of type {wrong[0]['type']}, not {path_type}")
    chosen = min(paths, key=lambda entry: entry["slack"])
    return dict(chosen, slack_ps=chosen["slack"] * scale)


def signoff_worst(folder, path_type):
    table = os.path.join(folder, "sta.tsv")
    try:
        with open(table) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] == ["worst", path_type] and len(fields) == 3:
                    return float(fields[2]) * SIGNOFF_SCALE_PS
    except OSError as error:
        raise ReportError(f"{table}: {error.strerror}")
    except ValueError:
        raise ReportError(f"{table}: cannot parse the worst {path_type} slack")
    raise ReportError(f"{table}: no worst {path_type} slack")


def signoff_rows(level, folder, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            session = os.path.join(folder, "timing", mode, corner)
            for check, path_type in CHECKS:
                report = os.path.join(session, f"{check}.rpt")
                entry = worst(report, path_type, SIGNOFF_SCALE_PS)

                # The session's own table holds its worst slack, which the report must reach
                # to within the report's four digits in ns.
                printed = signoff_worst(session, path_type)
                if abs(printed - entry["slack_ps"]) > 0.06:
                    raise ReportError(f"{report}: worst slack {entry['slack_ps']:.1f} ps, "
                                      f"but the session's table holds {printed:.1f} ps")
                rows.append((level, mode, corner, check, entry))
    return rows


def flat_summary(folder, mode, corner):
    log = os.path.join(folder, f"{mode}_{corner}.log")
    try:
        with open(log) as source:
            text = source.read()
    except OSError as error:
        raise ReportError(f"{log}: {error.strerror}")
    found = re.search(rf"^flat_timing: \S+ {mode} {corner} setup_wns (\S+) setup_tns \S+ "
                      rf"hold_wns (\S+) hold_tns \S+ \((\w+),", text, re.M)
    if not found:
        raise ReportError(f"{log}: no result line for {mode} at {corner}")
    if found.group(3) not in FLAT_SCALES_PS:
        raise ReportError(f"{log}: unknown time unit {found.group(3)}")
    return {"setup": found.group(1), "hold": found.group(2)}, FLAT_SCALES_PS[found.group(3)]


def flat_rows(folder, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            summary, scale = flat_summary(folder, mode, corner)
            for check, path_type in CHECKS:
                report = os.path.join(folder, f"{mode}_{corner}.{check}.rpt")
                entry = worst(report, path_type, scale)

                # The session printed its own worst slack, which the report must reach
                try:
                    printed = float(summary[check]) * scale
                except ValueError:
                    raise ReportError(f"{folder}/{mode}_{corner}.log: {check} worst slack '{summary[check]}'")
                if abs(printed - entry["slack_ps"]) > 0.05 * scale:
                    raise ReportError(f"{report}: worst slack {entry['slack_ps']:.1f} ps, "
                                      f"but the session printed {printed:.1f} ps")
                rows.append(("flat", mode, corner, check, entry))
    return rows


def literal(name):
    return f"``{name}``"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    header = ("level", "mode", "corner", "check", "startpoint", "endpoint", "slack (ps)")
    body = [header]
    for level, mode, corner, check, entry in rows:
        body.append((level, mode, corner, check, literal(entry["start"]), literal(entry["end_pin"]),
                     f"{entry['slack_ps']:+.1f}"))
    for row in body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold path of each mode and corner, as a reStructuredText table")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's sign-off folder, holding timing/MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--flat", metavar="DIR", help="flat timing's folder of logs and path reports")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()
    if not args.signoff and not args.flat:
        parser.error("give at least one --signoff LEVEL=DIR or --flat DIR")

    rows = []
    try:
        for entry in args.signoff:
            level, separator, folder = entry.partition("=")
            if not separator or not level or not folder:
                raise ReportError(f"--signoff {entry}: not LEVEL=DIR")
            if not os.path.isdir(folder):
                raise ReportError(f"{folder}: no such folder")
            rows += signoff_rows(level, folder, args.modes, args.corners)
        if args.flat:
            if not os.path.isdir(args.flat) or not glob.glob(os.path.join(args.flat, "*.log")):
                raise ReportError(f"{args.flat}: no flat timing logs")
            rows += flat_rows(args.flat, args.modes, args.corners)
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1

    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
