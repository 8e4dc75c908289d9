#!/usr/bin/env bash
# Stall causes of the response tap under atomic traffic alone, counted on a copy of the bench with probes
# on the RTL's internal signals. A diagnostic only: it checks nothing and sign-off does not run it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/stall-probe}
probe=$root/scripts/stall_probe

rm -rf "$out"
mkdir -p "$out/tree"
cd "$root"
cp -r design.json rtl tb model "$out/tree/"

# The anchors must each be found once, or the copy would run without its probe.
python3 - "$out/tree/tb/rac_tb.sv" "$probe" <<'PYTHON'
import sys
path, probe = sys.argv[1], sys.argv[2]
text = open(path).read()
edits = [
    ("  import rac_ref_pkg::*;\n", "  import rac_ref_pkg::*;\n  bit stall_probe_on;\n  longint stall_probe_count[string];\n", True),
    ("  task run_rates();\n", open(f"{probe}/task.svh").read() + "  task run_rates();\n", True),
    ('      "rates":        run_rates();\n', '      "rates":        run_rates();\n      "stall_probe":  run_stall_probe();\n', True),
    ("  // WATCHDOG\n", open(f"{probe}/counters.svh").read() + "\n  // WATCHDOG\n", True),
]
for anchor, replacement, after in edits:
    if text.count(anchor) != 1:
        sys.exit(f"stall probe: anchor {anchor.strip()!r} found {text.count(anchor)} times in the bench")
    text = text.replace(anchor, replacement)
open(path, "w").write(text)
PYTHON

cd "$out/tree"
BENCH_RUNS=+test=stall_probe THREADS=${THREADS:-4} bash tb/run_bench.sh "$out/run"
grep -h "^window\|^RATE\|^PROBE" "$out/run"/run*.log
