#!/usr/bin/env python3
# =============================================================================
# scan_mux_proof.py : scan flops ignore D while SE is high
# =============================================================================
# The flat shift-mode timing drops the setup and hold checks at the D pins of
# scan flops. This proves, from each library's own next_state function, that
# with SE high the next state depends on SI alone and never on D.

import argparse
import gzip
import itertools
import re
import sys


def fail(message):
    print(f"scan-mux-proof: FAIL {message}")
    sys.exit(1)


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_cells(text, pattern):
    """Yield (cell, next_state) for every cell whose name matches pattern."""
    for found in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
        name = found.group(1)
        if not re.fullmatch(pattern, name):
            continue
        following = re.search(r"\bcell\s*\(", text[found.end():])
        body = text[found.end(): found.end() + following.start()] if following else text[found.end():]
        state = re.search(r"\bff\s*\([^)]*\)\s*\{.*?next_state\s*:\s*\"([^\"]+)\"", body, re.S)
        if not state:
            fail(f"{name} has no ff group with a next_state")
        yield name, state.group(1)


def evaluate(expression, values):
    """Liberty Boolean syntax: ! or ' for not, * or & or space for and, + or | for or."""
    text = expression.replace("'", " ' ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b\s*'", r"(not \1)", text)
    text = text.replace("!", " not ").replace("+", " or ").replace("|", " or ")
    text = text.replace("*", " and ").replace("&", " and ")
    text = re.sub(r"\)\s*\(", ") and (", text)
    names = set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_]*\b", text)) - {"not", "and", "or"}
    unknown = names - set(values)
    if unknown:
        fail(f"next_state '{expression}' names {sorted(unknown)}")
    return bool(eval(text, {"__builtins__": {}}, dict(values)))


def prove(name, expression):
    inputs = sorted(set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_]*\b", expression)))
    for pin in ("D", "SE", "SI"):
        if pin not in inputs:
            fail(f"{name}: next_state '{expression}' does not read {pin}")
    others = [pin for pin in inputs if pin not in ("D", "SE")]
    for assignment in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, assignment), SE=True)
        if evaluate(expression, dict(values, D=False)) != evaluate(expression, dict(values, D=True)):
            fail(f"{name}: with SE high the next state still follows D at {values}")
    # SI must be the value loaded, in true or inverted sense, or this is no scan mux
    for assignment in itertools.product((False, True), repeat=len(others) - 1):
        values = dict(zip([pin for pin in others if pin != "SI"], assignment), SE=True, D=False)
        if evaluate(expression, dict(values, SI=False)) == evaluate(expression, dict(values, SI=True)):
            fail(f"{name}: with SE high the next state does not follow SI")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cells", default=r"SDFH[A-Za-z0-9_]*", help="regular expression of the scan flops")
    parser.add_argument("--netlists", nargs="*", default=[])
    args = parser.parse_args()

    proved = {}
    for path in args.libs:
        for name, expression in scan_cells(read_library(path), args.cells):
            prove(name, expression)
            proved[name] = expression

    used = set()
    for path in args.netlists:
        masters = re.findall(r"^\s*([A-Za-z0-9_]+)\s+\S+\s*\(", open(path).read(), re.M)
        used |= {master for master in masters if re.fullmatch(args.cells, master)}
    missing = sorted(used - set(proved))
    if missing:
        fail(f"no proof for scan flops {missing}, which the netlists use")
    if not proved:
        fail(f"no cell matches {args.cells}")

    for name in sorted(proved):
        print(f"proved {name}: next_state '{proved[name]}' follows SI alone while SE is high")
    print(f"scan-mux-proof: PASS {len(proved)} scan flops, {len(used)} of them in the netlists")


if __name__ == "__main__":
    main()
