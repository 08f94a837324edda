#!/usr/bin/env python3
# Design description of the patched copy: the same design with its RTL and
# bench files taken from the copy's folder

import json
import sys

design, source = sys.argv[1], sys.argv[2].rstrip("/")


def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        return f"{source}/{value}"
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


with open(design) as handle:
    print(json.dumps(moved(json.load(handle)), indent=2))
