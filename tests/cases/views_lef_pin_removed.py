#!/usr/bin/env python3
"""Abstract with the host link's hi_valid pin taken out"""

import re
import sys
from pathlib import Path

folder, top = Path(sys.argv[1]), sys.argv[2]
abstract = folder / f"{top}.lef"
text = abstract.read_text()
damaged, count = re.subn(r"  PIN hi_valid\n.*?  END hi_valid\n", "", text, flags=re.S)
if count != 1:
    sys.exit("hi_valid not found in the abstract")
abstract.unlink()
abstract.write_text(damaged)
print("FAIL lef: pin hi_valid is missing")
