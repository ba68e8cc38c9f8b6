#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the patch derivation")
    parser.add_argument("--netlist", required=True, help="resynthesized trial netlist of the partition")
    parser.add_argument("--register", default="u_cfg_regs.amp_test_off", help="a new register of the trial")
    parser.add_argument("--spare-cells", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", required=True, help="the derived patch of the partition")
    options = parser.parse_args()
    out = Path(options.out)
    text = Path(options.netlist).read_text()

    # NO SPARE TYPE
    # A gate that reads the new register becomes a tri-state inverter, which no spare replaces.
    output = r"\\%s " % re.escape(options.register)
    gate = None
    for match in re.finditer(r"^  (sg13g2_\w+) (\S+) \(\s*\.[XY]\(([^)]*)\),(.*?)\);", text, re.S | re.M):
        if re.search(r"\.\w+\(%s\)" % output, match.group(4)):
            gate = match
            break
    if not gate:
        sys.exit(f"bad_inputs: no gate reads {options.register} in {options.netlist}")
    data = gate.group(3)
    register_net = "\\" + options.register
    others = [net for net in re.findall(r"\.\w+\(([^)]*)\)", gate.group(4)) if net.strip() != register_net]
    replaced = f"  sg13g2_einvn_2 {gate.group(2)} (\n    .Z({data}),\n    .A({register_net} ),\n    .TE_B({others[0]})\n  );"
    (out / "no_spare_type.v").write_text(text[:gate.start()] + replaced + text[gate.end():])
    (out / "no_spare_type.args").write_text(f"--trial {out / 'no_spare_type.v'}\n")
    (out / "no_spare_type.expect").write_text("has no spare type\n")

    # SPARES RUN OUT
    # Every spare flop is listed as taken by an earlier patch.
    count = None
    for line in Path(options.spare_cells).read_text().splitlines():
        words = line.split()
        if words and words[0] == "dff":
            count = int(words[2])
    if count is None:
        sys.exit(f"bad_inputs: {options.spare_cells} names no dff")
    words = options.sites.split()
    taken = []
    for index in range(0, len(words), 4):
        identity, clocks = words[index], words[index + 3]
        for clock in clocks.split("+"):
            taken += [f"spare_{identity}_dff_{clock}_{k}" for k in range(count)]
    (out / "spares_out.taken").write_text("\n".join(taken) + "\n")
    (out / "spares_out.args").write_text(f"--taken {out / 'spares_out.taken'}\n")
    (out / "spares_out.expect").write_text("spares run out\n")
    # SWAPPED INPUTS
    # The first multiplexer of the patch gets its data inputs the wrong way round.
    patch = json.loads(Path(options.patch).read_text())
    pins = {(instance, pin): index for index, (instance, pin, _) in enumerate(patch["connect"])}
    mux = next((instance for instance, pin in pins if "_mux2_" in instance and pin == "A0"), None)
    if mux is None or (mux, "A1") not in pins:
        sys.exit(f"bad_inputs: {options.patch} uses no multiplexer")
    first, second = pins[(mux, "A0")], pins[(mux, "A1")]
    patch["connect"][first][2], patch["connect"][second][2] = patch["connect"][second][2], patch["connect"][first][2]
    (out / "swapped.json").write_text(json.dumps(patch, indent=1) + "\n")
    (out / "swapped.args").write_text(f"--check {out / 'swapped.json'}\n")
    (out / "swapped.expect").write_text("differs from the trial netlist\n")

    # PORT NET
    # The first spare input of the patch is joined to a data input port ahead of its buffer.
    inputs = []
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if re.search(r"clk|rst|scan", name):
            continue
        inputs.append(f"{name}[{low}]" if high is not None else name)
    if not inputs:
        sys.exit(f"bad_inputs: {options.netlist} has no data input port")
    patch = json.loads(Path(options.patch).read_text())
    entry = next((entry for entry in patch["connect"]
                  if entry[0].startswith("spare_") and entry[1] not in ("X", "Y", "Q") and entry[2] not in patch["nets"]),
                 None)
    if entry is None:
        sys.exit(f"bad_inputs: {options.patch} joins no spare input to an existing net")
    entry[2] = inputs[0]
    (out / "port_net.json").write_text(json.dumps(patch, indent=1) + "\n")
    (out / "port_net.args").write_text(f"--check {out / 'port_net.json'}\n")
    (out / "port_net.expect").write_text("ahead of its port buffer\n")

    print(f"bad_inputs: {gate.group(2)} ({gate.group(1)}) made tri-state; {len(taken)} spare flops taken")


if __name__ == "__main__":
    main()
