#!/bin/bash
# Fails when a tool of the flow or the kit is missing
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy verilator openroad yosys klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool" >&2
    missing=1
  fi
done
[ -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ] || { echo "missing kit: ihp-sg13g2" >&2; missing=1; }
exit "$missing"
