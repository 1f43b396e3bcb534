#!/usr/bin/env python3
# Copies a sign-off report with its IR drop raised to 2.0%, which no top's
# drop can add to and stay within the summed limit.
import json
import sys

report = json.load(open(sys.argv[1]))
report["figures"]["ir_drop_pct"] = 2.0
json.dump(report, open(sys.argv[2], "w"), indent=1)
