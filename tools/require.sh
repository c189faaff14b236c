#!/usr/bin/env bash
# fails when a tool that the flow, the benches or the checks call is missing
status=0
for tool in gatesyn laypnr poppy eqcheck verilator openroad signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
