#!/bin/bash
# ---------------------------------------------------------------
# eqcheck.sh: prove a netlist equal to the RTL
# ---------------------------------------------------------------

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
shift 3

libraries=()
for library in $SLOW_LIBS; do libraries+=("$(realpath "$library")"); done

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference
ref_options=()
for library in "${libraries[@]}"; do ref_options+=(--lib "$library"); done
gatesyn ref --top "$TOP" "${ref_options[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" > "$work/ref.log" 2>&1

# Candidate without its scan outputs, which the RTL ties low
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(";", start)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[start:end], count=1)
body = re.sub(r"^(\s*)output(\s*\[\d+:0\])?\s*scan_out\s*;", r"\1wire\2 scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(text[:start] + header + body)
EDIT
cp -r "$stages" "$work/in/stages"

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$TOP|g" -e "s|@THREADS@|$THREADS|g" -e "s|@LIBERTY@|${quoted%, }|" \
    "$(dirname "$0")/eqcheck.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -h "Verdict" eqcheck.log run.log | tail -1
exit $status
