# ------------------------------------------------------------------
# macro_access_truncated_liberty.py    Kit SRAM Liberty cut off early
# ------------------------------------------------------------------
#
# Writes a copy of a kit Liberty that ends after the first line naming
# TEXT, as a copy that stopped early leaves it, for
# scripts/macro_access.py to reject:
#
#     python3 tests/cases/macro_access_truncated_liberty.py LIB TEXT > OUT

import sys


def main():
    liberty_file, text = sys.argv[1], sys.argv[2]
    with open(liberty_file) as handle:
        lines = handle.read().splitlines()
    ends = [number for number, line in enumerate(lines) if text in line]
    if not ends:
        sys.exit(f"{liberty_file} has no line with {text!r}")

    for line in lines[:ends[0] + 1]:
        print(line)


if __name__ == "__main__":
    main()
