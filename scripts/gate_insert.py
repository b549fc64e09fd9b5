#!/usr/bin/env python3
# =============================================================================
# gate_insert.py : slice netlist with every scan flop behind a clock gate
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = "bgs_slice"
GATE = "ICGx1_ASAP7_75t_R"
FLOPS_PER_GATE = 32
FLOP = re.compile(r"^(\s*SDFH\w+\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
CLOCK_PIN = re.compile(r"\.CLK\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def fail(message):
    sys.exit(f"gate_insert: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--tie-off-first", action="store_true",
                        help="tie the test enable of the first gate low")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"missing input {args.netlist}")
    text = Path(args.netlist).read_text()
    found = re.search(rf"^\s*module\s+{MODULE}\b.*?^\s*endmodule\b", text, re.M | re.S)
    if not found:
        fail(f"no module {MODULE} in {args.netlist}")
    module = found.group(0)
    if not re.search(r"^\s*input\s+scan_en\s*;", module, re.M):
        fail(f"{MODULE} has no input scan_en")

    # -------------------------------------------------------------------------
    # Each flop's clock through a gate, FLOPS_PER_GATE flops a gate
    # -------------------------------------------------------------------------
    # Each gate serves flops of one clock net.
    gates = []
    current = {}

    def regate(flop):
        pins = flop.group(2)
        clock = CLOCK_PIN.search(pins)
        if not clock:
            fail(f"a scan flop without a CLK pin: {flop.group(1).strip()}")
        net = clock.group(1).strip()
        gate, served = current.get(net, (None, FLOPS_PER_GATE))
        if served == FLOPS_PER_GATE:
            gates.append(net)
            gate, served = len(gates) - 1, 0
        current[net] = (gate, served + 1)
        return flop.group(1) + pins[:clock.start()] + f".CLK(gated_clock_{gate})" + pins[clock.end():] \
            + flop.group(3)

    body = FLOP.sub(regate, module)
    if not gates:
        fail(f"no scan flop in {MODULE}")

    lines = []
    for index, net in enumerate(gates):
        test_enable = "1'b0" if args.tie_off_first and index == 0 else "scan_en"
        lines.append(f" wire gated_clock_{index};")
        lines.append(f" {GATE} inserted_gate_{index} (.CLK({net} ), .ENA(1'b0), .SE({test_enable}), "
                     f".GCLK(gated_clock_{index}));")
    body = re.sub(r"^(\s*endmodule\b)", "\n".join(lines) + r"\n\1", body, count=1, flags=re.M)
    Path(args.output).write_text(f"// Written by gate_insert.py from {args.netlist}\n"
                                 + text[:found.start()] + body + text[found.end():])
    flops = sum(1 for _ in FLOP.finditer(module))
    print(f"gate_insert: {flops} scan flops behind {len(gates)} clock gates"
          + (", the first with its test enable tied low" if args.tie_off_first else ""))


if __name__ == "__main__":
    main()
