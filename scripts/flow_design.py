#!/usr/bin/env python3
"""Print one field of design.json for make: the RTL files, include folders or defines."""

import json
import os
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "defines"):
    sys.exit("usage: flow_design.py DESIGN_JSON files|inc|defines")
# A checkout without design.json yet gives empty lists, and make's synth target then stops with its own message.
if not os.path.isfile(sys.argv[1]):
    sys.exit(0)
with open(sys.argv[1]) as handle:
    value = json.load(handle).get(sys.argv[2]) or []
if isinstance(value, dict):
    value = [name if setting is None else f"{name}={setting}" for name, setting in value.items()]
print(" ".join(value))
