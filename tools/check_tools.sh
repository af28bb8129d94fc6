#!/usr/bin/env bash
# Every tool of the machine that the build calls, with its version
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck openroad sta verilator yosys klayout signoff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
