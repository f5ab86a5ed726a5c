#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale a SPEF file's capacitance, ground and coupling alike.")
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    arguments = parser.parse_args()

    section = None
    nets = 0
    with open(arguments.spef) as source, open(arguments.out, "w") as target:
        for line in source:
            if line.startswith("*"):
                words = line.split()
                if words[0] == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * arguments.factor:.6g}\n"
                    nets += 1
                section = words[0] if words else section
            elif section == "*CAP":
                words = line.split()
                if len(words) in (3, 4):
                    words[-1] = f"{float(words[-1]) * arguments.factor:.6g}"
                    line = " ".join(words) + "\n"
                elif words:
                    sys.exit(f"scale_spef: unreadable capacitance line: {line.strip()}")
            target.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no nets in {arguments.spef}")
    print(f"scale_spef: {nets} nets of {arguments.spef} scaled by {arguments.factor}")


if __name__ == "__main__":
    main()
