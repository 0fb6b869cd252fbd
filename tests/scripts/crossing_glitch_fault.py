#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def instance_statement(text, name):
    pattern = re.compile(r"\n\s*[A-Za-z0-9_]+\s+\\" + re.escape(name) + r"\$\S*\s*\(([^;]*)\);")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"fault: {len(matches)} instances named {name}")
    return matches[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="receiving register, such as u_config_registers.slot0_valid")
    parser.add_argument("--held", required=True, help="held register bit, such as u_config_port.write_data[31]")
    parser.add_argument("--cell", default="XOR2x1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    held = instance_statement(text, args.held)
    output = re.search(r"\.QN\(([^()]+)\)", held.group(1))
    if not output:
        sys.exit(f"fault: no QN net on {args.held}")
    held_net = output.group(1).strip()

    register = instance_statement(text, args.register)
    data = re.search(r"\.D\(([^()]+)\)", register.group(1))
    if not data:
        sys.exit(f"fault: no D net on {args.register}")
    data_net = data.group(1).strip()

    # Rewire D through the added gate
    pins = register.group(1)
    rewired = pins[:data.start()] + ".D(glitch_fault_d)" + pins[data.end():]
    start, end = register.span(1)
    text = text[:start] + rewired + text[end:]
    gate = f" {args.cell} glitch_fault (.A({data_net} ),\n    .B({held_net} ),\n    .Y(glitch_fault_d));\n"
    position = text.rindex("endmodule")
    text = text[:position] + gate + text[position:]
    position = text.index("\n wire ")
    text = text[:position] + "\n wire glitch_fault_d;" + text[position:]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"fault: {args.register}.D = {data_net} XOR {args.held}.QN ({held_net}), written to {args.out}")


if __name__ == "__main__":
    main()
