#!/usr/bin/env python3
# ============================================================================
# closure_paths.py : worst path tables of a whole sign-off run
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import resource
import subprocess
import sys
import textwrap
import time
from pathlib import Path

NAME = "closure_paths"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

# mode, corner, set-up corner, path delay, paths, broadcast search
SESSIONS = [
    ("func", "SS", "slow", "max", 10, True),
    ("func", "FF", "fast", "min", 5, True),
    ("shift", "FF", "fast", "min", 5, False),
]
BROADCAST_LIMIT = 100000
ENDPOINT_PATHS = 16
THREADS = 4
TIMEOUT_S = 3600

# The run's own worst slacks, in ns, against which each table is held
FIGURES = {("func", "SS"): "setup_slack_func_SS_ns",
           ("func", "FF"): "hold_slack_func_FF_ns",
           ("shift", "FF"): "hold_slack_shift_FF_ns"}
AGREEMENT_PS = 0.05

FIELDS = {"session": 2, "path": 8, "point": 6, "launch": 4, "broadcast_span": 3, "broadcast": 4, "end": 0}

LANE = re.compile(r"^g_lane\[(\d+)\]\.")
WRAPPER_READ = re.compile(r"^(?:\S+\.)?(u_bank_\w+|u_cov_\w+|u_store_\w+)\.rdata\[")

GROUPS = [
    ("port", "Starts or ends at a top-level port"),
    ("clock crossing", "Launch and capture clocks differ (core_clk and reg_clk)"),
    ("macro read", "Starts at an SRAM macro, as a read to its first register"),
    ("macro input", "Ends at an SRAM macro pin"),
    ("broadcast", "Starts at a read data register of a bank or store wrapper and ends in a lane"),
    ("lane internal", "Starts and ends inside the same g_lane[i]"),
    ("other", "Any other path, such as one inside projection"),
]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def instance_of(pin, kind):
    return "" if kind == "port" else pin.rsplit("/", 1)[0]


# ============================================================================
# Sessions
# ============================================================================
def run_session(args, mode, corner, role, delay, count, broadcast, layout, tsv):
    spef = need(args.signoff / "parasitics" / f"{corner}.spef")
    with open(spef, errors="replace") as stream:
        header = [next(stream, "") for _ in range(20)]
    divider = [line.split()[1] for line in header if line.startswith("*DIVIDER")]
    if divider != ["/"]:
        fail(f"{spef}: hierarchy divider {divider or 'missing'}, the layout's names need /")
    env = dict(os.environ)
    env.update({
        "CLOSURE_SETUP": str(args.setup), "CLOSURE_THREADS": str(THREADS),
        "CLOSURE_MODE": mode, "CLOSURE_CORNER": corner, "CLOSURE_ROLE": role,
        "CLOSURE_LIBERTY": str(args.signoff / "liberty"), "CLOSURE_LAYOUT": str(layout),
        "CLOSURE_SPEF": str(spef), "CLOSURE_SIDE": delay, "CLOSURE_COUNT": str(count),
        "CLOSURE_BROADCAST_LIMIT": str(BROADCAST_LIMIT if broadcast else 0),
        "CLOSURE_ENDPOINT_PATHS": str(ENDPOINT_PATHS), "CLOSURE_TSV": str(tsv),
    })
    log = tsv.with_suffix(".log")
    tsv.unlink(missing_ok=True)
    began = time.monotonic()
    try:
        with open(log, "w") as stream:
            done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(SCRIPT)], cwd=args.root,
                                  env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner} session timed out after {TIMEOUT_S} s, see {log}")
    seconds = time.monotonic() - began
    if done.returncode != 0 or not tsv.is_file():
        last = [line for line in log.read_text(errors="replace").splitlines() if line.strip()][-3:]
        fail(f"{mode} {corner} session exited with {done.returncode}, see {log}: {' | '.join(last)}")
    copies = log.read_text(errors="replace").count("closure: Liberty ")
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    print(f"{mode} {corner}: {seconds:.0f} s, {copies} Liberty copies of the run, peak memory so far {peak:.1f} GB")


# ============================================================================
# Records
# ============================================================================
def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed number {text!r}")


