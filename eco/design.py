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
# Sign-off takes twelve bench runs at most, so largest_backpressure runs in
# make eco-bench and in CI alone
design["bench"]["plusargs"] += ["+test=largest_packet", "+test=largest_tx_reset"]
if len(design["bench"]["plusargs"]) > 12:
    raise SystemExit(f"design: {len(design['bench']['plusargs'])} bench runs, sign-off takes 12 at most")
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
