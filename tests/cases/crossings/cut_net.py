#!/usr/bin/env python3
"""Copy a delay dump without the nets that reach cells whose names contain a given text."""

import json
import sys

source, target, text = sys.argv[1:4]
with open(source) as handle:
    dump = json.load(handle)
cut = [name for name, net in dump["nets"].items() if any(text in sink[0] for sink in net["sinks"])]
if not cut:
    sys.exit("cut_net: no net reaches a cell named like %s" % text)
for name in cut:
    del dump["nets"][name]
with open(target, "w") as handle:
    json.dump(dump, handle)
print("cut_net: %d nets removed" % len(cut))