def read_session(tsv):
    session = {"paths": {}, "broadcast": [], "span": None}
    lines = Path(tsv).read_text().splitlines()
    for count, line in enumerate(lines, 1):
        where = f"{tsv}:{count}"
        fields = line.split("\t")
        kind, values = fields[0], fields[1:]
        if kind not in FIELDS or len(values) != FIELDS[kind]:
            fail(f"{where}: unparsed line {line[:120]!r}")
        if (count == 1) != (kind == "session") or (count == len(lines)) != (kind == "end"):
            fail(f"{where}: {kind} record out of place, the session's records are incomplete")
        if kind == "session":
            session["mode"], session["corner"] = values
        elif kind == "path":
            index, slack, start, end, launch_clock, capture_clock, start_kind, end_kind = values
            if start_kind not in ("port", "macro", "cell") or end_kind not in ("port", "macro", "cell"):
                fail(f"{where}: unparsed pin kind")
            session["paths"][index] = {
                "slack": number(slack, where), "start": start, "end": end, "launch_clock": launch_clock,
                "capture_clock": capture_clock, "start_kind": start_kind, "end_kind": end_kind,
                "points": [], "clock_pin": None}
        elif kind in ("point", "launch"):
            path = session["paths"].get(values[0])
            if path is None:
                fail(f"{where}: {kind} of unknown path {values[0]}")
            if kind == "point":
                pin, arrival, direction, instance, cell = values[1:]
                if direction not in ("input", "output", "bidirect"):
                    fail(f"{where}: unparsed pin direction {direction!r}")
                path["points"].append({"pin": pin, "arrival": number(arrival, where), "direction": direction,
                                       "instance": instance, "cell": cell})
            elif values[1] != "-":
                path["clock_pin"] = values[1]
                path["clock_arrivals"] = [number(value, where) for value in values[2:]]
        elif kind == "broadcast_span":
            session["span"] = [int(number(value, where)) for value in values]
        elif kind == "broadcast":
            delay, slack, start, end = values
            if delay not in ("max", "min"):
                fail(f"{where}: unparsed path delay {delay!r}")
            session["broadcast"].append({"delay": delay, "slack": number(slack, where), "start": start, "end": end})
    if not lines:
        fail(f"{tsv}: empty")
    for index, path in session["paths"].items():
        if len(path["points"]) < 2:
            fail(f"{tsv}: path {index} has {len(path['points'])} points")
        if path["start_kind"] != "port" and path["clock_pin"] is None:
            fail(f"{tsv}: path {index} starts at a cell without a clock pin")
    return session


# ============================================================================
# Groups and composition
# ============================================================================
def group(path):
    start = instance_of(path["start"], path["start_kind"])
    end = instance_of(path["end"], path["end_kind"])
    clocks = (path["launch_clock"], path["capture_clock"])
    if "port" in (path["start_kind"], path["end_kind"]):
        return "port"
    if "-" not in clocks and clocks[0] != clocks[1]:
        return "clock crossing"
    if path["start_kind"] == "macro":
        return "macro read"
    if path["end_kind"] == "macro":
        return "macro input"
    if WRAPPER_READ.match(start) and LANE.match(end):
        return "broadcast"
    if LANE.match(start) and LANE.match(end) and LANE.match(start).group(1) == LANE.match(end).group(1):
        return "lane internal"
    return "other"


def composition(path):
    """Cell arcs, largest cell delay with its cell, data path delay and wire share."""
    points = path["points"]
    first = points[0]
    began = first["arrival"]
    stages = []

    # Launch: the clock-to-output arc of the register or macro, from the
    # clock edge that leaves the shortest positive delay
    if path["clock_pin"] is not None and first["direction"] == "output":
        delays = [first["arrival"] - edge for edge in path["clock_arrivals"] if first["arrival"] - edge > 0]
        if not delays:
            fail(f"path to {path['end']}: no clock edge at {path['clock_pin']} comes before its output")
        stages.append((min(delays), first["cell"]))
        began -= min(delays)

    wire = 0.0
    for before, after in zip(points, points[1:]):
        delay = after["arrival"] - before["arrival"]
        if before["instance"] == after["instance"] != "-" and before["direction"] == "input":
            stages.append((delay, after["cell"]))
        else:
            wire += delay
    total = points[-1]["arrival"] - began
    if not stages or total <= 0:
        fail(f"path to {path['end']}: no cell or no delay")
    largest = max(stages)
    return {"cells": len(stages), "largest": largest[0], "largest_cell": largest[1], "total": total,
            "wire_share": 100.0 * wire / total}


# ============================================================================
# Tables
# ============================================================================
def literal(text):
    return f"``{text}``"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 78) + [""]


def heading(title, blank_before=True):
    return ([""] if blank_before else []) + [title, "=" * len(title), ""]


def captioned_table(caption, header, rows):
    """The caption's lines, a blank line and the table."""
    return caption + [""] + table(header, rows)


def path_rows(paths, with_mode=False):
    rows = []
    for rank, (mode, path) in enumerate(paths, 1):
        shape = composition(path)
        row = [str(rank)] + ([mode] if with_mode else [])
        row += [f"{path['slack']:.1f}", group(path), literal(path["start"]), literal(path["end"]),
                str(shape["cells"]), f"{shape['largest']:.1f}", literal(shape["largest_cell"]),
                f"{shape['total']:.1f}", f"{shape['wire_share']:.1f}%"]
        rows.append(row)
    return rows


