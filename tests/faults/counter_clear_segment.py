#!/usr/bin/env python3
"""Deliberate test bug: the middle segment of every counter ignores CTRL.clear_counters.

The segment then keeps only the rst_n reset.
"""

import sys

path = sys.argv[1]
with open(path) as file:
    text = file.read()

cleared = "      middle_q <= '0;\n"
if text.count(cleared) != 1:
    sys.exit(f"{path}: the middle segment's clear is not found once")
text = text.replace(cleared, "      if (clear_q) begin\n        middle_q <= '0;\n      end\n")

with open(path, "w") as file:
    file.write(text)
