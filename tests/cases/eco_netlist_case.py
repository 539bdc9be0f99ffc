#!/usr/bin/env python3
"""Bad netlists for the ECO's netlist comparison."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--case", required=True, choices=["drop_register", "rewire_register"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# Find the ERROR register and the CTRL decode register
def instance(name):
    match = re.search(r"\n  \S+ \\" + re.escape(name) + r"\$\S*\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"eco_netlist_case: no register {name} in {args.netlist}")
    return match

error = instance("u_apb_regs.error_q")
if args.case == "drop_register":
    # Remove the register, so that the netlists no longer have the same registers
    text = text[:error.start()] + text[error.end():]
else:
    # Feed the register from the CTRL decode register's next state
    select = instance("u_apb_regs.select_ctrl_q")
    select_data = re.search(r"\.D\(([^)]*)\)", select.group(1)).group(1)
    block = re.sub(r"\.D\([^)]*\)", f".D({select_data})", error.group(0))
    text = text[:error.start()] + block + text[error.end():]

with open(args.output, "w") as handle:
    handle.write(text)
print(f"eco_netlist_case: {args.case} written to {args.output}")
