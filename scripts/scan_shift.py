#!/usr/bin/python3
"""Prepares the scan shift simulation of a netlist, and judges its log."""
import argparse
import pathlib
import re
import sys

MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
CHAINS = 16

# The kit's models are RVT only. The netlist's LVT and SLVT cells behave the same, so each model
# is copied under both names. The flops get a small output delay, because the clock tree has
# none in a simulation without timing and a flop behind more buffers would see its neighbour's
# new output.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def split_models(text):
    primitives = re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S)
    modules = re.findall(r"^module .*?^endmodule", text, re.M | re.S)
    return primitives, modules


def write_models(platform, out):
    folder = platform / "verilog" / "stdcell"
    primitives = {}
    modules = []
    for kind in MODEL_FILES:
        matches = sorted(folder.glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if not matches:
            sys.exit(f"scan shift: no {kind} model in {folder}")
        text = matches[-1].read_text()
        found_primitives, found_modules = split_models(text)
        for primitive in found_primitives:
            primitives.setdefault(primitive.split()[1], primitive)
        if kind == "SEQ":
            found_modules = [FLOP_OUTPUT.sub(r"\1buf #(0.05) (\2, \3);", module) for module in found_modules]
        modules.extend(found_modules)
    lines = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    for suffix in ("L", "SL"):
        for module in modules:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1))
    path = out / "cells.v"
    path.write_text("\n\n".join(lines) + "\n")
    return path


def chain_lengths(record):
    lengths = {}
    for line in record.read_text().splitlines():
        match = re.search(r"Scan: (?:\w+, )?chain\s+(\d+)\s+\S+\s+(\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan shift: {record} records chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = write_models(pathlib.Path(args.platform), out)
    lengths = chain_lengths(pathlib.Path(args.chains))
    (out / "scan_chains.svh").write_text(
        "localparam int CHAIN_LENGTH [16] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
    files = [str(cells.resolve())] + [str(pathlib.Path(model).resolve()) for model in args.models]
    files += [str(pathlib.Path(args.netlist).resolve()), str(pathlib.Path(args.bench).resolve())]
    # Shifting drives the macros from random register contents, so the bench's slot check on the
    # descriptor macros is left out.
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n+define+RPL_NO_SLOT_CHECK\n" + "\n".join(files) + "\n")
    print(f"scan shift: {sum(lengths)} flops in {CHAINS} chains, {min(lengths)} to {max(lengths)} long")


def verdict(args):
    text = pathlib.Path(args.log).read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("SCAN"):
            print(line)
    verdicts = re.findall(r"^SCAN (PASS|FAIL)", text, re.M)
    if args.status != 0:
        print(f"scan shift: simulator exited with status {args.status}")
        print("\n".join(text.splitlines()[-20:]))
        return 1
    if verdicts != ["PASS"]:
        print("scan shift: no SCAN PASS line")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="log with the stitcher's last 'Scan: ... chain' lines")
    setup.add_argument("--platform", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--models", nargs="*", default=[])
    setup.add_argument("--out", required=True)
    judge = commands.add_parser("verdict")
    judge.add_argument("log")
    judge.add_argument("status", type=int)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
