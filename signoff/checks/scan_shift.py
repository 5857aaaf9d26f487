#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation of every scan chain of the netlist
# ============================================================================
import argparse
import os
import re
import shutil
from pathlib import Path

from common import ROOT, fail, need_file, run_tool

NAME = "scan_shift"
CHAINS = 16
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\b", re.M | re.S)
KIT_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020"]


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances of the top module: name to (master, {pin: net}), and net loads."""
    text = need_file(NAME, path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    loads = {}
    for master, name, pins in STATEMENT.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        instances[net_name(name)] = (master, connections)
        for pin, net in connections.items():
            loads.setdefault(net, []).append((net_name(name), pin))
    if re.search(r"^\s*assign\s", body, re.M):
        fail(NAME, f"{path} has assign statements, which the chain trace does not follow")
    if not instances:
        fail(NAME, f"no instances in {path}")
    return instances, loads


def trace_chains(instances, loads):
    """Expected length and inversion of each chain, from scan_in to scan_out."""
    chains = []
    for chain in range(CHAINS):
        net, parity, length = f"scan_in[{chain}]", 0, 0
        visited = set()
        while True:
            found = []
            pending = [(net, parity)]
            while pending:
                current, current_parity = pending.pop()
                if current == f"scan_out[{chain}]" or re.fullmatch(r"scan_out\[\d+\]", current):
                    found.append(("out", current, current_parity))
                for name, pin in loads.get(current, []):
                    master, pins = instances[name]
                    if master.startswith("SDF") and pin == "SI":
                        found.append(("flop", name, current_parity))
                    elif master.startswith(("BUF", "HB")) and pin == "A":
                        pending.append((pins["Y"], current_parity))
                    elif master.startswith("INV") and pin == "A":
                        pending.append((pins["Y"], 1 - current_parity))
                    elif master.startswith(("DLL", "DHL")) and pin == "D":
                        pending.append((pins["Q"], current_parity))
            if len(found) != 1:
                fail(NAME, f"chain {chain} forks or ends after {length} flops at net {net}: {found[:4]}")
            kind, name, parity = found[0]
            if kind == "out":
                if name != f"scan_out[{chain}]":
                    fail(NAME, f"chain {chain} ends at {name}")
                break
            if name in visited:
                fail(NAME, f"chain {chain} loops at {name}")
            visited.add(name)
            length += 1
            parity = 1 - parity
            net = instances[name][1]["QN"]
        chains.append((length, parity))
    return chains


def write_models(work, instances):
    """Run-time cell models: the kit's RVT models, renamed for L and SL, with
    the clock gates and macros taken from the testbench models."""
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    masters = {master for master, _ in instances.values()}
    files = []
    for flavour in ("R", "L", "SL"):
        for model in KIT_MODELS:
            text = need_file(NAME, stdcell / f"asap7sc7p5t_{model}.v").read_text()
            text = MODULE.sub(lambda match: "" if match.group(1).startswith("ICG") else match.group(0), text)
            # Register outputs change 50 ps after the edge. With zero delay,
            # a flop late on the clock tree would take its neighbour's new
            # value and the chain would shift two places in one cycle.
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", r"\1assign #0.05 \2 = \3;", text, flags=re.M)
            if flavour != "R":
                text = PRIMITIVE.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            path = work / f"cells_{model}_{flavour}.v"
            path.write_text(text)
            files.append(path)

    own = ROOT / "tb" / "models"
    files += sorted(own.glob("*.sv"))
    wrappers = []
    for master in sorted(masters):
        if master.startswith("ICG") and not (own / f"{master}.sv").is_file():
            wrappers.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            f"endmodule\n")
    if wrappers:
        path = work / "clock_gates.sv"
        path.write_text("// Generated by signoff/checks/scan_shift.py: other clock gate sizes\n" + "".join(wrappers))
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/tomcod_csi/6_final.v")
    parser.add_argument("--work", default="build/tomcod_csi/checks/scan_shift")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    work = ROOT / args.work
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    instances, loads = read_netlist(ROOT / args.netlist)
    expected = trace_chains(instances, loads)
    # Spare flops (spare_*, flow/tomcod_csi/spares.tcl) stay out of the
    # chains by design: each one's SI must be its cluster's tie net.
    spares = {name: pins for name, (master, pins) in instances.items()
              if master.startswith("SDF") and name.startswith("spare_")}
    flops = sum(1 for name, (master, _) in instances.items() if master.startswith("SDF")) - len(spares)
    chained = [name for name, pins in spares.items() if not pins.get("SI", "").startswith("spare_")]
    if chained:
        fail(NAME, f"{len(chained)} spare flops have SI off their tie net, such as {chained[0]}")
    if sum(length for length, _ in expected) != flops:
        fail(NAME, f"the chains hold {sum(length for length, _ in expected)} of {flops} scan flops")
    print(f"{NAME}: {flops} scan flops in the chains, {len(spares)} spare flops with SI tied")

    # Netlist without fill, decap and tap cells, which have no model
    text = STATEMENT.sub(lambda match: "" if PHYSICAL_ONLY.match(match.group(1)) else match.group(0),
                         (ROOT / args.netlist).read_text())
    netlist = work / "netlist.v"
    netlist.write_text(text)

    files = write_models(work, instances)
    cycles = max(length for length, _ in expected) + 256
    build = ["verilator", "--binary", "--timing", "-j", args.threads, "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
             "-Mdir", str(work / "obj"), str(ROOT / "tb" / "scan_shift_tb.sv"), str(netlist), *map(str, files)]
    run_tool(NAME, build, work / "build.log", timeout=3600)
    run_tool(NAME, [str(work / "obj" / "Vscan_shift_tb"), f"+cycles={cycles}", "+verilator+rand+reset+2"],
             work / "run.log", timeout=1800)

    # Streams per chain, then the shift and polarity that explain the output
    lines = [line.split() for line in (work / "run.log").read_text().splitlines() if line.startswith("SHIFT ")]
    if not lines or lines[-1] != ["SHIFT", "DONE"] or len(lines) != cycles + 1:
        fail(NAME, f"the simulation gave {len(lines)} of {cycles + 1} lines, see {work / 'run.log'}")
    inputs = [int(fields[2], 16) for fields in lines[:-1]]
    outputs = [int(fields[3], 16) for fields in lines[:-1]]
    misses = []
    print(f"{'chain':>5} {'flops':>6} {'inverts':>8} {'measured':>9}")
    for chain, (length, parity) in enumerate(expected):
        bits_in = [(value >> chain) & 1 for value in inputs]
        bits_out = [(value >> chain) & 1 for value in outputs]
        measured = None
        for delay in range(0, cycles - 64):
            window = range(delay, cycles)
            for polarity in (0, 1):
                if all(bits_out[t] == bits_in[t - delay] ^ polarity for t in window):
                    measured = (delay + 1, polarity)
                    break
            if measured:
                break
        shown = "none" if measured is None else f"{measured[0]}{' inv' if measured[1] else ''}"
        print(f"{chain:5d} {length:6d} {'yes' if parity else 'no':>8} {shown:>9}")
        if measured != (length, parity):
            misses.append(f"chain {chain} expected {length}{' inverted' if parity else ''}, measured {shown}")

    lengths = [length for length, _ in expected]
    figure = f"{CHAINS} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}"
    if misses:
        print(f"FAIL {NAME}: {figure}; " + "; ".join(misses))
        raise SystemExit(1)
    print(f"PASS {NAME}: {figure}, each flushed with length and inversion as traced")


if __name__ == "__main__":
    main()