PATH_HEADER = ["Slack", "Group", "Startpoint", "Endpoint", "Cells", "Largest", "Largest cell", "Delay", "Wire"]


def write_tables(args, sessions, work):
    setup = sorted(sessions[("func", "SS")]["paths"].values(), key=lambda path: path["slack"])
    if len(setup) < 10:
        fail(f"only {len(setup)} setup paths at SS")
    hold = []
    for mode in ("func", "shift"):
        worst = sorted(sessions[(mode, "FF")]["paths"].values(), key=lambda path: path["slack"])
        if len(worst) < 5:
            fail(f"only {len(worst)} hold paths at FF in {mode}")
        hold += [(mode, path) for path in worst[:5]]

    # Broadcast, all paths of each search
    summary = []
    per_wrapper = {}
    for corner in ("SS", "FF"):
        session = sessions[("func", corner)]
        wrappers, lanes, limit = session["span"] or (0, 0, 0)
        if wrappers == 0 or lanes == 0:
            fail(f"func {corner}: no wrapper read data register or no lane register found")
        for delay, check in (("max", "setup"), ("min", "hold")):
            records = [record for record in session["broadcast"] if record["delay"] == delay]
            if not records:
                fail(f"func {corner}: no broadcast {check} path")
            if len(records) >= limit:
                fail(f"func {corner}: broadcast {check} search filled its limit of {limit} paths")
            per_endpoint = {}
            for record in records:
                per_endpoint[record["end"]] = per_endpoint.get(record["end"], 0) + 1
                start = instance_of(record["start"], "cell")
                end = instance_of(record["end"], "cell")
                wrapper, lane = WRAPPER_READ.match(start), LANE.match(end)
                if not wrapper or not lane:
                    fail(f"func {corner}: broadcast path {record['start']} to {record['end']} "
                         "is not from a wrapper to a lane")
                key = (wrapper.group(1), corner, check)
                if key not in per_wrapper or record["slack"] < per_wrapper[key][0]:
                    per_wrapper[key] = (record["slack"], f"g_lane[{lane.group(1)}]")
            if max(per_endpoint.values()) >= ENDPOINT_PATHS:
                fail(f"func {corner}: a broadcast endpoint has {ENDPOINT_PATHS} paths, the search may have cut it")
            data_pins = [record for record in records if not record["end"].endswith("/SI")]
            worst = min(records, key=lambda record: record["slack"])
            worst_data = min(data_pins, key=lambda record: record["slack"]) if data_pins else None
            summary.append([check.capitalize(), corner, f"{worst['slack']:.1f}", literal(worst["start"]),
                            literal(worst["end"]), f"{worst_data['slack']:.1f}" if worst_data else "none",
                            str(len(records)), str(len(per_endpoint))])
    wrappers = sorted({key[0] for key in per_wrapper})
    wrapper_rows = []
    for wrapper in wrappers:
        row = [literal(wrapper)]
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            slack, lane = per_wrapper.get((wrapper, corner, check), (None, ""))
            row += [f"{slack:.1f}" if slack is not None else "none", literal(lane) if lane else ""]
        wrapper_rows.append(row)

    # Agreement with the run's own figures
    report = json.loads(need(args.signoff / "report.json").read_text())
    agreement = []
    for (mode, corner), key in FIGURES.items():
        if key not in report.get("figures", {}):
            fail(f"report.json has no figure {key}")
        theirs = 1000.0 * report["figures"][key]
        ours = min(path["slack"] for path in sessions[(mode, corner)]["paths"].values())
        if abs(ours - theirs) > AGREEMENT_PS:
            fail(f"worst slack {ours:.3f} ps of {mode} {corner} differs from the run's {key} of {theirs:.3f} ps, "
                 "so the layout, parasitics or constraints are not those of the run")
        agreement.append([mode, corner, "setup" if corner == "SS" else "hold", f"{ours:.3f}", f"{theirs:.3f}"])

    lines = [
        ".. " + "=" * 76,
        ".. closure_paths.rst : closure path tables of one sign-off run",
        ".. " + "=" * 76,
        ".. Generated by flow/reports/closure_paths.py; do not edit.",
        "",
        "===================",
        "Closure Path Tables",
        "===================",
        "",
    ]
    lines += paragraph(f"""
        These tables come from run {args.run}. Its sign-off layout in ``{shown_folder(args)}`` was timed
        again with the parasitics that the run extracted at each corner and the constraints of each
        mode, with the clocks propagated. Slacks and delays are in ps. Cells counts the cell arcs of
        the data path, the launching register or macro included, and Largest is the longest of them.
        Delay runs from the launching clock pin, or from the input port, to the endpoint, and Wire is
        the share of it spent in nets.""")
    lines += heading("1 Setup at SS", blank_before=False)
    lines += captioned_table(["The ten worst setup paths at SS in mode func, one for each endpoint, are",
                              "given in the following table."],
                             ["Rank"] + PATH_HEADER, path_rows([("func", path) for path in setup[:10]]))
    lines += heading("2 Hold at FF")
    lines += captioned_table(["The five worst hold paths at FF in each mode, one for each endpoint, are",
                              "given in the following table."],
                             ["Rank", "Mode"] + PATH_HEADER, path_rows(hold, with_mode=True))
    lines += heading("3 Broadcast")
    lines += paragraph(f"""
        The broadcast paths run from the read data registers of the beam bank and covariance store
        wrappers to the lane registers. Every such path in mode func was timed, up to
        {ENDPOINT_PATHS - 1} for each endpoint, and the worst of them are given in the following
        table. Data pin is the worst of the paths that end on a register's data input rather than on
        its scan input.""")
    lines += table(["Check", "Corner", "Slack", "Startpoint", "Endpoint", "Data pin", "Paths", "Endpoints"], summary)
    lines += captioned_table(["", "The worst setup slack at SS and hold slack at FF of each wrapper are given in",
                              "the following table, with the lane that they reach."],
                             ["Wrapper", "Setup SS", "Lane", "Hold FF", "Lane"], wrapper_rows)
    lines += heading("4 Groups")
    lines += captioned_table(["A path takes the first group of the following table that fits it."],
                             ["Group", "Path"], [list(entry) for entry in GROUPS])
    lines += captioned_table(["", "The worst slack of each table agrees with the run's own figure, as given",
                              "in the following table."],
                             ["Mode", "Corner", "Check", "Timed here", "Run figure"], agreement)
    out = work / "closure_paths.rst"
    out.write_text("\n".join(lines) + "\n")
    return out


