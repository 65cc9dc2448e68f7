#!/bin/bash
# Check that the machine has the tools that the flow and the checks call
missing=0
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
  if ! command -v "$command" > /dev/null; then
    echo "missing tool: $command"
    missing=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing flow tree: FLOW_HOME"
  missing=1
fi
exit $missing
