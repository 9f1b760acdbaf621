#!/usr/bin/env python3
"""Copy a SPEF with the parasitics of one net left out, a bad input for make mode-power."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: spef_without_net.py SPEF OUTPUT NET")
        return 1
    source, output, net = sys.argv[1:]
    index = None
    dropped = 0
    skipping = False
    with open(source) as handle, open(output, "w") as out:
        for line in handle:
            if index is None:
                match = re.match(r"(\*\d+) (\S+)$", line.strip())
                if match and match.group(2).replace("\\", "") == net:
                    index = match.group(1)
            if line.startswith("*D_NET ") and line.split()[1] in (index, net):
                skipping = True
            if skipping:
                dropped += 1
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if not dropped:
        print(f"no parasitics of {net} in {source}")
        return 1
    print(f"{output}: {source} without the {dropped} lines of {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
