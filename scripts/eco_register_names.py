"""Writes a sed script that renames the spare flops of an ECO to the names synthesis gives their RTL registers."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_register_names.py ECO_REGISTERS NETLIST")
    netlist = open(sys.argv[2]).read()
    for line in open(sys.argv[1]):
        if not line.strip():
            continue
        spare, register = line.split()
        names = sorted(set(re.findall(re.escape(register) + r"\$[A-Za-z0-9_]+", netlist)))
        if len(names) != 1:
            sys.exit(f"{len(names)} registers named {register} in {sys.argv[2]}")
        escaped = re.sub(r"([\[\].$\\/])", r"\\\1", names[0])
        print(f"s/ {spare} (/ \\\\{escaped}  (/")


if __name__ == "__main__":
    main()
