#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of an ECO's patched sources
# ============================================================================

import json
import sys


def moved(path, root):
    return f"{root}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    source, root = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [moved(path, root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, root) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
