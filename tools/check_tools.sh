#!/usr/bin/env bash
# Fails when a tool of the flow is missing from PATH
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys sby z3 tclsh make python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
python3 -c "import numpy" || missing=1
exit "$missing"
