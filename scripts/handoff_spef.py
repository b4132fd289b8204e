#!/usr/bin/env python3
"""Corner parasitics from the nominal extraction"""

import argparse
import sys


def scaled(value, scale):
    return f"{float(value) * scale:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nominal", required=True, help="SPEF of the nominal extraction")
    parser.add_argument("--scale", type=float, required=True, help="capacitance factor of the corner")
    parser.add_argument("--out", required=True, help="SPEF of the corner")
    args = parser.parse_args()

    nets = 0
    total = 0.0
    in_caps = False
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"spef: FAIL {args.nominal} has '{line.strip()}', and only 1 PF is scaled")
            if line.startswith("*D_NET"):
                name, value = line.split()[1:3]
                value = scaled(value, args.scale)
                total += float(value)
                nets += 1
                line = f"*D_NET {name} {value}\n"
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                line = " ".join(fields[:-1] + [scaled(fields[-1], args.scale)]) + "\n"
            target.write(line)

    if nets == 0:
        sys.exit(f"spef: FAIL {args.nominal} holds no nets")
    print(f"spef: {args.out}: {nets} nets, {total:.3f} pF, capacitance times {args.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
