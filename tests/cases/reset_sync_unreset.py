#!/usr/bin/env python3
# Write a reset synchronizer that never resets

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# drop the asynchronous reset from the sensitivity list and never take the reset branch
text, unclocked = re.subn(r"(@\(posedge clk) or negedge rst_n_in\)", r"\1)", text)
text, skipped = re.subn(r"if \(!rst_n_in\)", "if (1'b0)", text)

if unclocked != 1 or skipped != 1:
    sys.exit(f"reset_sync_unreset: {source} does not have the expected reset")
open(target, "w").write(text)
print(f"reset_sync_unreset: wrote {target} with the reset of meta and held removed")
