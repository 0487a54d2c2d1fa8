#!/usr/bin/env python3
"""Design file of the patched sources."""

import json
import sys

released, sources, out = sys.argv[1:4]
design = json.load(open(released))


def patched(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit(f"design: {path} lies outside rtl/ and tb/")
    return f"{sources}/{path}"


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
design["bench"]["plusargs"] += ["+test=largest_packet", "+test=largest_backpressure", "+test=largest_tx_reset"]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
