#!/usr/bin/env python3
"""The partition's SPEF without the section of the net on one port, as bad input of the
flat parasitics check."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="the partition's SPEF")
    parser.add_argument("out", help="copy to write")
    parser.add_argument("--port", default="clk")
    args = parser.parse_args()

    dropped = 0
    section = []
    with open(args.spef) as stream, open(args.out, "w") as out:
        for line in stream:
            if line.startswith("*D_NET"):
                section = [line]
            elif section:
                section.append(line)
                if line.startswith("*END"):
                    if any(entry.split()[:2] == ["*P", args.port] for entry in section):
                        dropped += 1
                    else:
                        out.writelines(section)
                    section = []
            else:
                out.write(line)
    if section or dropped != 1:
        print(f"make_case: {dropped} sections with *P {args.port} in {args.spef}, not one", file=sys.stderr)
        sys.exit(1)
    print(f"{args.out}: {args.spef} without the net on port {args.port}")


if __name__ == "__main__":
    main()
