#!/usr/bin/env python3
"""Copy a SPEF with every capacitance, ground and coupling, times a factor.

usage: scale_spef.py SOURCE TARGET FACTOR
"""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    with open(source) as spef, open(target, "w") as scaled:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                scaled.write(" ".join(fields) + "\n")
            elif line.startswith("*"):
                section = line.split()[0]
                scaled.write(line)
            elif section == "*CAP" and len(line.split()) in (3, 4):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                scaled.write(" ".join(fields) + "\n")
            else:
                scaled.write(line)


if __name__ == "__main__":
    main()
