#!/usr/bin/env python3
"""Slow timing model cut off halfway"""

import sys
from pathlib import Path

folder, top = Path(sys.argv[1]), sys.argv[2]
model = folder / f"{top}_slow.lib"
text = model.read_text()
model.unlink()
model.write_text(text[: len(text) // 2])
print("FAIL model slow")
