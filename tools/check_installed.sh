#!/usr/bin/env bash
# the flow's synthesis, layout, simulation and equivalence programs
status=0
for command in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null 2>&1; then
    echo "missing: $command"
    status=1
  fi
done
exit $status
