#!/usr/bin/env bash
# Fails when a tool that the flow and the checks call is not on the PATH
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
