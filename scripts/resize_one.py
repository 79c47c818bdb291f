#!/usr/bin/env python3
# ============================================================================
# resize_one.py : one cell of a DEF a size up, as a bad input
# ============================================================================

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*- \S+ )BUFx2_(ASAP7_75t_\w+)", text, re.M)
if not match:
    sys.exit(f"resize_one: no BUFx2 cell in {path}")
text = text[:match.start()] + f"{match.group(1)}BUFx3_{match.group(2)}" + text[match.end():]
open(path, "w").write(text)
print(f"resize_one: {match.group(1).split()[1]} made BUFx3_{match.group(2)} in {path}")