def shown_folder(args):
    """The sign-off folder as the record names it: relative to the checkout."""
    try:
        return str(args.signoff.relative_to(args.root))
    except ValueError:
        return args.signoff.name


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/tomcod_csi"),
                        help="output folder of a whole sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for the tables' text")
    parser.add_argument("--setup", type=Path, default=Path("build/setup/setup.tcl"))
    parser.add_argument("--root", type=Path, default=ROOT, help="checkout whose constraints are read")
    parser.add_argument("--work", type=Path, default=Path("build/closure_paths"))
    parser.add_argument("--tsv", type=Path, nargs="+", help="records of earlier sessions, read instead of timing")
    args = parser.parse_args()
    args.signoff, args.setup, args.root = args.signoff.absolute(), args.setup.absolute(), args.root.absolute()
    args.work.mkdir(parents=True, exist_ok=True)

    # Records of earlier sessions
    sessions = {}
    if args.tsv:
        for tsv in args.tsv:
            session = read_session(need(tsv))
            sessions[(session["mode"], session["corner"])] = session
    else:
        # Inputs, all checked before the first session
        if not args.signoff.is_dir():
            fail(f"missing sign-off folder {args.signoff}")
        need(args.setup)
        need(SCRIPT)
        report = json.loads(need(args.signoff / "report.json").read_text())
        for mode in ("func", "shift"):
            sdc = need(args.root / "constraints" / f"tomcod_csi.{mode}.sdc")
            recorded = report.get("inputs", {}).get(f"constraints/{sdc.name}")
            if recorded != hashlib.sha256(sdc.read_bytes()).hexdigest():
                fail(f"{sdc} is not the file that the run read")
        need(args.root / "constraints" / "tomcod_csi.common.sdc")
        for corner in sorted({corner for _, corner, *_ in SESSIONS}):
            need(args.signoff / "parasitics" / f"{corner}.spef")
        layout = args.signoff / "layout" / "final.odb"
        if not layout.is_file():
            layout = need(args.signoff / "layout" / "final.def")

        # Sessions, one for each mode and corner
        for mode, corner, role, delay, count, broadcast in SESSIONS:
            tsv = args.work / f"{mode}_{corner}.tsv"
            run_session(args, mode, corner, role, delay, count, broadcast, layout, tsv)
            sessions[(mode, corner)] = read_session(tsv)

    missing = [f"{mode} {corner}" for mode, corner, *_ in SESSIONS if (mode, corner) not in sessions]
    if missing:
        fail(f"no records of {', '.join(missing)}")

    out = write_tables(args, sessions, args.work)
    print(f"PASS {NAME}: wrote {out}")


if __name__ == "__main__":
    main()
