#!/usr/bin/env python3
"""usage: macro_views.py OUT_DIR

Writes a copy of each macro's Liberty view with its internal_power groups cut
out, for the power run. The kit's views of the memories carry a clock energy
that sign-off would add to the stated macro power."""

import os
import subprocess
import sys

from liberty import without_groups


def settings(*names):
    script = "source flow/settings.tcl\n" + "".join(f'puts [set {name}]\n' for name in names)
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out_dir = sys.argv[1]
    masters, lib_dir = settings("macro_masters", "lib_dir")
    os.makedirs(out_dir, exist_ok=True)
    for master in masters.split():
        source = os.path.join(lib_dir, f"{master}.lib")
        text, count = without_groups(open(source).read(), "internal_power")
        open(os.path.join(out_dir, f"{master}.lib"), "w").write(text)
        print(f"{master}: {count} internal_power groups cut from {source}")


if __name__ == "__main__":
    main()
